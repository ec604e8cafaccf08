Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it, and again by a second reading of the
plan and the requirements. Each row gives the failing case, its severity,
the fix that the specification now carries (or the reason for none), and
the test or run that covers it. Bench runs are named by their plusargs
(``correlator_tb +test=X`` is the top-level testbench, ``matcher_tb
+test=X`` the partition's), followed by the names of the cases that the
run prints.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Two cathodes of equal quality in range of one anode give equal keys, so
       LCT0, LCT1 and even the number of LCTs depend on comparator order.
     - serious
     - The cathode index is the last key field. Cathode 0 wins and cathode 1
       falls back to its second-best anode (interface, Best two).
     - ``matcher_tb +test=ghost`` (both asymmetric variants, expected values
       written out and from the model); ``correlator_tb +test=pairing``:
       equal_cathodes_cathode0_narrower, equal_cathodes_cathode1_narrower
   * - 2
     - A reset of one clock domain breaks a toggle handshake: a ring reset
       executes a command built from reset values, an ``rst_n`` replays the
       last command, a command issued during reset runs later.
     - serious
     - Four-phase handshake resting low, command copied on acceptance, each
       side sees the other's reset, refused commands get the error status, a
       request still high when a reset ends is never executed.
     - ``correlator_tb +test=reset_bx``: rst_n_mid_traffic_command_in_flight,
       register_write_during_rst_n; ``+test=reset_ring``:
       ring_rst_n_command_in_flight, ring_rst_n_alone_keeps_configuration.
       Each resets one domain alone in mid-traffic with a ring command in
       flight, then makes a ring access and sends a chamber word in the first
       cycle after the reset.
   * - 3
     - The synchronous reset never reaches registers behind the once-per-BX
       clock gates, so six pre-reset anodes stay valid and form LCTs after
       reset.
     - serious
     - Clock-gate enables are forced on while ``rst_n`` is low. ``rst_n``
       clears every valid bit in delay lines, windows and pipelines.
     - ``matcher_tb +test=reset``; ``correlator_tb +test=reset_bx``:
       rst_n_mid_traffic_command_in_flight (full window at the reset, no LCT
       until a map is swapped in); sign-off gatesim from random and all-ones
       starts (run on the matcher's placed netlist)
   * - 4
     - The SRAM pins for address bits 7:4 and all of port 0 face the die edge,
       and the first die width left 40 um between macros that need 60 um.
     - serious
     - Orientations from the LEF (north row MX, south row R0), 60 um between
       macros of a row, 60 um edge channels north and south, 40 um at the
       west edge.
     - Top floorplan and placement, with a global route of the whole top
       without overflow (runs/correlator_place.rst); layout picture under
       runs/
   * - 5
     - A 0.3 ns input minimum at the partition is missed at ff on all 548
       input bits, and padding them at the top would use most of its 8%
       hold-buffer allowance.
     - serious
     - Partition input minimum 0.1 ns and outputs held 0.15 ns after the
       edge, so the partition pays its own boundary hold.
     - scripts/flat_timing.tcl in the four contexts at ff (input minimum and
       output hold budgets), and scripts/hold_buffer_area.tcl per level
   * - 6
     - A bank swap at the BX boundary splits one event between two banks.
     - minor
     - The bank bit is registered once per event with anode 0's address and
       reused for anode 1.
     - ``correlator_tb +test=bank_swap``: swap_in_mid_traffic
   * - 7
     - One tap per column cannot give four tap arrivals.
     - minor
     - Four tap buffers, one at each partition's clock pin.
     - flow/correlator/htree.tcl, and the tap spread measured by
       scripts/clock_report.tcl and scripts/flat_timing.tcl
   * - 8
     - Without the strip section, cathodes at one half-strip in sections 0
       and 1 give identical LCTs.
     - minor
     - Section bit added to the LCT word, BX number cut to two bits.
     - ``matcher_tb +test=edges``; ``correlator_tb +test=pairing``:
       equal_half_strips_both_sections, equal_half_strips_section1_only
   * - 9
     - Changing an anode delay re-reads or skips delay-line entries, so one
       hit can give two LCTs.
     - minor
     - A delay load empties that chamber's delay line. The blind interval is
       the new delay, up to 7 BX.
     - ``correlator_tb +test=delays``: delay_sweep_step_0 to
       delay_sweep_step_7, delay_change_up_and_down (2 to 5, 5 to 2, 5 to 0,
       and a write of an unchanged value)
   * - 10
     - Before the first BX0 the phase is a guess, so cathodes can be read as
       anodes and the sticky error set falsely.
     - minor
     - Chamber halves are empty until the first BX0, which sets ``aligned``.
       The phase error is only for a misplaced BX0 after alignment.
     - ``correlator_tb +test=phase``: reset_release_phase_a_bx0_even,
       reset_release_phase_a_bx0_odd, reset_release_phase_b_bx0_even,
       reset_release_phase_b_bx0_odd, status_read_before_first_bx0
   * - 11
     - A single spare partition stage moves LCT0 into phase B.
     - minor
     - Spare stages come in pairs, and LCT0 always leaves in an odd cycle.
     - latency_and_phase_probe at the end of every ``correlator_tb`` run, a
       phase check of every LCT word in every cycle, and ``FIGURE
       latency_cycles`` from ``+test=workload``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 12
     - Timed from the clk_bx pin, 6.0 ns of insertion leaves no room for the
       LCT outputs' 6.2 ns budget, and the chamber inputs need hold delay.
       Sign-off counts port budgets from the mean arrival and does not see
       it.
     - serious
     - The insertion at the port registers is held to 4.5 ns (plan,
       Clocking).
     - scripts/flat_timing.tcl at ss: LCT outputs timed from the clk_bx pin,
       and the port registers' insertion against the 4.5 ns cap
   * - 13
     - A two-cycle ``rst_n`` pulse between two ring_clk edges is never seen by
       the ring side, so it waits forever or reports done for a write that
       did not happen.
     - serious
     - After every ``rst_n`` the clk_bx side raises a reset flag that stays
       up until the ring side confirms it. The ring side drops its request
       and reports the error bit.
     - ``correlator_tb +test=reset_bx``: rst_n_pulse_during_map_write
   * - 14
     - The top's IR-drop run would see only the SRAMs' power, not the
       partitions' current through the top grid.
     - serious
     - Each matcher counts at the top with the power of its own sign-off
       run, which is sign-off's rule for a hardened block.
     - Correlator sign-off ir check, and scripts/ir_sum.py across both levels
   * - 15
     - After ``rst_n`` bank 0 becomes active even when it holds half a map or
       random data, so wrong LCTs leave with valid high.
     - serious
     - A ``map_valid`` bit per chamber, cleared by ``rst_n`` and set by a
       swap. Until it is set the chamber's anodes never pair.
     - ``correlator_tb +test=reset_bx``: plausible_map_in_bank0,
       map_valid_clear_after_rst_n, map_reload_after_rst_n
   * - 16
     - A ring reset that ends in mid-frame turns a data byte into a hop count
       and can execute a false write.
     - serious
     - Frames are separated by a strobe-low cycle, start only on a rising
       strobe sampled through the reset, and shorter runs are discarded.
     - ``correlator_tb +test=reset_ring``: ring_rst_n_ends_mid_frame,
       ring_rst_n_ends_before_frame, ring_rst_n_ends_in_long_run
   * - 17
     - After a phase error, events in flight leave with LCT0 in phase B.
     - minor
     - A phase error discards all events in flight and zeroes the LCT ports
       until the first event of the new phase reaches them.
     - ``correlator_tb +test=phase``: phase_error_in_flight

Review of the changed plan
--------------------------

The window depth, the partition's size and the die changed after the trial
synthesis, and the interface gained the rules that the RTL had to settle.
The plan was reviewed again, by reading, against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 18
     - Registers that launch into a partition, clocked from the root, share
       only the root with the partition's clock. At ff, 5% OCV on the
       unshared 1.15 ns of trunk and 1.85 ns of top tree gives -0.03 ns of
       hold slack on all 274 west-partition inputs.
     - serious
     - The input region's west-word registers and the spine stations take
       their clock from their partition's column split buffer (plan,
       Clocking), as flow/correlator/htree.tcl builds them.
     - scripts/flat_timing.tcl in the four partition contexts at ff
   * - 19
     - Timed from the clk_bx pin, the chamber inputs need about 2.2 ns of
       hold delay each at ff, close to the top's whole hold-buffer
       allowance.
     - serious
     - Budgets stay referenced to the mean register arrival. The chip's
       clock must reach the deserializers balanced to the block's port
       registers, and the insertion is handed over with the views (plan,
       Clocking). Still open as an integration agreement.
     - scripts/flat_timing.tcl prints the chamber inputs' setup from the pin
       for information; the hold side rests on the agreement
   * - 20
     - The partition had no insertion budget. A 2.89 ns internal tree after
       2.95 ns of trunk puts the mean arrival at 5.85 ns, past the 4.5 ns
       cap at the port registers.
     - serious
     - The partition's internal insertion is held to about 1.5 ns at ss
       (plan, Clocking). Its tree now starts at the pin
       (runs/matcher_clock_tree.rst).
     - scripts/flat_timing.tcl at ss: insertion and skew over every register
       of both levels, and the port registers' insertion
   * - 21
     - If the ring side confirmed the reset flag before dropping its
       request, the clk_bx side could clear the flag and accept a stale
       swap, activating the untrusted bank with ``map_valid`` set.
     - serious
     - The RTL already orders it: the confirmation is the flag's synchronised
       copy, the request falls at the next ring edge, and the clk_bx side
       accepts only after seeing the confirmation fall again. The
       specification now states this (interface, Resets).
     - ``correlator_tb +test=reset_bx``: rst_n_pulse_during_map_write,
       rst_n_mid_traffic_command_in_flight
   * - 22
     - The plan put addr1[7:4] on the SRAM's right edge; the LEF has them on
       the bottom edge.
     - minor
     - Pin sides corrected (plan, Floorplan). The lookup addresses run
       through the gap of each SRAM row into the edge channel.
     - Top global route of the placed top: no overflow
       (runs/correlator_place.rst), and its detailed route
   * - 23
     - The met5 straps leave 62 free tracks over a partition for the 69
       wires of each east chamber.
     - minor
     - At least seven wires run through the bands or the middle channel
       (plan, Floorplan).
     - Top global route of the placed top: no overflow, met5 11.5% used
       (runs/correlator_place.rst)
   * - 24
     - Whether a collect sent during a command is refused was left open.
     - minor
     - Collect is never refused and changes no status (interface, Register
       ring). The RTL already did this.
     - Every ring command of ``correlator_tb``, whose poll collects while
       the command is still busy; ``+test=ring``:
       frame_refused_while_command_in_flight
   * - 25
     - With the 0.1 ns input minimum, flat timing of the routed top at ff
       gives u_matcher2 inputs that change 0.030 ns after the partition's
       mean arrival (event_data[60]). The north station's word flops are
       clocked 0.21 ns (ss) and 0.08 ns (ff) ahead of the partition's mean,
       and their earliest flop another 0.08 ns ahead at ff, against a
       clock-to-pin of 0.19 ns. Even the balanced south station leaves only
       0.015 ns.
     - serious
     - Partition input minimum -0.1 ns (plan, Partition budgets). The
       partition repairs its input hold beside its west pins.
     - scripts/flat_timing.tcl in the four contexts at ss and ff, and
       scripts/hold_buffer_area.tcl on the rebuilt partition

Review of the chamber mask ECO
------------------------------

The plan's chamber mask ECO (plan, ECO 1) was reviewed in the same way, by
reading, against the requirements and the whole plan. The functional cases
(a MASK write in each phase in mid-traffic, clearing it, each reset alone
with a bit set, an access in the first cycle after each reset, a write next
to a swap or a delay load, the old refusal of 0x0002) did not fail, because
MASK uses the existing command path and loads at a BX boundary. The four
findings concern how the ECO is built and checked.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - Four new clock pins and their wire on a leaf that the tree builder
       sized for its own sinks make every sink of that leaf later by tens of
       ps. Sinks whose hold was met by repair with small margin then fail,
       and none of their nets is a touched net.
     - serious
     - The leaf is chosen by query from the 1.0 timing: its sinks must all
       keep more setup and hold slack at ss and ff than the added delay,
       their arrival plus that delay must stay inside the start's flat
       clk_bx window, and every path through them is timed before and
       after (plan, ECO 1). Otherwise one new buffer on the parent net,
       listed as an exception.
     - eco/chamber_mask/eco.tcl writes the leaf table and the slack before
       and after (runs/correlator_mask_eco.rst); ECO sign-off setup and
       hold at ss and ff; make flat-timing-mask
   * - E2
     - The configuration bank is clock gated. Flops hung on the bank's
       gated clock without the MASK write in the gate's enable never load
       in either phase, while reset and scan still work.
     - minor
     - MASK sits behind the bank's gate, whose enable already opens for
       every register write, as the patched RTL has it; equivalence proves
       it against the resynthesised patched RTL.
     - ECO sign-off equiv; ``correlator_tb +test=mask`` on the ECO netlist
       (gate simulation)
   * - E3
     - A filled start leaves no free site without removing start cells, and
       fill added again afterwards counts in the size goal.
     - minor
     - Only whole fillers under a new cell are taken out, none is cut or
       added, and they are the frozen check's exceptions with the reason.
     - ECO sign-off frozen (placement) and its goals on cells added and
       nets rerouted
   * - E4
     - New flops stitched after register A while the next register B is
       still fed from A leave the chain shifting at its 1.0 length, with
       the new flops untested. Tap spread, insertion, skew, utilization and
       the scan targets would not be measured on the ECO top either.
     - minor
     - Every target script and the scan-target rules run on the ECO top.
       The scan order check traces each chain from its ports and compares
       it with the 1.0 chain and the ECO's insertion.
     - make scan-shift-mask, which must also fail on a netlist with the
       stitch of E4 (tests/cases/scan_bad_stitch.py); make flat-timing-mask,
       clock-report-mask, check-floorplan-mask

Review of release 1.2
---------------------

The plan's release 1.2 (plan, Release 1.2) was reviewed by reading, against
the requirements and the whole plan, starting from the SRAM clock pins, the
paths whose clocks move, what stays frozen, the antenna plan, the skew
definition and the ECO on its new start. Seven findings, five of them
serious.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The top's clock report times the top alone with placement-estimated
       wires and sees no partition flop, while flat timing saw the
       partitions but left the SRAM pins out. On release 1.1's top they gave
       0.910 and 0.476 ns for one design.
     - serious
     - Skew and insertion are measured once, in the flat run with both
       levels' netlists and extracted parasitics at ss, over every clk_bx
       sink including the eight SRAM clock pins. The clock report keeps the
       tree-stage figures (tree built, tap spread) and quotes the flat run.
     - make flat-timing and flat-timing-mask (clock_ss.txt), which must also
       fail with one SRAM clock pin cut off
       (tests/cases/flat_timing_sram_clock.sh); clock-report-correlator-final
       and clock-report-mask, which must fail on an incomplete clock file;
       release 1.0 restated from the flat run (runs/clock_tree_1_2.rst)
   * - R2
     - ECO 1 run unchanged on the new start takes its filler exceptions,
       leaf and chain order from release 1.0, and rerouted 731 nets there.
     - serious
     - Everything the script derives from its start is found by query on
       the release 1.2 routed database. New cells go on sites with clear
       pin access, and the ECO's nets are routed with every other net held.
     - ECO run record on the 1.2 start (runs/correlator_mask_eco.rst); ECO
       sign-off frozen check and its goals
   * - R3
     - Real gate area in the partition abstract would drop the margin that
       covers the partition's own wire on the pin's layer, so both levels
       pass while the gate sees more than the ratio.
     - serious
     - Partition pins keep the assumed 0.06 um2. Every SRAM and partition
       input whose driver stands more than 100 um away gets a buf_8 of its
       own beside the pin at placement.
     - make diode-classes on the 1.2 top; sign-off antenna check at both
       levels
   * - R4
     - With the tree left editable after routing, a post-route stage that
       repeats SRAM branches and takes stages out elsewhere, or leaves
       1,500 diodes, still passes every release check once the spread lands
       under 0.7 ns.
     - serious
     - cts.tcl locks every clock cell after the tree is built, the post-route
       stage makes no clock or scan wire edit, and the top's sign-off has a
       [frozen] table against the tree-stage database. The diode report
       fails above 600.
     - Sign-off frozen check of the top against build/correlator/4_cts.odb;
       make diode-classes, which must fail on a bad input; the post-route
       stage's edits by class (reports/5_3_eco_edits.rpt)
   * - R5
     - MASK joins the configuration bank, whose registers have large slack,
       so a leaf qualifies wherever its arrival lies. If the new top closes
       near 0.7 ns with its latest sinks on that leaf, four more pins break
       the limit, and no clock edit after routing can pull it back.
     - serious
     - The leaf's arrival plus the added delay stays inside the start's flat
       skew window. A fallback buffer on the leaf's parent net is the only
       clock cell the ECO may add, listed in its frozen exceptions.
     - ECO run record: leaf arrival and added delay against the window;
       make flat-timing-mask on the ECO top
   * - R6
     - Moving the SRAM clocks about 0.6 ns earlier takes that much setup from
       the paths captured at the SRAM pins (addr1 and csb1 from the input
       region, port 0 from the map access registers), and a long repeated
       branch speeds up less at ff than a compact flop tree.
     - minor
     - The SRAM input pins are timed for setup at ss and hold at ff at the
       tree stage, together with the read paths.
     - reports/4_cts_sram_paths.rpt of the tree stage, excerpt in
       runs/clock_tree_1_2.rst
   * - R7
     - The diode classes of the plan did not add up to the 3,714 total.
     - minor
     - Every class is given (scan tree 142, clock nets 9, reset tree 2
       besides the three large ones), and the diode report checks that its
       classes add up to the total.
     - make diode-classes, before and after, in runs/closure_1_2.rst
