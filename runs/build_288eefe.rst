Build of record, release 1.2
============================

The build of record of release 1.2 is one ``make signoff`` of commit
288eefe in a fresh clone, with build/ linked to an empty folder, at four
threads a tool on the 15-core machine. It started at 08:31 UTC and ended
after 96 minutes with ``signoff: 27 passed, 0 failed``. No ``--record``
was given: each sign-off run compared its figures with runs/signoff.csv
at that commit, and every record check passed. The clone sat beside the
locked limits, so sign-off's lock check compared them in every run.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Power (mW)
     - Cell area (um2)
     - Wire (um)
   * - matcher
     - SIGNOFF PASS, 29 checks
     - +1.541
     - +0.050
     - 9.31
     - 105,340
     - 416,380
   * - correlator (release 1.2 top)
     - SIGNOFF PASS, 32 checks
     - +1.051
     - +0.035
     - 84.48
     - 165,251
     - 1,437,935
   * - correlator_mask (release 1.2 top with the chamber mask ECO)
     - SIGNOFF PASS, 32 checks
     - +1.043
     - +0.035
     - 84.49
     - 165,940
     - 1,452,844

Power and every figure through an SRAM rest on the SRAM's typical-only
view and are estimates.

Reproduction
------------

A second build of the same commit ran beside this one in the
development worktree (the same make targets through ``make gds-mask``,
four threads a tool, its own build folder). The two builds agree byte for
byte in every database and netlist compared:

.. list-table::
   :header-rows: 1

   * - File
     - Both builds
     - sha256 (first 16 digits)
   * - build/matcher/6_final.odb
     - equal
     - e473684c3e3161ab
   * - build/correlator/4_cts.odb, 5_route.odb
     - equal
     - 4a52a49e6700ff2d, 6027fcea89873635
   * - build/correlator/6_final.odb, .def, .v
     - equal
     - a6f183b239c6c14b, fcb1dd4e26945985, dc0fa844113b42e8
   * - build/correlator_mask/6_final.odb, .def, .v
     - equal
     - c8b6806bceba27c0, 9ea4aeb389ffc760, 7fa723d1d05dcd1e
   * - build/correlator_mask/reports (the ECO's plan, rounds, cells, timing)
     - equal
     -
   * - 6_final.gds of both tops
     - equal once the library and structure dates are zeroed
     -
   * - 6_final.spef of both tops
     - equal below the header's date line
     -

The development run of the ECO in the session before (its script of
commit 4b20cc3 on the clean-checkout build folder of commit 6332909, whose
top the flow of 288eefe rebuilds unchanged) could not be compared byte for
byte: its build folder was lost when the build machine was replaced, and
no checksum of its databases had been written down. What can be compared
agrees: its summary figures (77 cells by the script's count, 170 fillers,
190 nets routed again, 89 released, 24 repeaters, 0 slew buffers after
routing, five rounds) are those of this build, and sign-off's record
check of this build passed against the figures that its ``--record`` run
wrote into runs/signoff.csv at 288eefe. The matcher and the release 1.2
top match their recorded figures of the clean-checkout build of 6332909
(runs/build_6332909.rst) the same way.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step of ``make signoff``
     - Time (s)
     - Result
   * - matcher layout, through its views and GDS
     - 1,446
     - pass
   * - correlator layout, through the post-route stage and GDS (route stage 28 min of it)
     - 2,342
     - pass
   * - flat timing of the start, which the ECO's clock window reads
     - 463
     - pass
   * - chamber mask ECO: patches, synthesis of the patched RTL, ECO stage (6 min), GDS
     - 908
     - pass
   * - sign-off of the matcher, the top and the ECO top
     - 111, 492, 442
     - PASS, PASS, PASS
   * - scan shift of the top and of the ECO top (with the scan order check)
     - 443, 438
     - pass
   * - flat timing of the ECO top
     - 412
     - pass
   * - floorplan rules, hold buffers, tree-stage skew, diodes, clock reports, IR sums, four-state runs
     - under 75 each
     - pass

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2 top
     - ECO top
   * - floorplan rules
     - pass
     - pass
   * - hold buffers
     - pass
     - pass
   * - tree-stage skew estimate
     - pass (0.387 ns, as in runs/build_6332909.rst)
     - not run: the ECO keeps the tree
   * - antenna diodes (limit 600)
     - 306
     - 320
   * - scan shift, all eight chains
     - pass, chain 4 at 705 flops
     - pass, chain 4 at 709 flops, order as planned
   * - flat timing, ss and ff, four partition contexts
     - pass: top only +1.054 ns at ss, +0.060 ns at ff
     - pass: top only +1.050 ns at ss, +0.060 ns at ff; inside each partition +1.700 and +0.050 ns
   * - skew and insertion over every clk_bx sink, ss
     - 0.633 ns over 8,530 sinks (3.028 to 3.661 ns), insertion 3.661 ns
     - 0.616 ns over 8,534 sinks (3.044 ns at u_sram0/u_macro/clk0 to 3.661 ns at u_matcher1/u_window/range_word[354]), insertion 3.661 ns
   * - H-tree tap spread, flat, ss
     - 41.4 ps
     - 41.4 ps
   * - clock reports (tree stage and final database; quote the flat run)
     - pass, 0.633 ns
     - pass, 0.616 ns
   * - IR sum over both levels, power and ground
     - 0.2417% and 0.2402%
     - 0.2417% and 0.2403%
   * - four-state runs
     - pass (synthesised netlist with the matcher's RTL and netlist)
     - pass (patched synthesised netlist, final netlists at unit delay)

Every bad case of these checks failed as it must, in the same run (among
them the broken scan chain, a partition input loaded past its budget and
an SRAM clock pin without a clk_bx arrival).

ECO top
-------

The chamber mask ECO converged in five rounds from a clean checkout,
with 24 repeaters planned before routing, 0 slew buffers added after
routing and 0 router markers (runs/correlator_mask_eco.rst, Release 1.2,
third attempt). Sign-off's frozen check passed 7 of 7 items: placement,
ports, pins, pin order, outline and clock tree unchanged (4 clock tree
changes allowed by frozen.except), cells_added 63, cells_removed 0,
cells_resized 0, cells_moved 0, nets_rerouted 190. Its goals passed 6 of
6, cells_added 63 against at most 120 and nets_rerouted 190 against at
most 200. Electrical passed 19 of 19 items and clocks 16 of 16.

After the build
---------------

``signoff run signoff/NAME.toml --release`` for the matcher, the top and
the ECO top, and ``make handoff`` and ``make abstract-pins``, ran in the
build's own checkout on this build folder (runs/release.rst).

Not run: a chip-level assembly, crosstalk and dynamic IR, test pattern
generation, and gate-level simulation with back-annotated delays, as for
the earlier releases (doc/integration.rst, What was run).
