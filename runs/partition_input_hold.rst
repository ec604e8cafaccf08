Partition input minimum: the third attempt
=========================================

Flat timing of the fifth ECO run (runs/correlator_eco.rst) met setup and
hold everywhere but missed one partition budget: an input of u_matcher2
changed 0.030 ns after the partition's mean clock arrival at ff, against
a minimum of 0.1 ns. Two fixes at the top had missed. A delay cell on each
of the 190 inputs within reach of the budget congested the spine (global
route stopped on GRT-0232), and two more clkbuf_2 stages on each station
word branch left one antenna net that every ECO round's diode rerouted.

Measurement
-----------

scripts/flat_timing.tcl now writes, at each corner, the registers that
launch each partition's inputs grouped by top-level unit, with their
clk_bx arrival (early, mean of early and late, late), their clock to the
partition pin, and the earliest change at the pin against the partition's
mean (boundary_ss.txt, boundary_ff.txt). On the fifth ECO run:

.. list-table::
   :header-rows: 1

   * - Figure
     - u_matcher2 (north station), ss
     - u_matcher2, ff
     - u_matcher3 (south station), ss
     - u_matcher3, ff
   * - tap arrival, early to late
     - 1.763 to 1.949
     - 0.704 to 0.778
     - 1.763 to 1.949
     - 0.704 to 0.778
   * - partition register mean
     - 3.444
     - 1.364
     - 3.444
     - 1.364
   * - station word flops, early / mean / late
     - 3.043 / 3.234 / 3.410
     - 1.207 / 1.285 / 1.357
     - 3.257 / 3.456 / 3.659
     - 1.288 / 1.369 / 1.452
   * - station mean less partition mean
     - -0.210
     - -0.079
     - +0.012
     - +0.005
   * - clock to partition pin, least
     - 0.570
     - 0.186
     - 0.580
     - 0.190
   * - earliest change less partition mean
     - +0.172
     - +0.030
     - +0.393
     - +0.115

Both stations have the same cells and the same path from their flops to
the partition pins (0.19 ns at ff). They differ in their clock. The cts
stage balances each top branch to the tap arrival plus the partition's
internal insertion with clkbuf_2 stages, stopping within half a stage,
and on placement parasitics (flow/correlator/cts.tcl). There the north
word branch ended 0.072 ns under the target of 3.731 ns and the south one
0.066 ns over it. After routing, the branch, which runs mostly as wire
from the trunk to the station, moved earlier against the partition's tree,
which is mostly cells with heavy loads, so the north station ended 0.21 ns
ahead of the partition at ss. That offset scales down with the cells'
delay to 0.08 ns at ff, but the ff clock-to-output of 0.19 ns cannot
cover it together with the early derate and spread of the station's own
tree (another 0.08 ns), so the north context misses. The south context
passes with only 0.015 ns to spare. A top-only fix would have to balance
every station branch to within a few tens of picoseconds after routing,
at both corners, and would still leave that little margin.

Fix
---

The boundary hold budget is split again (plan, Partition budgets; design
review finding 25). The partition takes inputs that change from 0.1 ns
before its mean arrival (set_input_delay -min -0.1 in
flow/matcher/matcher.sdc, input_ns in signoff/matcher.toml, input_min in
scripts/flat_timing.tcl) and repairs that hold itself, next to its west
pins. The top is unchanged. The partition was rebuilt and signed off
against the new figure in the build of record (commit 16e8fe9):

.. list-table::
   :header-rows: 1

   * - Partition figure
     - Before (fifth ECO run)
     - After (build of record)
   * - hold buffers
     - 37 cells, 370 um2, 0.35%
     - 129 cells, 1,291 um2, 1.23%
   * - cell area
     - 104,445 um2
     - 105,340 um2
   * - sign-off setup, hold
     - +1.413 ns, +0.050 ns
     - +1.541 ns, +0.050 ns
   * - mean insertion from the pin
     - 1.565 ns
     - 1.562 ns

Flat timing of the build of record (scripts/flat_timing.sh; the top's
flow unchanged up to its ECO stage, the partition rebuilt) against the new
minimum:

.. list-table::
   :header-rows: 1

   * - Earliest input change less partition mean
     - ss
     - ff
   * - u_matcher0
     - +0.322
     - +0.108
   * - u_matcher1
     - +0.322
     - +0.108
   * - u_matcher2 (north station)
     - +0.186
     - +0.037
   * - u_matcher3 (south station)
     - +0.352
     - +0.097

Every context passes the -0.1 ns minimum, the worst by 0.137 ns. The north
station again sits ahead of the partition (mean 3.233 against 3.425 ns at
ss, 1.285 against 1.357 ns at ff), as the measurement above explained, and
now costs nothing. Hold is met flat in every group (worst +0.050 ns at ff,
inside the partitions; top into u_matcher2 +0.480 ns), the other budgets
hold (input max at most 6.425 ns, output at most 7.827 ns, output hold at
most -0.164 ns against 0.15), and the partition's hold buffers stay at
1.23% of its cell area. The flat_timing row of signoff/pending is removed.
