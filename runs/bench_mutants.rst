Testbenches, mutants and coverage
=================================

Sign-off's function checks on the RTL of commit eb74611, each level with
its own testbench (``signoff run signoff/NAME.toml --only
lock,design,bench,mutants``, and ``coverage`` for the matcher).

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
   * - correlator
     - 8 of 8 pass, 2.7 s of simulation
     - 28 of 30
     - 19 of 20
     - not run

The workload run of the top prints ``FIGURE lcts_per_bx 8.00`` and
``FIGURE latency_cycles 12``.

Three mutants of the top survive. The bars (26 of 30, 14 of 20) are met,
but each survivor shows a gap in what the bench can see:

* ``rtl/map_sram.sv``: the port 1 chip select stuck active. Lookups of
  invalid anodes then read the SRAM, which costs power but changes no
  output, since their range words are ignored.
* ``rtl/clock_gate.sv``: the test enable of a matcher's window gate stuck
  at 0. It shows only in test mode, which the functional bench never
  enters. Only a test-mode simulation, such as the scan shift simulation
  that is not written yet, can show it.
* ``rtl/config_bank.sv``: the command copy taken on every cycle except the
  accepting one. It shows only if ``ring_rst_n`` lands in the one or two
  cycles between acceptance and execution, and even then it looks at the
  pins like a dropped command, which the specification allows. The bench
  cannot aim a ring reset at that window.

The top's coverage has not been run; it joins CI at RTL freeze.
