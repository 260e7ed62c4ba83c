Testbench runs for four protocol counterexamples
================================================

Four cases of the protocol models (Protocol models, section Cases for the testbenches) had no run of the partition
testbench, or only a partial one. Release 1.1 adds four runs to the bench and a cycle-by-cycle trace of tag_oldest
to the reference model, as the patches ``eco/dsc_part_tb.patch`` and ``eco/dsc_ref_pkg.patch``. The RTL is that of
release 1.0, and every figure below is from run 14. The three short runs are extra benches of the partition's sign-off configuration. The long run is
``make sim-long-stall``, outside CI and outside the sign-off.

Simulation rate
---------------

Case 1 needs an output stall of 2^23 + 1,000 time steps, 134.3 million core cycles with the setup. The rate was
measured on the partition bench with the output stalled and the channelizer at full rate, on one thread.

==============================================  ==============  ==========  ==================
Simulator                                       Cycles          Wall time   Rate
==============================================  ==============  ==========  ==================
The simulator of ``tools/sim.mk``, full run     134,302,523     954 s       141,000 cycles/s
Verilator as the sign-off builds the bench,     134,302,523     1,012 s     133,000 cycles/s
full run
Verilator as the sign-off builds the bench      1,608,818       13.1 s      123,000 cycles/s
The simulator of ``tools/sim.mk``, same run     1,608,818       13.3 s      121,000 cycles/s
==============================================  ==============  ==========  ==================

A full run takes about 16 minutes, so it is a make target of its own and not a shortened run. The Verilator build
of the bench took 8 minutes in the sign-off, almost all of it in the compiler.

New runs
--------

Every run compares each packet with the bench's window model (header fields, lost counts, data words, rd_last)
and checks the packet order and park_free pulses as the other runs do.

tags_cycle (case 4)
  After a reset, the first trigger (tag 0) parks a span in every bank just ahead of the write pointer. tag_oldest
  must read 0 in every cycle until the last window is closed and 1 once the sweep has seen every entry free. The
  send cycle is moved over the 16 phases of the entry sweep. The bench also judges tag_oldest in every cycle
  against the model's trace of the held tags, in which a trigger holds its tag from its command until its last
  octet is parked. The port may show a value that the model held up to 45 cycles earlier (two sweeps and the
  parking latency) or 8 cycles later (a freed entry against its closing header on rd_data).

close_behind (case 9)
  The seeds put the octet spans 60 steps apart. The first trigger gives bank 0 a ready window of 71 steps, and a
  second trigger, parked in 16 successive cycles while the 64-word segment of bank 0 runs, is lost whole in bank 1
  (start 2^22 + 30 steps ahead) but not in bank 0. The packet right after the segment must be the closing packet
  of bank 1, after rd_last of the segment. The rest of the bank 0 window then ends with its closing header issued
  together with its last read.

empty_segment (case 7)
  A window ``[wp - 520, wp - 400)`` is parked in every bank at each of the 16 cycles of a time step, with the
  output free. Each window must give 120 steps as sent or lost words, the first read of every segment must be at an
  age of 1 to 503 in its issue cycle, and an empty segment (a header alone with rd_last and without the final flag)
  is accepted. The first word of bank 0 was at ``wp - 503`` of the park in 9 phases and later in 7, where a write
  to bank 0 came before the first read. No empty segment was seen. The RTL issues the header with the first read
  and starts no segment whose first word has reached the guard, as the Interface document gives it.

long_stall (case 1)
  The seeds give K at the edges as (e - 12)^2 / 2, so bank 1 holds the oldest span of a first trigger. With
  rd_ready withheld, its segment takes the eight read credits and fills the output buffer, and it ends at the guard
  about 54 steps later. A second trigger parks ``[wp - 600, wp - 100)`` in every bank 20 steps into the stall. After
  2^23 + 1,000 steps the credits return, and every window of the second trigger must give exactly one packet, a
  closing header with the overrun and final flags, lost count 500 and block time ``wp - 100``.

Faulty copies
-------------

Each run was run on a copy of the RTL with one line changed, in the build folder, with the simulator of
``tools/sim.mk``. No copy was committed.

==============  ====================================================  =============================================
Run             Change                                                First failure line
==============  ====================================================  =============================================
tags_cycle      dsc_tag_oldest.v: with no entry found, ``newest_tag   ``BENCH FAIL tags_cycle cycle 8584: phase 6:
                + 1`` instead of the sweep's base, the models' first  tag_oldest 1 12 cycles after the trigger, with
                rule                                                  tag 0 held``
close_behind    dsc_sequencer.v: ``header_after`` tied to 0, so a     ``BENCH FAIL close_behind cycle 3448: window 4
                closing header issued with the last read goes ahead   (tag 0 bank 0 span 10..81) step 80: expected
                of that read's word                                   0010b981832511f0, seen 1000810000000051``
empty_segment   dsc_sequencer.v: a segment may start in a cycle in    ``BENCH FAIL empty_segment cycle 10709: window
                which the write path takes the bank                   14 (tag 3 bank 2 span 132..252) step 164:
                                                                      expected 0008a4ee64d24b69, seen
                                                                      0008dde5e1a0625a``
long_stall      dsc_sequencer.v: ``skip_only`` tied to 0, so an       ``BENCH FAIL long_stall cycle 134302477:
                overrun entry is skipped only when a segment starts   overrun during the long stall: window 4 (tag 1
                on it, the models' first rule                         bank 0 span 16777162..446) is still open``
==============  ====================================================  =============================================

Results on the released RTL
---------------------------

The patches were applied to a fresh copy of ``rtl/`` and ``tb/`` (``patch -p1 --dry-run``, then for real). The
short runs and the twelve runs of the bench ran in Verilator through the sign-off command, with a scratch
configuration that copies the partition's and names the patched bench:

.. code-block:: text

   signoff run scratch_part2.toml --only design,bench -j 3 --out so2
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        7 of 7 items passed, 472 s

==============  ====  ===========  ========  ====================================================
Run             Part  Cycles       Result    Report line
==============  ====  ===========  ========  ====================================================
guard_start     0     17,506       pass      first word of bank 0 sent in 45 trials, lost in 18
tags_cycle      1     21,102       pass      20,832 cycles judged against the model
close_behind    2     29,730       pass      closing packet in the cycle after rd_last in 16 of 16
empty_segment   3     16,696       pass      9 phases at ``wp - 503``, 7 later, 0 empty segments
long_stall      1     134,302,523  FAIL      see below
==============  ====  ===========  ========  ====================================================

Each short run took under 0.3 s of Verilator time. The twelve runs of the bench itself also passed with the
patched bench in the simulator of ``tools/sim.mk``.

The long run fails on the released RTL:

.. code-block:: text

   long stall: credits return at cycle 134242477, step 8390154
   BENCH FAIL long_stall cycle 134302477: overrun during the long stall: window 4 (tag 1 bank 0 span 16777162..446)
   is still open
   BENCH FAIL long_stall cycle 134302477: window of the stalled segment: window 1 (tag 0 bank 1 span 64..865) is
   still open
   long_stall: 13 commands, 2 headers, 13 data words in 134302523 cycles
   BENCH FAIL long_stall: 22 mismatches

Verilator, with the bench binary of the sign-off run above, printed the same lines in 1,012 s. No packet of the
second trigger leaves in the 60,000 cycles after the credits return. The sequencer skips a
waiting overrun entry only behind an open segment or when a segment starts on it, and a start needs room in the
output buffer. Once the stalled segment has ended at the guard, with the buffer full, no unit moves the entries,
their ages pass 2^23 and they look 2^23 steps ahead. This is the models' finding on waiting entries, and the
Interface document's rule that every overrun entry outside the open segment is skipped before the next write to
its bank is not met. The run stays in as a miss until the RTL is changed. The same run with a stall of 2,000 steps
passes, because the entries are then skipped once the credits return. The faulty copy with ``skip_only`` tied to 0
prints exactly the same lines as the released RTL (903 s), so in this arrangement the run does not tell the
release from the models' first rule.

Proposed fix, in simulation only
--------------------------------

Two RTL changes, kept as ``eco/proposed/1_dsc_sequencer_skip.patch`` and ``eco/proposed/2_dsc_grant_room.patch``,
make long_stall pass. ``make eco-src`` does not apply them, because they need a functional ECO of the routed
partition that release 1.1 does not carry.

The first lets the sequencer skip every picked overrun entry that does not start, so that a full output buffer no
longer stops the skip (``skip_only = sa_valid & sa_over & ~start & ~seg_done & ~close & ~close_now``, which equals
the released term while a segment is open or closing). Alone it still failed, with windows in banks 1 and 3 and the
stalled window left open. An entry skipped to the end of its span becomes a done entry, which wins its bank's grant
and the sequencer's pick, and with the buffer full it cannot send its closing packet, so it keeps winning and the
other overrun entries still wrap. The second change grants a done entry only while the output buffer has room for
one word (room_one, routed from the output buffer to the four bank grants through the parking store).

==========================================  ============  ============  ============
Run                                         Released      First change  Both changes
==========================================  ============  ============  ============
long_stall, full length                     fail (893 s)  fail (857 s)  pass (894 s)
12 partition bench runs, sign-off bench     pass          pass          pass
guard_start, tags_cycle, close_behind,      pass          pass          pass
empty_segment
12 top bench runs                                                       pass
==========================================  ============  ============  ============

With both changes the long stall ends with ``long_stall: 13 commands, 9 headers, 13 data words in 134242561
cycles`` and ``BENCH PASS``. The reference model predicts no lost count from timing, so it needs no change. The
interface's words would change in three places: an overrun entry that cannot start for any reason is moved
without a packet, a done entry is granted only while the output buffer has room, and a waiting entry is skipped
whenever it is picked rather than before the next write to its bank, which the RTL does not guarantee with or
without the fix. Coverage, mutants, gate-level simulation, synthesis, equivalence and timing of the changed RTL
were not run, and the protocol models do not yet hold the done-entry starvation.

Not covered
-----------

- The long run is outside CI and the sign-off, so coverage and mutants never run it, and it stalls one
  arrangement only.
- tag_oldest is judged in every cycle only in tags_cycle, close_behind and empty_segment, with the output free. A
  step back to a value that the model held in the window above passes, and no run steps back with a continuation.
- No empty segment was produced, so that packet is accepted but never exercised.
- The RTL reserves an output buffer slot when it issues a read, so the order of a word and a header is fixed at
  issue, and the ports cannot show whether they reached the buffer in one cycle.
