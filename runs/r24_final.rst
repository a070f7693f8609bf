Run r24: the reset-fixed RTL laid out, release 1.2
==================================================

Run r24 is the layout of the RTL and constraints of commit c73ad52, which mend two reset faults and time ``scan_en`` and the test-mode resets (specification, Clocks and resets). It started at 03:05 from a clean checkout of c73ad52, with ``build/`` linked to a new, empty folder, as ``make signoff NUM_CORES=12``, and ran synthesis, floorplan, placement, the clock tree, global routing and detailed routing (81 minutes at 12 threads, peak 29.7 GB, 0 violations) in that checkout without a change.

The global route already read short of three hand-off margins, and detailed routing did not bring them back (figures below). The ECO stage got three new steps in commits 9527962 to bd91c12, the run was stopped as its ECO began, and the checkout was moved to bd91c12. ``make signoff NUM_CORES=12`` there found every stage up to detailed routing current by its content stamp and ran the ECO, fill, GDS, the Vt recovery, both sign-off levels and the project's own checks from the routed database of c73ad52. No input of the stages before the ECO differs between c73ad52 and bd91c12, so a clean ``make signoff NUM_CORES=12`` of bd91c12 should build the same database; that clean run was not made. Run r25 later made such a run at 947c0ae (``runs/r25_release.rst``): its databases equal r24's through the clock tree, and its routed database differs by 99 vias, with every sign-off figure within the record's tolerance.

Cause
-----

The new RTL moved the placement and with it the tree. The tree stage's latest group, ``u_fusion.u_s11_gate.u_icg``, was built at 488.2 ps at SS on placement estimates and ended at 509.0 ps after the balance had padded other groups, without a buffer of its own, so the balance's target went stale by 21 ps and every padded group ended late with it. On the global route the registers' mean came out at 573.8 ps at SS, 21 ps over r23's, and some groups whose clock nets routed long read 90 to 108 ps over their estimates (the eviction FIFO's ``g_entry`` gates, ``u_fusion.u_s10_gate`` in the centre2 region). The global-route balance pads early groups only, so those stayed late:

.. code-block:: text

   global route: mean 564.1 ps at SS and 331.2 ps at FF, 376 port registers at most 39.3 ps and 39.2 ps from it
   balanced: mean 573.8 ps at SS and 336.2 ps at FF, 376 port registers at most 29.6 ps and 34.2 ps from it

The stage's repair left setup at +2.5 ps, at the enable of ``u_evict_fifo.u_out_gate.u_icg_centre2``, which ``ev_ready`` reaches 470 ps after the mean through cells that were SLVT already. On the routed database, in the ECO's own session with extracted parasitics, setup at SS was +10.5 ps, hold at FF -1.7 ps, the registers' mean 549.5 ps at SS against the 534 ps goal, and two port registers of ``g_entry[15]`` 33.2 ps after the mean at FF.

Fix
---

Three ECO steps, each a flavor swap in place, so no cell is added, moved or rerouted:

- clock gates whose enable is under the ECO's setup margin are tried in SLVT, whose enable setup is 37 ps at SS against 67 ps in RVT;
- where the registers' mean at SS is over 524 ps, the trunk is tried one level at a time from the root down in LVT and then SLVT, a whole level at once;
- port registers more than 30 ps from the mean get the clock cells between them and the trunk in SLVT.

Each step keeps a swap only when setup at SS keeps the margin or its value and hold at both corners its floor, and the steps that move clock arrivals come before the balance buffer and hold steps. In r24 the ECO report reads:

.. code-block:: text

   before  fast   setup WNS   205.7 ps  TNS       0.0 ps  hold WNS    -1.7 ps  TNS      -1.7 ps
   before  slow   setup WNS    10.5 ps  TNS       0.0 ps  hold WNS     8.0 ps  TNS       0.0 ps
   no clock gate swapped to SLVT
   registers' mean 549.5 ps at SS before, 504.4 ps after, trunk levels swapped: {clk_root L 1} {clk_root SL 1} {clk_trunk_1_* L 2}
   2 port registers more than 30 ps after the mean (504.4 ps at SS, 308.6 ps at FF), 1 clock cells swapped to SLVT
     u_evict_fifo.g_entry[15].data[113]$_DFF_P_/CLK                30.0 /  33.2 ps before,  16.3 /  28.6 ps after
     u_evict_fifo.g_entry[15].data[18]$_DFF_P_/CLK                 29.5 /  32.7 ps before,  15.8 /  28.1 ps after
   no balance buffer swapped to SLVT
   1 cells swapped to a slower flavor for hold
   after   fast   setup WNS   208.3 ps  TNS       0.0 ps  hold WNS     8.2 ps  TNS       0.0 ps
   after   slow   setup WNS    31.1 ps  TNS       0.0 ps  hold WNS    14.8 ps  TNS       0.0 ps
   6 cells swapped to another Vt flavor; no cell added, moved or rerouted

The root went to SLVT and the two first-level trunk buffers to LVT. The clock gate step found no enable under the margin on the routed wires, where the enable of ``u_out_gate.u_icg_centre2`` read +31.0 ps. The ECO listed no hold buffer, so its buffer branch and second full route did not run in r24 either.

A trial of the steps on r24's global-route database with placement parasitics read far too well (the mean fell by 170 ps), because a swapped cell's nets lose their estimated parasitics there. In the ECO's session the parasitics come from SPEF, and a swap of the root and a swap back returned every figure exactly, so the ECO's figures stand.

Verdicts
--------

``make signoff`` at bd91c12 judged both levels against ``runs/signoff.csv`` as recorded for release 1.1, with the pending list of the locked bench:

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed
         fail pending/*/test=reset_ring: nothing fails under the pending row falcon_sfe*:gatesim:*/test=reset_ring: remove the row
         fail pending/*/test=reset_core: nothing fails under the pending row falcon_sfe*:gatesim:*/test=reset_core: remove the row
   FAIL  goals        9 of 10 items passed
         fail port_skew_ns: 0.068434 (at most 0.0375)
   FAIL  record       13 of 19 items passed
         fail cell_area_um2: 10003, recorded as 9803.7 (within 196)
         fail excepted_endpoints: 1234, recorded as 1626 (within 0.02)
         fail exceptions: 11, recorded as 10 (within 0.02)
         fail max_delays_ns: 17.001, recorded as 23.001 (within 0.46)
         fail timed_endpoints: 58035, recorded as 46828 (within 937)
         fail bench_samebank_mpoints_per_s: 534.4, recorded as 553.2 (within 11.1) [open: ...]
   SIGNOFF FAIL falcon_sfe (not signed off): 25 passed; failed: gatesim, goals, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL falcon_sfe_recovery (not signed off): 26 passed; failed: gatesim, goals, record; not applicable: lock, antenna, rebuilt, levels, faults
   PASS 69 constant bits of the carry-save pairs proved
   PASS all 8 chains                                   (closed and recovered databases)
   FOUR-STATE PASS 2238 samples, no control output unknown
   CROSSING-WINDOW PASS config_req 36 config_ack 155 snapshot_req 202 snapshot_ack 184 frames_dropped 436
   PASS SLVT at most 35%, RVT at least 30%             (closed and recovered databases)
   PASS hand-off margins

Every other check passed on both levels. The gate-level runs of ``reset_ring`` and ``reset_core`` pass on r24's netlists, so their rows went. The record moved with the new RTL and constraints: the timed endpoints grew and the excepted ones shrank because ``shift`` times ``scan_en`` and the reset pins now, and the one-bank rate is measured after the queue has filled. The port-register goal read 68.4 ps in ``shift``, where ``rst_n`` reaches all 10,705 registers of ``clk`` through the reset bypass and the limit is 500 ps, against at most 24.7 ps in ``func``:

.. code-block:: text

   port_skew/func/SS/clk    0.023085 ns (at most 0.0469), u_input.count[1]$_SDFF_PP0_/CLK at 0.5274, mean 0.5043; 0 of 376 port registers over
   port_skew/func/FF/clk    0.024725 ns (at most 0.0469), u_evict_fifo.g_entry[15].data[113]$_DFF_P_/CLK at 0.3333, mean 0.3086; 0 of 376 port registers over
   port_skew/shift/SS/clk   0.068434 ns (at most 0.5), u_way[1].u_candidate.s5_record[109]$_DFF_P_/CLK at 0.4358, mean 0.5043; 0 of 10705 port registers over

The 37.5 ps margin is 80% of the ``func`` budget, so ``scripts/hand_off.py`` now checks it on each ``func`` corner (24.7 ps) and the goal is gone from both configurations (53705ca).

In a clean checkout of 53705ca with ``build/`` linked to r24's, ``signoff run --record`` wrote the figures of both levels into ``runs/signoff.csv``. Every goal passed, and each record run failed only on ``nothing fails under the pending row falcon_sfe*:record:bench_samebank_mpoints_per_s: remove the row``; the row was removed (f95079d). ``signoff run --release`` on both levels, each with its own ``--out``, then passed:

.. code-block:: text

   PASS  goals        9 of 9 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS falcon_sfe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  goals        11 of 11 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS falcon_sfe_recovery: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Local CI (``.ci/run`` with an empty HOME, in a clean checkout of f95079d and a new build folder) passed beside the release runs; an earlier CI run at bd91c12 had failed in the placement check (9c1f7f2).

Worst paths
-----------

From the clocks and slack checks of the closed level, worst path of each kind:

.. code-block:: text

   func  SS setup   +31.1 ps  u_way[2].u_candidate.s5_dot_carry[13] to u_way[2].u_candidate.s6_eligible/D
   func  SS hold    +22.0 ps  scan_in[2] to u_way[0].u_candidate.s8_record[77]/SI
   func  FF setup  +208.4 ps  ev_ready to u_evict_fifo.u_out_gate.u_icg_centre2/ENA
   func  FF hold     +8.1 ps  pt_data[80] to u_input.tail[80]/D
   shift SS setup  +458.9 ps  ring_rst_n to ring_out_valid
   shift SS hold    +14.7 ps  rst_n to u_core_reset.run_meta/D
   shift FF hold     +8.1 ps  pt_data[80] to u_input.tail[80]/D

The new ``shift`` constraints put the reset pins and ``scan_en`` among its worst paths: the reset bypass from ``ring_rst_n`` to ``ring_out_valid`` sets its setup, the first synchronizer stage of ``rst_n`` its hold at SS, and ``scan_en`` reaches the scan enable of ``u_way[3]``'s registers with 584.9 ps to spare.

Other figures
-------------

Closed level: 65,140 placed cells, 2,942 of them hold buffers (4.52%, against 1,942 in r23), cell area 10,002.8 um2 (57.8% utilization), wire length 507,229 um, 1,234 excepted and 58,035 timed endpoints, IR drop 1.32% on ``VDD`` (9.24 mV) and 1.18% on ``VSS`` (8.25 mV), clock-pin slew 37.8 ps at TT, worst signal slew 261.1 ps, power on the workload 79.65 mW with 1.102 mW of leakage, Vt mix 86.3% RVT, 6.7% LVT, 7.0% SLVT. Recovered level: 6,052 cells in a slower flavor, 94.9% RVT, 2.0% LVT, 3.1% SLVT, leakage on the workload 1.070 mW (goal 1.075 mW), power 79.48 mW, hold at FF +8.4 ps, clock power equal to the closed level's. Synthesis gave 57,874 cells (57,406 in r23). The die is 443.93 x 88.56 um, 1.4 um wider than r23's, because the column plan sizes the core from the synthesized cells.

The hold buffers rose by 1,000 over r23. The flow now times the reset pins and ``scan_mode`` for hold, but the tree stage sets ``scan_mode`` to 0 again after its repair of the reset bypass, and the written SDC carries that into the global route. How the 1,000 buffers divide between the reset paths and the new placement was not traced.

Views
-----

``make views`` and ``make top-check`` ran on the recovered database of r24, in the checkout of 53705ca, and passed. Every port slack of the late and early models is within 0.2 ps of the flat block at SS and FF:

.. code-block:: text

   slow  output setup  mean difference   +0.0 ps, largest    +0.2 ps at scan_out[4] (model 69.2, flat 69.0)
   slow  output hold   mean difference   -0.0 ps, largest    -0.2 ps at scan_out[4] (model 753.9, flat 754.0)
   slow  clk      clock insertion: model 289.6 to 532.8 ps, midpoint 411.2; flat mean arrival 469.0 ps
   slow  ring_clk clock insertion: model 153.0 to 199.4 ps, midpoint 176.2; flat mean arrival 179.2 ps
   fast  output setup  mean difference   +0.0 ps, largest    +0.1 ps at scan_out[4] (model 414.0, flat 413.8)
   fast  output hold   mean difference   -0.0 ps, largest    -0.1 ps at scan_out[4] (model 453.0, flat 453.1)
   fast  clk      clock insertion: model 194.3 to 345.2 ps, midpoint 269.7; flat mean arrival 294.8 ps
   fast  ring_clk clock insertion: model 81.8 to 107.1 ps, midpoint 94.5; flat mean arrival 96.3 ps
   PASS every port slack within 10.0 ps

Not run
-------

``make trunk-measure`` did not run on r24, so this record has no per-net trunk figures. The crossing check of the new ``rst_n`` synchronizer in ``shift`` was first run on r24's floorplan netlist (8 of 8 with the entry added at 6ed3c84). Sign-off's ``drc`` ran its deck on 81 of the die's 405 windows.
