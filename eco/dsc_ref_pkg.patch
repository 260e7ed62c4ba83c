--- a/tb/dsc_ref_pkg.sv
+++ b/tb/dsc_ref_pkg.sv
@@ -895,4 +895,44 @@
     endfunction
   endclass
 
+  // tag_oldest cycle by cycle: the exact value from the held tags, and the window in which the port may show it
+  class dsc_oldest_trace;
+    int depth;
+    bit [11:0] exact [];
+    int stamp [];
+
+    function new(int depth);
+      this.depth = depth;
+      exact = new[depth];
+      stamp = new[depth];
+      foreach (stamp[i])
+        stamp[i] = -1;
+    endfunction
+
+    function void clear();
+      foreach (stamp[i])
+        stamp[i] = -1;
+    endfunction
+
+    function void record(int cycle, bit [11:0] value);
+      exact[cycle % depth] = value;
+      stamp[cycle % depth] = cycle;
+    endfunction
+
+    // the sweep over the entries lets the port trail the exact value by lag cycles, and a freed entry reaches the
+    // port up to lead cycles before its closing header leaves
+    function bit allowed(int cycle, bit [11:0] seen, int lag, int lead);
+      int known;
+      known = 0;
+      for (int c = cycle - lag; c <= cycle + lead; c++) begin
+        if (c < 0 || stamp[c % depth] != c)
+          continue;
+        known++;
+        if (exact[c % depth] == seen)
+          return 1'b1;
+      end
+      return known == 0;
+    endfunction
+  endclass
+
 endpackage
