Chamber mask ECO on the release 1.3 top
=======================================

The chamber mask ECO (eco/chamber_mask/eco.tcl) had finished on the
release 1.2 top (runs/correlator_mask_eco.rst). On the release 1.3 top,
built again from synthesis with the mended ring node, it did not settle:
on the top of 1ea8538 it stopped in round 2 with one router marker, and on
the top of bc32da6 its repairs had not converged after five rounds
(runs/build_bc32da6.rst). Every run below starts from the top of the
build of bc32da6 (6_final.odb, sha256 478cd2ef0e85dedd) at four threads.

Cause
-----

In the failed run, released start nets came back several times their
planned length, and each slow pin then took a buffer whose net went the
same way round::

   round 1: slew buffer on u_ring/result_data[4], routed 3279 um, planned 312 um, 2 slow inputs, worst 3.666 ns
   round 1: slew buffer on u_ring/u_config_bank/net1091, routed 2827 um, planned 559 um, 1 slow inputs, worst 2.250 ns
   round 3: setup 1.023 ns, hold 0.093 ns, 11 nets over the antenna ratio, 62 touched pins over 0.675 ns of slew

These nets join the configuration bank below SRAM2 to the ring node in
the channel between SRAM2 and u_matcher0. In the start's wiring both are
full: at the channel's 6.9 um global-route cells, 10 to 15 of met2's 15
tracks and up to all 7 of met4's are taken all the way from y = 760 to
1,076 um. We saved the database just before the first held pass and
routed its 201 nets globally three ways:

.. list-table::
   :header-rows: 1

   * - Other nets' wiring
     - Guides (um)
     - Overflow
   * - held, as obstructions (the ECO's way)
     - 86,988
     - 21
   * - left in place, counted by the global router itself
     - 88,189
     - 22
   * - taken away
     - 51,771
     - 0

The half-perimeter of the 201 nets adds up to 34,040 um. So the holding
was not at fault: the router's own count of routed wires gives the same
detours. With every other net fixed, a released net finds no track beside
its old path and is sent round SRAM2 and SRAM0 (u_ring/result_data[4]:
pins 0.2 mm apart, 3.7 mm of guides, reaching x = 20 um and y = 1,235 um).
Yet a released net keeps its pins, and the tracks that its own wire frees
are enough for it.

Fix
---

flow/common/held_routing.tcl now routes held nets with route_held. A net
whose pins all lie inside its guides keeps them. The other nets are routed
globally first, while the kept nets still hold their wires, so that no new
net takes their tracks. Both the ECO and the post-route stage's held passes
use it. The post-route stage run again from the same 5_route.odb with this
code gave the same 5_3_eco.odb (sha256 90781497ddc68775), since its held
passes do not run on this top.

With that change (1625a1b) the first round routed 102 nets globally and 99
on their own guides, with no slow pin, and the antenna nets fell from 10
to 3 to 1. The last one, u_events/net1493, kept a met1 side-area ratio of
938 (limit 400) at u_events/held_anode_pair[63]/D through diodes of four
rounds. A route of that net from met2 up, tried alone, took its 248 um on
met5 and broke the ratio there (3,745 against 3,487 with the diode), and
in the ECO it left three router markers. Since 5d5f011, a pin that stays
over the ratio with an ECO diode already beside it gets a buf_8 beside
it, whose gate is six times a flop's D.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
   * - bc32da6, build of record of that commit
     - round 1: 3 markers, 18 nets over the antenna ratio, 20 slow pins; round 3: 11 and 62; stopped after five rounds
   * - route_held, diodes only (not committed)
     - rounds 1 to 5: 0 markers at each round's end, 0 slow pins, 10, 3, 1, 1 and 1 antenna nets; u_events/net1493 stayed over the ratio; stopped after five rounds
   * - 1625a1b, development run: diodes, then a route from met2 up at a pin that has one
     - rounds 1 to 3 as above with 2 antenna nets after round 3; round 4 left 3 router markers; stopped by hand
   * - 5d5f011, development run
     - three rounds, 0 markers, 0 antenna nets, 0 slow pins (below)

Development run of 5d5f011, from its log and reports::

   net plan: 23 repeaters added, 201 touched nets, worst estimate 0.605 ns, 0 pins over 0.675 ns
   round 1: held pass on 201 nets (102 routed globally, 99 on their own guides), 9248 held, 2 router markers
   round 1_markers: held pass on 3 nets (0 routed globally, 3 on their own guides), 9446 held, 2 router markers
   round 1: cleanup pass, 2 router markers
   round 1_region1: held pass on 38 nets (1 routed globally, 37 on their own guides), 9411 held, 0 router markers
   round 1: setup 1.057 ns, hold 0.085 ns, 10 nets over the antenna ratio, 0 touched pins over 0.675 ns of slew
   round 2: setup 1.057 ns, hold 0.085 ns, 3 nets over the antenna ratio, 0 touched pins over 0.675 ns of slew
   round 3: setup 1.057 ns, hold 0.085 ns, 0 nets over the antenna ratio, 0 touched pins over 0.675 ns of slew
   75 cells added, 170 fillers taken out under them
   247 nets routed again, and 144 nets released from holding
   0 router markers
   23 repeaters planned before routing, 0 slew buffers and 3 antenna buffers added after routing

Long nets against their plan (reports/eco_plan_routed.txt): 129 nets,
routed over planned length 0.73 on average, 11 over 1, the most
u_ring/u_config_bank/net410 at 1.75 (268 um planned, 469 um routed, 0.494
ns of slew). The worst slew on these nets is 0.608 ns (lookup_data[23]),
under the script's 0.675 ns. The new flops hang on
clknet_1_1 of the bank's gated clock (8 sinks), whose latest arrival at
ss moved by +26.7 ps (61.5 ps allowed for), and the new flops' clock
arrives at 3.328 to 3.338 ns, inside the start's flat window of 3.267 to
3.762 ns.

What is still missed
--------------------

Sign-off's goals on this database give nets_rerouted 283 against the
ECO's own goal of at most 200: 65 new nets, 182 start nets that the ECO
released or rewired, and 36 start nets that no round listed, moved by
round 1's cleanup pass, a plain detailed route over the whole die that ran
before the attempt on the markers' surroundings cleared the two markers.
On the release 1.2 top the same goal read 190. The difference is mostly
the 144 released nets: the configuration bank below SRAM2 has so little
clear space that the site check passed over 4,248 filler stretches (2,208
for wiring), against 3,662 on the release 1.2 top. The row stands in
signoff/pending.
