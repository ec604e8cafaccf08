Correlator placement
====================

The top level was first placed against an outline of the matcher at the
plan's estimate (690.08 x 576.64 um), while the partition was still being
built, then against the real views of the placed matcher at WINDOW_DEPTH 9
(506.92 x 424.32 um), and finally with a taller input region after a
global route. All runs used the project's floorplan, power grid and
placement stages; the second used the files of commit 3db3865, the third
those of commit 30f8396 with the views of the routed matcher.

First run: a chain of buffers on scan_en
----------------------------------------

The first placement missed setup by 2.16 ns at ss (TNS -253 ns). Every
failing path ran from ``scan_en`` to the scan-enable pins of flops across
the die, through a chain of a dozen buf_16 cells, each driving 60 to 70
loads::

    Startpoint: scan_en (input port clocked by ring_clk)
    Endpoint: u_sram0/lookup_data[1]$_DFF_P_
       19  0.270  0.417  0.516   5.567 ^ input161/X (sky130_fd_sc_hd__clkbuf_16)
       65  0.426  0.649  0.746   6.318 ^ wire1311/X (sky130_fd_sc_hd__buf_16)
       72  0.405  0.618  0.806   7.156 ^ wire1297/X (sky130_fd_sc_hd__buf_16)
       ...
       60  0.317  0.489  0.613  13.805 ^ load_slew1286/X (sky130_fd_sc_hd__buf_16)
                                        -1.786   slack (VIOLATED)

The repair after placement buffers a high-fanout net along its wire, not as
a tree. The SDC now sets a fanout limit of 32, and the placement stage runs
``repair_design -pre_placement`` before global placement, so that the reset
and the scan controls get their buffer trees first and the placer spreads
them with their loads. The next run met setup.

Second run: the real partition
------------------------------

With the real matcher the partition stack (two rows and three 27.2 um
bands, 930 um) became lower than the SRAM column, and the floorplan script
stopped with an input region of only 15 um between the SRAM rows. The die
height is now the taller of the two stacks, with at least 150 um of input
region, and the partitions are centred: die 2395.68 x 1071.68 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan-sized matcher, first run
     - Real matcher
   * - die (um)
     - 2761.84 x 1234.88
     - 2395.68 x 1071.68
   * - placed cells (no macros or taps)
     - 6,152
     - 6,296
   * - cell area (um2)
     - 120,893
     - 121,243
   * - setup WNS at ss
     - -2.161 ns
     - +1.437 ns
   * - hold WNS at ff (ideal clock)
     - +0.119 ns
     - +0.052 ns

The worst path is now the phase-error blanking, from the ``chamber_bx0``
pin across the die to the LCT output registers. It is a same-cycle path by
design, since the LCT ports must read zero in the cycle after a realigning
BX0::

    Startpoint: chamber_bx0 (input port clocked by clk_bx)
    Endpoint: u_output/lct_data[56]$_SDFF_PP0_
                               5.000    5.000 ^ input external delay
        6  0.110  0.523  0.887  6.745 ^ u_capture/_409_/X (sky130_fd_sc_hd__and3_4)
        2  0.111  0.211  0.480  7.228 ^ wire505/X (sky130_fd_sc_hd__buf_12)
        ...
        1  0.006  0.097  0.385 10.178 v u_output/_320_/X (sky130_fd_sc_hd__and2_1)
                                        1.437   slack (MET)

Sign-off's early checks (lock, sdc, constrained, exceptions, taps) pass on
this database in both modes. The matchers are timed by their Liberty
views, so paths inside them are not in these figures; flat timing across
both levels comes with the clock trees. The SRAMs are timed by their
typical view with a 10% derate, so every figure that passes through them is
an estimate.

runs/correlator_place.png shows the placement: SRAMs on the west edge, the
input region between them, the four matchers, the stations in the spine and
the output region at the east edge.

Third run: global route
-----------------------

A global route of the second run's placement overflowed 30,207 times,
mostly on wires that the placer had pushed over the SRAMs from the 152 um
input region. Each change below was judged by a global route of the
placed top:

.. list-table::
   :header-rows: 1

   * - Change
     - Input region
     - Overflow
     - Route time
   * - second run as placed
     - 152 um
     - 30,207
     - 27 min
   * - sparser met5 straps (not kept)
     - 152 um
     - 29,003
     - 25 min
   * - taller input region
     - 345 um
     - 19,087
     - 24 min
   * - port buffers held at their pins
     - 152 / 345 um
     - 26,962 / 5,456
     - 23 / 14 min
   * - buffers that land on a macro moved toward their nets, not to the nearest edge
     - 345 um
     - 1,473
     - 10 min
   * - reset and scan trees built after placement, not before
     - 345 / 152 um
     - 0 / 11,861
     - 0.5 / 16 min

The flow keeps all but the sparser straps. The regions are single boxes,
since the placer ignores multi-box regions, and they are removed after
global placement, since the legalizer otherwise kept repair buffers out
of them and moved unit cells by up to 580 um. The die is now
2395.68 x 1267.52 um with a 348.16 um input region and 195.84 um bands.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run
   * - placed cells (no macros or taps), cell area
     - 6,319, 125,320 um2
   * - setup WNS at ss, flow (scan_en free)
     - +1.080 ns
   * - setup at ss with the func mode's case analysis
     - +1.458 ns
   * - hold WNS at ff (ideal clock)
     - -0.443 ns, TNS -46.96 ns
   * - global route overflow, wire length
     - 0, 1,442,790 um (met5 11.5% used)

All hold misses run from a matcher's result outputs into the stations and
the output region. The views of the routed matcher give its clock to
result_data arc -0.55 ns at ff when the top's clock is ideal, and +0.79 ns
with propagated clocks, so the figure waits for flat timing after the
clock trees. Paths between the top's own registers hold by +0.05 ns.

rst_n now gets 4.0 ns outside the block instead of 5.0 ns: at 5.0 ns its
tree across the die reached the partitions at 7.78 ns, past their 7.0 ns
input budget. The grid is fed only through met5 pins at the west and east
die edges.

Not run: detailed route, clock tree in the flow, extraction. The H-tree of
runs/correlator_htree.rst was built on the second run's floorplan.
