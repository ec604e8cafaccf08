Matcher window depth
====================

The plan sizes the partition at about 15,000 cells with WINDOW_DEPTH 7 and
allows 5 to 9 after trial synthesis. We synthesized the matcher RTL of
commit a9ec739 at each end and in the middle, with Yosys (slang front end,
``synth -flatten``, ``dfflibmap`` and ``abc`` on the typical library, plain
flip-flops, no scan).

.. list-table::
   :header-rows: 1

   * - WINDOW_DEPTH
     - Cells
     - Flip-flops
     - Area (um2)
   * - 5
     - 4,054
     - 1,104
     - 40,266
   * - 7
     - 5,420
     - 1,344
     - 52,166
   * - 9
     - 7,013
     - 1,598
     - 66,217

Every depth is well below the estimate, so we set WINDOW_DEPTH to 9, the
nearest. The gap comes from the best-two selection. The key's fixed fields
(distance from the centre, age, anode index) give the window's anodes a
constant order, so the comparators in the two best-two stages see only
valid and quality (5 bits), not the whole key. The plan's estimate assumed
comparisons of full keys over all 28 pairs.

Nothing was padded or cut. With scan flip-flops, placement buffers and
taps the placed partition at depth 9 holds 9,982 cells plus 2,695 taps
(matcher_place_depth9.rst), still about two thirds of the estimate. The
outlines of the partition and the die follow from the synthesized area.
