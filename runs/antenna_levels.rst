Antenna ratios across the partition pins
========================================

The GDS of both tops of commit 6fc568c (the top and the chamber mask ECO
top of release 1.3's build of record) breaks the kit's met3 side-area
ratio at three top gates when the metal and gates inside the partitions
are counted, a driver or diode counting only from the metal that joins it:

.. list-table::
   :header-rows: 1

   * - Gate (net)
     - met3 ratio on the GDS, limit 400
     - make antenna-levels on the same top
   * - u_station_north/wire3659/A (result_data[41])
     - 1170
     - 1157
   * - u_station_north/wire3661/A (result_data[39])
     - 484
     - 475
   * - u_station_south/_085_/A2 (result_data[92])
     - 481
     - 471
   * - u_station_north/_085_/A2 (result_data[28])
     - not named
     - 427
   * - u_output/wire3648/A (result_data[149])
     - not named
     - 408

Sign-off's antenna check passed on both tops. The right-hand column is
``make antenna-levels`` (below) on the 6fc568c top rebuilt on this
machine in the development build folder: its 6_final.odb
(478cd2ef0e85dedd) is the start of the ECO in release 1.3's build of
record (runs/build_7f6a836.rst). It fails 5 pieces of 3,259 judged on
832 nets, and its figures for the three gates come out 1% to 2% below
the GDS figures.

Cause
-----

In 17 of the matcher's 66 outputs the router reaches the met3 pin from
its driver only through met4. While met3 is etched, the partition's met3
on the pin (up to 174.48 um2 of side area, on result_data[41]) is
joined to the top's gates on the net and to no diffusion. The matcher's own check sees no gate on that metal, and the
top's sees the partition only as its abstract, which stated no antenna
figure at all.

Two behaviours of check_antennas in OpenROAD 26Q2 keep a LEF statement
from mending this. A probe in this session, not committed, joined a
macro output pin to a buf_1 gate by 180 um of met3 and ran
``check_antennas -verbose`` with five abstracts of the macro:

.. list-table::
   :header-rows: 1

   * - Output pin states
     - met3 side-area ratio
     - required
   * - nothing
     - 1471.92
     - 400 (violated)
   * - ANTENNAPARTIALMETALSIDEAREA 200 LAYER met3
     - 1471.92
     - 400 (violated)
   * - ANTENNADIFFAREA 1.0
     - 1471.92
     - 3000
   * - ANTENNADIFFAREA 1.0 LAYER met4
     - 1471.92
     - 3000
   * - both statements above
     - 1471.92
     - 3000

So the stated partition metal is ignored, and diffusion stated for met4
alone is counted on met3 too. The abstract therefore states the metal and
no diffusion, and the flow adds the metal itself. signoff/pending holds
the sign-off check's row for each top with a reason that starts with
'tool:'; ``make antenna-levels`` and ``make antenna-levels-mask`` stand in.

The check
---------

scripts/net_geometry.tcl writes the routed shapes, via enclosures and pin
boxes of a level's nets: every net with a port of the matcher's
6_final.odb, and every top net with a pin on a matcher. scripts/
antenna_levels.py check puts each matcher's port nets in place (the
port boxes must equal the abstract's pin boxes on the top, or the check
stops without judging), and for each metal from met1 to met5 joins li1,
the metals below it and the vias between them into pieces. Each piece
that holds that metal and a gate is judged: the metal's side area in the
piece (merged shapes, perimeter times the technology LEF's thickness) over
the gate area in the piece, against the technology LEF's
ANTENNADIFFSIDEAREARATIO at the diffusion of the drivers and diodes in the
piece. Gate and diffusion areas come from the kit's cell LEF and the
run-time copies of the SRAM and matcher views, whose inputs carry 0.06
um2 of gate area. A pin without an area, an unread line, an unknown layer
or a top with no net on a partition ends in 'cannot judge' (exit 2), not
a pass.

``make antenna-levels-cases``, which CI runs and each antenna-levels
target runs first, feeds it bad inputs from tests/cases/antenna_levels_*:
a partition whose driver joins its met3 pin only through met4 must fail
(1187 against 400 on met3), the same pin joined on met2 must pass (1187
against 2736), a top pin 1 um off the partition's port must be refused as
not judged, and the abstract writer must state the metal of the first
partition and not of the second.

The fix
-------

* The matcher's abstract rule runs the geometry dump on the routed
  matcher and ``antenna_levels.py lef``, which states
  ANTENNAPARTIALMETALSIDEAREA on each output pin whose pin-layer piece
  holds no diffusion: 17 pins, from 17.74 to 174.48 um2, all on met3.
  The matcher's layout is unchanged (6_final.odb e473684c3e3161ab).
* flow/common/partition_antennas.tcl reads ``check_antennas -verbose``
  and raises each gate's side-area ratio on a net with stated partition
  metal, on the stated layer, by that metal over the gate's own area.
  The top's route stage, its post-route stage and the chamber mask ECO
  judge and repair on these figures. On the 6fc568c route the raised
  figures put 6 more nets over the ratio than check_antennas alone:
  result_data[41] 1160, [39] 477, [92] 473, [233] 431, [28] 429 and
  [231] 410 against 400.

The top's route stage in the development build (commit 86a6a33, four
threads) gave::

   antennas: 253 diodes after global routing, 0 pins still over the ratio
   360 antenna diodes
   44 antenna buffers
   5 nets over the antenna ratio, partition pin-layer metal included
   0 router markers

against 342 diodes, 49 buffers and 6 nets over the ratio on the 6fc568c
top. Its post-route stage ended in three rounds with 0 nets over the
ratio, with 7 diodes and 2 antenna buffers added. On that top (6_final.odb
55957362368dec7c) ``make antenna-levels`` passes::

   PASS antenna across levels: 832 nets across partition pins, 3245 pieces with gates on met1 to met5, worst 310 against 400 on met2 at u_station_south/older_half\[46\]$_DFF_P_/D (net east_event_data[250])

Each of the five nets over the ratio before now has a diode joined below
met3 at its gate (result_data[41] 1180 against 2774), and result_data[233]
is driven into a new buffer (240 against 400). In the build of record of the
mend, ``make signoff`` of e368114 (runs/build_e368114.rst), the same top
and the chamber mask ECO top built on it both pass with these same
figures, and sign-off's antenna check passes on both, as it did before.

What is not judged
------------------

* The check reads the routed databases, not the GDS; its figures for the
  three gates above are 1% to 2% below the GDS figures, and it named two
  nets that the GDS figures did not (427 and 408). Its margin on the
  new tops is taken to cover the difference, which was not measured.
* The SRAM's pins count with the run-time copy's 0.06 um2 of gate area and
  no diffusion; the SRAM's own metal and gates are not read.
* The flow's raised ratio adds the partition's metal to every gate of the
  net over the gate's own area, whether or not the gate shares a piece
  with the pin, which is conservative. The abstract states no metal on
  input pins; the check judges those nets with the partition's gates.
* The chip's metal on the top's own pins is not judged here.
