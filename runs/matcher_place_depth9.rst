Matcher placement at WINDOW_DEPTH 9
===================================

The same flow as at depth 7, on the RTL of commit 67cb82e
(``make place-matcher abstract-matcher``). The views written from this
database are the ones the top placement reads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 7
     - Depth 9
   * - placed cells (no taps)
     - 8,034
     - 9,982
   * - taps
     - 2,208
     - 2,695
   * - cell area (um2)
     - 83,212
     - 103,928
   * - die (um)
     - 458.62 x 380.80
     - 506.92 x 424.32
   * - utilization, floorplan / placed
     - 48.0% / 50.5%
     - 48.0% / 50.7%
   * - setup WNS at ss
     - +1.917 ns
     - +1.884 ns
   * - hold WNS at ff (ideal clock)
     - +0.059 ns
     - +0.056 ns

The worst register path now runs from the pairing matrix into the first
best-two stage::

    Startpoint: u_pair_matrix/pair_quality[110]$_DFF_P_
    Endpoint: g_cathode[1].u_best_two/front_second[16]$_DFF_P_
       9  0.04  1.02  0.99   5.60 ^ g_cathode[1].u_best_two/u_front/_1074_/Y (sky130_fd_sc_hd__nor4_4)
      16  0.09  0.72  1.04   6.64 ^ g_cathode[1].u_best_two/u_front/place683/X (sky130_fd_sc_hd__buf_2)
       1  0.05  1.22  1.18   9.29 v g_cathode[1].u_best_two/u_front/_1491_/Y (sky130_fd_sc_hd__nand3_1)
                                    1.88   slack (MET)

The last gate, a nand3_1, drives 50 fF with a 1.22 ns slew, so part of the
path is a long wire that the repair at this stage leaves alone. The next
worst group is ``scan_en`` into the window and matrix registers (+2.04 ns),
which the flow times at the functional period because it leaves the test
controls free.

runs/matcher_place.png shows the placement, coloured by unit. The units
lie in data-flow order from the inputs on the west edge to the outputs on
the east edge.

Not run: clock tree, routing, extraction, sign-off's timing.
