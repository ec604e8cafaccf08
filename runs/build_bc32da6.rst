Release 1.3 build of record: commit bc32da6
===========================================

The build of record of release 1.3 is one ``make signoff`` of commit
bc32da6 in a fresh clone beside the locked limits, at four threads a
tool, started at 08:43 UTC, in the build folder of the 1ea8538 build
(runs/build_1ea8538.rst). Every stage whose inputs' content had not
changed was taken from there by its stamp: the matcher to its views and
GDS, and the top through routing. The top's post-route stage and
everything after it ran in this build. Commit 097f12f changed only the
top's frozen exception pattern and signoff/pending, which no stage reads,
and the top's sign-off was run again on this build from a checkout of
it.

.. list-table::
   :header-rows: 1

   * - File
     - sha256 (first 16 digits)
   * - build/matcher/6_final.odb (equal to release 1.2's)
     - e473684c3e3161ab
   * - build/correlator/5_route.odb
     - 89ebe1bbcee26c62
   * - build/correlator/5_3_eco.odb (equal to the development run's)
     - 90781497ddc68775
   * - build/correlator/6_final.odb
     - 478cd2ef0e85dedd

Top layout
----------

The post-route stage ran two rounds in 8 minutes (runs/post_route_1_3.rst):

::

   clock net clknet_3_4_0_clk_bx_branch_input_clock: 470 um on met1 and met2, routed again from met3
   clock net clknet_3_6_0_clk_bx_branch_input_clock: 926 um on met1 and met2, routed again from met3
   clock sink u_lookup0/bank$_DFFE_PP_/CLK: 275 um from its leaf clknet_3_0_0_clk_bx_branch_input_clock, moved to clknet_2_2__leaf_clk_bx_branch_u_sram0_port1_clock at 31 um
   clock sink u_lookup1/bank$_DFFE_PP_/CLK: 728 um from its leaf clknet_3_6_0_clk_bx_branch_input_clock, moved to clknet_2_3__leaf_clk_bx_branch_u_sram1_port1_clock at 21 um
   clock sink u_events/west_event_data\[224\]$_DFFE_PP_/CLK: 263 um from its leaf clknet_leaf_8_clk_bx_branch_events_clock, moved to clknet_leaf_9_clk_bx_branch_events_clock at 20 um

   clock sinks moved          3
   clock nets raised          2
   slow-net buffers           8
   macro output buffers       6
   hold buffers               0
   antenna diodes             8
   antenna buffers            2
   rounds run: 2
   ss setup: worst slack 1.061 ns, total negative slack 0.000 ns
   ff hold: worst slack 0.084 ns, total negative slack 0.000 ns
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
     - pass, 501 s
   * - top sign-off in the build
     - SIGNOFF FAIL, 30 passed: frozen (the moved events flop was not matched by its exception pattern) and clocks (the two clock slew rows in signoff/pending had nothing failing under them); clock slew passed
   * - top sign-off from a checkout of 097f12f, build/signoff/correlator_final
     - SIGNOFF PASS, 32 checks, setup +1.024 ns at ss, hold +0.084 ns at ff, 84.56 mW (estimate, SRAM power); frozen passes with its 3 allowed changes; record passed
   * - top floorplan rules, hold buffers, tree-stage skew, diodes
     - pass: hold buffers 0.13% of cell area (21 cells, 210 um2), skew estimate 0.336 ns, 350 diodes
   * - top scan shift, all eight chains on the final netlist
     - pass; chain 7 has 117 flops with the ring node's new register
   * - flat timing at the corner extractions
     - pass at both corners (below)
   * - IR drop summed over both levels (``make ir-sum``, run by hand on this build)
     - 0.2420% on VPWR and 0.2406% on VGND (estimates)

The clock slew that failed in the 1ea8538 build now passes: sign-off's
clocks check passed 16 of 16 items at every corner.

Flat timing
-----------

From build/flat_timing/summary.txt of this build, at the corner
extractions (ss with maximum RC, ff with minimum RC):

::

   PASS unannotated nets: top 0, u_matcher0 0, u_matcher1 0, u_matcher2 0, u_matcher3 0 (1601 loadless drivers left out)
   PASS tap spread 51.6 ps (limit 100 ps)
   PASS insertion delay 3.762 ns at u_matcher1/u_window/range_word[354]$_DFF_P_/CLK (limit 6.0 ns)
   PASS skew 0.495 ns over 8530 sinks, 3.267 ns at u_sram3/u_macro/clk0 to 3.762 ns at u_matcher1/u_window/range_word[354]$_DFF_P_/CLK (limit 0.7 ns)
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
     - +2.334 (u_matcher2)
     - +0.522 (u_matcher2)
   * - a partition to the top, worst of four
     - +2.919 (u_matcher2)
     - +0.327 (u_matcher0)
   * - top only
     - +0.896
     - +0.105
   * - ring_clk and crossings
     - +9.400
     - +0.097

The partition budgets held in all four contexts at both corners.

Not run or not finished
-----------------------

The chamber mask ECO (``make synth-mask gds-mask``) stopped after its
fifth round with ``[ERROR FLW-0060] chamber mask ECO: the ECO's repairs did
not converge in five rounds``. Its held routing took released nets far round
the held wiring again (u_ring/u_config_bank/net1091 routed 2,827 um
against 559 um planned), and its third round reported::

   round 3: held pass on 52 nets, 9419 held, 0 router markers
   round 3: setup 1.023 ns, hold 0.093 ns, 11 nets over the antenna ratio, 62 touched pins over 0.675 ns of slew

On the top of 1ea8538 the same script stopped in its second round with
one router marker (runs/build_1ea8538.rst). So no ECO top exists for
release 1.3, and its sign-off, flat timing, own checks, release run and
``make handoff`` did not run. Each stands in signoff/pending.

``make signoff`` ended at 09:37 UTC with ``signoff: 16 passed, 11
failed``: the ECO layout, the nine ECO-top checks that it leaves without a
layout, and the top's sign-off in the build, whose two failures the run
from 097f12f above no longer has. The top's clock reports, IR sum and
four-state runs passed in it.

Release runs, from the checkout of 097f12f on this build (runs/release.rst)::

   signoff run signoff/matcher.toml --release --out build/signoff/matcher_release
   SIGNOFF PASS matcher: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   signoff run signoff/correlator.toml --release --out build/signoff/correlator_release
   SIGNOFF PASS correlator: 32 passed; not applicable: rebuilt, faults

