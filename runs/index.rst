Runs
====

One row per run that decided something. Slacks are at ss for setup and at
ff for hold, with 5% OCV and the specification's uncertainty; before the
clock tree they use ideal clocks and placement parasitics. Area is standard
cell area without taps and macros. The commit is the one whose files the
run read.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Commit
     - Record
   * - testbenches and mutants
     - both
     - RTL
     -
     -
     -
     -
     -
     -
     -
     - eb74611
     - bench_mutants.rst
   * - matcher depth sweep
     - matcher
     - synthesis
     -
     -
     -
     -
     -
     - 4,054 / 5,420 / 7,013
     - 40,266 / 52,166 / 66,217
     - a9ec739
     - matcher_depth.rst
   * - matcher place, depth 7
     - matcher
     - placement
     - +1.917
     - 0
     - +0.059
     - not run
     - not run
     - 8,034
     - 83,212
     - a9ec739
     - matcher_place_depth7.rst
   * - matcher place, depth 9
     - matcher
     - placement
     - +1.884
     - 0
     - +0.056
     - not run
     - not run
     - 9,982
     - 103,928
     - 67cb82e
     - matcher_place_depth9.rst
   * - correlator place, plan-sized matcher
     - correlator
     - placement
     - -2.161
     - -253.4
     - +0.119
     - not run
     - not run
     - 6,152
     - 120,893
     - a9ec739 (flow files not yet committed)
     - correlator_place.rst
   * - correlator place, real matcher views
     - correlator
     - placement
     - +1.437
     - 0
     - +0.052
     - not run
     - not run
     - 6,296
     - 121,243
     - 3db3865
     - correlator_place.rst
   * - correlator place and global route, 345 um input region
     - correlator
     - global route
     - +1.080
     - 0
     - -0.443
     - 0
     - not run
     - 6,319
     - 125,320
     - 30f8396
     - correlator_place.rst
   * - correlator H-tree, first build
     - correlator
     - clock tree (not routed)
     - +0.024
     - 0
     - -0.182
     - not run
     - not run
     -
     -
     - 3db3865 and the scripts of this record
     - correlator_htree.rst
   * - matcher route and sign-off
     - matcher
     - GDS, sign-off
     - +0.765
     - 0
     - +0.047
     - 0
     - 0
     - 10,457
     - 106,511
     - 136a435
     - matcher_signoff.rst
   * - matcher clock tree at the pin, repair at global route, sign-off
     - matcher
     - GDS, sign-off (PASS)
     - +1.413
     - 0
     - +0.050
     - 0
     - 0
     - 10,313
     - 104,445
     - 6d32737 and the flow files of this record
     - matcher_clock_tree.rst
   * - correlator first routed build, density 0.6
     - correlator
     - detailed route, stopped
     -
     -
     -
     - 0
     - 385 after 11 iterations
     - 6,322
     - 125,414
     - 6d32737
     - correlator_route.rst
   * - correlator second routed build, density 0.45
     - correlator
     - GDS, sign-off (FAIL)
     - +1.611
     - 0
     - +0.067
     - 0
     - 0
     - 6,387
     - 125,923
     - f8eb30f
     - correlator_route.rst
   * - correlator third routed build, names and 50% margin
     - correlator
     - GDS, sign-off (FAIL)
     - +1.514
     - 0
     - -0.031 (flow), met at sign-off
     - 0
     - 0
     - 11,151
     - 158,992
     - e1db737
     - correlator_route.rst
   * - correlator ECO, third run
     - correlator
     - GDS, sign-off (FAIL: clocks; 1 antenna net, 1 slew)
     - +1.590
     - 0
     - +0.054
     - 0
     - 0
     -
     -
     - working copy of f0c0d3f
     - correlator_eco.rst
   * - correlator ECO, fifth run (build of record at f0c0d3f)
     - correlator
     - GDS, SIGNOFF PASS
     - +1.546
     - 0
     - +0.062
     - 0
     - 0
     - 11,265
     - 160,167
     - f0c0d3f (sign-off at dce776a)
     - correlator_eco.rst
   * - matcher, input minimum -0.1 ns (build of record at 49e7996)
     - matcher
     - GDS, SIGNOFF PASS
     - +1.541
     - 0
     - +0.050
     - 0
     - 0
     - 10,388
     - 105,340
     - 16e8fe9 (unchanged at 49e7996)
     - build_of_record_49e7996.rst, partition_input_hold.rst
   * - correlator, ECO stopped in round 4 (two clean builds)
     - correlator
     - ECO (stopped)
     -
     -
     -
     - 0
     -
     -
     -
     - 16e8fe9
     - build_of_record_49e7996.rst
   * - correlator, build of record at 49e7996
     - correlator
     - GDS, sign-off (FAIL: electrical, 58 slews)
     - +1.405
     - 0
     - +0.067
     - 0
     - 0
     - 11,211
     - 160,159
     - 49e7996
     - build_of_record_49e7996.rst
   * - correlator ECO stage on the 49e7996 route database, clkbuf_8 at clock pins
     - correlator
     - ECO stage (5 pins over the slew limit)
     - +1.513
     - 0
     - +0.045
     - 0
     - 0
     - 
     - 
     - 0da2c3d
     - correlator_eco.rst
   * - correlator ECO stage on the 49e7996 route database, scan wire diodes and segment splits
     - correlator
     - ECO stage (0 pins over the slew limit)
     - +1.605
     - 0
     - +0.003
     - 0
     - 0
     - 
     - 
     - 961133c
     - correlator_eco.rst
   * - matcher, build of record (release 1.0)
     - matcher
     - GDS, SIGNOFF PASS
     - +1.541
     - 0
     - +0.050
     - 0
     - 0
     - 10,388
     - 105,340
     - f67bcd5
     - build_of_record_1_0.rst
   * - correlator, build of record (release 1.0)
     - correlator
     - GDS, SIGNOFF PASS
     - +1.501
     - 0
     - +0.053
     - 0
     - 0
     - 11,471
     - 160,847
     - f67bcd5
     - build_of_record_1_0.rst
   * - matcher, release run
     - matcher
     - SIGNOFF PASS with --release
     - +1.541
     - 0
     - +0.050
     - 0
     - 0
     - 10,388
     - 105,340
     - f67bcd5
     - release.rst
   * - correlator, release run
     - correlator
     - SIGNOFF PASS with --release
     - +1.501
     - 0
     - +0.053
     - 0
     - 0
     - 11,471
     - 160,847
     - f67bcd5
     - release.rst
   * - chamber mask ECO on the 1.0 build of record's top (release 1.1)
     - correlator_mask
     - ECO routed, four rounds
     - +1.549
     - 0
     - +0.054
     - 0
     - 0
     - 11,523
     - 161,303
     - de35d8e
     - correlator_mask_eco.rst
   * - chamber mask ECO, first sign-off run
     - correlator_mask
     - SIGNOFF FAIL: goals (nets routed again 731, at most 200)
     - +1.505
     - 0
     - +0.055
     - 0
     - 0
     - 11,523
     - 161,303
     - de35d8e
     - correlator_mask_eco.rst
   * - matcher, build of record (release 1.1)
     - matcher
     - GDS, SIGNOFF PASS
     - +1.541
     - 0
     - +0.050
     - 0
     - 0
     - 10,388
     - 105,340
     - de35d8e
     - build_of_record.rst
   * - correlator, build of record (release 1.1)
     - correlator
     - GDS, SIGNOFF PASS
     - +1.501
     - 0
     - +0.053
     - 0
     - 0
     - 11,471
     - 160,847
     - de35d8e
     - build_of_record.rst
   * - chamber mask ECO, build of record (release 1.1)
     - correlator_mask
     - GDS, SIGNOFF OPEN (goals: nets routed again 731, at most 200)
     - +1.505
     - 0
     - +0.055
     - 0
     - 0
     - 11,523
     - 161,303
     - de35d8e
     - build_of_record.rst
   * - chamber mask ECO, release run
     - correlator_mask
     - SIGNOFF FAIL with --release (goals)
     - +1.505
     - 0
     - +0.055
     - 0
     - 0
     - 11,523
     - 161,303
     - de35d8e
     - release.rst
   * - correlator route stage with its own antenna repair, on release 1.0's 4_cts.odb
     - correlator
     - detailed route, stopped on 5 antenna nets
     - +1.563 (extracted)
     - 0
     - +0.054 (extracted)
     - 0
     - 0
     -
     -
     - 63664c1
     - correlator_route_antennas.rst
   * - correlator route stage with its own antenna repair, 30% margin on the global route
     - correlator
     - detailed route, stopped on 3 antenna nets
     - +1.550 (extracted)
     - 0
     - +0.041 (extracted)
     - 0
     - 0
     -
     -
     - b9c032b
     - correlator_route_antennas.rst
   * - correlator release 1.2 tree stage, west arm, tree estimate 0.387 ns
     - correlator
     - clock tree
     - +1.460
     - 0
     - +0.051
     -
     -
     -
     -
     - abd1724
     - clock_tree_1_2.rst
   * - correlator release 1.2 development run, place to GDS, flat skew 0.633 ns, 306 diodes
     - correlator
     - GDS, sign-off (fails only record, levels and lvs, which need the matcher's own run and new recorded figures)
     - +1.051
     - 0
     - +0.035
     - 0
     - 0
     -
     - 165,250
     - 033bd28
     - closure_1_2.rst
   * - chamber mask ECO on the release 1.2 top, first run that converged
     - correlator_mask
     - GDS, frozen check (cells_added 45, nets_rerouted 182)
     - +0.972 (ECO's own)
     - 0
     - +0.065 (ECO's own)
     - 0
     - 0
     -
     -
     - 90b05ba
     - correlator_mask_eco.rst
   * - clean-checkout make signoff of 6332909 (release 1.2 top and matcher; ECO stopped)
     - both
     - GDS, sign-off; top SIGNOFF PASS with --release after the record run; ECO layout failed
     - +1.051
     - 0
     - +0.035
     - 0
     - 0
     -
     - 165,251
     - 6332909
     - build_6332909.rst
   * - chamber mask ECO on the release 1.2 top, third attempt, long nets planned before routing (development worktree, second build of the same commit)
     - correlator_mask
     - GDS, frozen and goals (cells_added 63, nets_rerouted 190)
     - +0.988 (ECO's own)
     - 0
     - +0.070 (ECO's own)
     - 0
     - 0
     -
     -
     - 288eefe
     - correlator_mask_eco.rst
   * - build of record of release 1.2, clean-checkout make signoff of 288eefe, 27 passed, 0 failed; --release passes on matcher, top and ECO top
     - both
     - GDS, sign-off, release runs, hand-off
     - +1.043 (ECO top)
     - 0
     - +0.035
     - 0
     - 0
     - 41,171
     - 165,940
     - 288eefe
     - build_288eefe.rst
   * - ring node bench and four-state tests, before and after the mend (ECO bench, run mask_reset; four-state RTL in both reset orders)
     - correlator_mask
     - RTL
     -
     -
     -
     -
     -
     -
     -
     - 0538941
     - ring_node_resets.rst
   * - matcher views at the corner extractions against the nominal rules, on release 1.2's matcher database
     - matcher
     - views
     -
     -
     -
     -
     -
     -
     -
     - 9021857
     - extraction_corners.rst
   * - release 1.3 build, development run and clean-checkout make signoff of 9021857, side by side; matcher SIGNOFF PASS, top post-route round 3 not converging
     - both
     - top post-route stage, round 3 of detailed routing at 1 marker
     - +1.070
     - 0
     - +0.086
     - 0
     - 1
     - 7,434 (top, placed)
     - 140,141 (top, placed)
     - 9021857
     - build_9021857.rst
   * - top post-route stage, plain detailed route capped at 24 iterations, from the routed top of 9021857
     - correlator
     - post-route round 4, stopped: round 3 left 4 markers, round 4 found 14 nets over the antenna ratio
     - +1.070
     - 0
     - +0.086
     - 0
     - 4
     -
     -
     - 482dd98
     - post_route_1_3.rst
   * - top post-route stage, every round held, incremental global route
     - correlator
     - flat timing, failed: 120 signal nets without a wire
     - +1.251
     - 0
     - +0.033
     - 0
     - 0
     -
     -
     - 4ec34cb
     - post_route_1_3.rst
   * - top post-route stage, every round held, no incremental global route
     - correlator
     - post-route round 4, stopped: 16 nets over the antenna ratio, 18 markers
     -
     -
     -
     - 0
     - 18
     -
     -
     - 3bf9651
     - post_route_1_3.rst
   * - top post-route stage, plain route for rounds that add buffers, development run and clean-checkout make signoff
     - correlator
     - sign-off of the top: FAIL on clock slew at tt, 217.82 ps against 150 ps on one leaf
     - +1.023
     - 0
     - +0.083
     - 0
     - 0
     -
     - 165,060 (top, final)
     - 441a647
     - post_route_1_3.rst
   * - release 1.3 build of record, clean-checkout make signoff; matcher SIGNOFF PASS, flat timing and own checks on the top pass, top sign-off fails on clock slew at tt
     - both
     - top sign-off (SIGNOFF FAIL, clocks: 186.6 ps against 150 ps on one leaf)
     - +1.010
     - 0
     - +0.086
     - 0
     - 0
     - 9,001 (top, placed); 41,066 all levels
     - 165,112 (top, final)
     - 1ea8538
     - build_1ea8538.rst
   * - release 1.3 build, clean-checkout make signoff; matcher and top SIGNOFF PASS, flat timing and own checks on the top pass, chamber mask ECO stops
     - both
     - top sign-off (SIGNOFF PASS, 32 checks, from 097f12f); ECO layout stops: repairs do not converge in five rounds
     - +1.024
     - 0
     - +0.084
     - 0
     - 0
     - 8,996 (top, placed); 41,066 all levels
     - 165,062 (top, final)
     - bc32da6
     - build_bc32da6.rst
   * - chamber mask ECO on the bc32da6 top, held routing that keeps released nets' guides, diodes only (not committed)
     - correlator_mask
     - ECO round 6, stopped: 1 net over the antenna ratio after five rounds
     - +1.057
     - 0
     - +0.085
     - 21 (held global route, round 1)
     - 0
     -
     -
     - 1625a1b
     - correlator_mask_eco_1_3.rst
   * - chamber mask ECO, development run, a route from met2 up at a pin that already has a diode
     - correlator_mask
     - ECO round 4, stopped by hand: 3 router markers
     - +1.057
     - 0
     - +0.085
     -
     - 3
     -
     -
     - 1625a1b
     - correlator_mask_eco_1_3.rst
   * - chamber mask ECO, development run, a buf_8 at a pin that already has a diode
     - correlator_mask
     - ECO complete in three rounds; sign-off goals: nets_rerouted 283 against 200
     - +1.057
     - 0
     - +0.085
     -
     - 0
     - 75 added
     -
     - 5d5f011
     - correlator_mask_eco_1_3.rst
   * - clean-checkout make signoff of 1625a1b; matcher and top SIGNOFF PASS, ECO stopped by hand
     - both
     - signoff: 17 passed, 10 failed (the ECO layout and its nine checks)
     - +1.024
     - 0
     - +0.084
     - 0
     - 0
     - 41,066 all levels
     - 165,062 (top, final)
     - 1625a1b
     - build_7f6a836.rst
   * - release 1.3 build of record, clean-checkout make signoff; matcher and top SIGNOFF PASS, ECO top SIGNOFF OPEN on its rerouted-net goal, every own check passes
     - both
     - signoff: 27 passed, 0 failed; ECO top --release FAIL on nets_rerouted 283 (at most 200)
     - +1.021
     - 0
     - +0.084
     - 0
     - 0
     - 9,071 (ECO top, placed); 41,133 all levels
     - 165,756 (ECO top, final)
     - 7f6a836
     - build_7f6a836.rst
   * - top route and post-route stages with the partitions' stated pin-layer metal in the antenna repair; make antenna-levels passes (fails 5 pieces on the 6fc568c top)
     - correlator
     - GDS; 0 nets over the antenna ratio, 360 + 7 diodes
     - +1.080
     - 0
     - +0.054
     - 0
     - 0
     - 9,007 (top, placed)
     - 165,017 (top, final)
     - 86a6a33
     - antenna_levels.rst
   * - build of record of e368114, fresh-clone make signoff; matcher and top SIGNOFF PASS, ECO top SIGNOFF OPEN on its rerouted-net goal, every own check passes, the antenna ratios across the partition pins among them
     - both
     - signoff: 29 passed, 0 failed; nets_rerouted 234 (at most 200)
     - +1.033
     - 0
     - +0.057
     - 0
     - 0
     - 9,082 (ECO top, placed); 41,133 all levels
     - 165,671 (ECO top, final)
     - e368114
     - build_e368114.rst
