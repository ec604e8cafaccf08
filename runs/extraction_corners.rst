Flat timing and partition views at the extraction corners
=========================================================

Sign-off extracts the slow corner with the kit's maximum RC rules and the
fast corner with its minimum RC rules. Our own timing did not: the final
stage of both levels and the chamber mask ECO wrote one SPEF with the
flow's nominal rules, which the flat timing read at ss and at ff, and the
matcher's timing views (matcher_ss.lib, matcher_ff.lib, matcher_clock.txt)
came from the same nominal extraction. So the flat figures of releases
1.0 to 1.2 (setup and hold across both levels, the partition budgets in
the four contexts, tap spread, insertion and skew), the flat timing
reports handed over with them, and the partition views that the top's
sign-off read were never measured at the extraction corner where they
must hold.

Fix
---

Each level's final stage, and the ECO, now writes 6_final_ss.spef from
the maximum rules and 6_final_ff.spef from the minimum rules, after the
database and netlists are written. The flat timing reads the file of the
corner it times, names both files in its summary, and stops before
timing when a file is missing or when a level's ss file holds no more
wire capacitance than its ff file (swapped files, or one extraction
under both names). The matcher's views are written one corner per
session, each from its own extraction: maximum at ss, nominal at tt and
minimum at ff. The matcher's clock range for the top's tree estimate
reads the ss file.

Partition views
---------------

The matcher's layout is unchanged (its 6_final.odb equals release 1.2's
byte for byte). Its views, written from that database once with the
flow's nominal rules at both corners and once as now:

.. list-table::
   :header-rows: 1

   * - Figure of the view
     - Nominal rules
     - Corner rules
   * - clk_bx insertion at ss, mean and latest register (matcher_clock.txt)
     - 1.562 / 1.662 ns
     - 1.596 / 1.696 ns
   * - result_data clock to output at ff, fastest arc
     - 0.903 ns
     - 0.887 ns
   * - event_data hold constraint at ff, largest
     - 0.145 ns
     - 0.132 ns
   * - result_data clock to output at ss, slowest arc
     - 6.587 ns
     - 6.668 ns
   * - event_data setup constraint at ss, largest
     - 0.466 ns
     - 0.437 ns

The top balances its port registers to the partition's insertion at ss,
so the top's tree now aims 34 ps later, and the partition's outputs reach
the spine 16 ps earlier at ff than the old view said, which is the
direction that eats hold at the stations and the output region.

The partition views above were written by the matcher's own make
targets in the build of 9021857 (runs/build_9021857.rst); the nominal
ones by the same abstract script with the flow's nominal rules put back,
in a scratch folder outside the build.

Flat timing
-----------

Not measured yet. The flat run needs the top's final database and SPEFs,
and the release 1.3 top did not finish its post-route stage
(runs/build_9021857.rst, signoff/pending). The flat script's new checks
ran only on their bad inputs: in a small routed block the ss file held
0.00588 pF and the ff file 0.00510 pF, and swapped files, one file under
both names and a file without a capacitance unit each stopped the run.
On the matcher the ss file holds 78.70 pF of wire capacitance and the ff
file 64.06 pF (nominal rules: 71.67 pF; the flow's old rules: 73.21 pF).
The check cannot tell a nominal file named as the ss one, since nominal
capacitance still lies above the minimum.

So no flat figure of any release has yet been measured at the extraction
corners where the targets must hold. The top's own stage reports of the
new build, which extract with the same max and min rules, give setup
+1.070 ns at ss and hold +0.086 ns at ff before the last post-route
round.
