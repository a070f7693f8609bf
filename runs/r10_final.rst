r10: second rebuild from a clean checkout
=========================================

We cloned commit 38c082c, which carries the fixes from r8 (``runs/r8_final.rst``), into a fresh checkout with ``build/`` linked to a new, empty folder and ran ``make signoff NUM_CORES=12``. Synthesis to GDS finished in about 110 minutes (detailed routing 73 minutes on twelve threads). The Vt recovery stage then refused its own result, which stopped ``make signoff`` before the sign-off runs. We ran the whole ``signoff run signoff/falcon_sfe.toml --record`` on the closed database by hand while the recovery ran, so its figures below come from that run. The recovered level was not judged.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Hold buffers
     - Notes
   * - clock tree and repair
     - +13.8
     - +12.5
     - 1,706
     - mean insertion 487.7 ps SS, 281.1 ps FF; 119 leaf buffers added beside far registers
   * - global route and repair
     - +3.1
     - +15.0 (margin)
     - 286 more
     - overflow 0, 587,390 um
   * - detailed route
     - +1.5
     - +6.8
     -
     - 0 violations
   * - ECO
     - +4.5
     - +6.8
     -
     - 2 Vt swaps
   * - sign-off
     - +4.5
     - +6.8
     -
     - hold +7.7 SS, +12.1 TT; shift setup +530 ps SS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r7
     - r10
   * - Worst clock-pin slew, SS / TT / FF (ps), func and shift alike
     - 60.9 at TT on 1 pin
     - 42.0 / 31.6 / 28.9, so 28.4 ps under the TT limit of 60
   * - Hold buffers (share of placed cells)
     - 13,730 (18.3%)
     - 1,992 (3.2%)
   * - Placed cells (logic, repair, clock, hold buffers)
     - 74,990
     - 62,839 (56,195, 2,855, 1,797, 1,992)
   * - Mean clock arrival at SS, sign-off (ps)
     - 566
     - 522
   * - Group spread at the tree stage, SS / FF (ps)
     - 63.1 / 38.6
     - 66.5 / 36.7
   * - Port registers from the mean arrival at SS (ps)
     - 23.9
     - 38.7 (46.9 allowed)
   * - Setup at SS: global route, detailed route, after the ECO (ps)
     - -1.9, -11.0, +3.9 (16 swaps)
     - +3.1, +1.5, +4.5 (2 swaps)
   * - Hold at FF, sign-off (ps)
     - +8.3
     - +6.8

Clock-pin slew is from ``scripts/clock_pin_slew.tcl`` on sign-off's parasitics of each corner. The placed counts are from ``6_final.odb``: repair buffers are the flow's ``place``, ``rebuffer``, ``split`` and ``wire`` buffers, clock buffers every buffer that drives a clock net, and logic the rest, ICG clones included. The spread at the tree stage grew where leaf buffers were added beside far registers, since those sit at the end of a longer wire, and most of the insertion gained in the trials went to the centre buffer that r8 showed to be needed.

Worst paths at sign-off (``func``):

.. code-block:: text

   SS setup  +4.5 ps  u_hash.shift_select[2]/QN -> u_issue.s1_busy[0]/D
             launch clock 561.5 ps, capture clock 490.2 ps a period later, CRPR 63.9 ps, setup 21.4 ps
   SS hold   +7.7 ps  scan_in[1] -> u_way[0].u_candidate.s4_record[44]/SI
             capture clock 555.9 ps, uncertainty 8 ps
   FF setup  +234.4 ps  ev_ready -> u_evict_fifo.u_out_gate.u_icg
   FF hold   +6.8 ps  u_way[2].u_candidate.s6_record[113]/QN -> u_way[2].u_candidate.s7_record[113]/D
             launch clock 278.5 ps, capture 353.0 ps, CRPR 7.1 ps

Sign-off
--------

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 27 pins over; worst _57044_/A1 0.3619 ns (at most 0.32)
   FAIL  equiv        fail registers: 143 of 10992 registers' next states differ from the synthesised netlist:
                      u_evict_fifo.ev_data[0], ...; fail macros: 2 of 1112 macro inputs differ:
                      u_way[0].u_bank1.u_macro/wd_in[114], u_way[0].u_bank0.u_macro/wd_in[114]
   FAIL  rtl          147 of 11473 registers' next states differ from the RTL (the same registers)
   FAIL  gatesim      fail final/test=workload: BENCH FAIL eviction ... is not expected here
   ERROR power, ir    the workload test=workload fails on the final netlist
   FAIL  clocks       fail pending/*: nothing fails under the pending row falcon_sfe:clocks: remove the row
   SIGNOFF FAIL falcon_sfe (not signed off): 21 passed; failed: gatesim, equiv, rtl, power, ir, clocks, electrical

Setup and hold passed at every corner in both modes, and so did structure (the scan ports now have one driver each), DRC, LVS, routing, placement, crossings, the bench, coverage and mutants. The clock-pin slew bar passed, and ``clocks`` failed only on the r7 row left in ``signoff/pending``.

- Logic. The restitch after the tree walked back from ``scan_out`` past the port buffer to a placement buffer that the old last flop of chain 0 shared with its own logic, and moved it to the new last flop. That rewired ``wd_in[114]`` of way 0 and, through the evict FIFO's last flop, 143 registers. The walk now stops at the first net with other loads (commit 7d4346b), and ``scripts/check_connectivity.py`` now runs after the tree stage and fails on any logic pin whose driver changed. It finds 11 changed cells in the r10 databases and none when the fixed stage runs alone on the r10 placement, where all eight chains shift. The fix has not yet been run to GDS.
- Slew. The 27 pins sit on two select nets of 30 loads each behind ``BUFx6f`` cells (``net6164``, ``net6166``), spread over 51 um of the centre column and routed 175 um, mostly on M3. The fanout limit of 64 left them as they were, and the estimates before routing kept them under the repair's 256 ps. They reach 362 ps at SS after routing, a factor of at least 1.41 on the estimate. A larger slew margin for repair, or a lower fanout limit for such spread nets, is the next fix and has not been tried.
- Recovery. The recovery stage swapped 5,408 cells and then read setup at SS as -686 ps (TNS -1,359 ps) against +4.5 ps before, so it printed FAIL and wrote no database, as its final check requires. The path reports that the same session wrote next (``6_0_recovery_setup.rpt``, five paths for each group) show no violated path, the worst clk path at +4.8 ps. A second run of the stage with a path search added at its end (``sta::find_timing_paths``, one path for each group over both corners) found the worst paths at +4.8 ps (``clk``), +437.7 ps (``path delay``) and +4,941 ps (``ring_clk``), while ``sta::worst_slack`` still read -686 ps at SS and -389 ps at FF. The final check therefore reads an endpoint that the path search does not return; which endpoint that is was not found. On the r7 copy the stage had kept setup at +3.9 ps with 6,008 swaps.

The pending row for ``clocks`` is replaced by rows for these misses. ``runs/signoff.csv`` still holds the r7 figures, because r10's netlist is not the design.
