--- a/tb/dsc_part_tb.sv
+++ b/tb/dsc_part_tb.sv
@@ -1941,6 +1941,58 @@
     check_quiet("long stall");
   endtask
 
+  // windows overrun to their ends during an output stall become done entries, which close in bank order
+  task automatic test_closing_order();
+    int          ids [BANKS];
+    bit          open;
+    logic [23:0] base;
+
+    fill(520);
+
+    // a window of bank 1 takes the read credits and fills the output buffer
+    write_seeds(part, 24'h480000, 24'hF48000, 24'h010000, 24'h000000);
+    set_margins(0, 0);
+    align_banks();
+    drain_mode = DRAIN_OFF;
+    trigger_new(16'd100, wp[1] - 24'd463);
+    while (!pk_open || pk_bank != 1) clock(1);
+    clock(200);
+
+    // once that segment has ended at the guard, no segment is open until credits return
+    wait_steps(100);
+
+    // K at the edges is (32 - e)^2 / 8, so with DM 1 the youngest span lies in bank 0 and the oldest in bank 3; the
+    // spans of banks 1 to 3 have passed the guard when they are parked, and that of bank 0 does 33 steps later
+    write_seeds(part, 24'h800000, 24'hF82000, 24'h004000, 24'h000000);
+    align_banks();
+    base = wp[0];
+    trigger_new(16'd1, base - 24'd600);
+    for (int b = 0; b < BANKS; b++) ids[b] = trig_window[b];
+    wait_steps(2000);
+    drain_mode = DRAIN_FULL;
+    for (int waited = 0; waited < 20000; waited++) begin
+      open = 1'b0;
+      for (int b = 0; b < BANKS; b++) open |= win[ids[b]].open;
+      if (!open) break;
+      clock(1);
+    end
+
+    for (int b = 0; b < BANKS; b++)
+      expect_window(ids[b], "overrun to its end during the stall", 1, 0, int'(win[ids[b]].stop - win[ids[b]].start),
+                    1, int'(win[ids[b]].stop));
+    for (int b = 1; b < BANKS; b++)
+      if (!win[ids[b]].open && !win[ids[b - 1]].open && win[ids[b]].done <= win[ids[b - 1]].done)
+        fail($sformatf("%s closed in cycle %0d, not after %s in cycle %0d", window_name(ids[b]), win[ids[b]].done,
+                       window_name(ids[b - 1]), win[ids[b - 1]].done));
+    $display("closing order: banks 0 to 3 closed in cycles %0d, %0d, %0d and %0d", win[ids[0]].done,
+             win[ids[1]].done, win[ids[2]].done, win[ids[3]].done);
+
+    // the long spans of the first trigger are still open
+    reset_partition(RESET_CYCLES);
+    clock(40);
+    check_quiet("closing order");
+  endtask
+
   // random commands, stalls and channelizer gaps under the top's rules
   task automatic test_random();
     logic [23:0] arrival;
@@ -2088,6 +2140,7 @@
       "close_behind": test_close_behind();
       "empty_segment": test_empty_segment();
       "long_stall": test_long_stall();
+      "closing_order": test_closing_order();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
 
