Chamber mask ECO
================

On the release 1.2 top
----------------------

Third attempt: long nets planned before routing (converged)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The script of commit 4b20cc3 plans the ECO's long nets at placement,
before the first held pass. Each MASK flop drives only a buf_8 beside it
(eco_mask_far_k) and its scan link. Every new net whose pins span more
than 150 um, and every touched or released net of the start estimated
over 0.675 ns, gets repeaters at most 200 um apart on the line to each
group of far loads, and a buffer beside a slow driver. Repeaters are
buf_4, buf_8 or buf_12, sized for 0.5 ns from the slow Liberty tables at
0.2 fF/um and 0.893 ohm/um, with a detour factor of 1.6 on the spanning
tree's length: the 90th percentile of routed over spanning-tree length
for the 113 nets over 150 um in round 1 of the run at commit 85d3569
(mean 1.34). The estimated slew of every touched pin is checked against
0.675 ns before routing (plan_estimate.tcl; its bad cases in
tests/cases/eco_plan_estimate.tcl fail as they must). The read and
cathode valid gates are of size 2.

Figures from the build of record at 288eefe (runs/build_288eefe.rst);
a second build of the same commit in the development worktree gave the
same reports and databases byte for byte:

::

   net plan: 24 repeaters added, 189 touched nets, worst estimate 0.578 ns, 0 pins over 0.675 ns
   round 1: held pass on 189 nets, 9320 held, 0 router markers
   round 1: setup 0.988 ns, hold 0.070 ns, 7 nets over the antenna ratio, 0 touched pins over 0.675 ns of slew
   round 2: held pass on 8 nets, 9501 held, 0 router markers
   round 3: held pass on 2 nets, 9507 held, 0 router markers
   round 4: held pass on 2 nets, 9507 held, 0 router markers
   round 5: held pass on 1 nets, 9508 held, 0 router markers
   round 5: setup 0.988 ns, hold 0.070 ns, 0 nets over the antenna ratio, 0 touched pins over 0.675 ns of slew
   77 cells added, 170 fillers taken out under them
   190 nets routed again, and 89 nets released from holding
   24 repeaters planned before routing, 0 slew buffers added after routing
   3662 filler stretches passed over by the site check: 1897 for wiring, 705 for obstructions, 808 for access

Long nets, planned against routed (reports/eco_plan_routed.txt, 130
nets; routed over planned length 0.74 on average, 11 over 1):

.. list-table::
   :header-rows: 1

   * - Net
     - Planned (um)
     - Routed (um)
     - Slew routed, ss (ns)
   * - eco_mask_far_0_net (MASK bit 0, 3 + 1 repeaters)
     - 820
     - 530
     - 0.285
   * - eco_mask_far_1_net (bit 1, 3 + 1 repeaters)
     - 880
     - 739
     - 0.393
   * - eco_mask_far_2_net (bit 2, 2 + 2 + 1 repeaters)
     - 950
     - 728
     - 0.405
   * - eco_mask_far_3_net (bit 3, 4 + 1 repeaters)
     - 865
     - 608
     - 0.332
   * - eco_mask_plan_4_net (read select, 12 loads)
     - 984
     - 614
     - 0.376
   * - u_events/net1989 (released start net)
     - 852
     - 1,323
     - 0.641
   * - net1241 (released start net)
     - 942
     - 1,361
     - 0.527
   * - u_events/net1598 (released start net)
     - 806
     - 978
     - 0.558

The released start nets keep the start's routing topology around the
held wiring, so they route longer than planned; the worst sits 34 ps under
the script's 0.675 ns. Three repeaters (eco_mask_plan_4, 11 and 22) stand
195 to 212 um from their point on the line, since the site check found
no clear stretch nearer. Both are listed as weaknesses (README, Status).

Clock leaf: clknet_1_1 of the bank's gated clock, 8 sinks; latest clock
at the leaf's start sinks 3.302 ns before, 3.351 ns after (+49.9 ps,
61.5 ps allowed for); the new flops at 3.341, 3.338, 3.344 and 3.350 ns,
inside the start's flat window of 3.028 to 3.661 ns. No clock buffer was
added. The MASK flops sit in chain 4 after active_bank[0] (reports/scan_insert.txt).

Frozen figures (sign-off of the build of record): 7 of 7 items pass,
cells_added 63 (goal 120), cells_removed 0, cells_moved 0, cells_resized
0, nets_rerouted 190 (goal 200). Electrical 19 of 19 and clocks 16 of 16
pass; SIGNOFF PASS with 32 checks, setup +1.043 ns, hold +0.035 ns.

What failed on the way in this attempt, in development runs before
commit 4b20cc3 on the clean-checkout build folder of 6332909: run 1 found no
stretch for a repeater; runs 2 and 3 released 110 and 98 nets (209 nets
routed in round 1), so the blocker cost rose; run 4 left 2 router shorts
at sites that failed the rules, so the rule cost rose from 40 to 200 um;
run 5 stopped at its estimate (phase_error, 0.715 ns, a slow short net
from an sdfxtp_1), so short nets with slow drivers are planned too; runs
6 and 7 left a marker at u_sram2's edge on a net released by a
repeater, so a marker now has its surroundings routed again; run 7 kept
an and2b_1 of the read path at 0.78 to 0.93 ns for three rounds, so the
gates went to size 2. Run 8 converged as above.

Earlier attempts on this start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 runs the ECO again on its own routed top, which is the frozen
start now (plan, Release 1.2). The figures here are from the development
run of ``make gds-mask`` on that top at commit 90b05ba (build folder of the
top's run at 033bd28, four threads) and from sign-off's frozen check on its
result. Everything the script takes from the start was found by query on
that database.

Clock leaf (design review E1 and R5). The start's flat clk_bx window at ss
is 3.028 to 3.661 ns (make flat-timing on the start). Both leaves of the
configuration bank's gated clock qualified:

::

    clknet_1_1__leaf_u_ring/u_config_bank/bank_clock: 8 sinks, driven by sky130_fd_sc_hd__clkbuf_16,
        61.5 ps later with the new pins, worst sink slack 0.156 ns, clock 3.299 to 3.302 ns, inside the window
    clknet_1_0__leaf_u_ring/u_config_bank/bank_clock: 12 sinks, driven by sky130_fd_sc_hd__clkbuf_16,
        61.5 ps later with the new pins, worst sink slack 0.148 ns, clock 3.295 to 3.296 ns, inside the window
    latest clock arrival at the leaf's start sinks, ss: 3.302 ns before, 3.336 ns after (+34.2 ps, 61.5 ps allowed for)
    clock arrival at the new flops, ss: 3.329, 3.331, 3.327, 3.323 ns, flat window of the start 3.028 to 3.661 ns

The first was taken, and no clock buffer was added. The MASK flops went
into chain 4 after u_ring/u_config_bank/active_bank[0], the flop of that
chain nearest the leaf on this start.

Cells and places. 39 planned cells and, from the repair rounds, slew
buffers and diodes: 67 cells by the script's count (diodes included), 45
by sign-off's, on whole fillers (126 taken out, none cut or added). The
site check passed over 4,379 filler stretches (2,156 for other nets'
wiring over the pins, 1,170 for obstructions, 1,053 for access), and the
wiring of 101 nets over the chosen sites was released from holding.

Rounds. Every net that the ECO does not touch stays held while the
touched nets are routed:

::

    round 1: held pass on 152 nets, 9333 held, 0 router markers
    round 1: setup 0.988 ns, hold 0.065 ns, 10 nets over the antenna ratio, 38 touched pins over 0.675 ns of slew
    round 2: held pass on 44 nets, 9447 held, 0 router markers
    round 2: setup 0.984 ns, hold 0.065 ns, 6 nets over the antenna ratio, 0 touched pins over 0.675 ns of slew
    round 3: held pass on 12 nets, 9479 held, 0 router markers
    round 3: setup 0.972 ns, hold 0.065 ns, 1 nets over the antenna ratio, 0 touched pins over 0.675 ns of slew
    round 4: held pass on 3 nets, 9488 held, 0 router markers
    round 4: setup 0.972 ns, hold 0.065 ns, 0 nets over the antenna ratio, 0 touched pins over 0.675 ns of slew

Frozen figures (signoff run signoff/correlator_mask.toml --only frozen):
7 of 7 items pass, cells_added 45 (goal 120), cells_removed 0,
cells_moved 0, cells_resized 0, nets_rerouted 182 (goal 200).

Timing through the touched pins (reports/eco_timing.txt) stays positive;
the result registers lose setup (result_data[11] from 7.077 to 5.706 ns),
and their hold slack lies between 0.455 and 0.550 ns after the change
(0.376 to 0.787 ns before).

What failed on this start. The first run stopped at its query: the walk of
eight logic levels from the bank gate's enable no longer reached phase_b,
which sits in the input region's west mouth now and reaches the gate
through buffers; the walk now passes through buffers. The second run did
not converge: the result muxes stood 220 um from their result registers,
placed by the centroid of every pin they touch, drove them at up to
1.0 ns of slew, and the held routing left a marker at an SRAM edge that
the cleanup pass could not clear. A gate whose output feeds one register
now goes beside that register, and each net counts once in a cell's
target. That is the run above, at commit 90b05ba.

Sign-off of that run (signoff run signoff/correlator_mask.toml on the
development build) then failed two checks of its own besides the goal
row, which it asked to remove since nets_rerouted was met:

::

    FAIL  electrical   11 of 19 items passed
          fail slew/func/ss_100C_1v60: 5 pins over; worst u_ring/u_config_bank/_497_/A 2.727 ns (at most 0.75)
          fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_ring/u_config_bank/wire1089/X 514 fF (at most 495.3)
    FAIL  clocks       14 of 16 items passed
          fail slew/func/tt_025C_1v80: 152.72 ps (at most 150), u_lookup1/bank$_DFFE_PP_/CLK

The slow pins sat on nets that the ECO had released from holding, which
its repair rounds did not look at, and the clock pin on a leaf of the
input region's tree whose wiring had been released and was routed again
round the held nets. Two changes followed: the released nets count as
touched, so their slow inputs are repaired, and a site with clock wiring
over its pins is never taken. With them the ECO did not converge in five
rounds: three inputs on MASK bit 1's net (chamber_mask[1]) stayed at 0.77
to 0.93 ns, each new slew buffer slow again in the next round. Placing the
slew buffer as a buf_8 beside the net's driver instead of at the slow
inputs' centroid (commit 85d3569) did not change that: the buffer goes to
the nearest filler stretch with clear pin access, up to 90 um away, and
the held routing still takes the wire round the held nets. This is open
(signoff/pending, mask_layout). The next attempt should drive each MASK
bit from one strong buffer beside its flop, so that the flop's own net
stays short, before any routing.

The clean-checkout build of commit 6332909 (runs/build_6332909.rst) ran
the ECO as it stood before the placement change, and stopped as the
second development run did, with one router marker after the cleanup
pass of round 4.

Release 1.1
-----------

Release 1.1 adds the MASK register (interface, Chamber mask) to the routed
release 1.0 top as a functional ECO (plan, ECO 1). eco/chamber_mask/eco.tcl
(``make eco-mask``) reads build/correlator/6_final.odb and writes the ECO's
final database, netlists and SPEF under build/correlator_mask. The figures
below are from its run on the 1.0 build of record's database (the build
folder of commit f67bcd5, at four threads), with the script of commit
de35d8e, and from the ECO's first sign-off run on that result. The ECO is
deterministic at four threads, and the 1.1 build of record repeats it from
a clean checkout (runs/build_of_record.rst).

.. image:: correlator_mask_eco.png
   :width: 800

The top with the 52 new cells drawn as red 8 um squares, larger than life:
the MASK register, its write and read logic and the far-wire buffers
beside the configuration bank in the input region, the cathode valid gates
by their registers, one gate by the ring node on the north edge, and the
13 antenna diodes along the nets that routing moved.

What it changed
---------------

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Where
   * - MASK flops (sdfxtp_2, named as synthesis names them)
     - 4
     - on the leaf clknet_1_1 of the bank's gated clock, 17 to 29 um from their pins
   * - MASK write: and4b, and3, nand2, and2, four a22o
     - 8
     - beside the bank
   * - read of 0x0002 in front of result_data[11:0]: and2b select, four mux2, eight and2b
     - 13
     - beside the result register
   * - phase_error kept on a MASK write (a31o)
     - 1
     - beside the register
   * - ring node address check, 0x0002 accepted (and2 on the check's input)
     - 1
     - beside u_ring/u_ring_node/_306_
   * - buf_8 driving each mask bit to the event assembly
     - 4
     - beside the MASK flops
   * - cathode valid gates (and2b)
     - 8
     - beside the eight cathode valid registers, up to 500 um from the bank
   * - antenna diodes
     - 13
     - at the gates of nets over the ratio after routing, over four rounds

Each cell stands on whole filler cells within 60 um of its connections: 105
fillers were taken out and none was cut or added. The new flops sit in
chain 4 after u_ring/u_config_bank/map_valid[1], before active_bank[2]
(reports/scan_insert.txt), 13 um from the bank leaf. The script found the
bank's REGISTER_WAIT bit as state[2] in the cone of the bank gate's
enable.

Clock leaf (design review E1)
-----------------------------

.. code-block:: text

   clknet_1_1__leaf_u_ring/u_config_bank/bank_clock: 11 sinks, driven by sky130_fd_sc_hd__clkbuf_16, 61.5 ps later with the new pins, worst sink slack 0.216 ns
   clknet_1_0__leaf_u_ring/u_config_bank/bank_clock: 9 sinks, driven by sky130_fd_sc_hd__clkbuf_16, 61.5 ps later with the new pins, worst sink slack 0.197 ns
   latest clock arrival at the leaf's 1.0 sinks, ss: 3.739 ns before, 3.756 ns after (+17.4 ps, 61.5 ps allowed for)

Both leaves qualified, and the first was taken. The 61.5 ps bound uses the
steepest slope of the clkbuf_16's tables, so the measured 17.4 ps is well
inside it, and no new clock buffer was needed.

Timing before and after
-----------------------

Slack through the pins that the ECO touched, worst over ss and ff, from
the script's extracted timing (reports/eco_timing.txt):

.. list-table::
   :header-rows: 1

   * - Pins
     - Setup 1.0 (ns)
     - Setup 1.1 (ns)
     - Hold 1.0 (ns)
     - Hold 1.1 (ns)
   * - D and Q of the leaf's 11 sinks
     - +2.745
     - +2.697
     - +0.216
     - +0.213
   * - the 22 pins that now take a patch gate's output (result_data, phase_error, address check, cathode valid loads)
     - +4.202
     - +3.346
     - +0.202
     - +0.319
   * - the new flops' D, SCD and Q
     -
     - +3.050
     -
     - +0.258
   * - whole top, stage timing
     - +1.543
     - +1.549
     - +0.052
     - +0.054

Sign-off of the ECO top (signoff/correlator_mask.toml, every check) then
gave setup +1.505 ns at ss and hold +0.055 ns at ff, 84.84 mW, and its
frozen check:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
         placement 0 changes, ports 0, pins 0, pin_order 0, outline 0, clock_tree 0 (4 allowed by frozen.except)
         cells_added 39, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 731
   FAIL  goals        5 of 6 items passed
         fail nets_rerouted: 731 (at most 200)

Sign-off counts neither filler nor diodes among the cells added. Every
other check passed, equivalence against the resynthesised patched RTL and
the patched bench on both netlists among them. The project's own checks
on the ECO top: scan order and shift through all eight chains (chain 4 at
709 flops), flat timing in all four contexts (taps 32.1 ps, insertion
3.560 ns, skew 0.476 ns over 8,526 registers), floorplan rules, hold
buffers, IR sum (0.261% and 0.251%) and the four-state runs pass. The
clock report on the final database fails its skew, at 0.910 ns, exactly
as on release 1.0 (see below).

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed again
     - Setup (ns)
     - Hold (ns)
     - Nets over the antenna ratio
     - Touched pins over 0.675 ns
   * - 1
     - 76
     - +1.544
     - +0.055
     - 7
     - 0
   * - 2
     - 81
     - +1.544
     - +0.055
     - 3
     - 0
   * - 3
     - 83
     - +1.549
     - +0.054
     - 1
     - 0
   * - 4
     - 84
     - +1.549
     - +0.054
     - 0
     - 0

Each detailed route started from over 1,000 violations, mostly met1 shorts
of the first pass (2,403 in round 1), and ended with 0 markers. The router
clears them by ripping up the neighbours of every new net, and the nets it
moves break the antenna ratio in turn, which the next round mends with
diodes. So 84 nets of the ECO's own became 731 changed nets, against the
goal of 200 (twice the plan's 100). After round 1 alone, sign-off's
frozen check already counted 566. The miss stands in signoff/pending.

Holding the other nets
----------------------

A trial, not in the flow, held every untouched net while the ECO's nets
were routed: each held net's wire was detached and its segments and vias
stood in as obstructions (from dbWireDecoder), its guides were set aside,
and the net was made special, so that neither router touched it. Global
routing then ran on the touched nets alone (with ``-allow_congestion``,
as the obstructions take whole tracks), and detailed routing with
``-no_pin_access``, since the router's update of access points crashed
(signal 11 in dbITerm::setAccessPoint) once the held nets were special.

* Started from the ECO's own routed result, with the touched nets'
  wires taken off, the held pass converged to 0 violations in six
  iterations, and with the wires attached again sign-off's routing check
  found no open and two spacing violations against held wires, where the
  obstructions lacked the wires' patches. That start already had the 731
  changed nets, so it says nothing about the count.
* Started from the 1.0 database, with pin access found before holding,
  the held pass went from 790 violations to 122 in 14 iterations, then
  about two minutes an iteration, almost all met1 shorts at the new
  cells' pins under held met1 wires, and it was stopped.

The script now does both parts itself. Each new cell goes to a filler
stretch whose signal pins have no other net's met1 or via over them or
within one met1 pitch (0.34 um), no neighbour's li1 or met1 obstruction
that near, and a free via to met2 on every pin. In the input region few
stretches are clear, so a stretch with nets over its pins may win on a
cost of 20 um a net and 40 um a broken rule, and those nets are released
from holding and routed with the cell's own. Every other net is held as in
the trial, with its patches standing in as the longest patch of the start
(0.62 um along the layer), since the decoder's patch box cannot be read
from Tcl. The held detailed route is capped at 10 iterations. The nets of
any marker that it leaves are routed once more, held in the same way, and
a normal detailed route would only come after that. Each repair round
routes only the nets that it changed.

The run of ``make eco-mask`` at commit a0176f0 on release 1.0's build
folder (build/correlator_mask, three rounds) gave:

.. code-block:: text

   round 1: held pass on 124 nets, 8412 held, 1 router markers
   round 1: nets of the markers routed again: u_ring/u_map_access/net2297
   round 1_markers: held pass on 1 nets, 8535 held, 0 router markers
   round 2: held pass on 16 nets, 8522 held, 0 router markers
   round 3: held pass on 6 nets, 8533 held, 0 router markers
   81 nets routed again, and 59 nets released from holding
   4215 filler stretches passed over by the site check: 1944 for wiring, 985 for obstructions, 1286 for access

No normal cleanup pass was needed. Sign-off of that result
(build/signoff_h2_checks, checks frozen, routing, antenna and the timing
group) passed all 11 checks, and its goals passed on both figures of the
change (the other three goals read bench and floorplan figures, which
that partial run did not make):

.. code-block:: text

   pass cells_added: 42 (at most 120)
   pass nets_rerouted: 137 (at most 200)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (de35d8e)
     - Held routing (a0176f0)
   * - cells added (sign-off, no diode or filler)
     - 39
     - 42
   * - nets routed again (sign-off, at most 200)
     - 731
     - 137
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
   * - setup at ss, hold at ff (sign-off)
     - +1.505 ns, +0.055 ns
     - +1.497 ns, +0.055 ns
   * - repair rounds, diodes, slew buffers
     - 4, 13, 0
     - 3, 5, 3

The script counts 81 nets of its own and 59 released (one of them for a
marker), three more than sign-off's 137. The three cells over the plan's
39 are slew buffers: one for the read select net's twelve loads, one in
front of result_data[11] and one in front of eco_mask_result_4/B. The new
cells are spread wider than in release 1.1, as few stretches pass the
site check: 32 of the 39 stand on a stretch with nets to release, 10 of
those on one that breaks the obstruction or access rule, and the farthest
is 95 um from its connections. The new flops sit in chain 4 after
map_valid[1], as before.

Clock window. The start's flat clk_bx window at ss is 3.077 to 3.560 ns
(build/flat_timing_start, scripts/flat_timing.sh on release 1.0's final
netlist and SPEF). The bank's two leaves arrive at 3.550 and 3.559 ns, at
the top of that window, so neither qualifies with the 61.5 ps bound, and
the fallback buffer misses too: its estimate put the new flops at 3.595
ns, and a trial run with it measured 3.647 ns at the flops and +35.7 ps at
the leaves' 20 sinks, over the 35.3 ps bound, because the buffer stood 52
um from the leaves and not 20 um. The run above was therefore given a
trial window of 3.077 to 3.650 ns, under which the 1.0 leaf
clknet_1_1 qualifies (3.561 to 3.583 ns after the ECO, 3.580 to 3.583 ns
at the new flops). With the start's own window the script stops at the
leaf, as it must (build/eco_window_start, same commit), so on release 1.0
the E1 rule is not met.

What failed on the way
----------------------

* With the site rules as hard limits, the second MASK flop found none of
  the 16 stretches within 60 um clear, nor any of 53 within 150 um (51
  with nets over its pins), and later eco_mask_next_1 none within 90 um
  for the obstruction and access rules. The rules became costs.
* Cells placed far from their loads left the read select net's twelve
  inputs at 0.79 ns of slew. A buffer for each made the net slower in each
  round (0.85, then 1.04 ns), and the run was stopped. The slow inputs of
  a net now share one buffer, and an antenna diode is never moved behind
  it.
* The wire path iterator gives no patches, and the decoder's patch box
  needs integer references that Tcl cannot pass, hence the 0.62 um
  stand-in.
* A held pass left one short at u_ring/u_config_bank/_601_ (nand2_1)
  between anode_delay[4], routed again at its A pin, and the held
  _296_ at its Y pin, and one normal detailed route did not clear it
  (one marker after 10 iterations). The nets of a marker are now routed
  together in a second held pass, which cleared it.
* With the fallback clock buffer (trial window 3.077 to 3.600 ns), the
  clkbuf_4 stood 52 um from the leaves, which came out 35.7 ps later
  against a 35.3 ps bound, and the new flops at 3.647 ns, outside the
  window, so the script stopped.

* The first measure of the leaf's extra delay loaded the leaf with
  set_load, which replaces the net's extracted capacitance, and read
  -20.9 ps. Four unplaced copies of the flop on the leaf changed nothing
  either, since the extracted net has no node for them. The bound from the
  driver's Liberty slope replaced both.
* Timing read without ``::clock_tree_built`` put the port budgets on the
  wrong clock arrival and gave -0.74 ns; the ECO sets it as the 1.0 stages
  do.
* Cathode valid gates placed at the centroid of all their pins went
  towards the bank and left the valid nets 280 um long, with six pins at
  0.68 to 0.93 ns of slew. They are now placed by their valid register and
  loads.
* The MASK flops then drove 500 um wires and 20 pins reached 0.88 to
  1.06 ns. A buf_8 beside each flop now drives the far wire.
* A net named like its driving cell stopped sign-off's netlist reader
  (``Cannot add cell eco_mask_address_check``); new nets now end in _net.
* Three runs stopped with Tcl errors that did not match their lines, as
  the script had been edited while it ran, and OpenROAD reads a script as
  it goes. Trial runs now use a copy.
* The scan insertion file was written as a Tcl list, in braces, and the
  scan order check could not match it. It is now written as plain names.
* Icarus could not elaborate the first form of the RTL change (bit
  assignments of a packed array inside a loop), so the four-state run of
  the patched RTL could not start. The patch now uses a generate loop.
* The clock report, run for the first time on a final database, found
  0.910 ns of skew on release 1.0's routed top: u_sram0/u_macro/clk1
  arrives at 4.347 ns against a mean of 3.753 ns, behind the repeaters of
  the 1.0 ECO stage. Release 1.0 measured skew at the tree stage (0.409
  ns) and, after routing, over registers only (0.482 ns). The ECO keeps
  that tree, so both tops carry the miss in signoff/pending.

Not run: the whole sign-off, the own checks and the GDS on the held
routing's result (only frozen, goals, routing, antenna and the timing
group were run), and timing with the SRAM's own ss and ff views, which
the kit does not have (every SRAM figure is an estimate).
