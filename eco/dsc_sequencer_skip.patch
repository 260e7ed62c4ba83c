--- a/rtl/part/dsc_sequencer.v
+++ b/rtl/part/dsc_sequencer.v
@@ -280,8 +280,8 @@
   assign start_room = start_silent | (sa_done & room_one) | (start_reads & ~write_claim[sa_bank] & ~first_guard & room_two);
   assign start = sa_valid & ~seg_active & ~closing & start_room;
 
-  // an overrun entry that waits behind an open segment is skipped all the same
-  assign skip_only = sa_valid & sa_over & (seg_active | closing) & ~seg_done & ~close & ~close_now;
+  // an overrun entry that cannot start, behind an open segment or for want of buffer room, is skipped all the same
+  assign skip_only = sa_valid & sa_over & ~start & ~seg_done & ~close & ~close_now;
 
   assign activate = start | skip_only;
 
