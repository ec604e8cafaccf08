Build of record at 49e7996 (superseded)
=======================================

The build of record is one ``make signoff`` at commit 49e7996, at four
threads, in a fresh clone with build/ linked to an empty folder. It
reached 49e7996 in two steps. The clone was made at 16e8fe9 and ``make
signoff`` ran there from an empty build/: it built and signed off the
matcher and built the top through routing, and the top's ECO stage then
stopped in its fourth round (below). The fix (eco.tcl, and the sign-off
driver) is 49e7996. The same clone was moved to 49e7996 and ``make
signoff`` run again. No input of any stage up to the top's routing had
changed, so those stages were kept by their content stamps, and the ECO
stage and everything after it ran anew.

Repeatability
-------------

The clean rebuild of the previous session did not repeat the development
build (partition mean insertion 1.563 against 1.565 ns). Stage by stage,
the partition's databases were equal up to 3_scan.odb and differed from
4_cts.odb on, with identical inputs. The two cts logs differed in one
line: optimize_mirroring after the tree's repair mirrored 2,830 cells in
one run and 2,829 in the other. Run again on the same 3_scan.odb at four
threads it gave 2,829 or 2,830; at one thread, 2,830 twice. Setting one
thread for that command alone did not help, and the same command on a
database written just before it and read back gave 2,829 in ten runs out
of ten, at one or four threads. The result therefore depends on state that
the multi-threaded repair leaves in memory, not on the database. The
command saved 1.2% of wire length and was taken out of
flow/matcher/cts.tcl (commit 16e8fe9). The top's later stages now also
hash the partition's and the SRAM's timing views into their stamps.

To check the fix, a second fresh clone (repeat) ran ``make signoff`` at
16e8fe9 beside the first. Both gave byte-identical 4_cts.odb, 5_route.odb,
6_final.odb, 6_final.v and 6_final.def for the partition, identical views
(matcher.lef, matcher_ss.lib, matcher_ff.lib, matcher_clock.txt) and
identical top databases from 1_synth.v through 5_route.odb. The partition
SPEFs differ only in their ``*DATE`` line. Both ECO stages stopped at the
same point with the same message. A third fresh clone at 49e7996, started
from an empty build/, gave the same partition databases again; its top was
still running when this record was written.

ECO stage at 16e8fe9
--------------------

::

   ECO round 4: 0 nets over the antenna ratio
   scan_out[0]: 1.761 ns from the partition pin at ss
   u_matcher0/scan_out: 4 repeaters removed, 2 placed over 850 um
   Error: eco.tcl, 698 invalid command name "NULL"

Rounds 2 and 3 had split slow nets on u_matcher0's scan_out wire with
buffers on the path clear of the macros, which pushed the wire past its
1.75 ns budget. Round 4 rebuilt the wire, which took those nets out, and
then tried to split a net from the list made before the rebuild. The
stage now leaves a scan_out wire under the slew limit to its own repeaters
and skips any listed net that the rebuild took out. The sign-off driver
had also run the failed ECO stage again for each later check of the top
(scan shift, hold buffers), an hour each; a level whose layout fails now
has its other checks counted as failed without running.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - matcher layout, floorplan rules, scan shift, hold buffers
     - pass; 129 hold buffers, 1,291 um2, 1.23% of the cell area
   * - matcher sign-off
     - SIGNOFF PASS, 28 checks; goals 2 of 2 (outline 215,096 um2); setup
       +1.541 ns at ss, hold +0.050 ns at ff; 10,388 placed cells,
       105,340 um2; power 9.31 mW; IR 0.008%
   * - top layout (ECO: 6 rounds, 0 antenna nets, 0 router markers)
     - pass
   * - top floorplan rules, scan shift (8 chains), clock report
     - pass; insertion 3.915 ns and skew 0.337 ns at placement estimates
   * - top hold buffers
     - 27 cells, 265 um2, 0.17%
   * - top sign-off
     - SIGNOFF FAIL, 29 passed, electrical failed; goals 4 of 4 (outline
       3,036,572 um2, latency, throughput); setup +1.405 ns at ss, hold
       +0.067 ns at ff; port skew 0.226 ns; 11,211 placed cells, 160,159
       um2; power 85.20 mW; IR 0.252%; drc, lvs, antenna, routing pass
   * - flat timing, ss and ff, four contexts
     - pass (runs/partition_input_hold.rst)
   * - IR drop summed over both levels
     - pass: 0.261% power, 0.252% ground (top 0.252% and 0.244%, matcher 0.008%)
   * - four-state simulations
     - pass (RTL and netlists of both levels; both bad cases fail)

The electrical failure:

::

   fail slew/func/ss_100C_1v60: 58 pins over; worst u_sram2/u_macro/clk1 1.972 ns (at most 0.75), ANTENNA_1743/DIODE 1.611 ns (at most 0.75)
   fail slew/func/ff_n40C_1v95: 1 pins over; worst u_sram2/u_macro/clk1 0.9288 ns (at most 0.75)

The ECO's own report after its last round lists the same pins. Round 0's
antenna check found the leaf net of u_sram2's clock tree
(clknet_1_1__leaf_clk_bx_branch_u_sram2_clocks_clock, into clk1) far over
the ratio, since the SRAM's pins are given 0.06 um2 of gate. The stage
gives a clock net as many diodes as its ratio needs, which here was 54, and
their 53 fF at the end of the leaf wire took the pin to 1.97 ns. Most of
the other 57 pins are those diodes, and the rest lie on u_matcher0's
scan_out net (1.58 to 1.61 ns), where the partition's own output drives the
first stretch of the rebuilt wire and a diode sits at its far end. The
development build had no such clock net, and its stage run gave no slew
over the limit. The stage now puts a clkbuf_8 beside a clock pin that
needs more than four diodes (runs/correlator_eco.rst).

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
     - 0.466 (u_sram3 addr0[5])
     - 0.211 (u_sram0 addr0[6])
   * - address, port 1
     - 0.622 (u_sram2 addr1[4])
     - 0.258 (u_sram2 addr1[4])
   * - write mask
     - 0.327 (u_sram3 wmask0[3])
     - 0.169 (u_sram3 wmask0[3])
   * - data in
     - 0.636 (u_sram0 din0[18])
     - 0.295 (u_sram0 din0[18])
   * - chip select
     - 0.549 (u_sram2 csb0)
     - 0.250 (u_sram2 csb0)
   * - write enable
     - 0.458 (u_sram3 web0)
     - 0.206 (u_sram3 web0)
   * - clocks
     - 1.966 (u_sram2 clk1)
     - 0.924 (u_sram2 clk1)

So the address and mask pins see up to 0.62 ns at ss and 0.26 ns at ff,
15 and 6 times the view's limit. The macro's setup and hold at those
slews are outside its characterised range and stay estimates.

Antenna diodes
--------------

``make diode-classes`` on the build of record: 3,484 diodes, by class other
(input region and ring node) 2,004 on 301 nets, SRAM pins 707 on 53 nets,
spine and partition words 552 on 138 nets, scan tree 90 on 7 nets, clocks
89 on 10 nets, reset tree 42 on 2 nets. The causes are those of the route
record (runs/correlator_route.rst, Antenna diodes by net class).

``make signoff`` ended with ``signoff: 13 passed, 1 failed``, the one
being the top's sign-off.

Not run
-------

The clkbuf_8 change of the ECO stage was run on the build of record's
5_route.odb in a separate folder (runs/correlator_eco.rst), but no sign-off
has run on its result, and no build of record contains it.
