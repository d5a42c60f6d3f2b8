--- a/rtl/hpf_hotness.sv
+++ b/rtl/hpf_hotness.sv
@@ -378,7 +378,11 @@
   end
 
   assign new_count = (|update_hit) ? ((hit_count == 8'hff) ? hit_count : hit_count + 8'd1) : 8'd1;
-  assign promote   = new_count >= threshold;
+
+  // A threshold of zero turns hot offers off (release 1.3). The gate is on
+  // promote, so the offer, the refusal and the count write-back all see it,
+  // and a miss at zero is neither offered nor refused and keeps its count.
+  assign promote   = (new_count >= threshold) & (threshold != 8'd0);
 
   // A refused page is left one short of the threshold, so that its next
   // lookup offers it again
