r8: first rebuild from a clean checkout
=======================================

We cloned commit 5f95d72 into a fresh checkout, linked ``build/`` to a new, empty folder and ran ``make signoff NUM_CORES=12``: synthesis to GDS from committed files alone, then the whole ``signoff`` run and the project's own checks. It carried the tree of ``runs/r8_tree.rst``: chains restitched by clock group, SRAMs clocked from the trunk leaf, gate taps one trunk level up, leaf reach, ``BUFx4`` balance chains, FF read first, and 15 ps of hold and setup margin. Detailed routing took 71 minutes on twelve threads (30 GB at its peak).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Hold buffers
     - Notes
   * - clock tree and repair
     - +14.7
     - +14.8
     - 1,467
     - mean insertion 471.0 ps SS, 278.2 ps FF
   * - global route and repair
     - -24.1
     - +15.0 (margin)
     - 514 more
     - overflow 0, 586,109 um
   * - detailed route
     - +7.2
     - +2.6
     -
     - 0 violations after the router's iterations; the ECO found nothing to swap
   * - sign-off
     - +7.2
     - +2.1
     -
     - hold +4.4 SS, +10.9 TT; shift setup +597 ps

Placed cells fell from 74,990 in r7 to 62,843, and the hold buffers from 13,730 to 1,981 (3.2% of the placed cells). The mean clock arrival at sign-off fell from 566 to 485 ps at SS. Setup and hold passed at every corner in both modes, and so did DRC, LVS, routing, IR drop (VDD 1.06%), equivalence, the RTL and gate simulations and the mutants (30 of 30). The run ended SIGNOFF FAIL:

.. code-block:: text

   FAIL  structure    fail drivers: 8 nets with drivers that can fight not listed under [[allow]]
                      what = "drivers": scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   FAIL  electrical   fail slew/func/SS: 74 pins over; worst _50066_/A 0.3749 ns (at most 0.32)
   OPEN  clocks       fail slew/func/TT: 75.305 ps (at most 60), u_way[3].u_candidate.s4_stamp[0]$_DFF_P_/CLK;
                      12 of 10992 pins over
   FAIL  record       fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect_ratio
                      fail cell_area_um2: 9771.9, recorded as 10340 (within 207)
   SIGNOFF FAIL falcon_sfe (not signed off): 25 passed; failed: structure, electrical, record; open: clocks
   FAIL the netlist did not compile        (make check-scan)

The port registers stayed within 35.1 ps of the mean arrival at SS (46.9 allowed), against 23.9 ps in r7. The ``record`` failure is the expected one after a change that moves the main figures.

Causes and fixes
----------------

- Scan ports. Placement buffers every port. The restitch after the tree then moved ``scan_out[k]`` off its port buffer onto the new last flop, and the buffer kept driving a net of the port's name, so each ``scan_out`` had two drivers and the scan check's netlist did not compile. It also tied every scan enable pin back to ``scan_en`` past the buffers that placement had built for it. A chain now enters behind the buffers of ``scan_in`` and leaves through those in front of ``scan_out``, and the restitch leaves the scan enable alone.
- Slew. ``_50066_/A`` sits on ``net6761``, a select net of 124 loads behind one placement buffer, routed on M2 and M3. Every estimate before routing kept it below the repair's 256 ps, and after routing it reached 375 ps; 46 data nets had over 64 loads. Repair now holds a fanout limit of 64 from the tree on, which lies above the largest clock net (51 gates on one tap).
- Clock pins. The 12 slow pins were ``s4_stamp`` and ``s4_record`` registers of the way 2 and way 3 candidates, 60 to 70 um from their leaf buffers. Their groups had no leaf within reach, so r8 only upsized those leaves to ``BUFx12``. Such registers now get leaf buffers of their own beside them, fed from their old leaf's input. On the r8 placement the longest leaf wire fell from 69 to 21 um.
- The root drove the first trunk level directly over 260 um, and the repair after the tree split that net on the west side only (``max_length7070``), 30 ps after the groups had been balanced. That put the west half of the tree behind the east, cost the setup at global route (-24 ps on a path from the west half to the east) and widened the spread of the port registers to 35 ps. The centre buffer is back, and the repair of the reset bypass, which buffers long clock nets too, now runs before the balance.

A run from the r8 placement with the centre buffer alone (r9) reached +14.0 ps of setup at the tree and +15.1 ps at global route, and was stopped when the scan port fault turned up. The run with all four fixes is r10 (``runs/r10_final.rst``).
