Release 1.1 and the bench runs that followed
============================================

Release 1.1 is commit 7ad8717, the ECO of runs 16 and 17 on release 1.0's routed layouts. A clean clone of it,
with an empty build folder and the default thread counts, ran the whole closure in one command and then the
hand-off:

.. code-block:: text

   make signoff; make handoff

It rebuilt release 1.0 from synthesis to GDS, signed off both levels, applied the ECO, signed off both ECO levels
with their own configurations, and ran the project's own checks, their refusal tests and the hand-off. Every item
passed, and the command ended with status 0 after 4 hours 35 minutes (07:02 to 11:37, 3.6 cores on average). The
hand-off after it took 47 s, and its manifest names release 1.1 and the commit.

.. code-block:: text

   SIGNOFF PASS dsc_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS dsc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS dsc_part_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS dsc_top_eco: 31 passed; not applicable: lock, rebuilt, faults
   antenna-strict             pass
   equiv-eco-final            pass
   equiv-mutants              pass
   sim-long-stall             pass
   handoff                    pass
   signoff: every level SIGNOFF PASS and every own check passed
   Hand-off views of release 1.1, the ECO of release 1.0 (commit 29026c6) that adds antenna diodes on partition inputs and the partition's long-stall fix.
   Built from commit 7ad871732d4b1a979e957f8cfc3ee0cdf3613e1c, from a clean working tree.

The lock check found nothing to compare in the clone and reads not applicable. It passes in the release-mode runs
below. All 29 items of the summary passed. The four GDS files came out byte for byte those of runs 12
and 17, so the figures of those runs stand for both releases:

==========  ==================  ===============  ==============  ==========
Level       GDS (SHA-256)       Setup (ns)       Hold (ns)       Power (mW)
==========  ==================  ===============  ==============  ==========
dsc_part    ``bfcf5775...``     +0.346           +0.070          8.808
dsc_top     ``18edd07c...``     +1.385           +0.077          57.462
1.1 part    ``3b451778...``     +0.286           +0.073          8.821
1.1 top     ``93a5baff...``     +1.385           +0.077          57.513
==========  ==================  ===============  ==============  ==========


Kit's extra DRC rules over the 1.1 top
--------------------------------------

The kit's extra rule deck (``sg13g2_maximal.drc``, deep mode, 4 threads) ran over the merged top GDS of release
1.1 (SHA-256 ``93a5baff...``, partition ``3b451778...`` in it) from 07:03 to 10:46 (13,383 s) and found nothing in
its 272 rule categories. With the main BEOL rules of run 17, the kit's whole deck has now run over release 1.1's top.

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 13383.05 seconds

The top's survivor dsc_sequencer.v:284
--------------------------------------

Release 1.1's skip term (``skip_only = sa_valid & sa_over & ~start & ...``) with ``start`` stuck at 1 never skips,
which is release 1.0's rule. The top's twelve runs never held the capture output long enough to reach it, so only
the partition bench's extra run closing_order caught it, and a release listed it as a survivor (run 17). The top
bench patch ``eco/dsc_top_tb_stall.patch`` gives the top's run overrun a last phase in the arrangement of protocol
case 11. With ``cap_tready`` low, one trigger fills the staging FIFO and every partition's output buffer, then a
DM 1 trigger 300 steps old parks each partition's oldest span in bank 3 and its youngest in bank 0, and the output
stays stalled for 2,000 steps. The reference model records the order in which the watched windows close, and done
entries of one partition must close lower bank first (Interface document, section "Resource conflicts"). Under
release 1.1 every window is skipped to its end during the stall, so they close in bank order. Under the mutant
nothing is skipped until a segment starts, so they close by age, in reverse order:

.. code-block:: text

   closing order after a stall of 2000 steps: 24 pairs of banks judged
   partition 0: banks 0 to 3 closed as closing packets 133, 141, 149 and 157
   BENCH PASS

   MISMATCH at 474058.1 ns (overrun): octet 1 closed as closing packet 153, before octet 0 as closing packet 157, though both were done entries when the output ran again
   BENCH FAIL

The run takes 2.7 s under the sign-off (0.9 s before), against the bench's limit of 30 s. The top configuration's
bench and mutant checks, run on the patched bench at 2 threads, catch the mutant with a run of the twelve:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 258 s
   control: 100 % (at least 70), 20 of 20 caught
   note: control: 100.0% by the design's own bench alone, which is what binds at a release
   93,control,caught,test=overrun,".../rtl/part/dsc_sequencer.v:284: u_part0.u_seq.start stuck at 1 in '~start' ..."

The check assumes that each overrun window is skipped within 1,000 steps of its span end passing the guard, which
the Interface document does not bound. The runs had about 1,670 steps to spare. Whether the top run also fails
with ``room`` tied to 1 was not tried.

Protocol case 12: done entries that keep coming
-----------------------------------------------

The partition bench run done_stream (``eco/dsc_part_tb_stream.patch``, ``make sim-done-stream``) is written from
protocol case 12 and the Interface document. A DM 1 trigger with margins 0 and 15 leaves bank 0's window partly
read (39 words sent, 33 steps to come) while banks 1 to 3 are read whole. A new trigger 3 x 2^21 steps ahead then
starts a chain of continuations under one tag, each 1 to 15 steps after the last, so every continuation parks a
span lost whole in all four banks, and each is sent as soon as every bank has a parking credit. New tags cannot
keep the stream going: in a trial they stopped at the tag rule after 4,034 triggers, because the waiting window
holds the oldest tag, the closing headers paused and the waiting window was skipped and closed.

Over 2^23 + 1,000 time steps the stream parks 4.000 done entries and sends 4.000 closing headers per step, every
closing header 4 cycles after the one before, and the waiting window starts no segment. Its age wraps, and it is
never closed. The run fails on release 1.1's RTL, and on release 1.0's with the bench patches alone (1,312 s),
with the same lines, and stays in as a listed miss (design review C8):

.. code-block:: text

   done stream: 8389609 steps in 134233740 cycles, 8389610 triggers, 33558440 done entries parked, 33558433 closing headers
   done stream: closing headers 1 to 8 and more cycles apart: 0 0 0 33558432 0 0 0 0
   done stream: waiting window started 0 segments during the stream, age 8389609 steps at the stop (-8387607 as a 24-bit difference)
   BENCH FAIL done_stream cycle 134302355: waiting through the done stream: window 0 (tag 0 bank 0 span 499..571) is still open
   BENCH FAIL done_stream cycle 134302355: waiting through the done stream: window 0 (tag 0 bank 0 span 499..571) lost 0 words, expected 33
   BENCH FAIL done_stream: 4 mismatches

``make sim-done-stream-short`` runs 4,000 steps of the same stream, which pass (2.5 s): the waiting window closes
with 39 words sent and 33 lost. A copy of the bench that expects one more lost word fails it (``lost 33 words,
expected 34``).
The full run of the final patch, with the figures taken as described below, gives the same lines in 21 minutes
45 s.

The run also changes how the bench matches a closing header to its window: it takes first the window whose span
ends at the header's block time. In a chain of one-step windows under one tag, a closing header had otherwise been
matched to the next window, whose start is the same step. All 12 runs and the 5 extra runs of the partition bench
pass with the change on release 1.1's RTL in the simulator.

The run's first version took its figures in a fork inside the run's task. The simulator then no longer inlined the
bench into its top, and the sign-off's compile of the partition bench ran past 35 minutes (18 minutes in run 17),
which would have stretched continuous integration. A process of the bench now takes the figures, the bench is
inlined as before, and the short run gives the same figures.

Segment order after a segment end (design review C9)
----------------------------------------------------

A first arrangement for done_stream (DM 4, margins 0 and 31, one trigger at wp - 400) tripped the bench's own order
check on both releases' RTL before any stream started:

.. code-block:: text

   segment of window 1 (tag 0 bank 1 span 255..447) started at age 285 while window 2 (tag 0 bank 2 span 159..287) waited at age 317

A cycle trace shows the cause. Window 2's segment ends with its last read in cycle 8649, and window 1's header and
first read follow in cycle 8650, from bank 1's grant decided in cycle 8647 while window 2 was still in its segment
and out of its bank's grant. Window 2 is back in bank 2's grant register in cycle 8652, and starts the segment after
window 1's. This follows the Interface document's pick timing (grant in cycle n, header and first read in cycle
n+3), and every word is sent, one segment (68 cycles) later. The bench's order check judges ages when the header
arrives and exempts only windows whose trigger was sent in the last 24 cycles, so it is stricter than the document.
With the trigger at wp - 560, near the guard, bank 2's window loses 57 words where a pick that saw it would lose 38.
The Interface document allows that, since no time is set for the skip. A skip whose safe word was registered before
a write to its bank also lands one step short of the oldest safe word (seen at cycle 8584), so it gains nothing and
the entry is skipped again, with the lost count right.

The RTL is not changed. The Interface document now states the order (section "Resource conflicts"), and no bench
run parks windows of different ages in several banks in this way, so none covers it.

Release-mode sign-off after the bench patches
---------------------------------------------

With the two bench patches in (commit 6228c77, layouts unchanged), both ECO configurations were run again in the
sign-off's release mode, in the build folder of runs 16 and 17. The partition took 35 minutes at 6 threads and the
top 24 minutes at 5, side by side:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dsc_part_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
         note: survivor 20 (all): .../eco/src/rtl/part/dsc_part.v:34: u_part3.part[0] stuck at 1
   SIGNOFF PASS dsc_top_eco: 32 passed; not applicable: rebuilt, faults

The top's only survivor is the one that run 15 proved to change no output, and its control mutants are all caught
by its own runs. The partition's bench, coverage (99.4 % of lines, 98.7 % of branches) and mutants (survivor
``dsc_sequencer.v:349``, proved in run 17) are as in run 17, and its bench figures were renewed with ``--record``
without change. The test command (``.ci/run`` on a clean clone of 472ab95 with an empty home folder) passed 12 of 12
checks in 39 minutes, the partition bench's build about two minutes longer than in run 17.


Not run or still open
---------------------

- Protocol case 12 fails on both releases and stays a listed miss (design review C8). It runs outside CI and the
  sign-off.
- No bench run covers the segment order of design review C9, and the bench's order check is stricter than the
  Interface document there.
- The top run's check of the closing order rests on an unbounded skip time of at most 1,000 steps.
- Release 1.0's open items stand (README, section "Closed and open").
