Falcon-SFE integration notes
============================

Falcon-SFE is handed to the SoC top as one hard block, ``falcon_sfe``, with these views, all built by ``make views`` from the recovered database into ``build/views``:

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - layout, with the SRAMs as the kit's abstracts
   * - LEF abstract
     - placement and routing at the top, pins on the block edge and supply pins on M9
   * - Verilog netlist
     - top-level simulation and equivalence, with the scan chains stitched; fill, decap and taps are left out
   * - Liberty at SS and FF (and TT for power)
     - top-level timing; each corner is written in a session of its own, so that the fast view carries the fast clock to output, and without a driving cell on any input, so that the top's own drivers count once
   * - SPEF at SS, FF and TT
     - flat timing of the top with the block's parasitics; one set of extraction rules serves every corner
   * - SDC for ``func`` and ``shift``
     - the block's own constraints, as signed off, with the reference pins of the port budgets picked on the SS parasitics
   * - scan chain table
     - length, inversion parity and end flops of each chain, from the scan check that runs first

``make views`` needs a routed database and its GDS beside it. It reads the Vt-recovered database of ``make recovery`` (``build/flow/results/asap7/falcon_sfe/recovery/6_final.odb``), which is the one handed off and has its own sign-off level, ``signoff/falcon_sfe_recovery.toml``, unless ``CHECK_ODB`` names another. ``make top-check`` then reads the LEF and Liberty of each corner as a top would, under a wrapper that passes every port straight through, and compares the slack of each port and the clock insertion with the flat database on the views' own SPEF.

The Liberty views are written without the OCV derates. A top must apply its own 5% derates to the block's arcs, which then agree with the flat block within 15 ps at the outputs for setup (r7, recovered database). The setup and hold arcs of the inputs are timing checks and take no derate, so they are optimistic against the flat block by 33 ps on average and 45 ps at worst at SS (25 ps at FF). The hold arcs of the outputs are optimistic by up to 126 ps at SS on ``ev_valid``. Until the views carry their derates, the top keeps that margin on the block's input budgets, or times the block flat with its SPEF.

Placement at the top
--------------------

The block is a strip about 5 to 1 with its long edges against the front end (north) and the spill path (south). The point interface and ``clk`` sit at the centre of the north edge, the eviction interface at the centre of the south edge, and the ring, its clock and reset and the scan ports on the west edge. Signals use M2 to M7 and the supply M8 and M9, so the top may route over the block only on M8 and M9, between the block's own straps.

The die is 442.53 x 88.56 um. Pin positions are centres along the edge from the die's lower left corner, measured on the r7 database. The Vt recovery moves no pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Span (um)
   * - north
     - M5
     - ``clk``
     - 221.2
   * - north
     - M5
     - ``rst_n``, ``pt_valid``, ``pt_ready``, ``pt_data[111:0]``
     - 155.7 to 201.5
   * - south
     - M5
     - ``ev_valid``, ``ev_ready``, ``ev_data[127:0]``
     - 206.0 to 280.8
   * - west
     - M4
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - 75.9 to 86.4
   * - west
     - M4
     - ``scan_en``, ``scan_mode``
     - 75.8 to 76.8
   * - west
     - M4
     - ``scan_in[7:0]``
     - 2.7 to 79.4
   * - west
     - M4
     - ``scan_out[7:0]``
     - 43.2 to 86.2
   * - top
     - M9
     - ``VDD``, ``VSS``
     - the M9 straps, 69 ``VDD`` and 70 ``VSS`` pin shapes

Clocks
------

``clk`` must arrive at the block's ``clk`` pin earlier than the registers that talk to the block by the block's insertion delay, which the Liberty view carries in every arc from ``clk``. Port budgets are counted from the mean clock arrival at the block's registers, so the top balances its tree to that mean and not to the pin. ``ring_clk`` is asynchronous to ``clk`` and needs no balancing, but its ring ports are budgeted from its own mean arrival in the same way.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival at the registers, sign-off (ps)
     - Earliest to latest register, Liberty view (ps)
   * - ``clk``
     - SS
     - 566
     - 500 to 590
   * - ``clk``
     - TT
     - 426
     -
   * - ``clk``
     - FF
     - 342
     - 304 to 361
   * - ``ring_clk``
     - SS
     - 219
     - 149 to 197
   * - ``ring_clk``
     - TT
     - 152
     -
   * - ``ring_clk``
     - FF
     - 114
     - 81 to 107

The mean arrivals come from the r7 sign-off run and include the BUFx2 driver that the SDC puts on the clock ports. The Liberty spans come from the views of the r7 recovered database, written without a driver; there the flat mean at ``clk`` is 550 ps at SS and 335 ps at FF, within 5 ps of the span's midpoint. The top reads the insertion from the Liberty view's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which count only on a propagated clock.

The tree of r8 and later is shallower in its gated branches, and its SRAMs are clocked from the trunk. On the closed database of r10 the mean ``clk`` arrival at sign-off was 522 ps at SS, against 566 ps in r7, and 281 ps at FF at the tree stage. The views of r10 were not written, because its recovery did not finish, so the table above still holds the r7 figures that a top must replace with those of the delivered views.

Resets
------

Each reset must be held low for at least 50 ns with both clocks running. The reset pins may be driven asynchronously, because both edges are synchronized inside the block. The resets may be asserted in either order and may overlap. ``ring_rst_n`` should be released no later than ``rst_n``: the core raises ``pt_ready`` about 260 ``clk`` cycles after ``rst_n`` is released, once the SRAMs are cleared and the configuration has been fetched from the ring, and only if the ring is out of reset by then.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum low time
     - Released
   * - ``ring_rst_n``
     - ``ring_clk``
     - 50 ns, both clocks running
     - first, or with ``rst_n``
   * - ``rst_n``
     - ``clk``
     - 50 ns, both clocks running
     - second

Register ring
-------------

The ring node answers to ``addr[15:8]`` equal to ``8'h53`` and adds two ``ring_clk`` cycles to the ring. Its ports have 4.5 ns each way against the mean ``ring_clk`` arrival, so the neighbouring nodes may sit far from the block's west edge. Software must rewrite every configuration register after a ring reset, because a write sends the whole set to the core.

Power
-----

The supply enters from bumps above the block onto the M9 straps, which are the block's ``VDD`` and ``VSS`` pins (2 um wide at a 6.25 um pitch). The drop analysis assumes each rail's bumps 50 um apart along and across the block, with the VDD and VSS bumps offset by 25 um along the block. Each bump is a 16 um pad, and its current enters the M9 straps of its rail that lie under the pad. The drop limit of 2% of the supply belongs to the block alone. A top that adds its own drop above the bumps must share the rail's budget with the block.

The block used 1.06% on ``VDD`` (7.45 mV, worst at an SRAM of way 3) and 0.84% on ``VSS`` (5.9 mV) at TT on the workload (r7). The Vt-recovered database of r7 gave the same drop.

Scan
----

Eight chains are stitched after placement. Chains 0 to 6 hold ``clk`` flops and chain 7 the ``ring_clk`` flops, and shift runs at 10 ns on both clocks with ``scan_en`` and ``scan_mode`` at 1. ASAP7 scan flops have only an inverted output, so data are inverted at some flops along a chain. ``make views`` writes the chain table with the netlist, after the scan check has shifted a pattern through every chain of that netlist. On r7:

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 2
     - ``scan_in[0:2]``, ``scan_out[0:2]``
     - ``clk``
     - 1,529 each
     - inverted
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``clk``
     - 1,530
     - true
   * - 4, 5
     - ``scan_in[4:5]``, ``scan_out[4:5]``
     - ``clk``
     - 1,529 each
     - inverted
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk``
     - 1,530
     - true
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 287
     - inverted

The chains have been restitched by clock group after the tree since r8, so their order differs from the r7 table above, and each ``make views`` writes the table afresh.

Typical-only SRAM view
----------------------

The ``fakeram_256x128`` has a typical Liberty view only, which every corner reads. The following rest on it and are estimates:

- the SRAM arcs in every corner's timing, which carry a 10% derate in place of corner data, and so the SRAM read stage at SS and the SRAM input hold at FF;
- the SRAMs' share of the block's Liberty views at SS and FF;
- the SRAMs' leakage (1.03 mW of the block's 1.06 mW at TT on the recovered r7 database, and the same figure at SS, where the logic adds 0.26 mW) and their 4 mW each while accessed, on which the drop analysis rests.
