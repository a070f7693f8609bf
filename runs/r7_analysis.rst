r7: timing and floorplan analysis of the routed database
=========================================================

We read the routed database of r7 and sign-off's parasitics of it in OpenROAD sessions of our own, one thread each, to find the causes behind four open points: the fast-corner libraries, the hold margin, the setup lost in detailed routing and the placement of the way 0 and way 3 candidates. The sessions read ``constraints/func.sdc`` or ``constraints/flow.sdc`` with the tree built, propagated clocks and OCV, as sign-off does. The scripts were scratch work and are not part of the repository; the commands are listed at the end.

Fast-corner libraries
---------------------

The kit's ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz`` is a link to ``..._250407.lib.gz``, which sign-off reads as well. Its ``XOR2``, ``XNOR2`` and ``HAxp5`` cells carry an unconditional arc beside the conditional ones of the SS file, and a two-corner session warns about it (STA-1111).

.. list-table::
   :header-rows: 1

   * - Session
     - Worst hold at FF (ps)
     - Endpoints under 20 ps
   * - FF libraries only, as sign-off
     - 8.25
     - 339
   * - SS then FF, as the flow read them
     - 8.93
     - 338
   * - FF then SS
     - 8.93
     - 338

FF first equals the FF-only session on every endpoint timed from the libraries, and its SS corner equals an SS-only session. SS first read 601 endpoints better at FF, by up to 5.9 ps (median 1.9 ps), all on paths through RVT ``XOR2`` and ``XNOR2`` cells (7,360 in the netlist), none below 23.9 ps. The 0.68 ps left between the rows comes from the port budgets, whose reference register is chosen over all loaded corners. The flow now reads FF first.

Hold margin
-----------

We compared each endpoint's hold slack at FF at the clock-tree stage (``4_cts.odb``, placement parasitics, the flow's session reproduced to 0.1 ps) with the routed database and sign-off's FF parasitics, over the 15,492 endpoints below 40 ps at the tree stage.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst change (ps)
     - 0.1% (ps)
     - 1% (ps)
     - Median (ps)
   * - scan inputs
     - 10,012
     - -24.1
     - -14.0
     - -6.5
     - -0.2
   * - data inputs
     - 4,427
     - -15.9
     - -13.7
     - -7.2
     - 0.0
   * - SRAM inputs
     - 969
     - -11.1
     - -10.5
     - -6.4
     - +4.6

Routing made the tree later by 55 ps at SS and 48 ps at FF, with the two shifts correlated at 0.99 group by group, so the light clock-wire estimate at the tree stage is the cause and not the libraries. The group means track between the corners in proportion (FF over SS 0.57 to 0.59 before routing, 0.59 to 0.62 after, residual of a linear fit 3 ps, at most 7 ps), but their spread grew at routing from 37 to 55 ps at SS and from 23 to 36 ps at FF. The largest losses were scan inputs on hops between groups, which the restitched chains of r8 no longer have. The global-route repair then works on routed-like parasitics, and in r7 hold lost 11.7 ps between its figure and sign-off. We took 15 ps as the margin, which covers the 0.1% quantile at the tree stage and the loss seen after global route.

Setup lost in detailed routing
------------------------------

At the worst endpoints after detailed routing, about 60% were not among the 200 worst at global route. Forcing 30 paths through the same pins at each stage showed three causes, all on the way word crossing from the channels of ways 2 and 3 into the centre column:

- Clock skew, about 30 ps. The way 3 ``s4`` gate sits in the way 2 channel and its group lost 48 ps of capture clock at routing against 15 ps on the launch side. It was one of the earliest groups at sign-off (24 ps ahead of the mean at SS).
- The forward and bank select broadcast (fanout 119, 70 um on M2 and M3). Its capacitance fell from 15.5 to 12.5 fF but its delay rose by 14 to 30 ps, the resistance of thin metal with many taps.
- Point-to-point wires of 50 to 155 um on M3, M5 and M6 into the ``s4_record`` and ``way_record`` registers, whose capacitance rose 1.2 to 2 times (5 to 46 ps).

Our own global-route view did not reproduce the flow's (it read 80 to 95 ps worse on ``u_way[1]`` square paths), so these figures compare forced paths, not whole-design slacks. The flow now repairs with 15 ps of setup margin at the tree and at global route, so that detailed routing starts with room for these losses.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Column
     - x (um)
     - Cell area (um²)
     - Density
   * - ring
     - 2.2 to 16.2
     - 234
     - 0.20
   * - way 0 channel
     - 32.9 to 69.2
     - 284
     - 0.09
   * - way 1 channel
     - 102.6 to 138.9
     - 1,260
     - 0.41
   * - centre
     - 155.7 to 300.9
     - 7,607
     - 0.62
   * - way 2 channel
     - 317.6 to 353.9
     - 891
     - 0.29
   * - way 3 channel
     - 387.3 to 423.7
     - 63
     - 0.02

The candidates of ways 0 and 3 sit in the centre column, 95 and 110 um from their channels (register centroids at x = 155 and 285 um, their logic at 140 and 304 um). Each candidate takes 256 read bits from its SRAMs, but about 700 inputs from the centre (the pipeline's point, the forwarded records, ``DOT_MIN``) and sends about 340 outputs to the select stage. Moving a candidate beside its SRAMs would save 17 mm (way 0) and 21 mm (way 3) of wire on the SRAM side and add about 72 mm and 90 mm on the others, a net gain of 55 and 69 mm, estimated from centroid distances. The placer's choice follows the connectivity, so we keep the centre. Only the 128-bit ``s4_record`` capture stage has a case for the channel, and the routed read-data cones to it are 16.4 and 21.8 mm for ways 0 and 3 against 11.5 mm for way 1.

The outer channels are therefore nearly empty. Their width comes from the channel share of ``flow/columns.tcl``, and the outline is now fixed by the limits, so narrowing them would widen the centre column by the same amount. That change was not made for r8.

Commands
--------

Hold and library sessions read ``layout/final.odb`` of sign-off's run with ``parasitics/FF.spef`` (and ``SS.spef`` in two-corner sessions), or ``4_cts.odb`` with ``estimate_parasitics -placement`` after ``set_wire_rc -clock -layer M5``, and dumped every endpoint's slack with ``sta::find_timing_paths -group_path_count 10000000 -endpoint_path_count 1``. Setup at global route was estimated by routing ``5_1_grt.odb`` again (``pin_access``, ``global_route``, ``estimate_parasitics -global_routing``), since ``read_guides`` cannot feed parasitics (GRT-0008); ``5_3_fillcell.odb`` used the flow's own extraction before the ECO. Wire lengths per layer came from the routed segments of ``6_final.def`` (vias and patches not counted).
