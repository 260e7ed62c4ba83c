Interface
=========

The block buffers 128 channels in 16 SRAM rings, one ring per channel octet, and cuts a window out of each ring for
every accepted trigger. This document gives what is seen at the ports of dsc_top and dsc_part: the port lists, the
word formats, the configuration registers and the outcome wherever two requests meet on one resource.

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
``newest + 1`` with no entry held. The top hands out tags in order from 0 after reset and rejects (and counts) a new
trigger when ``(next_tag - tag_oldest) mod 4096 >= 4032`` for any partition, so no tag is handed out again while an
entry still holds it.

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

A time sync sets the epoch base to the block time of the next octet-0 word that the top forwards. The arrival block
time of a trigger is its epoch time plus the base. The base is 0 after a core reset.

trig_ready comes from a register. It falls in the cycle after a trigger or a seed write is accepted, stays low for
3 more cycles after a trigger (so triggers are accepted at most one in 4 cycles) and for the whole recurrence after
a seed write (``RECUR_CYCLES = 24`` cycles). It is low while the core side is in reset and until the partitions are
released.

Configuration registers
-----------------------

======================  ==========  =====  ===========================================================
Address                 Name        Width  Meaning
======================  ==========  =====  ===========================================================
0x00                    margin_pre  16     steps added before each octet span (reset 16)
0x01                    margin_post 16     steps added after each octet span (reset 16)
0x10 + 4p + i           seed        24     delay seed i of partition p (i: 0 K0, 1 D1, 2 D2, 3 D3)
======================  ==========  =====  ===========================================================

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

The top keeps the last four triggers that it dispatched (their DM, arrival block time and tag). A new trigger is a
continuation of the most recent of them with the same DM whose arrival time differs from its own by less than
``margin_pre + margin_post + 1``. It takes that trigger's tag and is sent with the continuation flag and the history
slot of the earlier trigger. Each partition keeps the same four-entry history (the arrival times of the last four
triggers that it received, slot 0 being the most recent) and for every bank computes the earlier trigger's span as
the new span shifted by ``diff = T - T_prev``:

- diff >= 0: start is raised to ``max(start, end - diff)``.
- diff < 0: end is lowered to ``min(end, start - diff)``.

Where the result is empty (start >= end) no entry is written and the bank's parking credit is returned at once.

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
is ready when its age is at least 1 and ``next != end``. It is overrun when its age is at least ``512 - 8 = 504``
or greater than the written count; it then skips to the oldest safe word, ``wp - 503`` limited to the written
words and to ``end``, and adds the skipped words that lie inside its span to its lost count (saturating at 65535).
A span whose start lies 2^22 steps or more ahead of the write pointer when its entry is written is taken as lost
whole.

The grant of a bank is its ready or overrun entry with the greatest age, decided in one cycle from registered state.
Ties go to the lowest entry index. The sequencer starts a segment with the bank grant of greatest age (ties to the
lowest bank) and reads one word a cycle from that entry until the segment ends: after 64 data words, at the end of
the span, when the next word is not yet written, or when the next word has reached the guard. A cycle in which the
write path takes the bank pauses the segment. The newest word of an open segment is held back until the next read is
issued or the segment ends, so rd_last always marks the true last word.

An entry is freed (park_free pulse) after the segment that reaches its end. A window that has no word left to read
(wholly lost) gives one header-only packet with its lost count, the overrun and final flags and rd_last on the header.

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
41      overrun (words were lost before this segment)
40      final segment of the window
39:24   lost count so far for this window, saturating at 65535
23:0    block time of the first data word (of the next word, for a header-only packet)
======  =================================================================================================

Data words follow, oldest first, as written by the channelizer. A status packet (kind 2) has the header
``{4'h2, 36'h0, epoch_base[23:0]}`` and three words: ``{triggers[31:0], merges[31:0]}``,
``{rejects[31:0], unknown[31:0]}``, ``{overruns[31:0], lost_words[31:0]}``, all counted since the core reset.
Overruns and lost words are counted from the headers that the drain passes.

After a core reset, the link side closes a packet that it had started with one word ``{4'h3, 60'h0}`` with
cap_tlast and cap_tuser set. cap_tuser is 0 on every other word.

Resource conflicts
------------------

(To be completed for every case where requests meet on one address or resource.)
