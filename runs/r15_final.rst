Run r15: one clean make signoff, release 1.0
=============================================

Run r15 started from a clean checkout of commit 02e49a3 with ``build/`` linked to a new, empty folder. ``make signoff NUM_CORES=12`` ran once, without a stop or a change to the checkout, from 15:50 to 18:16 (146 minutes). It built synthesis, floorplan, placement, the clock tree, global and detailed routing, the ECO, the GDS and the Vt recovery from the committed files, judged both levels under ``signoff`` and ran the project's own checks. Both levels gave SIGNOFF PASS and every own check passed.

The only flow change since r13 is in the Vt recovery (commit 185a317, below). The closed database is the same as r13's: the ECO report repeats r13's lines, and every figure that sign-off records for ``falcon_sfe`` is equal.

Verdicts
--------

``make signoff``, judged against ``runs/signoff.csv`` as recorded from r13:

.. code-block:: text

   SIGNOFF PASS falcon_sfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS falcon_sfe_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS 69 constant bits of the carry-save pairs proved
   PASS all 8 chains                                   (closed and recovered databases)
   FOUR-STATE PASS 2238 samples, no control output unknown
   PASS SLVT at most 35%, RVT at least 30%             (closed and recovered databases)

The recovered setup slack rose from r13's +7.7 to +8.3 ps, within the record's tolerance. ``signoff run --record`` on both levels wrote ``runs/signoff.csv`` from r15's databases (commit 2f53262), which changed only that figure:

.. code-block:: text

   SIGNOFF PASS falcon_sfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS falcon_sfe_recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run --release`` on the same databases, in the checkout at 2f53262, then judged the new record as well:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS falcon_sfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS falcon_sfe_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

Vt recovery without setup loss
------------------------------

On r13 the recovery lowered setup WNS at SS from +8.1 to +7.7 ps on a path with no swapped cell. A ``report_checks`` of that path on both sign-off databases of r13 showed the same cells, arc delays within 0.5 ps of each other, and two output slews higher while the path's own input slews stayed:

.. code-block:: text

                          closed               recovered
   _67734_/Y  (AOI221x1)  slew 57.10 ps        slew 59.92 ps   (input B1 at 35.7 ps in both)
   _67771_/Y  (OA21x2)    slew 16.97 ps        slew 17.87 ps   (input A2 at 17.0 ps in both)
   library setup time     34.14 ps             34.39 ps
   slack                  8.11 ps              7.71 ps

The timer gives an output the worst slew over all its input arcs, so the rise came through another input of each cell, whose driver had been swapped to a slower flavor. It raised the next cell's delay and the capturing flop's setup time. The drivers of those inputs were not identified one by one. The guard read the swapped cell's own pins, its loads and its drivers, but not the outputs of the cells it drives, and the undo step took only cells on the path.

Commit 185a317 adds the outputs of the driven cells to the watched pins, adds the drivers of the other inputs of a short path's cells to the undo step, and drops the 0.5 ps tolerance, so the stage fails on any loss of setup WNS at SS. On r13's closed database the changed stage kept setup at +8.3 ps with 5,365 swaps; r15 repeated that figure, and sign-off read +8.3 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r7
     - r13 (closed)
     - r15 (closed)
   * - Worst clock-pin slew, SS / TT / FF, func and shift alike
     - 60.9 ps at TT on 1 pin
     - 33.8 ps at TT
     - 44.5 / 33.8 / 29.2 ps, so 26.2 ps under the TT limit of 60
   * - Hold buffers (share of placed cells)
     - about 13,700 (18.3%)
     - 1,941 (3.1%)
     - 1,941 (3.1%)
   * - Placed cells (logic, repair, clock, hold buffers)
     - 74,990
     - 62,856 (56,201, 2,917, 1,797, 1,941)
     - 62,856 (56,201, 2,917, 1,797, 1,941)
   * - Mean ``clk`` arrival at SS / TT / FF, sign-off
     - 566 ps at SS
     - 536 ps at SS
     - 536 / 403 / 323 ps
   * - Port registers from the mean arrival at SS
     - 23.9 ps
     - 44.4 ps
     - 44.4 ps (46.9 allowed)
   * - Setup at SS: global route, routed, after the ECO
     - -1.9, -11.0, +3.9 ps (16 swaps)
     - -3.8, +2.8, +8.1 ps (1 swap)
     - -3.8, +2.8, +8.1 ps (1 swap)
   * - Hold at FF, sign-off
     - +8.3 ps
     - +1.4 ps (14 ECO swaps)
     - +1.4 ps (14 ECO swaps)

Clock-pin slew is from ``scripts/clock_pin_slew.tcl`` on sign-off's parasitics of each corner, and the cell classes are those of ``runs/r10_final.rst``.

Worst paths at sign-off
-----------------------

``func``, from sign-off's ``setup.rpt`` and ``hold.rpt`` of each corner:

.. code-block:: text

   falcon_sfe
   SS setup  u_pipe.bucket[0]$_DFFE_PP_ to u_way[3].u_candidate.s4_record[123]$_DFF_P_
             arrival 1.3859  required 1.3940  slack 0.0081 ns
   FF setup  ev_ready (input port) to u_evict_fifo.u_out_gate.u_icg
             arrival 0.8897  required 1.1197  slack 0.2300 ns
   SS hold   u_map_ctrl.count_inserted[1]$_SDFFE_PP0P_ to u_snapshot_cdc.dst_data[65]$_DFF_P_
             arrival 0.5758  required 0.5574  slack 0.0184 ns
   FF hold   u_way[2].u_candidate.s6_record[113]$_DFF_P_ to u_way[2].u_candidate.s7_record[113]$_DFF_P_
             arrival 0.3668  required 0.3653  slack 0.0014 ns

   falcon_sfe_recovery
   SS setup  u_pipe.bucket[0]$_DFFE_PP_ to u_way[3].u_candidate.s4_record[123]$_DFF_P_
             arrival 1.3858  required 1.3940  slack 0.0083 ns
   FF setup  ev_ready (input port) to u_evict_fifo.u_out_gate.u_icg
             arrival 0.8897  required 1.1197  slack 0.2300 ns
   SS hold   u_map_ctrl.count_inserted[1]$_SDFFE_PP0P_ to u_snapshot_cdc.dst_data[65]$_DFF_P_
             arrival 0.5758  required 0.5574  slack 0.0184 ns
   FF hold   u_way[2].u_candidate.s6_record[113]$_DFF_P_ to u_way[2].u_candidate.s7_record[113]$_DFF_P_
             arrival 0.3668  required 0.3653  slack 0.0014 ns

Vt mix and leakage
------------------

The recovery swapped 5,365 cells in place (3,046 LVT to RVT, 1,922 SLVT to RVT, 397 SLVT to LVT), and the ``frozen`` check of ``falcon_sfe_recovery`` passed all 24 items: no cell added, removed or moved, no net rerouted. Counts leave out fill, decap, taps and SRAMs (``scripts/vt_mix.tcl``). The SRAM has a typical view only, so its leakage is the same at every corner and is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed
     - Recovered
   * - RVT cells
     - 55,221 (87.9%)
     - 60,189 (95.8%)
   * - LVT cells
     - 3,694 (5.9%)
     - 1,045 (1.7%)
   * - SLVT cells
     - 3,941 (6.3%)
     - 1,622 (2.6%)
   * - TT leakage of the cells, no activity
     - 51.0 uW
     - 27.1 uW
   * - TT leakage of the SRAMs (estimate)
     - 1,031.2 uW
     - 1,031.2 uW
   * - TT leakage in total, no activity
     - 1,082.2 uW
     - 1,058.3 uW
   * - TT leakage on the workload, sign-off
     - 1.091 mW
     - 1.062 mW
   * - SS leakage of the cells, no activity
     - 395.5 uW
     - 236.8 uW
   * - SS leakage in total, with the SRAMs' figure
     - 1,426.7 uW
     - 1,268.0 uW
   * - Setup WNS / TNS at SS, ``func``
     - +8.1 / 0 ps
     - +8.3 / 0 ps
   * - Setup WNS at TT / FF, ``func``
     - +160.1 / +230.0 ps
     - +159.7 / +230.0 ps
   * - Setup WNS at SS, ``shift``
     - +572.0 ps
     - +472.0 ps
   * - Hold WNS at SS / TT / FF
     - +18.4 / +12.0 / +1.4 ps
     - +18.4 / +12.0 / +1.4 ps
   * - Power on the workload at TT, sign-off
     - 78.85 mW
     - 78.69 mW

The guard times ``func`` at the flow's two corners, SS and FF, and lets a path give up slack down to 20 ps. Setup at TT therefore fell by 0.4 ps (+160.1 to +159.7 ps, on the path from ``ev_ready`` to ``u_evict_fifo.head[3]``), and ``shift`` setup at SS by 100 ps, on the path from ``rst_n`` to ``ev_valid`` (+572.0 to +472.0 ps). Both stay far from their limits, but the requirement that no sign-off figure be worse after recovery is not met for these two. Slew, load, clock and port figures are equal on both databases.

Views
-----

``make views`` and ``make top-check`` ran on the recovered database of r15. Each Liberty corner was written in a session of its own, without a driving cell on the clock port. The LEF's pins are those of r13, and one timing value in each Liberty corner differs from r13's, by 0.8 ps at most. The top-check's table repeats r13's to the 0.1 ps:

.. code-block:: text

   slow  output setup  mean difference   +0.8 ps, largest   +18.0 ps at scan_out[4] (model -22.3, flat -40.3)
   slow  output hold   mean difference  +24.7 ps, largest  +140.1 ps at ev_valid (model 814.5, flat 674.4)
   slow  input setup   mean difference  +30.3 ps, largest   +38.3 ps at pt_data[98] (model 1185.2, flat 1146.9)
   slow  input hold    mean difference  +29.5 ps, largest   +36.3 ps at pt_data[58] (model -355.7, flat -392.0)
   slow  clk      clock insertion: model 360.9 to 573.4 ps, midpoint 467.1; flat mean arrival 520.2 ps
   fast  output setup  mean difference   +0.8 ps, largest   +18.7 ps at scan_out[4] (model 349.5, flat 330.7)
   fast  output hold   mean difference  +13.0 ps, largest   +88.4 ps at ev_valid (model 468.0, flat 379.6)
   fast  input setup   mean difference  +16.8 ps, largest   +21.9 ps at pt_data[98] (model 1126.5, flat 1104.6)
   fast  input hold    mean difference  +16.9 ps, largest   +21.1 ps at pt_data[98] (model -235.3, flat -256.4)
   fast  clk      clock insertion: model 231.5 to 347.6 ps, midpoint 289.6; flat mean arrival 315.3 ps

The views carry no OCV derate, so the model is optimistic at the inputs and at the output hold of ``ev_valid``, and the integration notes give the margin that a top keeps. The flat figure at ``scan_out[4]`` counts a zero output delay from the clock edge at the port; sign-off counts its 375.2 ps budget from the reference register's arrival and reads +111.0 ps (``runs/r13_final.rst``).

Not run or not checked
----------------------

- Sign-off's ``drc`` ran its deck on 81 of the die's 405 windows, as it draws them; the other windows were not checked in this run.
- Run r14, a clean checkout of 1cdf582 started 32 minutes ahead of r15 at the same thread count, was killed by the kernel for want of memory in detailed routing (30 GB), while r15's detailed routing ran beside it. r15 was not stopped. Its router logged the same violation counts as r14's up to that point, and its ECO the same figures as r13's.
- The hold margin at FF (+1.4 ps), the worst slew (319.6 of 320 ps) and port skew (44.4 of 46.9 ps) stay as thin as in r13. A larger hold margin at global route was not tried.
