Falcon-SFE integration notes
============================

Falcon-SFE is handed to the SoC top as one hard block, ``falcon_sfe``, with these views, all built by ``make views`` from the final database:

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - layout, with the SRAMs as the kit's abstracts
   * - LEF abstract
     - placement and routing at the top, pins on the block edge and supply pins on M9
   * - Verilog netlist
     - top-level simulation and equivalence, with the scan chains stitched
   * - Liberty at SS and FF (and TT for power)
     - top-level timing; each corner is written in a session of its own, so that the fast view carries the fast clock to output
   * - SPEF at SS and FF
     - flat timing of the top with the block's parasitics
   * - SDC for ``func`` and ``shift``
     - the block's own constraints, as signed off

Placement at the top
--------------------

The block is a strip about 5 to 1 with its long edges against the front end (north) and the spill path (south). The point interface and ``clk`` sit at the centre of the north edge, the eviction interface at the centre of the south edge, and the ring, its clock and reset and the scan ports on the west edge. Signals use M2 to M7 and the supply M8 and M9, so the top may route over the block only on M8 and M9, between the block's own straps.

Clocks
------

``clk`` must arrive at the block's ``clk`` pin earlier than the registers that talk to the block by the block's insertion delay, which the Liberty view carries in every arc from ``clk``. Port budgets are counted from the mean clock arrival at the block's registers, so the top balances its tree to that mean and not to the pin. ``ring_clk`` is asynchronous to ``clk`` and needs no balancing.

Resets
------

Each reset must be held low for at least 50 ns with both clocks running. The reset pins may be driven asynchronously, because both edges are synchronized inside the block. The core raises ``pt_ready`` about 260 ``clk`` cycles after ``rst_n`` is released, once the SRAMs are cleared and the configuration has been fetched from the ring, and only if the ring is out of reset by then.

Register ring
-------------

The node answers to ``addr[15:8]`` equal to ``8'h53`` and adds two ``ring_clk`` cycles to the ring. Software must rewrite every configuration register after a ring reset, because a write sends the whole set to the core.

Power
-----

The supply enters from bumps above the block onto the M9 straps. The drop analysis assumes each rail's bumps 50 um apart along and across the block, with the VDD and VSS bumps offset by 25 um along the block. Each bump is a 16 um pad, and its current enters the M9 straps of its rail that lie under the pad. The drop limit of 2% of the supply belongs to the block alone. A top that adds its own drop above the bumps must share the rail's budget with the block.

Scan
----

Eight chains are stitched after placement. Chains 0 to 6 hold ``clk`` flops and chain 7 the ``ring_clk`` flops, and shift runs at 10 ns on both clocks with ``scan_en`` and ``scan_mode`` at 1. ASAP7 scan flops have only an inverted output, so data are inverted at some flops along a chain, and the chain lengths and inversion parity are given by ``make views`` with the netlist.
