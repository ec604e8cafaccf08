Release 1.2 closure at its causes
=================================

Release 1.0's routed top carried 3,714 antenna diodes, about a third of its
cells, and its post-route stage repeated the SRAM clock branches, rebuilt
the partitions' scan_out wires and added 58 antenna buffers and 80 diodes
after routing. Release 1.2 moves each class of fix to the stage that
causes it. Figures below are from the development run of the top at
commit 033bd28 in build/correlator
(place to GDS), unless a line names another run. Release 1.0's are from its
database in release 1.1's build of record.

What changed
------------

* Placement (flow/correlator/floorplan.tcl, place.tcl). The capture logic
  and the four anode delay lines, which read the chamber pins, are fenced
  in the input region's west mouth against the pins (2,013 cells at 49.9%
  of 94,906 um2). Left to wirelength, the placer had pulled them 500 to
  600 um east towards the event words. Every SRAM and partition input whose
  driver stood more than 100 um away got a buf_8 of its own beside the pin,
  and a tied pin a tie cell there: 371 buffers and 16 ties. The pins keep
  the assumed 0.06 um2 of gate area.
* Scan stage (scan.tcl). Each partition's scan_in and scan_out wire is
  planned with buf_12 repeaters, one beside the partition pin and then at
  most 500 um apart outside the macros: 22 repeaters for the eight wires.
  Later timing repair keeps them (``-skip_buffer_removal``).
* Route stage (route.tcl, antennas.tcl). Jumpers first, then a buffer
  beside every gate that would need more than four diodes, then diodes,
  in rounds on the global route, and up to two rounds after detailed
  routing (runs/correlator_route_antennas.rst).
* Post-route stage (eco.tcl). No clock edit and no scan wire rebuild. It
  mends slow signal nets, macro outputs, hold and antennas in rounds and
  writes its edits by class to reports/5_3_eco_edits.rpt.

Diodes by class
---------------

make diode-classes on the final database (classes add up to the total):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 (diodes on nets)
     - Release 1.2
   * - input region and ring node (other)
     - 2,513 on 295
     - 200 on 172
   * - spine and partition words
     - 387 on 122
     - 77 on 71
   * - SRAM pins
     - 661 on 55
     - 20 on 20
   * - scan tree
     - 142 on 8
     - 5 on 4
   * - clock nets
     - 9 on 3
     - 3 on 2
   * - reset tree
     - 2 on 2
     - 1 on 1
   * - total (limit 600)
     - 3,714
     - 306, PASS

::

    antennas: 41 buffers, at most 29.8 um from their gates
    antennas: 225 diodes after global routing, 0 pins still over the ratio
    antennas: round routed_1, 3 buffers at gates, 66 diodes on 59 nets
    antennas: round routed_2, 6 buffers at gates, 8 diodes on 6 nets
    299 antenna diodes
    50 antenna buffers
    3 nets over the antenna ratio
    0 router markers

The route stage inserted 532 jumpers. Three nets were still over the ratio
after its two rounds past detailed routing, and the post-route stage took
them.

A first run of the new placement with release 1.0's route stage (jumpers
and ``repair_antennas`` diodes) gave 1,982 diodes: the capture change alone
took the input region's diodes from 2,513 to 985. The spine and partition
words then had 860, because the buffers beside the partition pins were
placed 4 um from the edge, overlapped the partitions, and move_off_macros
took some of them 370 um away towards their drivers. The buffers now stand
clear of the macro edge.

Post-route stage
----------------

reports/5_3_eco_edits.rpt, against the same stage of release 1.0:

.. list-table::
   :header-rows: 1

   * - Edit
     - Release 1.0
     - Release 1.2
     - Cause in release 1.2
   * - clock repeaters
     - 10 on 4 branches, 15 delay stages taken out
     - none
     - the tree is locked at the tree stage
   * - scan_out wire rebuilds
     - 4 (10 repeaters)
     - none
     - planned at the scan stage
   * - slow-net buffers
     - 11
     - 11
     - long spine and station nets within 10% of the slew limit
   * - macro output buffers
     - 3
     - 7
     - partition result_data outputs over 80% of the slew limit, two SRAM
       read pins over 80% of their load limit
   * - antenna buffers
     - 58
     - 3
     - the three nets left by the route stage and their reroutes
   * - antenna diodes
     - 80
     - 7
     - the same
   * - hold buffers
     - 4
     - 0
     -

Three rounds ran, with 34, 7 and 5 nets routed again, and the stage ended
with 0 nets over the antenna ratio and 0 router markers. The partitions'
scan_out wires took 1.049 to 1.401 ns at ss from the partition pin to the
port buffer, against the 1.8 ns the partitions' budget leaves them.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage (flow's own figures)
     - Setup at ss (ns)
     - Hold at ff (ns)
   * - tree stage
     - +1.460
     - +0.051
   * - global route, before antennas
     - +1.153
     - +0.089
   * - post-route stage, extracted, before its rounds
     - +0.988
     - +0.071
   * - final
     - +1.142
     - +0.059

The worst setup path after routing runs from chamber_bx0 to the output
region's LCT registers, now that the capture sits at the west edge. Flat
timing across both levels (make flat-timing) passed at ss and ff in all
four partition contexts, with 0.633 ns of skew over 8,530 sinks (3.028 ns
at u_sram0/u_macro/clk0 to 3.661 ns at a partition flop), tap spread
41.4 ps and insertion 3.661 ns. The tree stage had estimated 0.387 ns: its
placement estimate takes clock wires on met3, while the long branches are
routed on met4 and met5, so the SRAM pins at the end of the longest
feeders came out about 0.5 ns earlier than balanced. We leave that margin
(67 ps) as it is in this release and note it as a weakness; estimating the
clock wires on their own layers at the tree stage is the next step.

Run time
--------

The route stage took 35 minutes at four threads (release 1.0: 13), most
of it in detailed routing and the two antenna rounds after it. The
post-route stage took 7 minutes (release 1.0: 15).

The clean-checkout build of commit 6332909 produced the same top database
byte for byte, and sign-off of it passed every check apart from the
figures recorded for release 1.0 (runs/build_6332909.rst).
