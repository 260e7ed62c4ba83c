Release 2.0 work: findings C8 and C9, spare cells, the blocking abstract and new base layouts
==============================================================================================

Release 2.0 is a new implementation of both levels from one RTL. This run brings the RTL, the benches, the models
and the layout flow to it and signs off both new levels in this build folder. The release itself is not cut: the
clean-checkout ``make signoff`` and ``make handoff`` and the release-mode sign-offs are still to run.

RTL and benches
---------------

Release 1.1's patches were applied to ``rtl/`` and ``tb/`` as ordinary commits (037b9ad to fde8df5), so the
checkout now builds release 1.1's RTL without ``eco/``. The fixes followed in the order that the documents give.

The pipeline model took the new grant and skip rules first, without its old limit of two triggers after reset, and
with a new check that a waiting entry never ages past the guard by more than the pick latency. On release 1.1's
ranking that check fails in 28 cycles, and on a skip from the registered safe word the model fails "skip landed
short of the oldest safe word" in 16 cycles. With idle fields cleared the model runs at full size:

.. code-block:: text

   model parking_messages_partitions: 8109963 states, 36625933 rules fired in 199s.
   model parking_messages_entries: 5767906 states, 19520702 rules fired in 144s.
   model grant_pipeline: 7260656 states, 18806688 rules fired in 86s.

The plan was then reviewed against the requirements and the changed sections of the specification and the
Interface document. Its six findings are rows D1 to D6 of the design review. Two changed the RTL's plan (the skip's
safe word with a write in the input register, and a reset value for the words-first flag), the others the
documents. The review counted the tracks of the spine and the channels against the top's wires with the partitions
closed: the P0/P1 channel at 54 % (the trigger stream on 122 usable tracks), the P2/P3 channel at 2.5 % (the clock
trunk) and the spine at 16 to 23 %.

The RTL followed in three commits: the grant classes and the words-first flag (6e4f328), the skip on the live safe
word (4b6b387) and the start on the moved word in the skip's own cycle (196891d). The last was needed because the
new run skip_live failed in two phases of the write against the skip on the first version: the entry was judged on
the word before the move, so it was only skipped and started one pick later. Synthesis of the partition before
repair:

================================  ==============  ==============
Figure                            Release 1.1     Release 2.0
================================  ==============  ==============
Cells                             24,917          26,581
Registers                         4,454           4,489
Parking store (u_park)            6,817           7,654
Sequencer (u_seq)                 3,807           4,001
Delay generator and spans         8,102           8,245
Output buffer, commands, write    4,175           4,159
Banks and top of the partition    2,016           2,522
================================  ==============  ==============

The top's RTL is unchanged (10,922 cells).

================  ==================================================================  =====================
Bench run         What it checks                                                      Release 1.1 / 2.0
================  ==================================================================  =====================
skip_live         a skip in every phase of a write to its bank lands on the oldest    fails / passes
                  safe word on the live pointer and starts in the same pick
segment_order     DM 4, margins 0 and 31, triggers at wp - 400 and wp - 560: the      passes / passes
                  order after a segment end and the words that the passed window
                  loses, against the Interface document
done_stream       2^23 + 1,000 time steps of done entries with a waiting window       fails / see below
                  joining every 2^20 steps: the words-first rule, the age bound and
                  that every window closes
long_stall        a capture output stall of 2^23 + 1,000 time steps                    passes / passes
================  ==================================================================  =====================

skip_live fails on release 1.1's RTL with ``BENCH FAIL skip_live cycle 17562: phase 11: first header of the
overrun window 15 cycles after its trigger, of a ready window 11``. segment_order passes on both RTLs, because both
keep the documented order; it fails on a mutant with the pick's compare inverted (``header 1000ba0070000070 (tag 0
octet 11 time 112) matches no open window``) and on one with the safe word a step late (``window 7 (tag 1 bank 3
span 193..257) skipped to 256, but word 255 was still safe at age 503``). The short done_stream fails on release
1.1's RTL with ``no waiting window started a segment in 4000 steps of done entries``, and on a mutant with the
words-first flag tied to 0 with ``2 done entries closed in a row while window 0 ... (eligible since cycle 8627)``.

The first full done_stream on the 2.0 RTL failed eight times, once at each window that joined the stream, with
``3 closing headers left while window 507 (tag 2 bank 0 span 1049085..1049157) could be read``. A cycle-by-cycle
trace showed the RTL keeping the documented rule: the joining trigger parks older windows in the other banks,
which win the next picks, and every other pick goes to a done entry. The bench had counted the closing packets that
follow those windows' own last segments, which are not picks, and had cleared its count only on a header of the
waiting window itself. It now counts only closing packets of picked done entries, from the point where the
Interface document makes the waiting entry eligible, and fails on two in a row.

The start_sent survivor's property proofs ran again on the 2.0 RTL, every goal on smtbmc with Yices and again with
z3, and count only where both pass: the span bound and 380 assertions proved (``make equiv-mutants``).

Layouts
-------

Both levels were built anew. The partition gets an antenna diode beside every cell that an input drives (142),
spare cell groups after global placement, and an abstract that blocks Metal1 to Metal5 over the whole outline but
for a 0.6 um opening round each pin. The top routes only in its spine and channels, its spine grown from 362.88 to
442.26 um, and gets its own spare groups.

Three faults were found on the way to timing closure of the partition, each read from the failing paths:

- Bank 1's SRAM clock pin joined the nearest leaf net, one buffer level deeper than its read registers' leaf
  (1.61 against 1.32 ns), and two spare flops had joined that leaf, so the SRAM's read path missed by 0.05 ns. SRAM
  clock pins now take the shallowest leaf within 200 um of their nearest, and spare flops join only leaves that
  clock registers alone.
- The parking store's compare paths (``u_span.span_bank[0]`` to ``at_least_as_old``) lose 0.42 ns from global to
  detailed routing, and sign-off read them 0.13 ns worse than the flow's finish (-0.068 ns, 4 endpoints). The
  partition now takes the top's routed repair stage, on the kit's extraction, which repairs setup with 0.35 ns in
  hand and leaves hold as the tree's repair made it (at a 0.1 ns hold margin on that extraction it would add about
  1,200 hold cells).
- That setup repair took the wires off 149 SRAM output nets that it tried and left, without marking them for the
  incremental route, so sign-off found them unrouted. The stage now joins a pin of each such net again, which marks
  it.

Release 2.0's netlist derives a partition die of 1882.56 x 1254.96 um (2,362,500 um2), over the specification's
die-area goal of 2,263,000 to 2,350,000 um2. The outline of releases 1.0 and 1.1 (1865.28 x 1243.62 um) is kept as
frozen, which places at a utilization of 0.500.

Top wire inside the partitions
------------------------------

The own check ``make own-top-wire`` measures the top's signal and clock wire inside each partition outline on
Metal1 to Metal5, pin access within 0.6 um of a pin of the same net excepted. On release 1.1's top it fails:

.. code-block:: text

   layer         u_part0      u_part1      u_part2      u_part3        total
   Metal1           0.00         0.00         0.00         0.00         0.00
   Metal2        1056.86        39.30        20.92         5.86      1122.94
   Metal3        3171.26         6.28      2028.40      3276.72      8482.67
   Metal4        5048.62      1494.12       108.50       227.00      6878.24
   Metal5        6682.44      2042.54      3942.22      6883.16     19550.35
   TOP WIRE FAIL: 36034.20 um of top wire and 223 vias inside the partition outlines in 133 pairs of net and
   partition (22281 routed nets, pin access within 0.6 um of a pin of the net excepted)

Run 12's figure of about 16 mm counted only Metal3 to Metal5 more than 1 um inside; this check counts every layer
and the wire along the edges too. About 29 mm ran along the spine-facing edges, mostly on Metal5 and Metal3 within
10 um of the edge, and 7.7 mm along the channel-facing edges on Metal4 and Metal2, the trigger stream's wires from
the north pins. On run 19's top the check passes with no wire or via inside any outline.

With the partitions closed and the spine at 362.88 um, the top's global route ended 957 tracks over in 713 gcell
edges, 904 of them in the east half of the spine round the west staging macro's lower corners: the 36 mm moved into
the spine (about 24 mm in its west half, 14 mm in its east half) and the channels (5.5 mm). At 420 um 26 tracks
were still over. At 442.26 um the congestion report holds 11 gcells, all at the west staging macro's lower corner,
15 tracks over in all and 3 at the worst, and detailed routing ends with no violation. The channels stay at
29.76 um.

Sign-off of both levels
-----------------------

Both levels were signed off in this build folder with ``--record``, the partition first:

.. code-block:: text

   signoff run signoff/dsc_part.toml -j 8 --record --out build/signoff/dsc_part      (54 minutes)
   SIGNOFF PASS dsc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff run signoff/dsc_top.toml -j 12 --record --out build/signoff/dsc_top       (18 minutes)
   SIGNOFF PASS dsc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The record check reads not applicable because the run renewed ``runs/signoff.csv``. The top's first run on these
layouts failed twice: ``crossings`` (a scan chain ended on ``u_stage.u_read_sync.stage1[3]``, because the guard
that keeps a chain off a synchronizer's first stage swapped the last two members and both were first stages of the
four-bit read pointer) and ``electrical`` (``trig_valid`` met a gate that the tree stage's setup repair had rebuilt,
with no buffer between). The guard now moves the last member that is no first stage to the end, and the top keeps
the net from each input pin to its buffer. The partition's GDS came out byte for byte the same
(``b85834e5...``), so its sign-off stands.

The project's own checks on these layouts and on the sign-off's extraction:

.. code-block:: text

   FLAT TIMING PASS at slow: clk_core skew 0.693 insertion 2.961 ns over 22031 pins, 18340 in the partitions; clk_link skew 0.167 insertion 1.182 ns over 665 pins, 0 in the partitions; setup 0.086 hold 0.247 ns
   FLAT TIMING PASS at fast: clk_core skew 0.347 insertion 1.305 ns over 22031 pins, 18340 in the partitions; clk_link skew 0.085 insertion 0.497 ns over 665 pins, 0 in the partitions; setup 2.385 hold 0.065 ns
   SPARE CELLS PASS: dsc_part, 828 spares in 92 groups
   SPARE CELLS PASS: dsc_top, 828 spares in 92 groups
   TOP WIRE PASS: no top wire or via inside the partition outlines (22390 routed nets, pin access within 0.6 um of a pin of the net excepted)
   ABSTRACT PASS
   CLOCK TRUNKS FAIL: 1 of 433 trunk nets off the rule (5 of pin access only), clknet_3_9_0_clk_core: 0.02 um on Metal4 at 0.20 um
   CLOCK TRUNKS PASS: 356 trunk nets, 96336.84 um on Metal4 and Metal5 at double width and spacing, 11 nets of pin access only
   ANTENNA INPUTS PASS: no marker at or over the limit of 200; every partition input under 100

The partition's one failing trunk net carries a taper of 0.02 um that the router puts beside a Via4 of the trunk.
The trunk repair moved it 1.44 um along the trunk in each of its four rounds without removing it. It stands in
``signoff/pending``. The stricter antenna deck was also run with markers from a ratio of 20 on the top before the
scan and buffer fix (the partition and the wires into it were the same): the worst partition input is
``cw_bank[1]`` at 96.5 up to Metal2 in every copy, and ``cw_data[17]``, 125.2 in release 1.1, is under 20. Its run
on the final top had not ended when this record was written.

The final-netlist proofs passed at both levels with the spare cells in, and the mutant proofs too: ``start_sent on
the released RTL: 380 assertions proved`` on Yices and on z3. The scan shift runs passed on both routed netlists
(6 chains of 744 to 749 flops in the partition, 30 chains of 663 to 749 at the top). The long bench runs passed:
long_stall, and done_stream over 2^23 + 1,000 time steps (``65970 headers judged against the age bound, oldest seen
40 steps``, ``at most 1 done entries closed in a row while a waiting window could be read``).

Release 1.1 against release 2.0
-------------------------------

=====================================  ===============================  ===============================
Figure                                 Release 1.1 (runs 17, 18)        Release 2.0 work (run 19)
=====================================  ===============================  ===============================
Partition cells, synthesis             24,913                           26,577
Partition placed: logic, ties          22,885, 5,289                    23,688, 5,324
repair buffers, hold, clock            5,954, 1,215, 1,756              7,697, 980, 1,812
diodes, spares with ties, fill         15, none, 92,978                 142, 1,012, 90,365
Top placed: logic, ties                10,110, 4,112                    10,004, 4,112
repair buffers, hold, clock            4,601, 1,345, 1,542              4,631, 992, 1,491
diodes, spares with ties, fill         605, none, 50,727                614, 1,012, 70,917
Partition utilization (routed)         51.8 %                           53.5 %
Partition setup func slow / shift      +0.286 / +1.193 ns               +0.086 / +1.250 ns
Partition hold slow / fast             +0.265 / +0.073 ns               +0.247 / +0.065 ns
Top setup func slow / shift            +1.385 / +4.431 ns               +1.100 / +4.525 ns
Top hold slow / fast                   +0.315 / +0.077 ns               +0.328 / +0.093 ns
Power at typical, partition / top      8.82 / 57.51 mW                  10.01 / 62.68 mW
IR drop, partition / top               0.027 / 0.090 %                  0.026 / 0.145 %
Top wire inside the partitions         36.0 mm: Metal2 1.1, Metal3         none
                                       8.5, Metal4 6.9, Metal5 19.6 mm
Top congestion report                  11 gcells, 11 tracks over        11 gcells, 15 tracks over
Worst partition input, stricter deck   147.7 (tc_data[40])              96.5 (cw_bank[1])
Trunk nets on the rule, part / top     423 / 365, all                   432 of 433 / 356, all
=====================================  ===============================  ===============================

The partition's setup slack fell on the parking store's compare paths, which the new grant classes widened and
which lose 0.42 ns from global to detailed routing; the routed repair brings them to +0.086 ns. Its power rose by
1.19 mW at typical, most of it clock power (+0.57 mW) and flop power (+0.61 mW): 92 spare flops sit on the clock
tree and the fixes add 35 registers. The top's power rose by the four partitions' 4.75 mW and its own spares. The
top's IR drop rose with the power and the taller die. The partition's routed utilization rose because its outline
is frozen while its cells grew.

The refusal tests of the own checks (now with the spare and abstract checks), of the scan shift, the four-state
run and the final-netlist proofs passed. ``make handoff`` wrote every view, and each of the twelve stand-alone SDC
files gave sign-off's worst slack within 1 ps, but it fails, as it must, on the partition's trunk report.

Not run
-------

``signoff run --release`` at either level, ``make signoff`` and ``make handoff`` from a clean checkout, the kit's
extra DRC rules over the merged 2.0 top, and the continuous-integration trial of the two-lane test command on a
clean clone (its steps other than bench, coverage and mutants ran here and passed, and those three passed inside
both sign-offs). The start_sent proof's refusal run, now on two solvers, had not ended.
