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

The third run (eco2 below) finished with 0 router markers and went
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

The fifth run (eco4) split five nets in its second round, left no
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

The stage was changed once more after the fifth run: an antenna pin of a
buffer that the same round had already taken out is skipped. A rebuild
from a clean checkout met such a pin (a scan_out repeater of global-route
repair) and stopped; the fifth run's database has none, so the change does
not act on it.
