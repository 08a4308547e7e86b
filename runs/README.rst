Runs
====

One row for each run that decided something, in the order they ran. Slack
is at the slow corner (1.08 V, 125 C) for setup and at the fast corner for
hold, with 5% derates, unless the stage says otherwise. Cells are standard
cells of that level alone, without fill. Each run's record is linked in the
first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (tracks)
     - DRC count
     - Area (um2)
     - Cells
   * - `first synthesis`_
     - qte_trial
     - synthesis (RTL of 5c4a8cf)
     - -0.650
     - -14.50
     - not timed
     - not routed
     - not routed
     - 448,574
     - 9,109
   * - `first synthesis`_
     - qte_top
     - synthesis, earlier top RTL
     - -0.739
     - -15.79
     - not timed
     - not routed
     - not routed
     - 512,844
     - 13,999
   * - `first synthesis`_
     - sky130 reference, flat
     - synthesis, earlier top RTL
     - -4.610
     - -1,407
     - not timed
     - not routed
     - not routed
     - 3,672,226
     - 42,666
   * - `first placement`_
     - qte_trial
     - global placement, ideal clocks (RTL of 93d56af)
     - 0.00 (worst slack +1.08)
     - 0.00
     - not timed
     - 465 at first routes, 0 at the end
     - not routed
     - 482,345 (cells and macros)
     - 9,109 before repair
   * - `first placement`_
     - qte_top
     - global placement, ideal clocks
     - -0.26 (``scan_out[15]``)
     - -0.28
     - not timed
     - 1 at the end of the estimate
     - not routed
     - 4,445,836 (cells and macros)
     - 13,440 before repair
   * - `partition to GDS`_
     - qte_trial
     - GDS, partial sign-off 3 (flow of a048cc5)
     - +1.711
     - 0
     - +0.084
     - 0
     - 0 router violations
     - 190,314 cells
     - 11,257
   * - `top to GDS`_
     - qte_top
     - GDS, partial sign-off (flow of a048cc5)
     - +1.492
     - 0
     - +0.088
     - 4 (cleared by detailed route)
     - 0 router violations
     - 366,028 cells
     - 18,581
   * - `sign-off`_
     - qte_trial
     - whole sign-off with ``--record``, SIGNOFF PASS (tree of a048cc5, RTL of 5e4f68e)
     - +1.711
     - 0
     - +0.073
     - 0
     - 0
     - 190,314 cells
     - 11,257
   * - `sign-off`_
     - qte_top
     - whole sign-off with ``--record``, SIGNOFF PASS (tree of 7d86e58)
     - +1.492
     - 0
     - +0.086
     - 4 (cleared by detailed route)
     - 0
     - 366,028 cells
     - 18,581
   * - `closure layouts`_
     - qte_trial
     - GDS with decap, per-corner parasitics from OpenRCX; layout, timing
       and decks groups of sign-off (flow of 9fdfba2, then 7e518c5)
     - +1.613
     - 0
     - +0.080
     - 0
     - 0
     - 191,838 cells, 102,378 decap
     - 11,369
   * - `closure layouts`_
     - qte_top
     - GDS with decap, router's antenna repair at the partitions' pins,
       hold padded only where short, router's extraction for the partition
       views; layout and timing groups of sign-off (flow of 3e1bded)
     - +1.137
     - 0
     - +0.053
     - 0
     - 0 router violations
     - 360,848 cells, 173,598 decap
     - 17,708
   * - `closure layouts`_
     - qte_top
     - the same with the partition's views from OpenRCX parasitics; timing
       group of sign-off (flow of 7e518c5)
     - +1.247
     - 0
     - +0.030
     - 0
     - 0 router violations
     - 359,039 cells, 174,689 decap
     - 17,635
   * - `release`_
     - qte_trial
     - whole sign-off with ``--record`` from a clean checkout of 7e518c5,
       SIGNOFF PASS, then the release bars, SIGNOFF PASS
     - +1.613
     - 0
     - +0.080
     - 0
     - 0
     - 191,838 cells, 102,378 decap
     - 11,369
   * - `release`_
     - qte_top
     - whole sign-off with ``--record`` from a clean checkout of 7e518c5,
       SIGNOFF PASS, then the release bars, SIGNOFF PASS
     - +1.247
     - 0
     - +0.030
     - 0
     - 0
     - 359,039 cells, 174,689 decap
     - 17,635
   * - `release`_
     - both levels
     - second clean build of a957b8a, make signoff and make release: the
       same figures to the last digit, four times SIGNOFF PASS
     - +1.613 and +1.247
     - 0
     - +0.080 and +0.030
     - 0
     - 0
     - as above
     - 11,369 and 17,635
   * - `ECO trials`_
     - qte_top, release 1.1
     - first ECO on release 1.0's routed top, decision as a tree of picks,
       new cells beside their first pin
     - -7.744
     - not read
     - +0.029
     - 562 at the incremental route
     - 0
     - not read
     - 13,833 at synthesis
   * - `ECO trials`_
     - qte_top, release 1.1
     - the same, new cells placed by timing with the rest locked
     - -1.375 (router)
     - -52.4 (router)
     - +0.104 (router)
     - 213 at the incremental route
     - 0
     - 872 cells added, 233 removed
     - 13,833 at synthesis
   * - `ECO trials`_
     - qte_top, release 1.1
     - the committed stage: orders beside the projections, placement by
       timing, 1,003 cells added, 135 removed, 21 resized and moved
     - +0.745
     - 0
     - +0.031
     - 0 at the end
     - 0
     - 1,003 cells added, 135 removed
     - 13,992 at synthesis
   * - `release 1.1`_
     - qte_top_eco
     - first whole sign-off of the ECO in the development build (dffd16e's
       stage, same database as the release), stopped: LVS failed on a
       partition whose sign-off in that build was older than its GDS, and
       DRC then ran inside the partition for over an hour
     - +0.745
     - 0
     - +0.033
     - 0
     - not finished
     - as below
     - 18,503
   * - `release 1.1`_
     - qte_trial, qte_top, qte_top_eco
     - whole sign-off with ``--record`` of all three from a clean checkout
       of 4d445c3, then the release bars on all three, six times SIGNOFF
       PASS
     - +1.613, +1.247, +0.745
     - 0
     - +0.080, +0.030, +0.033
     - 0
     - 0
     - 366,930 at the ECO's top
     - 11,369, 17,635, 18,503
   * - `release 2.0`_
     - qte_trial_135, qte_top_135
     - first layout of the 135 MHz grade, before spare cells, sign-off's
       timing, structure and equivalence checks alone (development build
       of uncommitted work ahead of b8ec22a, which added the spare cells)
     - +0.615, +0.472
     - 0
     - +0.041, +0.038
     - 0
     - 0
     - not measured
     - not measured
   * - `release 2.0`_
     - qte_trial_135
     - whole sign-off with spare cells in the development build, SIGNOFF
       PASS (work between b8ec22a and 73e3f52)
     - +0.690
     - 0
     - +0.067
     - 0
     - 0
     - 193,098
     - 11,411
   * - `release 2.0`_
     - qte_top_135
     - whole sign-off in the development build, SIGNOFF FAIL: two antenna
       violations that the router's check missed, and the partition's
       report named as a folder where a file is wanted (DRC, LVS, power,
       drop and levels could not run) (work between b8ec22a and 73e3f52)
     - +0.182
     - 0
     - +0.078
     - 0
     - not run
     - 372,729
     - 19,134
   * - `release 2.0`_
     - qte_top_135
     - antenna repair on the routed database, then sign-off's antenna,
       DRC, LVS, power, drop and levels checks, all passed (the repair and
       report path that 73e3f52 committed)
     - +0.182
     - 0
     - +0.078
     - 0
     - 0
     - 372,739
     - 19,136
   * - `release 2.0`_
     - qte_trial_135, qte_top_135, and qte_trial, qte_top, qte_top_eco
     - ``make signoff`` from a clean checkout of 129d600, whole sign-off
       with ``--record`` of all five configurations and every own check,
       then the release bars on both grade levels
     - +0.690, +0.182 (grade)
     - 0
     - +0.067, +0.078 (grade)
     - 0
     - 0
     - 193,098 and 372,739 (grade)
     - 11,411 and 19,136 (grade)
   * - `release 2.0`_
     - qte_trial_135, qte_top_135, and qte_trial, qte_top, qte_top_eco
     - ``make signoff`` from a clean checkout of dd16778 on the machine
       that replaced the first, then the release bars on both grade
       levels; every recorded figure as in the run of 129d600
     - +0.690, +0.182 (grade)
     - 0
     - +0.067, +0.078 (grade)
     - 0
     - 0
     - 193,098 and 372,739 (grade)
     - 11,411 and 19,136 (grade)
   * - `release 2.1`_
     - qte_trial_135, qte_top_135, qte_trial, qte_top, qte_top_eco
     - ``make signoff`` from a clean checkout of 4efcd2d on the current
       build machine (stopped first at af5ffd7, whose lock check failed before
       the new limits were copied); every recorded figure and layout sum
       as before
     - +0.690, +0.182 (grade)
     - 0
     - +0.067, +0.078 (grade)
     - 0
     - 0
     - 193,098 and 372,739 (grade)
     - 11,411 and 19,136 (grade)
   * - `release 2.1`_
     - qte_top_135_eco
     - the metal-only ECO, ``make signoff-2.1`` in the same checkout and
       build after a fast-forward to 269c299, whole sign-off with
       ``--record``, then the release bars
     - +0.182
     - 0
     - +0.078
     - 0
     - 0
     - 372,739
     - 19,136
   * - `release 2.2`_
     - qte_trial_135, qte_top_135
     - ``make signoff`` from a clean checkout of 0cf6bbf, stopped after
       release 2.0's 16 stages; recorded figures and layout sums as before
     - +0.690, +0.182
     - 0
     - +0.067, +0.078
     - 0
     - 0
     - 193,098, 372,739
     - 11,411, 19,136
   * - `release 2.2`_
     - qte_top_lp
     - development build ``lp_g1`` and ``lp_g2``: the clock gates with release 2.1's tree stage and release 2.0's partition, sign-off's power alone; block 96.60 and 94.50 mW (partition at 18.67 mW), which took both gate sets
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not recorded
     - not recorded
   * - `release 2.2`_
     - qte_top_lp
     - development build ``lp_s1``: data nets held to 0.5 ns of slew, sign-off's slack, clocks and electrical; an SRAM input missed hold, since the routed repair could not place its buffers, which set the top's hold margin to 0.15 ns
     - +0.697
     - not judged
     - -0.012
     - not judged
     - not judged
     - not recorded
     - not recorded
   * - `release 2.2`_
     - qte_top_lp
     - development build ``lp_s3`` and ``lp_s4``: every net held to 0.5 ns, then the scan ports' case analysis lifted without new wire estimates; the scan enable slew at the east queue's gate test pins still failed electrical (2.65 and 2.79 ns, limit 2.51 ns)
     - +0.849, +0.753
     - not judged
     - +0.089, +0.099
     - not judged
     - not judged
     - not recorded
     - not recorded
   * - `release 2.2`_
     - qte_top_lp
     - development build ``lp_s5``: the same with wire estimates, every check of slack, clocks, electrical and power passing; its DEF equals the clean run's
     - +0.766
     - not judged
     - +0.090
     - not judged
     - not judged
     - not recorded
     - not recorded
   * - `release 2.2`_
     - qte_top_lp
     - development build ``lp_r1``: downsizing after routing on the ``lp_s5`` top, 1,863 cells, 19.250 to 19.197 mW for the top's own cells; not taken
     - +0.454
     - not judged
     - +0.091
     - not judged
     - not judged
     - not recorded
     - not recorded
   * - `release 2.2`_
     - qte_trial_lp
     - the low-power revision's partition, ``make signoff-2.2`` in the same
       checkout and build after a fast-forward to 6d64f3a, whole sign-off
       with ``--record`` (17.655 mW), then the release bars
     - +0.695
     - 0
     - +0.057
     - 0
     - 0
     - 192,671
     - 11,495
   * - `release 2.2`_
     - qte_top_lp
     - the low-power revision's top, same run (block 89.871 mW), then the
       release bars
     - +0.766
     - 0
     - +0.090
     - 0
     - 0
     - 394,331
     - 20,916
   * - `release 2.2`_
     - qte_top_135_eco
     - ``make signoff-2.1`` on the same build at 6d64f3a
     - +0.182
     - 0
     - +0.078
     - 0
     - 0
     - 372,739
     - 19,136
   * - `release 3.0`_
     - qte_top_compact
     - development trial ``t0``: the compact outline without a fence; the placer put the queue in the east strip by itself
     - +0.784
     - not judged
     - +0.066
     - 8 at global route
     - not judged
     - not recorded
     - not recorded
   * - `release 3.0`_
     - qte_top_compact
     - development builds and trials with fences as wide as the east strip (from 1,350 um up, 1,050 to 1,400, 1,150 to 1,350 and 1,250 to 1,450 um), one also taking in the band under the VBV SRAM with the rate controller's SRAM data registers, and one over the whole strip: global routing failed with overflow at the fence's edge (1,227 to 4,522 tracks where counted), and the whole-strip fence left detailed placement short of sites
     - not routed
     - not routed
     - not routed
     - 1,227 to 4,522
     - not routed
     - not recorded
     - not recorded
   * - `release 3.0`_
     - qte_top_compact
     - development trials ``t5`` and ``t6``: fences 110 to 120 um wide with a corridor on their west side; ``t6`` routed, register clock spread 0.312 ns
     - +0.630
     - not judged
     - +0.071
     - 13 and 8 at global route
     - not judged
     - not recorded
     - not recorded
   * - `release 3.0`_
     - qte_top_compact
     - development trial ``t7``, then the development build: ``t6`` with the tree builder bounded to 0.08 ns; whole sign-off run, failed only the missing record row (skew 0.216 ns, 90.488 mW), but the reciprocal SRAM's advance was 0.759 ns
     - +0.560
     - 0
     - +0.045
     - 8 at global route
     - 0
     - not recorded
     - not recorded
   * - `release 3.0`_
     - qte_top_compact
     - development build: the advance aimed at 1.02 to 1.09 ns (0.849 to 0.917 ns routed), then trials ``t8`` and ``t9`` with the fence raised, which took the queue's write from +0.34 to +1.83 ns; ``t9`` taken
     - +0.537
     - not judged
     - +0.072
     - 8 at global route
     - not judged
     - not recorded
     - not recorded
   * - `release 3.0`_
     - qte_top_compact
     - clean run of e74b947 (``make signoff-3.0``): sign-off failed electrical, two pins of a buffered tie net at 3.01 ns of slew; development build with a tie cell for each tied pin and the trim limit at 1.06 ns, sign-off's slack, electrical, clocks and power passing (skew 0.226 ns, 90.417 mW)
     - +0.539, then +0.810
     - 0
     - +0.072, then +0.062
     - 8 at global route
     - 0
     - not recorded
     - not recorded
   * - `release 3.0`_
     - qte_trial_lp
     - release 2.2's partition, ``make signoff-3.0`` from a clean checkout
       of 9314aa8, whole sign-off with ``--record``, figures unchanged
     - +0.695
     - 0
     - +0.057
     - 0
     - 0
     - 192,671
     - 11,495
   * - `release 3.0`_
     - qte_top_compact
     - the compact top, same run (block 90.417 mW, 2,880.00 x
       1,799.28 um), then the release bars
     - +0.810
     - 0
     - +0.062
     - 8 at global route
     - 0
     - 401,465
     - 20,488
   * - `release 4.0`_
     - qte_trial_sp
     - development build of the single-port partition (86 rows, SRAM
       advance aimed at 0.93 ns), then a whole sign-off run without
       ``--record``: every check passed but the missing record row
     - +1.055
     - 0
     - +0.096
     - 0
     - 0
     - 236,350
     - not recorded
   * - `release 4.0`_
     - qte_top_sp
     - development trial A at the plan's strips (west 126.72, east 235.20
       um): the west side at 59.3% at placement, the band under the SRAMs
       at 445 of 409 tracks at global route; routed for comparison
     - +0.562
     - not judged
     - +0.068
     - 1 at global route
     - not judged
     - not recorded
     - not recorded
   * - `release 4.0`_
     - qte_top_sp
     - development trial B at west 151.20 and east 210.72 um, taken: no
       overflow, the band at 273 of 409 tracks, SRAM advance 0.896 to
       0.947 ns routed; its whole sign-off run on the development
       partition passed every check up to the constraints and was then
       ended by a shutdown of the build machine, so routing, DRC, LVS,
       power and the later checks were not judged in it
     - +0.789
     - 0
     - +0.090
     - 0 at global route
     - not judged
     - not recorded
     - not recorded
   * - `release 4.0`_
     - qte_trial_sp
     - ``make signoff-4.0`` from a clean checkout of 62a381d, whole
       sign-off with ``--record``: SIGNOFF PASS, 29 passed, the same
       figures as the development build
     - +1.055
     - 0
     - +0.096
     - 0
     - 0
     - 236,351
     - 13,561
   * - `release 4.0`_
     - qte_top_sp
     - same run: the top's layout equals the development trial B's
       figures (layout flow's timing on extracted parasitics below); its
       whole sign-off with ``--record`` had passed 20 checks and was still
       running when this row was written
     - +0.789
     - 0
     - +0.090
     - 0 at global route (final report)
     - 0 (router)
     - 396,341
     - 20,611
   * - `release 4.0`_
     - qte_top_sp
     - development build of 39ec2b6, the top laid out with release 3.0's
       floorplan script in place of its copy: floorplan, placement, tree,
       global route, route, DEF and GDS equal the clean build's byte for
       byte; release 4.0's own checks after the top's sign-off run there,
       all passing (the pin check once release 3.0's hand-off was built)
     - +0.789
     - 0
     - +0.090
     - 0 at global route (final report)
     - 0 (router)
     - 396,341
     - 20,611
   * - `reset mend`_
     - qte_top_lp
     - mended reset units, new layout and whole sign-off, PASS
     - +0.778
     - 0
     - +0.097
     - 0 (sign-off routing)
     - 0 (sign-off)
     - 398,948
     - 13,938 synthesized
   * - `reset mend`_
     - qte_top_compact
     - mended reset units, new layout and whole sign-off, PASS
     - +0.719
     - 0
     - +0.039
     - 0 (sign-off routing)
     - 0 (sign-off)
     - 403,247
     - 13,938 synthesized
   * - `reset mend`_
     - qte_top_sp
     - mended reset units, new layout, every check but drc and lvs (28
       passed); the decks check does not end
     - +1.086
     - 0
     - +0.049
     - 0 (sign-off routing)
     - not judged
     - 398,185
     - 13,938 synthesized
   * - `reset mend`_
     - qte_top_eco
     - mended reset units: first whole run failed antenna (4 nets), then
       antenna repair in release 1.0's route stage and a new whole run,
       every check passed, two of the ECO's goals failed
     - +0.132
     - 0
     - +0.093
     - 0 (sign-off routing)
     - 0 (sign-off)
     - 370,549
     - 14,030 synthesized
   * - `decks again`_
     - qte_top_sp
     - sign-off's drc check alone, tried again: no verdict after 96
       minutes, stopped; the kit's DRC deck outside sign-off in the record
     - not timed
     - not timed
     - not timed
     - not routed again
     - not judged
     - 398,185
     - 13,938 synthesized
   * - `ECO aim`_
     - qte_top_eco
     - ECO repair aimed past the setup goal (3fecb9e), whole sign-off:
       every check passed, the goal on nets routed again failed (2,152)
     - +0.799
     - 0
     - +0.093
     - 0 (sign-off routing)
     - 0 (sign-off)
     - 370,722
     - 14,030 synthesized
   * - `ECO aim`_
     - qte_top_eco
     - fifth trial on nets routed again (stage script of 3fecb9e, 3
       threads, not committed): new cells placed for congestion too, the
       same placement, 391 untouched nets moved as before
     - +0.799 (stage's SPEF)
     - 0
     - +0.093
     - not counted
     - 0 (router)
     - not measured
     - 14,030 synthesized
   * - `mended sign-offs`_
     - qte_top
     - release 1.0's mended top, whole sign-off (bc4562a):
       every check passed (30)
     - +1.469
     - 0
     - +0.057
     - 0 (sign-off routing)
     - 0 (sign-off)
     - 363,025
     - 13,408 synthesized
   * - `mended sign-offs`_
     - qte_top_lp
     - release bars (81c0e58): every check passed (31)
     - +0.778
     - 0
     - +0.097
     - 0 (sign-off routing)
     - 0 (sign-off)
     - 398,948
     - 13,938 synthesized
   * - `mended sign-offs`_
     - qte_top_compact
     - release bars (81c0e58): every check passed (31)
     - +0.719
     - 0
     - +0.039
     - 0 (sign-off routing)
     - 0 (sign-off)
     - 403,247
     - 13,938 synthesized
   * - `mended sign-offs`_
     - qte_trial_lp
     - release bars (81c0e58): every check passed (30)
     - +0.695
     - 0
     - +0.057
     - 0 (sign-off routing)
     - 0 (sign-off)
     - 192,671
     - 9,164 synthesized
   * - `mended sign-offs`_
     - qte_trial
     - release bars (81c0e58): every check passed (30)
     - +1.613
     - 0
     - +0.080
     - 0 (sign-off routing)
     - 0 (sign-off)
     - 191,838
     - 9,107 synthesized
   * - `mended sign-offs`_
     - qte_trial_sp
     - release bars (81c0e58), their first run on this
       level: every check passed (30)
     - +1.055
     - 0
     - +0.096
     - 0 (sign-off routing)
     - 0 (sign-off)
     - 236,351
     - 11,165 synthesized
   * - `mended sign-offs`_
     - qte_top_sp
     - kit's DRC deck outside sign-off, tables at two
       threads: three more tables clean, filler tables unfinished
       after 78 and 102 minutes, stopped; no verdict
     - not timed
     - not timed
     - not timed
     - not routed again
     - 0 in 3 tables, rest not run
     - 398,185
     - 13,938 synthesized
   * - `ECO wiring`_
     - qte_top_eco
     - eighteen trials on nets routed again (stage script of 3fecb9e,
       3 threads, not committed): do-not-touch marks, layer ranges,
       routability-driven placement, blockages over crowded tiles; the
       blockages alone moved 100 untouched nets (1,819 in all)
     - +0.891 (stage's SPEF)
     - 0
     - +0.093
     - not counted
     - 0 (router)
     - not measured
     - 14,030 synthesized
   * - `ECO wiring`_
     - qte_top_eco
     - new cells kept out of tiles with crowded Metal2 and Metal3
       (980764a), whole sign-off: every check passed (31), 1,813 nets
       routed again
     - +0.891
     - 0
     - +0.093
     - 0 (sign-off routing)
     - 0 (sign-off)
     - 370,339
     - 14,030 synthesized
   * - `ECO wiring`_
     - qte_top_eco
     - release bars on the same build (run at 6d75d23, layout of
       980764a): every check passed (32)
     - +0.891
     - 0
     - +0.093
     - 0 (sign-off routing)
     - 0 (sign-off)
     - 370,339
     - 14,030 synthesized
   * - `ECO wiring`_
     - qte_top_sp
     - sign-off's decks check alone on the reset mend's build, tried
       again beside the ECO's runs (85d76ef): first step not ended after
       116 minutes at 29.5 GB, stopped
     - not timed
     - not timed
     - not timed
     - not routed again
     - not judged
     - 398,185
     - 13,938 synthesized
   * - `release 2.0 mended`_
     - qte_trial_135
     - whole sign-off of the reset mend's build (layout as before, run at
       693e370): every check passed (29), figures unchanged
     - +0.690
     - 0
     - +0.067
     - 0 (sign-off routing)
     - 0 (sign-off)
     - 193,098
     - 9,164 synthesized
   * - `release 2.0 mended`_
     - qte_top_135
     - whole sign-off of the top laid out from the mended RTL (run at
       0bf01cb): electrical failed (one SRAM output at 64.37 fF against
       64 fF at the slow corner), every other check passed
     - +0.481
     - 0
     - +0.061
     - 0 (sign-off routing)
     - 0 (sign-off)
     - 372,741
     - 14,137 synthesized
   * - `decks again`_
     - qte_top_sp
     - sign-off's decks check alone on the reset mend's build, one more
       attempt on this top (810a065): no verdict after 4 h 50 min on one
       core at 33.9 GB, stopped
     - not timed
     - not timed
     - not timed
     - not routed again
     - not judged
     - 398,185
     - 13,938 synthesized
   * - `SRAM loads`_
     - qte_top_135
     - whole sign-off after the new stage that moves the far buffer of one
       SRAM output beside its pin (run at 4286c73): every check passed
       (30), the output at 6.1 fF on the router's extraction; then the
       release bars on the same layout (run at 9840a72): every check
       passed (31)
     - +0.481
     - 0
     - +0.061
     - 0 (sign-off routing)
     - 0 (sign-off)
     - 372,741
     - 14,137 synthesized
   * - `SRAM loads`_
     - qte_trial_135
     - release bars of the unchanged partition (make grade-release at
       4286c73): every check passed (30), release 2.0's survivors
     - +0.690
     - 0
     - +0.067
     - 0 (sign-off routing)
     - 0 (sign-off)
     - 193,098
     - 9,164 synthesized

Synthesis at RTL freeze (5e4f68e) gives 9,107 cells for the partition
(1,526 registers), 13,444 for the top's own logic (3,628 registers) and
41,233 for the flat sky130 reference (9,739 registers), as the sign-off
runs' size check and the reference build record.

.. _first synthesis: 2026-12-21-synth.rst
.. _first placement: 2026-12-21-place.rst
.. _partition to GDS: 2026-12-21-qte_trial-route.rst
.. _top to GDS: 2026-12-21-qte_top-route.rst
.. _sign-off: 2026-12-21-signoff.rst
.. _closure layouts: 2026-12-21-closure.rst
.. _release: 2026-12-21-release.rst
.. _ECO trials: 2026-12-21-eco.rst
.. _release 1.1: 2026-12-22-release-1.1.rst
.. _release 2.0: 2026-12-22-release-2.0.rst
.. _release 2.1: 2026-12-22-release-2.1.rst
.. _release 2.2: 2026-12-23-release-2.2.rst
.. _release 3.0: 2026-12-23-release-3.0.rst
.. _release 4.0: 2026-12-23-release-4.0.rst
.. _reset mend: 2026-12-24-reset-mend.rst
.. _ECO aim: 2026-12-24-eco-aim.rst
.. _ECO wiring: 2026-12-25-eco-wiring.rst
.. _release 2.0 mended: 2026-12-25-release-2.0-mended.rst
.. _SRAM loads: 2026-12-25-sram-loads.rst
.. _decks again: 2026-12-24-sp-decks.rst
.. _mended sign-offs: 2026-12-24-mended-signoffs.rst

The project's own checks on the frozen design are in `project checks`_.

.. _project checks: 2026-12-21-checks.rst

Layout pictures and short excerpts of the sign-off reports of release 2.2's
run are in ``2026-12-23-release-2.2/``, those of release 2.1's
run in ``2026-12-22-release-2.1/``, those of release 2.0's
run in ``2026-12-22-release-2.0/``, those of release 1.1's run in
``2026-12-22-release-1.1/``, those of release 1.0's run in
``2026-12-21-release/``, and those of the earlier sign-off in
``2026-12-21-layout/`` and ``2026-12-21-signoff/``.
``signoff.csv`` is written by ``signoff run --record`` and holds the main
figures that sign-off's record check compares later runs with.
