Third layouts: partition sign-off and the top's checks
======================================================

Both levels were rebuilt with the repair that lifts the case analysis of scan_en and test_mode, the partition's
400 um wire cap, the diodes beside the partition inputs and the second limit repair after hold repair.

A first top build capped the wires at 400 um at the top too. The repair then buffered the spine's long buses
(2,011 buffers on 1,580 nets), global routing left an overflow of 7,048 near the P1/P3 channel mouth (up to 194 %
of capacity) and setup fell to -0.89 ns. The cap now applies to the partition alone, where the test_mode tree
needs it; the top then routed with no overflow, setup slack +1.45 ns and hold slack +0.07 ns by the flow's timing,
and no router violation. The partition's layout came out byte for byte as before.

Partition
---------

The whole sign-off (``signoff run signoff/dsc_part.toml -j 8 --record``, 47 minutes) passed:

.. code-block:: text

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=24887 die_area_um2=2.3197e+06 core_area_um2=2.2809e+06 cell_area_um2=5.7838e+05
            power_mw=8.8061 period_ns=8.695 setup_slack_ns=0.35428 hold_slack_ns=0.061337 timed_endpoints=18712
   SIGNOFF PASS dsc_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

DRC with the kit's extra rules, LVS, antenna, equivalence, the RTL check, gatesim, coverage, mutants, power and
static IR drop all passed, so the partition is signed off on this layout.

Top
---

A sign-off run of the checks that the fixes aimed at
(``--only antenna,electrical,slack,routing,lvs``) gave:

.. code-block:: text

   PASS  antenna, slack (42 of 42 items), routing
   OPEN  electrical   24 pins over; worst rebuffer7873/A 1.38 ns (at most 1), load_slew9379/X 1.368 ns

The diodes cured every antenna violation. The slew misses remain: a slew buffer of the first repair is resized by
the hold repair into a delay cell (sg13g2_dlygate4sd3_1 driving rebuffer7873 over a long wire), and the repair
after it, against the flow's nominal extraction, sees that wire under the limit. The next step is an ECO stage on
the routed top that resizes or buffers these nets against the sign-off's own extraction.

The project's own checks on these layouts, with the flow's nominal SPEF standing in at both corners:

.. code-block:: text

   CLOCK SLEW PASS in func at slow: 7570 clock pins, worst 0.348 ns at clkbuf_leaf_4_clk_core/A (top)
   CLOCK SLEW PASS in func at slow: 8095 clock pins, worst 0.235 ns at clkbuf_0_clk_core/A (partition)
   FLAT TIMING FAIL at slow: clk_core skew 0.867 ns over 0.8, insertion 2.707 ns, setup 0.368 hold -0.081 ns
   FLAT TIMING PASS at fast: clk_core skew 0.363 insertion 1.144 ns, clk_link skew 0.059 insertion 0.563 ns
   CLOCK TRUNKS FAIL: 138 of 423 trunk nets off the rule (partition), 102 of 348 (top)
   CHANNELS PASS: P0/P1 29.76 um, P2/P3 29.76 um
   TM2 SPACING PASS: TopMetal2 92 shapes, 0 wider than 5 um

Clock slew was measured in both modes at both corners and shift gives the same figures. The flat skew comes from the
top's own registers against the partitions' (the partition's tree is 1.32 to 1.64 ns deep and the tree builder
does not delay the top's registers to match); the flat hold miss lies on a boundary path that the partition's
Liberty view hides. Both, and the trunk pieces on Metal3 next to pins, are open. The nominal SPEF in place of the
sign-off's corner extraction makes these figures estimates.
