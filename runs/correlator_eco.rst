Correlator ECO on the routed database
=====================================

The third top build (runs/correlator_route.rst) met timing at sign-off but
left three kinds of miss on the routed database: slews on the SRAM clock
branches and on a few partition outputs, two SRAM outputs over their load,
and 88 nets over the antenna ratio. Flat timing added the scan_out budget
of every partition and a hold miss of 0.031 ns at one SRAM. These are
mended by a scripted stage between routing and fill,
flow/correlator/eco.tcl (``make eco-correlator``), which reads
5_route.odb and writes 5_3_eco.odb. Every run below started from the same
5_route.odb of the third build and ran at four threads.

What the stage does
-------------------

Each round places its edits, legalises the new and resized cells with
every other cell locked, takes the wires off each net whose pins changed
or moved, and routes them again with incremental global routing and
detailed routing. It then extracts both corners in a session of its own
with the kit's maximum (ss) and minimum (ff) rules, the rules that
sign-off uses, and judges the next round on that.

* Clock branches with a pin over 80% of the slew limit get clkbuf_8
  repeaters, one per 600 um of the shortest path clear of the macros.
* SRAM and partition outputs over 80% of the slew limit, or over their
  load limit, get a buf_8 beside the pin.
* Each partition's scan_out wire that takes more than 1.75 ns at ss gets
  new buf_12 repeaters in place of those of global-route repair.
* Antenna violations get a diode beside the gate where the gate has no
  diffusion on the breaking layer, and otherwise a buf_8 beside the gate.
  SRAM and partition inputs always get the buffer, clock nets always
  diodes.
* From the second round on: the repeated clock branches give up delay
  stages of their balance, hold is repaired with 0.05 ns of margin, and
  signal nets with a logic input within 10% of the slew limit get a buf_8
  halfway to those inputs.

Runs
----

The first run left the antennas to repair_antennas after the buffer round.
It inserted 101 diodes, which moved their neighbours, and detailed routing
restarted at 3,493 violations (against 1,212 for the first round's 67
buffers) and was still at 51 after four iterations. It was stopped, and the
stage now places its own diodes with every other cell locked.

The second run buffered the antenna violations on clock nets too. Two
buf_8 landed ahead of the trunk's first south stage and two ahead of the
input region's branch, and each later round added another, because the
long clock wire still broke the ratio at the new gate. Hold at ff went to
-0.088 ns over 114 endpoints. Clock nets now take diodes only.

The third run finished with 0 router markers and went
through sign-off. Its rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - Nets routed again
     - Antenna nets after
     - Setup ss / hold ff / hold ss (ns)
   * - before
     -
     -
     - 88
     - +1.505 / +0.051 / +0.254
   * - 1
     - 10 clock repeaters, 10 scan repeaters for 25, 13 output buffers, 44 antenna buffers, 48 diodes
     - 185
     - 14
     - +1.591 / -0.091 / -0.243
   * - 2
     - 20 hold buffers, 5 antenna buffers, 9 diodes
     - 59
     - 5
     - +1.591 / +0.054 / +0.078
   * - 3, 4
     - 5 and 2 diodes
     - 5, 2
     - 1
     - +1.590 / +0.054 / +0.078

``signoff run signoff/correlator.toml`` on it (not recorded): 28 checks
passed, among them drc, lvs, routing, slack 36 of 36 and ir. Open were
antenna (1 net, net1765 into scan_out4_buffer at 624 against 400 on
met1), electrical (1 pin, u_station_south/newer_half[60] D at 0.7555 ns
against 0.75) and clocks, which failed on port skew: the north-west
SRAM's port 0 registers reached 4.491 ns against a mean of 3.458 ns at ss.
Flat timing of the same database passed the scan_out budgets (7.08 to
7.49 ns against 8.0) and the top's hold (+0.017 ns at ff), and failed
skew at 1.178 ns (3.195 to 4.372 ns) on the same registers. The repeaters
had added 0.66 to 0.94 ns to the four branches they served, more than the
unbuffered wire had cost.

The fourth run takes the branches' delay stages out for that difference
in its second round:

::

   clk_bx_branch_u_sram0_clocks: 0.875 ns later with repeaters, 1 of 4 delay stages taken out (0.897 ns)
   clk_bx_branch_u_sram0_port0: 0.935 ns later with repeaters, 1 of 5 delay stages taken out (0.898 ns)
   clk_bx_branch_u_sram2_port0: 0.661 ns later with repeaters, 3 of 6 delay stages taken out (0.564 ns)
   clk_bx_branch_u_sram2_clocks: 0.689 ns later with repeaters, 3 of 6 delay stages taken out (0.560 ns)

Hold then came back without any hold buffer (+0.056 ns at ff, +0.263 ns
at ss) and the antenna check found no net from the third round on. The
slew at newer_half[60] stayed at 0.75 ns: repair_design, which that run
called for pins within 10% of the limit, had no parasitics for the nets
that the ECO had cut (EST-0027) and inserted one buffer elsewhere. The run
was stopped in its fourth round, and the stage now splits such nets
itself.

The fifth run split five nets in its second round, left no
antenna violation after its fourth round and no pin over the slew limit,
with setup +1.591 ns at ss and hold +0.056 ns at ff and 0 router markers.
``signoff run signoff/correlator.toml --record`` on it passed every check
it judged; antenna and electrical were reported only because their
pending rows had nothing left under them, and the rows were removed.
Flat timing passed everything at ss (taps 1.949 to 1.988 ns, spread
38.8 ps; insertion 3.609 ns; skew 0.408 ns; scan_out budgets 7.08 to
7.49 ns) and at ff all but one item: the input minimum of u_matcher2, at
0.030 ns against 0.1 ns after the mean arrival at event_data[60], which
a spine station drives over a few microns. The top's hold check at that
pin, which times the partition by its view, had 0.133 ns of slack.

A sixth run added a dlygate4sd1 ahead of every partition input that came
within 0.15 ns of that budget, with the partition's mean arrival at ff
estimated from its ss insertion scaled by the top's own clock arrival at
ff against ss (an estimate 0.11 ns under the flat mean at event_data[60]).
It delayed 190 inputs, 137 of them on u_matcher2's west edge in the spine,
and incremental global routing then stopped on congestion (GRT-0232). The
change was taken back, and the fifth run's database is the build of
record. Most of u_matcher2's inputs from the north station lie within a
few tens of picoseconds of the budget at ff, so the fix belongs in the
clock of the station words rather than in a delay cell on each bit; it is
open (signoff/pending).

A seventh run, on a working copy only, gave each spine station's word
branch two more clkbuf_2 stages ahead of its buffer (about 0.13 ns at ff)
to launch the east words later. One antenna net then came back after
every round up to the sixth, each new diode rerouted, so the run was
stopped and the change was not kept.

The stage was changed once more after the fifth run: an antenna pin of a
buffer that the same round had already taken out is skipped. A rebuild
from a clean checkout met such a pin (a scan_out repeater of global-route
repair) and stopped; the fifth run's database has none, so the change does
not act on it.

Build of record
---------------

The fifth run's database (5_3_eco.odb, then fill and extraction in the
final stage and the GDS) is the top's build of record.
``signoff run signoff/correlator.toml --record`` on it (commit dce776a):

::

   SIGNOFF PASS correlator: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Third build
     - ECO build
   * - antenna
     - 88 nets
     - 0
   * - slew, load
     - 8 pins, 2 pins over
     - 0, 0
   * - clocks (port skew)
     - pass
     - pass, 0.248 ns
   * - setup at ss / hold at ff
     - +1.543 / +0.055 ns
     - +1.546 / +0.062 ns
   * - placed cells, cell area
     - 11,151, 158,992 um2
     - 11,265, 160,167 um2
   * - power
     - 84.66 mW
     - 84.72 mW
   * - IR drop, VPWR / VGND (top)
     - 0.25% / 0.24%
     - 0.251% / 0.244%
   * - drc, lvs, routing
     - pass
     - pass, 0 router markers

The project's own checks on the same database: scan shift through all
eight chains on the final netlists passes (1,602 flops in each partition
chain, 705, 705, 704 and 116 at the top) and the broken chain still fails;
top hold buffers 15 cells, 0.09% of the cell area; IR drop summed over
both levels 0.259% on the power rail and 0.252% on the ground rail.
Flat timing: setup and hold met in every group at ss and ff (worst setup
+1.613 ns and worst hold +0.051 ns, both inside the partitions; top only
+1.641 ns and +0.082 ns); taps 1.949 to 1.988 ns (38.8 ps); insertion
3.609 ns and skew 0.408 ns over 8,522 registers; LCT outputs from the pin
+1.139 ns; port register insertion 3.655 ns; every budget met except the
input minimum of u_matcher2 at ff (0.030 ns against 0.1 ns at
event_data[60]).

Not run on this database: a whole ``make signoff`` from a clean checkout
(see README).

Clean builds of 16e8fe9 and 49e7996
-----------------------------------

The stage ran in the clean builds of this commit range
(runs/build_of_record_49e7996.rst). At 16e8fe9 it stopped in round 4 on a
slow-net list that named a net which that round's scan_out rebuild had
taken out; two clean builds stopped at the same line. 49e7996 leaves a
scan_out wire under the slew limit to its own repeaters and skips such
nets. It then ran six rounds to 0 antenna nets and 0 router markers, with
setup +1.375 ns at ss and hold +0.068 ns at ff by its own extraction,
but its last report listed 58 pins over the slew limit, and the top's
sign-off failed on them (electrical). Round 0 had found the leaf net into
u_sram2's clk1 far over the antenna ratio, and the stage gave it 54
diodes. The branch repeaters of round 1 also came out much slower than in
the development build:

::

   clk_bx_branch_u_sram2_clocks: 1.612 ns later with repeaters, 5 of 6 delay stages taken out (1.629 ns)

Clock pins with many diodes
---------------------------

The stage now gives a clock pin that needs more than four diodes a
clkbuf_8 beside it, whose larger gate takes the long wire, and the next
round's hold repair sees the moved clock. It was run once as a stage, from
the build of record's 5_route.odb in a folder of its own, and no sign-off
has run on its result:

.. list-table::
   :header-rows: 1

   * - Figure
     - Build of record (49e7996)
     - Stage with clkbuf_8 at clock pins
   * - round 1 antenna fixes
     - 53 buffers, 119 diodes
     - 55 buffers, 52 diodes
   * - pins over the slew limit at ss (stage report)
     - 58, worst u_sram2/u_macro/clk1 1.97 ns
     - 5, worst 1.64 ns on u_matcher0's scan_out net
   * - antenna nets, router markers
     - 0, 0
     - 0, 0
   * - setup at ss, hold at ff (stage extraction)
     - +1.375 ns, +0.068 ns
     - +1.513 ns, +0.045 ns

The five pins left are on u_matcher0's scan_out net (the partition's
output, a diode at the wire's far end, and a split buffer; 1.62 to 1.64 ns)
and on one SRAM clock branch between two repeaters (eco_repeater2745/A
1.46 ns, eco_repeater2746/X 1.23 ns).

Scan wire diodes and branch segments
------------------------------------

Both were read on that stage's database. The scan_out net of u_matcher0
(net304) ran from the partition pin at (1454.8, 647.6) to a diode,
ANTENNA_1743, at (1312.8, 191.8): 1,043 um of wire, 0.204 pF. The route
stage had placed that diode beside the first of the old repeaters. Round 1
took the repeaters out and put new ones on another path, but the diode
stayed on the net, so the partition's weak output drove the whole stretch
back to it. The branch segment from eco_repeater2746 (1081.7, 469.1) to
eco_repeater2745 (1077.1, 974.8) spans 505 um along the input region's
east strip, but its wire was 2,544 um long (met3 1,209, met4 815, met2
476, met1 44) with 0.470 pF. In the build of record the same segment was
routed in 648 um. The round's incremental routing got what the strip had
left.

The stage now takes the route stage's diodes off a scan wire's old chain
when it rebuilds the wire (the next round's antenna check places new ones
beside the new repeaters), and splits a clock branch segment between the
branch buffer and the repeaters, or between two repeaters, with a clkbuf_8
when an input on it comes within 10% of the slew limit (commit 961133c).
A tree's own nets are never split, since that would skew its sinks. The
stage was run once more from the same 5_route.odb in a folder of its own:

.. list-table::
   :header-rows: 1

   * - Figure
     - clkbuf_8 at clock pins (0da2c3d)
     - with diodes off scan wires and segment splits (961133c)
   * - diodes taken off the rebuilt scan wires
     - 0
     - 1 (ANTENNA_1743 on net304)
   * - scan_out[0] wire at ss, from round 2 on
     - 1.448 to 1.810 ns, rebuilt in round 4
     - 0.978 to 1.000 ns
   * - clock segments split
     - none
     - eco_repeater_net2746 and eco_repeater_net2741, round 2
   * - rounds
     - 6
     - 5, then a last check with nothing to do
   * - pins over the slew limit at ss (stage report)
     - 5, worst 1.64 ns
     - 0
   * - antenna nets, router markers
     - 0, 0
     - 0, 0
   * - setup at ss, hold at ff (stage extraction)
     - +1.513 ns, +0.045 ns
     - +1.605 ns, +0.003 ns

The worst hold path at ff is now a scan path between two SRAM access
registers on different branches (u_sram2 to u_sram0, +0.003 ns). The hold
repair ran only on a negative slack, so it left that margin as it was; it
now runs below +0.010 ns (commit 9bdf9f5).

Build of record at f67bcd5
--------------------------

The clean build of f67bcd5 ran the stage on its own routed database (the
top's rows now stop short of the die edge, so that database differs from
the one above). It took 5 rounds and ended with 0 antenna nets, 0 router
markers, setup +1.543 ns at ss and hold +0.052 ns at ff by its own
extraction; sign-off then found 0 pins over the slew limit and passed
(runs/build_of_record_1_0.rst).
