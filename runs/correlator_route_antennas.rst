Correlator route stage with its own antenna repair
==================================================

Release 1.0's route stage left antennas to ``repair_antennas`` with five
iterations of jumpers and diodes, and the routed top held 3,635 diodes,
3,714 after the ECO stage added its own. Most sit on long nets of the
input region, where one gate on a met3 run of 500 um or more needs tens of
diodes. The route stage now repairs antennas itself on the global route
(flow/correlator/antennas.tcl, sourced by flow/correlator/route.tcl), so
that the top stays under 600 diodes, the limit of ``make diode-classes``.

The run below is ``make route-correlator`` at commit 63664c1 on release
1.0's tree-stage database (4_cts.odb, build folder h3_build), at four
threads. Release 1.0's figures are those of its routed top in the build
folder of release 1.1's build of record.

How the stage repairs
---------------------

After global-route repair, jumpers go in first (``repair_antennas
-jumper_only``), and ``check_antennas`` on the global route gives each
violating pin its ratio and required ratio. From these we estimate the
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
     - Release 1.0 (5_route.odb)
     - This run (5_route_open.odb)
   * - antenna diodes
     - 3,635
     - 299
   * - other (input region and ring node)
     - 1,988 on 225 nets
     - 193 on 156 nets
   * - SRAM pins
     - 1,059 on 71 nets
     - 16 on 12 nets
   * - spine and partition words
     - 442 on 113 nets
     - 79 on 77 nets
   * - scan tree
     - 138 on 7 nets
     - 6 on 6 nets
   * - clock
     - 7 on 1 net
     - 2 on 2 nets
   * - reset tree
     - 1 on 1 net
     - 3 on 2 nets
   * - jumpers inserted
     - 558
     - 442 (some lost again when their nets were routed again)
   * - antenna buffers
     - 0
     - 133 (50 buf_16, 73 buf_8, 10 buf_4)
   * - nets over the antenna ratio
     - 111 (115 pins)
     - 5 (6 pins)
   * - router markers
     - 0
     - 0
   * - setup ss / hold ff, extracted
     - +1.528 / +0.048 ns
     - +1.563 / +0.054 ns
   * - hold ss / setup ff, extracted
     - +0.161 / +4.402 ns
     - +0.141 / +4.381 ns
   * - run time
     - 13 min
     - 36 min

The slacks come from both databases extracted with the kit's maximum (ss)
and minimum (ff) rules (flow/correlator/extract.tcl) and timed with the
stage's libraries and SDC. The SRAM has a typical view only, so paths
through it are estimates. On the global route, after the buffers, the
stage's own summary read +1.687 ns setup at ss and +0.028 ns hold at ff, so
hold was not repaired again.

The global-route rounds ended clean::

    antennas: round 1, 92 buffers at gates, 191 diodes on 165 nets
    antennas: round 2, 13 buffers at gates, 10 diodes on 10 nets
    antennas: 201 diodes after global routing, 0 pins still over the ratio

Detailed routing then found 93 nets over the ratio, most of them within
twice the limit, where the router's layers differ from the global route's.
The first round after it left 16 nets and the second 5 (ratios 412 to
1,161 against 400). Four of the five were not among the 16, and the fifth
is an SRAM net whose new buf_16 still needs a diode. The
stage therefore stopped with FLW-0063 and wrote its database as
5_route_open.odb. Detailed routing took 15 min 45 s, the two rounds after
it 11 min 43 s and 3 min 48 s.

What is open
------------

* Five nets stay over the ratio after the two rounds, so the stage fails
  and the ECO stage cannot start from it.
* The buffers sit 8.6 um from their gate at the median and 27.5 um at
  most (their output pin to the gate's pin), mostly beside the SRAM and
  partition pins, where they stand 4 um off the macro edge.
* The stage summary after detailed routing (5_2_route) estimated the
  parasitics on the global route, which no longer holds the diodes'
  routes, and gave -0.167 ns of hold at ff. The extracted figures above
  replace it.
