r1: first placement
===================

The first full-size synthesis and placement at ``WAYS`` = 4, on the RTL as it stood before the first commit of the RTL (that state was not committed on its own). Synthesis gave 57,517 cells, of them 10,959 flops, 65 clock gates and 8 SRAMs. Placement ended with these worst endpoints at SS:

.. code-block:: text

   u_map_ctrl.count_accepted[30]   -256.28   pt_valid (375 ps input delay), accept strobe, 32-bit ripple increment
   u_hash.s1_bucket[1]              -48.38   u_map_ctrl.voxel_shift fanout (440 ps of buffers), shifter, fold
   u_evict_fifo.count[0]            -37.57   ev_ready (470 ps input delay), pop, count update
   u_issue.credit[4]                -27.08   ev_ready, pop, credit update
   u_way[3].u_candidate.s5_eligible -22.96   voxel_shift fanout into the voxel compare

   wns -256.28   tns -3194.68   42 failing endpoints

Diagnosis. The flow maps without ABC's adder structures, so a plain 32-bit ``+ 1`` became a chain of 20 OR3 gates, and it hung on an input port. The configuration registers sat in the centre and fanned out to the hash and all four channels. The eviction ready input reached the occupancy count and the issue credit in the same cycle.

Fix, in 463c071. Counters count registered event strobes through prefix incrementers. The hash and each candidate keep local registered copies of the configuration, which is safe because a configuration is applied only with the core empty. ``ev_ready`` reaches only the FIFO's output register and head pointer, and the occupancy and credit take a registered pop.
