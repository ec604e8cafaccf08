Testbenches, mutants and coverage
=================================

Sign-off's function checks on the RTL, each level with its own testbench
(``signoff run signoff/NAME.toml --only design,bench,coverage,mutants``).
The first top run was on commit eb74611; the second followed the new bench
cases below, on commit 334f3b3 with the bench changes of this record.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench runs
     - Mutants caught
     - Control mutants caught
     - Coverage
   * - matcher
     - 7 of 7 pass, 0.14 s of simulation
     - 30 of 30 (1 more proved equivalent)
     - 20 of 20
     - lines 86 of 86, branches 21 of 21
   * - correlator, first run
     - 8 of 8 pass, 2.35 s
     - 28 of 30
     - 19 of 20
     - lines 391 of 391, branches 154 of 154
   * - correlator, with the new cases
     - 9 of 9 pass, 3.04 s
     - 30 of 30
     - 20 of 20
     - lines 391 of 391, branches 154 of 154

The workload run of the top prints ``FIGURE lcts_per_bx 8.00`` and
``FIGURE latency_cycles 12``. Coverage and mutants of both levels now run
in CI.

Three mutants of the top survived the first run. Each pointed at something
the bench could not see, and each now has a case that catches it:

* ``rtl/map_sram.sv``, the port 1 chip select of one SRAM stuck active,
  and ``rtl/clock_gate.sv``, the test enable of a partition's window gate
  stuck at 0. Both show only in test mode, which the functional runs never
  enter. The new run ``+test=test_mode`` sends an event with scan_en low
  and test_mode high, where both SRAM ports are deselected and every clock
  gate is open. The lookup must then return the last word read before test
  mode (a wide range) and the window moves two positions a BX, so the pair
  is found at window position 2 on all four ports. The first mutant gives
  an empty LCT on port 2, the second position 1 on port 1. The expected
  words come from the plan's test-mode rules and were confirmed in
  simulation of the RTL, so this run characterises the RTL as much as it
  checks the specification. The SRAM model keeps its last read word while
  deselected; the real macro's behaviour was not checked against it.
* ``rtl/config_bank.sv``, the command copy taken on every cycle except the
  accepting one. It shows only if the ring side accepts a second frame
  between acceptance and execution of the first. The case
  ``accepted_write_runs_as_copied`` of the ``reset_ring`` run stops
  clk_bx after three edges (two synchroniser stages and the acceptance),
  sends a ``ring_rst_n``, a read that is accepted and a second
  ``ring_rst_n``, then restarts clk_bx and checks that the write ran with
  the values it was accepted with and that the other register is unchanged.

Each new case failed on a copy of the RTL with its mutant applied by hand
(lct2_data 00000000 against b6e32189; lct1_data b6e32185 against b6e32189;
register 0010 read 00000004 against 00000005).

The case with clk_bx stopped also showed a weakness outside the specified
clocking: if a new frame is accepted while clk_bx is stopped after an
acceptance and a ring reset, it is reported done without running. The
specification's clock domain crossing section now states that clk_bx must
run while the ring is in use. No RTL was changed.
