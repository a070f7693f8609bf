Run r21: the release 1.1 flow from a clean checkout to sign-off
===============================================================

Run r21 started at 08:58 from a clean checkout of commit dd6959a, with ``build/`` linked to a new, empty folder, as ``make signoff NUM_CORES=12``. It was not one run without a stop, and its checkout moved twice:

- When detailed routing began (09:25), the top make was stopped while its routing sub-make ran on, and the checkout was moved to 3d123e5, which changed the ECO stage only (``flow/eco.tcl``, ``flow/eco_route.tcl``, the ECO recipe in ``flow/flow.mk`` and the ECO section of ``flow/config.mk``). ``make signoff`` started again at 10:39, once routing had ended. The content stamps of every stage before the ECO matched, so none of them was built again.
- The first sign-off of the recovered level failed its clock-power goal by 5.2 pW (below). The recovery was changed (7f0cc5c) and ``make signoff`` ran again in the same build at 11:41, from the recovery on. Its last change (6433d7f) prints the clock power to 0.1 pW in ``scripts/hand_off.py``.

The figures below therefore come from the stages of 6433d7f, but no single clean ``make signoff`` of that commit was run. Detailed routing took 73 minutes at 12 threads (peak 30.0 GB) and ended with 0 violations.

Verdicts
--------

``make signoff`` of 11:41, judged against ``runs/signoff.csv`` as recorded for release 1.0:

.. code-block:: text

   OPEN  goals        9 of 10 items passed
         fail clock_latency_ns: 0.53381 (at most 0.47) [open: ...]
   OPEN  record       17 of 19 items passed
         fail excepted_endpoints: 1626, recorded as 1628 (within 0.02) [open: ...]
         fail wire_length_um: 5.0616e+05, recorded as 4.8713e+05 (within 9.74e+03) [open: ...]
   SIGNOFF OPEN falcon_sfe (not signed off): 26 passed; open: goals, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN falcon_sfe_recovery (not signed off): 27 passed; open: goals, record; not applicable: lock, antenna, rebuilt, levels, faults
   PASS 69 constant bits of the carry-save pairs proved
   PASS all 8 chains                                   (closed and recovered databases)
   FOUR-STATE PASS 2238 samples, no control output unknown
   PASS SLVT at most 35%, RVT at least 30%             (closed and recovered databases)
   PASS hand-off margins

The recovered level's ``record`` also lists the goal figure ``clock_power_rise_mw``, which release 1.0's record does not hold. Every other check passed on both levels: slack, DRC, LVS, routing, IR drop, equivalence, gate simulation, the bench and the mutants included. In the first sign-off (of the make started at 10:39) both levels also failed on the pending rows for hold, which nothing failed under any more, and the recovered level on ``clock_power_rise_mw``; those rows were removed and the recovery fixed before the run above.

Both levels fail only the insertion goal (``clock_latency_ns``, 533.8 ps against 470 ps) and the record, whose figures are still release 1.0's. Both are on the pending list, so release 1.1 is not made. ``signoff run --release`` was not run, since the record and the insertion are open.

Targets of release 1.1
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r17)
     - r21, closed
     - r21, recovered
     - Target
     - Met
   * - Setup at SS, ``func``
     - +8.1 / +8.3 ps
     - +24.5 ps
     - +25.2 ps
     - at least +19 ps
     - yes
   * - Hold at FF, both modes
     - +1.4 ps
     - +8.8 ps
     - +8.8 ps
     - at least +5 ps
     - yes
   * - Hold at SS / TT
     - +18.4 / +12.0 ps
     - +27.2 / +15.9 ps
     - +28.8 / +15.9 ps
     - at least 0 (sign-off)
     - yes
   * - Worst slew on a signal pin
     - 319.6 ps
     - 274.8 ps
     - 274.8 ps
     - at most 288 ps
     - yes
   * - Port registers from the mean arrival, SS / TT / FF
     - 44.4 ps (SS)
     - 28.1 / 20.4 / 18.7 ps
     - the same
     - at most 37.5 ps
     - yes
   * - Clock insertion of ``clk`` at SS
     - 536 ps
     - 533.8 ps
     - 533.8 ps
     - at most 470 ps
     - no
   * - Hold buffers
     - 1,941 (3.1%)
     - 2,217 (3.49%)
     - 2,217 (3.49%)
     - at most 5%
     - yes
   * - Clock power, recovered against closed
     - +9.8 nW
     -
     - equal (7.3789563763 mW)
     - no higher
     - yes
   * - Liberty views against the flat block, every port arc at SS and FF
     - up to 127 ps
     -
     - 0.1 ps
     - within 10 ps
     - yes

Hold
----

The FF hold miss of trial r19 (``u_way[0].u_candidate.s6_distance_sum[3]`` to ``s7_dist2[3]``, -0.4 ps) holds at +40.7 ps in r21. Its launch and capture groups hang on different gate taps, and at the tree stage they were balanced at SS only. Since 0671551 the groups are measured again on the global route at SS and at FF and the early ones padded toward the registers' mean, which left the port registers 18.3 and 20.8 ps from it at SS and FF on the global route (run r20, which r21 repeats to the line). Detailed routing then left FF hold at +8.8 ps, so the ECO listed no hold buffer, and the SS miss of r19 on ``scan_in[6]`` did not recur (worst SS hold +27.2 ps).

The ECO's hold buffers and the full second route that carries them (3d123e5) were therefore not exercised on r21. They ran on r19's routed database only: the incremental route was stopped after its second pass over every net left 1,257 violations (1,273 after the first), and the sessions of the present ECO ran there with the detailed router left out.

ECO and recovery
----------------

From ``5_4_eco.txt``, ``5_6_eco_swaps.txt`` and ``6_0_recovery.txt``:

.. code-block:: text

   before  fast   setup WNS   214.8 ps  TNS       0.0 ps  hold WNS     8.8 ps  TNS       0.0 ps
   before  slow   setup WNS    10.6 ps  TNS       0.0 ps  hold WNS    27.2 ps  TNS       0.0 ps
   9 pins over 280 ps of slew, 5 drivers swapped to a faster flavor; worst of those pins now 246.5 ps
   after   slow   setup WNS    24.5 ps  TNS       0.0 ps  hold WNS    27.2 ps  TNS       0.0 ps
   0 hold buffers listed for 0 endpoints under 8 ps
   6 cells swapped to another Vt flavor; no cell added, moved or rerouted

   guards: setup 25.5 ps, hold 10.0 ps
   clock-gate enable cones: 4055 cells, 276 of them candidates kept in their closed flavor
   recovered slow  setup WNS    25.2 ps  TNS       0.0 ps  hold WNS    28.8 ps  TNS       0.0 ps
   5717 cells swapped to a slower Vt flavor; no cell added, moved or rerouted

Setup came out of detailed routing at +10.6 ps at SS (global route +30.0 ps) and the ECO took it to +24.5 ps.

The first recovery kept the combinational fan-in of every clock-gate enable (ENA and SE) in its closed flavor, but 26 other loads on those nets were swapped, and their pin capacitance moved the enables' slew: clock power rose by 5.2 pW (7.3789563815 against 7.3789563763 mW), and the goal ``clock_power_rise_mw`` and ``scripts/hand_off.py`` both failed. The recovery now keeps every load on the cone's nets too (4,055 cells in the cone, 276 of them candidates).

Worst paths
-----------

From sign-off's ``setup.rpt`` and ``hold.rpt`` of the closed level, path group ``clk``, mode ``func``:

.. code-block:: text

   SS setup  u_way[1].u_candidate.s4_record[56] to u_way[1].u_candidate.s5_square_sum[68]     +24.5 ps
   SS hold   u_map_ctrl.count_fused[0] to u_snapshot_cdc.dst_data[32]                          +27.2 ps
   FF setup  ev_ready to u_evict_fifo.u_out_gate.u_icg_centre2                                +220.8 ps
   FF hold   u_way[3].u_candidate.s5_record[32] to u_way[3].u_candidate.s6_record[32]          +8.8 ps

The recovered level's worst paths are the same, with SS setup at +25.2 ps and SS hold at +28.8 ps.

Insertion
---------

Sign-off's ``clock_latency_ns`` is the arrival at the register nearest the mean: 533.8, 402.3 and 322.6 ps at SS, TT and FF. It is 10 ps over r19's, because the balance on the global route pads the early groups toward the mean and so raises it. Three attempts to cut it were judged at global route and dropped (``runs/r19_trial.rst``, ``runs/r20_grt.rst``), so the target stays open with this figure in ``signoff/pending``.

Other figures
-------------

Closed level: 63,602 placed cells, cell area 9,834.5 um2 (57.5% utilization), wire length 506,156 um (3.9% over release 1.0's record, whose tolerance is 2%), 1,626 excepted endpoints against 1,628 recorded, IR drop 1.27% (8.9 mV), clock-pin slew 33.7 ps at TT, power on the workload 78.94 mW with 1.094 mW of leakage, Vt mix 87.2% RVT, 6.5% LVT, 6.3% SLVT. Recovered level: 5,716 cells in a slower flavor, 95.5% RVT, 1.9% LVT, 2.5% SLVT, leakage on the workload 1.064 mW (goal 1.075 mW), power 78.77 mW. CI (``.ci/run`` with an empty HOME, in a clean checkout of 6433d7f and a new build folder) passed in 14 minutes.

Views
-----

``make views`` and ``make top-check`` ran on the recovered database of r21 in its checkout at 6433d7f, after the sign-off above, and passed. Every port slack of the late and early models is within 0.1 ps of the flat block at SS and FF (724 port slacks at each corner):

.. code-block:: text

   slow  output setup  mean difference   +0.0 ps, largest    +0.1 ps at scan_out[7] (model 9593.1, flat 9593.0)
   slow  output hold   mean difference   -0.0 ps, largest    -0.1 ps at ev_data[84] (model 614.5, flat 614.6)
   slow  clk      clock insertion: model 353.0 to 568.2 ps, midpoint 460.6; flat mean arrival 518.0 ps
   fast  output setup  mean difference   +0.0 ps, largest    -0.1 ps at scan_out[6] (model 380.3, flat 380.4)
   fast  output hold   mean difference   -0.0 ps, largest    -0.1 ps at ring_out_addr[0] (model 169.9, flat 170.0)
   fast  clk      clock insertion: model 224.2 to 343.7 ps, midpoint 283.9; flat mean arrival 315.3 ps
   PASS every port slack within 10.0 ps

The flat mean here is taken without the BUFx2 that the SDC puts on the clock port, so it lies 16 ps (SS) and 7 ps (FF) below sign-off's.
