Falcon-SFE specification
========================

Falcon-SFE is the surfel map fusion engine of the lidar SLAM SoC. It fuses map-frame lidar and stereo-depth points into a hashed surfel map held in ``2 x WAYS`` single-port SRAMs of 256 words by 128 bits, and sends every displaced surfel to the spill path. It is one flat ASAP7 block, ``falcon_sfe``, closed at 938 ps (1.066 GHz, the LPDDR5X-8533 command clock) at SS, 0.63 V, 100 C with 5% OCV, and held for hold at FF. ``WAYS`` is 4, which gives eight SRAMs and, in release 1.2's run r25, 57,874 synthesized and 65,140 placed cells.

The ports, registers, formats, arithmetic rules, ordering and resets are given in the interface specification. This page gives the structure behind them, the pipeline, the floorplan, the clocks and the budgets.

Units
-----

A point enters on the north edge, is hashed to a bucket, reads the ``WAYS`` ways of that bucket from one bank, is tested against each way in parallel, and is fused into the nearest matching surfel or written as a new one. A displaced surfel leaves on the south edge.

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``sfe_input``
     - two-entry skid buffer, so that ``pt_ready`` comes from a register
   * - ``sfe_hash``
     - voxel coordinates and the 9-bit bucket; bit 0 is the bank
   * - ``sfe_issue``
     - bank slot, bucket window, hold queue, eviction credit, flush walk steps, SRAM read
   * - ``sfe_sram_256x128``
     - wrapper around ``fakeram_256x128``, one per way and bank
   * - ``sfe_candidate``
     - one per way: forward and bank mux, same voxel, distance within radius, normal dot product
   * - ``sfe_select``
     - nearest match, else the lowest free way, else the victim; chosen record
   * - ``sfe_fusion``
     - reciprocal table, multiply-add arrays, round half up, saturation, confidence cap
   * - ``sfe_writeback``
     - write data and address for the chosen way, forward register
   * - ``sfe_evict_fifo``
     - 16 entries of 128 bits with registered ``ev_*`` outputs
   * - ``sfe_map_ctrl``
     - SRAM clear after reset, configuration apply and flush sequencing
   * - ``sfe_ring_node``, ``sfe_regs``
     - ring frames and registers in the ``ring_clk`` domain
   * - ``sfe_cdc_bus``
     - four-phase request and acknowledge crossing with held data, used in both directions
   * - ``sfe_sync``, ``sfe_reset_sync``, ``sfe_clock_gate``
     - two-flop synchronizer, reset synchronizer, ``ICGx1`` clock gate

The multiply-add arrays follow the carry-save structure of *Design of a 80/250-Msample/s FIR-Filter for a Pipelined ADC-FIR Interface*, section 4.2 (Design 1): partial products are reduced by rows of full adders, the sum and carry vectors are registered apart until the final adder, and the rounding constant enters as one more partial-product row. The normal format is the fixed-point fraction format of *A Pipelined Implementation of Notch Filters Using Genesil Silicon Compiler*, chapter II, section B (Assumptions of Pipeline Notch Filter Design), a sign bit followed by the binary point.

Pipeline
--------

Stage n loads its registers on clock edge n after acceptance. No stage stalls once a point is issued. Only the input buffer, the hash register and the hold queue keep a point waiting.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Place
     - Work
   * - 0
     - accept
     - north centre
     - ``pt_valid`` and ``pt_ready``
   * - 1
     - hash
     - centre
     - voxel, bucket, bank
   * - 2
     - issue
     - centre, address registers at each way pair
     - checks pass, read issued
   * - 3
     - read
     - SRAM
     - address latched
   * - 4
     - way
     - each channel
     - bank mux or forward into the way registers
   * - 5 to 7
     - candidate
     - each channel
     - differences, squares and dot products in carry-save form, final adds, compares
   * - 8
     - select
     - centre
     - winner, free way, victim
   * - 9
     - record
     - centre
     - chosen record over an AND-OR bus
   * - 10 to 12
     - fusion
     - centre
     - factor, multiply-add arrays, final add and saturation
   * - 13
     - write-back
     - each way pair
     - write registers, forward register, eviction push
   * - 14
     - write
     - SRAM
     - word written

The read-to-write distance is D = 11 edges. D is odd, so that points of alternating banks read on one parity of edges and write on the other, and the block takes one point a cycle. Stages can only be added in pairs. A point issued 10 cycles after another of its bucket reads the SRAM before that point's write lands, so its candidate takes that way from the write-back register at edge 4. At 11 cycles the bank slot forbids the read, and from 12 cycles on the SRAM holds the word. The bucket loop is therefore 10 cycles, within the limit of 13, and acceptance to write-back is 13 cycles, within the limit of 16.

Without the hold queue, clustered returns in pairs (A1 A2 B1 B2 ...) would run at two points every 11 cycles, 194 M points/s, below the front end's 250 M points/s. With four entries, up to four second points of a pair wait while first points of other buckets pass, and a stream of pairs of points of one bucket (A1 A2 B1 B2 ...), with consecutive pairs on alternating banks, runs at about eight points in 11 cycles.

Memories
--------

The eight ``fakeram_256x128`` (16.72 x 84.0 um, every pin on the west edge on M4, 218 ps clock to output) stand behind ``sfe_sram_256x128``. The macro has a typical view only, so its timing carries a 10% derate and every figure that rests on it is an estimate. Read data is valid only in the cycle after a read, and the way registers load only then. The kit's simulation model ORs a write into the old word, so the project has its own model with plain writes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Uncertainty setup / hold
     - Source
   * - ``clk``
     - ``clk``
     - 938 ps (func), 10 ns (shift)
     - 28 / 8 ps
     - north edge, centre
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns
     - 300 / 8 ps
     - west edge

The two clocks are asynchronous. Only the configuration (ring to core) and the counter snapshot (core to ring) cross, each as a held bus qualified by a four-phase handshake whose request and acknowledge pass two-flop synchronizers. The held bus is bounded by a maximum delay shorter than the synchronizer's latency, and its hold check is removed. The ring side also passes ``rst_n`` through a two-flop synchronizer of its own and holds the snapshot at zero while the core is in reset, so that ``STATUS`` and the counters never show a core that has been reset.

Both resets are synchronized on both edges. Every flop behind the synchronizers has a synchronous reset or none, because ASAP7 scan flops have no asynchronous reset. The ports close one cycle before the logic is reset, so a transfer either completes into running logic or not at all. The same enables gate what lies behind the ports. A ring frame is executed only when its port enable lets it leave in the next cycle, and each side of a crossing starts or takes a transfer only while its own ports are open, so nothing that a closed port dropped changes the block.

``clk`` enters at the north centre, and its port net runs 44 um down to the root, a ``BUFx24`` at the middle of the core. The constraints drive every input, ``clk`` too, from a ``BUFx2``, and the Liberty view gives the pin's load for the top. The root drives a three-level binary trunk of ``BUFx24`` along the long axis. Each of the eight regions (the ring column, the four way channels and three thirds of the centre column) takes a register tap from the last trunk level and a gate tap from the level above it, since below its tap a gated group has the gate and a tree of its own. Every clock gate is cloned into each region that holds at least 16 of its registers. The tree builder works only below the taps, with leaf clusters of 16 within 20 um, and a register left more than 15 um from its leaf buffer is moved to a nearer leaf of its group or given a leaf buffer of its own. The groups are then padded with ``BUFx4`` chains toward the latest group's mean arrival at SS. Placement estimates do not predict the routed wire of the tap nets and trunk levels, so after global route the groups are measured again at SS and FF on the router's parasitics, and the early ones are padded toward the registers' mean, each chain capped so that the paths it launches keep 10 ps of setup. Port registers still early get a buffer of their own.

The trunk's wire sets most of the insertion. On run r21's routed database, where a root under the pin drove a centre buffer, the first level's net ran 300 um with 82 um of detours on M5, at 4.4 kohm and 47 fF against 4.4 fF of pin load. Its far ends saw 150 ps of slew, so each first-level buffer took 77 to 79 ps where it takes about 40 ps with a sharp input, and the level cost 122 ps at SS with the late derate. The second level's nets ran mostly on M4 and M5. A larger driver cannot help such a net, and a wider rule added as much capacitance as it took resistance (``runs/r22_trials.rst``). Moving the root to the middle of the core and dropping the centre buffer took 20 ps off the registers' mean on the global route. Routing the clock nets that drive no register on M6 and M7 took 22 ps more, but left ripple paths 21 ps short of r20's setup on the global route, and is not used.

The balance sets the rest. Every group of ``clk`` ends behind a chain, the latest ones too, because the first pass's chains make the unpadded groups 10 to 26 ps earlier and the next pass pads them against the first pass's target. The insertion goal is therefore the latest group's own arrival without its chain, plus 10 ps for the balance. On the global route of the chosen trunk (trial r22b) the latest group is ``u_fusion.u_s11_gate.u_icg``, whose registers' mean at SS is 559.6 ps less a 35.4 ps chain, 524.2 ps, so the goal is 534 ps at SS. The goal is that fixed number in both sign-off levels, not taken again from each run's latest group. With the late derate, the path to its register nearest that mean takes 39 ps in the port net (80 ps of slew at the root), 63 ps in the root, 123 ps in the first trunk level, 70 ps in the second, 62 ps in the gate tap, 54 ps in the chain, 31 ps in the clock gate and 160 ps in its three-level tree, 601 ps in all. Release 1.1's run r23 measured 497.4 ps at SS (368.1 at TT, 290.8 at FF). On its routed database the latest own arrival is 479.0 ps, so there the balance adds 18.4 ps, more than the 10 ps that the goal gives it. In release 1.2's run r24 the new RTL moved the placement, the tree stage's latest group ended 21 ps later than built without a buffer of its own, and the routed database read 549.5 ps. The ECO therefore tries the trunk in faster flavors, a whole level at a time, where the registers' mean at SS is over 524 ps, because the trunk's BUFx24 see slow edges from their long nets and lose much less delay to them in LVT and SLVT. With the root in SLVT and the first level in LVT, r24 measured 504.3 ps at SS (380.7 at TT, 308.6 at FF), and run r25, which signs release 1.2 off, 504.5 ps (380.9 at TT, 308.8 at FF). The 470 ps aim is not reached.

Each SRAM is clocked by a buffer of its own at its clock pin, fed from the trunk leaf that feeds its register tap. The SRAM therefore sees the clock well ahead of the registers around it. Its inputs need 50 ps of hold at every corner and have over 400 ps of setup to spare, and its read paths gain the same time.

The scan chains are stitched by location after placement and stitched again by clock group once the tree is built, so that a shift path crosses between groups only where a chain moves on to the next group.

Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns and ``scan_mode`` is 1, while ``scan_en`` is left free, so that its switching between shift and capture is timed at that period on every scan flop and clock gate. With ``scan_mode`` at 1 the reset pins reach the logic and the port enables directly, so ``shift`` times them as synchronous test inputs from the mean arrival, for setup and hold. In ``func`` they are asynchronous, bounded for setup to their first synchronizer stage and not timed for hold. The flow times the hold paths of ``scan_en``, ``scan_mode`` and the reset pins as well, so that hold repair covers those of ``shift``. Chains 0 to 6 hold ``clk`` flops and chain 7 the ``ring_clk`` flops, so no chain mixes clocks.

Floorplan
---------

.. code-block:: text

                  north edge: pt_*, clk and rst_n at the centre
     +------+--------+----------------------+---------------------+----------------------+--------+
     | ring |B0 ch B1|B0  channel 1      B1| centre column       |B0  channel 2      B1|B0 ch B1|
     | CDC  |W0 0  W0|W1  cand0, cand1   W1| input, hash, issue  |W2  cand2, cand3   W2|W3 3 W3|
     | regs |MY    R0|MY  write-back     R0| pipe, select, fusion|MY  write-back     R0|MY   R0|
     |      |  regs  |                      | FIFO, most of every |                      |        |
     |      |  CDC   |                      | candidate unit      |                      |        |
     +------+--------+----------------------+---------------------+----------------------+--------+
                  south edge: ev_* at the centre
     west edge: ring_*, ring_clk, ring_rst_n, scan_*

The strip holds, west to east, the ring column, ways 0 and 1, the centre column and ways 2 and 3. Each way is a bank 0 SRAM, its channel and a bank 1 SRAM. The core is 438.21 um (8,115 placement sites) wide. Each SRAM (16.72 x 84.0 um) takes a slot of 310 sites, the two that stand between neighbouring ways abut on a slot of 620, and every column is a whole number of sites, so that a column of the tap minimum keeps its width once its rows are cut at the SRAM edges. The columns are sized to the cells that they hold:

.. list-table::
   :header-rows: 1

   * - Column
     - Width (um)
     - Cell area on r17's placement (um2)
     - Density on the new plan's placement
   * - Ring column
     - 14.04
     - 198
     - 0.18
   * - Channel of way 0
     - 14.04
     - 226
     - 0.13
   * - Channel of way 1
     - 58.43
     - 1,122
     - 0.24
   * - Centre column
     - 145.31
     - 6,454
     - 0.54
   * - Channel of way 2
     - 58.43
     - 813
     - 0.16
   * - Channel of way 3
     - 14.04
     - 32
     - 0.03

- Each way's two SRAMs stand upright and face each other across a channel. Bank 0 is mirrored (pins east), bank 1 is not (pins west). Read pins lie on the lower half of the macro edge and write pins on the upper half. No SRAM is turned by 90 degrees, because the macro's pins and the cell rows are drawn for one direction.
- Every candidate unit sits mostly in the centre column. Each takes 256 read bits from its SRAMs but about 700 inputs from the centre (the point, the forwarded records, ``DOT_MIN``) and sends about 340 outputs to the select stage, so the placer pulls it toward the centre. On the new plan's placement about a third of the registers of ways 0 and 1 lie in the channel of way 1, and about a quarter of those of ways 2 and 3 in the channel of way 2. The outer channels hold the ring side's registers, crossings and counters and part of the write-back unit.
- The outer channels held 226 and 32 um2 of cells on r17's placement, 19% and 3% of a 14 um channel, so they take the tap minimum of 14 um, rounded up to 260 sites. The 44.4 um reclaimed from them goes to the inner channels, which keeps the centre column, the bank 1 SRAM of way 1 and the bank 0 SRAM of way 2 where they were. Giving it to the centre column instead moves every inner SRAM outward. At global route (run r18) that plan emptied the inner channels into the centre and left setup 8 ps worse than r17's plan, where the chosen plan ended 16 ps better with 16% fewer hold buffers.
- The core is one SRAM high, rounded up to whole rows: 312 rows of 0.27 um, 84.24 um. The SRAMs stand on the south core edge, and the 0.24 um above them is less than a row, so no cell is placed there.
- The core width follows from 54% starting utilization of cells and macros over the core. The ring column and every channel are at least 14 um wide so that their rows get taps, and the channel mouths carry soft placement blockages.
- The long axis carries the point fields out to the channels, the read words and records back and the write data out again. On the global route of run r18, 554 nets cross the bank 1 SRAM of way 1 and 549 the bank 0 SRAM of way 2, all but a dozen on M6. Over an SRAM only M5 to M7 are free and M6 is the one horizontal layer, which has 1,312 tracks over the SRAM's height less about 90 under its straps, so long buses cross the SRAMs on M6, and M2 and M4 serve only the channels and the centre.
- Signals route on M2 to M7. The grid has M1 and M2 rails, M5 straps that also reach the SRAMs' M4 supply pins, M6 and M7 straps where the drop needs them, and an M8 and M9 mesh fed from bumps above the block (see the integration notes).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Derivation
   * - Logic per stage
     - 690 ps
     - 938 ps less 28 ps uncertainty, up to 125 ps clock to QN and 35 ps setup of an RVT scan flop, and 5% OCV on data and on about 300 ps of unshared insertion
   * - SRAM read stage
     - 240 ps clock to output with derate
     - then the bank and forward muxes into registers beside the pins
   * - Point input
     - 535 ps
     - 938 ps less 375 ps input delay and 28 ps uncertainty, to a register beside the pin
   * - Eviction output
     - 440 ps
     - 938 ps less 470 ps output delay and 28 ps uncertainty, from a register beside the pin
   * - Cells
     - 52,000 placed at ``WAYS`` = 4, the planning estimate
     - release 1.2's run r25 measured 57,874 synthesized cells and 65,140 placed, 2,942 of them hold buffers (4.52%), as r24 did, besides taps (release 1.1's r23: 57,406 synthesized, 63,293 placed with 56,318 logic cells, 3,211 repair buffers, 1,822 clock buffers and 1,942 hold buffers)
   * - Vt
     - SLVT at most 35%, RVT at least 30% of cells by count
     - RVT first, then a recovery after routing that swaps LVT and SLVT cells to a slower flavor in place wherever every path through them, through the drivers of their inputs and through the cells they drive keeps 20 ps of setup at SS and 10 ps of hold at FF, or what the closed database had where that was less (``make recovery``). The cells they drive are watched because the timer gives an output the worst slew over all its inputs, so a slower side input also slows the path through another input. The guard times ``func`` at SS and FF only, so after the swaps each other mode and corner of sign-off (``func`` at TT, ``shift`` at SS, TT and FF) is timed in a session of its own, and swaps on its paths that fall below the closed database's setup or hold figures are undone until a whole pass undoes none. Those sessions read the clock gate's library without the condition on its clock arcs, since where ``scan_en`` is held at 1 the timer passes no edge through the conditioned arcs and leaves the gated registers untimed. The 20 ps is 2% of the period, the tolerance of the sign-off record, and hold can fall only through the swapped cells' pin capacitance
   * - Static IR drop
     - 2% of the supply on each rail
     - 4 mW for each SRAM while accessed, the workload's activity at the typical corner
   * - Throughput
     - 250, 533 and 1,066 M points/s
     - sustained workload, one bank, alternating banks

Port budgets count from the mean clock arrival at the block's registers, which the block's timing model carries as insertion delay. The eviction output registers sit within a few microns of their pins, so that the 440 ps hold the clock to QN, the reset gate on ``ev_valid`` and the output buffer.

Verification
------------

The self-checking testbench ``tb/falcon_sfe_tb.sv`` feeds the cases in ``tests/cases``, which ``model/gen_cases.py`` derives from the reference model, and checks every eviction, register read and port rule against them. The ``match`` run ends with edge cases for the square arrays of the candidate units. In every way, a surfel gets points at exactly ``d^2 = (4r)^2``, which must fuse, and at ``(4r)^2 + 1``, which must not. The generator models the partial-product array and the carry-save tree, and picks the radii and the ``|d|`` of each axis so that every product term and every full adder sees each of its input patterns. For the radius square that holds for every radius from 1 to 1023. A point exactly on the edge needs every ``|d|`` on the grid of four, so the distance squares see all patterns of such ``|d|`` on both sides of the edge, and those of odd ``|d|`` of 1 or 7 modulo 8 beyond it. That is 696 of the 714 patterns that any ``|d|`` up to 4092 gives.

The crossing-window bench ``tb/crossing_window_tb.sv`` (``make check-crossing-window``, in CI) runs the RTL through 200 core and 200 ring resets of 50 to 100 ns at random phases with ring traffic. It fails when a crossing request or acknowledge rises, or a ring frame is executed, while that side's port enable is low, and when any of those windows was never reached. On the RTL before the reset fix it found 1,007 such events.

We answer a surviving mutant with a better test. A mutant stays only where no legal input can tell it from the design, and the reason is given below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no legal input shows it
   * - ``rtl/sfe_pipe.sv``, the condition ``rst`` of ``valid <= '0`` stuck at 0, so the stage valids of the central pipe lose their reset
     - The pipe is 11 stages long and shifts in ``s2_valid``, which has a reset of its own and is 0 from the first reset edge on. Every stray valid bit has therefore left the pipe after 12 reset edges. A legal core reset holds ``rst_n`` low for at least 50 ns, which is 53 ``clk`` edges at 938 ps, and the synchronizer gives the logic edges 5 to N + 2 of a reset that spans N edges, at least 50 reset edges even with one synchronizer stage metastable at each end. With ``scan_mode`` at 1 the logic sees all 53. For the rest of the reset, every register that has a reset is held at its reset value, so the two versions agree again. The registers with no reset that the stray bits load (op fields and point stages of the pipe, the data stages of the candidate units, select and fusion, ``fwd_bucket``) are read only under the valid of their own stage, which is 0 at release in both, and are loaded again before that valid is next set. The busy codes of the issue stage read the pipe only when stage 1 takes a point, which it never does in reset. During the reset the ports are closed by ``port_en``, the eviction FIFO is held empty, and ``sram_ce`` and ``sram_we`` are held at 0. A scratch run of ``reset_core`` with core resets of about 5 ns, far below the minimum, does show the mutant (``INSERTED`` counts the ops that were in flight).
