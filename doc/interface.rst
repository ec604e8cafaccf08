Interface
=========

This document gives everything that is seen at the ports and registers of
``correlator`` and of its partition ``matcher``. The testbench and the
reference model are written from it. Cycle numbers count ``clk_bx`` cycles,
and cycle 0 is the cycle in which a cathode half is at the west pins.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_bx``
     - in
     - 1
     -
     - main clock, 12.475 ns, south edge midpoint
   * - ``rst_n``
     - in
     - 1
     - clk_bx
     - synchronous reset of the clk_bx domain, active low
   * - ``chamber0_data`` .. ``chamber3_data``
     - in
     - 36 each
     - clk_bx
     - one half of a chamber word per cycle (phase A anodes, phase B cathodes)
   * - ``chamber0_valid`` .. ``chamber3_valid``
     - in
     - 1 each
     - clk_bx
     - the half in this cycle is present; low means an empty half
   * - ``chamber_bx0``
     - in
     - 1
     - clk_bx
     - high in phase A of BX 0, shared by the four chambers
   * - ``lct0_data`` .. ``lct3_data``
     - out
     - 32 each
     - clk_bx
     - LCT0 in phase A, LCT1 in phase B
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 50 ns, asynchronous to clk_bx
   * - ``ring_rst_n``
     - in
     - 1
     - ring_clk
     - synchronous reset of the ring domain, active low
   * - ``ring_data_in``, ``ring_strobe_in``
     - in
     - 8, 1
     - ring_clk
     - ring bytes from the previous node
   * - ``ring_data_out``, ``ring_strobe_out``
     - out
     - 8, 1
     - ring_clk
     - ring bytes to the next node
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - both
     - test mode, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - both
     - scan chains 0 to 7

There is no backpressure. Every input is sampled at the rising edge of its
clock, and every output comes from a register.

BX phase
--------

Each BX is two ``clk_bx`` cycles. Phase A carries the anode half of a chamber
word and phase B the cathode half. ``chamber_bx0`` is high in phase A of
BX 0. The top keeps a 12-bit BX counter, which counts BX modulo 4096 and is
set to 0 by every BX0. The orbit length is not checked.

After ``rst_n`` the top is not aligned. Before the first BX0 the phase
alternates from the reset, and register commands execute in its phase B
cycles. Chamber halves are discarded and no event is sent to the partitions
(``event_strobe`` stays low) until the first BX0 is seen. That cycle becomes
phase A of BX 0 and the ``aligned`` status bit is set.

A BX0 in a cycle that the current alignment calls phase B is a phase error.
The phase is realigned to it, the sticky ``phase_error`` status bit is set,
and every event already in flight is discarded. All four LCT ports are
driven with zero words from the cycle after the realigning BX0 until the
first event whose cathode half arrived after that BX0 reaches the pins. The
first event sent to each partition after the realignment has its window
clear bit set, so anodes captured under the old phase never pair. For the
same reason every delay-line entry is emptied at the realignment, except the
anode half taken in the BX0 cycle itself, which is the anode half of the new
BX 0. With the BX0 in cycle T, the LCT ports read zero in cycles T + 1 to
T + 11, and LCT0 of the new BX 0 leaves in cycle T + 12. A BX0 in phase A
only sets the BX counter to 0.

The cycle of a realigning BX0 is still the phase B of the old alignment, and
so is the cycle of a first BX0 that arrives in phase B. A register command
waiting for a BX boundary executes in such a cycle, and one accepted in it
executes in the next cycle, the phase B of the new BX 0. A DELAY_k load in the
BX0 cycle keeps that cycle's anode half. ``phase_error`` is set at the end of
the cycle after a realigning BX0, so a STATUS read that executes in either
cycle does not show it yet.

Chamber halves
--------------

Phase A (anode half) of ``chamberN_data``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - anode 0
   * - 21:11
     - anode 1
   * - 35:22
     - spare, ignored

Each 11-bit anode:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 10
     - valid
   * - 9:8
     - quality
   * - 7
     - accelerator flag
   * - 6:0
     - wire group

Phase B (cathode half): cathode 0 in bits 17:0 and cathode 1 in bits 35:18.
Each 18-bit cathode:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 17
     - valid
   * - 16:14
     - quality
   * - 13
     - strip section
   * - 12:5
     - key half-strip
   * - 4:1
     - pattern
   * - 0
     - bend

A half with ``chamberN_valid`` low is taken as all zero. A candidate with its
own valid bit low is empty whatever its other bits hold.

LCT word
--------

Every ``lctN_data`` word, and each half of ``result_data``, has this layout:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid
   * - 30:27
     - pair quality
   * - 26:20
     - wire group (from the anode)
   * - 19
     - strip section (from the cathode)
   * - 18:11
     - key half-strip (from the cathode)
   * - 10:7
     - pattern (from the cathode)
   * - 6
     - bend (from the cathode)
   * - 5:2
     - BX offset, the anode's window position
   * - 1:0
     - low two bits of the event's BX number

A word with valid low is all zero.

Timing of one event
-------------------

For the cathode half of BX n at the west pins in cycle 0, LCT0 of that event
is on ``lctN_data`` in cycle 11 (phase A) and LCT1 in cycle 12 (phase B), so
the latency is 12 cycles against the specification's limit of 18. The anode
half that pairs with it in window position 0 is the one of BX n - d, where d
is the chamber's anode delay, so it was at the pins in cycle -(2d + 1).

Pairing
-------

The partition keeps a window of the anode pairs of the last ``WINDOW_DEPTH``
events (9 in this design). Position 0 holds the anode pair of the current
event, position p the pair of p events earlier. Anode j of the window, for
j = 0 to 2 x WINDOW_DEPTH - 1, is anode (j mod 2) of position j / 2. The
window centre is position C = (WINDOW_DEPTH - 1) / 2, which is 4.

Cathode c and anode j form a pair when all of these hold:

* the cathode and the anode are valid;
* the anode's range word came from a valid map (``map_valid`` of its event);
* the cathode's key half-strip lies within the anode's range for the
  cathode's strip section, low and high bounds included. A range with its
  low bound above its high bound is empty.

The pair quality is computed from the cathode quality qc (0 to 7), the anode
quality qa (0 to 3), the accelerator flag and the distance D = ``|p - C|`` of the
anode's position p from the centre:

* closeness bonus b = 2 for D = 0, 1 for D = 1, 0 otherwise;
* raw quality r = qc + qa + b (0 to 12);
* pair quality = r for a normal anode, and r / 2 rounded down for an anode
  with the accelerator flag set.

Best two
--------

Pairs are ranked by the key {pair quality, C - D, WINDOW_DEPTH - 1 - p,
1 - (j mod 2)}, largest first: higher quality, then closer to the centre,
then the newer BX, then the lower anode index. For one cathode every anode
has its own key, so the ranking never depends on comparator order.

1. For each cathode, its best pair and its second-best pair are found.
2. LCT0 is the better of the two cathodes' best pairs. When both have the
   same key, which means both cathodes picked the same anode with the same
   quality, cathode 0 wins.
3. LCT1 comes from the other cathode. It is that cathode's best pair if its
   anode differs from LCT0's anode, and otherwise its second-best pair.
4. A cathode with no pair gives no LCT. So an event gives two LCTs only when
   both cathodes pair, and never two LCTs that share a cathode or an anode.

Examples, with both cathodes of quality 5 and all anodes of quality 1 in
window position 4:

* Cathode 0 is in range of anode 8 only, cathode 1 of anodes 8 and 9.
  Anode 8 has the better key (lower index), so both best pairs use anode 8
  with equal keys. LCT0 is cathode 0 with anode 8, and LCT1 is cathode 1
  with anode 9.
* Cathode 0 is in range of anodes 8 and 9, cathode 1 of anode 8 only.
  LCT0 is cathode 0 with anode 8. Cathode 1 has no second pair, so LCT1 is
  empty.

Anodes are not used up across events. Every event is matched against the
whole window, so the result of an event depends only on the window and the
cathodes.

Memory map and banks
--------------------

Each chamber has one 256 x 32 map. Address bit 7 is the bank and bits 6:0
the wire group. A word holds the valid half-strip range of both sections:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - section 0 low half-strip
   * - 15:8
     - section 0 high half-strip
   * - 23:16
     - section 1 low half-strip
   * - 31:24
     - section 1 high half-strip

Lookups read the active bank. Ring accesses (map write, map read) always go
to the standby bank, so a lookup and a ring access never meet on one
address. A bank swap takes effect at the next BX boundary after the command
is accepted. Both anodes of one event are looked up in the same bank. Anodes
already in a window keep the ranges read from the old bank, for up to
WINDOW_DEPTH - 1 BX after a swap.

Each chamber has a ``map_valid`` bit, cleared by ``rst_n`` and set by a bank
swap of that chamber. While it is clear the chamber's anodes never pair.
After ``rst_n`` the active bank is 0 and the map must be loaded again: write
the whole map into the standby bank (bank 1), then swap. The SRAM contents
are kept through ``rst_n`` but are not trusted.

Anode delay
-----------

Each chamber has a delay of 0 to 7 BX. A new delay is loaded at a BX
boundary, and at that moment every entry of that chamber's delay line
written before that cycle is marked empty. For the next d BX, d being the
new delay, the chamber's events carry no anodes, so no anode pair is ever
delivered twice or skipped silently. The blind interval is therefore the new delay, up to 7 BX.

Chamber mask
------------

From release 1.1 a chamber can be silenced from the register ring, for
example when it is noisy or dead, without reloading its map. While bit k of
MASK is set, the cathode valid bits of chamber k's events are cleared as
they leave the event assembly for the partition, so each of those events
pairs with nothing and ``lctk_data`` carries only zero words. The chamber's
anodes still enter its delay line and window, and its map lookups, delay
and bank are unchanged. The other chambers, the ring and every other
register behave as in release 1.0.

A MASK write lands at a BX boundary, like every register write. Call BX n
the BX that ends at that boundary, so that its cathode half is at the west
pins in the last cycle before the boundary. Take that cycle as cycle 0, the
write's execution cycle. Then, for each chamber whose bit the write changes:

.. list-table::
   :header-rows: 1

   * - What
     - Event
     - Cycles on ``lctk_data``
   * - last LCT words formed under the old mask
     - BX n - 1
     - 9 (LCT0) and 10 (LCT1)
   * - first LCT words formed under the new mask
     - BX n
     - 11 (LCT0) and 12 (LCT1)

So when bit k is set, the last unmasked LCT of chamber k leaves in cycle
10 and the words are zero from cycle 11 on. When it is cleared, the words
are zero up to cycle 10 and LCTs resume in cycle 11 with BX n, which pairs
against the anodes already in the window. Events that were inside the
partition when the mask changed leave as they were formed.

Note that the mask reaches one BX further back than a swap or a delay
load landing at the same boundary, which first act on BX n + 1. The mask
acts on the cathode half, which BX n has already delivered when the
boundary comes, while those act on the anode half and its lookup.

The same rule holds for a write in either phase. The clk_bx side executes a
register command at the first BX boundary after it has accepted it: a
command accepted in a phase A cycle executes in the phase B cycle that
follows, and one accepted in a phase B cycle executes in the phase B cycle
of the next BX.

``rst_n`` clears MASK, together with everything else that it clears, so
after it every chamber forms LCTs again once the map has been loaded and
swapped. ``ring_rst_n`` keeps MASK. A MASK write does not change STATUS,
and a write to STATUS, SWAP or DELAY_k does not change MASK.

Release 1.0 has no MASK register: a register read or write of 0x0002 is
refused with the error bit, like any address not in its register table.

Register ring
-------------

The ring runs on ``ring_clk``. A frame is exactly eight bytes on
``ring_data_in`` with ``ring_strobe_in`` high. Frames are separated by at
least one cycle with strobe low, and a frame starts only in a cycle in which
strobe is high after a cycle in which it was low. Strobe is sampled during
``ring_rst_n`` too, so a frame that starts in the first cycle after the reset
is taken and executed, and a run that was already running when the reset
ended is not taken as a frame. A strobe-high run shorter than eight bytes is
not executed.

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - hop count
   * - 1
     - command
   * - 2, 3
     - address, high byte first
   * - 4 to 7
     - data, most significant byte first

A byte is forwarded to ``ring_data_out`` and ``ring_strobe_out`` exactly two
``ring_clk`` cycles after it arrives. The first byte of every run that starts
on a rising strobe is forwarded as a hop count, less one unless it is 0, and
a collect for this node has its bytes replaced by position, whatever the
run's length. A frame whose hop count reaches 0 here is executed here, and
one that arrives with hop count 0 is not executed. Bytes that arrive while
``ring_rst_n`` is asserted, or in the last cycle before it, are not
forwarded, and the rest of a run that was already running when the reset
ended is forwarded unchanged. Runs longer than eight bytes must not be sent.

Commands:

.. list-table::
   :header-rows: 1

   * - Code
     - Command
     - Action
   * - 0x01
     - register write
     - write the data to the register at the address
   * - 0x02
     - register read
     - read the register at the address into the result register
   * - 0x03
     - map write
     - write the data into the standby bank of chamber address[8:7], wire group address[6:0]
   * - 0x04
     - map read
     - read that standby bank word into the result register
   * - 0x05
     - collect
     - replace the address bytes of the forwarded frame with {status, 0x00} and its data bytes with the result register

Commands 0x01 to 0x04 are carried into the clk_bx domain one at a time. A
frame that starts while a command is in flight is refused, even if that
command finishes before the frame's eighth byte. Any command other than
those above is refused too. The forwarded frame of every command other
than collect is unchanged apart from its hop count. ``ring_data_out`` is 0
whenever ``ring_strobe_out`` is low.

Register reads and writes take effect in the next BX boundary cycle. A
register command executes at most two ``ring_clk`` cycles plus five
``clk_bx`` cycles after the ``ring_clk`` edge that takes its eighth byte, and
done is set at most eight ``ring_clk`` cycles after it executes. A map
write ends with the SRAM write, and a map read once the word is in the
result register. Only reads change the result register, and
``ring_rst_n`` clears it. A collect takes the result register as it is, so
its data is meaningful only when done is set.

Map commands ignore address bits 15:9. Register commands are refused unless
the address is one of those in the register table.

Status byte. An accepted command sets busy and clears done and error. When
it finishes, busy falls and done rises. A refused command sets error and
leaves done and busy as they were, so a refusal during a command shows
0x06, and 0x05 once that command has finished. A command lost to a reset
shows error alone. Collect is never refused, also while a command is in
flight, and changes nothing. ``ring_rst_n`` clears the
status.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - done
     - the last accepted command has finished, and a read's data is in the result register
   * - 1
     - busy
     - a command is in flight
   * - 2
     - error
     - the last command was refused or lost to a reset
   * - 7:3
     -
     - zero

Registers, reached by register write and register read. An address not in
the table is refused with the error bit.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - STATUS
     - read, write 1 to clear
     - 0
     - [0] aligned, [1] phase_error (write 1 to clear), [7:4] map_valid of chambers 3 to 0, [11:8] active bank of chambers 3 to 0
   * - 0x0001
     - SWAP
     - write
     -
     - [3:0] swap the banks of each chamber whose bit is set
   * - 0x0002
     - MASK (from release 1.1)
     - read, write
     - 0
     - [3:0] chamber 3 to 0 forms no LCT while its bit is set
   * - 0x0010 + k
     - DELAY_k (k = 0 to 3)
     - read, write
     - 0
     - [2:0] anode delay of chamber k in BX

Reading SWAP returns 0. Unused bits read as 0. MASK is kept by
``ring_rst_n`` and cleared by ``rst_n``. Every DELAY_k write loads
the delay and empties that chamber's delay line, even when the value is
unchanged. A phase error in the cycle in which a write of 1 to
``phase_error`` executes, or in the cycle before, leaves the bit set.

Clock domain crossing
---------------------

The ring side holds command, address and data while it raises a request. A
four-phase handshake, request and acknowledge both resting low, with
two-flop synchronisers, carries the command into the clk_bx domain. There
the command is copied on acceptance, executed (register accesses and swaps
at the next BX boundary, map accesses by one port 0 access), read data is
put into the copy, and the acknowledge is raised. The ring side then takes
the read data, drops the request, and marks the command done once the
acknowledge has fallen.

``clk_bx`` must run while a ring command is in flight, from its eighth byte
until done. Otherwise the acknowledge of a command accepted before a
``ring_rst_n`` can answer a later command, which is then reported done
without being executed. ``ring_clk`` may stop and restart at any time while
``ring_rst_n`` is high.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n``
     - BX phase and counter, ``aligned``, ``phase_error``, delays (0), active banks (0), ``map_valid``, MASK (0), every valid bit in delay lines, windows and pipelines, the clk_bx side of the handshake, and the LCT output registers and ``result_data``, which are zero from the first clk_bx edge with ``rst_n`` low
     - SRAM contents, the ring side
   * - ``ring_rst_n``
     - ring framing, forwarding, status, the ring side of the handshake
     - configuration, SRAM contents, traffic

Either reset may be asserted alone, for any number of cycles from one, at
any time. Each domain sees a synchronised copy of the other's reset, and
the rules below keep a command from being replayed, lost without an error,
or invented:

* The ring side sees a long ``rst_n`` through a synchronised copy. After
  every ``rst_n``, however short, the clk_bx side also raises a reset flag
  when the reset ends and lowers it only once the ring side has confirmed
  it through its synchroniser. So a pulse as short as one clk_bx cycle, or
  two pulses in a row, is always seen by the ring side.
* While the ring side sees ``rst_n`` or that flag, it drops its request,
  marks any command in flight with the error bit, and refuses new commands.
  After a ``ring_rst_n`` alone this lasts two cycles, which end before the
  eighth byte of any frame that starts after the reset. A command whose
  eighth byte comes while ``rst_n`` is asserted, or up to eight ring_clk
  cycles after it ends, may end with the error bit instead of running, and
  must then be sent again.
* While the clk_bx side sees ``ring_rst_n`` asserted, or its own reset flag
  is still set, it accepts no request. A request that is already high when
  either reset ends is never executed, because the ring side drops it.
* The ring side confirms the reset flag with a copy of the flag itself and
  drops its request at the next ring_clk edge. The clk_bx side lowers the
  flag when it sees the confirmation, and accepts a new request only after
  it has also seen the confirmation fall again, which is at least two
  ring_clk cycles after the stale request fell. So a request from before
  the reset can never be accepted after it.
* A command that the clk_bx side has already accepted when ``ring_rst_n``
  is asserted is still executed. Its status is lost with the ring side's
  state.
* After ``ring_rst_n`` the ring side raises no new request until the
  acknowledge it sees is low.
* A command that finished just before ``rst_n``, whose acknowledge the ring
  side had not seen yet, is reported with the error bit although it ran.

Unknown values
--------------

After ``rst_n`` has been held low for 2 cycles and ``ring_rst_n`` for 2
``ring_clk`` cycles, with both clocks running, no output is unknown, even
when every register and SRAM word started unknown. In a gate-level
simulation this needs both resets low together at one rising edge of
``ring_clk``. Otherwise the reset handshake keeps unknown values from the
side that was not yet reset, although two-valued logic settles in either
order.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_bx``, ``rst_n``
     - in
     - 1
     - clock and synchronous reset
   * - ``event_data``
     - in
     - 136
     - event word, new in the cycle in which ``event_strobe`` is high
   * - ``event_strobe``
     - in
     - 1
     - high for one cycle per event
   * - ``result_data``
     - out
     - 64
     - LCT0 in bits 31:0, LCT1 in bits 63:32
   * - ``result_strobe``
     - out
     - 1
     - high in the cycle in which ``result_data`` is new
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 1 each
     - scan controls and chain input
   * - ``scan_out``
     - out
     - 1
     - chain output

Event word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 17:0
     - cathode 0
   * - 35:18
     - cathode 1
   * - 67:36
     - range word of anode 0
   * - 78:68
     - anode 0 (delayed)
   * - 89:79
     - anode 1 (delayed)
   * - 121:90
     - range word of anode 1
   * - 133:122
     - BX number of the cathodes
   * - 134
     - map_valid: the range words come from a valid map
   * - 135
     - window clear: empty the window before this event's anodes enter it

Bits 67:0 form the first half that crosses the spine and bits 135:68 the
second. ``event_strobe`` is high at most once in any two cycles: every second
cycle while the top is aligned, with gaps of any length after a reset or a
realignment. The partition takes every event whatever the data. The result
of the event whose strobe is in cycle E is in ``result_data`` from cycle
E + 6, with ``result_strobe`` high in that cycle, and stays there until the
next result, so for at least two cycles. After ``rst_n`` the window is
empty.

Only bits 1:0 of the BX number enter the LCT word. The partition keeps the
whole number on its port so that the top sends the event word unchanged.
