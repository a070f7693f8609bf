Run r16: Vt recovery holding every mode and corner, on r15's closed database
=============================================================================

The recovery of release 1.0 (run r15) kept setup at SS in ``func`` but lowered two other sign-off figures: setup at TT in ``func`` by 0.4 ps, on the path from ``ev_ready`` to ``u_evict_fifo.head[3]``, and setup at SS in ``shift`` by 100 ps, on the path from ``rst_n`` to ``ev_valid``. Its guard times ``func`` at the flow's two corners, SS and FF, and lets a path give up slack down to 20 ps, so a path that limits another mode or corner can lose time.

Commits 4c9e61c and 20c31e3 add a step after the swaps. ``flow/recovery_modes.tcl`` times the closed database in ``func`` at TT and in ``shift`` at SS, TT and FF, each in a session of its own, and then the swapped database in the same way. Where a figure falls short, the swaps on the short paths and on the drivers of the other inputs of their cells are undone. The passes repeat until one undoes no swap, and ``func`` at SS and FF is timed again last.

Run r16 copied r15's build folder and ran ``make recovery NUM_CORES=12`` in a checkout of 20c31e3's parent, 4c9e61c, where only the recovery stage's stamp had changed. It rebuilt the recovery, its final report and GDS in 20 minutes. ``signoff run signoff/falcon_sfe_recovery.toml`` then judged the result. Commit 20c31e3 only moves the session set-up into ``flow/mode_session.tcl``; a measure and a repair pass at TT with it gave the same figures. This is not a clean ``make signoff``, so release 1.0 keeps r15's recovered database.

Report
------

From ``6_0_recovery_modes.txt``, first pass (the second undid nothing and repeated these figures):

.. code-block:: text

   func  TT round 1  setup WNS    159.7 ps (closed    160.1)  TNS       0.0 ps (closed       0.0)  hold WNS    12.0 ps (closed    12.0)
   func TT round 1: 6 swaps undone
   func  TT round 2  setup WNS    160.1 ps (closed    160.1)  TNS       0.0 ps (closed       0.0)  hold WNS    12.0 ps (closed    12.0)
   shift SS round 1  setup WNS    472.0 ps (closed    572.0)  TNS       0.0 ps (closed       0.0)  hold WNS    53.8 ps (closed    45.6)
   shift SS round 1: 4 swaps undone
   shift SS round 2  setup WNS    572.2 ps (closed    572.0)  TNS       0.0 ps (closed       0.0)  hold WNS    53.8 ps (closed    45.6)
   shift TT round 1  setup WNS    690.7 ps (closed    690.6)  TNS       0.0 ps (closed       0.0)  hold WNS    24.0 ps (closed    22.9)
   shift FF round 1  setup WNS    759.7 ps (closed    759.6)  TNS       0.0 ps (closed       0.0)  hold WNS     8.3 ps (closed     8.3)
   func  SS round 1  setup WNS      8.3 ps (closed      8.1)  TNS       0.0 ps (closed       0.0)  hold WNS    18.4 ps (closed    18.4)
   func  FF round 1  setup WNS    230.0 ps (closed    230.0)  TNS       0.0 ps (closed       0.0)  hold WNS     1.4 ps (closed     1.4)

Sign-off of the level:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS falcon_sfe_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Closed
     - Recovered, r15
     - Recovered, r16
   * - Cells swapped
     - 
     - 5,365
     - 5,355 (3,038 LVT to RVT, 1,920 SLVT to RVT, 397 SLVT to LVT)
   * - RVT, LVT, SLVT by count
     - 87.9%, 5.9%, 6.3%
     - 95.8%, 1.7%, 2.6%
     - 95.7%, 1.7%, 2.6%
   * - TT leakage, no activity
     - 1.0822 mW
     - 1.0583 mW
     - 1.0583 mW
   * - TT leakage on the workload
     - 1.0910 mW
     - 1.0623 mW
     - 1.0623 mW
   * - Setup at SS / TT / FF, ``func``
     - +8.10 / +160.07 / +230.03 ps
     - +8.27 / +159.70 / +230.01 ps
     - +8.27 / +160.07 / +230.03 ps
   * - Setup at SS / TT / FF, ``shift``
     - +572.04 / +690.59 / +759.58 ps
     - +471.98 / +636.11 / +729.19 ps
     - +572.19 / +690.71 / +759.71 ps
   * - Hold at SS / TT / FF, both modes
     - +18.4 / +12.0 / +1.4 ps
     - the same
     - the same
   * - Clock-pin slew, clock skew, port skew
     - 33.8 ps, 87.8 ps, 44.4 ps
     - the same
     - the same

Every setup and hold figure of r16 is at least the closed one, and TNS is zero throughout. Of the power figures, clock power is 0.01 uW above the closed database's (7.62407 against 7.62406 mW), as in r15; total power and leakage are lower. The stage's own hold figures in ``shift`` (45.6 ps at SS on the closed database) differ from sign-off's (18.4 ps); sign-off's hold figures are equal on all three databases. Traced after this run: the clock gate's CLK to GCLK arcs carry the condition ENA or SE, and with ``scan_en`` held at 1 the timer passes no rising edge through them, so the stage's ``shift`` sessions left every register behind a gate untimed. Read without that condition (commit 9fa64ca), the stage's session gives 18.4 ps at SS in ``shift`` on the same closed database, on sign-off's worst path (``u_snapshot_cdc.dst_data[65]``).

The step's check was seen to fail once: given a closed setup figure of 9999 ps for ``func`` at TT, it undid 62 swaps over four rounds and stopped with ``FAIL func at TT stays short of the closed figures`` and exit status 1.

Not run or not checked
----------------------

- A clean ``make signoff`` at 20c31e3, so the release's database is still r15's.
- The project's own checks (scan shift, Vt mix under ``make signoff``) and the views were not run on r16's database. ``scripts/vt_mix.tcl`` was run by hand and gave the counts above.
- The step added 8 minutes (two passes of six sessions) to the recovery at this size.
