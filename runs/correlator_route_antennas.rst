Correlator route stage with its own antenna repair
==================================================

Release 1.0's route stage left antennas to ``repair_antennas`` with five
iterations of jumpers and diodes, and the routed top held 3,635 diodes,
3,714 after the ECO stage added its own. Most sit on long nets of the
input region, where one gate on a met3 run of 500 um or more needs tens of
diodes. The route stage now repairs antennas itself on the global route
(flow/correlator/antennas.tcl, sourced by flow/correlator/route.tcl), so
that the top stays under 600 diodes, the limit of ``make diode-classes``.

Both runs below are ``make route-correlator`` on release 1.0's tree-stage
database (4_cts.odb) in build/correlator, at four threads: the first
at commit 63664c1, the second at b9c032b, which judges the global route
with a 30% margin. Release 1.0's figures are those of its routed top in
the build folder of release 1.1's build of record. The databases of both
runs are 5_route_open.odb (the first kept in build/route_run_63664c1).

How the stage repairs
---------------------

After global-route repair, jumpers go in first (``repair_antennas
-jumper_only``), and ``check_antennas`` on the global route gives each
violating pin its ratio and required ratio (in the second run, every pin
within 30% of its limit, from the report of ``check_antennas -verbose``).
From these we estimate the
diodes that a pin needs, on the kit's diode curve (400 per um2 of diffusion
past 2,609 on the metals) with the same 30% margin as the jumpers, less the
diffusion that the required ratio shows the gate already has. A gate that
needs more than four diodes gets a buffer beside it (buf_4, buf_8 or
buf_16 by its gate area), except on clock nets. Every other gate gets its
diodes at the pin. New cells are legalised with every other cell locked,
and the changed nets are routed again, which takes their jumpers off, so
jumpers go in again before the next check. Up to four such rounds run on
the global route, and up to two more after detailed routing, where the
changed nets lose their wires and are routed again.

``repair_antennas -diode_only`` was tried first for the diodes. On a trial
global route of the same database it put 2,166 diodes (up to 30 on nets
that one diode fixes) and moved neighbouring cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - Routed top
     - Release 1.0
     - First run (63664c1)
     - Second run (b9c032b)
   * - antenna diodes
     - 3,635
     - 299
     - 400
   * - other (input region and ring node)
     - 1,988 on 225 nets
     - 193 on 156 nets
     - 256 on 197 nets
   * - SRAM pins
     - 1,059 on 71 nets
     - 16 on 12 nets
     - 31 on 26 nets
   * - spine and partition words
     - 442 on 113 nets
     - 79 on 77 nets
     - 101 on 95 nets
   * - scan tree
     - 138 on 7 nets
     - 6 on 6 nets
     - 8 on 7 nets
   * - clock
     - 7 on 1 net
     - 2 on 2 nets
     - 4 on 1 net
   * - reset tree
     - 1 on 1 net
     - 3 on 2 nets
     - 0
   * - jumpers inserted
     - 558
     - 442
     - 450
   * - antenna buffers (buf_16, buf_8, buf_4)
     - 0
     - 133 (50, 73, 10)
     - 154 (60, 83, 11)
   * - nets over the ratio after global routing
     -
     - 0
     - 0 (with 30% margin)
   * - nets over the ratio after detailed routing
     - 111
     - 93
     - 86
   * - after the first and second round
     -
     - 16, 5
     - 20, 3
   * - router markers
     - 0
     - 0
     - 0
   * - setup ss / hold ff, extracted
     - +1.528 / +0.048 ns
     - +1.563 / +0.054 ns
     - +1.550 / +0.041 ns
   * - hold ss / setup ff, extracted
     - +0.161 / +4.402 ns
     - +0.141 / +4.381 ns
     - +0.115 / +4.401 ns
   * - run time
     - 13 min
     - 36 min
     - 29 min

The slacks come from each database extracted with the kit's maximum (ss)
and minimum (ff) rules (flow/correlator/extract.tcl) and timed with the
stage's libraries and SDC. The SRAM has a typical view only, so paths
through it are estimates. On the global route, after the buffers, the
stage's own summary read +1.687 ns setup at ss and +0.021 ns hold at ff
in the second run, so hold was not repaired again.

The global-route rounds of the second run ended clean::

    antennas: round 1, 99 buffers at gates, 281 diodes on 235 nets
    antennas: round 2, 25 buffers at gates, 29 diodes on 21 nets
    antennas: round 3, 0 buffers at gates, 4 diodes on 1 nets
    antennas: round 4, 1 buffers at gates, 0 diodes on 0 nets
    antennas: 314 diodes after global routing, 0 pins still over the ratio

Detailed routing then found 86 nets over the ratio, where the router's
layers differ from the global route's, and the margin took only 7 nets
off the first run's 93. The two rounds after it left 20 and then 3 nets:
a mux4 input on met4 (6,088 against 4,199), a capture flop on met3 (1,282
against 400) and the scan enable of a clock gate on met3 (1,942 against
400). The stage therefore stopped with FLW-0063 and wrote its database as
5_route_open.odb. Detailed routing took 12 min 49 s and the two rounds
after it 5 min 17 s and 4 min 58 s.

What is open
------------

* Three nets stay over the ratio after the two rounds, so the stage fails
  and the ECO stage cannot start from it. Each round after detailed
  routing moves some neighbouring wires, and these break nets that were
  clean before.
* The buffers sit 9.3 um from their gate at the median and 27.5 um at
  most (their output pin to the gate's pin), mostly beside the SRAM and
  partition pins, where they stand 4 um off the macro edge.
* The first run's summary after detailed routing estimated the
  parasitics on the global route, which no longer held the diodes'
  routes, and gave -0.167 ns of hold at ff. The second run has no summary
  there, and the extracted figures above stand for both.
