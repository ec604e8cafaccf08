Matcher clock tree rebuilt, and its second sign-off run
=======================================================

The first routed partition (matcher_signoff.rst) had a clock insertion of
2.51 ns at ss against the plan's budget of about 1.5 ns, and failed
sign-off's electrical check on five slews and two loads that its routed
wires made longer than placement had estimated.

Cause of the long insertion
---------------------------

At placement estimates the old tree reached the registers 2.41 to 2.75 ns
after the pin (mean 2.59 ns), in three parts:

* 0.38 ns at the port. The clk_bx pin is on the north edge, and the tree
  builder puts every root at the die centre, so the port's buf_2 driving
  cell pulled 212 um of wire.
* 0.62 ns ahead of the window's clock gate. The builder takes the gate for
  a macro sink and gives it a two-buffer tree of its own, then holds back
  the 790 free registers with a root buffer and two delay buffers to match.
* About 1.4 ns in three clkbuf_16 levels (0.33 to 0.64 ns a stage).

Clustering settings change only the last part, and little.

Fix
---

flow/matcher/cts.tcl now takes the gate off clk_bx while the builder runs
on ``-clk_nets {clk_bx u_window/shift_clock}``, which gives one tree for
the 790 free registers and one for the 812 behind the gate, with no macro
tree and no delay stages. The gate and a clkbuf_1 ahead of the free tree
are then put side by side at the pin, and both root clkbuf_16 one row
below, so that the port drives a stub and the strong roots drive the long
wires. The clkbuf_1 stands in for the gate's delay, so both trees start
within about 50 ps. Clusters are 25 sinks within 80 um. Among the settings
tried at the tree stage, larger clusters raised the spread (0.50 to 0.84
ns at 30 to 40 sinks), ``-distance_between_buffers 100`` raised the mean
to 2.33 ns, and ``-balance_levels`` changed nothing.

flow/matcher/route.tcl now repairs on global-route parasitics before
detailed routing: ``repair_design -slew_margin 20 -cap_margin 20`` and
setup and hold repair, each inside an incremental global route. It found
three slews and one load over the limit (u_back/_1081_) and resized 12
cells.

flow/matcher/abstract.tcl writes the partition's mean clock arrival at ss
beside its views (views/matcher_clock.txt), and the top balances its
registers to it. The session reads its parasitics back from a SPEF file,
because straight after ``extract_parasitics`` the timer saw only part of
the wire capacitance (a clock root net of 0.25 pF read as 0.06 pF), which
had made the earlier views about 0.5 ns too early in their clock arrival.

Results
-------

Route, fill, GDS and views took 49 minutes at four threads (detailed
routing 39.2 minutes, no router marker). The sign-off figures come from
``signoff run signoff/matcher.toml --record``, recorded in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - clock latency at ss, tt, ff (ns)
     - 2.510, 1.391, 0.919
     - 1.690, 0.946, 0.631
   * - clock skew at ss (ns)
     - 0.298
     - 0.254
   * - port register skew (ns)
     - 0.135
     - 0.132
   * - clock pin slew at tt (ps, limit 150)
     - 63
     - 100
   * - setup WNS at ss (ns)
     - +0.765
     - +1.413
   * - hold WNS at ff, tt, ss (ns)
     - +0.047, +0.063, +0.144
     - +0.050, +0.145, +0.282
   * - slew and capacitance violations at ss
     - 5 and 2
     - 0 and 0 (worst slew 1.235 ns against 1.468)
   * - power, of which clock (mW)
     - 10.03 (3.16)
     - 9.20 (2.36)
   * - static IR drop
     - 0.0092%
     - 0.0081% (0.146 mV)
   * - placed cells, cell area
     - 10,457, 106,511 um2
     - 10,313, 104,445 um2
   * - wire length, vias
     - 418,341 um, 91,185
     - 416,666 um, 90,715
   * - hold buffers (own script)
     - 74, 0.70% of cell area
     - 37, 370 um2, 0.35%
   * - mean register arrival with an ideal pin edge, at ss (flow)
     -
     - 1.565 ns (latest 1.657 ns)

The verdict is SIGNOFF PASS with 27 checks passed (frozen, macros,
rebuilt, levels, goals and faults do not apply to this run), so the
pending row for the electrical check is gone. The scan shift simulation
(3,204 bits through the 1,602-flop chain) and the hold-buffer check passed
on the new database, and each still fails on its bad case.

The skew of 0.254 ns sits inside each of the two trees: lightly loaded
leaves run early and full gated leaves late. Resizing leaves did not
improve it. The partition's insertion is still about 0.1 to 0.2 ns above
the plan's 1.5 ns; the top's port registers land at about 3.7 ns at ss,
well inside their 4.5 ns cap, because the top's trunk is shorter than
planned (correlator_route.rst).
