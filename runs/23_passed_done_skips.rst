Passed window beside a done entry, and new layouts
==================================================

This run mends the passed window's bank grant a second time (design review E10), adds a partition bench run and a
start-cycle check for it, and lays out and signs off both levels again. The top's RTL, the constraints and the flow
are those of run 22.

Cause and fix
-------------

Run 22 kept a done entry's grant whenever the bank's classes gave it one, so that windows skipped to their ends
during a stall close in bank order. That also held while a segment could start. A bank holding the passed window
beside a done entry then named the done entry, which the sequencer ranks below every overrun grant, so younger
overrun windows of the other banks were picked and skipped first. The passed window was named again only once it
was overrun itself, and then lost one word more than the rule of design review D1 allows:

.. code-block:: text

   BENCH FAIL passed_done_skips cycle 52579: no segment started within 11 cycles of the rd_last of window 314 (tag 78 bank 2 span 2798..2930), which passed over window 315 (tag 78 bank 3 span 2698..2830), with the output free
   BENCH FAIL passed_done_skips cycle 52590: window 315 (tag 78 bank 3 span 2698..2830) lost 21 words from step 2762 while it waited behind window 314 (tag 78 bank 2 span 2798..2930), where 20 reached the guard by 4 cycles after its rd_last

A segment start is no closing, so the done entries need their grant only while no segment can start. The bank grant
now applies the favor whenever a segment can start, and otherwise only where the grant is decided by age, as in run
22 (``dsc_bank_grant.v``, one term). The assertion bind's expected grant, the pipeline model's bank grant, the
Interface document, the Protocol models and design review row E10 state the same rule.

Tests
-----

Partition bench run passed_done_skips (``+part=1``) repeats the stall case of passed_overrun in 16 phases, released
at age 520, with a span taken as lost whole parked during the stall, so that every bank holds a done entry, and with
as many overrun triggers as the parking entries take (two at ``N_PARK`` = 16, four at 48). A new check in the bench
judges the passed window's start after the rd_last of the segment that passed it over, with the output free: by the
fifth cycle after it, or five cycles after a write to its bank that met such a pick. The check also applies to the
stall cases of passed_wait and passed_bank_overrun.

===================  ===========================================  ===========================================
``N_PARK``           Run 22's RTL                                 Run 23's RTL
===================  ===========================================  ===========================================
16                   FAIL, 2 mismatches: started 9 cycles after   PASS, 16 starts judged, latest 3 cycles
                     the rd_last, within 8 and 7 allowed          after the rd_last
48                   FAIL, 2 mismatches (lines above)             PASS, 16 starts judged, latest 5 cycles
                                                                  after the rd_last
===================  ===========================================  ===========================================

At ``N_PARK`` = 16 the run is an extra bench of the partition's sign-off (54,427 cycles) and runs in ``make
sim-passed-wait``. ``make sim-binds`` runs it with the assertion binds at 16 and again at 48, through a copy of the
parameter include written in the build folder. At 16 it catches the fault in only two of its 16 phases, and at 48
the mended RTL starts the passed window exactly at the limit in one phase (a skip in the rd_last cycle, then the
start five cycles later). Skips and grants cannot be seen at the ports, so the count of phases that reached the
situation is the bench's own inference. The pipeline model passed on run 22's rule as well, so its checks do not
see this fault.

On the mended RTL the runs passed_done_order, passed_wait, passed_bank_overrun, passed_own_bank, closing_order and
grant_classes pass with the binds, and so do the ten runs of ``make sim-binds``, the top bench run round_robin_wait
(40 passed windows judged, at most 34 words lost, as in run 22), and, with the bench of 31cce14, which the new run
leaves unchanged for them, long_stall and the full done_stream. ``make model``
passes (pipeline model 6,527,866 states, 59 s), and with PASSED_YIELDS false the guard check still fails in a
32-cycle trace (3,186,729 states, 96 s on one thread).

Run passed_wait at ``N_PARK`` = 48 fails on both RTLs, in the bench and not in the design: the bench counts cycles
of a tag_oldest mismatch across two changes of the expected value, 57 cycles apart, and fails at 112 cycles. The
partition followed each change within 74 and 65 cycles, inside the two sweeps of 48 cycles that the Interface
document allows. The run is not part of any target at 48, and the bench was not changed for it.

.. code-block:: text

   BENCH FAIL passed_wait cycle 71908: tag_oldest 47 for 112 cycles, expected 48 (newest 47)
   BENCH FAIL passed_wait cycle 74356: tag_oldest 51 for 112 cycles, expected 52 (newest 51)

Layouts and sign-off
--------------------

Both levels were laid out again from synthesis in about 4 minutes on four threads. Synthesis gives 29,071
partition cells against 28,918. The partition's worst setup path now ends at a bank grant's ``grant_next``
register, through the added term, and its slack fell from +0.137 to +0.044 ns.

.. code-block:: text

   signoff run signoff/dsc_part.toml -j 8 --record --out build/signoff/dsc_part      (38 minutes)
   PASS  bench        15 of 15 items passed, 1978 s
   PASS  mutants      2 of 2 items passed, 2123 s
         note: all: 93.3% by the design's own bench alone, which is what binds at a release
         note: survivor 21 (all): rtl/part/dsc_sequencer.v:438: u_seq.start_sent stuck at 0 in '~start_sent', in the logic of u_seq.wb_first
   SIGNOFF PASS dsc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff run signoff/dsc_top.toml -j 8 --record --out build/signoff/dsc_top        (16 minutes)
         note: survivor 20 (all): rtl/part/dsc_part.v:34: u_part3.part[0] stuck at 1
         note: survivor 91 (control): rtl/part/dsc_sequencer.v:470: 'sa_onehot == ended_onehot' stuck at 1 in '(sa_bank == ended_bank) & (sa_onehot == ended_onehot)', in the logic of u_part3.u_seq.sa_ended
   SIGNOFF PASS dsc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

A clean clone of ae6cb67 rebuilt both levels from synthesis in an empty build folder to the same GDS byte for byte
(partition ``e6dc6c53...``, top ``ba1934c8...``). The flow setup's hold comment was then set to this run's figure,
and both levels, laid out again from it, gave the same GDS.

The survivors are those of run 22: ``dsc_sequencer.v:438`` (start_sent) and ``dsc_part.v:34`` are proved to change
no output (``make equiv-mutants``), and partition bench run passed_own_bank catches ``dsc_sequencer.v:470``.

=====================================  ====================  ====================
Figure                                 Run 22                Run 23
=====================================  ====================  ====================
Partition setup, slow                  +0.137 ns             +0.044 ns
Partition hold, fast (slow)            +0.090 (+0.308) ns    +0.062 (+0.267) ns
Top setup, slow (partition views)      +1.640 ns             +1.597 ns
Top hold, fast (slow)                  +0.092 (+0.273) ns    +0.077 (+0.317) ns
Flat setup, hold (own check)           +0.137, +0.090 ns     +0.044, +0.062 ns
Partition cells (synthesis)            28,918                29,071
Partition cell area                    660,128 um2           656,729 um2
Partition routed utilization           55.3 %                55.3 %
Power at typical, partition and top    10.52, 64.28 mW       10.60, 65.13 mW
Static IR drop, partition and top      0.042, 0.146 %        0.032, 0.111 %
Clock-path transition, part, top       0.259, 0.353 ns       0.215, 0.216 ns
Global-route gcells over, part, top    8, 7                  1, 4
Stricter antenna deck, worst input     140.9 (cw_data[59])   under 100
Coverage, partition lines, branches    99.5 %, 99.2 %        99.5 %, 99.2 %
Mutants, partition (control)           96.7 % (100 %)        96.7 % (100 %)
=====================================  ====================  ====================

Checks outside the sign-off
---------------------------

On the final layouts every check of the project's own passed: the own checks (trunks on 428 partition and 355 top
nets, spares, top wire, abstract, TopMetal2, channels, clock slew, flat timing, SRAM paths) and their refusal tests,
both final-netlist proofs and their refusal test, the scan shift and four-state runs and their refusal tests, the
mutant proofs (start_sent: 382 assertions on Yices and z3) and their refusal run, the hand-off views, and the
stricter antenna deck over the merged top.

.. code-block:: text

   FLAT TIMING PASS at slow: clk_core skew 0.590 insertion 3.182 ns over 22287 pins, 18596 in the partitions; clk_link skew 0.175 insertion 1.209 ns over 665 pins, 0 in the partitions; setup 0.044 hold 0.267 ns
   FLAT TIMING PASS at fast: clk_core skew 0.320 insertion 1.412 ns over 22287 pins, 18596 in the partitions; clk_link skew 0.077 insertion 0.486 ns over 665 pins, 0 in the partitions; setup 2.569 hold 0.062 ns
   SPARE CELLS PASS: dsc_part, 828 spares in 92 groups
   ANTENNA INPUTS PASS: no marker at or over the limit of 200; every partition input under 100

The stricter antenna deck's worst partition input fell back under 100, and the top's worst clock-path transition
from 0.353 to 0.216 ns. Neither change, nor the rise in run 22, was traced to its cause.

Continuous integration
----------------------

A trial of ``.ci/run`` on a clean clone of d2c687b, with an empty home folder and an empty build folder, passed
every step in 22 min 17 s, over the aim of 20 minutes, with nothing else running on the machine:

.. code-block:: text

   ci: 14 passed, 0 failed

Clean checkout and the kit's extra rules
----------------------------------------

A clean clone of 6783fb0 ran ``make signoff`` in an empty build folder (124 minutes, sign-offs at ``-j 6``, beside
the DRC run below). Both levels came out byte for byte as above, both gave SIGNOFF PASS (29 and 30 checks, the lock
check not applicable in the clone's folder, where it passed in the sign-offs above), and every item passed,
the hand-off included:

.. code-block:: text

   dsc_part sign-off          SIGNOFF PASS
   dsc_top sign-off           SIGNOFF PASS
   sim-done-stream            pass
   handoff                    pass
   signoff: every level SIGNOFF PASS and every own check passed

The kit's extra rule deck (``sg13g2_maximal.drc``, deep mode, 8 threads) ran over the merged top GDS of this run
(``ba1934c8...``) in 5,586 s and found nothing. Each of its 292 rules reported no error:

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 5585.91 seconds

Release mode
------------

The sign-off's release mode then ran on the same layouts in the working checkout, partition first (25 minutes),
then the top (9 minutes). It judges coverage and mutants by the design's own bench alone and compares the recorded
figures:

.. code-block:: text

   signoff run signoff/dsc_part.toml --release -j 8 --out build/signoff/rel_part
   mutants all 93.333 % (at least 85), 28 of 30 caught
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dsc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/dsc_top.toml --release -j 8 --out build/signoff/rel_top
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dsc_top: 31 passed; not applicable: frozen, rebuilt, faults

The release mode leaves out the kit's extra DRC rules above 10,000 cells, which ran on their own (above). No release
was cut from these layouts.
