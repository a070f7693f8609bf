r8: clock tree trials for hold, insertion and leaf slew
======================================================

Run r7 closed timing with 12,782 hold buffers after the tree and 948 more at global route, 18% of its placed cells, and with a mean clock insertion of 512 ps at SS before routing (566 ps at sign-off). We ran the clock-tree stage alone on the r7 placement (``3_place.odb`` of commit 57fbfda), three or four threads a trial, and counted the ``hold*`` cells in each ``4_cts.odb``. Timing is the flow's own, with placement parasitics. Trials t1 to t8 used a hold margin of 20 ps and read SS before FF, t9 to t11 the settings that went into r8.

Causes
------

- Scan hops between clock groups. The chains were stitched by location at global placement, so a chain hopped from one clock group to the next at nearly every flop. Of the r7 hold buffers, 5,431 ended on a scan input whose flop sat in another group than the flop before it, and 199 on one in the same group.
- SRAM inputs. Each SRAM input needs 50 ps of hold at every corner, and the SRAMs were clocked at leaf level beside their registers, which cost about 700 buffers. Their input setup had 468 ps to spare and their read paths 234 ps.
- Insertion. The latest groups are the gated ones (tap, gate and a tree of their own), and every other group was padded to them. The trunk had a centre buffer between the root and the first level, worth 40 ps at SS.
- Leaf slew. The one clock pin over the limit in r7 (``u_writeback.g_way[2].data[74]``, 60.9 ps at TT) hung on a ``BUFx8`` leaf whose other seven sinks sat 23 um away. The net was routed on M2 and M3 over 79 um. The builder's clusters reach up to 58 um from their leaf buffer, 392 registers lie beyond 15 um, and placement did not move them afterwards (the same distances after the tree and in the final database).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Hold buffers
     - Mean insertion SS / FF (ps)
     - Spread SS / FF (ps)
     - Setup WNS SS (ps)
   * - r7
     - as run
     - 12,782
     - 512.1 / 295.0
     - 63.1 / 38.6
     - +0.2
   * - t1
     - chains restitched by clock group after the tree
     - 3,917
     - 512.1 / 295.0
     - 63.1 / 38.6
     - -0.3
   * - t2
     - t1 with a hold margin of 10 ps
     - 1,694
     - 512.1 / 295.0
     - 63.1 / 38.6
     - -0.3
   * - t3
     - t1, SRAMs clocked from their register tap's net
     - 3,255
     - 512.1 / 295.0
     - 63.1 / 38.6
     - -0.3
   * - t5
     - t1, SRAMs clocked from the trunk leaf, gate taps one trunk level up, no centre buffer
     - 2,682
     - 466.1 / 275.6
     - 76.6 / 47.9
     - 0.0
   * - t6
     - t5 with leaf reach of 15 um
     - 2,695
     - 466.1 / 275.6
     - 47.6 / 32.0
     - 0.0
   * - t7
     - t6, balance chains of ``BUFx16f``, count rounded to nearest
     - 3,873
     - 480.5 / 288.9
     - 48.5 / 44.5
     - -0.1
   * - t8
     - t6, count rounded to nearest, setup margin 12 ps
     - 2,730
     - 479.8 / 282.7
     - 44.1 / 37.4
     - +10.3
   * - t9
     - t7, FF read first, hold and setup margins of 15 ps
     - 2,630
     - 480.7 / 289.0
     - 45.2 / 44.2
     - +8.4
   * - t10
     - t9 with ``BUFx4`` chains (the settings of r8)
     - 1,593
     - 479.8 / 282.7
     - 44.2 / 37.1
     - +13.7
   * - t11
     - t9 with the count rounded down
     - 2,210
     - 469.7 / 282.9
     - 42.5 / 37.5
     - +14.4

A trial t4 with the SRAM walk allowed one level higher stopped at the register tap as t3 did and gave the same figures. Spread is over all registers of ``clk``, and the mean and spread at FF are the FF corner of the same session.

What we kept
------------

- Restitching by clock group (``flow/cts_repair.tcl``, ``flow/scan_chains.tcl``) removed 70% of the hold buffers on its own. Each chain now runs through one group at a time, leaf net by leaf net, and the 152 groups of ``clk`` leave about 160 hops between groups where there were thousands. Of the buffers left in t1, 53 sit on scan inputs.
- SRAMs clocked from the trunk leaf in parallel with their register tap, so that they see the clock well ahead of their registers. Together with the gate taps one trunk level up and the root driving the first trunk level directly, this took the mean insertion down by 46 ps at SS and 19 ps at FF.
- Leaf reach. A register beyond 15 um of its leaf buffer moves to the nearest leaf of its group within reach (94 of 392), and a leaf buffer that still drives one beyond reach becomes a ``BUFx12`` (46 of 123). The spread fell from 76.6 to 47.6 ps at SS.
- ``BUFx4`` balance chains. A ``BUFx4`` chain gives about 0.47 of its SS delay at FF, the tree 0.61 and a ``BUFx16f`` chain 0.58. The ``BUFx16f`` chains track the tree better, as expected, but the rounded count made their groups overshoot the target by up to 28 ps, and they left 65% more hold buffers (t9 against t10). Rounding the count down (t11) cut the insertion by 10 ps but left 39% more buffers than t10.
- FF read before SS, and 15 ps margins for hold and setup (``runs/r7_analysis.rst`` gives the measurements behind them). In t8 a setup margin of 12 ps cost 93 resized cells at the tree stage.

The hold buffers after the tree fell from 12,782 (17.4% of the cells at that stage) to 1,593 (2.5%). The run from a clean checkout with these settings is r8 (``runs/r8_final.rst``).

Not checked here
----------------

- The trials end at the tree stage. Global route adds its own hold repair, and the clock nets get longer when they are routed (r7: 55 ps at SS), so the routed figures are in the r8 record.
- The balance still aligns groups at SS only. Balancing on both corners at once, or with a finer step, was not tried.
