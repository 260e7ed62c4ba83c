Design review
=============

The architecture was reviewed against the requirements before design work began, and again after the first
fixes. Every finding below was shown with a concrete failing case and the architecture was changed for each. The
specification and the interface document describe the design after these changes.

Severity is high where data is lost, corrupted or misfiled, or a target of the requirements cannot be met. It is
medium where the fault is bounded, such as a margin overstated in a budget or a corner case without a defined
outcome, and low where only a figure in a document was wrong.

Bench runs are named by the top testbench (top bench) or the partition testbench (partition bench) and their
plusargs. Flow runs name the level and the stage.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A write to bank 0 paused the segment of entry E, and the sequencer took the grant of another bank in that
       cycle, so words of entry F went out under the header of E. Two entries of one bank whose ages differ by one
       interleaved in the same way.
     - high
     - A segment stays with one entry and one bank from its header to its last word. A write to that bank pauses
       it for one cycle, and the greatest age only chooses the next segment.
     - Pipeline model with two entries one word apart and a write every 16 cycles. Partition bench run
       test=fullrate, checked word by word against the reference model.
   * - O2
     - With rd_valid and rd_ready registered on both sides of the partition boundary, two words of the next
       packet were already committed when the drain saw rd_last and switched partitions. They arrived after
       another partition's packet or were lost.
     - high
     - A skid buffer of RD_SKID words per partition stream in the top, with rd_ready returned as a credit for
       each freed slot.
     - Top bench run test=backlog with all four partitions backlogged, compared packet by packet. An assertion
       that no word arrives at a full skid buffer.
   * - O3
     - Three triggers accepted on consecutive edges were dispatched on a two-cycle-old ready, so the third was
       overwritten or reached its entry after 13 cycles. A trigger behind a seed write took 22 to 26 cycles or
       used half-updated bounds, and a full bank in one partition lost an octet without a count.
     - high
     - Command credits and per-bank parking credits are kept in the top. A trigger that finds a bank without
       credit is rejected and counted. trig_ready is decoded at the pins and paced at one trigger in 5 cycles
       and for the whole recurrence after a seed write. The recurrence fills a shadow set of bounds.
     - Top bench runs test=triggers (back to back, seed write then trigger, configuration burst) and
       test=fullbank, with the latency assertions of both levels on. The credit loop in the message model.
   * - O4
     - With equal DM, margins of 8 and 8, arrivals 1,000 and 1,010 and an octet spread of 20 steps, a
       continuation start raised in arrival units repeated 20 steps under one tag in every octet.
     - high
     - The continuation carries the arrival difference, and each partition aligns the span per octet. Where
       nothing is left, no entry is written and the credit is returned.
     - Reference model, partition bench run test=continuation and top bench run test=merge, sweeping the
       arrival difference from 0 past the overlap and checking that every tag's steps are contiguous in every
       octet.
   * - O5
     - The staging FIFO read loop lasts 3 to 5 link cycles, but only a read-ahead of two words and the two-entry
       skid buffer circulated, so the drain reached 40 to 80 percent of the link rate.
     - high
     - A credit-fed register FIFO at the east edge, one word deeper than the read loop.
     - Top bench run test=workload (FIGURE drain_pct at least 99) and test=linkready with cap_tready high,
       alternating and random.
   * - L1
     - A time sync or core reset moved the write pointers that address the rings, so a span read stale words
       without a flag, an entry parked across the sync looked far ahead, some octets stayed one step late, and
       unwritten rings were read after reset.
     - high
     - Only a core reset clears the write pointers. A time sync sets an epoch base that is added to arrival
       times. Forwarding after reset starts at an octet-0 word, and each bank never reads words older than its
       written count.
     - Top bench run test=sync (window across a sync, entry parked across a sync, trigger one cycle after the
       sync, sync decoded at octet 7) and test=resets domain=core (trigger in the first cycle after reset with a
       span before step 0). Four-state run with no unknown on cap_tdata.
   * - L2
     - A link reset in mid-packet emptied both sides of the FIFO, and the drain then continued the packet, so the
       framer received 41 data words without a header and the discarded words were not counted.
     - high
     - The drain takes the open packet to rd_last, discards it and counts its words as lost, then resumes at a
       packet boundary once the link side is back.
     - Top bench run test=resets domain=link with link resets of minimum length at the header, a middle word
       and the last word of a packet, and in each cycle of the core-side synchronizer.
   * - L3
     - A core reset with cap_tready held low had no bounded length, and the core side left reset against a stale
       read pointer and wrote 812 words into 512 slots.
     - high
     - The link side clears its pointers and buffers at once apart from the word on the port and closes the
       packet with a word of its own. The core side writes nothing until a synchronized flag shows the link side
       emptied.
     - Top bench run test=resets domain=core with a core reset of minimum length and cap_tready low from
       before it until 20 us after, triggers from 1 us on, and the same with cap_tready high.
   * - L4
     - An 8-bit tag was handed out again while a window parked 0.67 s ahead still held it, so the framer filed
       that window with a later trigger.
     - medium
     - Tags are 12 bits and handed out in order, and a tag is not reused while any partition's tag_oldest shows
       it held.
     - Top bench run test=tags, a window parked far ahead followed by 300 short triggers.
   * - L5
     - Four chains of at most 1,000 flops could not hold a partition at 40 or 48 parking entries.
     - high
     - Six chains per partition and 24 partition scan ports at the top.
     - Scan target check on the synthesized partition at N_PARK 32 and 48. Scan shift simulation through every
       chain.
   * - B1
     - The 11-cycle trigger latency held only for an isolated trigger. A steady stream settled at about 15
       cycles.
     - high
     - As O3.
     - As O3.
   * - B2
     - Hold at the SRAM inputs was missing from the budget. With a register at the pins the slack is -0.62 ns at
       the slow corner and -0.29 ns at the fast one, which needs 600 to 1,100 delay cells per partition.
     - medium
     - The hold buffers are in the cell estimate, A_BM is tied high, the SRAM clock pins hang on the register
       tree, and hold is repaired at both corners together.
     - Hold reports after clock tree synthesis of dsc_part and dsc_top at the slow and fast corners on every SRAM
       pin. Cell count at the first placement.
   * - B3
     - As O5.
     - high
     - As O5.
     - As O5.
   * - B4
     - 217 partition pins met 208 Metal2 tracks in the 100 um channel, and 66 trigger wires met 62 Metal2 tracks
       in the 30 um P0/P1 channel.
     - high
     - Pins and channel wires use Metal2 and Metal4 at both levels.
     - Floorplan target check of pin layers and sides. Global route of dsc_part, overflow in the feed-through
       channel. Global route of dsc_top, overflow in the P0/P1 channel.
   * - B5
     - With the scan flop's setup and the clock variation between SRAM and flop, the DOUT path has 0.4 to 0.5 ns
       of slack, not the 1.0 ns stated.
     - low
     - The figure is corrected, and the capture register is placed at the DOUT pins with its clock balanced to
       the SRAM's clock pin.
     - Timing of dsc_part after placement at the slow corner, every DOUT path.
   * - R1
     - A continuation that arrived with an earlier arrival time than its merged trigger lost the start of its
       window, because only a raise of the start was defined.
     - high
     - A negative arrival difference lowers the end of the continuation span to the start of the earlier span.
     - Reference model, partition bench run test=continuation and top bench run test=merge with negative
       arrival differences.
   * - R2
     - Octet bounds taken from the eight channel centres covered only seven channel widths of the sweep, so half
       a channel at each end of the octet fell outside the span.
     - medium
     - K is evaluated at the 33 channel edges and each octet's bounds come from its nine edges.
     - Partition bench run test=seeds, octet bounds against the reference model after each seed write.
   * - R3
     - The top could leave core reset while the partitions still ran on their old state, with stale park_free
       credits, old read words and the start of octet 0 lost.
     - high
     - The core reset is stretched inside the block until the partitions and the boundary registers are clear.
       Credits, drain and the octet-0 start are released after the partitions.
     - Top bench run test=resets domain=core, core resets of minimum length in mid-traffic with a trigger and an octet-0
       word in the first cycle after release. Four-state run.
   * - R4
     - A margin write merged triggers on either side of it with spans of different rules, and a write just
       behind a trigger gave octet 3 of that trigger the new margins.
     - medium
     - Every margin or seed write clears the merge history, and the margins are latched with each trigger when
       the partition decodes it.
     - Top bench run test=config, margin writes between overlapping triggers and right behind a trigger.
   * - R5
     - A segment that ended at the guard had already sent its last word without rd_last.
     - medium
     - The newest word of an open segment is held back until the next read is issued or the segment ends. A
       header-only packet is defined.
     - Partition bench run test=segments, a segment ending by each of the four end conditions. Pipeline model.
   * - R6
     - An overrun entry could skip past its own end, and a window lost whole had no defined report.
     - medium
     - The skip stops at the span end, only words inside the span count as lost, and a window lost whole gives
       one header-only packet with its lost count before its entry is freed.
     - Partition bench run test=overrun, entries behind the guard with the span end inside the skip, and a
       window lost whole.
   * - P1
     - Found while the top testbench was written. With margins of 16 steps and arrivals 1,000, 1,010 and 990 of
       one DM, the third trigger continues the second and its span is clipped to [974, 994), which overlaps the
       first window [984, 1017) under the same tag, so steps 984 to 993 are sent twice.
     - medium
     - None yet. The continuation rule aligns only to the trigger it continues. Merging only beyond the chain's
       latest arrival, or before its earliest, would close it. Listed as open.
     - The reference model flags any such overlap; the top bench sends no such chain, so nothing runs it.
   * - P2
     - Found in the mutant runs. Partition 3's copy of its own number cannot differ from the tied value after the
       first clock edge, so a mutant that holds its bit 0 at 1 changes no output.
     - low
     - None needed; the mutant is listed as a survivor that no test can catch.
     - Top bench mutants run.
