Protocol models
===============

The parking protocol is checked in two Murphi models in ``model/`` before the parking store and sequencer RTL is
written. The message model (``parking_messages.m``) follows commands, parking entries, packets and credits between
the top's dispatch, the write path, the parking store, the sequencer and the drain, one message at a time. The
pipeline model (``grant_pipeline.m``) follows one partition cycle by cycle, from the grant register to the output
buffer. Both are explicit-state models checked with rumur, and every error trace is a counterexample to the
protocol as modelled. The rules that follow from them are stated in Interface, section Parking entries and reads,
and listed below under Contract changes.

Running the models
------------------

``make model`` calls ``make -C model``, which generates the C verifier of each model with rumur, compiles it with
``gcc -O2 -mcx16`` and runs it on four threads. Generated C, binaries and logs go to ``build/model/``. A model fails
on an error trace, on a run longer than 300 s, and when rumur or the compiler is missing. The run is not part of
CI. Deadlock is checked with invariants, because a rumur liveness property did not finish at these sizes.

Times are held relative to the write pointer of the bank, so a write moves every time of that bank down by one and
the absolute pointer is not part of the state. The protocol itself still compares times modulo the pointer width,
as the RTL does, and the model checks that the true age of every waiting entry stays below half the pointer range.
Idle fields (a free entry, a closed segment, an empty buffer slot, the lost count and overrun flag of a done entry
once they are checked) are undefined, and the step flag is cleared after the last word of a time step, so that they
add no states.

Message model
-------------

The top holds a command credit count per partition, a parking credit count per bank and a read credit count per
partition. It dispatches a trigger to every partition only when every partition has a command credit, every bank
has a parking credit and the tag rule allows a new tag. A partition takes the command out of its queue (returning
the command credit), parks one octet at a time (writing an entry, or returning the parking credit where the span
is empty) and reads windows in segments. Each segment is a header and up to ``SEGMENT_WORDS`` data words. The drain
takes whole packets from the partition streams in any order. The channelizer writes one time step into every bank
at once.

The sequencer picks its partition's grant at least once in every time step, so the write rule first skips every
granted overrun entry outside the open segment, whether or not a segment could start on it. A done entry is granted
only while the output buffer has room for its closing header, and a closing packet that has that room is sent
before the next time step. A waiting entry can then be picked some steps after it is overrun, so the write pointer
has five bits. Half its range, 16 steps, lets an entry be picked late without a false error and still shows a wait
without limit.

====================  ===================  =====================================
Quantity              Model                Block
====================  ===================  =====================================
Partitions            2                    4
Banks per partition   2                    4
Entries per bank      2                    ``N_PARK/4``
Write pointer         5 bits               24 bits
Ring, guard           4 words, 1 word      512 words, 8 words
Segment               2 words              64 words
Span                  1 or 2 words         margins plus the dispersion sweep
Command slots         2                    ``CMD_SLOTS`` = 2
Read credits          2                    ``RD_SKID`` = 8
Output buffer         2 words              reads in flight plus the header
Tags, spare           4, 1                 4096, 64
====================  ===================  =====================================

A span is parked in one of four shapes relative to the write pointer: partly overwritten, half written, ahead, and
at least a quarter of the pointer range ahead (lost whole). The full size does not finish in five minutes, so the
model is run twice. The first run has two partitions with one entry per bank and a pointer of four bits, and the
second has one partition with two entries per bank and a late copy of tag_oldest at the top. Each collision of the
protocol lies in one of the two runs, but two partitions that each hold two windows in one bank are never checked
together.

The model checks these properties:

- Ownership. A trigger always finds a free entry in every bank, a freed entry or a credit is never returned
  twice, command, parking and read credits are conserved, and no tag is handed out while an entry, the trigger
  being parked or a queued command holds it. tag_oldest never steps back when an entry is written.
- Data. Every word is read from the ring while it holds the word's time step.
- Order. The drain sees a header first, then data words, and rd_last last, with no header inside a packet and
  no word outside one.
- Deadlock. In every reachable state some unit can move, or every held entry waits for words not yet written.
- Pointer range. No waiting entry grows older than half the pointer range.

The message model leaves out continuations and the merge history, the sequencer's picks beyond one per time step,
configuration writes (which use a command credit like a trigger whose spans are all empty), time sync, resets, the
link side and the staging FIFO. Messages take one step, credits return in the step that frees them (a later return
only holds the top back), and the first run reads tag_oldest without delay, which the second run and the step-back
assertion justify. Because a closing packet that has room is sent within the time step, the model cannot hold the
case of done entries that keep coming, which the pipeline model finds. The message model keeps release 1.1's
ranking, with done entries above every entry with words, so the grant classes and the words-first flag are checked
in the pipeline model only. Lost counts and the first and overrun flags are checked in the pipeline model.

Pipeline model
--------------

The pipeline model holds every table of one partition: entries, written counts, write pointers, the registered
grant of each bank, the segment state, the reads in flight, the output buffer with its held-back newest word, and
the read credits. One rule is one core cycle. Its inputs are whether the time step carries channelizer words,
whether the top returns a read credit, and which span, if any, the parking store writes.

=====  ===========================================================================================
Cycle  Work
=====  ===========================================================================================
t      grant of every bank computed from the registered entries and write pointers
t+1    grant register read, segment started, header written into the output buffer
t+2    first read issued from the entry's next time step, then one read a cycle
t+3    address register at the SRAM pins, SRAM access at the end of the cycle
t+4    DOUT register, word written into the output buffer at the end of the cycle
=====  ===========================================================================================

The sequencer picks the highest grant of the registers in every cycle. Overrun entries rank first, then done
entries, then ready entries, and ready entries rank above done entries while the words-first flag is set (from a
start on a done entry until the next start or skip of an entry with words). A picked overrun entry that does not
start is skipped all the same, except in a cycle in which the open segment ends, and a done entry is granted only
while the output buffer has room for one word. A skip lands on the oldest safe word of its own cycle.

The sequencer records the window whose data segment ended last with words left, with its next step at that end. A
data start on another entry that the ended window would have won, by age and then by bank, makes it the passed
window, which keeps that step until a start on it or a skip that leaves it nothing to read. The bank grant names the
passed window while no other waiting entry of its bank has an earlier next step. While no segment can start, it keeps
instead an overrun entry of the bank and a done entry that the classes grant. While a segment can start, a grant of
the passed window ranks with the overrun grants by its recorded age plus one and wins ties. While none can, it ranks
among the ready grants by its recorded age plus one and wins ties, or, when it is overrun, among the overrun grants
by its own age and loses ties. Another overrun entry that is picked while a window is passed is skipped instead of
started, and a skip of the passed window drops the next pick.

A channelizer word sits in the input register for one cycle and in the pin register for the next, and is written
into the SRAM at the end of that cycle, when the write pointer also moves. A read issued while the input register
holds a word for the same bank would meet that write at the SRAM, so the segment pauses for that cycle. A segment
ends, in the cycle after its last read, after ``SEGMENT_WORDS`` words, at the end of the span, when the next word is
not written, or when it has reached the guard. The words of a time step arrive one bank per cycle, in a step of four
cycles, and a time step carries either all of its words or none.

==================  ===================
Quantity            Model
==================  ===================
Banks               2
Entries per bank    2
Write pointer       4 bits
Ring, guard         4 words, 1 word
Segment             2 words
Span                1 to 3 words
Time step           4 cycles
Read credits        2
Output buffer       3 words
Triggers            without limit
==================  ===================

A ring of 8 words with a guard of 2 and 3-word segments ran past five minutes (over 15 million states), so the
model was cut to a ring of 4 with a guard of 1. A guard of one word is the least that covers the two cycles from
issue to the SRAM with one write to a bank every four cycles, so the guard is checked at its limit. A trigger parks
the same span in both banks, one trigger at most in each time step, in one of three shapes: three words starting
two steps behind the write pointer (two ready, one ahead), two words starting three steps behind (one lost), and a
span a quarter of the pointer range ahead. Two triggers in successive steps give two entries of one bank whose ages
differ by one, the case of design review finding O1. Triggers come without limit, so entries are freed and parked
again, and a stream of windows lost whole can run as long as the model allows.

``make model`` runs the pipeline model at this size, with nothing cut, in 75 s to 86 s on four threads. Before the
idle fields of done entries were undefined, the same size took 490 s on three threads (39,900,405 states).

The pipeline model checks these properties:

- Data. Every read reaches the SRAM while the ring holds its word, and never in a cycle in which the write path
  has the bank.
- Order. Every word issued is the next time step of its window, a header accounts for every skipped word in its
  lost count and overrun flag, a closing header accounts for all that was not sent, and every packet holds words of
  its header's entry only, with rd_last on its last word.
- Ownership. A segment starts only on an eligible entry, and the output buffer never overflows.
- Deadlock. While the top has room and the partition has work, the sequencer is never idle for four cycles in a
  row, and an open packet always has more words coming.
- Pointer range. No waiting entry grows older than half the pointer range.
- Guard. No entry with words grows older than ``SAFE + LATE`` at a write, under any stream of triggers, done
  entries and credits, and every skip leaves its entry not overrun.
- Order after a segment end. While a window is passed over, no other entry starts a data segment unless its first
  word is older than the passed window's step at its segment end. The check keeps its own record of every window
  passed over, which only a start on the window or a skip to its end clears.

``LATE`` is 2 steps. It is the bound of Interface, section Parking entries and reads, in the model's terms. The
block's ``N_PARK/2`` steps beyond the guard age are ``N_PARK`` entries, one start or skip each in four cycles, twice
over, which is ``8 * N_PARK`` cycles (128 cycles or 8 steps at ``N_PARK`` = 16). The model has four entries and a
pick in every cycle, so twice over is 8 cycles, or two time steps of four cycles. In both the bound is counted from
the entry's first grant. With ``LATE`` at 1 the check fails in a 28-cycle trace (954,128 states, 7 s), in which
four triggers are parked, three of them partly overwritten, and no entry is ever done. Several overrun entries
competing for the picks take the second step without any done entry.

The pipeline model leaves out the top, the tags, more than two banks and different spans in the banks of one
trigger. It picks in every cycle, while the RTL registers its pick twice and then voids two picks after every start
or skip, so one entry in four cycles at most is started or skipped there. It spends one cycle on the header and one
on the end of every segment, which gives about 14.8 words in 16 cycles with 64-word segments and one write in 16
cycles. The RTL has to overlap the end of a segment with the start of the next to reach 15 words in 16 cycles, and
that overlap, in which the grant register has not yet seen the last read, is not checked. The model drops only the
pick after a skip of the passed window, a recorded step stops aging at 7 steps, which is older than any entry with
words at this size, and a segment can start with one free word in the model where the RTL needs two.

Decisions
---------

The models fix these rules, which Interface does not settle.

- An overrun entry that the sequencer picks is skipped whether or not a segment starts on it, for any reason that it
  cannot start. The skip takes effect in the cycle of the pick's start, and every overrun entry is reached within
  the age bound of Interface, section Parking entries and reads.
- An entry with no word left to read (read to its end, skipped to its end, or a span lost whole) stays held until
  its closing packet is written. It is granted behind overrun entries and ahead of ready entries, and behind ready
  entries while the words-first flag is set, and only while the output buffer has room for its one word.
- The final flag is set only on the closing packet, a header-only packet that ends every window. It carries the
  final lost count and, in bits 23:0, the end of the span.
- The overrun flag is set when words of the window were lost since its previous packet.
- The sequencer starts a segment from the grant register only if the granted entry is still eligible in the current
  cycle.
- A segment starts only when the output buffer has room for the header, and a read is issued only when it has room
  for every read in flight and the new one.
- The newest word of an open segment is held back, the header included, and rd_last is set on it in the output
  buffer or in the read pipeline. A segment that ends before its first read is a header-only packet with rd_last
  and without the final flag (an empty segment).
- A word leaving DOUT enters the output buffer ahead of a header written in the same cycle.
- tag_oldest counts the trigger that is being parked as held.
- An overrun entry skips to the later of ``wp - 503`` and the oldest written word on the write pointer of the
  skip's own cycle, and never past its end.
- Overrun entries rank above done entries, and ready entries rank above done entries while the words-first flag is
  set.

Findings
--------

Each finding below is a counterexample of the model with the rule of Interface as written. The model switch that
brings it back when set to false is given in parentheses. Sizes are those of the block.

**Waiting entries wrap (SKIP_WAITING).** An overrun entry is skipped only when a segment starts on it. While the
capture output is stalled, no segment starts, and the entry ages without limit. After 2^23 time steps (1.34 s) its
age wraps and it looks 2^23 steps ahead. It is then read about 1.3 s later, with words of a later epoch and no
overrun flag. The trace parks a partly overwritten span and writes until the age wraps. The sequencer must
therefore skip every overrun entry that it picks and cannot start, and an entry with nothing left waits as a done
entry whose age is not used. Release 1.0 also skipped an entry picked behind an open segment, which does not help
while the output is stalled and no segment is open.

**Done entry holds the grant (DONE_ROOM).** With the skip on every pick, a done entry still wins its bank's grant
and the sequencer's pick while the output buffer is full, because it ranks above every entry with words, yet it
cannot send its closing header. No other entry is picked, so no overrun entry is skipped, and the ages wrap as in
the finding above. An entry skipped to the end of its span during the stall becomes such a done entry. A done entry
is therefore granted only while the output buffer has room for one word. Since overrun entries rank above done
entries, the pipeline model passes every check with this switch alone set to false (8,526,701 states, 87 s),
because an overrun entry then wins the grant over a done entry that cannot send. The rule is kept, and the message
model, which keeps release 1.1's ranking, still needs it.

**Done entries that keep coming (OVERRUN_FIRST, WORDS_FIRST).** This is design review finding C8. With both rules
above, release 1.1 still ranks a done entry above every entry with words while the output buffer has room. If
windows with nothing left to read keep arriving at least as fast as their closing headers leave, a waiting entry is
never picked and its age wraps after 2^23 steps. With both switches false, the guard check fails in a 28-cycle trace
(399,770 states, 3 s). A half-written span, a partly lost span and a span lost whole are parked in both banks, the
done entries win the picks, and a waiting entry ages past ``SAFE + LATE``. With only OVERRUN_FIRST false, the check
fails in another 28-cycle trace (3,046,459 states, 24 s), in which a done entry wins the picks during an open
segment, where it can neither start nor be skipped, while an overrun entry of the other bank waits. With only
WORDS_FIRST false the model passes (7,827,214 states, 87 s), but ready entries then wait behind every done entry
until they are overrun, and their words at the guard are lost. Overrun entries therefore rank above done entries,
and ready entries rank above done entries after every start on a done entry. A waiting entry is then never older
than ``SAFE + LATE`` at a write, and the stream needs no limit.

**Skip one step short (LIVE_SAFE).** This is the skip of design review finding C9. A skip whose safe word was taken
before a write to its bank lands on a word at the guard, so the entry is still overrun and the skip gains nothing.
With the switch false, the check that every skip leaves its entry not overrun fails in a 16-cycle trace (2,196
states, under 1 s). The safe word is therefore taken from the write pointer of the skip's own cycle.

**Segment order after a segment end (PASSED_FIRST).** This is design review finding D1. An entry in an open segment
takes no part in its bank's grant, and the model picks from a grant register one cycle old, so the segment after a
segment end can go to a younger window of another bank. Without the passed window, the order check fails in an
18-cycle trace (43,355 states, 1 s on one thread), in which the window whose segment ended is passed over by a
window of the other bank and then by a second window no older than itself.

**Overrun passed window (PASSED_YIELDS).** In the first form of the rule, an overrun passed window ranked with the
overrun grants at any time and also took its bank grant ahead of the other overrun entries. The guard check failed
in a 32-cycle trace (3,218,299 states, 108 s on one thread). Limiting both to the cycles in which a segment can start
was not enough: with PASSED_YIELDS false the guard check fails in a 32-cycle trace (3,186,729 states, 96 s on one
thread). Two windows of bank 0 are passed in turn, each wins its tie with an overrun entry of bank 1 by the lower
bank, is skipped one step back and is overrun again after the next write, and each skip drops the next pick. The
second entry of bank 1 then ages past ``SAFE + LATE``. An overrun passed window therefore loses ties while no segment
can start, which holds for every grant that names the passed window. The trace needs a time step without
channelizer words, and the first form passed with words in every step (404,154 states, 4 s). At the block's size
the same mechanism costs about one start or skip per time step: a probe inside the partition saw an entry with words
at most 510 steps old under the first form (bound 512), and 508 under the final rule and under release 2.0.

**Final flag on a cut segment (CLOSE_PACKET).** The header of a segment that should end the window carries the
final flag, but the segment can still stop short. The trace starts a final segment of two written words, stalls the
output after the header, and lets the second word reach the guard. The header said final, and the second word is
lost. With that check removed, a second trace starts a segment whose last word is not yet written (no final flag),
the word is written during the segment, and the window ends without any final header. Every window therefore ends
with a header-only closing packet, and no data header carries the final flag.

**tag_oldest steps back (OLDEST_WITH_WORK).** With no entry held, tag_oldest shows ``newest + 1`` from the cycle in
which a trigger is taken out of the command queue until its first entry is written, and then steps back by one. The
trace is trigger, decode, park. With that assertion removed, a late copy at the top (OLDEST_DELAY set to true) and
one spare tag, a second trace hands out a tag that an entry still holds. The spare of 64 tags covers one step, and a
continuation can step back by up to the merge history of four. With the trigger being parked counted in tag_oldest,
it never steps back.

**Segment on a stale grant (QUALIFY_GRANT).** The grant register is one cycle old when the sequencer uses it. In the
trace a trigger parks a span before step 0 just after reset, the entry is overrun by the written count and skipped
to the write pointer, and the sequencer then starts a segment on it from the register, which would read an unwritten
word. A second trace parks a span lost whole, writes its closing packet and frees the entry, and in the next cycle
the register still grants the freed entry. Without the skip unit of the first finding the trace is the same, because
a segment start that only skips changes the entry too. The segment start is therefore qualified with the entry's
current eligible bit.

**Segment end after its last word left (HOLD_NEWEST).** If only data words are held back, a header can leave before
the first read. In the trace the first word of a new segment reaches the guard in the cycle after the header was
written, because a write arrived, and the segment ends with nothing left to mark with rd_last. The same happens
when the output stalls while the next word reaches the guard. The header is therefore held back like a data word,
and a segment that ends before its first read gives an empty segment.

**Word from DOUT behind a new header.** In a first version of the pipeline model the sequencer wrote a closing
header into the output buffer before the last data word of the previous segment, which left DOUT in the same cycle.
The drain then saw a header inside an open packet. The fix is the ordering rule above.

Contract changes
----------------

These rules are stated in Interface, section Parking entries and reads.

- An overrun entry that is picked and cannot start is skipped without a packet. An entry with nothing left to read
  is granted ahead of ready entries, but behind overrun entries, only while the output buffer has room for one word,
  and behind ready entries after a start on a done entry. An entry with words is never older than
  ``504 + N_PARK/2`` steps (512 at ``N_PARK`` = 16) from its first grant.
- A segment starts only on an entry that is eligible in the cycle in which the segment starts.
- The newest word of an open segment, the header included, is held back until the next read is issued or the
  segment ends. A segment that ends before its first read is a header-only packet with rd_last.
- Every window ends with a header-only packet that carries the final flag, the final lost count and, in bits 23:0,
  the end of its span. No other packet carries the final flag. The overrun flag marks a packet before which words
  of the window were lost.
- tag_oldest counts a trigger that is being parked as held.

Results of the last run
-----------------------

The figures below are from the last ``make model``, run whole on four threads from an empty build folder with the
passed window in the pipeline model (run 23). It passed, and each model printed its summary line:

.. code-block:: text

   model parking_messages_partitions: 8109963 states, 36625933 rules fired in 126s.
   model parking_messages_entries: 5767906 states, 19520702 rules fired in 97s.
   model grant_pipeline: 6527866 states, 16903600 rules fired in 59s.

==============================================  ===========  ============  ======
Run                                             States       Rules fired   Time
==============================================  ===========  ============  ======
Messages, two partitions, one entry per bank    8,109,963    36,625,933    126 s
Messages, one partition, two entries per bank   5,767,906    19,520,702    97 s 
Pipeline, full size                             6,527,866    16,903,600    59 s
==============================================  ===========  ============  ======

The counterexamples of the pipeline model were run again with the version before the passed window, each on a copy
of the model with the switches named set to false (or ``LATE`` set to 1), built and run with the flags and time limit
of ``make model``. The two rows of the passed window come from the present version, run on one thread for the
shortest trace.
The length counts cycles. The message model has not changed since its own runs, whose traces end with ``entry
waited until its age wrapped`` and whose length counts rules fired.

=============================  ========================  =========  ===========  ======  =============================
Switch set to false            Run                       Length     States       Time    Error
=============================  ========================  =========  ===========  ======  =============================
WORDS_FIRST and OVERRUN_FIRST  Pipeline                  28 cycles  399,770      3 s     waiting entry aged past the
                                                                                         guard
OVERRUN_FIRST                  Pipeline                  28 cycles  3,046,459    24 s    waiting entry aged past the
                                                                                         guard
WORDS_FIRST                    Pipeline                  no error   7,827,214    87 s
PASSED_FIRST                   Pipeline                  18 cycles  43,355       1 s     order after a segment end
PASSED_YIELDS                  Pipeline                  32 cycles  3,186,729    96 s    waiting entry aged past the
                                                                                         guard
LIVE_SAFE                      Pipeline                  16 cycles  2,196        0 s     skip landed short of the
                                                                                         oldest safe word
``LATE`` at 1                  Pipeline                  28 cycles  954,128      7 s     waiting entry aged past the
                                                                                         guard
SKIP_WAITING                   Pipeline                  23 cycles  73,896       0 s     waiting entry aged past the
                                                                                         guard
DONE_ROOM                      Pipeline                  no error   8,526,701    87 s
QUALIFY_GRANT                  Pipeline                  7 cycles   42           0 s     segment started on an entry
                                                                                         that is not eligible
HOLD_NEWEST                    Pipeline                  20 cycles  14,738       0 s     segment ended after its last
                                                                                         word left without rd_last
SKIP_WAITING                   Messages, two partitions  9 rules    8,219        0 s     entry waited until its age
                                                                                         wrapped
SKIP_WAITING                   Messages, one partition   16 rules   271,716      4 s     entry waited until its age
                                                                                         wrapped
DONE_ROOM                      Messages, two partitions  12 rules   107,333      2 s     entry waited until its age
                                                                                         wrapped
DONE_ROOM                      Messages, one partition   20 rules   3,007,003    57 s    entry waited until its age
                                                                                         wrapped
=============================  ========================  =========  ===========  ======  =============================

With SKIP_WAITING false, the guard check now stops the pipeline model before the age wraps. The traces of the
message model's other findings (CLOSE_PACKET, OLDEST_WITH_WORK) were not run again with this version. With the
version before it, each came within a second, apart from the tag reuse with a late copy of tag_oldest (67 s,
1,833,318 states).

Cases for the testbenches
-------------------------

Each counterexample gives a directed case. The partition cases run in the partition testbench with the channelizer
at full rate unless a case says otherwise, and every packet is compared with the reference model.

1. Long output stall. Use up the eight read credits with a window in bank 1 and withhold rd_ready. Park a window in
   bank 0 with span ``[wp - 600, wp - 100)``, keep the channelizer running for 2^23 + 1,000 time steps (about 1.4 x
   10^8 cycles, a long run), then return credits. The window gives exactly one packet, a header-only packet with the
   overrun and final flags, lost count 500 and block time ``wp - 100`` of the park. No data word of its tag and
   octet appears.
2. Stall in the last segment. Park a window in bank 0 with span ``[wp - 440, wp - 400)``. Return read credits for
   the header and ten data words only, hold rd_ready for 200 time steps, then return credits. The data packet ends
   with rd_last on the last word sent and has no final flag. A header-only packet with the overrun and final flags
   follows, whose lost count is 40 less the words sent.
3. End written during the segment. Park a window in bank 0 with span ``[wp - 10, wp + 5)`` and keep rd_ready
   returned. Data packets cover all 15 steps without the final flag, and a header-only packet with the final flag,
   lost count 0 and block time ``wp + 5`` of the park follows.
4. tag_oldest while parking. After reset, with no entry held, send one trigger with tag 0 and a span in every bank.
   tag_oldest reads 0 in every cycle from the command's arrival until its last entry is written, and 1 once every
   entry is freed.
5. Trigger before step 0. In the first cycles after reset, park a window in bank 0 with span ``[-10, 5)`` in block
   time. No read reaches an unwritten address, rd_data is never unknown in the four-state simulation, and the first
   packet of the window has the overrun flag and lost count 10 and starts at block time 0.
6. Window lost whole. Park a window whose span starts 2^22 + 100 steps ahead of the write pointer. Exactly one
   packet follows for it, a header-only packet with the overrun and final flags, and exactly one park_free pulse for
   its bank.
7. Empty segment. With the output free, park a window in bank 0 with span ``[wp - 520, wp - 400)``, so that its
   first segment starts 503 steps old, and repeat the case once for each of the 16 cycles of a time step as the park
   cycle. In the runs where a write to bank 0 meets the segment start, a header-only packet with rd_last and without
   the final flag comes first. Every data word that leaves belongs to a packet that ends with rd_last.
8. Guard during an output stall. Withhold rd_ready while a segment of an old window is open, until its next word
   reaches the guard. The last data word sent carries rd_last, and the window's next packet starts at a new header.
9. Data word and header in one cycle. Let a segment of bank 0 be followed at once by the closing packet of a window
   lost whole in bank 1, and sweep the park cycle of that window over 16 cycles. The last data word, with rd_last,
   always leaves before the header-only packet.
10. Ages one apart. Park two windows in bank 0 with starts one step apart (ages 300 and 299) and spans of 200 steps.
    Every packet holds consecutive time steps of one window, and every segment starts on the window whose next word
    is older at that time.
11. Closing order after a stall. Fill the output buffer as in case 1, wait until no segment is open, then park a
    trigger whose spans have all passed the guard by the end of a stall of 2,000 time steps, the oldest in bank 3
    and the youngest in bank 0. Once credits return, the four windows close with header-only packets in bank order
    0 to 3, because each was skipped to its end during the stall and done entries of equal rank go to the lower
    bank. A skip that waits for a segment start, or a done entry granted without room, closes them in another
    order.
12. Done entries that keep coming. Keep one window waiting while triggers whose spans are lost whole arrive at least
    as fast as the partition sends their closing headers, for 2^23 + 1,000 time steps, then stop them. The waiting
    window must be skipped and read while the stream lasts and close with its lost count. The RTL of releases 1.0
    and 1.1 fails this case (run 18), and the RTL of release 2.0 is expected to pass it (partition bench run
    done_stream).
13. Ages under a stream of done entries. In the arrangement of case 12, with a half-written and a partly lost window
    parked in every bank as well, every window with words is skipped or read before its age passes 512 steps, so its
    next header arrives while the stream still runs. Release 1.1's ranking fails the model's guard check here
    (partition bench run done_stream).
14. Skip on the live write pointer. Let an overrun window be skipped in the cycle after a write to its bank, and
    sweep the park cycle over the 16 cycles of a time step. The skip lands on ``wp - 503`` of that cycle's write
    pointer, so the window's next header starts there with the skipped words in its lost count, and the window is
    not skipped a second time (partition bench run skip_live).
15. Segment order after a segment end. Park one trigger with DM 4 and margins 0 and 31 at ``wp - 400``, and in a
    second run at ``wp - 560``, near the guard. The segment after a segment end goes to the window that ended or to
    the highest grant among the other entries, and to no other window, and every step of every window is sent once
    or counted lost once. The ended window loses no more than the words that reach the guard while the one following
    segment is open, as Interface, section Resource conflicts, gives it (partition bench run segment_order).

Cases 12 and 13 run in done_stream outside CI and the sign-off, and cases 14 and 15 are extra runs of the partition
sign-off.
