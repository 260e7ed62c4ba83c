Top clock tree drivers
======================

Run 07 signed off both levels, but the project's clock-slew check failed at the top: eight leaf buffer inputs
on clknet_3_0__f_clk_core reached up to 0.582 ns at slow against 0.5 ns. The tree builder had given that net, which
runs 1.3 mm through the spine to five buf_16 and two buf_8 leaf buffers, a buf_4 driver. It sized the cell on
estimated wires, and the net, held to Metal4 and Metal5, routed longer.

A first trial sized such drivers up in the routed repair only. The slew passed (worst 0.353 ns), but the buf_4
had delayed most of the top's registers by about 0.45 ns, so they moved to 2.17 to 2.76 ns while the partitions,
behind their six delay buffers, stayed at 2.66 to 3.15 ns, and the flat clk_core spread rose to 0.981 ns.

The top's tree now starts at buf_8, so the tree builder balances with drivers that hold their estimate, and the
routed repair still sizes up any clock driver whose loads see over 0.4 ns on the extracted layout (none did in
this run). The repair's slew margin went from 20 % to 30 %, because the trial had left one data pin at 1.04 ns.
The partition is unchanged (same GDS as run 07).

==============================  ==================  ==================
Top, slow corner                run 07              run 08
==============================  ==================  ==================
worst clock-path slew (top)     0.582 ns, 8 over    0.436 ns
clk_core spread, flat           0.565 ns            0.666 ns
clk_core insertion, flat        3.168 ns            3.263 ns
setup slack (sign-off)          +0.866 ns           +1.224 ns
hold slack (sign-off)           +0.168 ns           +0.168 ns
hold buffers of the repair      2,789               3,069
trunk nets off the rule         25 of 383           25 of 367
==============================  ==================  ==================

The whole sign-off of the top (``signoff run signoff/dsc_top.toml -j 8 --record``, 26 minutes) passed on the
partition's run 07, whose GDS is the same file:

.. code-block:: text

   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  ir           drop/VDD 0.10683 % (at most 1), drop/VSS 0.15317 % (at most 1)
   SIGNOFF PASS dsc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: cell_area_um2=4.9617e+05 wire_length_um=2.147e+06 power_mw=57.946 setup_slack_ns=1.2244
            hold_slack_ns=0.16774 timed_endpoints=19235

The project's own checks on these layouts, with the sign-off's extraction:

.. code-block:: text

   CLOCK SLEW PASS in func and shift at slow: worst 0.436 ns at clkbuf_2_0_0_clk_core/A (top),
                   0.218 ns (partition); at fast 0.330 and 0.119 ns
   FLAT TIMING PASS at slow: clk_core skew 0.666 insertion 3.263 ns, clk_link skew 0.135 insertion 1.281 ns,
                   setup 0.346 hold 0.264 ns
   FLAT TIMING PASS at fast: clk_core skew 0.351 insertion 1.510 ns, setup 2.566 hold 0.070 ns
   CLOCK TRUNKS FAIL: 8 of 423 trunk nets off the rule (partition), 25 of 367 (top)
   TM2 SPACING PASS, CHANNELS PASS (29.76 um)
   SCAN PASS: dsc_top, 30 chains of 663 to 743 flops, 2064 shift cycles

The trunk rule is the one own check that still fails. At the top, 15 nets hold single-width pieces of 0.01 to
0.21 um where the router meets a via, four hold 2 to 36 um of single-width wire on Metal4 and Metal5 (two long
skid-buffer trunks, clknet_leaf_11_clk_core and one net between partition delay buffers), and six are nets whose
whole wire, on Metal4 and Metal5, lies within 2.5 um of their pins, which the check counts as no wire beyond the
pin stubs.

Review budget runs
------------------

The design review's budget findings B2, B4 and B5 were run on these layouts. ``make own-sram-paths`` reports hold
at every timed SRAM input pin and setup through every DOUT pin, on the routed netlists with the sign-off's
extraction (``scripts/sram_paths.tcl``; its self-test turns down a run with 2 ns of hold uncertainty):

==========================  ===================  ===================  ===================  ===================
SRAM                        hold, slow           hold, fast           DOUT setup, slow     DOUT setup, fast
==========================  ===================  ===================  ===================  ===================
partition g_bank[0]         0.264 ns             0.106 ns             0.683 ns             5.752 ns
partition g_bank[1]         0.276 ns             0.070 ns             0.346 ns             5.653 ns
partition g_bank[2]         0.273 ns             0.078 ns             0.590 ns             5.706 ns
partition g_bank[3]         0.438 ns             0.100 ns             0.800 ns             5.788 ns
top staging g_half[0]       0.509 ns             0.193 ns             1.291 ns             6.821 ns
top staging g_half[1]       0.649 ns             0.175 ns             1.766 ns             6.961 ns
==========================  ===================  ===================  ===================  ===================

The partition's DOUT paths keep 0.35 to 0.80 ns at slow, about the 0.4 to 0.5 ns that the review (B5) derived.

B4 is met in the partition, whose global route leaves no congestion in the feed-through channel (one gcell of
the whole core is in the router's report, in the logic spine). It is not met at the top. The top's global route
ends with congestion (GRT-0115): 1,251 gcells of its report, with 4,851 tracks over in all and up to twice the
capacity, nearly all in the spine round the first staging FIFO SRAM and east of it (x 1,800 to 2,800 um, y 1,160
to 1,400 um), and three at the south mouth of the P0/P1 channel, each one track over. The global router also
dropped the trunk rule from 45 clock nets there to ease the congestion (GRT-0273); seven of the 19 top nets with
single-width trunk pieces are among them. The detailed route closes with no violation. Runs 06 and 07 were the
same (1,408 and 1,398 gcells); the index gave their overflow as none, which is corrected there.
