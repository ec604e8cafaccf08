Ring node: a byte taken in ring reset, and a request held from power-up
=======================================================================

Two faults of the ring node (rtl/ring_node.sv) were mended in commit
7b8f7ad. Both sit on the ring side of the handshake, which is cleared by
ring_rst_n only.

Causes and fixes
----------------

A byte taken in the last cycle of ring_rst_n was forwarded unchanged. The
input stage samples the ring pins in reset too, so that framing can see a
strobe that was already high, and the output register forwarded that
stage in the first cycle after the reset. A hop byte of 0x01 arriving in
that cycle therefore left as 0x01, with the other seven bytes behind it,
and the next node ran the frame. The input stage now keeps a registered
copy of ring_rst_n beside the strobe, and the output register forwards a
byte only when the reset was released as it was taken. The other seven
bytes still go out unchanged, a short run that the next node discards.

A request held from power-up ran after rst_n. The ring side dropped its
request only inside the branch for a command in flight (command_busy high
and acknowledged low). From power-up with request high and command_busy
low, and rst_n released before ring_rst_n, the clk_bx side finished its
reset-flag round, saw the request and ran held_command with the held
address and data. The ring side now drops request whenever it is blocked,
whatever command_busy holds, so the request is low before the reset-flag
round lets the clk_bx side accept anything.

Tests
-----

Both tests are in the released top's bench (the chamber mask ECO's bench
patch, run ``+test=mask_reset``); the locked base bench is unchanged. The
bench was run on the ECO-patched RTL with the ring node of commit e23fcc9
(before) and of 7b8f7ad (after).

.. list-table::
   :header-rows: 1

   * - Test
     - Before
     - After
   * - ``hop_byte_in_last_ring_rst_n_cycle``: a MASK write whose hop byte comes in the last of one to three ring_rst_n cycles, hop counts 1 to 3, every ring output cycle compared
     - ``BENCH FAIL hop_byte_in_last_ring_rst_n_cycle: ring cycle 2082: strobe 1 data 01 forwarded, expected strobe 0 data 00``
     - pass
   * - ``ring_rst_n_ends_mid_frame`` (run ``reset_ring``), with the reference model mended to forward no byte taken in reset
     - ``BENCH FAIL ring_rst_n_ends_mid_frame: ring cycle 2454: strobe 1 data 00 forwarded, expected idle``
     - pass
   * - ``power_up_rst_n_then_ring_rst_n``: power-up with random register values (Verilator's ``+verilator+rand+reset+2``, seed 34), rst_n for two cycles, ring_rst_n 80 clk_bx cycles later, then STATUS, MASK and DELAY_0 to DELAY_3 read back
     - ``BENCH FAIL power_up_rst_n_then_ring_rst_n: register 0002 reads 0000000c after power-up, expected its rst_n value 0``
     - pass, and with seeds 1 to 40, all ones and all zeros
   * - four-state run, RTL, rst_n released first and ring_rst_n 80 clk_bx cycles later (``scripts/fourstate.sh --reset-order rst_n-first``)
     - ``FAIL fourstate correlator, RTL, ..., rst_n first: a ring request of unknown level reached the clk_bx side after rst_n``
     - pass, in both reset orders, with and without the ECO patch

The power-up test depends on the seed: of seeds 2 to 200, 18 make the
unmended node fail. A Verilator release that orders its random values
differently can make seed 34 pass on a faulty node, and sign-off's
gate-level runs from three random starts and all ones add only a few more
chances. Icarus takes an unknown if-condition as false, so in the RTL the
unknown request never reaches a pin; the four-state bench therefore also
checks, in RTL runs only, that the clk_bx side's acceptance of a request
is never unknown after rst_n (``u_ring.u_config_bank.accept``). The bad
case tests/cases/fourstate_ring_request_kept.patch, which restores the
old drop, must fail that run, and does.

With the mend the locked base bench, the ECO bench (twelve runs, 100% of
lines and branches, 30 of 30 and 20 of 20 mutants caught) and ``make
fourstate`` pass; the figures of the full set are in the build record of
this release.

Not covered
-----------

* Ring periods other than 50 ns. The locked bench fixes ring_clk at
  50 ns, so the 46 to 54 ns range was not simulated.
* The four-state run on a netlist with rst_n released first. On the
  synthesised top of the mended RTL it ends with unknown LCT words and
  ring read data, and it was run only as a probe, not as a check. Two
  loops hold the unknown in the zero-delay gate models although each
  settles in two-valued logic: the clk_bx side's reset flag samples the
  ring side's confirmation before ring_rst_n has ever cleared it, and the
  ring side's command_busy and acknowledged, both unknown, keep request
  unknown after the reset-flag round. With rst_n held for 20 cycles the
  first loop settles and the second remains. In two-valued logic, one
  blocked ring cycle with the acknowledge low clears both registers, as
  the random-start runs show. The netlist runs in the order with both
  resets together pass.
