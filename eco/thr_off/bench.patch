--- a/tb/samoa_hpf_tb.sv
+++ b/tb/samoa_hpf_tb.sv
@@ -2464,6 +2464,202 @@
     check_statistics();
   endtask
 
+  // --------------------------------------------------------------------------
+  // Hot offers switched off
+  // --------------------------------------------------------------------------
+
+  localparam int HOT_MISSES = 2 * PAIR_ROUNDS;
+
+  // A miss taken by the port is decided within about nine mclk cycles (port
+  // flop, two-entry FIFO, lookup edges 0 to 3). Pairs whose last hot miss
+  // falls this close before a write are left unchecked.
+  localparam int DECISION_CYCLES = 16;
+
+  // Watch for grant requests of pages that only an offer at THRESHOLD zero can
+  // name. A page is judged only when the miss before its first miss came after
+  // the zero write ended, because a hot offer decided during the write may
+  // still name it as a successor.
+  bit     hot_watch_on;
+  longint hot_watch_from_ps;
+
+  always @(negedge mclk) begin : hot_watch
+    page_t page;
+    if (hot_watch_on && !mrst_at_rise && nt_req_valid === 1'b1) begin
+      page = nt_req_page;
+      if (regs_mclk.threshold() == 0 && miss_total.exists(page) &&
+          miss_before_first_ps[page] > hot_watch_from_ps)
+        fail($sformatf("grant request for page %07h with %0d misses, all after the zero write: offered while THRESHOLD was zero",
+                       page, miss_total[page]));
+    end
+  end
+
+  // A pair is judged under the configuration in force at its hot page's last
+  // miss, the only miss that can offer it. A hot page requested before the
+  // write, or missed for the last time well before it, was decided under the
+  // old value, and one whose last miss came after the write ended under the
+  // new. Any other may have met the write in flight, where either outcome is
+  // allowed, so its pair is left unchecked.
+  task automatic judge_hot_pairs(successor_pair_t pairs [$], register_model prior, longint start_ps,
+                                 longint end_ps, string what);
+    int decided_before, decided_after, unchecked;
+
+    while (miss_script.size() > 0) @(negedge mclk);
+    wait_mclk(600);
+
+    foreach (pairs[k]) begin
+      page_t         hot       = pairs[k].hot;
+      page_t         successor = pairs[k].successor;
+      register_model rule;
+      bit            hot_requested, successor_requested, hot_expected, successor_expected;
+
+      hot_requested       = pages.exists(hot) && pages[hot].state != PAGE_IDLE;
+      successor_requested = pages.exists(successor) && pages[successor].state != PAGE_IDLE;
+      if ((hot_requested && pages[hot].request_ps < start_ps) ||
+          miss_last_ps[hot] < start_ps - DECISION_CYCLES * mclk_ps) begin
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
+      hot_expected       = rule.hot_offered(HOT_MISSES);
+      successor_expected = hot_expected && rule.successor_offered(PAIR_CONFIDENCE);
+      if (hot_requested && !hot_expected)
+        fail($sformatf("%s: hot page %07h with %0d misses offered while THRESHOLD was zero", what, hot, HOT_MISSES));
+      if (!hot_requested && hot_expected)
+        fail($sformatf("%s: hot page %07h with %0d misses not offered at THRESHOLD %0d", what, hot, HOT_MISSES,
+                       rule.threshold()));
+      if (successor_requested && !successor_expected)
+        fail($sformatf("%s: successor %07h of %07h offered while THRESHOLD was zero", what, successor, hot));
+      if (!successor_requested && successor_expected)
+        fail($sformatf("%s: successor %07h of %07h not offered at THRESHOLD %0d", what, successor, hot,
+                       rule.threshold()));
+      if (hot_requested) expect_state(hot, PAGE_COMPLETED, 6000, what);
+      if (successor_requested) expect_state(successor, PAGE_COMPLETED, 4000, what);
+    end
+
+    note($sformatf("%s: %0d pairs decided before the write, %0d after, %0d left unchecked (write ended at %0.3f ns)",
+                   what, decided_before, decided_after, unchecked, real'(end_ps) / 1000.0));
+    if (start_ps >= 0 && decided_before == 0) fail($sformatf("%s: no pair decided before the write", what));
+    if (decided_after == 0) fail($sformatf("%s: no pair decided after the write", what));
+  endtask
+
+  task automatic expect_kept_count(page_t page, int misses, string what);
+    bit seen;
+    push_misses(page, 1);
+    wait_request(page, 600, seen);
+    if (!seen)
+      fail($sformatf("count not kept at THRESHOLD zero: page %07h, %s, not offered on miss %0d at THRESHOLD %0d",
+                     page, what, misses, regs_mclk.threshold()));
+    else
+      expect_state(page, PAGE_COMPLETED, 4000, what);
+  endtask
+
+  task automatic run_thr_off();
+    successor_pair_t pairs [$];
+    register_model   prior = new();
+    hotness_model    model = new(0);
+    page_t           queued [QUEUE_PAGES - 1];
+    page_t           refused_page, counted;
+    longint          start_ps, end_ps;
+    bit [31:0]       promoted_before, refused_before, value;
+    bit              error;
+
+    // Queue filled at THRESHOLD 16 with no slot running. Seven pages are
+    // queued and the eighth is refused, which leaves its count at 15.
+    configure(0, 16, 16, 64, 3, 32'hFFFF);
+    reg_read(REG_PROMOTED, promoted_before, error);
+    reg_read(REG_REFUSED, refused_before, error);
+    foreach (queued[i]) begin
+      queued[i] = fresh_page();
+      push_misses(queued[i], 16);
+    end
+    refused_page = fresh_page();
+    push_misses(refused_page, 16);
+    while (miss_script.size() > 0) @(negedge mclk);
+    wait_mclk(100);
+    reg_expect(REG_PROMOTED, promoted_before + QUEUE_PAGES - 1);
+    reg_expect(REG_REFUSED, refused_before + 1);
+
+    // Zero written with the queue full. Misses are counted and neither offered
+    // nor refused, where release 1.2 refuses each one and writes its count to zero.
+    reg_write(REG_THRESHOLD, 0);
+    hot_watch_from_ps = now_ps();
+    hot_watch_on      = 1'b1;
+    reg_read(REG_PROMOTED, promoted_before, error);
+    reg_read(REG_REFUSED, refused_before, error);
+    counted = fresh_page();
+    for (int i = 0; i < 40; i++) begin
+      push_misses(counted, 1);
+      if (model.miss(counted)) fail("reference model offered at THRESHOLD zero");
+    end
+    push_misses(refused_page, 1);
+    while (miss_script.size() > 0) @(negedge mclk);
+    wait_mclk(100);
+    reg_read(REG_REFUSED, value, error);
+    if (value != refused_before)
+      fail($sformatf("REFUSED rose by %0d while THRESHOLD was zero with the queue full", value - refused_before));
+    reg_read(REG_PROMOTED, value, error);
+    if (value != promoted_before)
+      fail($sformatf("PROMOTED rose by %0d while THRESHOLD was zero with the queue full", value - promoted_before));
+
+    // Queued pages drain while THRESHOLD stays zero
+    reg_write(REG_CTRL, 1);
+    foreach (queued[i]) expect_state(queued[i], PAGE_COMPLETED, 4000, "queued page at THRESHOLD zero");
+    drain();
+    if ((pages.exists(counted) && pages[counted].state != PAGE_IDLE) ||
+        (pages.exists(refused_page) && pages[refused_page].state != PAGE_IDLE))
+      fail("page missed while THRESHOLD was zero requested before the threshold was raised");
+
+    // Pairs in hot traffic wholly after the write
+    host_percent          = 30;
+    host_inflight_percent = 3;
+    reg_read(REG_PROMOTED, promoted_before, error);
+    for (int k = 0; k < 4; k++) pairs.push_back(push_pair());
+    judge_hot_pairs(pairs, regs_mclk, -1, hot_watch_from_ps, "THRESHOLD zero");
+    reg_read(REG_PROMOTED, value, error);
+    if (value != promoted_before)
+      fail($sformatf("PROMOTED rose by %0d for four pairs at THRESHOLD zero", value - promoted_before));
+
+    // 16 written back in traffic
+    pairs.delete();
+    for (int k = 0; k < 6; k++) pairs.push_back(push_pair());
+    while (!(miss_total.exists(pairs[1].successor) && miss_total[pairs[1].successor] == PAIR_ROUNDS))
+      @(negedge mclk);
+    wait_mclk(DECISION_CYCLES);
+    hot_watch_on = 1'b0;
+    prior.copy_from(regs_mclk);
+    start_ps = now_ps();
+    reg_write(REG_THRESHOLD, 16);
+    end_ps = now_ps();
+    judge_hot_pairs(pairs, prior, start_ps, end_ps, "THRESHOLD 16 written in traffic");
+
+    // Pages counted at zero are offered on their next miss
+    model.threshold = 16;
+    if (!model.miss(counted)) fail("reference model did not offer a page counted at THRESHOLD zero");
+    expect_kept_count(counted, 41, "counted while THRESHOLD was zero");
+    expect_kept_count(refused_page, 17, "refused at 16 before the zero write");
+
+    // Zero written in traffic
+    pairs.delete();
+    for (int k = 0; k < 6; k++) pairs.push_back(push_pair());
+    expect_request(pairs[1].hot, 2000, "second hot page before the THRESHOLD zero write");
+    prior.copy_from(regs_mclk);
+    start_ps = now_ps();
+    reg_write(REG_THRESHOLD, 0);
+    end_ps = now_ps();
+    hot_watch_from_ps = end_ps;
+    hot_watch_on      = 1'b1;
+    judge_hot_pairs(pairs, prior, start_ps, end_ps, "THRESHOLD zero written in traffic");
+
+    drain();
+    check_statistics();
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -2474,11 +2670,11 @@
     #0.01;
     case (test_name)
       "tag_error": watchdog_ns = 60000.0;
-      "promotion": watchdog_ns = 100000.0;
+      "promotion": watchdog_ns = 120000.0;
       default:     watchdog_ns = 40000.0;
     endcase
     if (!(test_name inside {"workload", "reset_mclk", "reset_hclk", "reset_fclk", "reset_pclk", "races", "tag_error", "registers", "idle", "promotion", "grant", "backpressure",
-                            "succ_off"})) begin
+                            "succ_off", "thr_off"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_bench();
     end
@@ -2565,6 +2761,7 @@
     if (test_name == "promotion") begin
       run_promotion();
       run_succ_off();
+      run_thr_off();
       finish_bench();
     end
   end
@@ -2592,6 +2789,14 @@
       finish_bench();
     end
   end
+
+  initial begin
+    wait (bench_started);
+    if (test_name == "thr_off") begin
+      run_thr_off();
+      finish_bench();
+    end
+  end
 
   task automatic finish_bench();
     note($sformatf("verdict latency worst %0d mclk cycles, %0d host events, %0d pages completed",
