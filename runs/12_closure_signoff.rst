Closure layouts and sign-off
============================

Both levels were laid out again with the trunk repair, the hold margin of 0.05 ns and the merge fix of review finding
P1 (trial C of run 11), and signed off, the partition first:

.. code-block:: text

   signoff run signoff/dsc_part.toml -j 8 --record     (45 minutes)
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS dsc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: die_area_um2=2.3197e+06 cell_area_um2=5.7838e+05 power_mw=8.8079 setup_slack_ns=0.34571 hold_slack_ns=0.070168

   signoff run signoff/dsc_top.toml -j 8 --record      (18 minutes)
   PASS  lvs          11 of 11 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS dsc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: cell_area_um2=4.5338e+05 power_mw=57.462 setup_slack_ns=1.3845 hold_slack_ns=0.076522

The partition's layout differs from run 10 only by the trunk repair of one net, and its figures are those of run 10.
Its die of 2,319,700 um2 lies within the outline goal of the locked limits (2,263,000 to 2,350,000 um2). The
partition's sign-off ran on the bench of the commit before the first-read test, so mutant dsc_sequencer.v:280 still
survived in it.

Worst slack by level and mode (ns), over the three corners:

========  =====  ================================  ===============================================
Level     Mode   Setup (slow)                      Hold (fast)
========  =====  ================================  ===============================================
dsc_part  func   +0.346, A_DOUT[52] to read_data   +0.070, mem_addr[2] to A_ADDR[2]
dsc_part  shift  +1.132, rd_data[7] to its port    +0.070, mem_addr[2] to A_ADDR[2]
dsc_top   func   +1.385, cap_tready to skid_data   +0.077, trig_data[23] to held_data[23]
dsc_top   shift  +4.432, end_pointer to read ptr   +0.077, trig_data[23] to held_data[23]
========  =====  ================================  ===============================================

Clock trunks
------------

.. code-block:: text

   CLOCK TRUNKS PASS: 423 trunk nets, 99764.85 um on Metal4 and Metal5 at double width and spacing, 7 nets of
   pin access only, longest pin access piece 7.68 um, 2.31 um off the rule's layers or width     (dsc_part)
   CLOCK TRUNKS PASS: 365 trunk nets, 99609.54 um on Metal4 and Metal5 at double width and spacing, 11 nets of
   pin access only, longest pin access piece 7.68 um, 2.31 um off the rule's layers or width     (dsc_top)

The top's repair stage found four narrow pieces in its first round: a 0.01 um piece at a via on
``clknet_1_0__f_clk_core`` by the top edge of the west staging macro, and a 0.55 um wrong-way jog with its patch
on ``clknet_0_u_drain_g_part_2__u_skid__0002_``. The first came back 1.44 um to the west in the second round, and
the third round found none.

Hold repair at the top
----------------------

==============================  =====================  =====================
Figure                          run 10 (margin 0.15)   run 12 (margin 0.05)
==============================  =====================  =====================
hold cells inserted (tree,      2,353 + 311 + 3,576    107 + 420 + 812
global route, routed repair)
hold cells in the layout        6,242, 51,754 um2      1,345, 10,787 um2
repeaters                       4,422, 36,645 um2      4,449, 37,647 um2
clock buffers                   1,557, 38,837 um2      1,542, 38,418 um2
diodes                          612, 3,331 um2         605, 3,293 um2
top cell area (sign-off)        490,988 um2            453,384 um2
power (sign-off)                57.215 mW              57.462 mW
worst hold, slow / fast         +0.488 / +0.167 ns     +0.315 / +0.077 ns
staging SRAM hold, fast         +0.175 ns              +0.104 ns
congested gcells (tracks over)  113 (189)              11 (11)
==============================  =====================  =====================

Of run 10's hold cells, 5,422 sat on scan data inputs of the top's registers; run 12 has 902 there, 127 on the
staging FIFO's write inputs, 19 on its read inputs, 64 behind partition outputs and 233 on other top paths.
The counts come from ``scripts/added_cells.py`` on each final DEF. The power rose by 0.4 % with the merge fix and
the new layout although the hold cells fell, since the top's power is mostly the partitions' and the clock's.

The eleven congested gcells left at global route lie at the two lower corners of the west staging macro, each one
track over, and detailed routing ends with no violation. The congestion of run 10 was the hold repair's cells
crowding the spine, and the floorplan change tried against it (trial B of run 11) made it worse, so the floorplan
stays as it was and the pending row is closed.

Own checks
----------

All of them pass on these layouts: clock slew (worst 0.218 ns partition, 0.314 ns top), flat timing (clk_core
skew 0.594 ns, insertion 3.291 ns at slow; 0.311 ns and 1.426 ns at fast; setup +0.346 ns, hold +0.070 ns), SRAM
paths (staging hold +0.104 ns at fast), channels (29.76 um), TopMetal2 spacing and the trunk rule.

.. code-block:: text

   FLAT TIMING PASS at slow: clk_core skew 0.594 insertion 3.291 ns over 21431 pins, 17832 in the partitions;
   clk_link skew 0.184 insertion 1.287 ns over 665 pins, 0 in the partitions; setup 0.346 hold 0.264 ns
   FLAT TIMING PASS at fast: clk_core skew 0.311 insertion 1.426 ns over 21431 pins, 17832 in the partitions;
   clk_link skew 0.086 insertion 0.519 ns over 665 pins, 0 in the partitions; setup 2.482 hold 0.070 ns

make signoff and make handoff
-----------------------------

``make signoff`` used to end with status 0 on a SIGNOFF FAIL, and ``make handoff`` went on past a failed trunk
check. Both now run every item to its end and fail unless every item passed. Each was shown to fail once on a bad
input, in a scratch build folder, with the sign-off command replaced by a stub (``SIGNOFF_RUN=true``):

.. code-block:: text

   make handoff    (dsc_top/final/final.v removed)
   FAILED: missing view .../dsc_top/final/final.v
   handoff FAILED, see the lines above                                   exit 2

   make signoff SIGNOFF_RUN=true    (dsc_part's report.json verdict set to SIGNOFF FAIL, the view still removed)
   dsc_part sign-off          SIGNOFF FAIL
   dsc_top sign-off           SIGNOFF PASS
   own-checks                 FAIL
   handoff                    FAIL
   signoff: 3 of 14 items failed                                         exit 2

With both verdicts set to PASS and only the grade test as the own check, it ended with "every level SIGNOFF PASS
and every own check passed" and status 0, and with the top's report.json removed it failed with "no report.json".

Not run here
------------

The kit's extra DRC rules and the stricter antenna deck over the whole top are recorded in "Checks that the top's
sign-off leaves out" (run 13). Flat timing was not run at the typical corner.
