--- a/tb/hpf_ref_pkg.sv
+++ b/tb/hpf_ref_pkg.sv
@@ -151,6 +151,11 @@
     function int guard();          return int'(value[REG_GUARD][11:0]);        endfunction
     function int mark_limit();     return int'(value[REG_MARK_LIMIT][7:0]);    endfunction
 
+    // THRESHOLD of zero turns hot offers off
+    function bit hot_offered(int count);
+      return threshold() != 0 && count >= threshold();
+    endfunction
+
     // SUCC_THRESHOLD of zero turns successor offers off
     function bit successor_offered(int confidence);
       return succ_threshold() != 0 && confidence >= succ_threshold();
@@ -450,12 +455,13 @@
       threshold = t;
     endfunction
 
-    // Returns 1 when the miss offers its page
+    // Returns 1 when the miss offers its page. At threshold zero nothing is
+    // offered or refused, and the count is kept as counted.
     function bit miss(page_t page);
       int unsigned value = count.exists(page) ? count[page] : 0;
       if (value < COUNT_MAXIMUM) value++;
       count[page] = value;
-      return value >= threshold;
+      return threshold != 0 && value >= threshold;
     endfunction
 
     function void refused(page_t page);
