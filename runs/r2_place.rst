r2: trial netlist placed
========================

Synthesis and placement of commit 463c071 in the committed flow, four threads, ``make place FLOW_WORK=build/runs/trial``.

.. list-table::
   :header-rows: 1

   * - Item
     - r1
     - r2
   * - Synthesized cells
     - 57,517
     - 57,467
   * - Placed cells (without taps)
     - not counted
     - 58,209
   * - Core
     - 438.53 x 84.24 um
     - 438.91 x 84.24 um, 5.21 : 1
   * - Utilization after placement
     - 
     - 54.6%
   * - func WNS / TNS
     - -256.3 / -3,194.7 ps
     - +7.3 / 0 ps
   * - shift WNS / TNS
     - 
     - +85.7 / 0 ps
   * - Placement checks
     - pass
     - pass, both modes, and the floorplan check

The worst path is now inside a candidate channel, from the way register to the first carry-save row of the squares:

.. code-block:: text

   u_way[1].u_candidate.s4_record[7]/QN   160.6   12.98 fF, slew 209 ps
   ... 19 cells (XNOR2, AND3, AOI221, OR4, two placement buffers, NAND and XNOR rows)
   u_way[1].u_candidate.s5_square_sum[12]/D  arrival 862.9, required 870.2, slack +7.3

Placed slack at the slow corner is within 5% of the period, which was the bar for the trial netlist.

The picture (``r2_place.png``) shows the next problem. Nothing tied the candidates to their channels, so the placer put the logic of ways 0 and 3 in the centre column. The channels of those ways are nearly empty, the centre is packed, and their SRAM read data travel about 150 um. The first full pass therefore adds a placement region for each way's candidate in its channel.

Not run here: clock tree, routing, hold, and the sign-off timing, which need the later stages.
