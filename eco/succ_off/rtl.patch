--- a/rtl/hpf_successor.sv
+++ b/rtl/hpf_successor.sv
@@ -237,10 +237,13 @@
 
   // A hot offer comes OFFER_LATENCY cycles after its page's handshake, while
   // the held entry is still that page's. The next lookup replaces it one
-  // cycle later at the earliest.
+  // cycle later at the earliest. A threshold of zero turns successor offers
+  // off (release 1.1); a confidence is never below one, so the values 0 and
+  // 1 acted alike before.
   assign offer_ready = held_entry.valid &
                        (held_entry.tag == held_tag) &
                        (held_entry.confidence >= succ_threshold) &
+                       (succ_threshold != 4'd0) &
                        (held_entry.next_page != held_page);
 
   always_ff @(posedge gated_clk) begin
