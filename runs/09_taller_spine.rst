Taller spine
============

Run 08 left the top's global route congested (review finding B4): 1,251 gcells in the router's report, 4,851
tracks over in all, three of them at the south mouth of the P0/P1 channel and nearly all others in the spine round
the staging FIFO SRAMs. The macros are 219.77 um tall and sit at the north edge of the 302 um spine, so their
pin edges faced a 70 um strip above the south partitions, through which also run the drain buses to P2 and P3.
The global router dropped the trunk rule from 45 clock nets there.

Two changes were judged at global route, from the same netlist and flow otherwise:

==============================  ===================  ===================  ===================
Top at global route             run 08               density 0.50         spine 360 um
==============================  ===================  ===================  ===================
gcells in congestion report     1,251                1,646                113
congestion warning (GRT-0115)   yes                  yes                  no
trunk nets without their rule   45                   64                   0
setup slack at global route     +1.01 ns             +1.36 ns             +1.37 ns
==============================  ===================  ===================  ===================

A wider halo round the macros was also tried and refused by the power grid, whose macro grid takes the same halo
(PDN-0008). The spine is now 360 um (362.88 um built), which makes the die 3,760.32 x 2,850.12 um, 60 um taller.
The 113 gcells left in the report lie in the spine under and west of the macros, 189 tracks over in all, none in
a channel. The partition is unchanged (same GDS as run 07).

The routed repair needed far less: 7 slew violations in the first round and none by the third, against 45 in
run 08, though its hold repair still added 3,576 hold buffers with the 0.15 ns margin.

The whole sign-off of the top (``signoff run signoff/dsc_top.toml -j 8 --record``, 25 minutes) passed on the
partition's run 07, whose GDS is the same file:

.. code-block:: text

   PASS  lvs, drc (main rules; the extra rules are left out above 10,000 cells), levels, ir, power
   SIGNOFF PASS dsc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: die_area_um2=1.0717e+07 cell_area_um2=4.9099e+05 wire_length_um=2.0319e+06 power_mw=57.215
            setup_slack_ns=1.4652 hold_slack_ns=0.16695 timed_endpoints=19235
   ir: drop/VDD 0.084917 %, drop/VSS 0.091083 % (at most 1)

The project's own checks on these layouts, with the sign-off's extraction (``make own-checks``,
``make sim-scan-top``):

.. code-block:: text

   CLOCK SLEW PASS in func and shift: top worst 0.255 ns at slow, 0.147 ns at fast; partition 0.218 ns
   FLAT TIMING PASS at slow: clk_core skew 0.624 insertion 3.067 ns, clk_link skew 0.118 insertion 1.126 ns,
                   setup 0.346 hold 0.264 ns
   FLAT TIMING PASS at fast: clk_core skew 0.328 insertion 1.368 ns, setup 2.540 hold 0.070 ns
   SRAM PATHS PASS at both corners: top staging SRAMs hold 0.182 ns (fast), DOUT setup 1.549 ns (slow)
   CHANNELS PASS: P0/P1 29.76 um, P2/P3 29.76 um, spine 1243.62 to 1606.50 um
   TM2 SPACING PASS
   CLOCK TRUNKS FAIL: 8 of 423 trunk nets off the rule (partition), 13 of 350 (top)
   SCAN PASS: dsc_top, 30 chains of 663 to 743 flops, 2064 shift cycles

Of the top's 13 trunk nets off the rule, twelve have their whole wire, on Metal4 and Metal5, within 2.5 um of
their pins, which the check counts as no wire beyond the pin stubs, and one (clknet_1_0_0_clk_link) has 3.65 um
of Metal5 at single width. The partition's eight are those of run 07. The trunk rule is the one check of the
project that still fails.

Worst slack of the signed-off layouts by level and mode, over the three corners and including port paths (the
partition's from run 07):

=========  =====  ==================  ==================
Level      Mode   Setup (slow)        Hold (fast)
=========  =====  ==================  ==================
dsc_part   func   +0.346 ns           +0.070 ns
dsc_part   shift  +1.132 ns           +0.070 ns
dsc_top    func   +1.465 ns           +0.167 ns
dsc_top    shift  +4.425 ns           +0.167 ns
=========  =====  ==================  ==================
