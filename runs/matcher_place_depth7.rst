Matcher placement at WINDOW_DEPTH 7
===================================

First pass of the partition flow (commit a9ec739): ORFS synthesis, then the
project's floorplan, power grid and placement stages, with every flop
replaced by its scan twin at the floorplan.

Synthesis gave 7,813 cells, 71,038 um2 without scan and 79,484 um2 with
scan flip-flops. The outline follows from that area at 48% and 1.2:1: a
core of 447.58 x 369.92 um and a die of 458.62 x 380.80 um, against the
plan's first estimate of 690 x 575 um.

We compared the stock ABC script and adder map with the delay-oriented
settings (``ABC_AREA = 1``, no adder map, ``-noabc``) before port
buffering was added: 7,813 cells and +1.25 ns placed slack with the stock
script, against 12,113 cells and +2.17 ns. Both met the clock with margin,
so the flow keeps the stock script and its smaller area.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells (no taps)
     - 8,034
   * - utilization, floorplan / placed
     - 48.0% / 50.5%
   * - setup WNS at ss
     - +1.917 ns, TNS 0
   * - hold WNS at ff (ideal clock)
     - +0.059 ns

The worst setup path ran from ``rst_n`` through its high-fanout buffer tree
(slews up to 0.81 ns) to the result register, after the 7.0 ns input
budget. The worst register path went from the pairing matrix into the
first best-two stage (+3.54 ns).

Not run: clock tree, routing, extraction.
