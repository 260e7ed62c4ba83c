Interface
=========

The block buffers 128 channels in 16 SRAM rings, one ring per channel octet, and cuts a window out of each ring for
every accepted trigger. The ports of dsc_top and dsc_part, their word formats and registers, and the outcome wherever
two requests meet on one resource are fixed here, and the benches of both levels are written from them.

All times are counted in channelizer time steps (160 ns nominal). Block time is the number of octet-0 words
forwarded since the end of the last core reset, modulo 2^24. All arithmetic on times is modulo 2^24, and a
difference ``a - b`` is read as a signed 24-bit number.

Top ports (dsc_top)
-------------------

==================  ===  =====  ==========  =====  ==========================================
Port                Dir  Width  Clock       Side   Meaning
==================  ===  =====  ==========  =====  ==========================================
clk_core            in   1                  south  core clock, 115 MHz
clk_link            in   1                  east   link clock, 100 MHz, asynchronous to clk_core
rst_core_n          in   1      async       west   core reset, active low
rst_link_n          in   1      async       east   link reset, active low
chan_data           in   64     clk_core    west   channelizer word, byte k is channel 8*octet+k
chan_valid          in   1      clk_core    west   word valid, never stalled
chan_octet          in   4      clk_core    west   octet index; bits 3:2 partition, 1:0 bank
trig_data           in   64     clk_core    north  command word
trig_valid          in   1      clk_core    north  command valid
trig_ready          out  1      clk_core    north  command ready, from a register
cap_tdata           out  64     clk_link    east   capture stream data
cap_tvalid          out  1      clk_link    east
cap_tlast           out  1      clk_link    east   last word of a packet
cap_tuser           out  1      clk_link    east   marks the closing word after a core reset
cap_tready          in   1      clk_link    east
scan_en             in   1      static      west   scan shift enable
test_mode           in   1      static      west   opens clock gates, bypasses reset synchronizers
scan_in             in   30     shift       west   scan chain inputs
scan_out            out  30     shift       west   scan chain outputs
==================  ===  =====  ==========  =====  ==========================================

Scan chains 6p to 6p+5 belong to partition p (p = 0 to 3). Chains 24 to 28 hold the top's core-clock flops and chain
29 its link-clock flops.

A channelizer time step is the 16 words of octets 0 to 15, in that order. The channelizer never sends octet k+1
before octet k of the same step.

Partition ports (dsc_part)
--------------------------

==========  ===  =====  =====================================================================
Port        Dir  Width  Meaning
==========  ===  =====  =====================================================================
clk_core    in   1      core clock
rst_n       in   1      synchronous reset from the top, active low
part_id     in   2      partition number, tied in the top
cw_valid    in   1      channelizer word for this partition
cw_bank     in   2      bank of the word (chan_octet bits 1:0)
cw_data     in   64     the word, shared by all four partitions
tc_valid    in   1      command valid
tc_data     in   64     partition command (below)
tc_credit   out  1      one pulse per command slot freed
park_free   out  4      one pulse per bank for each parking entry freed or left unused
tag_oldest  out  12     oldest tag held by a parking entry of the partition
rd_valid    out  1      read stream word valid
rd_data     out  64     read stream word
rd_last     out  1      last word of a packet
rd_ready    in   1      one pulse per word slot freed in the top's skid buffer (a credit)
scan_en     in   1      scan shift enable
test_mode   in   1      test mode
scan_in     in   6      scan chain inputs
scan_out    out  6      scan chain outputs
==========  ===  =====  =====================================================================

Every partition input is registered just inside the partition and every output comes from a register. The partition
holds ``CMD_SLOTS = 2`` command slots and the top starts with two command credits per partition after reset. The
partition holds ``N_PARK`` parking entries, ``N_PARK/4`` per bank, and the top starts with ``N_PARK/4`` parking credits
per bank per partition. The top's skid buffer per partition stream holds ``RD_SKID = 8`` words and the partition starts
with eight read credits. ``N_PARK``, ``CMD_SLOTS`` and ``RD_SKID`` are set once in ``rtl/dsc_params.vh``, which both
levels include.

The partition keeps ``newest``, the tag of the last trigger without the continuation flag that it received (4095
after reset). tag_oldest is the tag of the held entry that is furthest behind ``newest`` modulo 4096, or
``newest + 1`` with no entry held. It is refreshed once every N_PARK cycles by a sweep over the entries, so it may
trail a change by up to 2 * N_PARK cycles, and it is 0 after reset. The top hands out tags in order from 0 after
reset and rejects (and counts) a new trigger when ``(next_tag - tag_oldest) mod 4096 >= 4032`` for any partition, so
no tag is handed out again while an entry still holds it. A continuation takes an existing tag and is never
rejected for this rule.

Trigger stream words (trig_data)
--------------------------------

Bits 63:60 give the type. Reserved bits are ignored.

=====  ================  =========================================================================
Type   Name              Fields
=====  ================  =========================================================================
1      trigger           59:44 dispersion measure code DM (unsigned); 23:0 arrival time in epoch time
2      configuration     55:48 register address; 23:0 value
3      time sync         none
4      status request    none
other  (ignored)         accepted and dropped, counted as unknown
=====  ================  =========================================================================

A time sync sets the epoch base to the block time of the next octet-0 word that the top forwards. For a sync accepted
on edge k of trig_* this is the first octet-0 word sampled on chan_* at edge k or later. The arrival block time of a
trigger is its epoch time plus the base in force when the trigger is decoded, which includes every sync accepted
before it. The base is 0 after a core reset.

trig_ready comes from a register. A word is taken at each clk_core edge at which trig_valid and trig_ready are both
high. trig_valid may fall and trig_data change before that. trig_ready falls in the cycle after a trigger or a seed
write is accepted, stays low for 3 more cycles after a trigger (so triggers are accepted at most one in 5 cycles)
and for the whole recurrence after a seed write (``RECUR_CYCLES = 24`` more cycles). It is also low while any
partition lacks a command credit for the words already accepted, while 12 status requests wait for the drain, while
the core side is in reset and until the partitions are released. Configuration writes other than seeds, time syncs,
status requests and words of unknown type are not paced, so two of them can be accepted in consecutive cycles when
the command credits allow.

Configuration registers
-----------------------

=============  ===========  =====  ============================================================================
Address        Name         Width  Meaning
=============  ===========  =====  ============================================================================
0x00           margin_pre   16     steps added before each octet span (reset 16), value bits 23:16 are ignored
0x01           margin_post  16     steps added after each octet span (reset 16), value bits 23:16 are ignored
0x10 + 4p + i  seed         24     delay seed i of partition p (i: 0 K0, 1 D1, 2 D2, 3 D3)
=============  ===========  =====  ============================================================================

Every write to a seed register (0x10 to 0x1F) starts the recurrence in the addressed partition with the seeds as
they are after the write. Other addresses are ignored. Seeds reset to 0, which gives a delay of 0 in every octet.
Every margin or seed write clears the top's merge history, so no continuation is formed across a change of the
span rule.

Delay recurrence
----------------

Each partition evaluates K at the 33 channel edges e = 0 to 32 of its 32 channels (edge e lies between channel e-1
and channel e). K is unsigned Q8.16 time steps per DM unit, 24 bits, and the differences D1, D2 and D3 are signed
24-bit two's complement. With ``K(0) = K0``, ``D1(0) = D1``, ``D2(0) = D2``::

    K(e+1)  = K(e)  + D1(e)
    D1(e+1) = D1(e) + D2(e)
    D2(e+1) = D2(e) + D3

all modulo 2^24. The octet bounds of bank b are ``kmin(b)`` and ``kmax(b)``, the least and greatest K over the nine
edges 8b to 8b+8 (unsigned compare). The recurrence fills a shadow set of bounds and replaces the live set when it
is done, so a trigger uses either the old or the new bounds for all four octets, never a mix.

Spans
-----

For a trigger with block arrival time T and code DM, the span of bank b is::

    dmin  = (DM * kmin(b)) >> 16        (40-bit product, 24-bit result)
    dmax  = (DM * kmax(b)) >> 16
    start = T + dmin - margin_pre
    end   = T + dmax + margin_post + 1  (exclusive)

The margins used are those in force when the trigger's command is decoded by the partition, for all four octets.

Trigger merge and continuations
-------------------------------

Triggers of one DM whose arrivals lie close together are merged into a chain that shares one tag. The top keeps a
merge history of the last four triggers that it dispatched, slot 0 being the most recent. Every dispatched trigger
is pushed into slot 0 and moves the others down one slot, and the entry in slot 3 is dropped. A rejected trigger
leaves the history unchanged, and every margin or seed write clears it.

==========  =====================================================================================
Field       Meaning
==========  =====================================================================================
dm          DM code of the trigger
arrival     arrival block time T of the trigger
tag         tag under which the trigger was sent
latest      set while this arrival is the latest arrival of its chain
earliest    set while this arrival is the earliest arrival of its chain
==========  =====================================================================================

With ``M = margin_pre + margin_post`` and ``diff = T - T_s`` for the arrival T_s in slot s, a new trigger hits slot s
when the slot is valid, has the same DM, and either of these holds:

- ``0 <= diff <= M`` and the slot's latest flag is set (the trigger extends the chain beyond its latest arrival).
- ``-M <= diff < 0`` and the slot's earliest flag is set (the trigger extends the chain before its earliest
  arrival).

The most recent slot that hits is taken. The trigger is then sent as a continuation with that slot's tag, the
continuation flag and the slot number as its history slot. A trigger that hits no slot gets a new tag. The flags are
pushed and updated as follows, where s is the slot that was hit. Note that the entry of slot s moves to slot s+1 on
the same push.

========================  ======  ========  ====================================
Trigger sent              latest  earliest  Entry that was in slot s
========================  ======  ========  ====================================
new tag                   1       1         (none)
continuation, diff >= 0   1       0         latest flag cleared
continuation, diff < 0    0       1         earliest flag cleared
========================  ======  ========  ====================================

Each partition keeps its own four-entry history of the arrival times of the triggers that it received, in the same
slot order, and reads ``T_prev`` from the history slot of the command. For every bank it computes the new span as
given under Spans and clips it against the earlier span, which is the new span shifted by ``diff = T - T_prev``:

- diff >= 0: start is raised to ``max(start, end - diff)``.
- diff < 0: end is lowered to ``min(end, start - diff)``.

Where the result is empty (start >= end) no entry is written and the bank's parking credit is returned at once.
The top takes a parking credit in every bank for every trigger that it dispatches, continuations with empty spans
included. For a trigger accepted at edge 0 the park_free pulse of an empty span is high in the cycles that follow
edges 7 to 10 (octets 0 to 3 of the partition), and the credit of bank b counts again for a trigger accepted at
edge 9 + b or later. A trigger accepted 5 cycles after an empty continuation is therefore rejected when that credit
was the last of its bank, and one accepted 10 cycles after it when that bank is bank 2 or 3.

With one DM and unchanged margins every bank span of a chain is the same span shifted by the arrival, so a chain
covers the steps from the span start of its earliest arrival to the span end of its latest arrival, and every step
of that range is sent at most once under the chain's tag. A trigger whose arrival lies inside a chain, or whose
nearest chain end has left the four-entry history, gets a new tag and its whole span, so its window can repeat
steps that were sent under another tag.

The example below uses margins of 16 and 16 (M = 32) and DM code 0, so every bank span is ``[T - 16, T + 17)``.
Triggers 1 to 3 form one chain under tag t. The two rows marked 4a and 4b are alternatives for a fourth trigger
that directly follows trigger 3.

=======  =======  ==========================================================  ============  ====================
Trigger  Arrival  Merge decision                                              Tag, slot     Steps sent per bank
=======  =======  ==========================================================  ============  ====================
1        1,000    no slot hits                                                t (new)       984 to 1,016
2        1,010    slot 0 (1,000, latest set) hits with diff = 10              t, slot 0     1,017 to 1,026
3        990      slot 0 (1,010) has diff = -20 but its earliest flag is      t, slot 1     974 to 983
                  clear. Slot 1 (1,000, earliest set) hits with diff = -10
4a       1,005    inside the chain. Slot 0 (990) needs latest for             t+1 (new)     989 to 1,021
                  diff = 15, slot 1 (1,010) needs earliest for diff = -5,
                  and slot 2 (1,000) has neither flag
4b       1,010    repeated latest arrival. Slot 1 (1,010, latest set)         t, slot 1     none
                  hits with diff = 0
=======  =======  ==========================================================  ============  ====================

After trigger 3 the history holds 990 (earliest only), 1,010 (latest only) and 1,000 (neither flag) in slots 0 to 2,
and the chain has sent steps 974 to 1,026, each once. Trigger 4b is a continuation with an empty span in every bank,
so no entry is written, every bank returns its parking credit at once, and it is counted in merges. A repeat of the
earliest arrival (990 after trigger 3) lies inside the chain for this rule and gets a new tag.

Partition command words (tc_data)
---------------------------------

=====  ===============  =====================================================================
Type   Name             Fields
=====  ===============  =====================================================================
1      trigger          59:48 tag; 47:32 DM; 31 continuation; 30:29 history slot; 23:0 arrival block time
2      configuration    55:48 register address; 23:0 value (as on the trigger stream)
=====  ===============  =====================================================================

Only triggers and configuration writes reach the partitions. A trigger reaches its first parking entry within 11
core cycles of the edge that accepts it on the trigger stream. Every command frees its slot (tc_credit pulse) once
the partition has taken it out of its command queue.

Parking entries and reads
-------------------------

Each bank keeps a 24-bit write pointer ``wp`` (words written to the bank since reset) and a written count that
saturates at 512. An entry holds ``next`` (next time step to read) and ``end``. Its age is ``wp - next``. An entry
is ready when its age is at least 1 and ``next != end``. An entry with words left (``next != end``) is overrun when
its age is at least ``512 - 8 = 504`` or greater than the written count; it then skips to the oldest safe word,
``wp - 503`` limited to the written words and to ``end``, and adds the skipped words that lie inside its span to its
lost count (saturating at 65535). An entry with nothing left to read is a done entry whatever its age.
A span whose start lies 2^22 steps or more ahead of the write pointer when its entry is written is taken as lost
whole.

The grant of a bank is decided in one cycle from registered state, in three classes. Overrun entries go first, then
entries with nothing left to read (done entries), then ready entries. Within a class the greatest age wins, and ties
and done entries go to the lowest entry index. A done entry is granted only while the output buffer has room for
one word, the closing header that it needs. The sequencer holds a flag (words first) that is set when it starts the
closing packet of a picked done entry and cleared when it starts or skips a picked entry with words. While the flag
is set, ready entries rank above done entries in every bank grant and in the sequencer's pick, so a done entry never
wins two picks in a row while an entry with words is eligible. The sequencer starts a segment with the bank grant of
the highest class and greatest age (ties to the lowest bank), where the grant of a passed window (below) ranks by its
own rule, and reads one word a cycle from that entry until the segment ends: after 64 data words, at the end of the
span, when
the next word is not yet written, or when the next word has reached the guard. A cycle in which the write path
takes the bank pauses the segment. The newest word of an open segment is held back until the next read is issued or
the segment ends, so rd_last always marks the true last word.

Cycle k is the cycle that follows edge k. A bank grant decided in cycle n is held in the bank's grant register from
edge n+1. The sequencer registers its pick at edge n+2, and the entry's fields and any overrun skip at edge n+3.
The header and the first read of the segment are issued together in cycle n+3, so the header enters the output
buffer and the read address enters the SRAM pin registers at edge n+4. The first word's age is judged in cycle n+3
on the live write pointer of that cycle, which already counts a write loaded at edges n+1 to n+3, and not on the
pointer seen at the grant or the skip. The first read, and with it the header, is issued only when all of these
hold in cycle n+3:

- The first word's age is at least 1 and below ``512 - 8 = 504``.
- The write path does not take the bank in that cycle.
- No segment is open or closing, and the output buffer has two free words.

Otherwise nothing is issued from that grant, and the entry is granted again later. Every later read of the segment
is judged in the same way on the live write pointer of its own issue cycle. When the first word reaches the guard
between the grant and cycle n+3, the segment is not started and no header is sent. The entry stays parked, is found
overrun at its next grant, skips to ``wp - 503`` and adds the skipped words to its lost count, so the word at the
guard is lost and never sent.

The issue cycle can be checked at the partition ports. Let ``C_b(e)`` be the number of words of bank b that the
partition samples with cw_valid at edges up to e, which equals the bank's write pointer in cycle e+1. A read issued
in cycle i reads word s of bank b only when ``1 <= C_b(i-1) - s <= 503``, and a word whose age reaches 504 before
its read is issued is counted lost and never sent. The header of a segment issued in cycle i is on rd_data in cycle
i+2 at the earliest, and exactly then when the output buffer holds no word in cycle i and a read credit is held. In
that case a header with block time s on rd_data in cycle t satisfies ``1 <= C_b(t-3) - s <= 503``. Every step of
a window's span is either sent once as a data word or added once to its lost count, and a data word is always the
channel word written for its step.

A segment starts only on an entry that is still eligible in the cycle it starts. The header of a segment is held
back like its newest word, so a segment that ends before its first read gives a header-only packet with rd_last and
without the final flag. tag_oldest counts the trigger whose spans are being parked.

Every window ends with exactly one closing packet: a header alone, with rd_last on it, the final flag set, the
window's total lost count and the span end as its block time. It follows the window's last data segment, and the
entry is freed (park_free pulse) with it. The final flag is never set on a data segment, because a segment can
still be cut at the guard or at an unwritten word after its header has left. In the closing packet of a window that
had data segments, first is 0, and overrun is set only if words were lost since the last data segment. A window
that has no word left to read (wholly lost, or a span taken as lost whole) gives its closing packet alone, with
first, overrun and final set. park_free carries at most one pulse per bank per cycle, and a second release in the
same cycle follows one cycle later.

An overrun entry that is picked and cannot start, for any reason, is moved to the oldest safe word and its lost
count is raised without a packet. The oldest safe word is ``wp - 503`` on the live write pointer of cycle n+3, plus
one when a write to that bank is in the input register in that cycle (the write loaded at edge n+4), limited to the
written words and to ``end``. A skip therefore always leaves the entry ready and not overrun, whatever the phase of
the write. The reasons are another segment of the partition open or closing, an output buffer without room for
the header and the first word, a write to its bank in the issue cycle, and no word of its span readable yet. The
count appears in the window's next header. A waiting entry is therefore skipped whenever it
is picked, including while the capture output is stalled. The sequencer starts or skips at most one entry in four
cycles, and in five after a skip of the passed window, because the pick made while that entry is busy for its
skip cannot see it and is dropped. A pick in a cycle in which the open segment ends or a closing header is issued is
dropped, and the entry is picked again later. While several entries are overrun, an entry can therefore wait past
the next write to its bank and age beyond the guard. Its words at or beyond the guard are then lost and never sent.

A segment that ends with words left to read leaves its window out of the next pick (section Resource conflicts,
case "A segment ends while its window is still the oldest"). When the next segment starts on another entry, and the
ended window would have won that pick on the live write pointers of the start cycle (greater age, or equal age and a
lower bank), the ended window becomes the passed window. There is at most one. Until it is started, or a skip leaves
it with nothing to read, these rules hold:

- A segment can start when no segment is open or closing and the output buffer has two free words.
- Its bank grant names it, unless another entry of the bank with words has a next step earlier than the passed
  window's next step at its segment end. While no segment can start, the bank grant also keeps an overrun entry of
  the bank and a done entry that the classes grant.
- While a segment can start, the sequencer ranks a grant of the passed window with the overrun grants, by the age
  counted from the next step that it had at its segment end plus one step for the order in which the banks are
  written, and gives it ties. While none can, the grant ranks with the ready grants by that age and wins ties, or,
  when the passed window is overrun, with the overrun grants by its own age and loses ties.
- An overrun entry other than the passed window is skipped when it is picked, and not started.

Skips during the segment that passed it therefore do not move the passed window behind the windows that it was
older than. Nor does a done entry of its bank, which keeps its grant only while no segment can start. The passed
window starts as soon as that segment has ended and a segment can start.

Because overrun entries rank above done entries, no stream of done entries delays a skip. From its first grant on,
an entry with words that is not in an open segment is never older than ``504 + N_PARK/2`` time steps at the end of
any cycle, whatever the capture output and the triggers do. Each overrun entry is reached within ``N_PARK`` starts
or skips of four cycles (five after a skip of the passed window), each delayed by at most one dropped pick, which is
within ``8 * N_PARK`` cycles or ``N_PARK/2`` steps. The passed window ranks above the overrun grants only while a
segment can start, and it then starts, so it delays no skip by more than one start. While no segment can start, an
overrun passed window loses ties with the other overrun grants, because each of its skips costs a second pick. The
bound is 512 steps at ``N_PARK`` = 16 and 528 at 48. An entry parked already older than the guard (a
span that starts 600 steps behind the write pointer, for example) is skipped at its first grant. A stall of any
length leaves every window to close with its lost count once the output runs again.

Release 1.0 skips a picked overrun entry only while another segment is open or closing, or as a segment starts on
it, and grants a done entry whatever the room in the output buffer. With the output stalled and the buffer full,
its waiting entries are then neither started nor skipped, so release 1.0 must not see a capture output stall of
2^23 time steps (1.34 s) or more, after which an entry's age wraps and its window is not closed.

Capture packets
---------------

Every packet on rd_data (partition) and cap_tdata (top) starts with a header word.

======  =================================================================================================
Bits    Window segment header (kind 1)
======  =================================================================================================
63:60   kind = 1
59:48   tag
47:44   octet, 4p + b
43      first segment of the window
42      continuation (window of a merged trigger)
41      overrun (words were lost since this window's previous packet)
40      final: the closing packet of the window, a header alone
39:24   lost count so far for this window, saturating at 65535
23:0    block time of the first data word; the span end in a closing packet
======  =================================================================================================

Data words follow, oldest first, as written by the channelizer. A status packet (kind 2) has the header
``{4'h2, 36'h0, epoch_base[23:0]}`` and three words: ``{triggers[31:0], merges[31:0]}``,
``{rejects[31:0], unknown[31:0]}``, ``{overruns[31:0], lost_words[31:0]}``, all counted since the core reset.

After a core reset, the link side closes a packet that it had started with one word ``{4'h3, 60'h0}`` with
cap_tlast and cap_tuser set. cap_tuser is 0 on every other word.

The link side starts a packet only once all of it is in the staging FIFO, so cap_tvalid never falls inside a packet
for want of data from the core side.

Status counters
---------------

The counters are 32 bits wide, cleared by a core reset and never by a link reset, and wrap at 2^32. Each word of a
status packet is read when the drain takes it, so a counter includes every event of the commands accepted before
the status request.

===========  ==========================================================================================
Counter      Counts
===========  ==========================================================================================
triggers     trigger words accepted on the trigger stream, merged and rejected ones included
merges       triggers sent to the partitions as continuations
rejects      triggers rejected because a bank of some partition had no parking credit, or because a new
             tag would reach a tag still held (see tag_oldest)
unknown      words of a type other than 1 to 4
overruns     window headers with the overrun flag that the drain writes into the staging FIFO
lost_words   lost counts of final window headers that the drain writes into the staging FIFO, plus every
             word of a window packet that the drain discards after a link reset
===========  ==========================================================================================

Resets at the ports
-------------------

The minimum length of each reset and the time it takes are given in the specification, section Reset lengths.

=================  ==========================================================================================
Port               During the reset and until the logic behind it is released
=================  ==========================================================================================
trig_ready         low from the assertion of rst_core_n, so no command is accepted
chan_*             words are dropped. After release, forwarding starts at the first octet-0 word
cap_tvalid         low from the assertion of rst_link_n. A core reset alone leaves the word on the port until
                   it is taken, then sends the closing word if a packet was open, then stays low until the core
                   side delivers whole packets again
cap_tready         ignored while cap_tvalid is low
rd_*, tc_credit,   cleared by the second edge after the partition's rst_n falls and low while it stays low.
park_free          tc_valid, cw_valid and rd_ready are ignored then, and the partition starts with CMD_SLOTS
                   free slots, N_PARK/4 free entries per bank and RD_SKID read credits. Inputs are taken
                   from the second edge after rst_n rises; the top sends nothing earlier
tag_oldest         0 after reset, then as above
=================  ==========================================================================================

A core reset clears the write pointers, written counts, parking entries, the sequencer's words-first flag, command
queues, merge history, margins, seeds (and so the octet bounds), epoch base, tags and status counters. A link
reset clears only the read side of the
staging FIFO, the register FIFO and the capture output, and with them every whole packet not yet sent.

Resource conflicts
------------------

Every case below in which requests meet on one address or resource has the outcome given, or its order is free and
the bench must accept any order that keeps the other rules.

Partition
~~~~~~~~~

==================================================  ==================================================================
Case                                                Outcome
==================================================  ==================================================================
A channel word and a segment read for one bank in   The write takes the bank. The segment pauses for that cycle and
one cycle                                           goes on in the next. It is never ended or switched by the write,
                                                    and no segment starts on that bank in that cycle.
A read of the word written in the previous cycle    The write pointer rises on the edge that loads the write into the
                                                    SRAM pin registers, and the array is written on the next edge. A
                                                    read issued after the pointer rose reaches the array one edge
                                                    later still, so it returns the new word.
A read and the write that overwrites its word       Cannot meet. A read is issued only while the word's age is below
                                                    504, and the bank takes at most one write before the read reaches
                                                    the array.
Two ready entries of equal age in one bank          The lower entry index is granted.
Grants of equal age in two banks                    The lower bank starts the next segment.
An entry lost whole and ready entries in one bank   An overrun entry is granted first. Otherwise the entry lost
                                                    whole is granted, lowest index first, while the output
                                                    buffer has room for one word and the words-first flag is
                                                    clear. Otherwise the oldest ready entry is granted.
Done entries in two banks                           The lower bank's is granted first. Windows skipped to their ends
                                                    during an output stall therefore close in bank order once the
                                                    output runs again, behind any closing that was granted during the
                                                    stall while the output buffer had room for one word. A passed
                                                    window can start a segment ahead of them, which is no closing.
An older entry becomes ready during a segment       The open segment runs to its own end. The older entry can start
                                                    the next segment.
A segment ends while its window is still the        An entry in an open segment takes no part in its bank's grant
oldest                                              until its write-back, and its bank's grant register holds it again
                                                    from the third cycle after its last read. The next segment goes to
                                                    the highest grant among the other entries, and the ended window can
                                                    start the segment after it at the earliest. The bench must accept
                                                    either the ended window or that grant for the one segment that
                                                    follows a segment end, and nothing else. The ended window is then
                                                    started or skipped by the fourth cycle after the one in which that
                                                    segment's rd_last is on rd_data. It can lose the words that reach
                                                    the guard while that one segment is open, which are the writes to
                                                    its bank during the segment, and nothing more. No figure is set,
                                                    because the segment stays open as long as the output is stalled
                                                    (about 300 cycles under the top's round robin with a backlog in
                                                    every partition, 15 to 17 words). The ended window becomes the
                                                    passed window (section Parking entries and reads), so neither
                                                    skips while that segment is open nor a done entry of its bank
                                                    move it behind younger windows. This order is kept on purpose. A
                                                    pick that saw the ended window would need a compare of its age
                                                    against the pick in the pick stage, or an idle gap of three cycles
                                                    after every segment end, which costs about 4.5 % of the read
                                                    bandwidth with 64-word segments.
A continuation whose earlier window is still        The continuation's span is aligned with the earlier span computed
parked or being read                                from the two arrival times, whatever the state of the earlier
                                                    entry. Both entries are held side by side and never share a step.
                                                    Segments are chosen by age, so the order of the two windows'
                                                    packets is free and the header's block time places each segment.
A continuation with nothing left in a bank          No entry is written and the bank's park_free pulse is sent.
A new span and the write-back of a segment in one   Both take effect in the same cycle.
bank
Two releases of one bank in one cycle               Two park_free pulses on consecutive cycles.
==================================================  ==================================================================

Commands
~~~~~~~~

==================================================  ==================================================================
Case                                                Outcome
==================================================  ==================================================================
Triggers offered in consecutive cycles              Accepted one in 5 cycles. Each reaches its first entry within the
                                                    11-cycle latency.
A trigger that finds a bank without parking credit  Accepted, then rejected at decode and counted in triggers and
in any partition                                    rejects. No partition receives it, no tag is used and the merge
                                                    history is unchanged.
A new trigger while the tag space is full           Rejected in the same way. A continuation is not affected.
A trigger right behind a seed write                 It is accepted no earlier than RECUR_CYCLES + 1 cycles after the
                                                    seed write, and it and every later trigger use the new bounds in
                                                    all four octets.
A seed write right behind a trigger                 The trigger uses the old bounds in all four octets. The new bounds
                                                    replace the old ones only after its last octet.
A margin write between two triggers                 The first trigger uses the old margins and the second the new ones,
                                                    in all four octets. The merge history is cleared, so the second is
                                                    a new window with a new tag.
A margin write right behind a trigger               The trigger keeps the old margins in all four octets.
A time sync and a trigger in consecutive cycles     Commands act in the order of acceptance. A trigger accepted after
                                                    the sync uses the new base, one accepted before it the old base.
A time sync and an octet-0 word at the same edge    The base is the block time of that word.
Two time syncs with no octet-0 word between them    Both set the same base.
Configuration writes and triggers in the queue      Each partition takes its commands in the order of acceptance.
A configuration write to an unused address          Accepted and sent to the partitions, with no effect. The merge
                                                    history is kept.
A status request while packets drain                The status packet is a fifth source of the drain and is written only
                                                    between two packets. Each of its words is read when the drain takes
                                                    it. Every request gives its own packet.
==================================================  ==================================================================

Drain and capture
~~~~~~~~~~~~~~~~~

==================================================  ==================================================================
Case                                                Outcome
==================================================  ==================================================================
Packets waiting in several partitions and a status  Served one packet at a time in the order P0, P1, P2, P3, status,
packet                                              starting after the source served last.
cap_tready falls in mid-packet                      The word stays on the port. The output registers, the register
                                                    FIFO, the staging FIFO, the skid buffers and the partitions'
                                                    output buffers fill in turn, and the sequencers then issue no
                                                    reads. Channel words are still written, so parked windows can be
                                                    overrun. Their overrun entries are skipped as they are picked, for
                                                    a stall of any length, and the losses are reported in later
                                                    headers. No word is dropped between a partition and cap_tdata.
The staging FIFO full                               The drain waits at the next word, also inside a packet. The last
                                                    word of a packet also waits while 7 whole packets are in the FIFO.
==================================================  ==================================================================

Resets during transfers
~~~~~~~~~~~~~~~~~~~~~~~

==========================  =====================================  =========================================
Transfer                    Core reset                             Link reset
==========================  =====================================  =========================================
Channel word                Dropped, with every word in the top's  No effect.
                            pipelines. The rings are not read
                            again before they are rewritten.
Trigger or command          Lost without a count, wherever it is   No effect. Parking goes on.
                            between trig_data and its entries.
Read stream (rd_*)          Cleared on both sides of the           The drain takes the open packet to rd_last
                            boundary.                              and discards it, counting its words in
                                                                   lost_words (a status packet is not
                                                                   counted), and takes no new packet until
                                                                   the link side is back. The partitions
                                                                   read on until their credits run out.
Staging FIFO write          Stops at once. After release nothing   The write side is cleared when the reset is
                            is written until the link side         seen, and writing resumes at a packet
                            reports itself emptied.                boundary once the link side is back.
Staging FIFO read and       Cleared two link cycles after the      Cleared at once, with every packet not yet
register FIFO               assertion, apart from the word on the  sent.
                            port.
Capture output              The word on the port is kept until     cap_tvalid falls at once. The open packet
                            taken. A closing word follows if a     ends without cap_tlast.
                            packet was open.
Pointer and flag crossings  Both sides restart from zero. The      As for a core reset.
                            link side becomes ready only after
                            the core side has shown itself clear
                            for three link cycles, so no stale
                            pointer is compared.
==========================  =====================================  =========================================

