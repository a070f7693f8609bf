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
   * - Liberty at SS and FF (and TT for power), a late and an early model per corner
     - top-level timing; each corner is written in a session of its own, without a driving cell on any input, so that the top's own drivers count once. The late model (``falcon_sfe_CORNER_late.lib``) is read with ``read_liberty -max`` and the early one (``falcon_sfe_CORNER_early.lib``) with ``read_liberty -min``, and the block's cell derate is set to 1, because both carry the block's 5% OCV already
   * - SPEF at SS, FF and TT
     - flat timing of the top with the block's parasitics; one set of extraction rules serves every corner
   * - SDC for ``func`` and ``shift``
     - the block's own constraints, as signed off, with the reference pins of the port budgets picked on the SS parasitics
   * - scan chain table
     - length, inversion parity and end flops of each chain, from the scan check that runs first

``make views`` needs a routed database and its GDS beside it. It reads the Vt-recovered database of ``make recovery`` (``build/flow/results/asap7/falcon_sfe/recovery/6_final.odb``), which is the one handed off and has its own sign-off level, ``signoff/falcon_sfe_recovery.toml``, unless ``CHECK_ODB`` names another. ``make top-check`` then reads the LEF and Liberty of each corner as a top would, under a wrapper that passes every port straight through, and compares the slack of each port and the clock insertion with the flat database on the views' own SPEF.

Each corner's late and early models are written from the block's own derated timing in that corner's session: every input check carries its derated setup or hold margin, and every output its latest (late model) or earliest (early model) arrival and slew, timed with seven loads on the pin from 0 to 92 fF, the wire to the pin included. ``write_timing_model`` alone had set the derates aside and kept only the latest arrival at an output, so a top read the hold of ``ev_valid`` from its reset path, 127 ps later than its output register at SS. ``make top-check`` fails when any port slack of the models differs from the flat block by more than 10 ps. Note that the models and the flat reference come from the same timer and parasitics, so the check shows that the Liberty files, as a top reads them, carry the block's timing; it is not an independent timing. Tables beyond 92 fF of external load are extrapolated.

Placement at the top
--------------------

The block is a strip about 5 to 1 with its long edges against the front end (north) and the spill path (south). The point interface and ``clk`` sit at the centre of the north edge, the eviction interface at the centre of the south edge, and the ring, its clock and reset and the scan ports on the west edge. Signals use M2 to M7 and the supply M8 and M9, so the top may route over the block only on M8 and M9, between the block's own straps.

The die is 443.93 x 88.56 um. Pin positions are centres along the edge from the die's lower left corner, measured on the recovered database of release 1.2's run r25; they are the same on r24's. The Vt recovery moves no pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Span (um)
   * - north
     - M5
     - ``clk``
     - 222.0
   * - north
     - M5
     - ``rst_n``, ``pt_valid``, ``pt_ready``, ``pt_data[111:0]``
     - 156.1 to 194.4
   * - south
     - M5
     - ``ev_valid``, ``ev_ready``, ``ev_data[127:0]``
     - 194.7 to 295.6
   * - west
     - M4
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - 74.0 to 86.1
   * - west
     - M4
     - ``scan_en``, ``scan_mode``
     - 79.8 to 81.1
   * - west
     - M4
     - ``scan_in[7:0]``
     - 4.0 to 72.6
   * - west
     - M4
     - ``scan_out[7:0]``
     - 18.7 to 32.3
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
     - 504
     - 290 to 533
   * - ``clk``
     - TT
     - 381
     -
   * - ``clk``
     - FF
     - 309
     - 194 to 346
   * - ``ring_clk``
     - SS
     - 204
     - 153 to 199
   * - ``ring_clk``
     - TT
     - 142
     -
   * - ``ring_clk``
     - FF
     - 107
     - 82 to 107

The mean arrivals come from the sign-off of release 1.2's run r25 (``runs/r25_release.rst``) and include the ``BUFx2`` driver that the SDC puts on the clock ports. On that run the port registers of ``clk`` lay at most 23.0, 20.1 and 24.9 ps from the mean at SS, TT and FF in ``func``, and those of ``ring_clk`` at most 21.1 ps, against a budget of 46.9 ps at every corner. The Liberty spans come from the views of the recovered r25 database, written without a driver. There the flat mean at ``clk`` is 469 ps at SS and 295 ps at FF, 35 and 14 ps below the table, because without the driver the 44 um port net is driven ideally. The span's earliest pins are the SRAMs' clock pins, which the trunk feeds ahead of the registers, so the midpoint of the span lies below the registers' mean, and the top must balance to the mean in the table, not to the midpoint. The top reads the insertion from the Liberty view's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which count only on a propagated clock.

The ``clk`` pin drives a net of about 44 um on M5 down to the root buffer (``BUFx24``) at the middle of the block. The root buffer is SLVT and the two buffers of the first trunk level are LVT, swapped by the ECO to bring the insertion under its goal.

Release 1.1 (r23) had a mean arrival of 497, 368 and 291 ps for ``clk`` at SS, TT and FF, and release 1.0 (r17) 536, 403 and 323 ps.

Resets
------

Each reset must be held low for at least 50 ns with both clocks running. The reset pins may be driven asynchronously, because both edges are synchronized inside the block. The resets may be asserted in either order and may overlap. ``ring_rst_n`` should be released no later than ``rst_n``, because the core takes its first point only once the SRAMs are cleared and the configuration has been fetched from the ring (interface specification, Resets, for the edge). A reset that is low from power-on leaves the port outputs unknown on their first clock edges, so the front end, the spill path and the next ring node must be held in reset through them (interface specification, Resets).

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

On the recovered database that is handed off (release 1.2, run r25), the block uses 1.32% on ``VDD`` (9.24 mV, worst at an SRAM of way 3) and 1.18% on ``VSS`` (8.24 mV, worst at a trunk buffer) at TT on the workload. A top that shares the 2% rail budget takes its share from these figures.

Scan
----

Eight chains are stitched after placement. Chains 0 to 6 hold ``clk`` flops and chain 7 the ``ring_clk`` flops, and shift runs at 10 ns on both clocks with ``scan_en`` and ``scan_mode`` at 1. ASAP7 scan flops have only an inverted output, so data are inverted at some flops along a chain. ``make views`` writes the chain table with the netlist, after the scan check has shifted a pattern through every chain of that netlist. On the recovered database of r25:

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
     - 289
     - inverted

The chains are restitched by clock group after the tree, so their order follows the tree of each run, and each ``make views`` writes the table afresh.

Typical-only SRAM view
----------------------

The ``fakeram_256x128`` has a typical Liberty view only, which every corner reads. The following rest on it and are estimates:

- the SRAM arcs in every corner's timing, which carry a 10% derate in place of corner data, and so the SRAM read stage at SS and the SRAM input hold at FF;
- the SRAMs' share of the block's Liberty views at SS and FF;
- the SRAMs' leakage (1.03 mW of the block's 1.07 mW at TT on the workload on the recovered r25 database) and their 4 mW each while accessed, on which the drop analysis rests.
