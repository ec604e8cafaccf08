Matcher to GDS and its first sign-off run
=========================================

The partition was taken on from placement (commit 136a435): one scan chain
through all 1,602 flops ordered by location, clock tree through the
window's clock gate with setup and hold repair at ss and ff, global route
on met1 to met4, detailed route, antenna repair on the routed wires, fill
and GDS. The whole sign-off command then ran on the routed database
(``signoff run signoff/matcher.toml --record``).

Global route used layer adjustments of 0.6, 0.45, 0.2 and 0.15 on met1 to
met4 and ended without overflow (met1 76.1%, met2 67.9%, met3 43.0%, met4
31.8% used). Detailed routing took 43.5 minutes at four threads and left
no router marker. A first sign-off run found two antenna violations on the
detailed wires (ratios 484.75 and 420.15 against 400), so the final stage
now repairs antennas on the routed wires and routes again before fill;
the second run found none.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - Global route
     - Routed, flow
     - Sign-off
   * - setup WNS at ss (ns)
     - +0.999
     - +1.023
     - +0.861
     - +0.765
   * - hold WNS at ff (ns)
     - +0.051
     - +0.026
     - +0.025
     - +0.047

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Value
   * - placed cells, cell area
     - 10,457, 106,511 um2
   * - die, core
     - 506.92 x 424.32 um, 495.88 x 413.44 um
   * - wire length, vias
     - 418,341 um, 91,185
   * - clock latency, skew at ss
     - 2.51 ns, 0.298 ns
   * - port register skew
     - 0.135 ns
   * - power from the sustained workload
     - 10.03 mW
   * - static IR drop
     - 0.009% (0.17 mV), against 1%
   * - router markers, DRC, LVS
     - 0, clean, clean
   * - hold buffers (own script)
     - 74 cells, 741 um2, 0.70% of cell area
   * - scan shift (own script)
     - 3,204 bits through the 1,602-flop chain of the final netlist

The verdict was SIGNOFF FAIL with 26 checks passed. The one failing check
is ``electrical``: at ss, five pins exceed the slew limit (worst 1.637 ns
against 1.488) and two nand3_1 drivers exceed their capacitance limit
(70.24 fF and 67.75 fF against 63.18)::

    fail slew/func/ss_100C_1v60: 5 pins over; worst g_cathode[1].u_best_two/u_front/_1397_/Y 1.637 ns (at most 1.488)
    fail capacitance/func/ss_100C_1v60: 2 pins over; worst g_cathode[1].u_best_two/u_front/_1397_/Y 70.24 fF (at most 63.18)

The repairs at placement and after the tree judged these nets from
estimated wires, and their routed wires came out longer. The next fix is a
``repair_design`` on the global-route parasitics before detailed routing.
The miss stands in signoff/pending.

The partition's clock latency of 2.51 ns is above the 1.5 ns that the plan
now budgets for it (doc/design_review.rst, finding 20), so the top's port
registers cannot yet be balanced under the 4.5 ns cap. The tree was built
with stock settings; a flatter tree for the 1,602 flops is the next step.

The IR figure is the partition's own drop from ideal sources at its met4
pins; the top's share is not measured yet.
