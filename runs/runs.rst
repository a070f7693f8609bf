Runs
====

Every run of the flow that decided something, newest last. Timing is at SS with 5% OCV and 28 ps uncertainty; before the clock tree it is with ideal clocks. Figures that rest on the SRAM's typical-only view are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um²)
     - Record
   * - r1
     - before 463c071
     - placement
     - -256.3
     - -3,194.7
     - not run
     - not run
     - not run
     - 7,914 synthesized
     - r1_place.rst
   * - r2
     - 463c071
     - placement
     - +7.3
     - 0
     - not run
     - not run
     - not run
     - 7,923 synthesized
     - r2_place.rst
   * - r3
     - 463c071
     - placement
     - -497.9
     - -100,043.5
     - not run
     - not run
     - not run
     - 7,923 synthesized
     - r3_fences.rst
   * - r3b
     - 463c071
     - clock tree
     - -203.6
     - -229,504.5
     - +10.4 SS, +8.4 FF
     - not run
     - not run
     - 
     - r3_fences.rst
   * - r4
     - 463c071
     - global route
     - -2.2
     - -2.2
     - -8.1
     - 0
     - not run
     - 
     - r4_route.rst
   * - r5
     - 0ad23a4
     - GDS
     - -5.5
     - -5.5
     - -6.0 FF
     - 0
     - 0
     - 10,298 placed
     - r5_final.rst
   * - r6
     - 9f3f5cd
     - GDS, ECO
     - +3.4 (-29.2 before the ECO)
     - 0 (-154.8 before the ECO)
     - -5.7 SS and FF
     - 0
     - 0 from the router; sign-off failed after the ECO (r6_final.rst)
     - 9,858 placed
     - r6_trunk.rst, r6_final.rst
   * - r7
     - 9f3f5cd
     - GDS, ECO, sign-off
     - +3.9 (-11.0 before the ECO)
     - 0 (-53.3 before the ECO)
     - +8.3 FF
     - 0
     - 0; sign-off DRC and LVS pass
     - 10,339 placed
     - r7_final.rst
   * - r8 trials
     - 9f3f5cd
     - clock tree, on the r7 placement
     - +13.7 (t10)
     - 0
     - +14.9 FF (t10)
     - not run
     - not run
     - 
     - r8_tree.rst
   * - r8
     - 9f3f5cd (flow 5f95d72, clean checkout)
     - GDS, sign-off
     - +7.2
     - 0
     - +2.1 FF
     - 0
     - 0; sign-off failed on scan port drivers, slew and 12 clock pins
     - 9,772 placed
     - r8_final.rst
   * - r9
     - 9f3f5cd (flow bb5809b, r8 placement)
     - global route, stopped during hold repair
     - +15.1
     - 0
     - not finished
     - 0
     - not run
     - 
     - r8_final.rst
   * - r10
     - 9f3f5cd (flow 38c082c, clean checkout)
     - GDS, ECO, sign-off of the closed database
     - +4.5 (+1.5 before the ECO)
     - 0
     - +6.8 FF
     - 0
     - 0; sign-off failed on equivalence (scan restitch fault) and slew on two nets
     - 9,734 placed
     - r10_final.rst
   * - r11
     - 9f3f5cd (flow ea178e7, clean checkout)
     - global route, stopped in detailed routing
     - -24.1 (global route)
     - -60.9 (global route)
     - not run
     - 0
     - not run; 42 load pins over 320 ps on the global route
     - 
     - r11_trials.rst
   * - r11 trials
     - 9f3f5cd
     - global route, on the r11 placement
     - -3.8 (t64s)
     - -6.6 (t64s)
     - +15.0 FF (t64s)
     - 0
     - not run
     - 
     - r11_trials.rst
   * - r12
     - 9f3f5cd (flow f7e05ca, clean checkout)
     - global route, stopped in detailed routing
     - -3.7 (repair's own figure)
     - -6.4 (repair's own figure)
     - not run
     - 0
     - not run
     - 
     - r11_trials.rst
   * - r13
     - 9f3f5cd (flow a3bdeb3 clean checkout to routing; ECO, recovery and GDS from 803ddec in the same checkout)
     - GDS, ECO, Vt recovery, sign-off of both levels, views
     - +8.1 (+2.8 before the ECO; recovered +7.7)
     - 0
     - +1.4 FF (-11.0 before the ECO)
     - 0
     - 0; both levels pass every check but record, then re-recorded
     - 9,742 placed
     - r13_final.rst
   * - r14
     - 9f3f5cd (flow 1cdf582, clean checkout)
     - detailed routing, killed by the kernel for want of memory while r15 routed beside it
     - not reached
     - not reached
     - not reached
     - 0
     - not run
     - 
     - r15_final.rst
   * - r15
     - 9f3f5cd (flow 02e49a3, clean checkout, one ``make signoff``)
     - GDS, ECO, Vt recovery, sign-off of both levels, views; first release, whose recovery lowered two sign-off figures (superseded by r17)
     - +8.1 (+2.8 before the ECO; recovered +8.3)
     - 0
     - +1.4 FF (-11.0 before the ECO)
     - 0
     - 0; both levels pass every check, record and release included
     - 9,742 placed
     - r15_final.rst
   * - r16
     - 9f3f5cd (flow 4c9e61c, recovery stage only, on a copy of r15's build)
     - Vt recovery with every mode and corner held, sign-off of ``falcon_sfe_recovery``
     - +8.1 closed; recovered +8.3
     - 0
     - +1.4 FF
     - 0
     - 0; the recovery level passes every check, record included
     - 9,742 placed
     - r16_recovery.rst
   * - r17
     - 9f3f5cd (flow 9fa64ca, clean checkout, one ``make signoff``)
     - GDS, ECO, Vt recovery holding every mode and corner, sign-off of both levels, views; release 1.0
     - +8.1 (+2.8 before the ECO; recovered +8.3)
     - 0
     - +1.4 FF (-11.0 before the ECO)
     - 0
     - 0; both levels pass every check, release included
     - 9,742 placed
     - r17_final.rst
   * - r18
     - 9f3f5cd (flow of 2a621a8 before the site grid, four variants from r17's synthesis)
     - global route: column plans and hold margins compared
     - -5.8, -13.9, -20.2 and -3.8 (variants a to d)
     - -11.6, -25.5, -48.0 and -3.8
     - +20.0, +20.0, +15.0 and +15.0 FF
     - 0
     - not run
     - not recorded
     - r18_columns.rst
   * - r19
     - 9f3f5cd (flow 27b8832 with r18d's column plan, r18d's checkout, not clean)
     - GDS, ECO, Vt recovery, sign-off of both levels, views; trial of release 1.1
     - +24.4 (+15.6 before the ECO; recovered +25.5)
     - 0
     - -0.4 FF, -7.8 SS (recovered -0.4 FF, +3.8 SS)
     - 0
     - 0; both levels fail slack, goals and record
     - 9,800 placed
     - r19_trial.rst
   * - r20
     - 9f3f5cd (flow 0671551; r20h with a 20 ps hold margin)
     - global route of the release 1.1 flow on the site-grid plan
     - +30.0 (both)
     - 0
     - +15.0 / +20.0 FF
     - 0
     - not run
     - not recorded
     - r20_grt.rst
   * - r21
     - 9f3f5cd (clean checkout of dd6959a, moved to 3d123e5 before the ECO, 7f0cc5c before the recovery and 6433d7f before the hand-off check)
     - synthesis to GDS, ECO, Vt recovery, sign-off of both levels, own checks, views
     - +24.5 (+10.6 before the ECO; recovered +25.2)
     - 0
     - +8.8 FF (recovered +8.8)
     - 0
     - 0; both levels OPEN on the insertion goal and the record
     - 9,834.5 (63,602 placed)
     - r21_final.rst
   * - r22a to r22g
     - 9f3f5cd (checkouts of their own from bc2fbde on)
     - r21's placement to global route, seven trials on the clock trunk and its balance
     - +30.2 (r22b, global route)
     - 0
     - +15.0
     - 0
     - not run
     -
     - r22_trials.rst
   * - r22
     - 9f3f5cd (clean checkout of 1f305a6)
     - synthesis to global route, stopped: port registers 41.5 ps from the mean
     - not recorded
     -
     -
     - 0
     - not run
     -
     - r22_trials.rst
   * - r23
     - 9f3f5cd (clean checkout of d7e0b36, one run)
     - synthesis to GDS, ECO, Vt recovery, sign-off of both levels, own checks, record, release, views
     - +31.9 (+11.9 before the ECO; recovered +31.9)
     - 0
     - +10.6 FF (recovered +10.6)
     - 0
     - 0; release 1.1
     - 9,803.7 (63,293 placed)
     - r23_final.rst
   * - r24
     - c73ad52 (clean checkout of c73ad52 to detailed routing, then bd91c12 in the same build)
     - synthesis to GDS, ECO with its clock steps, Vt recovery, sign-off of both levels, own checks, record, release, views
     - +31.1 (+2.5 at global route, +10.5 before the ECO; recovered +31.1)
     - 0
     - +8.1 FF (-1.7 before the ECO; recovered +8.4)
     - 0
     - 0; release 1.2
     - 10,002.8 (65,140 placed)
     - r24_final.rst
   * - r25
     - 947c0ae (clean checkout, one run)
     - synthesis to GDS, ECO, Vt recovery, sign-off of both levels, own checks, views
     - +32.4 (+11.0 before the ECO; recovered +32.4)
     - 0
     - +8.3 FF (-1.8 before the ECO; recovered +8.3)
     - 0
     - 0; signs release 1.2 off
     - 10,002.8 (65,140 placed)
     - r25_release.rst
