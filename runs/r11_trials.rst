Run r11 and the slew and setup trials
=====================================

Run r11 rebuilt commit ea178e7 from a clean checkout with ``make signoff NUM_CORES=12``. That commit added a 90 um wire-length limit to design repair at the clock-tree stage, to clear the two select nets that broke the slew limit in r10. The run was stopped during detailed routing, because its global route read -24.1 ps of setup at SS (r10: +3.1 ps) and still had 42 load pins over the 320 ps limit.

Cause
-----

Repair judges slew at the driver only. The nets that fail have a strong driver at one end and loads spread over M2 and M3, so the slew rises along the wire. On the r10 global route the select net ``net6164`` read 74 ps at its BUFx6f and 389 ps at its far loads. On the r11 placement the scan enable of the way 2 channel (``net6781``, 43 loads within 31 x 26 um) read 561 ps at its far flops on the global route, against 167 ps under the placement estimate of the clock-tree stage, so no repair before routing can see it.

The setup path that limits every trial runs from ``u_pipe.s9_point[101]`` into ``u_fusion.s10_factor[9]``. Its launch group is padded by two balance buffers and arrives at 620 ps on the global route of r11, against 516 ps at the capture flop. Its slack fell from +14.3 ps at the clock-tree stage to -24.1 ps at global route, 25 ps of it in the clock paths, where the trunk alone became about 50 ps slower than its M5 estimate.

Trials
------

Every trial started from the r11 placement and ran the clock-tree stage at 5 threads and global route at 5 or 9 to 10 threads. Figures are read in a fresh session on the global route (SS setup, FF hold, worst load-pin slew).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup (ps)
     - Pins over 320 / 256 ps
     - Worst slew (ps)
     - Hold buffers
     - Cells
   * - r11
     - wire length 90 um at the clock-tree stage
     - -24.1
     - 42 / not counted
     - 410.4
     - not counted
     - not counted
   * - t64
     - none (the r10 flow)
     - -6.4
     - 66 / 114
     - 561.0
     - 1,938
     - 67,976
   * - t24
     - fanout limit 24
     - -41.2
     - 5 / 62
     - 399.3
     - 2,207
     - 68,738
   * - t32w120
     - fanout limit 32, wire length 120 um
     - -22.2
     - 9 / 556
     - 324.5
     - 1,979
     - 68,609
   * - t64s
     - split of spread nets on the global route, first form
     - -3.8
     - 1 / 10
     - 340.0
     - 1,941
     - 68,023
   * - tskew
     - useful skew at the clock-tree stage (one more buffer ahead of 12 capture groups) and the split
     - -14.0 (repair's figure)
     - not counted
     - not counted
     - not counted
     - not counted

A blanket fanout or wire-length limit buffers datapath nets too and costs setup, while the split touches only the nets that fail, about ten. The useful-skew trial chose its groups from slacks before timing repair and made the limiting path worse, so it was not kept. The split's first form left one net of a single load 114 um from its driver over the limit, and its second form gives such a net a repeater halfway. A second-form trial without a fresh timing update between passes inserted 70 buffers where 33 were enough and read -11.7 ps, so the hook now recomputes delays after each pass.

Run r12 rebuilt commit f7e05ca, which added the split in three passes, from a clean checkout. Its split found 10 nets in the first pass and then 20 and 18 more, all of them the new nets of the pass before with the same slews as their parents, and it inserted 73 buffers. After an incremental route the estimate kept the old slews for the new nets, so the later passes only stacked repeaters; the t64s2 trial, which did the same, read -11.7 ps of setup in a fresh session. r12 was stopped in detailed routing, and the split now runs once.

Not checked
-----------

The trials were judged on the global route only. The ratio of routed to estimated slew on the split nets, and the figures of the second-form split in one pass, come from the rebuild that follows (r13).
