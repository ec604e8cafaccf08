Correlator placement
====================

The top level was first placed against an outline of the matcher at the
plan's estimate (690.08 x 576.64 um), while the partition was still being
built, then against the real views of the placed matcher at WINDOW_DEPTH 9
(506.92 x 424.32 um). Both runs used the project's floorplan, power grid
and placement stages; the second used the files of commit 3db3865.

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

Not run: global route, clock tree, routing, extraction.
