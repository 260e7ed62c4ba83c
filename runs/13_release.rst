Release 1.0 and the checks outside the sign-off
===============================================

Release 1.0 is commit 29026c6. A clean clone of it, with an empty build folder, ran the whole closure in one
command, with the sign-off command in its release mode at both levels:

.. code-block:: text

   make signoff SIGNOFF_RUN="signoff run --release" SIGNOFF_JOBS=8 PNR_THREADS=6

It rebuilt both levels from synthesis to GDS, signed off the partition and then the top, and ran the project's own
checks, their refusal tests and the hand-off. The GDS files came out byte for byte those of run 12 (top
``18edd07c...``, partition ``bfcf5775...``), so run 12's figures stand for the release and the checks below, which
ran on run 12's top GDS, hold for it too.

.. code-block:: text

   SIGNOFF PASS dsc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS dsc_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  record       16 of 16 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        1 of 1 items passed

The own checks, their refusal tests and the hand-off followed, and the command ended with status 0:

.. code-block:: text

   dsc_part layout            pass
   dsc_part sign-off          SIGNOFF PASS
   dsc_top layout             pass
   dsc_top sign-off           SIGNOFF PASS
   own-checks                 pass
   sim-scan-part              pass
   sim-scan-top               pass
   sim-four-state             pass
   own-checks-selftest        pass
   sim-scan-selftest          pass
   sim-four-state-selftest    pass
   test-grade                 pass
   test-check-floorplan       pass
   handoff                    pass
   signoff: every level SIGNOFF PASS and every own check passed

   SCAN PASS: dsc_part, 6 chains of 739 to 743 flops, 2064 shift cycles
   SCAN PASS: dsc_top, 30 chains of 663 to 743 flops, 2064 shift cycles
   XCHECK PASS: trig_ready known at 16214 clk_core edges, cap_tvalid, cap_tlast and cap_tuser at 14101 clk_link edges

Every own check gave run 12's figures (clock trunks 423 and 365 nets on the rule, clock slew 0.218 and 0.314 ns,
flat skew 0.594 ns and insertion 3.291 ns at slow), and each refusal test turned its bad input down. The hand-off
holds 37 files and ``MANIFEST.txt`` ("Hand-off views of commit 29026c6..., from a clean working tree"): per level
GDS, LEF, aged Liberty at three corners, simulation and LVS netlists, sign-off's SPEF at the slow and fast corners
and six stand-alone SDC files, each read back alone to sign-off's worst slack within 1 ps, the partition's plain
Liberty views, the grade script with its constraints, and both trunk reports.

A release leaves out extra benches, so the partition's mutant check there runs without ``guard_start`` and lists
dsc_sequencer.v:280 as a survivor again, as run 12 did. The partition's own run of design, bench, coverage and
mutants on the release commit, which counts extra benches, catches it:

.. code-block:: text

   signoff run signoff/dsc_part.toml --only design,bench,coverage,mutants -j 3
   PASS  mutants      2 of 2 items passed
         note: survivor 20 (all): rtl/part/dsc_sequencer.v:349: u_seq.start_sent stuck at 0 in '~start_sent'
   101,control,caught,"dsc_part_tb.test=guard_start,part=0","rtl/part/dsc_sequencer.v:280: '~first_guard' stuck at 1"

The top bench's merge_chain, an extra bench too, ran in the top's coverage and mutant checks of run 12 and of
continuous integration, and passes.

Checks that the top's sign-off leaves out
-----------------------------------------

The kit's full DRC deck (``run_drc.py`` of the kit, main and extra rules, density left out, four processes) ran over
run 12's top GDS:

The 37 tables of the main rules finished in up to 31 minutes each. Their only markers are 16,384
``metal1_pin_Offgrid`` vertices, 4,096 in each partition, all inside the kit's 512x64 SRAM macros: the kit's own
GDS of that macro, checked alone with the same table, gives 1,024 such markers, and the top holds 16 of the macros.
The sign-off checks the kit's macros as black boxes, and the design's own shapes have no marker. The extra rules
(``sg13g2_maximal.drc``, one process) ran from 15:19 to 19:02 (13,422 s) and found nothing:

.. code-block:: text

   KLayout DRC run for maximum ruleSet completed in 13421.9 seconds
   Number of DRC errors for maximum rule set: 0
   Violated rules are : {'metal1_pin_Offgrid'}

The stricter antenna deck that the sign-off's notes describe (the kit's ``antenna.drc`` with a diode's area taken
into the ratio of a gate that it protects, and no credit for a driver that only a higher metal joins), run without
committing a copy of the kit's deck, took 22 minutes and found four gates, all of them the partition's input delay
cells of channelizer data inputs (``cw_data[40]`` and its neighbours, cells ``input9321`` to ``input9339``) in the
two east partitions, about 103 um inside the pin edge:

.. code-block:: text

   Ant.b_Metal3  (2863.34, 1709.365)  sum_m1_m3 203.809  m2_ratio 195.869  has_diode 0      (P1)
   Ant.b_Metal3  (2863.34, 1711.33)   sum_m1_m3 203.809                                    (P1)
   Ant.b_Metal3  (2863.34, 1140.335)  sum_m1_m3 203.039                                    (P3)
   Ant.b_Metal3  (2863.34, 1138.37)   sum_m1_m3 203.039                                    (P3)

Each is listed under every later cumulative step too (20 items). The worst ratio is 203.8 against the deck's limit
of 200, under the 220 that the sign-off's notes on this deck allow to stand, so it stands. Metal2 carries the
ratio (195.9 of it), on the partition's run from the pin to the delay cell, and the deck finds no diode on those
nets up to Metal3. The same inputs of the west partitions and every top-level net are unmarked.

Continuous integration and the protocol models
----------------------------------------------

``.ci/run`` in a clean clone of 29026c6 with an empty ``HOME``: 12 passed, 0 failed. ``make model`` on the same
files checked the three protocol models within their five-minute limit:

.. code-block:: text

   model parking_messages_partitions: 3961212 states, 18593962 rules fired in 112s.
   model parking_messages_entries: 3374482 states, 12015354 rules fired in 71s.
   model grant_pipeline: 6500699 states, 17200436 rules fired in 107s.
