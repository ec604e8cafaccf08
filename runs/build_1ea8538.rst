Release 1.3 build: commit 1ea8538
=================================

This build, which the build of bc32da6 (runs/build_bc32da6.rst) followed
as the build of record, is one ``make signoff`` of commit 1ea8538 in a fresh clone beside the locked limits, at four threads
a tool, started at 07:44 UTC. Its build folder held the stages of the
clean-checkout build of 9021857 (runs/build_9021857.rst), and every stage
whose inputs' content had not changed was taken from there by its stamp:
the matcher to its views and GDS, and the top through routing. The top's
post-route stage and everything after it ran in this build.

.. list-table::
   :header-rows: 1

   * - File
     - sha256 (first 16 digits)
   * - build/matcher/6_final.odb (equal to release 1.2's)
     - e473684c3e3161ab
   * - build/correlator/1_synth.v
     - ce312bd4e8f494be
   * - build/correlator/4_cts.odb
     - d6959c131a671658
   * - build/correlator/5_route.odb
     - 89ebe1bbcee26c62
   * - build/correlator/5_3_eco.odb
     - 7e496eedb757f0cd
   * - build/correlator/6_final.odb
     - 7a0d31fcb87f338d

``make signoff`` ended at 08:33 UTC with ``signoff: 16 passed, 11
failed``. The failures are the top's sign-off (clock slew, below), the
chamber mask ECO's layout and the nine ECO-top checks that it leaves
without a layout.

Top layout
----------

The post-route stage ran four rounds in 17 minutes
(runs/post_route_1_3.rst):

::

   clock net clknet_3_4_0_clk_bx_branch_input_clock: 470 um on met1 and met2, routed again from met3
   clock net clknet_3_6_0_clk_bx_branch_input_clock: 926 um on met1 and met2, routed again from met3
   ECO round 1: plain route for 14 new buffers and 2 raised clock nets, 0 router markers
   ECO round 2: plain route for 3 new buffers and 0 raised clock nets, 0 router markers
   ECO round 3: plain route for 2 new buffers and 0 raised clock nets, 0 router markers
   ECO round 4: held pass on 1 nets, 9389 held, 0 router markers
   ECO round 5: 0 nets over the antenna ratio

   clock nets raised          2
   slow-net buffers          10
   macro output buffers       6
   hold buffers               0
   antenna diodes            10
   antenna buffers            3
   ss setup: worst slack 1.045 ns, total negative slack 0.000 ns
   ff hold: worst slack 0.086 ns, total negative slack 0.000 ns
   0 nets over the antenna ratio
   0 router markers
   0 signal nets without a wire

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - matcher sign-off
     - SIGNOFF PASS, 29 checks, setup +1.541 ns at ss, hold +0.050 ns at ff, 9.31 mW; record passed
   * - matcher floorplan rules, scan shift, hold buffers
     - pass
   * - top layout (post-route stage, final stage, GDS)
     - pass, 1,031 s
   * - top sign-off
     - SIGNOFF FAIL, 30 passed: clocks failed (clock slew at tt 186.6 ps against 150 ps at u_lookup1/bank CLK, 16 of 2,231 pins, one leaf); mutants stopped with an error (below); record passed; setup +1.010 ns at ss, hold +0.086 ns at ff, 84.61 mW (estimate, SRAM power)
   * - top sign-off run again, build/signoff/correlator_rerun
     - clocks failed as above, mutants passed (2 of 2)
   * - top floorplan rules, hold buffers, tree-stage skew, diodes
     - pass: hold buffers 0.13% of cell area (21 cells, 210 um2), skew estimate 0.336 ns, 352 diodes
   * - top scan shift, all eight chains on the final netlist
     - pass; chain 7 has 117 flops with the ring node's new register
   * - flat timing at the corner extractions (ss max RC, ff min RC)
     - pass at both corners (below)

The first sign-off run stopped its mutant check with ``error run: the
bench did not start: prlimit: failed to execute .../mutants/bench0/test=pairing.sh:
Text file busy``, an error of the run's own start of the bench script and
not a mutant result. The run again in its own folder passed that check.

Flat timing
-----------

From build/flat_timing/summary.txt of this build:

::

   PASS top SPEF corners: ss above ff at both levels
   PASS unannotated nets: top 0, u_matcher0 0, u_matcher1 0, u_matcher2 0, u_matcher3 0 (1601 loadless drivers left out)
   PASS tap spread 50.9 ps (limit 100 ps)
   PASS insertion delay 3.763 ns at u_matcher0/u_window/range_word[354]$_DFF_P_/CLK (limit 6.0 ns)
   PASS skew 0.481 ns over 8530 sinks, 3.281 ns at u_sram3/u_macro/clk0 to 3.763 ns at u_matcher0/u_window/range_word[354]$_DFF_P_/CLK (limit 0.7 ns)
   PASS flat timing (ss PASS, ff PASS)

.. list-table::
   :header-rows: 1

   * - Group
     - Setup WNS at ss (ns)
     - Hold WNS at ff (ns)
   * - inside each partition
     - +1.541
     - +0.053
   * - top to a partition, worst of four
     - +2.327 (u_matcher2)
     - +0.522 (u_matcher2)
   * - a partition to the top, worst of four
     - +2.922 (u_matcher2)
     - +0.326 (u_matcher0)
   * - top only
     - +0.891
     - +0.105
   * - ring_clk and crossings
     - +9.017
     - +0.097

The partition budgets held in all four contexts at both corners.

Not run or not finished
-----------------------

The chamber mask ECO on this top (``make synth-mask gds-mask``) stopped in
its second round. Its first round placed the 39 cells of the change in
free sites, routed them held and added repeaters by its net plan and
round; the second round's held passes and cleanup left one marker::

   round 2: cleanup pass after attempt 2, 1 router markers
   [ERROR FLW-0060] chamber mask ECO: 1 router markers after the cleanup passes of round 2 (see build/correlator_mask/reports/eco_drc_2_cleanup2.rpt)

   violation type: Short
   	srcs: net:access_write_data\[9\] net:u_events/net1645
   	bbox = (867.2600, 782.4400) - (867.4000, 782.5800) on Layer met1

Its held routing also took several released nets far round the held
wiring (u_ring/result_data[8] routed 3,296 um against 195 um planned), as
a trial of the same script on the top of 441a647 did, where it ran five
rounds before it was stopped. So the ECO top, its sign-off, flat timing
and own checks, ``--release`` at every level and ``make handoff`` did not
run in this build. Each stands in signoff/pending.

