--- a/rtl/part/dsc_bank_grant.v
+++ b/rtl/part/dsc_bank_grant.v
@@ -4,6 +4,7 @@
   input  wire                    clk,
   input  wire                    rst_n,
   input  wire [23:0]             write_ptr,
+  input  wire                    room,
   input  wire [ENTRIES-1:0]      valid,
   input  wire [ENTRIES-1:0]      busy,
   input  wire [ENTRIES-1:0]      flush,
@@ -36,8 +37,9 @@
 
       assign ahead = next_flat[24*i +: 24] - write_ptr;
       assign ready = ahead[23];
-      assign candidate[i] = valid[i] & ~busy[i] & (flush[i] | ready);
-      assign urgent[i] = valid[i] & ~busy[i] & flush[i];
+      // a finished window waits out a full output buffer, so that it does not hold off the overrun skips
+      assign candidate[i] = valid[i] & ~busy[i] & (flush[i] ? room : ready);
+      assign urgent[i] = valid[i] & ~busy[i] & flush[i] & room;
 
       // order holds, for i < j, whether entry i is at least as old as entry j
       for (j = 0; j < ENTRIES; j = j + 1) begin : g_pair
--- a/rtl/part/dsc_park_store.v
+++ b/rtl/part/dsc_park_store.v
@@ -5,6 +5,7 @@
   input  wire                  rst_n,
   input  wire                  test_mode,
   input  wire [95:0]           write_ptr_flat,
+  input  wire                  room,
   input  wire                  span_valid,
   input  wire [1:0]            span_bank,
   input  wire [11:0]           span_tag,
@@ -248,6 +249,7 @@
         .clk          (clk),
         .rst_n        (rst_n),
         .write_ptr    (write_ptr_flat[24*b +: 24]),
+        .room         (room),
         .valid        (valid[ENTRIES*b +: ENTRIES]),
         .busy         (busy[ENTRIES*b +: ENTRIES]),
         .flush        (flush[ENTRIES*b +: ENTRIES]),
--- a/rtl/part/dsc_part.v
+++ b/rtl/part/dsc_part.v
@@ -202,6 +202,7 @@
   wire [3:0]           grant_flush;
   wire [4*ENTRIES-1:0] grant_onehot;
   wire [95:0]          grant_next;
+  wire                 room_one;
 
   dsc_park_store #(
     .ENTRIES (ENTRIES)
@@ -210,6 +211,7 @@
     .rst_n          (reset_n),
     .test_mode      (test_mode),
     .write_ptr_flat (write_ptr_flat),
+    .room           (room_one),
     .span_valid     (span_valid),
     .span_bank      (span_bank),
     .span_tag       (span_tag),
@@ -246,7 +248,6 @@
   );
 
   // sequencer and output buffer
-  wire        room_one;
   wire        room_two;
   wire        header_alloc;
   wire [63:0] header_word;
