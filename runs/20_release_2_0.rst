Release 2.0: the trunk rule on drawn metal, release mode and the clean checkout
===============================================================================

Release 2.0 is commit 5eff16e. Its layouts are those of run 19: a clean checkout of 5eff16e rebuilt both levels
from synthesis to GDS byte for byte the same (partition ``b85834e5...``, top ``6e726f69...``). Both levels pass
the sign-off's release mode, and every check of the project's own passes on them.

The trunk rule judges drawn metal
---------------------------------

Run 19 left one partition trunk net off the rule: ``clknet_3_9_0_clk_core`` holds a Metal4 piece of 0.02 um that
the router writes at the default width (``TAPER``) between a Via4 at y = 199.50 um and the ruled wire that starts at
y = 199.52 um. The merged GDS shows no narrow metal there. The ruled wire's end extension covers the piece, and the
partition's Metal4 around x = 1,084.32 um is one rectangle 0.40 um wide from y = 199.32 to 202.22 um:

.. code-block:: text

   (1084120,199320;1084120,202220;1084520,202220;1084520,199320)
   taper box inside metal4: True
   0.4 wide box inside metal4: True

The trunk check now builds each piece's drawn rectangle (width across, half the width or the given extension at
each end) and counts a narrow piece apart when its rectangle lies wholly inside the rectangle of one ruled piece of
the same net on the same layer. Every other narrow piece still breaks the rule. The specification says so in its
section "Clock distribution". A new refusal test writes a 20 um trunk piece at the default width and is turned
down, beside the old one that moves a piece to Metal2:

.. code-block:: text

   selftest clock_trunks: rejected
   selftest clock_trunks_taper: rejected
   CLOCK TRUNKS PASS: 433 trunk nets, 113028.43 um on Metal4 and Metal5 at double width and spacing, 5 nets of pin access only, longest pin access piece 7.68 um, 2.31 um off the rule's layers or width, 1 narrow pieces inside ruled wire
   CLOCK TRUNKS PASS: 356 trunk nets, 96336.84 um on Metal4 and Metal5 at double width and spacing, 11 nets of pin access only, longest pin access piece 7.68 um, 2.31 um off the rule's layers or width, 0 narrow pieces inside ruled wire

The pending list is empty again. The layouts did not change: the trunk repair stage still uses its own finder,
which counts such a covered piece as narrow, so on run 19's partition it spent its four rounds moving the piece
along the trunk. That finder takes the check's rule when the flow next changes the partition's layout.

Release 1.1's parts leave
-------------------------

Release 1.1's patches (``eco/``), its two ECO sign-off configurations and the make rules that built release 1.0
and patched it left the checkout (04e16ed, with the synthesis and proof rules in 65004b1). They stand in 7ad8717.
The ECO stage scripts under ``flow/eco/`` and the scripts they call stay, without make rules, for the next change.
The hand-off manifest names release 2.0 (5eff16e).

Release mode
------------

Both levels ran in the sign-off's release mode on the layouts and sign-offs of run 19's build folder. The partition
ran in this checkout at 5eff16e, and every bench it compiled was compiled before the later bench commit eb5f59b.
The top ran in a separate working tree of 5eff16e joined to the same build folder, where the lock check has no
locked copy to compare with. ``signoff lock`` in this checkout passes.

.. code-block:: text

   signoff run signoff/dsc_part.toml --release -j 8 --out build/signoff/dsc_part      (32 minutes)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dsc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/dsc_top.toml --release -j 8 --out build/signoff/dsc_top        (17 minutes)
   PASS  record       16 of 16 items passed, 0 s
         note: survivor 20 (all): rtl/part/dsc_part.v:34: u_part3.part[0] stuck at 1
   SIGNOFF PASS dsc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

In release mode the coverage and mutant figures count the design's own benches only: the partition's mutants
reach 96.7 % with the survivor ``dsc_sequencer.v:400`` (start_sent), and its control mutants 100 %. Both
survivors were proved to change no output in run 19. The release mode leaves out the kit's extra DRC rules above
10,000 cells. At the partition they ran in run 19's sign-off on the same GDS (862 rules, no marker), and at the top
they ran outside the sign-off (below).

Clean checkout
--------------

A clean clone of 5eff16e, with ``build`` linked to an empty folder, ran ``make signoff`` and then ``make handoff``
(19:27 to 22:21, beside the release-mode runs and the extra DRC rules). Synthesis and both layouts came out byte for
byte as in run 19, and the sign-off's record check found every recorded figure again. The lock check reads not
applicable in a clone outside the project's own folder.

.. code-block:: text

   dsc_part layout            pass
   dsc_part sign-off          SIGNOFF PASS
   dsc_top layout             pass
   dsc_top sign-off           SIGNOFF PASS
   own-checks                 pass
   sim-scan-part              pass
   sim-scan-top               pass
   antenna-strict             pass
   equiv-final                pass
   equiv-mutants              pass
   sim-four-state             pass
   sim-long-stall             pass
   sim-done-stream            pass
   own-checks-selftest        pass
   sim-scan-selftest          pass
   sim-four-state-selftest    pass
   equiv-final-selftest       pass
   equiv-mutants-selftest     pass
   test-grade                 pass
   test-check-floorplan       pass
   handoff                    pass
   signoff: every level SIGNOFF PASS and every own check passed

   Hand-off views of release 2.0: new base layouts of both levels with spare cells, a fully blocking partition abstract and the fixes for findings C8 and C9.
   Built from commit 5eff16e3b0581c87a370f136f97a79e230d85e9a, from a clean working tree.

The two sign-offs there read ``SIGNOFF PASS dsc_part: 29 passed`` and ``SIGNOFF PASS dsc_top: 30 passed``, each
with ``PASS record``. The run done_stream again judged 65,970 headers against the age bound (oldest seen 40 steps).

Kit's extra DRC rules over the 2.0 top
--------------------------------------

The kit's extra rule deck (``sg13g2_maximal.drc``, deep mode, 4 threads) ran over the merged top GDS of release 2.0
(SHA-256 ``6e726f69...``, the partition ``b85834e5...`` in it) from 18:53 to 22:16 (12,181 s) and found nothing:

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 12181.16 seconds

Each of its 292 rules reported no error. With the sign-off's main rules, the kit's whole deck has run over release
2.0's top.

Stricter antenna deck on the final top
--------------------------------------

With markers drawn from a ratio of 20 (``make antenna-strict ANTENNA_FLOOR=20``, 4 threads, 32 minutes) over the
final top GDS, the worst partition input is ``cw_bank[1]`` at 96.5 up to Metal2 in every copy, and ``cw_data[17]``
has no marker, so it is under 20:

.. code-block:: text

   68046 markers at ratios of 20 and over, 140 partition inputs in 4 copies
   copy 1 cw_bank[1] (input9747): 96.5 up to Metal2
   copy 1 tc_data[42] (input9854): 62.5 up to Metal2
   ANTENNA INPUTS PASS: no marker at or over the limit of 200; worst partition input 96.5

The start_sent proof's refusal run
----------------------------------

``make start-sent-selftest`` passed (9 minutes). The span proof with a lowered span taken as not empty fails on z3
(``failed assertion ... start_sent_span.sv:80``), and with the unit's span bound removed 16 of the 380 goals are
left unproved on both solvers (``DONE (UNKNOWN, rc=4)``), where the real bound proves all 380.

Design review D1: a run, and it fails
-------------------------------------

The top bench run round_robin_wait (``make sim-round-robin-wait``, commits eb5f59b and b320820, 4 s) makes
the arrangement of run segment_order in all four partitions at once, so that the drain shares the output, with
the capture output high, at 85 % and toggling. A probe bound into each partition records the packets at its read
port with the bank word counts. The sign-off's benches may not reach inside the design, so the run stays outside
them. It fails on release 2.0's RTL:

.. code-block:: text

   MISMATCH at 151880.0 ns (round_robin_wait): window tag 3 octet 11 started a segment at step 505 while window tag 2 octet 10, passed over after its segment end, still waited behind window tag 2 octet 9
   MISMATCH at 154593.1 ns (round_robin_wait): window tag 2 octet 10 lost 28 words from step 416 while it waited behind window tag 2 octet 9, where 17 had reached the guard by the fourth cycle after its rd_last
   round robin wait: 37 passed windows, 37 judged, 5 losing words, longest wait 985 cycles, most words lost 37
   BENCH FAIL

With the output high every passed window keeps the rule (13 windows, none losing words). At 85 % and toggling, a
passed window is skipped while the following segment is open, its last skip two cycles before that segment ends,
and the next pick then goes to another window, so it waits behind a second segment. A mutant that ranks by the
overrun flag alone fails the run with the output high as well (59 words lost where 21 had reached the guard).
The run stays in as a listed miss, and design review D1 stays open. A fix changes either the Interface document's
rule or the RTL, in a later release.

Other findings
--------------

- The top's abstract blocks Metal1 to Metal5 over the four partitions, but over the spine and the channels only
  where the top has shapes: 0.02 to 0.62 mm2 a layer stay open between them. The Integration notes tell the chip
  to block those layers over the whole die itself.
- Run 19's table gives the top's placed cells of the layout before the scan and input-buffer fix. The final top
  has 594 diodes, 70,677 fill, 1,315 hold cells, 4,759 repair buffers and 1,535 clock cells, 21,727 functional
  cells in all, and its congestion report is 2 tracks over at the worst.
- Continuous integration passed the two-lane test command in 1,338 s (22 minutes) on the landing of run 19,
  against 39 minutes for run 18's trial. A trial of ``.ci/run`` on a clean clone of a51546c (this record, with the
  bench run round_robin_wait in the top bench), with an empty home folder and an empty build folder, gave
  ``ci: 12 passed, 0 failed`` in 19 minutes 6 seconds.

Not run or still open
---------------------

- Design review D1: the run round_robin_wait fails on release 2.0 (above).
- The top's abstract leaves gaps over the spine and the channels (above).
- The trunk repair stage's finder still counts a narrow piece inside a ruled wire.
- Release 2.0's regressions against release 1.1 stand with their causes in run 19: partition setup +0.286 to
  +0.086 ns, power 8.82 to 10.01 mW and 57.5 to 62.7 mW, top IR drop 0.090 to 0.145 %, partition routed
  utilization 53.5 %.
- Unchanged from earlier releases: IR drop with every supply pin fed, the aged Liberty bound, and the partition at
  48 % over its cell estimate.
