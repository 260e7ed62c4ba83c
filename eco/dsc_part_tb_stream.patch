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
@@ -1993,6 +1998,163 @@
     check_quiet("closing order");
   endtask
 
+  // a partly read window of bank 0 waits while a chain of continuations parks spans lost whole in every bank as
+  // fast as the parking credits come back, for 2^23 + 1,000 time steps
+  task automatic test_done_stream();
+    int          ids [BANKS];
+    int          waiting;
+    int          steps;
+    int          elapsed;
+    int          bank_words;
+    int          reported;
+    int          triggers;
+    int          closes;
+    int          closes_before;
+    int          last_close;
+    int          gap;
+    int          gaps [9];
+    int          held;
+    int          fewest_held;
+    int          segments_before;
+    int          start_cycle;
+    logic [23:0] next_seen;
+    int          age_from;
+    int          age_at;
+    int          age;
+    int          diff;
+    int          credit_waits_before;
+    bit          streaming;
+    logic [23:0] base;
+    logic [23:0] lead;
+    logic [23:0] arrival;
+    logic [23:0] last_step;
+    logic [23:0] last_pointer;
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
+    elapsed = 0;
+    bank_words = 0;
+    reported = 0;
+    triggers = 1;
+    closes = 0;
+    closes_before = finals[0] + finals[1] + finals[2] + finals[3];
+    last_close = cycle;
+    foreach (gaps[k]) gaps[k] = 0;
+    fewest_held = N_PARK;
+    start_cycle = cycle;
+    age_at = 0;
+    credit_waits_before = credit_waits;
+    streaming = 1'b1;
+
+    // closing headers, done entries held and the age of the waiting window, cycle by cycle from the first
+    // closing header on
+    fork
+      begin
+        last_step = chan_step;
+        last_pointer = wp[0];
+        while (streaming) begin
+          clock(1);
+          elapsed += step_diff(chan_step, last_step);
+          last_step = chan_step;
+          bank_words += step_diff(wp[0], last_pointer);
+          last_pointer = wp[0];
+          if (finals[0] + finals[1] + finals[2] + finals[3] - closes_before > closes) begin
+            gap = cycle - last_close;
+            if (closes > 0) begin
+              gaps[(gap > 8) ? 8 : gap]++;
+            end else begin
+              segments_before = win[waiting].segments;
+              next_seen = win[waiting].next;
+              age_from = step_diff(wp[0], next_seen);
+              age_at = bank_words;
+              $display("done stream: first closing header in cycle %0d, %s waits at step %0d with %0d words sent, write pointer %0d",
+                       cycle, window_name(waiting), next_seen, win[waiting].words, wp[0]);
+            end
+            closes++;
+            last_close = cycle;
+          end
+          held = open_count[0] + open_count[1] + open_count[2] + open_count[3] - (win[waiting].open ? 1 : 0);
+          if (triggers > 8 && held < fewest_held) fewest_held = held;
+          if (closes > 0 && win[waiting].next != next_seen) begin
+            next_seen = win[waiting].next;
+            age_from = step_diff(wp[0], win[waiting].next);
+            age_at = bank_words;
+          end
+        end
+      end
+    join_none
+
+    while (elapsed < steps) begin
+      diff = step_diff(wp[0] + lead, arrival);
+      if (diff < 1) diff = 1;
+      if (diff > margin_pre + margin_post) diff = margin_pre + margin_post;
+      arrival = arrival + 24'(diff);
+      trigger_cont(16'd0, arrival, 0);
+      triggers++;
+      if (elapsed - reported >= (1 << 20)) begin
+        reported = elapsed;
+        $display("done stream: step %0d, %0d triggers, %0d closing headers, %0d more than 4 cycles apart, waiting window %0d segments",
+                 elapsed, triggers, closes, closes - 1 - gaps[4] - gaps[3] - gaps[2] - gaps[1] - gaps[0],
+                 win[waiting].segments - segments_before);
+      end
+    end
+    streaming = 1'b0;
+    clock(1);
+
+    age = age_from + bank_words - age_at;
+    $display("done stream: %0d steps in %0d cycles, %0d triggers, %0d done entries parked, %0d closing headers",
+             elapsed, cycle - start_cycle, triggers, 4 * triggers, closes);
+    $display("done stream: %0.3f done entries parked and %0.3f closing headers sent per time step", 4.0 * triggers / elapsed,
+             1.0 * closes / elapsed);
+    $display("done stream: closing headers 1 to 8 and more cycles apart: %0d %0d %0d %0d %0d %0d %0d %0d",
+             gaps[1], gaps[2], gaps[3], gaps[4], gaps[5], gaps[6], gaps[7], gaps[8]);
+    $display("done stream: fewest chain windows open after the first eight triggers %0d, %0d cycles waited for command credits",
+             fewest_held, credit_waits - credit_waits_before);
+    $display("done stream: waiting window started %0d segments during the stream, age %0d steps at the stop (%0d as a 24-bit difference)",
+             win[waiting].segments - segments_before, age, step_diff(wp[0], win[waiting].next));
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
@@ -2141,6 +2303,7 @@
       "empty_segment": test_empty_segment();
       "long_stall": test_long_stall();
       "closing_order": test_closing_order();
+      "done_stream": test_done_stream();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
 
