Run r17: one clean make signoff with the recovery holding every mode and corner
===============================================================================

Run r17 started from a clean checkout of commit 9fa64ca with ``build/`` linked to a new, empty folder. ``make signoff NUM_CORES=12`` ran once, without a stop or a change to the checkout, from 20:32 to 22:55 (143 minutes). It built synthesis, floorplan, placement, the clock tree, global and detailed routing, the ECO, the GDS and the Vt recovery with its mode and corner step from the committed files, judged both levels under ``signoff`` and ran the project's own checks. Both levels gave SIGNOFF PASS and every own check passed. Nothing else ran on the machine while it routed.

Since release candidate r15 (02e49a3), the flow changed only in the Vt recovery: the step that times ``func`` at TT and ``shift`` at SS, TT and FF and undoes swaps on short paths (4c9e61c, 20c31e3, shown on r15's closed database as run r16), and the clock gate's library read without its arc condition in those sessions (9fa64ca). The closed database is r15's: its netlist and its routed DEF (header lines left out) are equal byte for byte, and the ECO report repeats r15's lines.

Verdicts
--------

``make signoff``, judged against ``runs/signoff.csv`` as recorded from r15 (commit 2f53262):

.. code-block:: text

   SIGNOFF PASS falcon_sfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS falcon_sfe_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS 69 constant bits of the carry-save pairs proved
   PASS all 8 chains                                   (closed and recovered databases)
   FOUR-STATE PASS 2238 samples, no control output unknown
   PASS SLVT at most 35%, RVT at least 30%             (closed and recovered databases)

``signoff run --release`` on the same databases, in the same checkout, with ``--out`` folders of their own:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS falcon_sfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS falcon_sfe_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record was not written again: the recorded figures of both levels are r17's to the last digit but one (recovered power 78.6905 mW against the recorded 78.6903).

Recovery step
-------------

From ``6_0_recovery_modes.txt``, first pass; the second undid nothing and repeated these figures. The ``shift`` hold figures now count the registers behind clock gates and equal sign-off's.

.. code-block:: text

   func  TT round 1  setup WNS    159.7 ps (closed    160.1)  TNS       0.0 ps (closed       0.0)  hold WNS    12.0 ps (closed    12.0)
   func TT round 1: 6 swaps undone
   func  TT round 2  setup WNS    160.1 ps (closed    160.1)  TNS       0.0 ps (closed       0.0)  hold WNS    12.0 ps (closed    12.0)
   shift SS round 1  setup WNS    472.0 ps (closed    572.0)  TNS       0.0 ps (closed       0.0)  hold WNS    18.4 ps (closed    18.4)
   shift SS round 1: 4 swaps undone
   shift SS round 2  setup WNS    572.2 ps (closed    572.0)  TNS       0.0 ps (closed       0.0)  hold WNS    18.4 ps (closed    18.4)
   shift TT round 1  setup WNS    690.7 ps (closed    690.6)  TNS       0.0 ps (closed       0.0)  hold WNS    12.0 ps (closed    12.0)
   shift FF round 1  setup WNS    759.7 ps (closed    759.6)  TNS       0.0 ps (closed       0.0)  hold WNS     1.4 ps (closed     1.4)
   func  SS round 1  setup WNS      8.3 ps (closed      8.1)  TNS       0.0 ps (closed       0.0)  hold WNS    18.4 ps (closed    18.4)
   func  FF round 1  setup WNS    230.0 ps (closed    230.0)  TNS       0.0 ps (closed       0.0)  hold WNS     1.4 ps (closed     1.4)

The same ten swaps were undone as in r16, so the recovered database keeps 5,355 of the guard's 5,365 swaps: 3,038 LVT to RVT, 1,920 SLVT to RVT and 397 SLVT to LVT.

Closed and recovered
--------------------

Every figure in sign-off's ``report.json`` of the two levels was compared. Those that differ, besides the frozen check's own counts:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Closed
     - Recovered
   * - Setup at SS / TT / FF, ``func``
     - +8.100 / +160.069 / +230.031 ps
     - +8.266 / +160.073 / +230.031 ps
   * - Setup at SS / TT / FF, ``shift``
     - +572.037 / +690.586 / +759.581 ps
     - +572.189 / +690.713 / +759.711 ps
   * - Leakage on the workload at TT
     - 1.0910 mW
     - 1.0623 mW
   * - Power on the workload at TT (clock power)
     - 78.848 mW (7.62406 mW)
     - 78.690 mW (7.62407 mW)

Hold at SS, TT and FF in both modes (+18.4, +12.0 and +1.4 ps), slew, load, fanout, clock and port figures are equal on both databases. Every setup and hold figure of the recovered database is at least the closed one, and TNS is zero throughout. The one figure that rose is clock power, by 0.01 uW, as in r15 and r16; it carries no limit. No swapped cell has a clock pin, but 8 swapped cells drive the enables of 25 clock gates (an odb query on the recovered database), and a slower slew at the enable raises the gate's internal power, which counts as clock power. To test that, a scratch copy of the recovered database had those 8 drivers (of the 25 enables) set back to their closed flavor and ``signoff run --only power`` judged it: clock power fell to 7.6240624 mW, 0.3 nW above the closed database's 7.6240621 mW, where the recovered database reads 9.8 nW above it. The drivers of clock-gate enables thus make almost all of the rise. A second probe that also set back the 24 swapped drivers of the gates' scan enables left clock power at 7.6240624 mW, so the last 0.3 nW was not traced. The recovery was not changed to leave those drivers, since that needs another clean run.

Vt mix and leakage
------------------

Counts leave out fill, decap, taps and SRAMs (``scripts/vt_mix.tcl``). The SRAM has a typical view only, so its leakage is the same at every corner and is an estimate. The ``frozen`` check of ``falcon_sfe_recovery`` passed all 24 items: no cell added, removed or moved, no net rerouted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed
     - Recovered
   * - RVT cells
     - 55,221 (87.9%)
     - 60,179 (95.7%)
   * - LVT cells
     - 3,694 (5.9%)
     - 1,053 (1.7%)
   * - SLVT cells
     - 3,941 (6.3%)
     - 1,624 (2.6%)
   * - Cells swapped
     - 
     - 5,355
   * - TT leakage of the cells / SRAMs (estimate) / total, no activity
     - 51.0 / 1,031.2 / 1,082.2 uW
     - 27.1 / 1,031.2 / 1,058.3 uW
   * - SS leakage of the cells / total with the SRAMs' figure
     - 395.5 / 1,426.7 uW
     - 237.0 / 1,268.2 uW
   * - Setup WNS / TNS at SS, ``func``
     - +8.1 / 0 ps
     - +8.3 / 0 ps
   * - Hold WNS at SS / FF
     - +18.4 / +1.4 ps
     - +18.4 / +1.4 ps

Other figures
-------------

Equal to r15's: placed cells 62,856 (56,201 logic, 2,917 repair, 1,797 clock and 1,941 hold buffers, besides 5,157 taps), worst clock-pin slew 44.5 / 33.8 / 29.2 ps at SS / TT / FF in both modes on both databases (``scripts/clock_pin_slew.tcl`` on sign-off's parasitics, now with the gated registers clocked in ``shift``, 11,158 pins), port skew 44.4 of 46.9 ps, worst slew 319.6 of 320 ps, IR drop 1.06% on ``VDD`` and 0.85% on ``VSS``.

Worst ``func`` paths, from sign-off's ``setup.rpt`` and ``hold.rpt``, are r15's on both levels:

.. code-block:: text

   falcon_sfe_recovery
   SS setup  u_pipe.bucket[0]$_DFFE_PP_ to u_way[3].u_candidate.s4_record[123]$_DFF_P_
             arrival 1.3858  required 1.3940  slack 0.0083 ns
   FF setup  ev_ready to u_evict_fifo.u_out_gate.u_icg
             arrival 0.8897  required 1.1197  slack 0.2300 ns
   SS hold   u_map_ctrl.count_inserted[1]$_SDFFE_PP0P_ to u_snapshot_cdc.dst_data[65]$_DFF_P_
             arrival 0.5758  required 0.5574  slack 0.0184 ns
   FF hold   u_way[2].u_candidate.s6_record[113]$_DFF_P_ to u_way[2].u_candidate.s7_record[113]$_DFF_P_
             arrival 0.3668  required 0.3653  slack 0.0014 ns

The closed level's paths are the same, with +8.1 ps at SS setup (arrival 1.3859 ns). The layout picture ``runs/r17_final.png`` is the recovered database at 500 pixels; it is equal byte for byte to r15's, since the ten undone swaps change no colour at that size.

Views
-----

``make views NUM_CORES=2`` and ``make top-check`` ran on the recovered database of r17, each Liberty corner in a session of its own without a driving cell on the clock port. The LEF's pins equal r15's; its obstruction shapes differ in 80 lines. The top-check's table equals r15's except for the output hold of ``ev_valid``, whose path from ``rst_n`` got back four of its cells' faster flavors:

.. code-block:: text

   slow  output setup  mean difference   +0.8 ps, largest   +18.0 ps at scan_out[4] (model -22.3, flat -40.3)
   slow  output hold   mean difference  +24.6 ps, largest  +127.2 ps at ev_valid (model 790.2, flat 663.0)
   slow  input setup   mean difference  +30.3 ps, largest   +38.3 ps at pt_data[98] (model 1185.2, flat 1146.9)
   slow  input hold    mean difference  +29.5 ps, largest   +36.3 ps at pt_data[58] (model -355.7, flat -392.0)
   slow  clk      clock insertion: model 360.9 to 573.4 ps, midpoint 467.1; flat mean arrival 520.2 ps
   slow  ring_clk clock insertion: model 148.5 to 217.6 ps, midpoint 183.1; flat mean arrival 190.2 ps
   fast  output setup  mean difference   +0.8 ps, largest   +18.7 ps at scan_out[4] (model 349.5, flat 330.7)
   fast  output hold   mean difference  +12.9 ps, largest   +83.7 ps at ev_valid (model 459.3, flat 375.6)
   fast  input setup   mean difference  +16.8 ps, largest   +21.9 ps at pt_data[98] (model 1126.5, flat 1104.6)
   fast  input hold    mean difference  +16.9 ps, largest   +21.1 ps at pt_data[98] (model -235.3, flat -256.4)
   fast  clk      clock insertion: model 231.5 to 347.6 ps, midpoint 289.6; flat mean arrival 315.3 ps
   fast  ring_clk clock insertion: model 80.3 to 125.6 ps, midpoint 103.0; flat mean arrival 105.9 ps

The flat figure at ``scan_out[4]`` counts a zero output delay from the clock edge at the port; sign-off counts the port's 375.2 ps budget from the reference register's arrival and reads +111.0 ps (``runs/r13_final.rst``).

Not run or not checked
----------------------

- Sign-off's ``drc`` ran its deck on 81 of the die's 405 windows, as it draws them; the other windows were not checked.
- The hold margin at FF (+1.4 ps), the worst slew (319.6 of 320 ps) and port skew (44.4 of 46.9 ps) stay as thin as in r13.
- The views carry no OCV derates; the integration notes give the margin that a top keeps.
