Done entries beside a passed window, and new layouts
====================================================

This run mends the passed window's bank grant (design review E10), adds a partition bench run for it, keeps a hold
repair of the routed top from being undone, and lays out and signs off both levels again. The top's RTL and the
constraints are those of run 21.

Design review E10
-----------------

After an output stall, the closings of windows skipped to their ends could leave out of bank order. The bank grant
named the passed window ahead of older done entries of its own bank, because the exception for an entry with an
earlier next step looked only at entries with words. While no segment can start, the sequencer ranks that grant with
the ready grants, below the done grants of the other banks, so a higher bank's done entry won the pick. Done entries
whose span ends lie after the passed window's recorded step did the same, so widening the exception to done entries
would not have been enough.

The passed window now takes the place of the age grant only: a bank whose grant the classes give to a done entry
(output buffer room, no overrun entry, words-first flag clear) keeps that grant (``dsc_bank_grant.v``, one term).
The assertion bind's expected grant and the pipeline model's bank grant follow the same rule, and the Interface
document and Protocol models state it once. ``make model`` passes (pipeline model 6,623,017 states, 72 s), and
with PASSED_YIELDS false the guard check still fails in a 32-cycle trace.

The new partition bench run passed_done_order parks done entries in every bank beside a window passed over after
the stall (first arrangement) or before it (second arrangement), in 128 rounds, and checks that every window
skipped to its end during the stall closes in bank order once the output runs again, except a closing among the
first six words after the stall, which may have been granted during the stall:

.. code-block:: text

   run 21 RTL:  BENCH FAIL passed_done_order cycle 1807474: passed before the stall: window 4 (tag 1 bank 0 span 407..448) closed after window 5 (tag 1 bank 1 span 407..448), although both were skipped to their ends during the stall
                BENCH FAIL passed_done_order: 127 mismatches
   run 22 RTL:  passed done order: passed after the stall: 64 stalls judged, 704 closings after the stall, 11 with a passed window in a bank with done entries, 64 held in the output buffer when the stall ended
                passed done order: passed before the stall: 64 stalls judged, 512 closings after the stall, 100 with a passed window in a bank with done entries, 0 held in the output buffer when the stall ended
                BENCH PASS

The run takes 3.95 million cycles (``+cycles=5000000``, 26 s in the simulator), is an extra bench of the partition's
sign-off, and runs in ``make sim-passed-wait`` and, with the assertion binds, in ``make sim-binds``. It judges
neither the order within one bank nor windows skipped to their ends just before the stall ends. A top-level case of
the fault (four triggers and an 851-step stall), replayed at one partition, did not reach it, so the run sets the
situation up directly.

The stated figures hold on the mended RTL: the read rate (1,880 words in 2,003 cycles), the header latency (10
cycles), the top bench run round_robin_wait (40 passed windows judged, at most 34 words lost, as in run 21) and the
age bound. With the binds' age check lowered, run age_bound reached 508 steps at ``N_PARK`` = 16 (bound 512) and 516
at 48 (bound 528), as in run 21.

Hold at the top's staging FIFO
------------------------------

The first top laid out from the mended partition missed hold at sign-off's fast corner on two A_DIN pins of the west
staging FIFO SRAM:

.. code-block:: text

   u_stage.u_sram.g_half[0].u_macro/A_DIN[31]   required 1.4895   arrival 1.4672   -0.0222 (VIOLATED)
   u_stage.u_sram.g_half[0].u_macro/A_DIN[28]   required 1.4801   arrival 1.4699   -0.0102 (VIOLATED)

The routed repair's first round had met A_DIN[31] by resizing the slew buffer ahead of it, on a 126 fF wire, into a
delay cell. The next round's limit repair sized it back to a buffer, which left the pin at +0.001 ns on the flow's
extraction and -0.022 ns on sign-off's (0.88 times the capacitance at fast). A second hold round did the same. The
routed hold repair now keeps each cell's footprint, and puts a delay cell at the pin instead. The partition does no
routed hold repair, and its GDS is unchanged by this.

Layouts and sign-off
--------------------

Both levels were laid out again from synthesis (about 4 minutes for both on four threads). Synthesis gives 28,918
partition cells against 28,790. The partition's worst setup and hold both improved on run 21, and so did the top's.

.. code-block:: text

   signoff run signoff/dsc_part.toml -j 8 --record --out build/signoff/dsc_part      (44 minutes)
   PASS  bench        15 of 15 items passed, 2171 s
   PASS  mutants      2 of 2 items passed, 2347 s
         note: all: 93.3% by the design's own bench alone, which is what binds at a release
         note: survivor 21 (all): rtl/part/dsc_sequencer.v:438: u_seq.start_sent stuck at 0 in '~start_sent', in the logic of u_seq.wb_first
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dsc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff run signoff/dsc_top.toml -j 8 --record --out build/signoff/dsc_top        (18 minutes)
   PASS  mutants      2 of 2 items passed, 1076 s
         note: survivor 20 (all): rtl/part/dsc_part.v:34: u_part3.part[0] stuck at 1
         note: survivor 91 (control): rtl/part/dsc_sequencer.v:470: 'sa_onehot == ended_onehot' stuck at 1 in '(sa_bank == ended_bank) & (sa_onehot == ended_onehot)', in the logic of u_part3.u_seq.sa_ended
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dsc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The first sign-off of the partition ran on a layout whose own trunk check then failed: 6.48 um of
``clknet_0_u_park__00004_`` lay on Metal3 outside pin access, and the trunk repair stage, which looked only at
pieces on Metal4 and Metal5, had found nothing. The stage now takes pieces off the trunk layers as well, and it sent
that net round an obstruction in two rounds. Both levels were laid out again (the trunk repair is the only stage
that calls the changed procedure) and signed off again, and the figures here are those of the second sign-offs. The
survivors are those of run 21: ``dsc_sequencer.v:438`` (start_sent) and ``dsc_part.v:34`` are proved to change no
output (``make equiv-mutants``), and partition bench run passed_own_bank catches ``dsc_sequencer.v:470``. By the
design's own bench alone, as the release mode counts them, the mutants reach 93.3 % (control 90.0 %) at the
partition and 96.7 % (95.0 %) at the top.

A clean clone of d2ba288, with the flow setup's hold comment set to this run's figure, rebuilt both levels from
synthesis in an empty build folder to the same GDS byte for byte (partition ``90fa5795...``, top ``e56a4231...``).

=====================================  ====================  ====================
Figure                                 Run 21                Run 22
=====================================  ====================  ====================
Partition setup, slow                  +0.024 ns             +0.137 ns
Partition hold, fast                   +0.037 ns             +0.090 ns
Top setup, slow (partition views)      +1.094 ns             +1.640 ns
Top hold, fast                         +0.051 ns             +0.092 ns
Flat setup, hold (own check)           +0.024, +0.037 ns     +0.137, +0.090 ns
Partition cells (synthesis)            28,790                28,918
Partition cell area                    647,817 um2           660,128 um2
Partition routed utilization           54.7 %                55.3 %
Power at typical, partition and top    10.31, 63.78 mW       10.52, 64.28 mW
Static IR drop, partition and top      0.042, 0.110 %        0.042, 0.146 %
Clock-path transition, part, top       0.267, 0.200 ns       0.259, 0.353 ns
Global-route gcells over, part, top    2, 8                  8, 7
Stricter antenna deck, worst input     109.6 (test_mode)     140.9 (cw_data[59])
Mutants, partition (control)           96.7 % (100 %)        96.7 % (100 %)
=====================================  ====================  ====================

Checks outside the sign-off
---------------------------

On the final layouts every check of the project's own passed: the own checks (trunks on 432 partition and 338 top
nets, spares, top wire, abstract, TopMetal2, channels, clock slew, flat timing, SRAM paths) and their refusal tests,
both final-netlist proofs and their refusal test, the scan shift and four-state runs and their refusal tests, and
the stricter antenna deck over the merged top. On the RTL, which the second layouts did not change, the mutant
proofs (start_sent: 382 assertions on Yices and z3) and their refusal run, the full bench runs long_stall and
done_stream, ``make sim-binds`` (8 runs), ``make sim-passed-wait`` and ``make sim-round-robin-wait`` passed.

.. code-block:: text

   FLAT TIMING PASS at slow: clk_core skew 0.615 insertion 3.186 ns over 22287 pins, 18596 in the partitions; clk_link skew 0.188 insertion 1.173 ns over 665 pins, 0 in the partitions; setup 0.137 hold 0.273 ns
   FLAT TIMING PASS at fast: clk_core skew 0.312 insertion 1.448 ns over 22287 pins, 18596 in the partitions; clk_link skew 0.091 insertion 0.488 ns over 665 pins, 0 in the partitions; setup 2.584 hold 0.090 ns
   CLOCK TRUNKS PASS: 432 trunk nets, 116837.08 um on Metal4 and Metal5 at double width and spacing, ...
   copy 0 cw_data[59] (input11004): 140.9 up to Metal2
   ANTENNA INPUTS PASS: no marker at or over the limit of 200; worst partition input 140.9

The worst partition input of the stricter antenna deck rose from 109.6 to 140.9, and the top's worst clock-path
transition from 0.200 to 0.353 ns (clkbuf_leaf_3_clk_core at slow). Both stay under their limits (200 and 0.5 ns),
and neither was traced to its cause.

Continuous integration
----------------------

A trial of ``.ci/run`` on a clean clone of be04405, with an empty home folder and an empty build folder, passed
every step in 26 min 17 s, over the aim of 20 minutes, with nothing else running on the machine:

.. code-block:: text

   ci: 14 passed, 0 failed

Not run
-------

The clean-checkout ``make signoff`` and ``make handoff``, the release mode of the sign-off and the kit's extra DRC
rules over the merged top were not run on these layouts.
