Release 1.3 build: the top's post-route stage does not converge
===============================================================

Two builds of commit 9021857 ran side by side, at four threads a tool:

* the development run, in a worktree whose build folder started empty.
  Its early matcher stages ran before the worktree was moved to
  9021857, and every later make target found their stamps current, so
  every stage read the content of 9021857 (stamps are content hashes);
* the build of record, ``make signoff`` in a fresh clone of 9021857 with
  build/ linked to an empty folder, beside the locked limits, started at
  00:34 UTC.

Neither had ended when the work of this release landed. The two agree
byte for byte as far as both went:

.. list-table::
   :header-rows: 1

   * - File
     - sha256 (first 16 digits), both builds
   * - build/matcher/6_final.odb (equal to release 1.2's)
     - e473684c3e3161ab
   * - build/correlator/1_synth.v
     - ce312bd4e8f494be
   * - build/correlator/4_cts.odb
     - d6959c131a671658
   * - build/correlator/5_route.odb
     - 89ebe1bbcee26c62

The post-route stage of both made the same edits in the same order,
round by round.

Matcher
-------

In the build of record the matcher's layout took 1,791 s (with the
other build beside it), and its checks passed: sign-off gave SIGNOFF
PASS with 29 checks, setup +1.541 ns at ss, hold +0.050 ns at ff,
9.31 mW, and its record check passed against runs/signoff.csv; the
floorplan rules, the scan shift through its chain and the hold-buffer
area passed, each with its bad case failing as it must. Its views now
come from the corner extractions (runs/extraction_corners.rst).

Top
---

Stage by stage in the development run (slacks at ss for setup and at
ff for hold; before routing with placement parasitics, after it with
the top's own max and min extraction):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Other
   * - placement
     - +1.833 (ideal clocks)
     - -0.419 (ideal clocks)
     - 7,434 cells, 140,141 um2
   * - clock tree
     - +1.451
     - +0.052
     -
   * - global route with repair
     - +1.076
     - +0.063
     -
   * - detailed route (22:59 to 23:41, 42 min)
     - +1.071
     - +0.085
     - 0 router markers, 6 nets over the antenna ratio
   * - post-route round 1
     - +1.066
     - +0.086
     - 6 nets over the antenna ratio, 6 macro output buffers, 7 slow-net buffers; 30 nets routed again, 0 markers
   * - post-route round 2
     - +1.070
     - +0.086
     - 15 nets over the antenna ratio; 15 nets routed again, 0 markers
   * - post-route round 3
     -
     -
     - 6 nets over the antenna ratio; 6 nets routed again; detailed routing at 1 marker (a met1 short) from its 35th iteration, still at iteration 55 after 2 h 20 min

Each round of the post-route stage routes the whole die again in detail
after its few nets are destroyed, and the router's stubborn-tile passes
grew from seconds to several minutes each once a single short was left.
Rounds 1 and 2 took about 25 and 20 minutes; round 3 had not ended. In
release 1.2 the same stage ran three rounds (34, 7 and 5 nets) with 0
markers. The new placement differs from release 1.2's only through the
ring node's new register and gates and the partition's new insertion
target (1.596 ns against 1.562 ns), yet it puts one antenna repair where
the router finds no clean access. The stage does not bound the router's
iterations, so a stubborn marker holds the whole build.

Not run
-------

Because the top's layout did not end, the top's final stage, extraction
and GDS, the flat timing at the corner extractions, the chamber mask ECO
on the new top, sign-off of the top and of the ECO top, the own checks
on both tops, the ECO's four-state netlist runs, ``--release`` and the
hand-off were not run for release 1.3. Each stands in signoff/pending.
The flat figures at the corner extractions are therefore not measured
for any release yet.

What passed on this commit: CI (``ci: 11 passed, 0 failed``, with the
benches of both levels and the ECO bench through sign-off with coverage
and mutants, the four-state RTL runs in both reset orders, and the
matcher through global placement), and the matcher's sign-off and checks
above.

Next
----

The post-route stage needs a bound on each round's detailed routing and
a way to clear what is left: route the round with a fixed iteration
limit, then take the nets under the remaining markers into the next
round, destroying their wires with those of the edited nets. That
changes the stage, so the next build starts again at the post-route
stage of this database.
