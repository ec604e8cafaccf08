Integration notes
=================

``correlator`` is a hard block of 2395.68 x 1267.52 um for sky130hd, with
four copies of the hardened partition ``matcher`` and four
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros inside. It runs at 80.16 MHz
(``clk_bx``, 12.475 ns) at ss, 1.60 V, 100 C, and its register ring runs on
``ring_clk`` at 20 MHz. These notes are for the engineer who places it in
the chip. Every figure from a layout is from the build of record, the
clean-checkout ``make signoff`` of commit f67bcd5 (runs/build_of_record_1_0.rst),
unless another run is named. The views named here are written by ``make
handoff`` from that build (README, Hand-off views).

Release 1.3
-----------

Release 1.3 changes the ring node and how our own timing is extracted
(plan, Release 1.3). For the chip the boundary stays as in release 1.0:
outline, pins with their shapes, layers and order, power pins, macro
places and the H-tree trunk with its taps. The register map is release
1.1's. Two ring behaviours differ from release 1.2 at the pins. A byte
that arrives while ring_rst_n is asserted, or in the last cycle before
it, is not forwarded, so the next node sees at most a short run that it
discards. A request that the ring side held from power-up is never
executed after rst_n, whatever order the two resets come in.

The flat timing reports handed over, and the partition views that the
top reads, are extracted with the kit's maximum RC rules at ss and its
minimum RC rules at ff, as sign-off reads them. The flat figures of
earlier releases came from the flow's nominal rules at both corners.

The matcher's abstract (build/handoff/matcher/matcher.lef) states
ANTENNAPARTIALMETALSIDEAREA on 17 outputs, from 17.74 to 174.48 um2, all
on met3: in those outputs the driver reaches the met3 pin only through
met4, so while met3 is etched the partition's met3 on the pin is joined to
the parent's gates on the net and to no diffusion (runs/antenna_levels.rst).
A parent that places the matcher must add that metal to the met3 ratio of
its gates on those nets. check_antennas in OpenROAD 26Q2 does not read
the statement, so our flow adds it itself (flow/common/partition_antennas.tcl)
and ``make antenna-levels`` judges the joined geometry of both levels.
The abstract states no diffusion on its outputs, since check_antennas
counts a stated ANTENNADIFFAREA on every layer, and no gate area on its
inputs; our top's run-time copy gives each input 0.06 um2.

The delivered top of release 1.3 is the chamber mask ECO on the new
routed top, and its build of record is now the fresh-clone ``make
signoff`` of commit e368114 (runs/build_e368114.rst), which carries the
antenna mend above. Its flat figures at the corner extractions are in
Power and Clocking below: setup +0.897 ns at ss and hold +0.102 ns at ff
at the top, +1.541 and +0.053 ns inside each partition, 0.507 ns of skew
over all 8,534 clk_bx sinks, 3.774 ns of insertion and 43.5 ps of tap
spread. Sign-off of the ECO top gives setup +1.033 ns at ss, hold +0.057
ns at ff and 84.56 mW, and passes every check but the ECO's own size goal
(234 nets routed again against at most 200). Release 1.3 is therefore not
released. ``make handoff`` was not run on that build; on the build of
7f6a836 it wrote and read back the views (runs/handoff_manifest.txt),
whose matcher abstract had no antenna statement. Until it is,
the released views are release 1.2's (runs/handoff_manifest_1_2.txt),
which carry both ring faults above and whose flat timing reports and
partition views were extracted with the nominal rules. Software can avoid
the first fault by sending no frame while ring_rst_n is asserted, and the
second by asserting ring_rst_n at power-up before rst_n is released, or by
writing MASK after each rst_n.

Release 1.2
-----------

Release 1.2 rebuilds the top's placement, the clock tree below the trunk,
routing and the post-route stage from the frozen RTL, and applies the
chamber mask ECO again on the result (plan, Release 1.2). For the chip
nothing changes at the boundary: the outline, every pin with its shape,
layer and order, the power pins, the macro places and the H-tree trunk
with its taps are release 1.0's, and ``make abstract-pins`` compares the
new abstract's pin shapes with release 1.0's. The matcher's layout and
views are unchanged.

The figures that move come from the clock and the placement. The
handed-off top of release 1.2 is the ECO top (correlator_mask), from the
build of record, the clean-checkout ``make signoff`` of commit 288eefe
(runs/build_288eefe.rst), and its views come from that build
(runs/handoff_manifest_1_2.txt). ``make abstract-pins`` found all 1,037 pin
shapes of its abstract as in release 1.0. The register map is release
1.1's (MASK at 0x0002). Skew is now measured over every clk_bx sink, the
SRAM clock pins among them: 0.616 ns over 8,534 sinks in the flat run
(3.044 ns at u_sram0's clk0 to 3.661 ns at a partition flop), against
0.971 ns on release 1.0, with 3.661 ns of insertion and 41.4 ps of tap
spread at ss. Sign-off gives setup +1.043 ns at ss, hold +0.035 ns at
ff and 84.49 mW; flat timing +1.050 ns and +0.060 ns at the top, +1.700
and +0.050 ns inside each partition; IR summed over both levels 0.2417%
and 0.2403%; 320 antenna diodes (3,714 in release 1.0).

Weaknesses the chip should know of:

* the tree stage's skew estimate (0.387 ns) fell 0.25 ns short of the
  routed skew (0.633 ns on the top without the ECO), since it takes the
  clock wires on met3 and the long branches route on met4 and met5; the
  routed skew leaves 67 ps (84 ps on the ECO top) under 0.7 ns;
* hold at ff has +0.035 ns of margin at the top (sign-off);
* every figure through an SRAM is an estimate (SRAM figures that are
  estimates);
* the top's route stage takes 28 minutes and the whole build 96, so a
  change below the trunk costs about an hour and a half to re-sign;
* the ECO routed 190 nets again against at most 200, with released start
  nets up to 0.641 ns of slew against the script's 0.675 ns.

Release 1.1
-----------

Release 1.1 is release 1.0 with the chamber mask ECO (plan, ECO 1): a new
register, MASK at 0x0002, silences chosen chambers (interface, Chamber
mask). For the chip it changes only the register map. The outline, every
pin and its place, the power pins, the partitions, the SRAMs and the clock
tree stay as they are, apart from four new sinks on one leaf of the
configuration bank's gated clock, and the ECO's frozen check holds them to
release 1.0 (runs/correlator_mask_eco.rst). Software that wrote 0x0002 in
release 1.0 got the error bit; in release 1.1 the write is accepted and
masks the chambers whose bits are set, so such a write must now carry the
intended mask.

``make handoff`` writes release 1.1's top views from the ECO's database.
The matcher's views are unchanged. The figures below are release 1.0's
from its build of record, and the ECO top's where they differ are these,
from the build of record of release 1.1, the clean-checkout ``make
signoff`` of commit de35d8e (runs/build_of_record.rst):
setup +1.505 ns at ss and hold +0.055 ns at ff (sign-off), flat timing
+1.537 ns and +0.044 ns, 84.84 mW, IR drop summed over both levels 0.261%
and 0.251%, skew over the registers 0.476 ns. The clock report on the
final database gives 0.910 ns of skew for both releases, over the 0.7 ns
target, set by u_sram0's port 1 clock (Clocking).

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1

   * - Block
     - Width x height (um)
     - Layers used
     - Placed as
   * - ``correlator``
     - 2395.68 x 1267.52
     - met1 to met5
     - R0 only: the chamber pins face the deserializers on the west, the
       LCT pins the serializers on the east
   * - ``matcher`` (inside the top)
     - 506.92 x 424.32
     - met1 to met4
     - north row MX, south row R0, so that both rows have their clock,
       reset and scan pins on the middle channel

The block's own placement of its partitions and SRAMs is fixed: the four
SRAMs sit on the west edge in two rows, the partitions in a 2 x 2 array
east of them, with the spine between the partition columns (doc/plan.rst,
Floorplan). The block uses all five metal layers, met4 and met5 for its power grid
and H-tree, so the chip routes no wire over it.

Pins
----

Every signal pin is a 0.3 x 0.8 um rectangle on the die edge, its long
side pointing into the block. The chip's wires meet them on the same
layer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Place along the edge (um)
   * - west
     - ``chamber0_data[35:0]``, ``chamber0_valid``
     - met3
     - y 719.8 to 801.4
   * - west
     - ``chamber2_data[35:0]``, ``chamber2_valid``
     - met3
     - y 636.1 to 717.7
   * - west
     - ``chamber_bx0``
     - met3
     - y 634.1
   * - west
     - ``chamber1_data[35:0]``, ``chamber1_valid``
     - met3
     - y 549.8 to 631.4
   * - west
     - ``chamber3_data[35:0]``, ``chamber3_valid``
     - met3
     - y 466.1 to 547.7
   * - east
     - ``lct0_data[31:0]``
     - met3
     - y 862.6 to 1068.6
   * - east
     - ``lct2_data[31:0]``
     - met3
     - y 650.4 to 856.5
   * - east
     - ``lct1_data[31:0]``
     - met3
     - y 411.1 to 617.1
   * - east
     - ``lct3_data[31:0]``
     - met3
     - y 198.9 to 404.9
   * - north
     - ``ring_clk``, ``ring_rst_n``, ``ring_strobe_in``,
       ``ring_data_in[7:0]``, ``ring_strobe_out``, ``ring_data_out[7:0]``
     - met2
     - x 1062.8 to 1158.5
   * - south
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - met2
     - x 1006.2 to 1169.5
   * - south
     - ``clk_bx``
     - met2
     - x 1198.1, the midpoint
   * - south
     - ``scan_out[7:0]``
     - met2
     - x 1228.9 to 1386.7

The LEF abstract (build/handoff/correlator/correlator.lef) gives every pin's
exact rectangle.

Power
-----

The block has one supply pair, ``VPWR`` and ``VGND`` at 1.60 V (ss). Its
grid has met1 rails on the rows, met4 straps (vertical, 1.6 um wide, 27.14
um pitch) and met5 straps (horizontal, 1.6 um wide, 27.2 um pitch), all
running to the die edge. Each met5 strap ends in a supply pin of 1.6 x
1.6 um at the west and at the east edge, 46 for ``VPWR`` and 46 for
``VGND`` on each side, every 27.2 um (the abstract lists each of these
shapes twice, and sign-off counted 184 a net). The chip grid must feed
every one of them, since sign-off took those met5 pins, and only those, as
the sources of its IR analysis. The met4 straps end at the north and south
edges in pin shapes too (88 a net on each edge), which sign-off did not
use as sources. The SRAM rings (met3
and met4) and the partitions' met4 straps are joined by the met5 straps
over them. Inside a partition the grid is met1 rails and met4 straps at
27.6 um, fed only from the top's met5.

The specification's 3% limit on static IR drop is shared between the two
levels, 2% at the top and 1% inside a partition, since their drops add.
Sign-off of the release 1.3 ECO top (runs/build_e368114.rst) counted each partition with the 9.31 mW of its own
sign-off run, and each SRAM with what its typical Liberty view and the
specification's 4.0 mW state, so the top's power and IR figures are
estimates. Power is at tt on the testbench's workload; the drop is static,
with the block's supply pins as ideal sources.

.. list-table::
   :header-rows: 1

   * - Level
     - Power (mW)
     - IR drop, VPWR
     - IR drop, VGND
     - Run
   * - ``matcher``
     - 9.31
     - 0.008%
     - 0.008%
     - matcher sign-off
   * - ``correlator``, partitions and SRAMs included
     - 84.56
     - 0.234%
     - 0.232%
     - correlator_mask sign-off
   * - both levels summed
     -
     - 0.242% (limit 3%)
     - 0.241% (limit 3%)
     - scripts/ir_sum.py

Clocking
--------

``clk_bx`` enters at the south midpoint (met2) and drives the block's own
H-tree (flow/correlator/htree.tcl, copied with the views): along the south
band on met5 to the spine, up the spine on met4, and along the middle
channel on met5 to one tap buffer at each partition's clock pin. The top's
registers hang on ordinary trees from points on the trunk, balanced to the
tap arrival plus the partition's own insertion.

.. list-table::
   :header-rows: 1

   * - Figure, clk_bx, flat across both levels
     - ss
     - Specification
   * - tap arrivals at the four partition clock pins
     - 1.924 to 1.967 ns, 43.5 ps apart
     - within 100 ps
   * - insertion delay, latest of the 8,534 sinks (register mean 3.429 ns)
     - 3.774 ns
     - at most 6.0 ns
   * - skew over every sink, the SRAM clock pins included
     - 0.507 ns (3.267 ns at u_sram3 clk0 to 3.774 ns)
     - at most 0.7 ns

All from scripts/flat_timing.sh on the release 1.3 ECO top in the build
of record of e368114 (runs/build_e368114.rst), at the corner extractions. Three flops
that the tree stage hung on far leaves are clocked from near leaves
instead (u_lookup0/bank and u_lookup1/bank from their SRAMs' port 1
trees), as the post-route stage moves them.

The port budgets (next section) count from the mean clock arrival at the
block's port registers, as sign-off does. The chip's clock distribution
must therefore deliver the deserializers' and serializers' clocks balanced
to these arrivals, measured from the ``clk_bx`` pin with the 5% early and
late derates:

.. list-table::
   :header-rows: 1

   * - Port registers
     - Registers
     - ss early / mean / late (ns)
     - ff early / mean / late (ns)
   * - taking the chamber inputs
     - 1,033
     - 1.967 / 3.228 / 3.498
     - 0.751 / 1.216 / 1.328
   * - driving the LCT outputs
     - 128
     - 3.805 / 4.069 / 4.353
     - 1.393 / 1.495 / 1.600

From scripts/flat_timing.tcl (boundary_ss.txt and boundary_ff.txt). A
deserializer clocked at the ``clk_bx`` pin instead, with its data changing
right after the edge, would break the 0.0 ns input minimum on every chamber
bit by about the mean insertion, which is more hold delay than the top's
8% hold-buffer allowance can hold. An LCT serializer clocked at the pin
loses the same insertion from its 6.2 ns output budget.

``ring_clk`` (north edge, 50 ns) is asynchronous to ``clk_bx``. The block
crosses between the two domains only through its four-phase handshake with
two-flop synchronisers (doc/interface.rst, Clock domain crossing), so the
chip may give the two clocks any phase and needs no balancing between
them. In shift mode both clocks run at 20 MHz.

Port budgets
------------

Delays are outside the block, from the mean clock arrival at its port
registers, with the specification's 375 ps setup and 50 ps hold
uncertainty and 5% early and late derates. Inputs are driven by a buf_4,
outputs load 10 fF (LCT pins 20 fF).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Input delay max / min (ns)
     - Output delay max / min (ns)
   * - ``chamber*``
     - clk_bx
     - func
     - 5.0 / 0.0
     -
   * - ``lct*_data``
     - clk_bx
     - func
     -
     - 6.2 / 0.0
   * - ``ring_data_in``, ``ring_strobe_in``, ``ring_rst_n``
     - ring_clk
     - func
     - 22.0 / 0.0
     -
   * - ``ring_data_out``, ``ring_strobe_out``
     - ring_clk
     - func
     -
     - 22.0 / 0.0
   * - ``rst_n``
     - clk_bx
     - func and shift
     - 4.0 / 0.0
     -
   * - ``scan_in[6:0]``, ``scan_en``, ``test_mode``
     - clk_bx
     - shift (period 50 ns)
     - 5.0 / 0.0
     -
   * - ``scan_in[7]``, ``scan_en``, ``test_mode``
     - ring_clk
     - shift (period 50 ns)
     - 5.0 / 0.0
     -
   * - ``scan_out[6:0]``
     - clk_bx
     - shift
     -
     - 6.2 / 0.0
   * - ``scan_out[7]``
     - ring_clk
     - shift
     -
     - 6.2 / 0.0

``rst_n`` has 1.0 ns less than the chamber inputs because its tree runs
across the whole die into the four partitions. ``scan_en`` and
``test_mode`` must be static in functional mode. The SDC of each mode, as
sign-off read it, is written with the views (correlator_func.sdc,
correlator_shift.sdc).

Resets and what software does after them
----------------------------------------

Both resets are synchronous and active low, ``rst_n`` on clk_bx and
``ring_rst_n`` on ring_clk. Either may be asserted alone, at any time, for
one cycle or more, and the block needs no order between them. Each must see
its own clock running while it is asserted. A gate-level simulation that
starts from unknown values needs both resets low together at one rising
edge of ``ring_clk`` (interface specification, Unknown values). What each clears is listed in
the interface specification (Resets).

After ``rst_n`` the block is empty and not aligned. Chamber words are
ignored until the first ``chamber_bx0``, which sets the ``aligned`` status
bit. The anode delays are 0 and the active bank of every chamber is 0 with
its ``map_valid`` clear, so no anode pairs until its map is loaded again.
The SRAM contents are kept but are not to be trusted. Software must
therefore, for each chamber, write the whole map into bank 1 (the standby
bank), request a bank swap, and write the anode delay again. It can then
read the status register and check ``aligned`` and the four ``map_valid``
bits. A command whose eighth byte comes while ``rst_n`` is asserted, or up to
eight ring_clk cycles after it ends, may end with the error bit instead of
running, and must then be sent again.

After ``ring_rst_n`` the ring node has lost its framing and the status of
any command in flight, but the clk_bx side keeps its configuration and the
traffic goes on. Software can send its next frame from the first cycle after
the reset. A command that the clk_bx side had already accepted has run,
although its result is lost.

Scan
----

Eight chains, each within one clock domain, all shifted at 20 MHz in shift
mode (``scan_en`` and ``test_mode`` high). In shift mode every clock gate is
open and the SRAMs are deselected.

.. list-table::
   :header-rows: 1

   * - Chain
     - scan_in / scan_out
     - Clock
     - Flops
     - Runs through
   * - 0 to 3
     - ``scan_in[k]`` / ``scan_out[k]``
     - clk_bx
     - 1,602 each
     - partition k
   * - 4
     - ``scan_in[4]`` / ``scan_out[4]``
     - clk_bx
     - 705
     - north half of the input region
   * - 5
     - ``scan_in[5]`` / ``scan_out[5]``
     - clk_bx
     - 705
     - south half of the input region
   * - 6
     - ``scan_in[6]`` / ``scan_out[6]``
     - clk_bx
     - 704
     - output region, spine stations, east of the input strip
   * - 7
     - ``scan_in[7]`` / ``scan_out[7]``
     - ring_clk
     - 117
     - ring node

A full load takes 1,602 shift cycles, 80.1 us at 20 MHz. The scan shift
simulation (``make scan-shift-correlator``) shifted a pattern through all
eight chains on the final netlist of the build of record.

SRAM figures that are estimates
-------------------------------

The SRAM macro has a Liberty view at the typical corner only. It stands at
ss and at ff, with a 10% derate instead of the kit cells' 5%, so every
timing figure through an SRAM is an estimate. That covers the lookups
(port 1 read data, captured next to each macro), the ring's map accesses
(port 0) and the SRAM arcs of the correlator's own Liberty files. The view
also limits its address and mask pins to 0.04 ns of slew, which no kit cell
meets, so its setup and hold there are extrapolated. The block holds those
pins to the SDC's 0.75 ns instead. ``make sram-pin-slew`` on the release
1.3 top before the ECO (the same 6_final.odb in runs/build_bc32da6.rst
and runs/build_7f6a836.rst):

.. list-table::
   :header-rows: 1

   * - SRAM pins
     - Worst slew at ss (ns)
     - Worst slew at ff (ns)
   * - address, port 0
     - 0.070 (u_sram2 addr0[0])
     - 0.033 (u_sram2 addr0[0])
   * - address, port 1
     - 0.133 (u_sram1 addr1[0])
     - 0.058 (u_sram1 addr1[0])
   * - write mask
     - 0.003 (u_sram2 wmask0[2])
     - 0.002 (u_sram2 wmask0[2])
   * - data in
     - 0.079 (u_sram3 din0[27])
     - 0.036 (u_sram3 din0[27])
   * - chip select
     - 0.070 (u_sram3 csb1)
     - 0.032 (u_sram2 csb1)
   * - write enable
     - 0.066 (u_sram0 web0)
     - 0.031 (u_sram0 web0)
   * - clocks
     - 0.072 (u_sram3 clk0)
     - 0.032 (u_sram3 clk0)

The address pins see up to 0.133 ns at ss and 0.058 ns at ff, 3.3 and 1.5
times the view's limit, so the macro's setup and hold there lie outside
its characterised range.

What was run
------------

Release 1.1 ran the same on its build of record, with the ECO top signed
off and checked beside the 1.0 top, ``signoff run
signoff/correlator_mask.toml --release`` and ``make handoff`` on that
build (runs/build_of_record.rst, runs/release.rst). Release 1.0:

Run on the build of record: ``make signoff`` (both layouts from a clean
checkout, ``signoff`` on each level, floorplan rules, scan shift through
all eight chains on the final netlists, hold-buffer area per level, the
top's clock report, flat timing at ss and ff in all four partition
contexts, the IR drop summed over both levels and the four-state
simulations), ``signoff run signoff/NAME.toml --release`` on each level,
``make handoff`` with its read-backs, ``make sram-pin-slew`` and ``make
diode-classes`` (runs/build_of_record_1_0.rst, runs/release.rst).

Not run:

* timing with the chip's own clock distribution, and the chip grid's own
  drop ahead of the block's supply pins: both are the chip's, and the
  figures above assume ideal sources at those pins and the balanced port
  register clocks of Clocking;
* crosstalk (signal integrity) analysis and dynamic IR drop: the flow has
  no tool for either, and static IR and slew limits are all that was
  judged;
* timing at the SRAM's ss and ff corners with views characterised there,
  since the kit has none (SRAM figures that are estimates);
* gate-level simulation with back-annotated delays: the four-state and
  scan shift simulations run on the final netlists with zero or unit
  delays;
* test pattern generation and fault coverage: the scan chains were
  shifted, but no patterns were generated;
* layout versus schematic and design rules of the chip with this block
  placed: sign-off ran them on the block alone.
* a density check of the hand-off GDS with its fill: sign-off's drc reads
  the GDS without fill and notes that it did not check density, and
  ``make handoff`` checks only the fill's layers and its clearance to the
  macros.
