Correlator H-tree, first build
==============================

flow/correlator/htree.tcl and flow/correlator/cts.tcl were run on a copy of
the placed top (the database of correlator_place.rst, commit 3db3865) and
measured with scripts/clock_report.tcl at ss, with placement parasitics and
no routing. They are not yet stages of the Makefile.

The trunk runs from the south pin along the south band to the spine, up the
spine to the middle channel, and along it to the centre of each column,
where two tap buffers drive the four partitions' clock pins: 15 clkbuf_16
cells with a double-width, double-spacing rule. Their spacing is set by the
slew limit (a 0.15 ns trunk slew allows about 310 um on met5 and met4); the
delay-optimal spacing from the wire RC is longer than any leg. The top's
registers hang on 18 branch buffers off the trunk, one per unit, SRAM and
clock gate, and are balanced to the tap arrival plus an assumed partition
insertion of 1.25 ns, since the partition had no clock tree yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - tap arrivals, u_matcher0 to 3
     - 2.706, 2.706, 2.717, 2.717 ns
     -
   * - tap spread
     - 11.4 ps
     - 100 ps
   * - insertion, worst of 2,122 top sinks
     - 4.231 ns (mean 4.031)
     - 6.0 ns
   * - skew over the top's sinks
     - 0.372 ns
     - 0.7 ns
   * - setup WNS at ss after the tree
     - +0.024 ns
     -
   * - hold WNS at ff after the tree
     - -0.182 ns, 118 endpoints
     -

The tap arrivals were measured with a run-time copy of the matcher's views
in which the clock pin's capacitance is that of one clkbuf_16 input. The
views written from the placed partition, which has no tree yet, put all of
its flops on that pin (1.36 pF), which would give the taps 2.0 ns of slew.
On the original views the taps arrive at 4.191 to 4.204 ns (spread 13.3
ps); insertion and skew do not change.

All 118 hold misses run from a partition output into the spine stations or
the output region. The views give the partition no internal insertion,
while the top's registers are balanced 1.25 ns later, so these figures
wait for views written after the partition's own clock tree.

scripts/clock_report.tcl fails on tests/cases/clock_tap_moved.tcl, which
moves one tap 200 um east and 400 um north (tap spread 395.8 ps), and on a
database without a clock tree.

The top's floorplan has since grown to a 345 um input region
(correlator_place.rst, third run); the H-tree has not been rebuilt on it.

Not run: routing, extraction, sign-off. Flat timing with the partitions'
own trees is not measured.
