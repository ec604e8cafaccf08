Release 1.2 clock tree
======================

Release 1.1's build of record showed that the top's clock report and flat
timing gave two skews for one design (0.910 and 0.476 ns), and neither
covered every sink. Skew and insertion are now taken once, from the flat
run with both levels' netlists and extracted parasitics at ss, over every
clk_bx sink: the top's flops, the flops behind the five clock gates, the
eight SRAM clock pins and every partition flop (scripts/flat_timing.tcl,
clock_ss.txt of make flat-timing and flat-timing-mask). The clock report
keeps the tree-stage figures and quotes that file.

Release 1.0 restated
--------------------

The new flat run on the databases of release 1.1's build of record (commit
de35d8e), with the scripts of commit 44f8eb4, at ss:

.. list-table::
   :header-rows: 1

   * - Top
     - Skew (limit 0.7 ns)
     - Earliest sink
     - Latest sink, the insertion (limit 6.0 ns)
   * - release 1.0
     - 0.971 ns, FAIL
     - 3.231 ns, u_capture/cathode_pair[114]$_DFFE_PP_/CLK
     - 4.202 ns, u_sram0/u_macro/clk1
   * - release 1.1 (ECO top)
     - 0.967 ns, FAIL
     - 3.238 ns, u_sram0/access_read_data[28]$_DFF_P_/CLK
     - 4.205 ns, u_sram0/u_macro/clk1

Over 8,530 sinks (1,378 top flops, 736 gated flops, 8 SRAM pins, 6,408
partition flops on the 1.0 top). Without the SRAM pins the spread would be
about 0.51 ns; the SRAM pins alone span 3.514 to 4.202 ns. Everything else
in the flat run, ff included, came out as in release 1.1's build. These
figures rest on the SRAM's typical-only Liberty view and are estimates.

Cause
-----

In release 1.0 every west branch, the SRAM clock branches among them,
started beside the root in the south band. The tree builder then drove
1,000 to 1,900 um of wire to the SRAM pins, and the post-route stage
repeated those branches after routing and took balancing stages out, more
than it could take out.

The new tree
------------

flow/correlator/htree.tcl keeps the trunk and taps and adds a west arm of
its own. It leaves the root along the south band, climbs the strip on met4
to the middle channel's line, and runs west along it on met5 to branch
points in the strip (x 1110.67), in the gap between the SRAM columns (x
550.39) and at the centre of the capture logic in the west mouth. Four
feeders climb the gap or the west channel to the SRAMs' edge channels (y
32.45 and 1235.07), nearer the port 0 registers. Every SRAM clock pin is a
branch of its own with its buffer 6 um from the pin, and each SRAM's port 0
and port 1 read registers are a branch each, so cts.tcl balances all of
them to the partitions' target, the tap arrival plus the partition's mean
insertion (3.678 ns at this stage).

Two first attempts missed. With the arm taken from the west arm's end in
the middle channel, the input region's branches arrived 1.1 to 1.8 ns
after the target (capture 5.099 ns, port 0 registers 5.417 ns against
3.638 ns), and the placement-estimated skew over the top's sinks was
1.925 ns. From the root, with a buffer of its own and every group at the
nearest branch point, the delay line gates still came 0.3 ns late and the
input region's port 1 read registers, on the input region's branch, 0.3 ns
early (0.906 ns). The root now drives the arm directly, the gates take the
clock one branch point nearer the root, and the port 1 registers have
branches of their own.

cts.tcl builds no tree under a branch whose only sink is an SRAM pin,
balances as before, then locks every cell between a clock port and its
sinks (384 cells). signoff/correlator.toml gains a [frozen] table against
the tree-stage database with the clock tree kept.

Tree stage
----------

Development run at commit abd1724 (the tree stage of the run at 033bd28), build/correlator/4_cts.odb, make
tree-skew-correlator (placement-estimated wires at ss, each partition at
its tap arrival plus its own insertion range of 1.454 to 1.745 ns, measured
on the routed matcher):

::

    tap u_matcher0: 2.112 ns, flops 3.566 to 3.857 ns
    tap u_matcher3: 2.102 ns, flops 3.556 to 3.847 ns
    SRAM u_sram0/u_macro/clk1   arrival 3.740 ns, slew 0.070 ns
    SRAM u_sram2/u_macro/clk1   arrival 3.816 ns, slew 0.076 ns
    earliest sink 3.556 ns at u_matcher3 (earliest flop)
    latest sink   3.943 ns at u_sram0/access_read_data[13]$_DFF_P_/CLK
    estimated skew 0.387 ns: within the aim of 0.55 ns

The SRAM pins lie between 3.608 and 3.816 ns with at most 0.076 ns of slew
(release 1.0: up to 1.97 ns of slew before its post-route repeaters). Tap
spread 10.1 ps. The stage's timing after repair, at ss and ff: setup
+1.460 ns, hold +0.051 ns.

SRAM paths at the tree stage (reports/4_cts_sram_paths.rpt, worst of each
group):

::

    ss setup, captured at the SRAM inputs   u_sram2/u_macro/csb1                2.51 (MET)
    ss setup, launched from the SRAMs       u_sram3/lookup_data[12]$_DFF_P_/D   4.66 (MET)
    ff hold, captured at the SRAM inputs    u_sram2/u_macro/din0[30]            0.42 (MET)
    ff hold, launched from the SRAMs        u_sram3/access_read_data[14]/D      6.35 (MET)

The same report was not run on release 1.0's tree stage.
