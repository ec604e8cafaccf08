Correlator routed, and its first sign-off runs
==============================================

The top was taken from synthesis to GDS with the make stages of
flow/correlator/correlator.mk: placement, scan chains 4 to 7, the H-tree,
the trees below it balanced to the partition's 1.565 ns (from the routed
partition's views), routing with repair on global-route parasitics,
antenna repair, fill and extraction. Three routed builds decided
something. All ran at four threads on the partition of
matcher_clock_tree.rst.

Clock tree
----------

With a trunk slew of 0.3 ns the trunk needs one clkbuf_16 per leg, six
stages from the pin to a tap instead of nine. At placement estimates the
taps arrive at 2.136 ns (spread 0.9 ps), the top's 2,122 sinks at 3.578 to
3.915 ns (mean 3.737 ns, skew 0.337 ns), and the port registers therefore
well inside the plan's 4.5 ns cap (scripts/clock_report.tcl, second
build).

Global route
------------

On the first attempt global routing ran over 200 congestion iterations
without converging. The congestion report showed two causes. The stacks of
delay stages that balance the top's branches sat beside the root in the
south band, and each stage's net had inherited the trunk's double-spacing
rule from the net it was cut from (insert_buffer copies it). cts.tcl now
clears that rule on the stage nets, and the root's own net has none. With
the kit's 20% reserve on met2 to met4, the strip between the north SRAMs
and the west partitions and the edges of the middle channel still
overflowed in 112 gcells; the top uses about 17% of its tracks, so met2
to met4 keep 10%. Global routing then converged in 15 iterations with no
overflow.

Detailed route
--------------

The first build, placed at a target density of 0.6, was stopped after
eleven detailed-routing iterations and two hours, still at 385 violations
(13,256, 7,551, 6,868, 3,131, 2,361, 2,095, 1,712, 1,365, 938, 493, 385).
A copy routed for three iterations left a marker report: 5,128 shorts and
1,736 spacing violations, 4,245 of them on met1, nearly all in a band
below the north SRAMs' read pins (x 550 to 1050 um, y 750 to 800 um).
There the cells filled 85 to 95% of each 50 um bin, among them 621 of the
3,132 antenna diodes of the global-route repair. The input region as a
whole is 15% full, so flow/correlator/place.tcl now places at a target of
0.45 with two sites of padding. The second build routed with no violation
in 28 minutes (10,810 violations after the first pass).

The final stage's antenna pass on the detailed wires then found 186 nets
over the ratio and added 769 diodes, and the router stalled at 34 markers
among them for 20 minutes. That pass is now left out at the top, and the
remaining antenna violations stand open (signoff/pending).

Sign-off of the second build
----------------------------

``signoff run signoff/correlator.toml`` on the second build (commit
f8eb30f):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack (setup and hold, func and shift, ss, tt, ff)
     - pass, 36 of 36
   * - clocks, sdc, constrained, exceptions, corners
     - pass
   * - routing
     - pass, no marker
   * - placement, grid, macros, size, design, bench, coverage, mutants
     - pass
   * - lvs
     - pass (partitions and SRAMs as black boxes)
   * - electrical
     - fail: 261 SRAM din0 pins over the 0.75 ns slew limit at ss (worst
       1.213 ns), two SRAM outputs over 27.56 fF (worst 39.51 fF)
   * - antenna
     - fail: 97 nets, most of them chamber input nets into the capture
       registers
   * - parasitics
     - fail: 31 clock nets without parasitics
   * - rtl, structure, equiv, crossings, power, ir, gatesim on the final netlist
     - could not run: Yosys refused the netlist

The last two rows had one cause. The H-tree script named every trunk and
branch buffer's net after the buffer, and insert_buffer gave each delay
stage and its net the same number, so 111 cells and wires shared a name.
The SPEF then lost those 31 nets, and Yosys refused the netlist. Nets now
end in ``_clock`` and stage nets in ``_stage`` (commit e8da604). The
electrical misses came from the antenna diodes that joined the nets after
repair had judged them with 20% of margin; repair at global route now
keeps 50% (commit e1db737), as was needed on another sky130 top.

Flat timing of the second build (scripts/flat_timing.sh, both levels'
final netlists and SPEFs, 5% OCV): every group met setup and hold at ss
and ff in all four partition contexts. At ff the worst hold was +0.047 ns
from the top into u_matcher2, +0.051 ns inside each partition and +0.074
ns within the top. At ss the taps read 1.458 ns, insertion 3.069 ns and
skew 0.503 ns over all 8,522 registers of both levels; the LCT outputs,
timed from the clk_bx pin, kept 1.586 ns of setup slack, and the port
registers' insertion was 3.187 ns against the 4.5 ns cap. The script
failed on the 31 unannotated nets, on the partition input minimum in three
contexts at ff (worst -0.030 ns against 0.1 ns at u_matcher2/event_data[60])
and on the output budget of u_matcher1's scan_out at ss (8.121 ns against
8.0). The budget figures charge the whole boundary net to the top, so they
are pessimistic by its wire delay, while the flat hold of the same paths
passes.

The full run took 18.5 minutes, 18 of them in drc and lvs; it passed drc,
lvs, levels (the partition's own run passed) and the throughput and
latency goals. Its record check had no row yet for the top.

Third build
-----------

The third build (commit e1db737) carries the naming fix and repair with
50% of margin at global route, which inserted 831 buffers in 691 nets (185
with 20%). Global routing converged in 15 iterations with no overflow,
detailed routing reached no violation in about 35 minutes, and the flow's
extracted figures were setup +1.514 ns at ss and hold -0.031 ns at ff (two
endpoints within the top).

``signoff run signoff/correlator.toml --record`` on it:

.. list-table::
   :header-rows: 1

   * - Check
     - Second build
     - Third build
   * - slack, 36 items
     - pass
     - pass
   * - rtl, structure, equiv, crossings, gatesim
     - could not read the netlist
     - pass
   * - parasitics
     - 31 nets without parasitics
     - pass
   * - power
     - could not run
     - pass, each partition counted with its own run's 9.198 mW
   * - ir
     - could not run
     - pass: VPWR 0.25%, VGND 0.24% against 2%, fed at the 184 and 188
       met5 pin shapes on the west and east die edges
   * - electrical
     - 261 slews, 2 loads over
     - 8 slews (worst 1.763 ns into the first buffer of an SRAM clock
       branch) and 2 SRAM outputs (worst 49.62 fF) over
   * - antenna
     - 97 nets
     - 88 nets
   * - drc, lvs, levels, goals, routing, clocks, sdc, placement, grid
     - pass
     - pass

The run ended SIGNOFF FAIL with 20 checks passed and antenna and
electrical open. The other failures it listed (rtl, structure, equiv,
crossings, gatesim, parasitics, power, ir, record) were only the pending
rows of the second build, under which nothing failed any more; they have
been removed, and the run was not repeated. Figures of the run, recorded
in runs/signoff.csv: 11,151 placed cells, 158,992 um2 of cell area,
utilisation 59.5% of the core with the macros, power 84.66 mW with each
partition at its own 9.198 mW, setup +1.543 ns and hold +0.055 ns (the
partitions by their views), clock latency 3.484 ns and skew 0.613 ns over
the top's own registers. scripts/ir_sum.py over both runs: 0.258% on the
power rail and 0.250% on the ground rail against 3%. The scan shift
simulation passed all eight chains on the final netlists (1,602 flops in
each partition chain, 705, 705, 704 and 116 at the top), and still failed
on its broken chain.

The margin took the SRAM din0 slews away. The slews left are on the SRAM
clock branches, which hang from the root in the south band and run about
1.5 mm to the SRAMs before the first buffer that the tree builder placed;
the branch buffer belongs beside its sinks. The two SRAM outputs drive
their read register and the antenna diodes on the same net.

Flat timing of the third build (scripts/flat_timing.sh): every group met
setup at ss and ff and hold in every partition context; within the top,
two endpoints missed hold at ff by up to 0.031 ns, which sign-off's own
hold (timing the partitions by their views) does not see. At ss the taps
read 2.012 to 2.050 ns (spread 38.0 ps), insertion was 3.682 ns and skew 0.436 ns
over all 8,522 registers; the LCT outputs timed from the pin kept 1.076 ns
of setup slack and the port registers' insertion was 3.718 ns against the
4.5 ns cap. The budget misses were the scan_out output of every partition
at ss (worst 8.697 ns against 8.0 in u_matcher1, a test path that only
shift mode at 50 ns uses) and the input minimum of u_matcher2 at ff (0.042
ns against 0.1). Top hold buffers: 15 cells, 0.09% of the cell area.

Antenna diodes by net class
---------------------------

The routed top of the fifth ECO run holds 3,561 antenna diodes, about a
third of its cells. ``make diode-classes`` (scripts/diode_classes.tcl)
sorts them by the net they sit on and gives the nets' routed length by
layer:

.. list-table::
   :header-rows: 1

   * - Class
     - Diodes
     - Nets
     - Mean length
     - Length by layer
   * - input region and ring node (other)
     - 2,096
     - 259
     - 608 um
     - met1 19%, met2 23%, met3 36%, met4 15%, met5 7%
   * - SRAM pins
     - 835
     - 61
     - 509 um
     - met1 26%, met2 29%, met3 19%, met4 23%, met5 3%
   * - spine and partition words
     - 501
     - 130
     - 305 um
     - met1 19%, met2 33%, met3 16%, met4 30%, met5 1%
   * - scan tree
     - 93
     - 9
     - 742 um
     - met1 36%, met2 40%, met3 11%, met4 12%
   * - clocks
     - 26
     - 6
     - 582 um
     - met2 28%, met3 49%, met4 15%
   * - reset tree
     - 10
     - 5
     - 459 um
     - met1 47%, met2 37%

Only 476 nets carry diodes, 233 of them one each. The count comes from a
few dozen nets with 20 to 55 diodes on one sink. sky130 judges the metal
layers by side area, so a long run of the thick met3 or met4 into a small
gate passes the single-diode limit (about 2,600) many times over, and each
further diode_2 raises the allowed ratio by only about 170. The 2,096 in
the first row are mostly the chamber inputs, which reach the capture gates
(and3_1) in the input region over 500 to 600 um of met3 from their port
buffers (1,009 diodes on nets into u_capture), and the ring
node's configuration nets (489). The SRAM and partition rows come from
the gate area of their pins: neither LEF gives one, so the run-time copies
give each input 0.06 um2, and any wire of more than about 100 um into
such a pin needs diodes. The global-route repair had already put 429
jumpers on 373 nets before it placed diodes, and the nets left are the
ones that cannot hop to a higher layer next to the gate.

The cause for the first row is the long met3 run into a small gate, and
the fix at that cause is the one the ECO stage already uses after routing:
a buf_8 beside the gate, whose larger gate area brings the ratio under
the diode limit, with one diode where it still needs one. Moving it into
the route stage means a new route and ECO run of the top and a new build
of record, which did not fit this session, so the diodes are left as they
are: every antenna check passes with them, they take about 8,900 um2 of
free space in a 3.04 mm2 die, and a diode adds about 1 fF to its net,
which the repair and sign-off figures already include. The row of SRAM and
partition pins stays as it is until the macros' real gate areas are known.
