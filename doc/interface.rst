Falcon-SFE interface
====================

Falcon-SFE takes map-frame points on a valid/ready stream from the front end, fuses each into a hashed surfel map of 512 buckets with ``WAYS`` ways each, and sends every surfel that it displaces on a second valid/ready stream to the spill path. Thresholds and counters are reached over the chip's register ring. This page gives what can be seen at the ports and registers, in enough detail to verify the block from it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - north
     - core clock, 938 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``pt_valid``
     - in
     - 1
     - ``clk``
     - north
     - a point is offered
   * - ``pt_ready``
     - out
     - 1
     - ``clk``
     - north
     - the block takes the point
   * - ``pt_data``
     - in
     - 112
     - ``clk``
     - north
     - point record
   * - ``ev_valid``
     - out
     - 1
     - ``clk``
     - south
     - an evicted surfel is offered
   * - ``ev_ready``
     - in
     - 1
     - ``clk``
     - south
     - the spill path takes it
   * - ``ev_data``
     - out
     - 128
     - ``clk``
     - south
     - surfel record
   * - ``ring_clk``
     - in
     - 1
     - 
     - west
     - register ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - west
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_ack``
     - in
     - 1 each
     - ``ring_clk``
     - west
     - frame from the previous node
   * - ``ring_in_addr``, ``ring_in_data``
     - in
     - 16, 32
     - ``ring_clk``
     - west
     - frame address and data
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_ack``
     - out
     - 1 each
     - ``ring_clk``
     - west
     - frame to the next node
   * - ``ring_out_addr``, ``ring_out_data``
     - out
     - 16, 32
     - ``ring_clk``
     - west
     - frame address and data
   * - ``scan_en``
     - in
     - 1
     - 
     - west
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - 
     - west
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``ring_clk``
     - west
     - scan chain inputs (chain 7 on ``ring_clk``)
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``ring_clk``
     - west
     - scan chain outputs, 0 in the RTL until the chains are stitched

Both streams follow the usual valid/ready rules. A transfer happens at a rising ``clk`` edge where valid and ready are both 1. Once valid is raised, valid and data must hold until the transfer. Valid never waits for ready. ``ev_ready`` may wait for ``ev_valid``, and ``pt_ready`` does not wait for ``pt_valid``.

Port timing is counted from the mean clock arrival at the block's registers, which the block's timing model carries as the insertion delay of ``clk``. The point inputs have 375 ps of input delay and ``pt_ready`` 375 ps of output delay; the eviction ports have 470 ps each way; ring ports have 4.5 ns against ``ring_clk``. In scan shift the point ports get 40% and the eviction ports 50.1% of the 10 ns period.

Record formats
--------------

Coordinates are two's complement. A normal component has a sign bit followed by the fraction, so that ``10'h200`` is -1.0 and ``10'h1ff`` is 511/512.

.. list-table::
   :header-rows: 1

   * - Field
     - Point (``pt_data``)
     - Surfel (SRAM word, ``ev_data``)
   * - x, y, z
     - [19:0], [39:20], [59:40], 1/256 m
     - [21:0], [43:22], [65:44], 1/1024 m
   * - nx, ny, nz
     - [69:60], [79:70], [89:80], sign and 9 fraction bits
     - [77:66], [89:78], [101:90], sign and 11 fraction bits
   * - radius
     - [99:90], unsigned, 1/256 m
     - [111:102], unsigned, 1/256 m
   * - weight or confidence
     - [103:100] weight, 0 to 15
     - [119:112] confidence, 0 to 240, 0 marks a free way
   * - stamp
     - [111:104] frame stamp
     - [127:120] stamp of the last point fused

A point coordinate enters the surfel domain as ``p' = p << 2`` and a point normal component as ``n' = n << 2``. The radius keeps its unit.

Map operation
-------------

Hash
~~~~

The voxel of a point coordinate is ``v = p >>> VOXEL_SHIFT`` (arithmetic shift, 20 bits). With ``f(v) = v[8:0] ^ v[17:9] ^ {7'b0, v[19:18]}`` and ``rotl(a, k)`` a left rotation of 9 bits, the bucket is

``bucket = f(vx) ^ rotl(f(vy), 3) ^ rotl(f(vz), 6)``

Bit 0 of the bucket is the bank and bits 8:1 are the SRAM row. Each bank holds ``WAYS`` ways, one SRAM each, so a bucket is one row of the ``WAYS`` SRAMs of its bank.

Match
~~~~~

A way matches the point when all of the following hold:

- its confidence is not 0;
- same voxel: ``x >>> (VOXEL_SHIFT + 2)`` equals ``px >>> VOXEL_SHIFT`` for each axis, where x is the surfel coordinate;
- distance: with ``d = p' - x`` for each axis, every ``|d|`` is at most 4,092 and ``dx^2 + dy^2 + dz^2 <= (4r)^2``, where r is the surfel's radius;
- normal: ``nx'*snx + ny'*sny + nz'*snz > DOT_MIN << 11``, where ``sn`` is the surfel normal and the products are of the 12-bit signed values.

The limit of 4,092 is ``4 x 1023``, so a longer difference can never pass and is rejected before any multiplier. Because ``n' = n << 2``, the dot product moves in steps of 4 for a fixed surfel normal.

Select
~~~~~~

1. Among matching ways, the one with the smallest squared distance is fused. Ties go to the lowest way.
2. With no match, the point fills the lowest free way.
3. With no match and no free way, the victim is the way with the lowest confidence, then the greatest age, then the lowest way. Age is ``(point stamp - surfel stamp) mod 256``. The victim's old record is pushed onto the eviction stream, and the point takes its place.

Fusion
~~~~~~

With c the surfel's confidence and w the point's weight, the factor is ``f = w * R[c + w]``, where ``R[n] = min(4095, floor((8192 + n) / (2n)))`` for n from 1 to 255 (4,096/n rounded half up, in 12 bits) and ``R[0] = 0``. Since c is at least 1, f is at most 4,095 and represents ``w / (c + w)`` in units of 1/4,096.

Each coordinate becomes ``x + ((p' - x) * f + 2048) >>> 12`` and each normal component ``n + ((n' - n) * f + 2048) >>> 12``, which is rounding half up. Each result is saturated to its field (22-bit and 12-bit signed). For values in range the result lies between the old value and the point's, so the saturation does not act; it is kept as a guard on the field width.

Confidence becomes ``min(c + w, 240)``, the stamp becomes the point's, and the radius becomes the smaller of the surfel's and the point's.

A new surfel (fill or replacement) takes ``p'``, ``n'``, the point's radius and stamp, and confidence ``max(w, 1)``, so that it never marks its way free.

Ordering
~~~~~~~~

Points of one bucket are applied in acceptance order. Points of different buckets may be applied in any order, so evictions of different buckets may leave in any order. The map after any stream of points, and the set of surfels evicted, equal those of applying the points one at a time in acceptance order. Evictions caused by points of one bucket leave in the order of those points.

Throughput
~~~~~~~~~~

Every point reads its bank once and writes one way of it 11 cycles later. A point may issue in any cycle unless

- its bank was issued to exactly 11 cycles earlier (that point writes on this point's read edge);
- its bucket was issued to in any of the last 9 cycles (a point issued exactly 10 cycles after another of its bucket takes that point's written way from the write-back register);
- the eviction FIFO's free entries do not exceed the points between issue and write-back;
- an older point of its bucket is still waiting.

A point that may not issue waits in a four-entry hold queue while later points of other buckets pass. A later point whose bucket is already queued joins the queue behind it. ``pt_ready`` falls when the queue and the input buffer are full, while the core applies a configuration or a flush, and in reset. Points of alternating banks and distinct buckets are taken at one a cycle (1,066 M points/s), and points of one bank at one every two cycles (533 M points/s).

Latency from acceptance to the write-back register is 13 cycles, and the SRAM is written at the 14th edge after acceptance.

Eviction stream
~~~~~~~~~~~~~~~

Evictions wait in a 16-entry FIFO. ``ev_valid`` and ``ev_data`` come from registers. With the FIFO empty, the spill path can take an eviction on the 15th rising ``clk`` edge after its point was accepted. A point is issued only while the FIFO can take every eviction that the points in flight could cause, so a spill path that holds ``ev_ready`` low throttles ``pt_ready`` and never drops or reorders an eviction.

Flush
~~~~~

Writing 1 to ``CTRL.FLUSH`` sends a flush request to the core with the configuration. Requests that the core takes before it has applied an earlier one are served by one walk, and a request taken during a walk gets a walk of its own. On taking the request the core lowers ``pt_ready`` in the next cycle, and keeps issuing until every accepted point has been issued. It then walks the map, for way 0 to ``WAYS - 1`` and bucket 0 to 511 in that order, through the same pipeline and issue rules as points. Each occupied way is pushed onto the eviction stream and every way is written with zero. ``pt_ready`` rises again as the last walk step is issued, and ``STATUS.FLUSHES`` counts up when the last walk step has been written, so it counts walks, not requests.

So every point accepted before ``pt_ready`` falls is applied before the walk and its surfels leave in the flush, and every point accepted after ``pt_ready`` rises lands in the emptied map. The walk takes at least ``512 x WAYS`` cycles and longer while ``ev_ready`` is low.

``CTRL.FLUSH`` reads 1 from the ``ring_clk`` edge that takes the write until the acknowledge of its transfer is back. The shortest case takes one ``ring_clk`` edge to start the transfer, two ``clk`` edges to synchronize the request and one to raise the acknowledge, two ``ring_clk`` edges to synchronize the acknowledge and one to clear the bit. A read of ``CTRL`` within four ``ring_clk`` cycles of the write therefore always returns 1, and a busy crossing only lengthens the time. The bit says that the request is on its way, not that the walk has run; ``STATUS.FLUSHES`` tells that.

Registers
---------

The node executes a ring frame whose ``addr[15:8]`` equals ``RING_NODE_ID`` (default ``8'h53``). Register addresses are ``addr[7:0]``, one 32-bit register each.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - RO
     - ``32'h5346_01WW``
     - block identity, with ``WAYS`` in bits 7:0
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``FLUSH``: write 1 to request a flush. Writing 0 has no effect on a request already written, which is still sent with the whole set. Reads 1 from the write until the core's acknowledge of the transfer that carries the request has reached the ring side, at least four ``ring_clk`` cycles after the write
   * - 0x02
     - ``VOXEL_SHIFT``
     - RW
     - 7
     - bits 3:0, voxel size as a shift of the 1/256 m point coordinate
   * - 0x03
     - ``DOT_MIN``
     - RW
     - ``12'h5a8``
     - bits 11:0, signed normal threshold with 11 fraction bits (0.707)
   * - 0x04
     - ``STATUS``
     - RO
     - 0
     - bits 7:0 ``FLUSHES``, walks completed since the core reset. Bit 8 ``READY``, the core has cleared the map and holds a configuration. Bit 9 ``SENDING``, read straight from the ring side, a configuration is waiting for or in transfer to the core
   * - 0x08
     - ``ACCEPTED``
     - RO
     - 0
     - points accepted
   * - 0x09
     - ``FUSED``
     - RO
     - 0
     - points fused into a matching surfel
   * - 0x0a
     - ``INSERTED``
     - RO
     - 0
     - points written as new surfels, into a free way or over a victim
   * - 0x0b
     - ``EVICTED``
     - RO
     - 0
     - surfels pushed onto the eviction stream, by replacement or flush

Bits not listed read 0 and ignore writes. Any other address reads 0 and ignores writes. Counters are 32 bits, wrap, and are cleared by the core reset only.

Ring frames
~~~~~~~~~~~

A frame is one ``ring_clk`` cycle with ``ring_in_valid`` high. It leaves on ``ring_out_*`` exactly two ``ring_clk`` cycles later. A frame for another node leaves unchanged. A frame for this node leaves with ``ack`` set, and a read (``write`` = 0) also with ``data`` replaced by the register's value. A write leaves with its data unchanged. A frame for this node is executed whatever its incoming ``ack``. Frames may come in every cycle and act in arrival order, so a read returns every earlier write, also one in the slot just before it.

Configuration and counters crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CTRL``, ``VOXEL_SHIFT`` and ``DOT_MIN`` live in the ring domain. A write to any of them marks the configuration to be sent. When the crossing is idle, the three are copied into a held register and passed to the core by a four-phase request and acknowledge. A write during a transfer is sent by a second transfer once the first has finished, so the core ends with the last values written unless a ring reset cancels a transfer (see Resets).

The core applies a configuration only when it holds no point: it lowers ``pt_ready``, issues and writes back every accepted point, loads the new values, runs the flush walk if one was requested, and raises ``pt_ready``. Every point is therefore processed under one configuration, the one in force when it was accepted.

The counters and ``STATUS`` live in the core and are copied to the ring domain by the same kind of handshake, one snapshot after another. A read returns the last snapshot, which is at most 1 us old. Snapshots never lose an increment, and counters never decrease except by the core reset.

Resets
------

Both resets are asserted and released through a two-flop synchronizer in their own domain, so the logic behind them sees a synchronous reset on both edges. The port handshakes close one cycle ahead of the logic's reset and open only after it, so no port completes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Event
     - Core reset (``rst_n``)
     - Ring reset (``ring_rst_n``)
   * - ports close
     - ``pt_ready`` and ``ev_valid`` fall after the third rising ``clk`` edge that follows the fall of ``rst_n``
     - ``ring_out_valid`` falls after the third rising ``ring_clk`` edge that follows the fall of ``ring_rst_n``
   * - what is cleared
     - input buffer, hold queue, pipeline, eviction FIFO, counters, configuration (to the defaults), and then every SRAM word. On the ring side ``STATUS`` and the counters read 0 from the third rising ``ring_clk`` edge after ``rst_n`` falls until the core's first snapshot after release
     - ring registers (to the defaults), frames in flight, the counter snapshot (to zero)
   * - what is kept
     - the ring registers
     - the core's configuration, its map and its traffic
   * - after release
     - the core zeroes all 256 rows of every SRAM (256 cycles) and asks the ring for its configuration. With the ring out of reset, a point can be taken from the 262nd rising ``clk`` edge after ``rst_n`` rises, one later if the synchronizer goes metastable
     - frames are handled from the third ``ring_clk`` edge after release. The core keeps its last configuration until the next register write sends a full set
   * - minimum length
     - 50 ns with both clocks running
     - 50 ns with both clocks running

A transfer can still complete on the first three rising edges after a reset falls, or on the fourth if the first synchronizer stage goes metastable, and never later. Points and evictions taken then are lost with the rest of the pipeline. On the ring, the frame sampled on the first rising ``ring_clk`` edge after ``ring_rst_n`` falls is executed and leaves with ``ack``, and frames sampled from the second edge after the fall up to the second edge after release are dropped and have no effect. Each of these edges is one later if the synchronizer goes metastable.

A reset that is low from power-on gives no such edges. The registers behind the ports start unknown, so ``pt_ready``, ``ev_valid``, ``ring_out_valid`` and their data can be 1 or carry any value on the first three rising edges of their clocks, until the port enables close. The front end, the spill path and the next ring node must therefore be held in reset through those edges. The minimum length covers the two synchronizer stages, the cycle between closing the ports and resetting the logic, and three ``ring_clk`` cycles, so that the far side of each handshake sees the reset side return to idle while the reset still holds. Either reset may be asserted at any time, also during a transfer between the clocks, and both may overlap. The core's held configuration is never changed by a ring reset. A ring reset cancels a configuration that the core has not yet taken, so the core keeps the last complete set that it took, never a mix of two sets. Because a write sends the whole set, a write after a ring reset also sends the defaults of the registers that were not written again.

Modes
-----

In functional mode ``scan_en`` and ``scan_mode`` are 0. In scan shift both are 1 and both clocks run at 10 ns. With ``scan_mode`` at 1 the reset synchronizers are bypassed, so that the resets are controlled from their ports during test. ``scan_en`` opens every clock gate. Chains 0 to 6 hold ``clk`` flops and chain 7 the ``ring_clk`` flops.

With ``scan_mode`` at 1, in shift and in capture alike, each port enable is its reset pin itself: the point and eviction ports are closed exactly while ``rst_n`` is low and the ring ports exactly while ``ring_rst_n`` is low, with no cycle of lead or lag. During capture the ports therefore open as soon as the tester raises the reset pins, and ``pt_ready``, ``ev_valid`` and ``ring_out_valid`` then show the captured state. A tester that holds both reset pins low through shift and capture keeps every port closed, and the chains shift as usual, since no scan flop has an asynchronous reset.
