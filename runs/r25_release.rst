Run r25: one clean make signoff of release 1.2
==============================================

Run r25 is the sign-off of release 1.2 as the requirements define it: one ``make signoff NUM_CORES=12`` from a clean checkout of commit 947c0ae, with ``build/`` linked to a new, empty folder, run to the end without a stop and with nothing else routing beside it. It started at 08:24 and ended at 12:00 (215 minutes on 15 cores): synthesis, floorplan, placement, the clock tree and global routing in 36 minutes, detailed routing in 75 minutes (peak 30.4 GB, 0 violations), then the ECO, fill, GDS, the Vt recovery, both sign-off levels and the project's own checks. No file was changed in the checkout during the run.

Commit 947c0ae, and not 53705ca, was run because its ``runs/signoff.csv`` holds the figures of release 1.2 (recorded from r24 at f95079d), against which ``signoff run`` judges the ``record`` check; at 53705ca that file still holds release 1.1's figures. Between the two commits only documents, ``runs/``, ``runs/signoff.csv`` and the empty ``tb/pending`` list differ, so the flow's inputs are the same.

Release 1.2 had rested until now on run r24, whose database was made in two parts: stages up to detailed routing at c73ad52, then the ECO onward at bd91c12 in the same build (``runs/r24_final.rst``).

Verdicts
--------

.. code-block:: text

   PASS  goals        9 of 9 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS falcon_sfe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  goals        11 of 11 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS falcon_sfe_recovery: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS 69 constant bits of the carry-save pairs proved
   PASS all 8 chains                                   (closed and recovered databases)
   FOUR-STATE PASS 2238 samples, no control output unknown
   CROSSING-WINDOW PASS config_req 36 config_ack 155 snapshot_req 202 snapshot_ack 184 frames_dropped 436
   PASS SLVT at most 35%, RVT at least 30%             (closed and recovered databases)
   PASS hand-off margins

``make signoff`` ran ``signoff run`` plainly on each level (not ``--record`` or ``--release``), so the ``record`` check compared every figure with r24's in ``runs/signoff.csv`` and none moved past its tolerance. The record was not written again.

Against r24
-----------

Synthesis, floorplan, placement and the clock tree gave databases equal byte for byte to r24's, and the global route's log matches r24's line for line apart from folder names, run times and memory, with the same balance and repair figures. The global-route database differs all the same: the detailed router read 602,090 route guides where r24's read 602,089, and the routed wires differ by 99 vias and 16 um. Why the written database differs was not traced, so the rule that a fixed thread count repeats a run exactly holds here through the clock tree only. The ECO took the same steps on the slightly different wires:

.. code-block:: text

                                              r24                       r25
   before the ECO, setup at SS / hold at FF   +10.5 / -1.7 ps            +11.0 / -1.8 ps
   registers' mean at SS before / after       549.5 / 504.4 ps           549.7 / 504.6 ps
   trunk levels swapped                       root L then SL, level 1 L  the same
   port registers over 30 ps, clock swaps     2, 1                       2, 1
   swaps for hold                             1                          2
   hold buffers listed                        0                          0

Sign-off's figures, closed level (the recovered level alike where not given):

.. code-block:: text

                                              r24                       r25
   setup at SS / TT / FF, func                +31.1 / +148.8 / +208.4    +32.4 / +147.3 / +208.8 ps
   hold at SS / TT / FF, func                 +22.0 / +16.2 / +8.1       +21.5 / +16.0 / +8.3 ps
   hold at SS, shift                          +14.7                      +14.1 ps
   hold at FF, recovered                      +8.4                       +8.3 ps
   setup at SS, shift                         +458.9                     +458.2 ps
   mean arrival of clk at SS / TT / FF        504.3 / 380.7 / 308.6      504.5 / 380.9 / 308.8 ps
   mean arrival of ring_clk at SS / TT / FF   204.2 / 142.4 / 107.0      204.3 / 142.4 / 107.1 ps
   port registers of clk in func, SS/TT/FF    23.1 / 19.9 / 24.7         23.0 / 20.1 / 24.9 ps
   port registers of ring_clk in func, SS     21.1                       21.1 ps
   clock-pin slew at TT                       37.8                       37.8 ps
   worst signal slew                          261.1                      261.1 ps
   placed cells, hold buffers                 65,140, 2,942 (4.52%)      the same
   cell area                                  10,002.8 um2               the same
   wire length, vias                          507,229 um, 668,791        507,245 um, 668,692
   IR drop VDD / VSS at TT                    1.32% / 1.18%              the same
   clock power (closed = recovered)           7.8492191 mW               7.8492837 mW
   leakage on the workload, closed            1.1025 mW                  1.1025 mW
   leakage on the workload, recovered         1.0696 mW                  1.0699 mW (goal 1.075)
   cells in a slower flavor after recovery    6,052                      6,034
   power on the workload, recovered           79.48 mW                   79.48 mW
   throughput, clustered / one bank / alt.    614.3 / 534.4 / 1,066.1    the same

The worst path of each kind names the same endpoint as in r24, except hold at FF, which moved from ``pt_data[80]`` to ``u_input.tail[80]`` (+8.1 ps) to ``u_way[0].u_candidate.s5_record[68]`` to ``s6_record[68]`` (+8.3 ps); that input path holds at more than +8.3 ps in r25. The hand-off script read the same margins: worst slew 261.1 ps (288), port registers 24.9 ps from the mean (37.5), hold buffers 4.52% (5%), clock power after recovery equal.

Views
-----

``make views`` and ``make top-check`` ran on the recovered database of r25 in the same checkout after ``make signoff`` and passed (every port slack within 10 ps). Every port slack of the late and early models is within 0.2 ps of the flat block at SS and FF, as in r24; the clock spans moved by at most 0.5 ps:

.. code-block:: text

   slow  output setup  mean difference   +0.0 ps, largest    +0.2 ps at scan_out[4] (model 69.2, flat 69.0)
   slow  output hold   mean difference   -0.0 ps, largest    -0.2 ps at scan_out[4] (model 753.9, flat 754.1)
   slow  clk      clock insertion: model 289.6 to 532.7 ps, midpoint 411.2; flat mean arrival 469.3 ps
   slow  ring_clk clock insertion: model 153.0 to 199.4 ps, midpoint 176.2; flat mean arrival 179.2 ps
   fast  output setup  mean difference   +0.0 ps, largest    +0.1 ps at scan_out[4] (model 414.0, flat 413.8)
   fast  output hold   mean difference   -0.0 ps, largest    -0.1 ps at scan_out[4] (model 453.0, flat 453.1)
   fast  clk      clock insertion: model 194.3 to 345.7 ps, midpoint 270.0; flat mean arrival 295.0 ps
   fast  ring_clk clock insertion: model 81.8 to 107.2 ps, midpoint 94.5; flat mean arrival 96.4 ps
   PASS every port slack within 10.0 ps

The integration notes take their figures from r25: the latest ``clk`` register at FF in the Liberty view rounds to 346 ps where r24's gave 345, the port registers' distances from the mean are r25's, and the pin positions, read from both recovered databases, are the same. The scan chains have the same lengths and ends. The layout picture drawn from r25's recovered database is equal byte for byte to ``runs/r24_final.png``.

Not run
-------

``make trunk-measure`` did not run on r25. Sign-off's ``drc`` ran its deck on 81 of the die's 405 windows, as in r24. The ECO listed no hold buffer, so its buffer branch and second full route did not run in r25 either.
