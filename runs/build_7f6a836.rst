Release 1.3 build of record: commit 7f6a836
===========================================

The build of record of release 1.3 is one ``make signoff`` of commit
7f6a836 in a fresh clone beside the locked limits, at four threads a
tool, started at 14:48 UTC and ended at 15:20 UTC with::

   signoff: failed checks: none
   signoff: 27 passed, 0 failed

It ran in the build folder of the earlier builds (runs/build_bc32da6.rst),
so every stage whose inputs' content had not changed came from there by
its stamp. The top's post-route stage had run again in the same folder in
the make signoff of 1625a1b at 13:31, since flow/common/held_routing.tcl
changed, and wrote the same 5_3_eco.odb as before; 5d5f011 and 7f6a836
change only the ECO script, a document and signoff/pending, so the top's
layout came by stamp and the chamber mask ECO ran in this build.

.. list-table::
   :header-rows: 1

   * - File
     - sha256 (first 16 digits)
   * - build/matcher/6_final.odb (equal to release 1.2's)
     - e473684c3e3161ab
   * - build/correlator/5_3_eco.odb (equal to the build of bc32da6)
     - 90781497ddc68775
   * - build/correlator/6_final.odb (the ECO's start)
     - 478cd2ef0e85dedd
   * - build/correlator_mask/6_final.odb (equal to the ECO's development run)
     - b8eec6c3df15fa53

Chamber mask ECO
----------------

Three rounds in 18 minutes, synthesis of the patched RTL and GDS included
(runs/correlator_mask_eco_1_3.rst)::

   round 1: held pass on 201 nets (102 routed globally, 99 on their own guides), 9248 held, 2 router markers
   round 1_region1: held pass on 38 nets (1 routed globally, 37 on their own guides), 9411 held, 0 router markers
   round 3: setup 1.057 ns, hold 0.085 ns, 0 nets over the antenna ratio, 0 touched pins over 0.675 ns of slew
   75 cells added, 170 fillers taken out under them
   247 nets routed again, and 144 nets released from holding
   23 repeaters planned before routing, 0 slew buffers and 3 antenna buffers added after routing

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - matcher sign-off
     - SIGNOFF PASS, 29 checks, setup +1.541 ns at ss, hold +0.050 ns at ff, 9.31 mW
   * - top sign-off
     - SIGNOFF PASS, 32 checks, setup +1.024 ns at ss, hold +0.084 ns at ff, 84.56 mW (estimate, SRAM power)
   * - ECO top sign-off
     - SIGNOFF OPEN, 31 checks pass, open: goals (nets_rerouted 283, at most 200, in signoff/pending); setup +1.021 ns at ss, hold +0.084 ns at ff, 84.57 mW (estimate); frozen 7 of 7 with its 4 allowed clock changes; cells_added 65, cells_removed 0, cells_moved 0, cells_resized 0; equivalence with the resynthesised patched RTL; drc and lvs pass
   * - own checks on both tops
     - pass: floorplan rules, hold buffers (0.13% on both, 21 cells), tree-stage skew, diodes (350 on the top, 360 on the ECO top, limit 600), scan shift of all 8 chains with the scan order check on the ECO top (chain 4 at 705 with the four MASK flops after u_ring/u_config_bank/map_valid[3]), clock reports, IR sums, four-state runs on the RTL in both reset orders and on both tops' netlists
   * - flat timing, top and ECO top, at the corner extractions
     - pass at ss and ff in all four partition contexts (below)

Flat timing of the ECO top, from build/flat_timing_mask/summary.txt::

   PASS unannotated nets: top 0, u_matcher0 0, u_matcher1 0, u_matcher2 0, u_matcher3 0 (1601 loadless drivers left out)
   PASS tap spread 51.6 ps (limit 100 ps)
   PASS insertion delay 3.762 ns at u_matcher1/u_window/range_word[354]$_DFF_P_/CLK (limit 6.0 ns)
   PASS skew 0.490 ns over 8534 sinks, 3.273 ns at u_sram3/u_macro/clk0 to 3.762 ns at u_matcher1/u_window/range_word[354]$_DFF_P_/CLK (limit 0.7 ns)
   PASS flat timing (ss PASS, ff PASS)

.. list-table::
   :header-rows: 1

   * - Group
     - Setup WNS at ss (ns)
     - Hold WNS at ff (ns)
   * - inside each partition
     - +1.541
     - +0.053
   * - top to a partition, worst of four
     - +2.332 (u_matcher2)
     - +0.522 (u_matcher2)
   * - a partition to the top, worst of four
     - +2.920 (u_matcher2)
     - +0.327 (u_matcher0)
   * - top only
     - +0.897
     - +0.105
   * - ring_clk and crossings
     - +9.399
     - +0.097

The partition budgets held in all four contexts at both corners. IR drop
summed over both levels on the ECO top: 0.2420% on VPWR and 0.2406% on
VGND (estimates, through the SRAMs' typical view).

Release runs and hand-off
-------------------------

From this checkout on this build (runs/release.rst)::

   SIGNOFF PASS matcher: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS correlator: 32 passed; not applicable: rebuilt, faults
   SIGNOFF FAIL correlator_mask (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults

``make handoff`` wrote and read back the views of the ECO top and the
matcher (runs/handoff_manifest.txt), and ``make abstract-pins`` found all
1,037 pin shapes of the top's abstract as in release 1.0.
