--- a/tb/dsc_part_tb.sv
+++ b/tb/dsc_part_tb.sv
@@ -14,6 +14,7 @@
   import dsc_ref_pkg::config_word;
   import dsc_ref_pkg::header_t;
   import dsc_ref_pkg::header_decode;
+  import dsc_ref_pkg::dsc_oldest_trace;
 
   `include "dsc_params.vh"
 
@@ -28,6 +29,8 @@
   // tag_oldest comes from a sweep over the entries and may trail by two sweeps
   localparam int TAG_SETTLE = 2 * N_PARK + 16;
   localparam int QUIET_AFTER_STALL = 64;
+  // ages are modulo 2^24, so the age checks mean nothing for a window parked over 2^22 steps ago
+  localparam int ANCIENT_CYCLES = 16 * (1 << 22);
 
   // the top spends edges 0 to 2 of the 11-cycle trigger latency, the partition the other nine
   localparam int ENTRY_LATENCY = 9;
@@ -36,6 +39,8 @@
   // 30 ns at rst_core_n and the top's two synchronizer stages
   localparam int RESET_CYCLES = 5;
   localparam int TRIGGER_GAP = 5;
+  localparam int OLDEST_LAG = 2 * N_PARK + ENTRY_LATENCY + 4;
+  localparam int OLDEST_LEAD = 8;
 
   logic        clk_core;
   logic        rst_n;
@@ -197,6 +202,20 @@
   bit          tags_dirty;
   logic [11:0] oldest_expected;
   int          tag_mismatch;
+  logic [11:0] park_hold_tag;
+  int          park_hold_until;
+  bit          oldest_each_cycle;
+  int          oldest_checks;
+  logic [11:0] oldest_seen [256];
+  dsc_oldest_trace oldest_trace;
+
+  // packets as they left, for order checks
+  bit          allow_empty;
+  int          empty_segments;
+  int          log_window [$];
+  int          log_words [$];
+  int          log_cycle [$];
+  bit          log_final [$];
 
   localparam int DRAIN_FULL = 0;
   localparam int DRAIN_OFF = 1;
@@ -260,21 +279,58 @@
   endfunction
 
   function automatic logic [11:0] compute_oldest();
-    int best;
+    bit found;
+    logic [11:0] best_tag;
     logic [11:0] distance;
     logic [11:0] best_distance;
-    best = -1;
+    found = 1'b0;
+    best_tag = 12'd0;
     best_distance = 0;
     for (int i = 0; i < MAX_WINDOWS; i++) begin
       if (win[i].open) begin
         distance = newest - win[i].tag;
-        if (best < 0 || distance > best_distance) begin
-          best = i;
+        if (!found || distance > best_distance) begin
+          found = 1'b1;
+          best_tag = win[i].tag;
           best_distance = distance;
         end
       end
     end
-    return (best < 0) ? newest + 12'd1 : win[best].tag;
+
+    // the trigger being parked holds its tag until its last octet is done, whether or not it writes an entry
+    if (cycle < park_hold_until) begin
+      distance = newest - park_hold_tag;
+      if (!found || distance > best_distance) begin
+        found = 1'b1;
+        best_tag = park_hold_tag;
+      end
+    end
+    return found ? best_tag : newest + 12'd1;
+  endfunction
+
+  function automatic bit ancient(int id);
+    return cycle - win[id].sent > ANCIENT_CYCLES;
+  endfunction
+
+  function automatic void log_packet(int id, int words, bit final_flag);
+    log_window.push_back(id);
+    log_words.push_back(words);
+    log_cycle.push_back(cycle);
+    log_final.push_back(final_flag);
+  endfunction
+
+  // the port value is judged OLDEST_LEAD cycles late, against the model's values around it
+  function automatic void check_oldest_cycle();
+    int judged;
+    oldest_trace.record(cycle, oldest_expected);
+    oldest_seen[cycle % 256] = tag_oldest;
+    judged = cycle - OLDEST_LEAD;
+    if (cycle - last_stall > QUIET_AFTER_STALL + OLDEST_LEAD && judged - watch_from > 2) begin
+      oldest_checks++;
+      if (!oldest_trace.allowed(judged, oldest_seen[judged % 256], OLDEST_LAG, OLDEST_LEAD))
+        fail($sformatf("tag_oldest %0d in cycle %0d, which the held tags gave in none of the %0d cycles before it and %0d after (model %0d, newest %0d)",
+                       oldest_seen[judged % 256], judged, OLDEST_LAG, OLDEST_LEAD, oldest_expected, newest));
+    end
   endfunction
 
   function automatic string window_name(int id);
@@ -425,7 +481,7 @@
         fail($sformatf("%s skipped %0d words to %0d, lost count %0d, expected %0d", window_name(id), skip,
                        time_field, lost, lost_expected));
       age = step_diff(wp[b], time_field - 24'd1);
-      if (!win[id].far && age < SAFE_AGE && age <= written[b])
+      if (!win[id].far && !ancient(id) && age < SAFE_AGE && age <= written[b])
         fail($sformatf("%s skipped to %0d, but word %0d was still safe at age %0d", window_name(id),
                        time_field, time_field - 24'd1, age));
     end else if (lost != win[id].lost) begin
@@ -456,7 +512,11 @@
     win[id].segments++;
 
     // every window ends with one closing packet, a header alone at the span end
-    if (last) begin
+    if (last) log_packet(id, 0, final_flag);
+    if (last && allow_empty && !final_flag && time_field != win[id].stop) begin
+      win[id].header_only++;
+      empty_segments++;
+    end else if (last) begin
       win[id].header_only++;
       if (time_field != win[id].stop || !final_flag)
         fail($sformatf("header-only packet %h for %s is not a closing packet with the final flag at %0d", data,
@@ -518,12 +578,13 @@
         fail($sformatf("%s step %0d: expected %h, seen %h (octet %0d step %0d)",
                        window_name(pk_window), step, expected, data, dsc_ref_pkg::word_octet(data),
                        dsc_ref_pkg::word_step(data) - chan_offset));
-      if (step_diff(wp[pk_bank], step) < 1)
+      if (step_diff(wp[pk_bank], step) < 1 && !ancient(pk_window))
         fail($sformatf("%s step %0d read before it was written", window_name(pk_window), step));
     end
     if (pk_words == SEGMENT + 1)
       fail($sformatf("segment at %0d of bank %0d runs past %0d data words", pk_time, pk_bank, SEGMENT));
 
+    if (last) log_packet(pk_window, pk_words, 1'b0);
     pk_arrival[index % 16] = cycle;
     if (!last && index >= 14 && pk_window >= 0 && cycle - last_stall > QUIET_AFTER_STALL
         && cycle - pk_arrival[(index - 14) % 16] > 15)
@@ -573,6 +634,8 @@
     pk_open = 1'b0;
     tags_dirty = 1'b1;
     tag_mismatch = 0;
+    park_hold_until = -1;
+    oldest_trace.clear();
   endfunction
 
   // clock
@@ -683,10 +746,11 @@
         end
       end
 
-      if (tags_dirty) begin
+      if (tags_dirty || cycle == park_hold_until) begin
         oldest_expected = compute_oldest();
         tags_dirty = 1'b0;
       end
+      if (oldest_each_cycle) check_oldest_cycle();
       if (tag_oldest != oldest_expected && cycle - last_stall > QUIET_AFTER_STALL) begin
         tag_mismatch++;
         if (tag_mismatch == TAG_SETTLE)
@@ -826,6 +890,8 @@
     send_command(part_trigger_word(tag, dm, cont, 2'(slot), arrival), TRIGGER_GAP);
     trig_tag = int'(tag);
     trig_cycle = last_send;
+    park_hold_tag = tag;
+    park_hold_until = last_send + ENTRY_LATENCY + 4;
     if (!cont) begin
       newest = tag;
       next_tag = next_tag + 12'd1;
@@ -1655,6 +1721,226 @@
     check_quiet("guard start");
   endtask
 
+  // the first trigger after reset parks at each phase of the entry sweep, and tag_oldest is judged in every cycle
+  task automatic test_tags_cycle();
+    int ids [BANKS];
+    int open;
+    int waited;
+    int freed;
+
+    oldest_each_cycle = 1'b1;
+    for (int phase = 0; phase < N_PARK; phase++) begin
+      reset_partition(RESET_CYCLES);
+      fill(40);
+      clock(phase);
+      trigger_new(16'd0, chan_step + 24'd20);
+      for (int b = 0; b < BANKS; b++) ids[b] = trig_window[b];
+      if (trig_tag != 0) fail($sformatf("first trigger after reset sent with tag %0d", trig_tag));
+
+      // tag 0 is held from the command until its last entry is freed
+      waited = 0;
+      open = BANKS;
+      while (open > 0 && waited < 4000) begin
+        if (tag_oldest !== 12'd0)
+          fail($sformatf("phase %0d: tag_oldest %0d %0d cycles after the trigger, with tag 0 held", phase, tag_oldest,
+                         cycle - trig_cycle));
+        clock(1);
+        waited++;
+        open = 0;
+        for (int b = 0; b < BANKS; b++)
+          if (ids[b] >= 0 && win[ids[b]].open) open++;
+      end
+      if (open > 0) list_open("tag 0 never freed");
+      freed = cycle;
+
+      // then newest + 1 once the sweep has seen every entry free
+      clock(2 * N_PARK + 4);
+      for (int n = 0; n < 2 * N_PARK; n++) begin
+        if (tag_oldest !== 12'd1)
+          fail($sformatf("phase %0d: tag_oldest %0d %0d cycles after the last entry was freed, expected 1", phase,
+                         tag_oldest, cycle - freed));
+        clock(1);
+      end
+    end
+    $display("tags cycle: %0d cycles judged against the model", oldest_checks);
+    wait_all_done(4000);
+    check_quiet("tags cycle");
+  endtask
+
+  // a segment of bank 0 and, right behind it, the closing packet of a window lost whole in bank 1, parked in 16
+  // successive cycles
+  task automatic test_close_behind();
+    int          first [BANKS];
+    int          lost [BANKS];
+    int          sent_first;
+    int          end_offset;
+    int          segment_end;
+    int          position;
+    int          behind;
+    logic [23:0] arrival;
+
+    oldest_each_cycle = 1'b1;
+    end_offset = -1;
+    behind = 0;
+    for (int k = -1; k < 16; k++) begin
+      reset_partition(RESET_CYCLES);
+
+      // octet spans 60 steps apart, bank b from T + 60b
+      write_seeds(part, 24'h000000, 24'h078000, 24'h000000, 24'h000000);
+      set_margins(10, 0);
+      fill(100);
+      trigger_new(16'd1, chan_step - 24'd80);
+      for (int b = 0; b < BANKS; b++) first[b] = trig_window[b];
+      sent_first = trig_cycle;
+      log_window.delete();
+      log_words.delete();
+      log_cycle.delete();
+      log_final.delete();
+
+      // the first run finds where the 64-word segment of bank 0 ends
+      if (k < 0) begin
+        while (log_window.size() == 0 && cycle - sent_first < 2000) clock(1);
+        if (log_window.size() == 0 || log_window[0] != first[0] || log_words[0] != SEGMENT) begin
+          fail("no 64-word segment of bank 0 came first");
+          return;
+        end
+        end_offset = log_cycle[0] - sent_first;
+        $display("close behind: segment of bank 0 ends %0d cycles after its trigger", end_offset);
+        continue;
+      end
+
+      // bank 0 of the second trigger stays parked just short of 2^22 ahead, banks 1 to 3 are lost whole
+      while (cycle < sent_first + end_offset - 40 + k) clock(1);
+      arrival = chan_step + 24'(1 << 22) - 24'd20;
+      trigger_new(16'd1, arrival);
+      for (int b = 0; b < BANKS; b++) lost[b] = trig_window[b];
+      if (lost[1] < 0 || !win[lost[1]].far || win[lost[0]].far)
+        fail("reference: the second trigger is not lost whole in bank 1 alone");
+
+      while ((win[lost[1]].open || win[first[0]].open) && cycle - sent_first < 6000) clock(1);
+      if (win[lost[1]].open || win[first[0]].open) list_open("closing packet behind a segment");
+
+      // the packet right after the first segment of bank 0
+      position = -1;
+      foreach (log_window[i])
+        if (position < 0 && log_window[i] == first[0] && log_words[i] == SEGMENT) position = i;
+      if (position < 0 || position + 1 >= log_window.size()) begin
+        fail($sformatf("park cycle %0d: no 64-word segment of bank 0 with a packet behind it", k));
+      end else begin
+        segment_end = log_cycle[position];
+        if (log_window[position + 1] != lost[1] || log_words[position + 1] != 0 || !log_final[position + 1])
+          fail($sformatf("park cycle %0d: the packet behind the segment of %s is not the closing packet of %s", k,
+                         window_name(first[0]), window_name(lost[1])));
+        else if (log_cycle[position + 1] <= segment_end)
+          fail($sformatf("park cycle %0d: closing packet of %s in cycle %0d, before rd_last of bank 0 in cycle %0d",
+                         k, window_name(lost[1]), log_cycle[position + 1], segment_end));
+        else if (log_cycle[position + 1] - segment_end == 1)
+          behind++;
+      end
+      expect_window(lost[1], $sformatf("lost whole, parked in cycle %0d", k), 1, 0, -1, 1, -1);
+      expect_window(first[0], $sformatf("bank 0 segment, park cycle %0d", k), -1, 71, 0, 1, -1);
+    end
+    $display("close behind: closing packet in the cycle after rd_last of bank 0 in %0d of 16 park cycles", behind);
+    reset_partition(RESET_CYCLES);
+    clock(40);
+    check_quiet("close behind");
+  endtask
+
+  // a window 520 steps old in every bank, parked at each of the 16 cycles of a time step with the output free
+  task automatic test_empty_segment();
+    int          ids [BANKS];
+    int          ready;
+    int          later;
+    int          checks_before;
+    logic [23:0] base;
+
+    allow_empty = 1'b1;
+    oldest_each_cycle = 1'b1;
+    ready = 0;
+    later = 0;
+    fill(560);
+    set_margins(0, 119);
+    for (int phase = 0; phase < 16; phase++) begin
+      wait_all_done(4000);
+      while (chan_slot != (4 * part + phase) % 16) clock(1);
+      checks_before = issue_checks;
+      base = wp[0];
+      trigger_new(16'd0, base - 24'd520);
+      for (int b = 0; b < BANKS; b++) ids[b] = trig_window[b];
+      settle(4000);
+      wait_all_done(4000);
+      for (int b = 0; b < BANKS; b++) begin
+        expect_window(ids[b], $sformatf("520 steps old, parked at phase %0d", phase), -1, -1, -1, -1, -1);
+        if (win[ids[b]].words + win[ids[b]].lost != 120)
+          fail($sformatf("%s: %0d words sent and %0d lost, expected 120 in all", window_name(ids[b]),
+                         win[ids[b]].words, win[ids[b]].lost));
+      end
+      if (issue_checks == checks_before)
+        fail($sformatf("phase %0d: no segment header judged at its issue cycle", phase));
+      if (win[ids[0]].first_time == base - 24'd503) ready++;
+      else later++;
+    end
+    $display("empty segment: first word of bank 0 at step wp - 503 of the park in %0d phases, later in %0d, %0d empty segments",
+             ready, later, empty_segments);
+    if (ready == 0 || later == 0)
+      fail("the write to bank 0 never fell between the park and the first read on both sides");
+    wait_all_done(6000);
+    check_quiet("empty segment");
+  endtask
+
+  // an overrun window waits while the output is stalled for 2^23 + 1,000 time steps, past the wrap of its age
+  task automatic test_long_stall();
+    int          stalled [BANKS];
+    int          waiting [BANKS];
+    int          steps;
+    bit          open;
+    logic [23:0] base;
+
+    fill(520);
+
+    // K at the edges is (e - 12)^2 / 2, so that bank 1 holds the oldest span and bank 0 starts 800 steps later;
+    // the stalled segment then reaches the guard and ends long before the second window is skipped to its end
+    write_seeds(part, 24'h480000, 24'hF48000, 24'h010000, 24'h000000);
+    set_margins(0, 0);
+    align_banks();
+    drain_mode = DRAIN_OFF;
+    trigger_new(16'd100, wp[1] - 24'd463);
+    for (int b = 0; b < BANKS; b++) stalled[b] = trig_window[b];
+    while (!pk_open || pk_bank != 1) clock(1);
+    clock(200);
+
+    write_seeds(part, 24'h000000, 24'h000000, 24'h000000, 24'h000000);
+    set_margins(0, 499);
+    align_banks();
+    base = wp[0];
+    trigger_new(16'd0, base - 24'd600);
+    for (int b = 0; b < BANKS; b++) waiting[b] = trig_window[b];
+
+    // wait_steps takes less than half the step range at a time
+    steps = (1 << 23) + 1000;
+    void'($value$plusargs("stall_steps=%d", steps));
+    while (steps > 0) begin
+      wait_steps((steps > (1 << 22)) ? (1 << 22) : steps);
+      steps -= (1 << 22);
+    end
+    $display("long stall: credits return at cycle %0d, step %0d", cycle, chan_step);
+    drain_mode = DRAIN_FULL;
+    for (int waited = 0; waited < 60000; waited++) begin
+      open = win[stalled[1]].open;
+      for (int b = 0; b < BANKS; b++) open |= win[waiting[b]].open;
+      if (!open) break;
+      clock(1);
+    end
+    for (int b = 0; b < BANKS; b++)
+      expect_window(waiting[b], "overrun during the long stall", 1, 0, 500, 1, int'(base) - 100);
+    expect_window(stalled[1], "window of the stalled segment", -1, -1, -1, 1, -1);
+
+    // the long spans of banks 0, 2 and 3 may still be open after a shortened stall
+    reset_partition(RESET_CYCLES);
+    clock(40);
+    check_quiet("long stall");
+  endtask
+
   // random commands, stalls and channelizer gaps under the top's rules
   task automatic test_random();
     logic [23:0] arrival;
@@ -1764,6 +2050,11 @@
     word_before = 0;
     rate_on = 1'b0;
     oldest_expected = 12'd0;
+    oldest_each_cycle = 1'b0;
+    oldest_checks = 0;
+    allow_empty = 1'b0;
+    empty_segments = 0;
+    oldest_trace = new(512);
     reset_model();
 
     fork
@@ -1793,6 +2084,10 @@
       "reset": test_reset();
       "random": test_random();
       "guard_start": test_guard_start();
+      "tags_cycle": test_tags_cycle();
+      "close_behind": test_close_behind();
+      "empty_segment": test_empty_segment();
+      "long_stall": test_long_stall();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
 
