r3: channel fences, then the first clock tree
=============================================

Run r2 left the candidates of ways 0 and 3 in the centre column. Run r3 put a fence on each channel before global placement, holding the way's candidate and write-back registers and every cell whose fan-out reaches only them and the way's SRAM inputs, about 7,400 cells (1,090 um²) a way. The fences were written in ``flow/channel_regions.tcl``, with a pre-legalization hook that moved the placement repair buffers into their channel's group.

.. code-block:: text

   [INFO GPL-0302] target density raised to 0.77
   func placed worst setup slack -497.9 ps, TNS -100043.5 ps

Diagnosis. Each fence was charged about 1,500 um² of fixed area by the global placer, so it raised the target density, and ways 0, 2 and 3 ended as four clusters in the corners of their channels around an empty middle. Inclusive and exclusive fences gave the same picture. The worst paths ran between those clusters, through chains of wire buffers.

Fix. The fences were removed and placement is again the unfenced placement of r2, whose slack met the bar. Keeping the candidates in their channels stays an open improvement of the floorplan.

The same run built the first clock tree, with the SRAM clock pins moved to the register tree, and showed two faults of the flow's merged constraints, which leave the test inputs free so that hold repair covers shift:

- ``scan_mode`` free at the functional period timed the reset bypass into ``ring_out_valid`` (-4,635 ps). The flow now holds ``scan_mode`` at 0, since the bypass exists only in shift at 10 ns.
- After the tree, the reset ports' zero input delay counted from the mean clock arrival (604 ps) inside a 563 ps bound that ignores clock latency. The reset input delays now refer to the ideal clock.

A second clock tree on the unfenced placement (r3b) then failed by -203.6 ps on 8,558 endpoints, every one a scan enable: ``scan_en`` carried the 40% input budget at 938 ps to all 11,000 scan flops. Its setup paths exist only in shift, where the shift constraints time them, so the flow's constraints drop them and keep their hold.
