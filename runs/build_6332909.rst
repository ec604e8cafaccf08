Clean-checkout build of commit 6332909 (release 1.2, not the build of record)
=============================================================================

One ``make signoff`` of commit 6332909 in a fresh clone with
an empty build folder, started at 03:07 UTC, four threads a tool on the
15-core machine. It is not release 1.2's build of record: its chamber mask
ECO script predates the changes that the ECO needed on the new top, and
the ECO stopped there (below). It shows that the release 1.2 top and the
matcher rebuild from committed files alone.

Reproduction
------------

* The matcher's 6_final.odb equals release 1.1's build of record's byte
  for byte, and so release 1.0's: the partition is unchanged.
* The top's 4_cts.odb and 6_final.odb equal those of the development run
  of the same flow scripts (commit 033bd28) byte for byte. The GDS differs
  in its header's date only.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - matcher_layout, matcher sign-off and own checks
     - passed (layout 1,735 s); SIGNOFF PASS, 29 checks, setup +1.541 ns,
       hold +0.050 ns
   * - correlator_layout
     - passed (2,965 s)
   * - correlator sign-off
     - 31 checks pass; record fails, since runs/signoff.csv at this commit
       held release 1.0's figures. The record run below wrote the new
       ones.
   * - floorplan rules, hold buffers
     - passed; hold buffers 45 cells, 0.27% of the cell area
   * - tree-stage skew estimate
     - passed: 0.387 ns over every sink, 3.556 to 3.943 ns
   * - diode report
     - passed: 306 diodes, limit 600; both bad cases fail
   * - scan shift
     - passed: all eight chains, the broken chain fails
   * - flat timing, ss and ff, four partition contexts
     - passed: skew 0.633 ns over 8,530 sinks (3.028 ns at
       u_sram0/u_macro/clk0 to 3.661 ns at
       u_matcher1/u_window/range_word[354]), insertion 3.661 ns, tap
       spread 41.4 ps

The run ended after 107 minutes with ``signoff: 16 passed, 11 failed``:

::

    signoff: failed checks: mask_layout correlator_signoff mask_floorplan mask_scan_shift
      mask_hold_buffers mask_diodes mask_clocks mask_signoff mask_flat_timing mask_ir_sum mask_fourstate

Besides the rows above, the clock reports at the tree stage and on the
final database passed (quoting the flat run: skew 0.633 ns, insertion
3.661 ns), the IR sum over both levels passed (0.2417% and 0.2402%), and
the four-state runs passed. The ECO (mask_layout) stopped after 1,218 s
with one router marker after the cleanup pass of its fourth round, as in
its development run with the same script (runs/correlator_mask_eco.rst),
and the ECO top's nine checks and its four-state run could not run. The
top's sign-off failed only its record item.

``signoff run signoff/correlator.toml --record`` on this build, from a
checkout of 6332909, gave SIGNOFF PASS with 31 checks and wrote the top's
figures (setup +1.051 ns at ss, hold +0.035 ns at ff, 84.48 mW, 165,251
um2 of cell area, 1,437,940 um of wire), committed in 7f7bcb4. Power and
every figure through an SRAM rest on the SRAM's typical-only view and are
estimates.

``signoff run signoff/correlator.toml --release`` on this build, from a
checkout of 7f7bcb4 (this commit's sign-off files with the new figures),
gave SIGNOFF PASS with 32 checks. No release run of the ECO top and no
hand-off were possible.
