Routed repair, trunk layers and clock spread
============================================

Run 06 left three misses that a new layout could cure: slew at the top (24 pins up to 1.38 ns), the clock trunk
rule at both levels (138 of 423 and 102 of 348 nets), and the spread of clk_core through the hierarchy
(0.921 ns against 0.8 ns, measured on run 06's layout with the sign-off's extraction). This run changes the
flow in three places and signs off both levels again on the result.

Trunk layers
------------

The router holds the clock range of ``set_routing_layers`` in its global route alone. The guides of the trunk
nets lay on Metal4 and Metal5, but the detailed route reached most pins over short Metal3 or Metal2 jogs of 2.6
to 10 um (169 of 223 off-layer pieces) and routed a few nets between neighbouring cells wholly on Metal3. Padding
the trunk cells cleared their neighbours and changed nothing (139 nets). The router's own net setting now holds
the trunk nets to Metal4 and Metal5 in the detailed route (``tools/route_settings.tcl``); timing, router
violations and antenna were unchanged.

=========================  =============  =============
Trunk nets off the rule    run 06         run 07
=========================  =============  =============
dsc_part                   138 of 423     8 of 423
dsc_top                    102 of 348     25 of 383
=========================  =============  =============

What remains is not a jog. Of the partition's eight, seven are a clock gate driving the buffer in the next row,
whose whole wire (on Metal4 and Metal5) lies within 2.5 um of the two pins, so the check finds no wire beyond the
pin stubs; the eighth is a 0.55 um single-width piece on Metal5. At the top, 16 nets hold single-width pieces of
0.01 to 0.2 um where the router meets a via, eight are of the stub-only kind and one has a patch away from its
pins. The check stays failed and the row stays in ``signoff/pending``.

Slew at the top
---------------

The slew misses lay on long spine nets with many jogs between Metal4 and Metal5. The router's own extraction,
with the same rules file, read one of them (net7821, 800 um) at 1,124 ohms, and OpenROAD's extraction, which
the sign-off uses, at 3,193 ohms, so every repair in the flow saw a far-end slew of about 0.6 ns where sign-off
saw 1.18 ns. A repair of the routed layout on the router's extraction (one try with its LEF resistances, one
without) left the same pins over.

The top now has a repair stage between detailed route and finish (``flow/lib/eco.tcl``). Each of three rounds
extracts the routed layout in OpenROAD (``flow/lib/extract.tcl``), repairs slew and capacitance on those
parasitics with margins of 20 % and 15 %, places the new cells, routes again every net whose pins or cells
changed and runs the antenna repair while it gains. Hold is repaired in the first round alone.

=====  ===================  ======================  ===================  =======================
Round  Slew violations      Buffers / resized       Hold buffers         Nets routed again
=====  ===================  ======================  ===================  =======================
1      45                   75 / 85                 2,789                2,620
2      9                    7 / 11                  none                 17
3      5                    \-                      none                 7
=====  ===================  ======================  ===================  =======================

The first round's hold repair works on extracted wires with the 0.15 ns margin, so it pads many ends that
the global-route estimate had placed just above it. A single round left one new miss (1.26 ns) on a net that its
own routing had made, and two rounds four; with three, the sign-off's electrical check found no pin over its
limit (``--only slack,electrical``):

.. code-block:: text

   PASS  slack        42 of 42 items passed
   figures: period_ns=8.695 setup_slack_ns=0.86633 hold_slack_ns=0.16754

Clock spread through the hierarchy
----------------------------------

On run 06's layout, with the sign-off's extraction, the partitions' registers were clocked 2.09 to 2.60 ns after
the clock port and the top's own 2.56 to 3.01 ns. The tree builder balances the partitions by the clock tree path
of their Liberty views, but the top's own tree came out later once routed. The top now puts six buffers ahead of
each partition's clock pin, and gives each staging SRAM clock pin a buffer of its own beside the leaf buffers,
since an SRAM pin on a leaf had made that leaf's registers the latest at 3.2 ns. Two buffers gave the partitions
only 0.15 ns, which is why there are six.

==========================  ===================  ===================
clk_core at slow            run 06               run 07
==========================  ===================  ===================
partition registers         2.09 to 2.60 ns      2.66 to 3.15 ns
top registers               2.56 to 3.01 ns      2.60 to 3.17 ns
skew through the hierarchy  0.921 ns             0.565 ns
==========================  ===================  ===================

At the fast corner the spread is 0.351 ns, and the flat hold slack, 0.070 ns, is no longer negative
(-0.081 ns in run 06 on the flow's nominal extraction). Insertion at slow is 3.168 ns against 5.1 ns.

Sign-off
--------

Both levels were signed off in full, the partition first, since the top's LVS and levels checks need its passing
run on the same GDS (``signoff run signoff/dsc_part.toml -j 8 --record``, 47 minutes, then
``signoff run signoff/dsc_top.toml -j 8 --record``, 35 minutes):

.. code-block:: text

   SIGNOFF PASS dsc_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   figures: setup_slack_ns=0.34571 hold_slack_ns=0.070168 power_mw=8.8079 cell_area_um2=5.7838e+05

   PASS  lvs          11 of 11 items passed
         note: black boxes, not checked inside: dsc_part (passed in .../signoff/dsc_part/report.json)
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS dsc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: synth_cells=10726 cell_area_um2=4.9389e+05 power_mw=56.517 setup_slack_ns=0.86633
            hold_slack_ns=0.16754 timed_endpoints=19235

The top's DRC ran the kit's main rules only (the extra rules are left out above 10,000 cells, as set in the
configuration); the partition's run included them. The top's power counts each partition with the 8.81 mW of
its own run.

Own checks
----------

On the signed-off layouts, with the sign-off's extraction at both corners:

.. code-block:: text

   FLAT TIMING PASS at slow: clk_core skew 0.565 insertion 3.168 ns; clk_link skew 0.179 insertion 1.502 ns;
                             setup 0.346 hold 0.264 ns
   FLAT TIMING PASS at fast: clk_core skew 0.351 insertion 1.440 ns; clk_link skew 0.064 insertion 0.599 ns;
                             setup 2.299 hold 0.070 ns
   CLOCK SLEW PASS (partition, both modes and corners): worst 0.218 ns
   CLOCK SLEW FAIL in func and shift at slow (top): 8 pins over 0.5 ns, worst 0.582 ns at
                             clkbuf_leaf_4_clk_core/A; fast passes, worst 0.259 ns
   CLOCK TRUNKS FAIL: 8 of 423 (partition), 25 of 383 (top)
   TM2 SPACING PASS, CHANNELS PASS (29.76 um)

The top's clock-slew miss is new. The eight pins hang on clknet_3_0__f_clk_core, which a buf_4 drives into seven
leaf buffers over 1.3 mm; held to Metal4 and Metal5 the net routes longer than the tree builder's estimate.
Sizing that driver up in the repair stage cures the slew (worst 0.353 ns in a trial build) but takes 0.45 ns off
most of the top's registers, and the flat spread then rose to 0.981 ns against the six partition delay buffers,
so that trial was not signed off. The sign-off's electrical check passed on this layout, and the
clock-path limit at every tree pin is measured by the project's own check alone.

The scan shift simulation passed on both routed netlists (6 chains of the partition, 30 of the top, 2,064 shift
cycles at the top).
