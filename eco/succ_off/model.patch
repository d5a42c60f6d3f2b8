--- a/tb/hpf_ref_pkg.sv
+++ b/tb/hpf_ref_pkg.sv
@@ -21,6 +21,7 @@
   localparam int TAG_TIMEOUT    = 4096;
   localparam int EPOCH_MINIMUM  = 256;
   localparam int COUNT_MAXIMUM  = 255;
+  localparam int CONFIDENCE_MAXIMUM = 15;
 
   typedef bit [33:0]  line_addr_t;
   typedef bit [27:0]  page_t;
@@ -150,6 +151,11 @@
     function int guard();          return int'(value[REG_GUARD][11:0]);        endfunction
     function int mark_limit();     return int'(value[REG_MARK_LIMIT][7:0]);    endfunction
 
+    // SUCC_THRESHOLD of zero turns successor offers off
+    function bit successor_offered(int confidence);
+      return succ_threshold() != 0 && confidence >= succ_threshold();
+    endfunction
+
     static function string name(bit [11:0] offset);
       case (offset)
         REG_CTRL:           return "CTRL";
