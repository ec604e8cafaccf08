Build of record
===============

The build of record is one ``make signoff`` of commit f67bcd5 in a fresh
clone, with build/ linked to an empty folder, at four threads. It ran from
start to end in one go (1 h 44 min on 15 cores) and ended with
``signoff: 14 passed, 0 failed``. Both levels give SIGNOFF PASS. Release
1.0 is this commit, and its release runs and hand-off views were made on
this build (runs/release.rst).

The clone lay outside the project's usual parent folder, so sign-off's
lock check found no locked limits to compare against and said N/A in this
run. The release runs, made in a second checkout of the same commit on
the same build folder, compared them and passed the lock check.

Stages
------

.. list-table::
   :header-rows: 1

   * - Step of ``make signoff``
     - Time (s)
     - Result
   * - matcher layout, through its views and GDS
     - 2,242
     - pass
   * - correlator layout, through the ECO stage and GDS
     - 3,345
     - pass; ECO: 5 rounds, then 0 nets over the antenna ratio and 0
       router markers
   * - matcher checks (floorplan rules, scan shift, hold buffers, sign-off),
       beside the top's layout
     - 5 to 196 each
     - pass
   * - correlator sign-off, scan shift and flat timing, side by side
     - 709, 835, 558
     - pass
   * - floorplan rules, hold buffers, clock report of the top; IR sum;
       four-state simulations
     - under 80 each
     - pass

The matcher's figures equal those of the previous build of record at
49e7996 (setup +1.5407 ns, hold +0.0496 ns, 10,388 placed cells, 9.31 mW),
whose partition inputs are unchanged, so that build was repeated.

ECO stage
---------

Round 0 found 111 nets over the antenna ratio, rebuilt the four scan_out
wires of the partitions (one diode on u_matcher3's old wire taken out),
gave the four SRAM clock branches 2 or 3 repeaters each and buffered
three partition outputs at their pins. The SRAM clock repeaters made
those clocks later, and after round 1 hold was -0.388 ns at ff and -0.928
ns at ss. Round 2 took delay stages out of the three SRAM clock branches
(0.56 to 0.74 ns) to balance them again, as the stage is written to do.
Rounds 3 to 5 repaired the last antenna nets. The stage's last report:

::

   ECO round final: 0 nets over the antenna ratio
   ss setup: worst slack 1.543 ns, total negative slack 0.000 ns
   ff hold: worst slack 0.052 ns, total negative slack 0.000 ns
   ss hold: worst slack 0.319 ns, total negative slack 0.000 ns
   ff setup: worst slack 4.702 ns, total negative slack 0.000 ns

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - matcher layout, floorplan rules, scan shift, hold buffers
     - pass; 129 hold buffers, 1,291 um2, 1.23% of the cell area
   * - matcher sign-off
     - SIGNOFF PASS, 28 checks (lock N/A, see above); goals 2 of 2
       (outline 215,096 um2); setup +1.541 ns at ss, hold +0.050 ns at ff;
       9,646 cells after synthesis, 10,388 placed, 105,340 um2 of cells,
       53.0% utilization; power 9.31 mW; IR drop 0.008%
   * - top floorplan rules, scan shift (8 chains), clock report
     - pass; insertion 3.905 ns, skew 0.409 ns and tap spread 10.1 ps
       at placement estimates
   * - top hold buffers
     - 26 cells, 260 um2, 0.16% of the cell area
   * - top sign-off
     - SIGNOFF PASS, 30 checks (lock N/A, see above); goals 4 of 4
       (outline 3,036,572 um2, latency 12 cycles, 8 LCTs per BX); setup
       +1.501 ns at ss, hold +0.053 ns at ff; port skew 0.237 ns; 11,471
       placed cells, 160,847 um2; 41,106 cells over all levels; worst
       slew 0.520 ns at ss (u_sram1 addr1[4]); power 84.84 mW; IR drop
       0.252% VPWR, 0.243% VGND; drc, lvs, antenna and routing pass
   * - flat timing, ss and ff, four partition contexts
     - pass: worst setup +1.528 ns at ss (top only), worst hold +0.038 ns
       at ff (top only), +0.050 ns inside each partition; every
       partition budget met; tap spread 32.1 ps, insertion 3.560 ns over
       8,522 registers, skew 0.482 ns; LCT outputs timed from the clk_bx
       pin +1.153 ns
   * - IR drop summed over both levels
     - pass: 0.261% power, 0.251% ground
   * - four-state simulations
     - pass (RTL and netlists of both levels; both bad cases fail)

Every bad case that ``make signoff`` runs beside its checks (scan chain
broken, hold buffers over, IR over, flat timing input load) failed as it
should. Figures through the SRAMs rest on their typical-only view and are
estimates.

SRAM pins
---------

The SRAM view limits its address and mask pins to 0.04 ns of slew, which
no kit driver meets, and the SDC holds them to 0.75 ns. ``make
sram-pin-slew`` on the build of record, with the kit's max (ss) and min
(ff) extraction:

.. list-table::
   :header-rows: 1

   * - Pins
     - Worst at ss (ns)
     - Worst at ff (ns)
   * - address, port 0
     - 0.482 (u_sram3 addr0[6])
     - 0.208 (u_sram3 addr0[6])
   * - address, port 1
     - 0.520 (u_sram1 addr1[4])
     - 0.220 (u_sram1 addr1[4])
   * - write mask
     - 0.435 (u_sram0 wmask0[0])
     - 0.198 (u_sram0 wmask0[0])
   * - data in
     - 0.618 (u_sram0 din0[22])
     - 0.279 (u_sram0 din0[13])
   * - chip select
     - 0.619 (u_sram1 csb1)
     - 0.254 (u_sram1 csb1)
   * - write enable
     - 0.397 (u_sram2 web0)
     - 0.160 (u_sram2 web0)
   * - clocks
     - 0.348 (u_sram2 clk1)
     - 0.154 (u_sram2 clk1)

The address and mask pins see up to 0.52 ns at ss and 0.22 ns at ff, 13
and 5.5 times the view's limit. The macro's setup and hold at those slews
are outside its characterised range and stay estimates. The SRAM clock
pins, at 1.97 ns in the previous build of record, are at 0.35 ns: the ECO
stage now buffers a clock pin that needs more than four diodes.

Antenna diodes
--------------

``make diode-classes`` on the build of record: 3,714 diodes, by class
other (input region and ring node) 2,513 on 295 nets, SRAM pins 661 on 55
nets, spine and partition words 387 on 122 nets, scan tree 142 on 8 nets,
clocks 9 on 3 nets, reset tree 2 on 2 nets. The causes are those of the
route record (runs/correlator_route.rst, Antenna diodes by net class).
