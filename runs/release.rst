Release 1.0
===========

Release 1.0 is commit f67bcd5. Its clean-checkout ``make signoff`` is the
build of record (runs/build_of_record_1_0.rst), which ended with ``signoff: 14
passed, 0 failed``. The release runs and the hand-off views were made on
that build, with no stage run again.

Release runs
------------

``signoff run signoff/NAME.toml --release --out build/signoff/NAME_release``
at each level, in a second checkout of f67bcd5 whose build/ is the build
of record's folder, so that sign-off's lock check compared the locked
limits:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Not applicable
   * - ``matcher``
     - SIGNOFF PASS
     - 29 passed, lock among them
     - frozen, macros, rebuilt, levels, faults
   * - ``correlator``
     - SIGNOFF PASS
     - 31 passed, lock among them
     - frozen, rebuilt, faults

Figures of both runs equal those of the build of record's sign-off runs
(matcher setup +1.541 ns at ss, hold +0.050 ns at ff; correlator setup
+1.501 ns at ss, hold +0.053 ns at ff). Both record checks passed against
runs/signoff.csv. signoff/pending was empty, as the release bars require.
The correlator's drc check notes that it did not check density; sign-off
reads the GDS without fill, and the fill of the hand-off GDS was checked
only for its layers and its clearance to the macros (below).

Hand-off views
--------------

``make handoff`` in the build of record's checkout wrote the views of both
levels and read each back (runs/handoff_manifest_1_0.txt, written by
flow/handoff/handoff.sh, gives each file's checksum, source database,
stage and commit):

::

   PASS matcher read back from matcher.lef and matcher_ss.lib
   PASS matcher read back from matcher.lef and matcher_tt.lib
   PASS matcher read back from matcher.lef and matcher_ff.lib
   PASS build/handoff/matcher/matcher.gds: top cell matcher, outline 506.920 x 424.320 um, 210 pin labels
   PASS correlator read back from correlator.lef and correlator_ss.lib
   PASS correlator read back from correlator.lef and correlator_tt.lib
   PASS correlator read back from correlator.lef and correlator_ff.lib
   PASS build/handoff/correlator/correlator.gds: top cell correlator, outline 2395.680 x 1267.520 um, 319 pin labels

Its bad cases (a renamed cell, a renamed pin, a Liberty without arcs, a
GDS of the wrong size, a missing pin label, fill on a drawing datatype)
each failed with the expected message, and the good case passed. Fill
kept after the 3 um clearance to the macros: matcher met2 287, met3 3,693,
met4 10,965 shapes; correlator met2 121,870, met3 120,905, met4 144,234,
met5 17,818 shapes (none on met1 at either level).

Not run for the release
-----------------------

The views were read back by OpenROAD and KLayout only. No chip-level
assembly, chip-level DRC or LVS with the block placed, or timing with the
chip's clock distribution was run (doc/integration.rst, What was run).

Release 1.1
-----------

Release 1.1 is release 1.0 with the chamber mask ECO. Its build of record
is the clean-checkout ``make signoff`` of commit de35d8e
(runs/build_of_record.rst). On that build, from the build's own checkout,
which sits beside the locked limits:

::

   signoff run signoff/correlator_mask.toml --release --out build/signoff/correlator_mask_release

   PASS  lock         2 of 2 items passed
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   FAIL  goals        5 of 6 items passed
           fail nets_rerouted: 731 (at most 200)
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL correlator_mask (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults

Every other check passed, as in the build of record's own run, whose
verdict was SIGNOFF OPEN with the goal on the pending list. The release
bars admit no open item, so release 1.1 is not signed off until the
rerouted-net goal is met, and the clock report on the final database
(0.910 ns of skew, listed for both tops) fails there too. The matcher's
views are release 1.0's, and its own release run stands (above).

``make handoff`` wrote release 1.1's views on this build and read each
back: the ECO top's from build/correlator_mask/6_final.odb and the
matcher's, which are release 1.0's. It ran in a checkout of commit
8f2d2d9 on the build folder, since de35d8e wrote the manifest's stage
field with commas; the two commits differ in no file that a stage reads,
only in flow/handoff/handoff.sh's manifest text and in comments and
pending reasons under signoff/. runs/handoff_manifest_1_1.txt is the
manifest, naming the ECO stage and its database for every top view.

::

   PASS matcher read back from matcher.lef and matcher_ss.lib
   PASS matcher read back from matcher.lef and matcher_tt.lib
   PASS matcher read back from matcher.lef and matcher_ff.lib
   PASS build/handoff/matcher/matcher.gds: top cell matcher, outline 506.920 x 424.320 um, 210 pin labels
   PASS correlator read back from correlator.lef and correlator_ss.lib
   PASS correlator read back from correlator.lef and correlator_tt.lib
   PASS correlator read back from correlator.lef and correlator_ff.lib
   PASS build/handoff/correlator/correlator.gds: top cell correlator, outline 2395.680 x 1267.520 um, 319 pin labels

The read-back checks failed their bad inputs as expected, as for release
1.0.

Release 1.2
-----------

Release 1.2 is commit 288eefe. Its build of record is the clean-checkout
``make signoff`` of that commit (runs/build_288eefe.rst), which ended
with ``signoff: 27 passed, 0 failed``. On that build, in the build's own
checkout, which sits beside the locked limits:

::

   signoff run signoff/matcher.toml --release --out build/signoff/matcher_release
   SIGNOFF PASS matcher: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

   signoff run signoff/correlator.toml --release --out build/signoff/correlator_release
   SIGNOFF PASS correlator: 32 passed; not applicable: rebuilt, faults

   signoff run signoff/correlator_mask.toml --release --out build/signoff/correlator_mask_release
   SIGNOFF PASS correlator_mask: 32 passed; not applicable: rebuilt, faults

Before, on the clean-checkout build of 6332909, the ECO top could not be
built and had no release run (runs/build_6332909.rst); the top's release
run there also gave SIGNOFF PASS with 32 checks. signoff/pending was
empty, as the release bars require.

``make handoff`` then wrote release 1.2's views on this build and read
each back: the ECO top's from build/correlator_mask/6_final.odb and the
matcher's from build/matcher. runs/handoff_manifest_1_2.txt is the manifest
(commit 288eefe, working tree matching it in every file that the stages
read).

::

   PASS matcher read back from matcher.lef and matcher_ss.lib
   PASS matcher read back from matcher.lef and matcher_tt.lib
   PASS matcher read back from matcher.lef and matcher_ff.lib
   PASS build/handoff/matcher/matcher.gds: top cell matcher, outline 506.920 x 424.320 um, 210 pin labels
   PASS correlator read back from correlator.lef and correlator_ss.lib
   PASS correlator read back from correlator.lef and correlator_tt.lib
   PASS correlator read back from correlator.lef and correlator_ff.lib
   PASS build/handoff/correlator/correlator.gds: top cell correlator, outline 2395.680 x 1267.520 um, 319 pin labels
   PASS abstract pins: all 1037 pin shapes of build/handoff/correlator/correlator.lef as in tests/fixtures/correlator_1_0_pins.txt
   case moved_clock_pin: FAIL abstract pins: 1 missing, 1 new, against tests/fixtures/correlator_1_0_pins.txt

The read-back checks failed each of their bad inputs with the expected
message, and ``make abstract-pins`` failed its moved clock pin, as it
must. Not run for the release, as before: chip-level assembly, chip-level
DRC and LVS with the block placed, timing with the chip's clock
distribution, and a density check of the hand-off GDS with its fill.

Release 1.3
-----------

Release 1.3 is not released. Its build of record is the clean-checkout
``make signoff`` of commit 7f6a836 (runs/build_7f6a836.rst), which ended
with 27 passed and 0 failed. On that build, from the same checkout beside
the locked limits:

::

   signoff run signoff/matcher.toml --release --out build/signoff/matcher_release
   SIGNOFF PASS matcher: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

   signoff run signoff/correlator.toml --release --out build/signoff/correlator_release
   SIGNOFF PASS correlator: 32 passed; not applicable: rebuilt, faults

   signoff run signoff/correlator_mask.toml --release --out build/signoff/correlator_mask_release
   FAIL  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 283 (at most 200)
   SIGNOFF FAIL correlator_mask (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults

The ECO top, which is the top that is delivered, fails the release bars
on its own size goal alone (runs/correlator_mask_eco_1_3.rst). ``make
handoff`` wrote release 1.3's views on this build, the ECO top's from
build/correlator_mask/6_final.odb and the matcher's from build/matcher,
and read each back; runs/handoff_manifest.txt is the manifest (commit
7f6a836, working tree matching it in every file that the stages read).
``make abstract-pins`` found all 1,037 pin shapes of the top's abstract
as in release 1.0. Release 1.2 stays the released version.

The earlier build of bc32da6 (runs/build_bc32da6.rst) had the same
matcher and top, whose release runs passed from a checkout of 097f12f;
its ECO did not complete.

Targets of releases 1.0 to 1.2
==============================

The targets tables of the earlier releases, as the README gave them while
each was the latest. Their flat timing figures (setup and hold across both
levels, partition budgets, tap spread, insertion and skew) and the
partition views that the top's sign-off read came from the flow's nominal
extraction at both ss and ff, not from the maximum RC rules at ss and the
minimum ones at ff that sign-off uses. Sign-off's own figures were
extracted at the right corners.

Targets of release 1.2
----------------------

Measured on the ECO top, the released top, in the build of record of
release 1.2 (commit 288eefe, runs/build_288eefe.rst). Each run named is a
step of that build. The flat figures came from the flow's nominal
extraction at both corners, not from the maximum RC rules at ss and the
minimum ones at ff (runs/extraction_corners.rst).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - latency and throughput with MASK at 0; with one chamber masked
     - at most 18 cycles, 8 LCTs per BX; 6 LCTs per BX
     - 12 cycles, 8.00; 12 cycles, 6.00
     - ECO sign-off, bench
   * - ECO top sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 32 checks; setup +1.043 ns at ss, hold +0.035 ns at ff, 84.49 mW (estimate, SRAM power)
     - ECO sign-off, runs/signoff.csv
   * - top and matcher sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 32 and 29 checks; top +1.051 / +0.035 ns, matcher +1.541 / +0.050 ns
     - correlator and matcher sign-off
   * - release bars
     - SIGNOFF PASS with ``--release``
     - SIGNOFF PASS for matcher, top and ECO top
     - runs/release.rst
   * - size of the change
     - cells added at most 120, nets routed again at most 200
     - 63 cells (plus 14 diodes), 190 nets
     - ECO sign-off, frozen and goals
   * - setup and hold, flat across both levels, ss and ff
     - met in all four partition contexts
     - met: top only +1.050 ns at ss, +0.060 ns at ff; inside each partition +1.700 and +0.050 ns
     - make flat-timing-mask
   * - H-tree taps, insertion, skew over every clk_bx sink, flat, ss
     - 100 ps, 6.0 ns, 0.7 ns
     - 41.4 ps, 3.661 ns, 0.616 ns over 8,534 sinks (SRAM clock pins included)
     - make flat-timing-mask, make clock-report-mask
   * - scan chains
     - every flop on a chain, order as planned
     - 8 chains shift; chain 4 at 709 flops with the 4 MASK flops inserted
     - make scan-shift-mask
   * - hold buffers, IR sum, floorplan rules, four-state, diodes
     - under 8%, 3% per rail, rules met, no unknown output, at most 600
     - 0.27%; 0.2417% and 0.2403% (estimates); met; met; 320
     - make hold-buffers-mask ir-sum-mask check-floorplan-mask fourstate-mask diode-classes
   * - size
     - about 69,000 cells as placed
     - 41,171 over all levels (sign-off's count), **missed** (Status)
     - ECO sign-off


Release 1.1
-----------

Measured on the ECO top in the build of record of release 1.1 (commit
de35d8e). The ECO's earlier run on release 1.0's build folder gave the same
database, byte for byte (runs/correlator_mask_eco.rst).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - latency and throughput with MASK at 0
     - at most 18 cycles, 8 LCTs per BX
     - 12 cycles, 8.00
     - ECO sign-off, bench (``+test=workload``)
   * - throughput with one chamber masked
     - 6 LCTs per BX
     - 6.00, 12 cycles
     - ECO sign-off, bench (``+test=mask_workload``)
   * - ECO top sign-off
     - SIGNOFF PASS
     - SIGNOFF OPEN, 31 checks pass, open: goals. Setup +1.505 ns at ss, hold +0.055 ns at ff, 84.84 mW, equivalence with the patched RTL, frozen placement, pins and clock tree
     - ECO sign-off, runs/signoff.csv
   * - size of the change
     - cells added and nets routed again, each at most twice the plan's 60 and 100
     - 39 cells added (plus 13 antenna diodes, no filler counted); 731 nets routed again, **missed**
     - ECO sign-off, frozen
   * - setup and hold, flat across both levels, ss and ff
     - met in all four partition contexts
     - met: worst setup +1.537 ns at ss, worst hold +0.044 ns at ff (top only)
     - make flat-timing-mask
   * - H-tree taps, insertion, skew over the registers, flat, ss
     - 100 ps, 6.0 ns, 0.7 ns
     - 32.1 ps, 3.560 ns, 0.476 ns over 8,526 registers
     - make flat-timing-mask
   * - clock skew with the SRAM clock pins, ss
     - at most 0.7 ns
     - 0.910 ns, **missed** (as release 1.0)
     - make clock-report-mask
   * - scan chains
     - every flop on a chain, order as planned
     - 8 chains shift; chain 4 at 709 flops with the MASK flops after map_valid[1]
     - make scan-shift-mask
   * - hold buffers, IR sum, floorplan rules, four-state
     - under 8%, 3% per rail, rules met, no unknown output
     - 0.16%; 0.261% and 0.251%; met; met on the patched RTL and both netlists
     - make hold-buffers-mask ir-sum-mask check-floorplan-mask fourstate-mask

Release 1.0
-----------

All measured figures are from the build of record (commit f67bcd5). The
two bench figures come from sign-off's bench check in the same run.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - latency, cathode to second LCT word
     - at most 18 cycles
     - 12 cycles
     - correlator sign-off, bench (``correlator_tb +test=workload``)
   * - throughput
     - 8 LCTs per BX
     - 8.00
     - correlator sign-off, bench (``correlator_tb +test=workload``)
   * - setup and hold, flat across both levels, extracted, ss and ff, 5% OCV
     - met in all four partition contexts
     - met: worst setup +1.528 ns at ss (top only), worst hold +0.038 ns at ff (top only), +0.050 ns inside the partitions
     - scripts/flat_timing.sh
   * - partition budgets in all four contexts
     - input 7.0 ns max, -0.1 ns min; output 8.0 ns, hold 0.15 ns (plan, Partition budgets)
     - met: input min at least +0.011 ns at ff (u_matcher1), input max at most 6.505 ns, output at most 7.379 ns, output hold at most -0.149 ns
     - scripts/flat_timing.sh
   * - H-tree tap arrivals at ss
     - within 100 ps
     - 32.1 ps flat (1.935 to 1.967 ns)
     - scripts/flat_timing.sh
   * - clock insertion delay, flat, ss
     - at most 6.0 ns
     - 3.560 ns, latest of 8,522 registers (mean 3.419 ns)
     - scripts/flat_timing.sh
   * - clock skew, flat, ss
     - at most 0.7 ns
     - 0.482 ns
     - scripts/flat_timing.sh
   * - LCT outputs timed from the clk_bx pin, port register insertion
     - plan: setup met, insertion at most 4.5 ns
     - +1.153 ns; 4.070 ns mean, 4.413 ns late
     - scripts/flat_timing.sh
   * - top sign-off (partitions by their views)
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks; setup +1.501 ns at ss, hold +0.053 ns at ff; worst slew 0.520 ns (limit 0.75); port skew 0.237 ns
     - correlator sign-off, runs/signoff.csv
   * - matcher sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks; setup +1.541 ns at ss, hold +0.050 ns at ff
     - matcher sign-off, runs/signoff.csv
   * - release bars
     - SIGNOFF PASS with ``--release``
     - SIGNOFF PASS at both levels
     - runs/release.rst
   * - outlines
     - matcher 215,000 to 215,200 um2, die 3,036,000 to 3,037,200 um2
     - 215,096 um2 and 3,036,572 um2, judged as goals by both sign-off runs
     - both sign-off runs
   * - hold buffers per level
     - under 8% of cell area
     - matcher 1.23% (129 cells), top 0.16% (26 cells)
     - scripts/hold_buffer_area.tcl
   * - static IR drop, both levels summed
     - at most 3% per rail (2% top, 1% partition)
     - 0.261% power, 0.251% ground (top 0.252% and 0.243%, matcher 0.008% each); estimates, as the SRAMs' power is
     - scripts/ir_sum.py on both sign-off runs
   * - matcher utilization
     - 48%
     - 48.0% at the floorplan, 53.0% routed (cells, taps and repair)
     - matcher placement and sign-off
   * - size
     - about 69,000 cells as placed: partition about 15,000, top about 9,000
     - 41,106 over all levels: partition 10,388 placed cells, top 11,471 placed cells with 3,714 antenna diodes and the repair and ECO buffers
     - both sign-off runs, ``make diode-classes``
