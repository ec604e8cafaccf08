Design plan
===========

The correlator pairs anode and cathode trigger candidates from four cathode
strip chambers and sends up to two local charged tracks (LCTs) per chamber
per bunch crossing (BX). One chip serves four chambers, so the endcap's 540
chambers take 135 chips. The block runs at 80.16 MHz on ``clk_bx``, twice
the bunch rate, in sky130hd at the ss corner (1.60 V, 100 C).

The top level ``correlator`` holds the input capture, the anode delay
lines, the map lookups in four SRAMs, the spine stations, the LCT
formatting and the register ring. The pairing is done in four copies of one
hardened partition, ``matcher``, one per chamber. Ports, bit layouts and
the behaviour seen at the ports are given in the interface specification
(doc/interface.rst). This document explains how the block is built.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Use
   * - ``clk_bx``
     - 12.475 ns
     - south pin, at the edge midpoint
     - everything but the ring side
   * - ``ring_clk``
     - 50 ns
     - north pin
     - register ring node, asynchronous to clk_bx

.. list-table::
   :header-rows: 1

   * - Mode
     - Settings
     - Use
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - normal operation
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1, both clocks at 50 ns
     - scan shift

Setup uncertainty is 375 ps and hold uncertainty 50 ps on both clocks, with
5% on-chip variation early and late on cells and nets. The SRAMs have a
typical Liberty view only, so they get a 10% derate, and every SRAM timing
figure in this project is an estimate.

Both resets are synchronous and active low: ``rst_n`` on clk_bx and
``ring_rst_n`` on ring_clk. What each clears is in the interface
specification, section Resets.

Units
-----

Top level (``correlator``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - input capture
     - ``input_capture``
     - BX phase and 12-bit BX counter, BX0 alignment and phase error, capture of the chamber halves
   * - anode delay
     - ``anode_delay``
     - one per chamber, eight entries of anode pairs, read 0 to 7 BX back, clock gated once per BX
   * - map lookup
     - ``map_lookup``
     - one per chamber, SRAM port 1 addresses and the range words of both anodes
   * - map memory
     - ``map_sram``
     - wrapper of one ``sky130_sram_1kbyte_1rw1r_32x256_8`` with its read registers
   * - spine station
     - ``spine_station``
     - east event words assembled from two halves, west results cut into LCTs
   * - LCT format
     - ``lct_format``
     - output registers, LCT0 then LCT1, blanking after a phase error
   * - ring control
     - ``ring_control``
     - ring node on ring_clk, handshake into clk_bx, configuration banks, map access

Partition (``matcher``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - anode window
     - anode pairs of the current and WINDOW_DEPTH - 1 previous events with their ranges, shifted once per BX through a clock gate
   * - pairing matrix
     - each of two cathodes against all 2 x WINDOW_DEPTH anodes: range check and pair quality
   * - best two
     - best and second-best anode of each cathode
   * - final pick
     - LCT0 and LCT1 with the ghost rule, into the result register

WINDOW_DEPTH is 9. It sets the partition's size more than anything else,
but not its throughput or latency. The plan started from 7 and allowed 5 to
9 after trial synthesis. The partition synthesized to 4,054, 5,420 and 7,013
cells at depths 5, 7 and 9 (Yosys, before scan and placement buffers), all
below the estimate of about 15,000, so 9 comes nearest. The difference comes
from the best-two selection. The key's fixed fields (distance from the
centre, age, anode index) give the window's anodes a constant order, so the
comparators see only valid and quality, not the whole key.

Pipeline
--------

Cycle 0 is the cycle in which the cathode half of BX n is at the west pins.
It is a phase B cycle. The anode half that pairs with it in window position
0 arrived 2d + 1 cycles earlier, d being the chamber's anode delay.

.. list-table::
   :header-rows: 1

   * - Register at the end of cycle
     - West chambers (0, 1)
     - East chambers (2, 3)
   * - -1
     - anode half written into the delay line
     - same
   * - 0
     - cathode half captured, delayed anode pair read, anode 0 address into SRAM port 1
     - same
   * - 1
     - anode 0 range read, anode 1 address into SRAM
     - same
   * - 2
     - anode 1 range read, west word complete
     - first half (cathodes, anode 0 range) into the spine station
   * - 3
     - matcher input register
     - second half into the spine station
   * - 4
     - window shift
     - matcher input register
   * - 5
     - pairing matrix
     - window shift
   * - 6
     - best two, first stage
     - pairing matrix
   * - 7
     - best two, second stage
     - best two, first stage
   * - 8
     - final pick, result register
     - best two, second stage
   * - 9
     - result into the spine station
     - final pick, result register
   * - 10
     - LCT0 output register
     - LCT0 output register
   * - 11
     - LCT1 output register
     - LCT1 output register

LCT0 is at the east pins in cycle 11 and LCT1 in cycle 12, so the latency
is 12 cycles against the specification's limit of 18. Odd cycles are phase
A, so LCT0 always leaves in phase A. Should a partition ever need another
stage, stages are added in pairs (one BX each), giving 14 or 16 cycles. No
station can be added to the spine.

Every partition port is registered inside the partition, and every path
across the boundary is a single-cycle path. There are no multicycle paths.

The east words cross the west column as two 68-bit halves on the same
wires, one per cycle. So each east chamber needs 69 wires instead of 137
over the west partitions, which are routed on met1 to met4 and leave only
met5 to the top.

Throughput is one event per partition every two cycles. With two LCTs per
event that makes eight LCTs per BX for the chip.

Memories
--------

Each chamber has one ``sky130_sram_1kbyte_1rw1r_32x256_8`` (256 words of 32
bits). Address bit 7 selects the bank and bits 6:0 the wire group. Port 1
reads one anode's range every cycle (anode 0 in phase B, anode 1 in phase
A). Port 0 serves the ring and touches only the standby bank, so it never
meets port 1 on one address. A bank swap is itself a ring command, and ring
commands run one at a time, so a swap never overtakes a pending map write.
The swap takes effect at a BX boundary, and the bank bit is registered
once per event with anode 0's address, so both anodes of one event see one
bank.

Each chamber's ``map_valid`` bit is cleared by ``rst_n`` and set by a swap.
Until it is set, that chamber's anodes never pair. This keeps a half-loaded
or random map from producing LCTs after a reset or at power-up.

The macro drives read data after the falling edge, and the wrapper
registers it at the next rising edge. In test mode both ports are
deselected.

Register ring
-------------

The ring node runs on ring_clk and forwards bytes with a fixed delay of
two cycles, so a chain of 135 chips needs no address pins. A command is
carried into clk_bx by a four-phase request and acknowledge through two-flop
synchronisers, with command, address and data held stable on the ring side
while the request is high. The clk_bx side copies them on acceptance.

Neither reset can replay, lose or invent a command. ``rst_n`` leaves a flag
that stays set until the ring side has seen it, so even a one-cycle pulse
drops the ring side's request and marks the command with the error bit. A
frame starts only on a rising strobe that is sampled through the ring reset
too, so a reset that ends in mid-frame cannot turn a data byte into a hop
count.

Floorplan
---------

The partitions sit in a 2 x 2 array east of the SRAMs. Data flows from the
chamber pins on the west edge through the input region between the SRAM
rows into the west partitions, and across them on met5 into the spine. The
spine feeds the east partitions and carries the west results east to the
output region and the LCT pins on the east edge.

The partition outline follows from its synthesized area with scan flops
(at WINDOW_DEPTH 9) at 48% utilization and 1.2:1, rounded to whole rows and
sites. The top's dimensions follow from the macros and the planned channels.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Derivation
   * - matcher die
     - 506.92 x 424.32
     - synthesized area with scan flops / 0.48, aspect 1.2, 2 rows and 12 sites of margin
   * - SRAM
     - 479.78 x 397.50
     - macro LEF
   * - west channel
     - 40
     - port 0 pins on the macros' west edges
   * - SRAM row
     - 479.78 + 60 + 479.78
     - 60 um between the macros of a row for port 0
   * - input strip
     - 100
     - east of the SRAMs, capture and event registers
   * - spine
     - 120.52
     - stations and the H-tree trunk, rounded to two sites
   * - output region
     - 100
     - LCT format and output registers
   * - die width
     - 2395.68
     - 40 + 1019.56 + 100 + 2 x 506.92 + 120.52 + 100, rounded
   * - SRAM column
     - 62.18 + 397.5 + 348.16 + 397.5 + 62.18
     - 60 um edge channels north and south, and a 345 um input region (see below)
   * - die height
     - 1267.52
     - the SRAM column, which is taller than the partition stack
   * - middle channel
     - 27.2
     - ten rows, within the specification's 30 um
   * - north and south bands
     - 195.84 each
     - the die height less the partition stack, shared evenly

The plan's first estimate of the partition, 690 x 575 um for about 15,000
cells, gave a die of about 2,800 x 1,260 um. The partition came out at
about two thirds of that cell count, so the die is narrower. The input
region's cells would fit in 150 um between the SRAM rows, but at that
height the top's global route overflowed about 30,000 times, mostly on
wires pushed over the SRAMs, so the input region is 345 um high
(runs/correlator_place.rst). The SRAM column then sets the height, and the
bands above and below the partitions are wider than the 30 um first
planned. They hold no logic except clock taps and the ring node's region
at the north end of the input strip.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Orientation
   * - u_sram0, chamber 0
     - 40.48, 807.84
     - MX
   * - u_sram1, chamber 1
     - 40.48, 62.18
     - R0
   * - u_sram2, chamber 2
     - 580.52, 807.84
     - MX
   * - u_sram3, chamber 3
     - 580.52, 62.18
     - R0
   * - u_matcher0, north-west
     - 1161.04, 647.36
     - MX
   * - u_matcher1, south-west
     - 1161.04, 195.84
     - R0
   * - u_matcher2, north-east
     - 1788.48, 647.36
     - MX
   * - u_matcher3, south-east
     - 1788.48, 195.84
     - R0

Port 1 of each SRAM has dout1, clk1 and addr1[0] on its top edge,
addr1[3:1] and csb1 on its right edge, and addr1[7:4], which include the
bank bit, on its bottom edge near the right corner. The north row is
mirrored, so both rows face the input region with their read data, and
port 0 and addr1[7:4] are reached from the edge channels. The lookup
addresses therefore run around each macro through the 60 um gap of its row
into the edge channel, up to about 550 um for the outer macros, which
leaves a wide margin in the cycle. The matcher has its inputs on the west edge, its
outputs on the east edge and its clock and control pins on the north edge.
The north row is mirrored, so those pins face the middle channel in both
rows, where the H-tree reaches them.

Chamber pins sit on the west edge between the SRAM rows, LCT pins on the
east edge, ring pins on the north edge above the input strip, and the clock,
reset and scan pins on the south edge with clk_bx at its midpoint. The
partitions route on met1 to met4, so top signals cross them on met5 only.
The top grid's met5 straps (1.6 um every 13.6 um) leave 62 of the 124 met5
tracks over a partition free, against 69 wires for each east chamber (a
68-bit half and its strobe). At least seven of them therefore run through
the bands or the middle channel, which have room for them. The grid is fed
only at the west and east die edges, where the chip grid meets the block.

The top's rows stop one row (2.72 um) short of the south and north edges
and two sites (0.92 um) short of the west and east edges. Cells reach
0.19 um past their boundary in n-well, and the met1 rails 0.24 um past
the row edge, so with rows up to the die edge the layout was larger than
the block's abstract. The partition has its own margins of 2 rows and 12
sites.

Clocking
--------

clk_bx enters at the middle of the south edge. A scripted H-tree runs along
the south band on met5 to the spine, up the spine on met4 to the centre of
the array, and along the middle channel on met5 to the centre of each
column. There it splits into two tap buffers, one at each partition's clock
pin. The four tap arrivals must lie within 100 ps at ss.

The top's registers get ordinary trees from their own points on the trunk,
balanced to the tap arrival plus the partition's internal insertion. Flat
insertion delay must stay at most 6.0 ns and skew at most 0.7 ns at ss.

The block's port budgets count from the mean clock arrival at its
registers. A neighbour that times the same ports from the clk_bx pin sees
the insertion delay added to each input and output path. With the
specification's output delay of 6.2 ns and 375 ps of uncertainty, 5.9 ns
remain from the pin for insertion, clock-to-output and the output buffer,
so the insertion at the LCT and chamber port registers is held to 4.5 ns.

That cap sets the partition's own budget. The trunk was first planned at
about 2.95 ns from the south pin to a tap at ss (the pin driver and nine
clkbuf_16 stages), and the top's port registers must lie within 500 ps of
the mean register arrival, so the partition's internal insertion must stay
at about 1.5 ns at ss. The partition's tree starts at its pin and reaches
its registers 1.565 ns after it on average. The trunk, built with a 0.3 ns
slew, needs one clkbuf_16 per leg, six stages in all, and reaches the taps
at about 2.0 to 2.1 ns, so the top's registers are balanced to about 3.7
ns and the port registers stay under 3.8 ns (runs/correlator_route.rst).

Every boundary between the top and a partition is a hold check between two
clock branches. On-chip variation applies to every buffer the two branches
do not share, so the registers that launch into a partition (the input
region's west words and the spine stations) take their clock from that
partition's column split buffer, not from the root. The shared path then
reaches down to the column, and the unshared part is only the tap and the
local trees.

The chamber inputs are timed from the mean register arrival, as sign-off
does. Timed from the clk_bx pin instead, with data that may change right
after the edge, each of the 149 input bits would need about 2.2 ns of hold
delay at ff, which is close to the whole 8% hold-buffer allowance of the
top. The chip's clock distribution must therefore deliver the deserializers'
clock balanced to this block's port register arrival, and the block's
insertion delay is handed over with its views for that purpose. The build
of record (commit f67bcd5, scripts/flat_timing.tcl, boundary_ss.txt and
boundary_ff.txt) gives these clk_bx arrivals from the pin, with the 5%
early and late derates:

.. list-table::
   :header-rows: 1

   * - Port registers
     - Registers
     - ss early / mean / late (ns)
     - ff early / mean / late (ns)
   * - taking the chamber inputs
     - 1,033
     - 2.060 / 3.368 / 3.677
     - 0.812 / 1.318 / 1.429
   * - LCT outputs
     - 128
     - 3.813 / 4.070 / 4.413
     - 1.449 / 1.553 / 1.682

The input region, the SRAMs and their edge channels hang from a west arm
of their own (release 1.2, below). In release 1.0 their branches started
beside the root in the south band, and the post-route stage repeated the
SRAM branches after routing and took balancing stages out again.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind the
``clock_gate`` wrapper, on the anode delay lines, the partition windows and
the configuration banks. Their enable is forced on while ``rst_n`` is low,
so the synchronous reset reaches every gated register. Their test enable is
``test_mode``, so all gates are open in shift mode.

ring_clk has its own small tree at the north edge.

Scan
----

Full scan with sky130 scan flip-flops, in eight chains. Chain k (k = 0 to
3) runs through partition k, chains 4 to 6 through the top's clk_bx
registers and chain 7 through the ring_clk registers, so no chain crosses
clocks. No chain ends on the first stage of a synchroniser. The partition's
scan ports are declared in its RTL.

The flops become scan flops at the floorplan, and the chains are stitched
after placement. In the partition one chain runs through all 1,602 flops
in bands of ten rows. At the top, the clk_bx flops are split by place:
chain 6 takes the easternmost third (output region, both spine stations
and most of the input strip), and chains 4 and 5 take the north and south
halves of the rest of the input region (705, 705 and 704 flops). Chain 7
takes the 116 ring_clk flops. Each chain starts at its scan_in pin and
always goes on to the nearest remaining flop, and a synchroniser's second
stage always follows its first, so a first stage drives nothing but its
second stage.

Partition budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - input delay, from the mean clock arrival
     - 7.0 ns max, -0.1 ns min
   * - output delay
     - 8.0 ns max, -0.15 ns min
   * - uncertainty, OCV
     - 375 ps setup, 50 ps hold, 5% early and late

The top launches each partition input from a register in the input region
or a spine station. Its clock-to-output at ss (0.63 to 0.70 ns with
derate) and up to about 1,350 um of buffered wire (from the SRAM read
registers to the far west partition) fit in 7.0 ns. That leaves the
partition 12.475 - 7.0 - 0.375 = 5.1 ns for its input buffers and setup.
On the output side the partition must present its result within
12.475 - 8.0 - 0.375 = 4.1 ns of the edge, which its result register does
with a wide margin, and the top has 8.0 ns less its setup time for the
wire to the station or the output region.

The same 8.0 ns holds for each partition's scan_out. The top gives its
scan_out ports 6.2 ns outside, as it does the LCT ports, so the wire from a
partition's scan_out down to its south-edge port has only 1.8 ns at ss.
Global-route repair sees the top's own timing met and leaves that wire on
a detour round the partitions, so the ECO stage puts buf_12 repeaters on
it that cross the partitions on met5.

The minimum values put the boundary hold repair into the partition, where
the buffers are cheap, rather than into the top, whose 8% hold-buffer
allowance the 548 input bits would otherwise use up. On the input side the
earliest change is the launching flop's clock arrival plus its
clock-to-output, counted from the partition's mean arrival. At ff the
clock-to-output of an sdfxtp flop with 5% early derate is 0.17 to 0.22 ns.
The top balances each branch to the partition's mean only to within half a
clkbuf_2 stage at placement, and routing moved the spine stations by up to
another 0.14 ns at ss. In the routed top of the fifth ECO run the north
station's word flops had their mean clock arrival 0.21 ns (ss) and 0.08 ns
(ff) before u_matcher2's, and the earliest of them another 0.08 ns ahead at
ff (early derate and the spread of its tree). Its inputs therefore changed
0.030 ns after the mean, and those of the balanced south station 0.115 ns
after it.

The first split, with inputs held until 0.1 ns after the mean, left no
room for this. The input minimum is therefore -0.1 ns: the top may change a
partition input from 0.1 ns before the partition's mean arrival, which
covers a station 0.2 ns early at ff with the 0.19 ns clock-to-output left
over. The partition's hold repair delays its inputs by that much more at ff
(about 0.2 ns on each input register's path), next to its west pins where
the partition has room, and the 5.1 ns left after the input budget at ss
absorbs the slower delay cells. Outputs must still hold 0.15 ns after the
mean arrival.

Power
-----

The top grid runs on met4 (vertical) and met5 (horizontal). Each partition
has met1 rails and met4 straps, and its met4 supply pins are joined by the
top's met5 straps over it. The SRAM rings (met3 and met4) join the top
grid. The grid is fed at the die boundary, where the chip grid meets the
block.

Static IR drop is limited to 3% per rail over both levels together. Their
drops add, so the limit is split into 2% at the top and 1% inside a
partition. Each SRAM counts as 4 mW. Each matcher counts at the top with
the power of its own sign-off run, from its sustained workload, because
the partitions hold most of the cells and all of their current flows
through the top's met5 straps. A top-level IR run without that figure for
every matcher is not valid.

RTL freeze
----------

The RTL is frozen as it stands since commit 67cb82e. The first complete
pass through both levels (scan, clock trees, routing, sign-off and the
project's own checks) called for no RTL change: the bench cases added
since then found one weakness outside the specified clocking, which the
interface specification now states, and no fault in the RTL. Coverage and
mutants of both levels run in CI from here on.

The outlines are fixed with the RTL.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - matcher die
     - 506.92
     - 424.32
     - 215,096.29
   * - correlator die
     - 2395.68
     - 1267.52
     - 3,036,572.31

A later change of function goes in as an ECO, with its RTL change as a
patch under eco/ that make applies to a copy, so that the frozen sources
keep rebuilding the frozen database.

ECO 1: chamber mask (release 1.1)
---------------------------------

Release 1.1 is release 1.0 with one functional ECO. A chamber that is noisy
or dead can be silenced from the register ring through a new register,
MASK at 0x0002, without reloading its map (interface, Chamber mask). While
bit k is set, the cathode valid bits of chamber k's events are cleared in
the event assembly, before the words leave for the west partitions and the
spine, so no new wire crosses the die and the partitions, SRAMs, stations
and output region are untouched.

The change is small and lies in the input region:

* four MASK flops in the configuration bank, behind the bank's gated clock
  like the other configuration registers, so the gate's enable, which opens
  for every register write, needs no change;
* the MASK write (four shared gates and one a22o per bit), the read of
  0x0002 in front of the result register (twelve gates), and one gate that
  keeps ``phase_error`` when MASK is written;
* one gate in the ring node's address check, so that 0x0002 is accepted
  and 0x0003 still refused;
* eight and2b gates, one on each cathode valid bit, beside the cathode
  valid registers, and a buf_8 beside each MASK flop to drive its bit there,
  up to 500 um away.

That is 39 cells, and we plan for under 60 with any hold, slew and antenna
repair on the touched nets. Each new cell brings its output net and joins
about one existing net on its inputs, so about 100 nets are routed again.
The ECO's own sign-off goals allow twice each count: 120 cells and 200
nets.

How it is built:

* The RTL, scripts and testbench of release 1.0 stay as they are, and
  ``make`` rebuilds and signs off the 1.0 database. eco/chamber_mask holds
  the RTL, reference model and testbench changes as patches, which make
  applies to a copy under build/correlator_mask/source.
* The patched RTL is synthesised once with the settings of release 1.0.
  That netlist is the reference for equivalence, and the ECO's new flops
  carry the names that synthesis gives them.
* eco/chamber_mask/eco.tcl reads build/correlator/6_final.odb, finds by
  query the bank's REGISTER_WAIT state bit (the state register in the cone
  of the bank gate's enable), the copied command and address bits, the
  result and phase error registers, the address check's input and the
  cathode valid registers, and fails on anything that it cannot find
  exactly once.
* The new flops hang on the leaf of the bank's gated clock whose sinks all
  keep more setup and hold slack than the delay that the new pins add, and
  whose clock arrival at ss, later by that delay, stays inside the start's
  flat clk_bx window (the earliest and latest arrival over every sink, from
  the start's flat timing run). The script is given the window and stops
  without it. When no leaf qualifies, one clock buffer on the leaves'
  parent net drives the new flops alone. It is the only clock cell that the
  ECO may add, and the frozen check lists it with the flops.
* Each new cell is placed over a stretch of whole filler cells near its
  connections (within 60 um, at most 90 um). Only those fillers are taken
  out, and none is cut or added, so the size of the change counts no
  filler. A stretch is clear when no other net's met1 or via lies over or
  within one met1 pitch of a signal pin, no neighbour's li1 or met1
  obstruction lies that near, and each pin has a free via to met2. The
  nearest clear stretch is taken unless a nearer one with a few nets over
  its pins costs less (20 um a net, 40 um a failed rule), and those nets
  are then routed again with the cell's own. A stretch with clock wiring
  over its pins is never taken, and a gate whose output feeds one register
  is placed beside that register.
* The new flops are stitched into the nearest top clk_bx chain right after
  the flop nearest to them, and the script writes the insertion for the
  scan order check.
* Only the nets of new cells, and the nets that lost a pin to them, lose
  their wires and are routed again, with every other net held as it is
  (its wiring stands in as obstructions). A net whose pins all lie inside
  its guides, such as a released net or one that only gained a diode,
  keeps its guides and is routed on the tracks that its own wire frees.
  The others get a global route first, while the kept nets still hold
  their wires. The held detailed route is capped at 10 iterations. The nets of any marker left are routed once more, held
  in the same way, and one normal detailed route may clear the rest. Rounds
  of diodes, slew buffers and delay cells on the touched nets, the released
  ones among them, follow until none is needed, each routing only the nets
  that it changed, then the final views and SPEF are written as for
  release 1.0. A slow net's buffer is a buf_8 beside its driver, and a
  pin that stays over the antenna ratio with a diode already beside it
  gets a buf_8 of its own beside it, whose gate takes the long wire.

signoff/correlator_mask.toml signs the ECO off against the top's locked
limits, with a [frozen] table against the 1.0 database and the goals above.
The project's own checks run on the ECO top too (make signoff).

Release 1.2: clock tree and closure
-----------------------------------

Release 1.1's build found that clk_bx reached u_sram0's clk1 pin 0.6 ns
after the top's other sinks. The top's own clock report could not see the
partitions and flat timing left the SRAM pins out, so release 1.0 had
never measured that skew. The cause was the tree plan for the west side,
and the post-route stage then repaired the SRAM branches, the partitions'
scan_out wires and 3,714 antenna diodes after routing. Release 1.2 moves
each of these fixes to the stage that causes it. The RTL, the matcher's
layout and views, the top's outline, pins and pin order, the macro places
and the H-tree trunk with its taps are as in release 1.0. Placement, the
tree below the trunk, routing and the post-route stage are new, and
release 1.0 stays buildable from its own commit.

Skew and insertion are measured once, in the flat run
(scripts/flat_timing.tcl) with both levels' netlists and extracted
parasitics at ss, over every clk_bx sink of the assembled block: the top's
flops, the flops behind every clock gate, the eight SRAM clock pins and
every partition flop. The top's clock report keeps the tree-stage figures
(the tree is built, tap spread) and quotes the flat run for skew and
insertion. Before routing, scripts/tree_skew.tcl estimates the same spread
from the placed tree, with each partition at its tap arrival plus its own
insertion range, and we aim at about 0.55 ns there to leave room for
routing.

The west arm leaves the root along the south band, climbs the strip to the
middle channel's line, and runs west along it on met5, clear of the
macros, with branch points in the strip, in the gap between the SRAM
columns and at the centre of the capture logic. From the gap or the west
channel a feeder climbs on met4 to each SRAM's edge channel. Every SRAM
clock pin has its own branch, whose buffer stands 6 um from the pin, and
the port 0 and port 1 read registers of each SRAM have a branch each, so
cts.tcl balances all of them to the partitions' target. A clock gate's
branch takes the clock one branch point nearer the root, since the gate
adds a stage of its own. cts.tcl locks every clock cell once the tree is
balanced, and the top's sign-off compares the final clock tree with the
tree-stage database ([frozen] in signoff/correlator.toml).

Closure works at the causes:

* The capture logic and the anode delay lines, which read the chamber pins
  (one capture gate and eight delay entries per bit), are fenced in the
  input region's west mouth against the pins, at 50% utilization.
* Every SRAM and partition input whose driver stands more than 100 um away
  gets a buf_8 of its own beside the pin at placement, and a tied pin a tie
  cell there. The pins keep the assumed 0.06 um2 of gate area in the top's
  run-time views, since the abstract gives no wire area for the
  partition's side of the pin.
* The partitions' scan_in and scan_out wires are planned at the scan stage
  with buf_12 repeaters, beside the partition pin and then at most 500 um
  apart outside the macros.
* What is still over the antenna ratio after global routing is repaired in
  the route stage: layer hopping first, and a buffer beside the gate where
  a net would need more than four diodes. The project's diode report (make
  diode-classes) fails above 600 diodes at the top.
* The post-route stage makes no clock edit and no scan wire rebuild. It
  mends slow signal nets, macro outputs, hold and antennas in rounds, and
  lists its edits by class (reports/5_3_eco_edits.rpt).

The top's abstract is compared with release 1.0's pin shapes (make
abstract-pins). ECO 1 then runs again on the release 1.2 routed top, which
becomes its frozen start; its run record gives the leaf, fillers and chain
order found on that start.


Release 1.3: ring node resets and corner extraction
---------------------------------------------------

Release 1.3 mends two faults of the ring node and one gap in our own
timing checks, and lays the top out once more with every change in.

The ring node samples ring_rst_n beside its input stage and forwards no
byte that it took while the reset was asserted, so a hop byte that
arrives in the last reset cycle no longer runs one node too far. Its
request is dropped whenever the ring side is blocked, so a request left
high at power-up is gone before the clk_bx side ends its reset-flag
round. The RTL change is one register and a few gates in the ring node,
which is too small to move the floorplan, the budgets or the clock plan.

Each level's final stage extracts ss with the kit's maximum RC rules and
ff with its minimum rules, as sign-off does, and the flat timing reads the
file of the corner it times. The matcher's timing views are written the
same way (nominal rules for the typical view), so the top's tree
balances to the partition's insertion at ss with maximum RC, and the top
reads the partition's fast clock-to-output with minimum RC.

Because the RTL of the top changes, the top is built again from
synthesis rather than by an ECO on the routed release 1.2 top. The
matcher's RTL and layout do not change, and its database is rebuilt byte
for byte. The outline, pins, macro places and the H-tree trunk stay as in
release 1.0, ECO 1 runs on the new routed top, and its start, leaf,
fillers and chain order are found again by query. Its rules change in two
places (ECO 1 above): a net whose pins lie inside its guides keeps them,
since on the new top the configuration bank below SRAM2 and the channel
beside it have no free track for a fresh global route, and a pin that
stays over the antenna ratio beside a diode gets a buf_8.
