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
