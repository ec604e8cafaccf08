Release 1.3: the top's post-route stage in bounded time
=======================================================

The post-route stage (flow/correlator/eco.tcl) mends what routing leaves
on the top: slow nets, slow macro outputs, hold and antennas, in rounds on
the extracted result of the round before. On the routed top of 9021857
(5_route.odb, sha256 89ebe1bbcee26c62, 0 router markers, 6 nets over the
antenna ratio) it did not end (runs/build_9021857.rst). Every run below
started from that same database, at four threads, so each difference in
outcome comes from the stage alone.

Cause
-----

Before release 1.3, each round destroyed the wires of the nets that its
edits changed, closed an incremental global route and ran a plain detailed
route with no iteration bound. The router's first iteration routes the
whole die again, not only the edited nets::

   ECO round 3: 6 nets routed again
   [INFO DRT-0199]   Number of violations = 1866.
   ...
   [INFO DRT-0195] Start 58th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 1.
   Viol/Layer        met2
   Short                1

So every round put new nets over the antenna ratio (6, 15 and 6 in rounds
1 to 3), and the third round's last short held on from iteration 35 to
past 55, over two hours. Two more faults of the stage showed up on the
way to the fix. The end of an incremental global route destroys the wires
of every net that it routes again round the edits, 111 nets in the first
round here, and a detailed route that holds those nets leaves them without
a wire and without a marker.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stage as run
     - Outcome
   * - build of 9021857
     - plain detailed route a round, no bound
     - rounds 1 and 2 clean (0 markers, 14 and 20 iterations), 15 then 6
       nets over the antenna ratio; round 3 at 1 short from iteration 35,
       still at iteration 55 after 2 h 20 min
   * - 482dd98
     - plain route capped at 24 iterations, nets under markers carried
     - rounds 1 and 2 as before; round 3 stopped at iteration 24 with 4
       shorts on 7 nets; round 4 found 14 nets over the antenna ratio;
       stopped in round 4, since the plain route does not settle
   * - 4ec34cb
     - every round held (only edited nets routed), incremental global route
     - 11 min, 0 markers, 0 nets over the ratio, but 120 signal nets
       without a wire; the flat run failed on them (``unannotated nets:
       top 120``)
   * - not committed
     - as 4ec34cb, with the nets that the incremental route left without a
       wire routed too
     - round 1 routed 141 nets (111 of them ripped by the global route);
       round 2 found 21 nets over the ratio; stopped
   * - 3bf9651
     - every round held, global route with the other nets held, no
       incremental route
     - held passes left 19, 11 and 10 markers in rounds 1 to 3 beside the
       slow-net buffers in the spine stations, the attempts on their nets
       and surroundings up to 44, and rounds 2 to 4 found 10, 12 and 16
       new nets over the ratio; stopped in round 4
   * - not committed
     - as 3bf9651, with every net within 5 um of an edited cell routed in
       the first pass
     - round 1: 227 nets routed, 14 markers left; stopped
   * - 441a647, development run
     - plain route, capped, for a round that adds buffers, on guides made
       with the other nets held; held route for a round of diodes alone
     - round 1 (14 buffers, 6 diodes, 30 nets): 0 markers, 2 nets over
       the ratio; round 2 (2 buffers, 1 diode, 5 nets): 0 and 0; round 3
       found nothing; 15 min in all
   * - 441a647, clean-checkout make signoff
     - as the development run
     - the same figures; flat timing passed; top sign-off failed on clock
       slew at tt, 217.82 ps against 150 ps (below)
   * - 1ea8538, clean-checkout make signoff
     - as 441a647, with clock nets of over 400 um on met1 and met2 routed
       again from met3 in round 1
     - four rounds, 17 min: rounds 1 to 3 plain (14, 3 and 2 buffers), 0
       markers each, round 4 held on 1 net (a diode), 0 markers; 0 nets
       over the ratio, 0 without a wire; top sign-off failed on clock slew
       at tt, 186.6 ps against 150 ps (runs/build_1ea8538.rst)
   * - bc32da6, clean-checkout make signoff (build of record)
     - as 1ea8538, with clock sinks over 200 um from their leaf's driver
       moved to a near leaf in round 1
     - two rounds, 8 min, 0 markers, 0 nets over the ratio; top sign-off
       passed (runs/build_bc32da6.rst)

The stage of 441a647 gives guides only to the edited nets, from a global
route with every other net held, so the others keep their own guides
instead of the ones an incremental route would rip up and redraw. The
detailed route after it still passes over the whole die, but on the same
guides it routed the first time, and it left 2 nets over the ratio where
the incremental route had left 15. Every detailed route is capped at 24
iterations, nets under leftover markers or without a wire go to the next
round, and the stage stops if any signal net is left without a wire.

Result
------

Development run of 441a647, stage reports and the flat run at the corner
extractions (ss with maximum RC, ff with minimum RC):

::

   slow-net buffers           8
   macro output buffers       6
   hold buffers               0
   antenna diodes             7
   antenna buffers            2
   rounds run: 2
   ss setup: worst slack 1.064 ns, total negative slack 0.000 ns
   ff hold: worst slack 0.082 ns, total negative slack 0.000 ns
   0 nets over the antenna ratio
   0 router markers
   0 signal nets without a wire

   PASS unannotated nets: top 0, u_matcher0 0, u_matcher1 0, u_matcher2 0, u_matcher3 0 (1601 loadless drivers left out)
   PASS flat timing (ss PASS, ff PASS)

A clean-checkout ``make signoff`` of 441a647 repeated this run to the
same figures (5_3_eco.odb sha256 c044d66ebab5d91a), and its flat timing
passed at both corners. Sign-off of that top failed one check::

   FAIL  clocks       14 of 16 items passed, 63 s
           fail slew/func/tt_025C_1v80: 217.82 ps (at most 150), u_lookup1/bank$_DFFE_PP_/CLK; 16 of 2231 pins over
           fail slew/shift/tt_025C_1v80: 217.82 ps (at most 150), u_lookup1/bank$_DFFE_PP_/CLK; 16 of 2231 pins over
   SIGNOFF FAIL correlator (not signed off): 31 passed; failed: clocks; not applicable: rebuilt, faults

Clock slew
----------

The 16 pins are the sinks of one leaf, clknet_3_6_0_clk_bx_branch_input_clock.
Its driver and 15 of its flops stand in the configuration bank near
(900, 770) um, the 16th, u_lookup1/bank, by its SRAM at (449, 484) um. The
route stage gave the leaf guides on met1 and met2 alone, and its wire was
the same in 5_route.odb and 6_final.odb: 518 um on met1 and 404 um on
met2 by its wire paths (the stage, which counts patches too, reads 926
um). Leaf clock nets of the top with the most met1 and met2 wire in that
database:

.. list-table::
   :header-rows: 1

   * - Net
     - met1 + met2 (um)
     - Sinks
   * - clknet_3_6_0_clk_bx_branch_input_clock
     - 922
     - 16
   * - clknet_3_4_0_clk_bx_branch_input_clock
     - 465
     - 13
   * - clknet_3_0_0_clk_bx_branch_input_clock
     - 366
     - 13
   * - clknet_leaf_8_clk_bx_branch_events_clock
     - 351
     - 10

The input tree has no leaf within half that distance of u_lookup1/bank, so
moving the sink to another leaf was no fix. Since 1ea8538 the first round
of the post-route stage destroys the wires of every clock net with more
than 400 um on met1 and met2 and gives them guides from a global route on
met3 to met5, with every other net held, before the round's own guides and
detailed route. Routed so alone in a trial session, the leaf came to 61 um
on met1, 109 um on met2, 449 um on met3 and 279 um on met4, with 0 markers.
No clock cell is added or moved, and the tree's frozen check still reads
the tree stage's database.

In the build of record of 1ea8538 this took the slew at u_lookup1/bank
from 217.82 ps to 186.6 ps, still over the limit, since the leaf still
spans the 450 um to that sink::

   FAIL  clocks       14 of 16 items passed, 83 s
           fail slew/func/tt_025C_1v80: 186.6 ps (at most 150), u_lookup1/bank$_DFFE_PP_/CLK; 16 of 2231 pins over

The remaining cause is the tree stage's clustering, which put the sink on
a leaf whose other sinks and driver stand in the configuration bank, and
no leaf of the input tree stands within half that distance of it. Since
bc32da6 the first round also moves each flop that stands over 200 um from
its leaf's driver to the nearest leaf under half as far: of its own tree,
or, for a flop not behind a clock gate, of any ungated tree from the same
clock pin. On this top it moves three flops, which the top's frozen check
lists under except:

::

   clock sink u_lookup0/bank$_DFFE_PP_/CLK: 275 um from its leaf clknet_3_0_0_clk_bx_branch_input_clock, moved to clknet_2_2__leaf_clk_bx_branch_u_sram0_port1_clock at 31 um
   clock sink u_lookup1/bank$_DFFE_PP_/CLK: 728 um from its leaf clknet_3_6_0_clk_bx_branch_input_clock, moved to clknet_2_3__leaf_clk_bx_branch_u_sram1_port1_clock at 21 um
   clock sink u_events/west_event_data\[224\]$_DFFE_PP_/CLK: 263 um from its leaf clknet_leaf_8_clk_bx_branch_events_clock, moved to clknet_leaf_9_clk_bx_branch_events_clock at 20 um

In the build of record of bc32da6 the post-route stage then ran two
rounds in 8 minutes, to 0 markers, 0 nets over the antenna ratio and 0
without a wire, and sign-off's clocks check passed 16 of 16 items. With
the frozen exception pattern of 097f12f, sign-off of the top passed
(runs/build_bc32da6.rst). The flat skew over the 8,530 sinks came to 0.495
ns, against 0.481 ns in the build of 1ea8538.

.. list-table::
   :header-rows: 1

   * - Build
     - Clock slew at tt, worst (ns)
     - Flat skew (ns)
     - Top sign-off
   * - 441a647
     - 0.218 (u_lookup1/bank)
     - 0.500
     - FAIL, clocks
   * - 1ea8538
     - 0.187 (u_lookup1/bank)
     - 0.481
     - FAIL, clocks
   * - bc32da6
     - under 0.150
     - 0.495
     - PASS (from 097f12f)

