Build of record, release 1.1
============================

The build of record of release 1.1 is one ``make signoff`` of commit
de35d8e in a fresh clone, with build/ linked to an empty folder, at four
threads a tool. It ran from start to end in one go (2 h 01 min on 15
cores) and ended with ``signoff: 22 passed, 2 failed``. The two failed
checks are the clock report on the final database of each top, the miss
that signoff/pending lists for both. The clone sat beside the locked
limits, so sign-off's lock check compared them in every run.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Power (mW)
     - Cell area (um2)
   * - matcher
     - SIGNOFF PASS, 29 checks
     - +1.541
     - +0.050
     - 9.31
     - 105,340
   * - correlator (release 1.0 top)
     - SIGNOFF PASS, 31 checks
     - +1.501
     - +0.053
     - 84.84
     - 160,847
   * - correlator_mask (release 1.1 top)
     - SIGNOFF OPEN, 31 checks passed, open: goals (nets_rerouted 731, at most 200)
     - +1.505
     - +0.055
     - 84.84
     - 161,303

Both release 1.0 databases came out byte for byte equal to those of
release 1.0's own build of record (runs/build_of_record_1_0.rst), and the
ECO's final database and netlist equal those of the ECO's run on that
build (runs/correlator_mask_eco.rst): 52 cells added (39 by sign-off's
count, which leaves out the 13 diodes), 105 fillers taken out under them,
84 nets of its own routed again in four rounds, 0 router markers and 0
nets over the antenna ratio. Sign-off's frozen check passed, with 731 nets
changed.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step of ``make signoff``
     - Time (s)
     - Result
   * - matcher layout, through its views and GDS
     - 1,501
     - pass
   * - correlator layout, through the 1.0 ECO stage and GDS
     - 1,958
     - pass
   * - chamber mask ECO: patches, synthesis of the patched RTL, ECO stage, GDS
     - 2,790
     - pass
   * - sign-off of the matcher, the 1.0 top and the ECO top
     - 118, 473, 480
     - PASS, PASS, OPEN (goals)
   * - scan shift of the 1.0 top and of the ECO top (with the scan order check)
     - 455, 522
     - pass
   * - flat timing of the 1.0 top and of the ECO top
     - 442, 438
     - pass
   * - floorplan rules, hold buffers, IR sum, four-state runs, both tops
     - under 100 each
     - pass
   * - clock report at the tree stage (1.0 top)
     - 4
     - pass, skew 0.409 ns
   * - clock report on the final database, 1.0 top and ECO top
     - 7, 5
     - **fail**, skew 0.910 ns against 0.7 ns, both

Own checks on the ECO top
-------------------------

::

   PASS chain 4: 709 flops from scan_in[4] to scan_out[4], order as expected with 4 inserted
   scan order: PASS, 8 chains, 2238 scan elements
   chain 4: 709 flops, 1418 bits checked, 0 wrong
   PASS tap spread 32.1 ps (limit 100 ps)
   PASS insertion delay 3.560 ns over 8526 registers of both levels (limit 6.0 ns)
   PASS skew 0.476 ns, 3.084 to 3.560 ns (limit 0.7 ns)
   PASS top only                      1.537      0.000      5786      0.312      0.000      5786   (ss)
   PASS top only                      4.630      0.000      5786      0.044      0.000      5786   (ff)
   hold buffers: 26 cells, 260 um2 of 161303 um2 cell area, 0.16% (limit 8.0%)
   PASS sum power: 0.2608% (limit 3.0%)
   PASS sum ground: 0.2512% (limit 3.0%)
   PASS fourstate correlator, RTL, patched by eco/chamber_mask/rtl.patch
   PASS fourstate correlator, netlist build/correlator_mask/6_final.v with the matcher netlist build/matcher/6_final.v, unit delay
   FAIL skew: 0.910 ns (limit 0.700)

Every bad case of these checks failed as it must, the stitch of design
review E4 among them (``FAIL chain 4: fork after ... map_valid[3]``).

After the build
---------------

``signoff run signoff/NAME.toml --record`` was run for the three levels
from checkouts of the same commit on this build folder, and its figures
replaced the earlier rows of runs/signoff.csv, and
``signoff run signoff/correlator_mask.toml --release`` was run on it
(runs/release.rst). The hand-off views of release 1.1 were written and
read back from this build (runs/handoff_manifest_1_1.txt).

Not run: a chip-level assembly, crosstalk and dynamic IR, test pattern
generation, and gate-level simulation with back-annotated delays, as for
release 1.0 (doc/integration.rst, What was run).
