Passed windows, the bank-grant assertion and new layouts
========================================================

This run mends design review D1 in the partition's RTL, corrects the bank-grant assertion, and lays out and signs
off both levels again. The top's RTL, the constraints and the flow are release 2.0's.

Design review D1
----------------

The top bench run round_robin_wait failed on release 2.0's RTL: a window passed over after its segment end waited
behind a second segment and lost 28 words where 17 had reached the guard. Three causes showed one after another, each
once the one before it was mended:

- The passed window was skipped while the following segment was open, the last time two cycles before its last read.
  The skipped entry is busy for one cycle, the pick made from that cycle's grants could not see it, and that pick
  started a younger window.
- Once both windows had been skipped to the oldest safe word, they were of one age, and the tie went to the lower
  bank, which was the following window's.
- The following window, overrun one write earlier than the passed one, outranked it by class.

The sequencer now records the window whose segment ended with words left. When the next segment starts on an entry
that the ended window would have beaten on age, the ended window becomes the passed window, ranked by the age that it
had at its segment end until it starts, whatever skips move its entry meanwhile (Interface document, section
"Parking entries and reads"). A skip of the passed window voids the one pick that cannot see it.

A review of the first RTL of the rule and the new bench runs found faults E1 to E7 (design review), among them a
stale record that named a freed entry and held every start, a hold that idled the sequencer, held skips that
starved the passed window, and a test of age at the segment end that a done entry's grant could fool. Each was
mended before the layouts. The pipeline model then found that an overrun passed window, ranked with the overrun grants
by its age before its skips, won picks during a segment while each of its skips dropped one more pick, and an
overrun entry of the other bank aged past the guard in a 32-cycle trace. The passed window now ranks above the
overrun grants only while a segment can start, and an overrun passed window loses ties otherwise. ``make model``
passes with the rule in the pipeline model (6,480,512 states, 69 s).

.. code-block:: text

   release 2.0:  round robin wait: 37 passed windows, 37 judged, 5 losing words, longest wait 985 cycles, most words lost 37
                 BENCH FAIL
   run 21:       round robin wait: 40 passed windows, 40 judged, 7 losing words, longest wait 532 cycles, most words lost 34
                 BENCH PASS

The partition bench gained passed_wait (the top's round robin at one partition, with phases for ties, older windows,
output stalls and emptied windows), passed_bank_overrun, passed_own_bank and age_bound. passed_wait fails on release
2.0's RTL with 23 mismatches, and each one-line fault of the rule that no run caught before fails one of them. An
age probe inside the partition saw an entry with words at most 508 steps old on age_bound at ``N_PARK`` = 16 (bound
512) and 516 at 48 (bound 528), the same as release 2.0, where the first form of the rule reached 510 and 521.

Bank-grant assertion
--------------------

The expected grant of the assertion bound into dsc_part took the lowest-index done entry whenever a bank held one.
It now follows the grant's classes and the passed window's grant, and a new check holds every entry with words to
the age bound. ``make sim-binds`` runs the partition bench with both binds and fails on any assertion line:

.. code-block:: text

   old expected grant, run grant_classes:
   ERROR: .../dsc_part_assert.sv:91: bank 1 grant 0000, expected 0001
   age bound lowered to 506, run age_bound:
   ERROR: .../dsc_part_assert.sv:200: entry 3 of bank 1 with words at age 507, over the bound of 506

Layouts and sign-off
--------------------

Both levels were laid out again from synthesis with the flow of release 2.0 (about 4 minutes for both on four
threads). Synthesis gives 28,790 partition cells against 26,577, for the passed window's records, the wider pick
compare and an earlier-step compare in every bank grant. Setup and hold at the partition are met with less margin;
the worst setup paths are the parking store's age-order table loads (+0.024 ns), and one path from the passed
window's step into a bank grant's next step reads +0.064 ns.

.. code-block:: text

   signoff run signoff/dsc_part.toml -j 8 --out build/signoff/dsc_part
   FAIL  record       14 of 18 items passed, 0 s
         fail synth_cells: 28790, recorded as 26577 (within 532)
   SIGNOFF FAIL dsc_part (not signed off): 29 passed; failed: record
   signoff run signoff/dsc_top.toml -j 8 --out build/signoff/dsc_top
   SIGNOFF FAIL dsc_top (not signed off): 30 passed; failed: levels

Only the recorded figures failed, as they must after a change of the RTL, and the top's levels check read the
partition's verdict. Both levels then ran whole with ``--record``, the partition's benches with the runs
passed_own_bank and age_bound added:

.. code-block:: text

   signoff run signoff/dsc_part.toml -j 8 --record --out build/signoff/dsc_part      (49 minutes)
   PASS  mutants      2 of 2 items passed, 2762 s
         note: survivor 21 (all): rtl/part/dsc_sequencer.v:438: u_seq.start_sent stuck at 0 in '~start_sent', in the logic of u_seq.wb_first
   PASS  drc          3 of 3 items passed, 2930 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dsc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff run signoff/dsc_top.toml -j 8 --record --out build/signoff/dsc_top        (28 minutes)
   PASS  mutants      2 of 2 items passed, 1627 s
         note: survivor 20 (all): rtl/part/dsc_part.v:34: u_part3.part[0] stuck at 1
         note: survivor 91 (control): rtl/part/dsc_sequencer.v:470: 'sa_onehot == ended_onehot' stuck at 1 in '(sa_bank == ended_bank) & (sa_onehot == ended_onehot)', in the logic of u_part3.u_seq.sa_ended
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dsc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's survivor ``dsc_sequencer.v:470`` takes any start of the ended window's bank for a start of the ended
window. The top bench cannot reach it, and the partition bench run passed_own_bank, written for it, fails in every
partition with it (96 mismatches each) and on release 2.0's RTL. ``dsc_part.v:34`` is proved to change no output
(``make equiv-mutants``).

The mutant ``dsc_sequencer.v:438`` is ``start_sent`` of release 2.0's line 400, and the start_sent proof holds on
this RTL (382 assertions on Yices and z3). By the design's own bench alone, as the release mode counts them, the
partition's mutants reach 93.3 % (control 90.0 %), because three drawn mutants of the passed window are caught only
by the extra benches passed_wait and passed_bank_overrun. Both figures are above the limits of 85 % and 70 %.

A second build of the partition from synthesis, in an empty build folder with the flow's setup comment corrected
for run 21's hold figure, gave the same GDS byte for byte (``c15d3978...``).

=====================================  ====================  ====================
Figure                                 Release 2.0 (run 19)  Run 21
=====================================  ====================  ====================
Partition setup, slow                  +0.086 ns             +0.024 ns
Partition hold, fast                   +0.065 ns             +0.037 ns
Top setup, slow (partition views)      +1.100 ns             +1.094 ns
Top hold, fast                         +0.093 ns             +0.051 ns
Flat setup, hold (own check)           +0.086, +0.065 ns     +0.024, +0.037 ns
Partition cells (synthesis)            26,577                28,790
Partition cell area                    620,220 um2           647,817 um2
Partition routed utilization           53.5 %                54.7 %
Power at typical, partition and top    10.01, 62.68 mW       10.31, 63.78 mW
Static IR drop, partition and top      0.026, 0.145 %        0.042, 0.110 %
Global-route gcells over, part, top    1, 11                 2, 8
Stricter antenna deck, worst input     96.5                  109.6 (test_mode)
Mutants, partition (control)           96.7 % (100 %)        96.7 % (100 %)
=====================================  ====================  ====================

Checks outside the sign-off
---------------------------

On these layouts every check of the project's own passed: the own checks (trunks on 411 partition and 356 top
nets, spares, top wire, abstract, TopMetal2, channels, clock slew, flat timing, SRAM paths) and their refusal tests,
both final-netlist proofs and their refusal test, the mutant proofs (``make equiv-mutants``) and the start_sent
refusal run (16 of 382 goals unproved without the span bound), the scan shift and four-state runs and their refusal
tests, the full bench runs long_stall and done_stream, and the stricter antenna deck over the merged top:

.. code-block:: text

   FLAT TIMING PASS at slow: clk_core skew 0.686 insertion 3.182 ns over 22287 pins, 18596 in the partitions; clk_link skew 0.190 insertion 1.168 ns over 665 pins, 0 in the partitions; setup 0.024 hold 0.253 ns
   FLAT TIMING PASS at fast: clk_core skew 0.363 insertion 1.434 ns over 22287 pins, 18596 in the partitions; clk_link skew 0.091 insertion 0.483 ns over 665 pins, 0 in the partitions; setup 2.379 hold 0.037 ns
   copy 2 test_mode (max_length11908): 109.6 up to Metal4
   ANTENNA INPUTS PASS: no marker at or over the limit of 200; worst partition input 109.6

The review's four scenario runs (an idle passed window, a stale record, starved and bounded overrun entries) were
written in a copy of the bench with a monitor inside the partition, and stay outside the project's bench. On this
RTL each passes, and the longest idle run with work and room is 3 cycles.

Continuous integration
----------------------

A trial of ``.ci/run`` on a clean clone of 7a138bf, with an empty home folder and an empty build folder, passed
every step in 33 min 53 s, over the aim of 20 minutes. The partition's bench, coverage and mutants take most of it,
with the longer extra benches of the passed window:

.. code-block:: text

   ci: 14 passed, 0 failed

Not run
-------

The clean-checkout ``make signoff`` and ``make handoff``, the release mode of the sign-off and the kit's extra DRC
rules over the merged top were not run on these layouts.
