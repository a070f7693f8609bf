r4: clock tree and global route
===============================

Flow of commit 0ad23a4 (unfenced placement, merged flow constraints with ``scan_en`` free for hold and its setup paths dropped), nine threads, ``make final``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at SS / FF (ps)
     - Notes
   * - clock tree and repair
     - -1.0 / -1.0
     - +14.1 / +7.7
     - 10,808 hold buffers, mostly on scan paths between neighbouring flops
   * - global route and repair
     - -2.2 / -2.2
     - -8.1 (TNS -35.8)
     - overflow 0 on every layer, no antenna violation

The tree, as built by the stock builder on M5 wire estimates with the SRAM clock pins moved to the register tree:

.. code-block:: text

   slow   clk       10765 sinks  insertion min  414.0 mean  466.9 max  558.1 ps  spread 144.1 ps
   fast   clk       10765 sinks  insertion min  228.1 mean  256.3 max  334.0 ps  spread 105.9 ps
   slow   ring_clk    287 sinks  insertion min  240.8 mean  253.7 max  271.1 ps  spread  30.3 ps

Global route demand, from the congestion map (``5_1_grt_congestion.txt``):

.. code-block:: text

   M2   15 tracks a gcell  demand over tracks: median 0.07  99th 1.20  max 2.00
   M3   15 tracks a gcell  demand over tracks: median 0.00  99th 0.93  max 1.60
   M6    8 tracks a gcell  demand over tracks: median 0.12  99th 0.75  max 1.50
   M7    8 tracks a gcell  demand over tracks: median 0.00  99th 0.12  max 0.88

M6 carries the long buses over the SRAMs as planned, and M2 and M3 are busiest in the centre column, where the candidates of ways 0 and 3 were placed. With no overflow and setup within 3 ps, detailed routing was started.

The insertion of about 470 ps at SS is half as much again as the 300 ps the stage budget assumed, and the spread of 144 ps comes mostly from the clock gates, which the stock builder balances coarsely. A trunk of the project's own along the long axis was planned and is not built yet.
