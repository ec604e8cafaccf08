Build of record of e368114: the antenna mend on both tops
=========================================================

The build of record of the antenna mend (runs/antenna_levels.rst) is one
``make signoff`` of commit e368114 in a fresh clone beside the locked
limits, at four threads a tool, started at 17:09 UTC and ended at 17:32
UTC with::

   signoff: failed checks: none
   signoff: 29 passed, 0 failed

Its build folder was a copy of the development build folder, so every
stage whose inputs' content had not changed came from there by its stamp:

* the matcher's stages and its views, written at 86a6a33 by the new
  abstract rule (17 output pins state their met3 metal);
* the top from floorplan to the post-route stage, run at 86a6a33 in the
  development folder. Its post-route database 5_3_eco.odb came out byte
  for byte as in an earlier run in that folder, so the final stage and
  the GDS were not run again;
* the chamber mask ECO, run by an earlier ``make signoff`` of 6cef881 in
  this same clone and folder (16:36 to 16:58, synthesis of the patched RTL
  and GDS included); e368114 touches none of its inputs. The patched
  RTL's synthesis, the equivalence reference, ran again here in 11 s; it
  is not an input of the ECO, which came by its stamp. That run was
  stopped after its top sign-off failed on the race that e368114 mends
  (the top's sign-off started beside the matcher's and found no run of
  the matcher's own: levels and lvs failed, and power_mw was 47.313 mW).

.. list-table::
   :header-rows: 1

   * - File
     - sha256 (first 16 digits)
   * - build/matcher/6_final.odb (equal to releases 1.2 and 1.3)
     - e473684c3e3161ab
   * - build/correlator/5_3_eco.odb
     - 4cf6489c230fd992
   * - build/correlator/6_final.odb (the ECO's start)
     - 55957362368dec7c
   * - build/correlator_mask/6_final.odb
     - 6a5b747e6a169d27

Top layout
----------

The route stage (development build, runs/antenna_levels.rst) left 5 nets
over the ratio with the partitions' metal included and 0 router markers,
with 360 diodes and 44 antenna buffers. The post-route stage ended in
three rounds with 0 nets over the ratio, having moved 3 clock sinks,
raised 2 clock nets and added 5 slow-net buffers, 8 macro output buffers,
7 diodes and 2 antenna buffers.

Chamber mask ECO
----------------

Two rounds::

   round 1: held pass on 195 nets (102 routed globally, 93 on their own guides), 9246 held, 3 router markers
   round 1: cleanup pass, 1 router markers
   round 1_region1: held pass on 33 nets (7 routed globally, 26 on their own guides), 9408 held, 0 router markers
   round 1: setup 1.078 ns, hold 0.055 ns, 14 nets over the antenna ratio, 0 touched pins over 0.675 ns of slew
   round 2: held pass on 30 nets (15 routed globally, 15 on their own guides), 9411 held, 0 router markers
   round 2: setup 1.075 ns, hold 0.056 ns, 0 nets over the antenna ratio, 0 touched pins over 0.675 ns of slew
   75 cells added, 165 fillers taken out under them
   237 nets routed again, and 140 nets released from holding
   21 repeaters planned before routing, 0 slew buffers and 0 antenna buffers added after routing

Round 1's 14 nets over the ratio took 15 diodes at their gates.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - matcher sign-off
     - SIGNOFF PASS, 29 checks, setup +1.541 ns at ss, hold +0.050 ns at ff, 9.31 mW
   * - top sign-off
     - SIGNOFF PASS, 32 checks, setup +1.036 ns at ss, hold +0.056 ns at ff, 84.56 mW (estimate, SRAM power); its antenna check notes that nothing fails under its 'tool:' row
   * - ECO top sign-off
     - SIGNOFF OPEN, 31 checks pass, open: goals (nets_rerouted 234, at most 200, in signoff/pending); setup +1.033 ns at ss, hold +0.057 ns at ff, 84.56 mW (estimate); frozen 7 of 7 with its 4 allowed clock changes; cells_added 60, cells_removed 0, cells_moved 0, cells_resized 0; equivalence with the resynthesised patched RTL; drc and lvs pass
   * - antenna ratios across the partition pins
     - pass on both tops: 832 nets, 3,245 pieces judged, worst 310 against 400 on met2 at u_station_south/older_half[46]$_DFF_P_/D (net east_event_data[250]); the bad cases fail as they must
   * - own checks on both tops
     - pass: floorplan rules, hold buffers (0.13% on both, 21 cells), tree-stage skew, diodes (367 on the top, 382 on the ECO top, limit 600), scan shift of all 8 chains with the scan order check on the ECO top (chain 4 at 709 with the four MASK flops after u_ring/u_config_bank/map_valid[3]), clock reports, IR sums, four-state runs on the RTL in both reset orders and on both tops' netlists
   * - flat timing, top and ECO top, at the corner extractions
     - pass at ss and ff in all four partition contexts (below)

Sign-off's record check passed on all three against runs/signoff.csv, so
no ``--record`` run was made.

Flat timing of the ECO top, from build/flat_timing_mask/summary.txt::

   PASS unannotated nets: top 0, u_matcher0 0, u_matcher1 0, u_matcher2 0, u_matcher3 0 (1601 loadless drivers left out)
   PASS tap spread 43.5 ps (limit 100 ps)
   PASS insertion delay 3.774 ns at u_matcher0/u_window/range_word[354]$_DFF_P_/CLK (limit 6.0 ns)
   PASS skew 0.507 ns over 8534 sinks, 3.267 ns at u_sram3/u_macro/clk0 to 3.774 ns at u_matcher0/u_window/range_word[354]$_DFF_P_/CLK (limit 0.7 ns)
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
     - +2.318 (u_matcher2)
     - +0.523 (u_matcher2)
   * - a partition to the top, worst of four
     - +2.904 (u_matcher2 and u_matcher3)
     - +0.322 (u_matcher0)
   * - top only
     - +0.897
     - +0.102
   * - ring_clk and crossings
     - +9.394
     - +0.097

The partition budgets held in all four contexts at both corners. The top
before the ECO: skew 0.514 ns over 8,530 sinks, 3.774 ns of insertion,
43.5 ps of tap spread, flat timing PASS at ss and ff. IR drop summed over
both levels on the ECO top: 0.2420% on VPWR and 0.2406% on VGND
(estimates, through the SRAMs' typical view).

Not run on this build: the ``--release`` runs, ``make handoff`` and
``make abstract-pins``.

A second ``make signoff`` of e368114, in a fresh clone with an empty
build folder at four threads a tool, started at 17:34 UTC. By 19:50 it
had written the matcher's 6_final.odb (e473684c3e3161ab) and views equal
to those above, and the top's 4_cts.odb (a1290d97b296d662) and
5_route.odb (7674b3afd4793c61) byte for byte as in the development
folder that this build took them from. It was stopped in the top's
post-route stage, so its ECO, GDS and checks did not run.
