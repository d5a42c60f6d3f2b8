--- a/tb/samoa_hpf_tb.sv
+++ b/tb/samoa_hpf_tb.sv
@@ -370,6 +370,22 @@
   int         miss_ready_wait;
   int         intake_checks;
 
+  // Accepted misses per page, with the edge of the miss before each page's first
+  int         miss_total [page_t];
+  longint     miss_last_ps [page_t];
+  longint     miss_before_first_ps [page_t];
+  longint     miss_previous_ps = -1;
+
+  function automatic void count_miss(page_t page);
+    if (!miss_total.exists(page)) begin
+      miss_total[page]           = 0;
+      miss_before_first_ps[page] = miss_previous_ps;
+    end
+    miss_total[page]++;
+    miss_last_ps[page] = mclk_rise_ps;
+    miss_previous_ps   = mclk_rise_ps;
+  endfunction
+
   function automatic page_t fresh_page();
     fresh_counter++;
     return fresh_base + page_t'(fresh_counter * 5);
@@ -419,6 +435,7 @@
     if (accepted) begin
       stat_misses++;
       activity_mclk++;
+      count_miss(page_of(miss_addr));
     end
 
     // miss_ready rises once the tables are clear after mrst_n
@@ -2301,6 +2318,152 @@
     check_statistics();
   endtask
 
+  // --------------------------------------------------------------------------
+  // Successor offers switched off
+  // --------------------------------------------------------------------------
+
+  // Confidence rises with each repeat, so seven rounds before the offer give at least seven
+  localparam int PAIR_ROUNDS     = 8;
+  localparam int PAIR_CONFIDENCE = PAIR_ROUNDS - 1;
+
+  typedef struct {
+    page_t hot;
+    page_t successor;
+  } successor_pair_t;
+
+  // Rounds of filler, hot, hot, successor at THRESHOLD 16. The hot page is
+  // offered on its last miss, after seven rounds in which the successor followed
+  // it, and the successor follows that miss too, so the offer sees it whatever
+  // the pipeline. The successor stays at eight misses and the filler at one, so
+  // neither can be offered hot. A filler stands before every hot miss, so the
+  // hot page is never the successor of a hot page.
+  function automatic successor_pair_t push_pair();
+    successor_pair_t pair;
+    pair.hot       = fresh_page();
+    pair.successor = fresh_page();
+    for (int round = 0; round < PAIR_ROUNDS; round++) begin
+      push_misses(fresh_page(), 1);
+      push_misses(pair.hot, 2);
+      push_misses(pair.successor, 1);
+    end
+    return pair;
+  endfunction
+
+  // Watch for pages that only a successor offer can request while the copy on
+  // mclk has SUCC_THRESHOLD zero. A page is judged only when the miss before its
+  // first miss came after the zero write ended, because a hot offer still in the
+  // pipeline during the write may name it.
+  bit     successor_watch_on;
+  longint successor_watch_from_ps;
+
+  always @(negedge mclk) begin : successor_watch
+    page_t page;
+    if (successor_watch_on && !mrst_at_rise && nt_req_valid === 1'b1) begin
+      page = nt_req_page;
+      if (!regs_mclk.successor_offered(CONFIDENCE_MAXIMUM) && miss_total.exists(page) &&
+          miss_total[page] < regs_mclk.threshold() && miss_before_first_ps[page] > successor_watch_from_ps)
+        fail($sformatf("grant request for page %07h with %0d misses at THRESHOLD %0d: successor offered while SUCC_THRESHOLD was zero",
+                       page, miss_total[page], regs_mclk.threshold()));
+    end
+  end
+
+  // A pair is judged under the configuration in force at its hot offer. A hot
+  // page requested before the write started was offered under the old value,
+  // and one whose last miss came after the write ended under the new. Any other
+  // hot offer may have met the write in flight, where either outcome is allowed,
+  // so its pair is left unchecked.
+  task automatic judge_pairs(successor_pair_t pairs [$], register_model prior, longint start_ps,
+                             longint end_ps, string what);
+    int decided_before, decided_after, unchecked;
+
+    foreach (pairs[k]) expect_state(pairs[k].hot, PAGE_COMPLETED, 6000, what);
+    wait_mclk(600);
+
+    foreach (pairs[k]) begin
+      page_t         hot       = pairs[k].hot;
+      page_t         successor = pairs[k].successor;
+      register_model rule;
+      bit            offered;
+
+      if (!pages.exists(hot) || pages[hot].state == PAGE_IDLE) continue;
+      if (pages[hot].request_ps < start_ps) begin
+        rule = prior;
+        decided_before++;
+      end else if (miss_last_ps[hot] > end_ps) begin
+        rule = regs_mclk;
+        decided_after++;
+      end else begin
+        unchecked++;
+        continue;
+      end
+
+      offered = pages.exists(successor) && pages[successor].state != PAGE_IDLE;
+      if (offered && !rule.successor_offered(PAIR_CONFIDENCE)) begin
+        if (rule.succ_threshold() == 0)
+          fail($sformatf("%s: successor %07h of %07h offered while SUCC_THRESHOLD was zero", what, successor, hot));
+        else
+          fail($sformatf("%s: successor %07h of %07h offered at SUCC_THRESHOLD %0d", what, successor, hot,
+                         rule.succ_threshold()));
+      end
+      if (!offered && rule.successor_offered(PAIR_CONFIDENCE))
+        fail($sformatf("%s: successor %07h of %07h not offered at SUCC_THRESHOLD %0d", what, successor, hot,
+                       rule.succ_threshold()));
+      if (offered) expect_state(successor, PAGE_COMPLETED, 4000, what);
+    end
+
+    note($sformatf("%s: %0d pairs decided before the write, %0d after, %0d left unchecked (write ended at %0.3f ns)",
+                   what, decided_before, decided_after, unchecked, real'(end_ps) / 1000.0));
+    if (start_ps >= 0 && decided_before == 0) fail($sformatf("%s: no pair decided before the write", what));
+    if (decided_after == 0) fail($sformatf("%s: no pair decided after the write", what));
+  endtask
+
+  task automatic run_succ_off();
+    successor_pair_t pairs [$];
+    register_model   prior = new();
+    longint          start_ps, end_ps;
+    bit [31:0]       promoted_before, promoted_after;
+    bit              error;
+
+    configure(1, 16, 16, 64, 3, 32'hFFFF);
+    host_percent          = 30;
+    host_inflight_percent = 3;
+
+    // Zero written while pairs stream in
+    for (int k = 0; k < 6; k++) pairs.push_back(push_pair());
+    expect_request(pairs[1].hot, 2000, "second hot page before the zero write");
+    prior.copy_from(regs_mclk);
+    start_ps = now_ps();
+    reg_write(REG_SUCC_THRESHOLD, 0);
+    end_ps = now_ps();
+    successor_watch_from_ps = end_ps;
+    successor_watch_on      = 1'b1;
+    judge_pairs(pairs, prior, start_ps, end_ps, "zero written in traffic");
+
+    // Pairs wholly after the write, where only the hot pages are queued
+    reg_read(REG_PROMOTED, promoted_before, error);
+    pairs.delete();
+    for (int k = 0; k < 4; k++) pairs.push_back(push_pair());
+    judge_pairs(pairs, regs_mclk, -1, end_ps, "SUCC_THRESHOLD zero");
+    reg_read(REG_PROMOTED, promoted_after, error);
+    if (promoted_after - promoted_before != 4)
+      fail($sformatf("PROMOTED rose by %0d for four hot pages at SUCC_THRESHOLD zero", promoted_after - promoted_before));
+
+    // One written back in traffic. The lowest non-zero value is used because
+    // it must still offer every successor.
+    pairs.delete();
+    for (int k = 0; k < 6; k++) pairs.push_back(push_pair());
+    expect_request(pairs[1].hot, 2000, "second hot page before the write of one");
+    successor_watch_on = 1'b0;
+    prior.copy_from(regs_mclk);
+    start_ps = now_ps();
+    reg_write(REG_SUCC_THRESHOLD, 1);
+    end_ps = now_ps();
+    judge_pairs(pairs, prior, start_ps, end_ps, "one written in traffic");
+
+    drain();
+    check_statistics();
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -2314,7 +2477,8 @@
       "promotion": watchdog_ns = 100000.0;
       default:     watchdog_ns = 40000.0;
     endcase
-    if (!(test_name inside {"workload", "reset_mclk", "reset_hclk", "reset_fclk", "reset_pclk", "races", "tag_error", "registers", "idle", "promotion", "grant", "backpressure"})) begin
+    if (!(test_name inside {"workload", "reset_mclk", "reset_hclk", "reset_fclk", "reset_pclk", "races", "tag_error", "registers", "idle", "promotion", "grant", "backpressure",
+                            "succ_off"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_bench();
     end
@@ -2400,6 +2564,7 @@
     wait (bench_started);
     if (test_name == "promotion") begin
       run_promotion();
+      run_succ_off();
       finish_bench();
     end
   end
@@ -2419,6 +2584,14 @@
       finish_bench();
     end
   end
+
+  initial begin
+    wait (bench_started);
+    if (test_name == "succ_off") begin
+      run_succ_off();
+      finish_bench();
+    end
+  end
 
   task automatic finish_bench();
     note($sformatf("verdict latency worst %0d mclk cycles, %0d host events, %0d pages completed",
