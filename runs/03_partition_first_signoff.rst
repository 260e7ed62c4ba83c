Partition: first whole sign-off
===============================

The partition's layout with the 0.2 ns setup margin (die 1828.32 x 1228.50 um, 52 % utilization) was run through
the whole sign-off, ``signoff run signoff/dsc_part.toml -j 8``, in 48 minutes.

.. code-block:: text

   PASS  size, structure, placement, antenna, crossings, equiv, grid, parasitics, slack, corners, routing,
         macros, exceptions, constrained, clocks, sdc, rtl, lvs, drc
   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 59 pins over; worst g_bank[3].u_bank.read_data[44]$_DFF_P_/RESET_B
         1.38 ns (at most 1)
   FAIL  bench        0 of 12 items passed
         BENCH FAIL read_rate cycle 10279: final flag 0 on a segment of 22 words ending at 520 of window 0
   ERROR coverage, mutants, power, ir: each needs a passing bench run
   FAIL  gatesim      0 of 24 items passed (the same bench faults on the netlists)
   ERROR record       runs/signoff.csv has no row for dsc_part
   figures: synth_cells=24887 die_area_um2=2.2461e+06 core_area_um2=2.208e+06 cell_area_um2=5.5121e+05
            setup_slack_ns=0.15104 hold_slack_ns=0.074165 timed_endpoints=18712

Setup and hold slack passed in both modes at both corners, and DRC (main and extra rules), LVS, routing and
antenna checks were clean at the first attempt.

The slew misses are the tie nets of the flops without a reset (run record "Partition: first layout to routing");
the fix was already in the flow and is checked by the next run. The partition testbench still expected the final
flag on the last data segment, while the specification had moved it to a closing header-only packet, so every run
failed and the checks that rest on a passing bench (coverage, mutants, power and static IR drop) could not run.
They are open until the testbench follows the specification.
