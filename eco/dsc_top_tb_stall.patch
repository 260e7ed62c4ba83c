--- a/tb/dsc_ref_pkg.sv
+++ b/tb/dsc_ref_pkg.sv
@@ -10,6 +10,7 @@
   localparam int LOST_LIMIT = 65535;
   localparam int MARGIN_RESET = 16;
   localparam int HISTORY_DEPTH = 4;
+  localparam int GUARD_AGE = 512 - GUARD;
 
   // trigger stream types
   localparam bit [3:0] TYPE_TRIGGER = 4'd1;
@@ -546,6 +547,10 @@
     bit sent_steps [bit [55:0]];
     int sent_count [bit [31:0]];
     bit [15:0] tag_round [bit [11:0]];
+    int closings;
+    int order_serial;
+    int order_closed [16];
+    bit order_behind [16];
 
     function new();
       serial = 0;
@@ -553,6 +558,8 @@
       packets = 0;
       data_words = 0;
       lost_windows = 0;
+      closings = 0;
+      order_serial = -1;
       for (int o = 0; o < 16; o++)
         live[o] = 0;
     endfunction
@@ -857,6 +864,9 @@
         window.done = 1'b1;
         live[window.octet]--;
         completed++;
+        closings++;
+        if (window.serial == order_serial)
+          order_closed[window.octet] = closings;
         if (window.lost != 0)
           lost_windows++;
         if (message == "" && !window.relaxed && (window.lost < window.lost_low || window.lost > window.lost_high))
@@ -868,6 +878,44 @@
       return message;
     endfunction
 
+    // closing order of the windows of the last accepted trigger
+    function void watch_order();
+      order_serial = serial - 1;
+      for (int o = 0; o < 16; o++) begin
+        order_closed[o] = 0;
+        order_behind[o] = 1'b0;
+      end
+    endfunction
+
+    // a waiting entry is skipped whenever it is picked, also while the output is stalled, so a window whose span
+    // end has been behind the guard for slack steps of a stall is a done entry when the output runs again
+    function void stall_ends(step_t now, int slack);
+      foreach (windows[i])
+        if (windows[i].serial == order_serial && !windows[i].done)
+          order_behind[windows[i].octet] = step_diff(now, windows[i].span.stop) >= GUARD_AGE + slack;
+    endfunction
+
+    // done entries of two banks are granted lower bank first, so they close in bank order within a partition
+    function string check_order(output int judged);
+      int first;
+      int second;
+      judged = 0;
+      for (int o = 0; o < 16; o++)
+        for (int later = o + 1; later < 4 * (o / 4 + 1); later++) begin
+          if (!order_behind[o] || !order_behind[later])
+            continue;
+          first = order_closed[o];
+          second = order_closed[later];
+          if (first == 0 || second == 0)
+            return $sformatf("the window of octet %0d or %0d never closed", o, later);
+          if (second < first)
+            return $sformatf("octet %0d closed as closing packet %0d, before octet %0d as closing packet %0d, though both were done entries when the output ran again",
+                             later, second, o, first);
+          judged++;
+        end
+      return "";
+    endfunction
+
     // the words are read when the drain takes the packet, so commands accepted after the request may count, and
     // low and high bound the overruns and lost words by the headers that went ahead of the packet
     function string check_status(bit [63:0] data [$], status_t requested, status_t arrived, status_t low_loss,
--- a/tb/dsc_top_tb.sv
+++ b/tb/dsc_top_tb.sv
@@ -14,6 +14,8 @@
   localparam int ERROR_LIMIT = 20;
   localparam int ENTRIES_PER_BANK = N_PARK / 4;
   localparam int CREDIT_RETURN_CYCLES = 40;
+  localparam int STALL_STEPS = 2000;
+  localparam int STALL_SLACK = 1000;
   localparam real DELAY_SCALE = 4148.808 * 0.01 / 160.0e-9;
 
   localparam int READY_HIGH = 0;
@@ -1474,6 +1476,9 @@
 
   task automatic run_overrun();
     step_t now;
+    seed_set_t descending;
+    string message;
+    int judged;
     lossless = 1'b0;
     start_up();
     send_margins(40, 40);
@@ -1507,6 +1512,42 @@
     send_trigger(16'd20, epoch_now() + (24'd1 << 22) + 24'd50000, -1, LOST_LIMIT, LOST_LIMIT);
     send_status();
     wait_drain(5000);
+
+    // long spans in every octet fill the staging FIFO and the partitions' output buffers behind a stalled output
+    ready_mode = READY_LOW;
+    send_margins(0, 300);
+    send_trigger(16'd30, epoch_now() - 24'd320);
+    wait_commands();
+    wait_steps(100);
+
+    // K at the edges is (32 - e)^2 / 8, so with DM 1 each partition holds its oldest span in bank 3 and its
+    // youngest in bank 0. All four pass the guard during the stall and are skipped to their ends, and the done
+    // entries then close in bank order, the reverse of their age order.
+    descending[0] = 24'h800000;
+    descending[1] = 24'hf82000;
+    descending[2] = 24'h004000;
+    descending[3] = '0;
+    for (int p = 0; p < 4; p++)
+      send_seeds(p, descending);
+    send_margins(0, 0);
+    send_trigger(16'd1, epoch_now() - 24'd300);
+    wait_commands();
+    board.watch_order();
+    wait_steps(STALL_STEPS);
+    board.stall_ends(block_now(), STALL_SLACK);
+    ready_mode = READY_HIGH;
+    send_status();
+    wait_drain(30000);
+    message = board.check_order(judged);
+    if (message != "")
+      fail(message);
+    else if (judged == 0)
+      fail("bench: no pair of windows in one partition was behind the guard when the stall ended");
+    $display("closing order after a stall of %0d steps: %0d pairs of banks judged", STALL_STEPS, judged);
+    for (int p = 0; p < 4; p++)
+      $display("partition %0d: banks 0 to 3 closed as closing packets %0d, %0d, %0d and %0d", p,
+               board.order_closed[4 * p], board.order_closed[4 * p + 1], board.order_closed[4 * p + 2],
+               board.order_closed[4 * p + 3]);
   endtask
 
   // triggers of one DM at a chain's ends, each expected with its tag, slot and span in every octet
