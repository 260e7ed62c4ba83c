Design review
=============

The architecture was reviewed against the requirements before design work began, and again after the first
fixes. Every finding below was shown with a concrete failing case. The architecture was changed for each finding of
those two rounds (O, L, B and R). Rows P1 to P3 were found later, while the benches were written and the mutants
run, and rows C1 to C5 are the items left open by the last sign-off runs, which closure runs 11 and later address.
Rows C6 to C9 were found after release 1.0, by the stricter antenna deck, by the protocol models and while a bench
run was written. Rows D1 to D6 are the review of release 2.0's plan (the fixes of C8 and C9, spare cells, the
blocking partition abstract and the top's routing), held before its RTL was written. Rows E1 to E9 are the review of
the passed-window rule that mends D1, held on its first RTL, and the faults that the new bench runs and the pipeline
model found in it. Row E10 was found in that rule after run 21, and again after run 22. Row P4 was found in the assertion binds after release 2.0.
The specification and the interface document describe the design after these changes.

Severity is high where data is lost, corrupted or misfiled, or a target of the requirements cannot be met. It is
medium where the fault is bounded, such as a margin overstated in a budget or a corner case without a defined
outcome, and low where only a figure in a document was wrong.

Bench runs are named by the top testbench (top bench) or the partition testbench (partition bench) and their
plusargs, and each passed in the sign-off of run 10 unless the row says otherwise. Flow runs name the run in
``runs/`` and the level, and the project's own checks name their make target.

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
     - Grant pipeline model (``make model``) with two entries of one bank whose ages differ by one and a write to
       the bank in every time step. Partition bench run test=fullrate, checked word by word against the reference
       model.
   * - O2
     - With rd_valid and rd_ready registered on both sides of the partition boundary, two words of the next
       packet were already committed when the drain saw rd_last and switched partitions. They arrived after
       another partition's packet or were lost.
     - high
     - A skid buffer of RD_SKID words per partition stream in the top, with rd_ready returned as a credit for
       each freed slot.
     - Top bench run test=backlog with all four partitions backlogged, compared packet by packet. The RTL
       assertion that no word arrives at a full skid buffer, on in every bench run.
   * - O3
     - Three triggers accepted on consecutive edges were dispatched on a two-cycle-old ready, so the third was
       overwritten or reached its entry after 13 cycles. A trigger behind a seed write took 22 to 26 cycles or
       used half-updated bounds, and a full bank in one partition lost an octet without a count.
     - high
     - Command credits and per-bank parking credits are kept in the top. A trigger that finds a bank without
       credit is rejected and counted. trig_ready is decoded at the pins and paced at one trigger in 5 cycles
       and for the whole recurrence after a seed write. The recurrence fills a shadow set of bounds.
     - Top bench runs test=triggers (back to back, seed write then trigger, configuration burst) and
       test=fullbank, with the latency assertions of both levels on. The credit loop in the message model
       (``make model``).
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
     - Scan target check in CI (``make check-floorplan``) and scan shift simulation through all 30 chains of the
       routed netlists (``make sim-scan-top``, run 10), both at N_PARK = 16. Not run at 32 or 48 entries, where the
       chain count rests on the flop count of the RTL (specification, section "Size and scan").
   * - B1
     - The 11-cycle trigger latency held only for an isolated trigger. A steady stream settled at about 15
       cycles.
     - high
     - As O3: command and parking credits in the top, trig_ready paced at the pins.
     - Top bench runs test=triggers and test=fullbank with the latency assertions of both levels on. Partition
       bench run test=latency.
   * - B2
     - Hold at the SRAM inputs was missing from the budget. With a register at the pins the slack is -0.62 ns at
       the slow corner and -0.29 ns at the fast one, which needs 600 to 1,100 delay cells per partition.
     - medium
     - The hold buffers are in the cell estimate, A_BM is tied high, the SRAM clock pins hang on the register
       tree, and hold is repaired at both corners together.
     - Own check of SRAM paths (``make own-sram-paths``) on run 10's layouts at slow and fast: every SRAM input
       meets hold, worst 0.070 ns in the partition and 0.182 ns at the top, both at fast. The cell growth from
       synthesis to layout measured in run 02.
   * - B3
     - As O5: the drain reached 40 to 80 percent of the link rate.
     - high
     - As O5: a credit-fed register FIFO at the east edge.
     - Top bench runs test=workload (FIGURE drain_pct 100 in run 10) and test=linkready.
   * - B4
     - 217 partition pins met 208 Metal2 tracks in the 100 um channel, and 66 trigger wires met 62 Metal2 tracks
       in the 30 um P0/P1 channel.
     - high
     - Pins and channel wires use Metal2 and Metal4 at both levels.
     - Floorplan target check of pin layers and sides in CI. Global route of dsc_part with no overflow in the
       feed-through channel (runs 07 and 10). Global route of dsc_top with no overflow in the P0/P1 channel (runs
       09 and 10), whose report still lists gcells in the spine (C3).
   * - B5
     - With the scan flop's setup and the clock variation between SRAM and flop, the DOUT path has 0.4 to 0.5 ns
       of slack, not the 1.0 ns stated.
     - low
     - The figure is corrected, and the capture register is placed at the DOUT pins with its clock balanced to
       the SRAM's clock pin.
     - Timing of dsc_part after placement at the slow corner (run 02). Own check of SRAM paths on run 10's
       layout, every DOUT path: worst setup 0.346 ns at slow.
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
     - A trigger merges only beyond its chain's latest arrival or before its earliest, and gets a new tag
       otherwise. The merge history keeps a latest and an earliest flag per slot (Interface document, section
       "Trigger merge and continuations"). The RTL change to dsc_merge was made after the freeze, so the
       layouts of run 10 do not carry it.
     - Top bench run test=merge_chain: the Interface document's worked example, ready and parked, with the
       exact steps of every octet, then shuffled chains of one DM among other triggers and margin writes. The
       bench fails any step sent twice under one tag. In simulation the run passes on the changed RTL (seeds 1
       to 3) and fails on the frozen RTL with step 984 sent twice under tag 0 in every octet. It is an extra
       bench of the top's sign-off configuration, for coverage and mutants, and no sign-off has run it yet
       (run 12).
   * - P2
     - Found in the mutant runs. Partition 3's copy of its own number cannot differ from the tied value after the
       first clock edge, so a mutant that holds its bit 0 at 1 changes no output.
     - low
     - None needed. The mutant is listed as a survivor that no test can catch.
     - Mutant run of the top bench in the sign-off of run 10, where it stays the one survivor
       (rtl/part/dsc_part.v:34, u_part3.part[0] stuck at 1). ``make equiv-mutants`` proves that it changes no
       output, with part_id held at 3 (run 15).
   * - P3
     - Found in the mutant runs. ``start_sent`` stuck at 0 in the logic of ``wb_first``
       (rtl/part/dsc_sequencer.v:349) acts only in a cycle with a stage write-back, a started read and the first
       flag. That needs a segment that starts with reads on a plan of no words, which by reasoning no parked entry
       can reach, since every span holds 1 to 2^23 - 1 steps and every write-back keeps the next step before the
       end or marks the entry done.
     - low
     - None needed. The mutant is listed as a survivor that no test can catch.
     - Proved for both releases' RTL by property proofs (run 17, ``make equiv-mutants``): the span unit gives only
       spans of 1 to 2^23 - 1 steps, and under that bound 379 assertions on the parking store and the sequencer
       hold by induction, among them that the mutant's cycle never comes. The equivalence proof of the partition
       had ended undecided after 772 s (run 15) and after 724 s with test_mode held at 0. On the RTL of run 21, 382
       assertions hold, with the passed window's records among them.
   * - P4
     - The bank-grant assertion bound into dsc_part (not synthesized) expected the lowest-index done entry whenever
       a bank held one, with no term for the overrun class, the output buffer's room or the words-first flag. It
       fired on legal input, for example a window skipped to its end during a 700-step output stall, which waits
       for buffer room ("bank 1 grant 0000, expected 0001"), while every word at the ports was right.
     - low
     - The expected grant follows the Interface document's classes (overrun, done with room, ready, and ready above
       done while words-first is set) and the passed window's grant.
     - ``make sim-binds``: the partition bench with both binds on runs grant_classes, random, closing_order and
       passed_wait, and fails on any assertion line. grant_classes fails with the old expected grant, and a bank
       grant that ignores the room, the words-first flag, the overrun class or the passed window's overrun term is
       caught (run 21).
   * - C1
     - Clock trunk nets off the Metal4 and Metal5 double-width rule: 8 of 423 in the partition and 13 of 350 at
       the top (run 10, ``make own-clock-trunks``). clknet_1_0_0_clk_link has 3.65 um of Metal5 at single width,
       clknet_0_u_park__00002_ a 0.55 um single-width piece, and 19 nets lie wholly within 2.5 um of their pins,
       where the check finds no wire beyond the pin stubs.
     - high
     - The router takes the trunk nets first, a trunk repair stage on the routed database routes again every
       trunk piece below the rule width away from pins, and the trunk report lists pin access (both ends within
       2.5 um of a pin of the net) apart. In run 11 every trunk net of the partition and of the top met the
       rule after one or two rounds of the repair.
     - Own check of the clock trunks at both levels: run 12, 423 partition and 365 top trunk nets on the rule,
       7 and 11 of them pin access only, longest pin access piece 7.68 um. Both levels SIGNOFF PASS on these
       layouts (run 12).
   * - C2
     - The top holds 6,242 hold buffers in run 10, 3,576 of them from the routed repair at a 0.15 ns margin (462
       endpoints short in its first round, 2,789 buffers in run 07), against about 250 hold buffers at the
       staging FIFO SRAMs in the top's cell estimate.
     - medium
     - The top's hold margin falls to 0.05 ns, because the routed repair times on the extraction that sign-off
       uses and the SDC's hold uncertainty is in force during repair. Hanging the staging FIFO's write clock two
       tree levels higher was tried in run 11 and brought more hold cells, not fewer, so it was not kept.
     - Run 12: 1,345 hold cells in the top (10,787 um2), top cell area 490,988 to 453,384 um2, sign-off hold
       +0.315 ns at slow and +0.077 ns at fast, staging SRAM hold +0.104 ns at fast (own check).
   * - C3
     - The global route of the top ends without a congestion warning, but its report lists 113 gcells of the
       spine round the staging FIFO SRAMs, 189 tracks over in all, none in a channel (runs 09 and 10).
     - medium
     - Fewer hold cells in the spine (C2). A 40 um gap between the staging macros and the channel mouth left
       182 gcells and was not kept.
     - Run 12: 11 gcells (11 tracks over) at the lower corners of the west staging macro, and no violation after
       detailed routing. The pending row is closed with this record.
   * - C4
     - The sign-off leaves two checks out at the top. The kit's extra DRC rules do not run over the whole top
       (left out above 10,000 cells), so a fault that only they find in the spine, the channels or across a
       partition edge passes both levels. Antennas across the partition boundary are judged from the
       abstract's antenna figures alone, so a wire of the top that ends on a partition pin is not checked with
       the partition's own wire and diodes behind it.
     - medium
     - Both run outside the sign-off on the top's GDS (run 13). The top keeps a diode beside every partition
       input, and each partition runs the whole deck at its own level.
     - Run 13: the stricter antenna deck marks four partition input gates (cw_data delay cells in P1 and P3) at
       up to 203.8 against 200, under the 220 that the sign-off's notes allow. The main DRC tables mark only
       off-grid pin vertices inside the kit's SRAM macros. The extra rules over the whole top find nothing (3 h 44
       min).
   * - C5
     - A mutant that holds ``~first_guard`` at 1 (rtl/part/dsc_sequencer.v:280) starts a segment at the guard in
       the cycle of a bank write and survives the partition bench (run 10), because the interface did not fix
       the edge on which a segment's first read is issued.
     - medium
     - The Interface document now gives the issue cycle of the first read and the age test on the live write
       pointer of that cycle (section "Parking entries and reads"). The RTL is unchanged.
     - Partition bench run test=guard_start: the first words of all four banks held at age 503 and released at
       21 offsets after the trigger, for spans of 1, 6 and 40 steps, with every segment header checked against
       the bank's word count before its issue cycle. In simulation it passes on the RTL and fails on the mutant
       with first reads issued at age 504. It is an extra bench of the partition's sign-off configuration, so
       the partition's mutant check catches the mutant with it (run 13, mutant 101), while a release, which
       leaves extra benches out, still lists it.
   * - C6
     - The stricter antenna deck over release 1.0's top marks the input delay cell of ``cw_data[56]``
       (``input9338``) in two partition copies at a ratio of 203.8 and 203.0 against 200. Metal2 carries 195.9 of
       it, on the partition's own run of about 100 um from its south-edge pin, and the deck counts no diode for the
       gate.
     - medium
     - Release 1.1 places a diode beside the input cell of twelve partition inputs whose ratio below Metal4
       reaches 100 in the partition alone, by an ECO on the routed partition that reroutes only those nets and one
       neighbour. The top keeps its routed database.
     - Run 16: no partition input at or over 200 in any copy; the worst is 147.7 (``tc_data[40]``, one copy, up
       to Metal4), and 11 of the 12 nets fall under 100 (``make antenna-strict``). The partition's sign-off of the
       ECO passes its frozen table with 13 nets rerouted and no cell moved, ``make eco-overlap`` finds no added
       shape within spacing of a top wire, and the kit's main BEOL DRC over the merged top finds only the SRAM
       macros' off-grid pin vertices.
   * - C7
     - Protocol models' case 1 (waiting entries wrap): with the read credits used up and rd_ready withheld for
       2^23 + 1,000 time steps, the windows of a parked trigger never close once credits return. An overrun entry
       that is picked while no segment is open and the output buffer has no room neither starts nor is skipped, so
       its age wraps, which breaks the interface's rule that a waiting entry never ages past the guard.
     - high
     - Fixed in release 1.1 by a functional ECO of the routed partition (run 17): the sequencer skips every
       picked overrun entry that does not start, and a done entry is granted only while the output buffer has
       room, since it would otherwise win every grant with the buffer full (Interface document, section "Parking
       entries and reads"). Release 1.0 keeps the fault, and must not see a capture output stall of 1.34 s or
       more.
     - Partition bench run long_stall (``make sim-long-stall``, outside CI): fails on release 1.0's RTL at cycle
       134,302,477 (run 14) and passes on release 1.1's (run 17). Run closing_order (protocol case 11), an extra
       bench of both ECO sign-off configurations: passes on release 1.1's RTL and fails on release 1.0's skip
       rule, on ``room`` tied to 1 and on the top's survivor of the new skip term (run 17). Top bench run
       test=overrun, as release 1.1's bench patch leaves it, stalls the capture output for 2,000 time steps with
       overrun windows parked and checks that they close in bank order, so the top's own runs catch that survivor
       (run 18).
   * - C8
     - Protocol models, after release 1.1's rules were added: a done entry still ranks above every entry with words
       while the output buffer has room. If windows with nothing left to read keep arriving at least as fast as
       their closing headers leave (in the trace a span lost whole in both banks every time step), a waiting
       entry is never picked and its age wraps (39 cycles, 30,210,921 states).
     - medium
     - Fixed in release 2.0 (6e4f328). Each bank grant takes overrun entries first, then done entries, then
       ready entries, and a words-first flag in the sequencer, set by the closing packet of a picked done entry
       and cleared by the start or skip of an entry with words, ranks ready entries above done entries, so a
       done entry never wins two picks in a row while an entry with words is eligible. A waiting entry is then
       never older than 504 + N_PARK/2 time steps from its first grant (Interface document, section "Parking
       entries and reads"). Releases 1.0 and 1.1 keep the fault.
     - Pipeline model, now without a limit on the triggers after reset: the check "waiting entry aged past the
       guard" passes on the 2.0 rules (7,260,656 states) and fails on release 1.1's ranking in 28 cycles
       (Protocol models, section Findings). Partition bench run done_stream (``make sim-done-stream``, in ``make
       signoff``, outside CI), 2^23 + 1,000 time steps of done entries with a new waiting window joining every
       2^20 steps: fails on release 1.1's RTL ("no waiting window started a segment in 4000 steps of done
       entries") and, on the 2.0 RTL, judges 65,970 headers against the age bound (oldest 40 steps) and closes
       every window, but its words-first check fails at eight of the joins (run 19, listed miss).
   * - C9
     - Found while run done_stream was written. DM 4, margins 0 and 31, one trigger at wp - 400: a segment of
       bank 2's window ends at age 317 while it is still the oldest, and the next segment goes to bank 1's window
       at age 285. An entry in an open segment takes no part in its bank's grant until its write-back, and the
       next pick comes from grants decided three cycles before the segment's header. Every word is sent in that
       arrangement, one segment later. Near the guard the extra segment can cost words: with the trigger at
       wp - 560, bank 2's window loses 57 words where a pick that saw it would lose 38. Separately, a skip whose
       safe word was registered before a write to its bank lands one step short of the oldest safe word, so
       that skip gains nothing and the entry is skipped again, with the lost count right.
     - low
     - Fixed in release 2.0 (4b6b387, 196891d). The skip's safe word is the oldest safe word on the live write
       pointer of its start cycle, one word further for a write in the input register, so a skip always leaves
       its entry ready and not overrun, and the entry starts on the moved word in the same cycle where that word
       may be read. The segment order after a segment end is kept: letting the pick see the ended window needs a
       fifth 24-bit age compare in the pick stage or three idle cycles after every segment end (about 4.5 % of
       the read rate). The Interface document states the order and the words that the ended window can lose
       (section "Resource conflicts").
     - Partition bench run skip_live (every phase of the write against the skip): fails on release 1.1's RTL
       in phases 11 and 12 ("first header of the overrun window 15 cycles after its trigger, of a ready window
       11") and passes on the 2.0 RTL. Run segment_order (DM 4, margins 0 and 31, triggers at wp - 400 and
       wp - 560) checks the order and the words lost against the document and passes on both RTLs; it fails on
       a mutant with the pick's compare inverted and on one with the safe word a step late. The bench's order
       check now agrees with the document (run 19).
   * - D1
     - The plan stated that a window passed over after its segment end loses at most 5 more words (72 cycles).
       That assumes the following segment drains at one word a cycle. With four partitions each holding a
       backlog, the top's drain serves the other three (195 words, about 224 cycles) while the following
       segment stays open, so the passed window can lose about 15 to 17 words where a pick that saw it would
       lose 0 or 1.
     - medium
     - The Interface document states the loss as a rule: the passed window can lose the words that reach the
       guard while the one following segment is open, and it is started or skipped by the fourth cycle after
       that segment's rd_last (section "Resource conflicts").
     - Partition bench run segment_order judges the wait against the rule with the output quiet, and passes.
       Top bench run round_robin_wait (``make sim-round-robin-wait``, a probe bound into each partition's read
       port, outside the sign-off's benches) makes the arrangement in all four partitions at once with the
       capture output high, at 85 % and toggling, and failed on release 2.0's RTL (run 20). A passed window was
       skipped while the following segment was open, its last skip two cycles before that segment's end, and
       then waited behind a second segment: 28 words lost where 17 had reached the guard by the fourth cycle
       after the rd_last. Two more causes showed once that was mended: after both windows were skipped to the
       oldest safe word, the tie went to the lower bank, and the following window, overrun one write earlier,
       outranked the passed one. Fixed in run 21 by the passed window (Interface document, section "Parking
       entries and reads"), which ranks by its age from before its skips until it starts. round_robin_wait
       passes (40 passed windows judged, 34 words lost at most, each within the rule), and the partition bench run
       passed_wait, which builds the top's round robin at one partition, fails on release 2.0's RTL with 23
       mismatches and passes.
   * - D2
     - A skip in the issue cycle of a write to its bank took the live pointer of that cycle, so the write loaded
       at the next edge left the entry at age 504 and overrun again, costing a second skip.
     - low
     - The safe word is one further when that bank's write is in the input register (196891d).
     - Partition bench run skip_live, every phase of the write against the skip.
   * - D3
     - The age bound of 520 time steps was derived for 32 parking entries. The built partition has N_PARK = 16,
       and an entry parked already older than the guard is over any bound until its first grant.
     - low
     - The bound is 504 + N_PARK/2 time steps (512 at 16 entries), counted from the entry's first grant.
     - Partition bench run done_stream judges every header of a waiting window against it.
   * - D4
     - The words-first flag had no reset value, so the first grant after a reset between a done entry and a
       ready entry had no defined outcome.
     - medium
     - A core reset clears the flag (Interface document, section "Resets at the ports"; RTL 6e4f328).
     - Partition bench reset runs; the four-state run finds no unknown control output after reset.
   * - D5
     - The pipeline model of the plan took 490 s, over the five-minute limit, and it picks in every cycle, so the
       RTL's one start or skip in four cycles and its dropped picks are not modelled.
     - medium
     - Idle fields are cleared, and the model runs at full size in 86 s (``make model``). The bound at block size
       is derived from the RTL's pick rate and stated as such (Protocol models, section Sizes).
     - ``make model``; the bound at block size rests on the bench run done_stream.
   * - D6
     - Documents gave release 1.0's grant in the specification's sections "Parking and reads" and "Timing
       budgets", 62 tracks a layer in the P0/P1 channel, where the blocked outlines leave 61, and a clock trunk
       run of 865 um, which is 947.5 um as built.
     - low
     - Corrected in the specification. The review's track count of the spine and channels against the top's
       wires found the channels at 54 % (trigger stream) and 2.5 % (clock trunk) and the spine at 16 to 23 %.
     - Own check ``make own-top-wire`` (no top wire inside a partition) and the top's global route (run 19).
   * - E1
     - The ended window's record was cleared only by a data start. When the ended window then closed as a done
       entry, a later start marked its freed entry as the passed window, and every other start was held. With a
       2,000-cycle output stall after a segment closed at the guard, a window of bank 1 lost 192 of its 192 words
       and the sequencer stayed idle for 526 cycles with work and room, where release 2.0 lost none.
     - high
     - The record is cleared by any start of its entry and by a skip that leaves it with nothing to read.
     - Partition bench runs passed_wait and closing_order, which failed on that RTL (closing order of banks 3 and
       2) and pass (run 21).
   * - E2
     - A window that closed its segment at an unwritten word could be marked passed while not ready, and the hold
       on every other start then left the sequencer idle for 2,959 cycles with the channelizer held.
     - medium
     - The hold applies only to overrun entries, which are skipped instead of started, and a window is passed only
       by a start that it would have won on age.
     - The review's scenario run, outside the project's benches, passes on the RTL of run 21. Partition bench run
       passed_wait holds an idle check that fails when the partition holds every read credit for 160 cycles and
       sends nothing while a window can be read, but it was not run on the faulty RTL.
   * - E3
     - With four or more entries at the guard there is an overrun grant at every pick, and held starts turned
       them all into skips, so a passed window below them never started. Four windows parked at wp - 400 read
       none of their 201 words each, where release 2.0 read 86 to 101.
     - high
     - The passed window ranks with the overrun grants while a segment can start (no segment open or closing,
       and two free words in the output buffer), so it starts at once. During a segment or a stall the overrun
       grants go first and their skips go on.
     - Partition bench run passed_wait fails when the passed window never ranks with the overrun grants (run 21).
   * - E4
     - The first RTL marked the ended window passed when its age was at least that of every other bank grant, and
       a done entry's grant hides the ready windows of its bank. In partition bench run overrun a window of age
       284 was marked passed beside windows of age 347 and started ahead of them.
     - medium
     - No test of the grants at the segment end. A window is passed only by a start that it would have won,
       judged on the live write pointers of that start, and then ranks by its own age from before its skips, so
       an older window still goes first.
     - Partition bench runs overrun and random (seed 1), which failed on that RTL and pass (run 21).
   * - E5
     - At a segment that ends on its last read, the ended window's age was taken from the word just read, one
       step older than its next word.
     - low
     - The ended record keeps the next step after the last read.
     - Reasoning only. No run tells the two apart, because the bench allows two steps of age between windows.
   * - E6
     - Voiding one more pick after every skip delayed the start that follows a skip by a cycle. Partition bench
       run skip_live failed ("first header of the overrun window 16 cycles after its trigger, more than one pick
       after 11"), and a skip next to a segment end left four idle cycles.
     - low
     - Only a skip of the passed window voids the extra pick, since only its hiding breaks the rule.
     - Partition bench run skip_live. round_robin_wait fails when the extra pick is not voided (run 21).
   * - E7
     - Marking every ended window passed gave ties between windows of one time step to the passed window instead
       of the lower bank. Partition bench run read_rate read 1,880 words in 2,008 cycles, under 15 in 16.
     - medium
     - As E4: a window is passed only by a start that it would have won, so windows of one step keep the bank
       order.
     - Partition bench run read_rate, 1,880 words in 2,003 cycles as in release 2.0 (run 21).
   * - E8
     - Found by the pipeline model. An overrun passed window ranked with the overrun grants by its age before its
       skips at any time, and took its bank grant ahead of the other overrun entries of its bank. During a segment
       it won picks and was skipped, each skip dropped one more pick, and an overrun entry of the other bank aged
       past ``SAFE + LATE`` in a 32-cycle trace with a time step without channelizer words.
     - medium
     - The passed window ranks with the overrun grants, and takes its bank grant ahead of an overrun entry, only
       while a segment can start. Otherwise an overrun passed window ranks by its own age and loses ties.
     - ``make model`` (switch PASSED_YIELDS). At the block's size the partition bench run age_bound stays within
       the bound on both RTLs, so no bench run catches the fault: a probe inside the partition saw 510 steps on the
       faulty RTL and 508 on the mended one (bound 512), and the age check of ``make sim-binds`` holds the bound.
   * - E9
     - With an overrun entry of its own bank younger than its step, a passed window that had just been skipped lost
       its bank grant to that entry, and started one write later than the rule allows (one word more lost).
     - medium
     - While a segment can start, the bank grant names the passed window ahead of an overrun entry of its bank.
     - Partition bench run passed_bank_overrun, which failed in every partition (4 mismatches each) and passes
       (run 21).
   * - E10
     - Beside older done entries of its own bank, the passed window took its bank's grant, because the exception
       for an entry with an earlier next step looked only at entries with words. While no segment could start it
       ranked with the ready grants, so a higher bank's done entry closed first, and the windows skipped to their
       ends during an output stall closed out of bank order. Done entries with span ends later than the passed
       window's step did the same.
     - medium
     - While no segment can start, a done entry that the classes grant keeps its bank's grant, so closings go in
       bank order. While a segment can start, the passed window is granted ahead of it, since a start is no closing
       and the rule of row D1 holds.
     - Partition bench run passed_done_order (+part=1 +cycles=5000000), which failed on that RTL (127
       mismatches) and passes (run 22), and the binds' expected grant. Partition bench run passed_done_skips
       (+part=1, and at ``N_PARK`` = 48 in ``make sim-binds``), which failed on run 22's RTL, where a done entry
       hid the passed window while a segment could start, and passes (run 23).
