Second whole sign-offs of both levels
=====================================

Both levels were rebuilt with per-pin ties, the 1.5:1 die, buffer trees for scan_en and test_mode at placement,
the abstract that keeps pin access, the top's edge keep-out and its 0.15 ns hold margin, and run through the
whole sign-off side by side (``signoff run signoff/dsc_part.toml -j 6 --record`` and
``signoff run signoff/dsc_top.toml -j 8 --record``).

Partition
---------

A whole run of the layout before the placement buffer trees (1.5:1 die, per-pin ties) passed every check, DRC
with the kit's extra rules included, but electrical (six clock-gate test pins at up to 1.03 ns) and record
(no row yet), with setup slack +0.421 ns, hold slack +0.040 ns and 8.76 mW. The run with the buffer trees gave:

.. code-block:: text

   PASS  lock, design, size, structure, crossings, grid, antenna, placement, routing, equiv, lvs, bench, rtl,
         parasitics, slack, corners, coverage, exceptions, clocks, constrained, sdc, power, ir, gatesim, mutants
   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 6 pins over; worst g_bank[3].u_bank.u_dout_gate.u_cell/SCE 1.161 ns
         (at most 1), u_cmd.u_gate_config.u_cell/SCE 1.16 ns (at most 1)

The run was stopped in its DRC, which had passed on the previous layout, to make room for the next one.

The tie nets were cured: 59 slow RESET_B pins became none. What remained were six clock-gate test pins, fed from
test_mode by an inverter that drove six gates spread over 1.8 mm. The placement repair had built that tree with
the case analysis lifted, but the later repairs passed over it under the case analysis and never saw the wire.
The repair after global routing now also runs with scan_en and test_mode free and caps every wire at 400 um. On a
layout built so, the sign-off's electrical and slack checks passed (``--only electrical,slack`` on a second build
folder, 19 of 19 and 30 of 30 items), and the whole sign-off of that layout is run 06.

Top
---

.. code-block:: text

   PASS  lock, design, size, structure, placement, bench, grid, crossings, equiv, macros, parasitics, slack,
         coverage, corners, clocks, exceptions, constrained, sdc, rtl, power, gatesim, routing, ir, mutants
   FAIL  antenna      20 nets break an antenna rule: net10853 on Metal4 at u_part0/cw_data[35] (ratio 281.87,
         at most 200.00), net10855 on Metal4 at u_part2/cw_data[43] (ratio 215.77), net10918 on Metal3 at
         u_part3/tc_data[16] (ratio 242.74) and 17 more
   FAIL  electrical   15 pins over; worst load_slew9556/A 1.262 ns (at most 1), load_slew9555/X 1.237 ns
   ERROR lvs          inside/dsc_part: nothing shows that this macro is clean

Setup and hold passed in both modes at all three corners, so the 0.15 ns hold margin closed the staging FIFO input.
The static drop was 0.05 % on VDD and 0.12 % on VSS, with the supplies fed over every TopMetal2 pin shape, which
shows little (see the specification); the partitions' power there is what their Liberty views state.

The router's own antenna check found nothing, while sign-off's check found 20 nets into partition inputs: the
router does not count the abstract's gate area against the long Metal3 and Metal4 wires of the spine. The flow now
puts a diode beside every partition input (576 of them) before global routing. On a layout built so, the open
timer's antenna check found no violation. The slew misses were delay cells of the hold repair that drove long
wires; the limits are now repaired again after the hold repair. LVS of the top waits for a partition run that
passes DRC and LVS on the same GDS.
