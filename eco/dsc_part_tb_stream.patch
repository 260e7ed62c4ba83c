--- a/tb/dsc_part_tb.sv
+++ b/tb/dsc_part_tb.sv
@@ -366,12 +366,17 @@
     tags_dirty = 1'b1;
   endfunction
 
-  function automatic int find_window(int b, logic [11:0] tag, bit cont, logic [23:0] time_field);
+  // a closing packet carries the span end, which is also the start of the next window of a chain
+  function automatic int find_window(int b, logic [11:0] tag, bit cont, logic [23:0] time_field, bit closing);
     int best;
     int best_skip;
     int skip;
     best = -1;
     best_skip = 0;
+    if (closing)
+      for (int i = 0; i < MAX_WINDOWS; i++)
+        if (win[i].open && win[i].bank == b && win[i].tag == tag && win[i].cont == cont && win[i].stop == time_field)
+          return i;
     for (int i = 0; i < MAX_WINDOWS; i++) begin
       if (win[i].open && win[i].bank == b && win[i].tag == tag && win[i].cont == cont) begin
         skip = step_diff(time_field, win[i].next);
@@ -452,9 +457,9 @@
       fail($sformatf("header %h names octet %0d, not one of partition %0d", data, octet, part));
       return;
     end
-    id = find_window(b, tag, cont, time_field);
+    id = find_window(b, tag, cont, time_field, final_flag && last);
     if (id < 0) begin
-      id = find_window(b, tag, !cont, time_field);
+      id = find_window(b, tag, !cont, time_field, final_flag && last);
       if (id >= 0)
         fail($sformatf("header %h has continuation flag %0d for %s", data, cont, window_name(id)));
     end
@@ -1993,6 +1998,172 @@
     check_quiet("closing order");
   endtask
 
+  // done stream figures, taken in every cycle while the stream runs. A process of the module takes them, since a
+  // fork inside the run's task keeps the simulator from inlining the bench, and its model then compiled for over
+  // half an hour
+  bit          stream_on;
+  int          stream_waiting;
+  int          stream_elapsed;
+  int          stream_words;
+  int          stream_closes;
+  int          stream_closes_before;
+  int          stream_last_close;
+  int          stream_gaps [9];
+  int          stream_triggers;
+  int          stream_fewest_held;
+  int          stream_segments_before;
+  logic [23:0] stream_next_seen;
+  int          stream_age_from;
+  int          stream_age_at;
+
+  initial begin : stream_monitor
+    logic [23:0] last_step;
+    logic [23:0] last_pointer;
+    int          gap;
+    int          held;
+
+    stream_on = 1'b0;
+    forever begin
+      wait (stream_on);
+      last_step = chan_step;
+      last_pointer = wp[0];
+      while (stream_on) begin
+        clock(1);
+        stream_elapsed += step_diff(chan_step, last_step);
+        last_step = chan_step;
+        stream_words += step_diff(wp[0], last_pointer);
+        last_pointer = wp[0];
+        if (finals[0] + finals[1] + finals[2] + finals[3] - stream_closes_before > stream_closes) begin
+          gap = cycle - stream_last_close;
+          if (stream_closes > 0) begin
+            stream_gaps[(gap > 8) ? 8 : gap]++;
+          end else begin
+            stream_segments_before = win[stream_waiting].segments;
+            stream_next_seen = win[stream_waiting].next;
+            stream_age_from = step_diff(wp[0], stream_next_seen);
+            stream_age_at = stream_words;
+            $display("done stream: first closing header in cycle %0d, %s waits at step %0d with %0d words sent, write pointer %0d",
+                     cycle, window_name(stream_waiting), stream_next_seen, win[stream_waiting].words, wp[0]);
+          end
+          stream_closes++;
+          stream_last_close = cycle;
+        end
+        held = open_count[0] + open_count[1] + open_count[2] + open_count[3] - (win[stream_waiting].open ? 1 : 0);
+        if (stream_triggers > 8 && held < stream_fewest_held) stream_fewest_held = held;
+        if (stream_closes > 0 && win[stream_waiting].next != stream_next_seen) begin
+          stream_next_seen = win[stream_waiting].next;
+          stream_age_from = step_diff(wp[0], win[stream_waiting].next);
+          stream_age_at = stream_words;
+        end
+      end
+    end
+  end
+
+  // a partly read window of bank 0 waits while a chain of continuations parks spans lost whole in every bank as
+  // fast as the parking credits come back, for 2^23 + 1,000 time steps
+  task automatic test_done_stream();
+    int          ids [BANKS];
+    int          waiting;
+    int          steps;
+    int          reported;
+    int          start_cycle;
+    int          age;
+    int          diff;
+    int          credit_waits_before;
+    logic [23:0] base;
+    logic [23:0] lead;
+    logic [23:0] arrival;
+
+    fill(520);
+
+    // K at the edges is (32 - e)^2 / 8, so with DM 1 bank 0 holds the youngest span, which runs 44 steps past
+    // the write pointer, while the spans of banks 1 to 3 are written whole and take one segment each
+    write_seeds(part, 24'h800000, 24'hF82000, 24'h004000, 24'h000000);
+    set_margins(0, 15);
+    align_banks();
+    base = wp[0];
+    trigger_new(16'd1, base - 24'd100);
+    for (int b = 0; b < BANKS; b++) ids[b] = trig_window[b];
+    waiting = ids[0];
+    for (int waited = 0; waited < 20000; waited++) begin
+      if (!win[ids[1]].open && !win[ids[2]].open && !win[ids[3]].open) break;
+      clock(1);
+    end
+    for (int b = 1; b < BANKS; b++)
+      expect_window(ids[b], "written whole before the stream", -1, int'(win[ids[b]].stop - win[ids[b]].start), 0, 1,
+                    -1);
+    if (!win[waiting].started || win[waiting].next == win[waiting].stop)
+      fail($sformatf("reference: %s is not partly read when the stream starts", window_name(waiting)));
+
+    // the chain runs 3 * 2^21 steps ahead, in the middle of the range taken as lost whole. Every continuation
+    // extends it by 1 to M steps, as the top merges it, and parks a span of that length in every bank. New tags
+    // would stop at the tag rule after about 4,030 triggers, because the waiting window holds the oldest tag
+    lead = 24'(3 << 21);
+    arrival = wp[0] + lead;
+    trigger_new(16'd0, arrival);
+
+    steps = (1 << 23) + 1000;
+    void'($value$plusargs("stream_steps=%d", steps));
+    reported = 0;
+    stream_waiting = waiting;
+    stream_elapsed = 0;
+    stream_words = 0;
+    stream_triggers = 1;
+    stream_closes = 0;
+    stream_closes_before = finals[0] + finals[1] + finals[2] + finals[3];
+    stream_last_close = cycle;
+    foreach (stream_gaps[k]) stream_gaps[k] = 0;
+    stream_fewest_held = N_PARK;
+    stream_age_at = 0;
+    start_cycle = cycle;
+    credit_waits_before = credit_waits;
+    stream_on = 1'b1;
+
+    while (stream_elapsed < steps) begin
+      diff = step_diff(wp[0] + lead, arrival);
+      if (diff < 1) diff = 1;
+      if (diff > margin_pre + margin_post) diff = margin_pre + margin_post;
+      arrival = arrival + 24'(diff);
+      trigger_cont(16'd0, arrival, 0);
+      stream_triggers++;
+      if (stream_elapsed - reported >= (1 << 20)) begin
+        reported = stream_elapsed;
+        $display("done stream: step %0d, %0d triggers, %0d closing headers, %0d more than 4 cycles apart, waiting window %0d segments",
+                 stream_elapsed, stream_triggers, stream_closes,
+                 stream_closes - 1 - stream_gaps[4] - stream_gaps[3] - stream_gaps[2] - stream_gaps[1] - stream_gaps[0],
+                 win[waiting].segments - stream_segments_before);
+      end
+    end
+    stream_on = 1'b0;
+    clock(1);
+
+    age = stream_age_from + stream_words - stream_age_at;
+    $display("done stream: %0d steps in %0d cycles, %0d triggers, %0d done entries parked, %0d closing headers",
+             stream_elapsed, cycle - start_cycle, stream_triggers, 4 * stream_triggers, stream_closes);
+    $display("done stream: %0.3f done entries parked and %0.3f closing headers sent per time step",
+             4.0 * stream_triggers / stream_elapsed, 1.0 * stream_closes / stream_elapsed);
+    $display("done stream: closing headers 1 to 8 and more cycles apart: %0d %0d %0d %0d %0d %0d %0d %0d",
+             stream_gaps[1], stream_gaps[2], stream_gaps[3], stream_gaps[4], stream_gaps[5], stream_gaps[6],
+             stream_gaps[7], stream_gaps[8]);
+    $display("done stream: fewest chain windows open after the first eight triggers %0d, %0d cycles waited for command credits",
+             stream_fewest_held, credit_waits - credit_waits_before);
+    $display("done stream: waiting window started %0d segments during the stream, age %0d steps at the stop (%0d as a 24-bit difference)",
+             win[waiting].segments - stream_segments_before, age, step_diff(wp[0], win[waiting].next));
+
+    // the waiting window must close with every unsent step counted lost
+    for (int waited = 0; waited < 60000; waited++) begin
+      if (!win[waiting].open) break;
+      clock(1);
+    end
+    expect_window(waiting, "waiting through the done stream", -1, -1,
+                  int'(win[waiting].stop - win[waiting].start) - win[waiting].words, 1, -1);
+    if (!win[waiting].open)
+      $display("done stream: %s closed in cycle %0d with %0d words sent and %0d lost", window_name(waiting),
+               win[waiting].done, win[waiting].words, win[waiting].lost);
+    wait_all_done(20000);
+    check_quiet("done stream");
+  endtask
+
   // random commands, stalls and channelizer gaps under the top's rules
   task automatic test_random();
     logic [23:0] arrival;
@@ -2141,6 +2312,7 @@
       "empty_segment": test_empty_segment();
       "long_stall": test_long_stall();
       "closing_order": test_closing_order();
+      "done_stream": test_done_stream();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
 
