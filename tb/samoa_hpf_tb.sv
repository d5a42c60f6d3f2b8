// ============================================================================
// samoa_hpf_tb.sv -- self-checking top-level testbench of Samoa-HPF
// ============================================================================

`timescale 1ns/1ps

module samoa_hpf_tb;

  import hpf_ref_pkg::*;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         mclk = 1'b0;
  logic         mrst_n;
  logic         miss_valid = 1'b0;
  logic         miss_ready;
  logic [33:0]  miss_addr = '0;
  logic         nt_wr_valid;
  logic         nt_wr_ready = 1'b0;
  logic [33:0]  nt_wr_addr;
  logic [511:0] nt_wr_data;
  logic         nt_done_valid;
  logic [27:0]  nt_done_page;
  logic         nt_done_abort;
  logic         nt_req_valid;
  logic [27:0]  nt_req_page;
  logic         nt_gnt_valid = 1'b0;
  logic         nt_gnt_ok = 1'b0;
  logic [1:0]   vd_valid;
  logic [15:0]  vd_id;
  logic [1:0]   vd_hit;
  logic [1:0]   vd_buffered;

  logic         hclk = 1'b0;
  logic         hrst_n;
  logic         host_ev_valid = 1'b0;
  logic         host_ev_type = 1'b0;
  logic [7:0]   host_ev_id = '0;
  logic [33:0]  host_ev_addr = '0;

  logic         fclk = 1'b0;
  logic         frst_n;
  logic         far_req_valid;
  logic [33:0]  far_req_addr;
  logic [6:0]   far_req_tag;
  logic         far_credit = 1'b0;
  logic         far_rsp_valid = 1'b0;
  logic [6:0]   far_rsp_tag = '0;
  logic [511:0] far_rsp_data = '0;

  logic         pclk = 1'b0;
  logic         presetn;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic         apb_pready;
  logic [31:0]  apb_prdata;
  logic         apb_pslverr;

  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  samoa_hpf dut (
    .mclk          (mclk),
    .mrst_n        (mrst_n),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_addr     (miss_addr),
    .nt_wr_valid   (nt_wr_valid),
    .nt_wr_ready   (nt_wr_ready),
    .nt_wr_addr    (nt_wr_addr),
    .nt_wr_data    (nt_wr_data),
    .nt_done_valid (nt_done_valid),
    .nt_done_page  (nt_done_page),
    .nt_done_abort (nt_done_abort),
    .nt_req_valid  (nt_req_valid),
    .nt_req_page   (nt_req_page),
    .nt_gnt_valid  (nt_gnt_valid),
    .nt_gnt_ok     (nt_gnt_ok),
    .vd_valid      (vd_valid),
    .vd_id         (vd_id),
    .vd_hit        (vd_hit),
    .vd_buffered   (vd_buffered),
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .host_ev_valid (host_ev_valid),
    .host_ev_type  (host_ev_type),
    .host_ev_id    (host_ev_id),
    .host_ev_addr  (host_ev_addr),
    .fclk          (fclk),
    .frst_n        (frst_n),
    .far_req_valid (far_req_valid),
    .far_req_addr  (far_req_addr),
    .far_req_tag   (far_req_tag),
    .far_credit    (far_credit),
    .far_rsp_valid (far_rsp_valid),
    .far_rsp_tag   (far_rsp_tag),
    .far_rsp_data  (far_rsp_data),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_pready    (apb_pready),
    .apb_prdata    (apb_prdata),
    .apb_pslverr   (apb_pslverr),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run options and bookkeeping
  // ==========================================================================

  string        test_name = "workload";
  int unsigned  seed = 1;
  real          mclk_ns = 1.111;
  longint       mclk_ps = 1111;
  localparam longint HCLK_PS = 1000;
  localparam longint FCLK_PS = 2500;
  localparam longint PCLK_PS = 10000;
  localparam longint NEVER   = 64'h3FFF_FFFF_FFFF_FFFF;

  random_source rng;
  bit           verbose;
  int           error_count;
  real          watchdog_ns = 20000.0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 100)
      $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Resets are asserted just after zero so that four-state runs see the edge
  initial begin
    #0.001;
    mrst_n  = 1'b0;
    hrst_n  = 1'b0;
    frst_n  = 1'b0;
    presetn = 1'b0;
  end

  // Start phases are staggered so that no two domains share an edge at zero
  initial begin
    if ($value$plusargs("period_ns=%f", mclk_ns)) begin end
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    verbose = $test$plusargs("verbose");
    mclk_ps = longint'(mclk_ns * 1000.0);
    rng = new(seed);
  end

  initial begin
    #0.05;
    forever begin
      #(real'(mclk_ps / 2) / 1000.0) mclk = 1'b1;
      #(real'(mclk_ps - mclk_ps / 2) / 1000.0) mclk = 1'b0;
    end
  end

  initial begin
    #0.237;
    forever begin
      #0.5 hclk = 1'b1;
      #0.5 hclk = 1'b0;
    end
  end

  initial begin
    #0.411;
    forever begin
      #1.25 fclk = 1'b1;
      #1.25 fclk = 1'b0;
    end
  end

  initial begin
    #0.773;
    forever begin
      #5.0 pclk = 1'b1;
      #5.0 pclk = 1'b0;
    end
  end

  // Rising edges, as seen by the block
  longint mclk_rise_ps, hclk_rise_ps, fclk_rise_ps, pclk_rise_ps;
  longint mclk_count, hclk_count, fclk_count, pclk_count;
  bit     mrst_at_rise = 1'b1, hrst_at_rise = 1'b1, frst_at_rise = 1'b1, prst_at_rise = 1'b1;

  // ==========================================================================
  // Shared state of the neighbour models
  // ==========================================================================

  register_model regs_apb  = new();
  register_model regs_mclk = new();
  register_model regs_mclk_prior = new();
  bit            config_settling;
  line_versions  host_view = new();
  line_versions  far_view  = new();

  page_record    pages [page_t];
  page_t         active_pages [$];
  bit            missed_pages [page_t];
  bit            resident [page_t];
  bit            refuse_pages [page_t];
  int            pending_forwards [page_t];
  int            far_pending_page [page_t];
  int            recent_count;

  function automatic page_record record_of(page_t page);
    if (!pages.exists(page)) pages[page] = new(page);
    return pages[page];
  endfunction

  function automatic void drop_active(page_t page);
    foreach (active_pages[i])
      if (active_pages[i] == page) begin
        active_pages.delete(i);
        return;
      end
  endfunction

  // Counts since the last mclk reset, compared with the statistics registers
  int stat_misses, stat_started, stat_denied, stat_completed, stat_aborted;
  int stat_lines_written, stat_host_events, stat_host_hits;
  int stat_lines_read, stat_recopies, stat_far_flushes;
  bit reads_exact;
  int host_dropped_seen;
  int host_ignored_seen;

  // Activity, for the idle checks
  longint activity_mclk, activity_fclk;

  // Host link state as the bench knows it
  longint host_sure_ps = NEVER;
  longint link_window_ps = 40_000;

  // Worst verdict latency
  int     latency_worst;

  // Far tier
  typedef struct {
    bit [6:0]   tag;
    line_addr_t addr;
    line_data_t data;
    longint     due;
    bit         sampled;
  } far_entry_t;

  far_entry_t far_queue [$];
  int         far_latency_min = 16;
  int         far_latency_max = 24;
  int         far_pool = 48;
  int         far_owed;
  int         far_credit_percent = 100;
  longint     far_credit_start = NEVER;
  longint     credits_sampled;
  longint     requests_seen;
  bit         credit_driven;
  bit [6:0]   far_next_tag;
  bit         far_tag_reset = 1'b1;
  bit         far_restart_allowed;
  bit         far_fault_drop;
  bit         far_fault_dup;
  int         far_stall_after_fault;
  bit         far_dup_pending;
  far_entry_t far_dup_entry;
  longint     far_stall_until;
  longint     far_last_response;
  longint     far_fault_until_ps = -1;
  int         far_faults;
  int         far_resets;
  bit         far_stop_expected;
  bit         far_link_down;
  bit         far_flush_pending;
  bit         far_credit_early;
  bit         far_credit_single;
  longint     far_extra_due = NEVER;
  bit [6:0]   far_extra_tag;
  bit         far_extra_armed;
  line_addr_t far_extra_behind;
  int         far_extra_met;
  longint     window_reads;
  longint     window_cycles;
  bit         window_open;

  bit         mclk_up_known;

  // ==========================================================================
  // Rising-edge trackers
  // ==========================================================================

  // Forwarded host writes reach the far tier on an mclk edge
  typedef struct {
    longint     due_ps;
    line_addr_t addr;
  } forward_t;
  forward_t forwards [$];

  always @(posedge mclk) begin : mclk_edge
    forward_t f;
    mclk_rise_ps = now_ps();
    mrst_at_rise = !mrst_n;
    mclk_count++;
    while (forwards.size() > 0 && forwards[0].due_ps <= mclk_rise_ps) begin
      f = forwards.pop_front();
      far_view.bump(f.addr);
      pending_forwards[page_of(f.addr)]--;
    end
  end

  always @(posedge hclk) begin
    hclk_rise_ps = now_ps();
    hrst_at_rise = !hrst_n;
    hclk_count++;
  end

  always @(posedge pclk) begin
    pclk_rise_ps = now_ps();
    prst_at_rise = !presetn;
    pclk_count++;
  end

  // ==========================================================================
  // Miss source (mclk)
  // ==========================================================================

  localparam int MISS_SCRIPT = 0;
  localparam int MISS_HOT    = 1;

  int         miss_mode = MISS_SCRIPT;
  line_addr_t miss_script [$];
  int         miss_spacing;
  int         miss_gap;
  page_t      hot_window [8];
  int         hot_used [8];
  int         hot_next;
  int         hot_per_page = 20;
  int         fresh_counter;
  page_t      fresh_base = 28'h0100000;

  // Intake rate while miss_valid stays high
  int         held_cycles;
  int         held_accepts;
  bit         held_started;
  bit         miss_ready_seen;
  bit         miss_ready_risen;
  int         miss_ready_wait;
  int         intake_checks;

  function automatic page_t fresh_page();
    fresh_counter++;
    return fresh_base + page_t'(fresh_counter * 5);
  endfunction

  function automatic page_t cold_page();
    return {1'b1, 27'(rng.next())};
  endfunction

  function automatic bit miss_pick(output line_addr_t addr);
    if (miss_script.size() > 0) begin
      addr = miss_script.pop_front();
      return 1'b1;
    end
    if (miss_mode == MISS_HOT) begin
      int slot = hot_next;
      hot_next = (hot_next + 1) % 8;
      if (hot_used[slot] >= hot_per_page || hot_window[slot] == 0) begin
        hot_window[slot] = fresh_page();
        hot_used[slot]   = 0;
      end
      hot_used[slot]++;
      addr = line_of(hot_window[slot], rng.below(LINES_PER_PAGE));
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Stimulus only: the RTL's set hash, to place pages in one set or bank. No check depends on it.
  function automatic page_t page_in_set(int region, int bank, int way);
    page_t page = {4'(region), 24'h0} | page_t'(bank * 17);
    return page ^ page_t'(way << 20) ^ page_t'(way << 2);
  endfunction

  // Stimulus only: the slot count of the block as built, to give each slot a page
  localparam int SLOT_COUNT = 14;

  function automatic void push_misses(page_t page, int count);
    repeat (count) miss_script.push_back(line_of(page, rng.below(LINES_PER_PAGE)));
  endfunction

  always @(negedge mclk) begin : miss_source
    line_addr_t addr;
    bit         accepted;

    accepted = miss_valid && miss_ready_seen && !mrst_at_rise;
    if (accepted) begin
      stat_misses++;
      activity_mclk++;
    end

    // miss_ready rises once the tables are clear after mrst_n
    if (mrst_at_rise) begin
      miss_ready_risen = 1'b0;
      miss_ready_wait  = 0;
    end else if (!miss_ready_risen) begin
      if (miss_ready === 1'b1)
        miss_ready_risen = 1'b1;
      else if (++miss_ready_wait == MISS_READY_WAKE)
        fail($sformatf("miss_ready still low %0d mclk cycles after mrst_n release", MISS_READY_WAKE));
    end

    // Intake rate, measured from the first accepted miss after miss_ready rose
    if (miss_valid && !mrst_at_rise && miss_ready_risen) begin
      if (held_started) begin
        held_cycles++;
        if (accepted) held_accepts++;
        if (held_cycles >= 24 && 2 * held_accepts + 3 < held_cycles) begin
          fail($sformatf("miss intake %0d in %0d cycles with miss_valid held high", held_accepts, held_cycles));
          held_started = 1'b0;
        end
        intake_checks++;
      end else if (accepted) begin
        held_started = 1'b1;
        held_cycles  = 0;
        held_accepts = 0;
      end
    end else begin
      held_started = 1'b0;
    end

    // Next miss
    if (accepted || !miss_valid) begin
      if (accepted && miss_spacing > 0) begin
        miss_valid   = 1'b0;
        miss_gap     = miss_spacing;
        held_started = 1'b0;
      end else if (miss_gap > 0) begin
        miss_gap--;
        miss_valid = 1'b0;
      end else if (miss_pick(addr)) begin
        miss_valid = 1'b1;
        miss_addr  = addr;
        missed_pages[page_of(addr)] = 1'b1;
      end else begin
        miss_valid = 1'b0;
      end
    end
    miss_ready_seen = miss_ready;
  end

  // ==========================================================================
  // Host (hclk)
  // ==========================================================================

  typedef struct {
    bit [7:0]   id;
    bit         kind;
    line_addr_t addr;
    longint     sample_ps;
    bit         optional;
    bit         counted;
  } host_event_t;

  typedef struct {
    line_addr_t addr;
    bit         kind;
  } host_script_t;

  host_event_t  expected_events [$];
  host_script_t host_script [$];
  int           host_percent;
  int           host_inflight_percent = 5;
  bit [7:0]     host_next_id;
  longint       host_sampled;

  function automatic void host_push(line_addr_t addr);
    host_script_t s;
    s.addr = addr;
    s.kind = rng.chance(30);
    host_script.push_back(s);
  endfunction

  // A write that no verdict answers still reaches the far tier
  function automatic void host_unverdicted(line_addr_t addr);
    host_view.bump(addr);
    far_view.bump(addr);
  endfunction

  always @(negedge hclk) begin : host_source
    host_script_t s;
    bit           send;

    if (host_ev_valid) begin
      host_sampled++;
      if (hrst_at_rise) begin
        host_ignored_seen++;
        host_unverdicted(host_ev_addr);
      end else begin
        host_event_t e;
        e.id        = host_ev_id;
        e.kind      = host_ev_type;
        e.addr      = host_ev_addr;
        e.sample_ps = hclk_rise_ps;
        e.optional  = hclk_rise_ps < host_sure_ps;
        e.counted   = 1'b1;
        expected_events.push_back(e);
      end
    end

    send = 1'b0;
    if (host_script.size() > 0) begin
      s    = host_script.pop_front();
      send = 1'b1;
    end else if (host_percent > 0 && rng.chance(host_percent)) begin
      s.kind = rng.chance(30);
      if (active_pages.size() > 0 && rng.chance(host_inflight_percent))
        s.addr = line_of(active_pages[rng.below(active_pages.size())], rng.below(LINES_PER_PAGE));
      else
        s.addr = line_of(cold_page(), rng.below(LINES_PER_PAGE));
      send = 1'b1;
    end
    host_ev_valid = send;
    if (send) begin
      host_ev_type = s.kind;
      host_ev_addr = s.addr;
      host_ev_id   = host_next_id;
      host_next_id++;
    end
  end

  // ==========================================================================
  // Verdict checker (mclk)
  // ==========================================================================

  int forward_percent = 100;

  // While the defaults travel to mclk after presetn either copy can be in use
  function automatic int forward_guard();
    int g = regs_mclk.guard();
    if (regs_apb.guard() < g) g = regs_apb.guard();
    if (config_settling && regs_mclk_prior.guard() < g) g = regs_mclk_prior.guard();
    return g;
  endfunction

  function automatic int mark_limit_low();
    int limit = regs_mclk.mark_limit();
    if (config_settling && regs_mclk_prior.mark_limit() < limit) limit = regs_mclk_prior.mark_limit();
    return limit;
  endfunction

  function automatic int mark_limit_high();
    int limit = regs_mclk.mark_limit();
    if (config_settling && regs_mclk_prior.mark_limit() > limit) limit = regs_mclk_prior.mark_limit();
    return limit;
  endfunction

  // The controller forwards the write no later than GUARD cycles after its verdict
  function automatic void forward_write(line_addr_t addr, longint verdict_ps);
    forward_t f;
    int       delay = forward_guard();
    if (!rng.chance(forward_percent)) delay = rng.below(delay + 1);
    f.due_ps = verdict_ps + longint'(delay) * mclk_ps;
    f.addr   = addr;
    pending_forwards[page_of(addr)]++;
    forwards.push_back(f);
    for (int i = forwards.size() - 1; i > 0 && forwards[i].due_ps < forwards[i-1].due_ps; i--) begin
      forward_t t = forwards[i];
      forwards[i]   = forwards[i-1];
      forwards[i-1] = t;
    end
  endfunction

  function automatic void resolve_dropped(host_event_t e);
    if (e.counted) host_dropped_seen++;
    host_unverdicted(e.addr);
  endfunction

  function automatic void take_verdict(bit [7:0] id, bit hit, bit buffered);
    host_event_t     e;
    page_record      record;
    verdict_expect_t outcome;
    page_t           page;
    int              line, latency;
    int              found = -1;

    foreach (expected_events[i])
      if (expected_events[i].id == id) begin
        found = i;
        break;
      end
    if (found < 0) begin
      fail($sformatf("verdict for id %0d, which no waiting event has", id));
      return;
    end
    for (int i = 0; i < found; i++) begin
      e = expected_events.pop_front();
      if (e.optional)
        resolve_dropped(e);
      else begin
        fail($sformatf("event id %0d (line %09h) lost, verdict for id %0d came first", e.id, e.addr, id));
        host_unverdicted(e.addr);
      end
    end
    e = expected_events.pop_front();

    latency = int'((mclk_rise_ps - e.sample_ps + mclk_ps - 1) / mclk_ps);
    if (latency > latency_worst) latency_worst = latency;
    if (latency > VERDICT_LIMIT)
      fail($sformatf("verdict latency %0d mclk cycles for id %0d", latency, id));

    page   = page_of(e.addr);
    line   = int'(e.addr[5:0]);
    record = pages.exists(page) ? pages[page] : null;
    outcome = verdict_rule(record, missed_pages.exists(page), e.sample_ps, mclk_rise_ps, recent_count, mclk_ps);
    if (outcome == EXPECT_HIT && !hit)
      fail($sformatf("event id %0d to page %07h line %0d missed, page in flight (%s)", id, page, line,
                     record.state.name()));
    if (outcome == EXPECT_MISS && hit)
      fail($sformatf("event id %0d to page %07h line %0d hit, page not in flight", id, page, line));
    if (outcome == EXPECT_HIT && hit && !buffered && record.read_once[line] && record.first_read_ps[line] < e.sample_ps)
      fail($sformatf("event id %0d: line %0d of page %07h read before the event but verdict not buffered", id, line, page));

    if (hit) begin
      record = record_of(page);
      record.hits++;
      record.add_hit(line);
      if (record.active()) record.owe_recopy(line, e.sample_ps, mclk_rise_ps);
      if (record.active() && record.request_ps < e.sample_ps) record.hits_since_request++;
      stat_host_hits++;
    end
    stat_host_events++;
    activity_mclk++;
    host_view.bump(e.addr);
    forward_write(e.addr, mclk_rise_ps);
  endfunction

  function automatic void verdict_deadlines();
    while (expected_events.size() > 0 && mclk_rise_ps - expected_events[0].sample_ps >= VERDICT_LIMIT * mclk_ps) begin
      host_event_t e = expected_events.pop_front();
      if (e.optional)
        resolve_dropped(e);
      else begin
        fail($sformatf("no verdict for event id %0d (line %09h) within %0d mclk cycles", e.id, e.addr, VERDICT_LIMIT));
        host_unverdicted(e.addr);
      end
    end
  endfunction

  // ==========================================================================
  // DRAM cache controller (mclk)
  // ==========================================================================

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTY = 2;
  localparam int READY_NEVER  = 3;

  int         ready_mode = READY_ALWAYS;
  int         ready_percent = 50;
  int         ready_run;
  int         grant_latency_min = 2;
  int         grant_latency_max = 8;
  int         refuse_percent;
  bit         grant_outstanding;
  page_t      grant_page;
  longint     grant_due;
  bit         grant_driven;
  bit         offer_seen;
  line_addr_t offer_addr;
  line_data_t offer_data;
  bit         offer_taken;
  longint     hrst_window_end_ps = -1;
  longint     hrst_release_ps = -1;
  bit         x_reported;

  function automatic bit ready_pick();
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return rng.chance(ready_percent);
      READY_BURSTY: begin
        if (ready_run <= 0) ready_run = rng.range(20, 300);
        ready_run--;
        return (ready_run % 320) < 40;
      end
      default:      return 1'b0;
    endcase
  endfunction

  function automatic void take_line(line_addr_t addr, line_data_t data);
    page_record record = record_of(page_of(addr));
    stat_lines_written++;
    if (record.state == PAGE_GRANTED) record.write(addr, data);
  endfunction

  function automatic void check_offer();
    page_t      page = page_of(nt_wr_addr);
    page_record record = pages.exists(page) ? pages[page] : null;
    if (offer_seen)
      fail("nt_wr_valid high in two consecutive cycles");
    if (record == null || !(record.state == PAGE_GRANTED ||
                            (record.state == PAGE_ABORTED && record.notice_ps == mclk_rise_ps)))
      fail($sformatf("line %09h offered for %spage %07h in state %s", nt_wr_addr,
                     resident.exists(page) ? "resident " : "", page,
                     record == null ? "unknown" : record.state.name()));
    else if (record.state == PAGE_GRANTED && record.grant_ps >= mclk_rise_ps)
      fail($sformatf("line %09h offered before the grant reached the block", nt_wr_addr));
  endfunction

  function automatic void take_request(page_t page);
    page_record record = record_of(page);
    if (grant_outstanding)
      fail($sformatf("grant request for %07h while %07h is outstanding", page, grant_page));
    if (record.active())
      fail($sformatf("grant request for %07h, already in flight", page));
    record.request(mclk_rise_ps);
    if (verbose) note($sformatf("request %07h", page));
    if (mclk_rise_ps < hrst_release_ps) record.require_abort("its host link went down");
    if (mclk_rise_ps < hrst_window_end_ps) record.abort_allowed = 1'b1;
    if (far_fault_window(mclk_rise_ps)) record.abort_allowed = 1'b1;
    active_pages.push_back(page);
    activity_mclk++;
  endfunction

  function automatic void take_grant_answer();
    page_record record = record_of(grant_page);
    grant_outstanding = 1'b0;
    record.grant_ps   = mclk_rise_ps;
    if (verbose) note($sformatf("%s %07h", nt_gnt_ok ? "grant" : "refuse", grant_page));
    if (nt_gnt_ok) begin
      record.state = PAGE_GRANTED;
      record.grants++;
      stat_started++;
    end else begin
      record.state        = PAGE_REFUSED;
      record.hits         = 0;
      record.clear_hits();
      recent_count++;
      record.recent_stamp = recent_count;
      stat_denied++;
      drop_active(grant_page);
    end
  endfunction

  function automatic void take_notice(page_t page, bit abort);
    page_record record = pages.exists(page) ? pages[page] : null;
    string      problem;
    activity_mclk++;
    if (verbose) note($sformatf("notice %07h%s, %0d lines taken, %0d reads, %0d hits", page, abort ? " abort" : "",
                                record == null ? 0 : $countones(record.taken),
                                record == null ? 0 : record.reads.size(), record == null ? 0 : record.hits));
    if (record == null || record.state != PAGE_GRANTED) begin
      fail($sformatf("notice for page %07h in state %s", page, record == null ? "unknown" : record.state.name()));
      return;
    end
    if (record.grant_ps >= mclk_rise_ps)
      fail($sformatf("notice for page %07h before its grant reached the block", page));
    record.notice_ps = mclk_rise_ps;
    if (abort) begin
      problem = record.abort_fault(mark_limit_low());
      if (problem == "" && !far_flush_pending && far_pending_page.exists(page) && far_pending_page[page] > 0)
        problem = $sformatf("abort notice with %0d reads in flight", far_pending_page[page]);
      record.state = PAGE_ABORTED;
      stat_aborted++;
    end else begin
      problem = record.completion_fault(host_view, mark_limit_high());
      record.state = PAGE_COMPLETED;
      recent_count++;
      record.recent_stamp = recent_count;
      resident[page] = 1'b1;
      stat_completed++;
    end
    if (problem != "")
      fail($sformatf("page %07h %s: %s", page, abort ? "aborted" : "completed", problem));
    record.hits = 0;
    record.clear_hits();
    drop_active(page);
  endfunction

  always @(negedge mclk) begin : controller
    bit ready;

    // Ports in reset
    if (mrst_at_rise) begin
      if (miss_ready !== 1'b0 || nt_wr_valid !== 1'b0 || nt_req_valid !== 1'b0 ||
          nt_done_valid !== 1'b0 || vd_valid !== 2'b00)
        fail($sformatf("mclk port active in reset (miss_ready %b nt_wr %b nt_req %b nt_done %b vd %b)",
                       miss_ready, nt_wr_valid, nt_req_valid, nt_done_valid, vd_valid));
    end else if (!x_reported && mrst_n &&
                 $isunknown({miss_ready, nt_wr_valid, nt_req_valid, nt_done_valid, vd_valid})) begin
      fail("unknown value on an mclk control output");
      x_reported = 1'b1;
    end

    // Grant request, then the answer that the block sampled
    if (!mrst_at_rise && nt_req_valid === 1'b1) begin
      take_request(nt_req_page);
      if (grant_driven) take_grant_answer();
      grant_outstanding = 1'b1;
      grant_page        = nt_req_page;
      grant_due         = mclk_count + rng.range(grant_latency_min, grant_latency_max);
    end else if (grant_driven && !mrst_at_rise) begin
      take_grant_answer();
    end
    grant_driven = 1'b0;
    nt_gnt_valid = 1'b0;
    if (mrst_n && grant_outstanding && mclk_count >= grant_due &&
        !(pending_forwards.exists(grant_page) && pending_forwards[grant_page] > 0)) begin
      grant_driven = 1'b1;
      nt_gnt_valid = 1'b1;
      nt_gnt_ok    = !resident.exists(grant_page) && !refuse_pages.exists(grant_page) &&
                     !rng.chance(refuse_percent);
    end

    // Verdicts, lane 0 first
    if (!mrst_at_rise) begin
      if (vd_valid[0] === 1'b1) take_verdict(vd_id[7:0], vd_hit[0], vd_buffered[0]);
      if (vd_valid[1] === 1'b1) take_verdict(vd_id[15:8], vd_hit[1], vd_buffered[1]);
      verdict_deadlines();
    end

    // Near-tier lines
    if (offer_taken && !mrst_at_rise) take_line(offer_addr, offer_data);
    offer_taken = 1'b0;
    if (!mrst_at_rise && nt_done_valid === 1'b1) take_notice(nt_done_page, nt_done_abort);
    ready = ready_pick();
    if (!mrst_at_rise && nt_wr_valid === 1'b1) begin
      check_offer();
      offer_seen  = 1'b1;
      offer_addr  = nt_wr_addr;
      offer_data  = nt_wr_data;
      offer_taken = ready;
      activity_mclk++;
    end else begin
      offer_seen = 1'b0;
    end
    nt_wr_ready = ready;
  end

  // ==========================================================================
  // Far tier (fclk)
  // ==========================================================================

  function automatic bit far_fault_window(longint t);
    return t <= far_fault_until_ps;
  endfunction

  // A read reaches the far tier at the edge after it is presented
  always @(posedge fclk) begin
    fclk_rise_ps = now_ps();
    frst_at_rise = !frst_n;
    fclk_count++;
    foreach (far_queue[i])
      if (!far_queue[i].sampled) begin
        far_queue[i].data    = far_view.data(far_queue[i].addr);
        far_queue[i].sampled = 1'b1;
      end
  end

  // A tag error takes the link down once, and discards every read still out
  function automatic void far_link_lost();
    if (!far_link_down && mrst_n) stat_far_flushes++;
    far_link_down = 1'b1;
  endfunction

  function automatic void far_fault_event();
    far_faults++;
    far_link_lost();
    far_flush_pending   = 1'b1;
    far_restart_allowed = 1'b1;
    reads_exact         = 1'b0;
    far_fault_until_ps  = now_ps() + longint'(far_stall_after_fault + 600) * FCLK_PS;
    foreach (active_pages[i]) pages[active_pages[i]].abort_allowed = 1'b1;
  endfunction

  function automatic void take_far_request();
    page_t      page = page_of(far_req_addr);
    int         line = int'(far_req_addr[5:0]);
    page_record record = pages.exists(page) ? pages[page] : null;
    far_entry_t entry;

    if (credits_sampled - requests_seen <= 0)
      fail($sformatf("far_req_valid without a credit (tag %0d)", far_req_tag));
    requests_seen++;
    stat_lines_read++;
    activity_fclk++;
    if (window_open) window_reads++;
    if (far_stop_expected)
      fail("far read issued while the far link is stopped");

    // Tags
    if (far_tag_reset) begin
      if (far_req_tag != 0) fail($sformatf("first far tag after reset is %0d", far_req_tag));
      far_tag_reset = 1'b0;
      far_link_down = 1'b0;
    end else if (far_req_tag != far_next_tag) begin
      if (far_restart_allowed && far_req_tag == 0) begin
        if (fclk_count - far_last_response < TAG_QUIET - 1)
          fail($sformatf("tags restarted %0d fclk cycles after the last response", fclk_count - far_last_response));
        far_restart_allowed = 1'b0;
        far_flush_pending   = 1'b0;
        far_link_down       = 1'b0;
      end else
        fail($sformatf("far tag %0d, expected %0d", far_req_tag, far_next_tag));
    end
    far_next_tag = far_req_tag + 7'd1;

    // Page state
    if (record == null || record.state != PAGE_GRANTED) begin
      if (!(record != null && record.state == PAGE_CLEARED && now_ps() - record.cleared_ps < 100_000))
        fail($sformatf("far read of %09h, page in state %s", far_req_addr,
                       record == null ? "unknown" : record.state.name()));
    end else begin
      if (record.read_once[line]) begin
        stat_recopies++;
        if (!record.take_recopy(line))
          fail($sformatf("line %0d of page %07h read again with no hit since its last read", line, page));
        record.read_again(line, fclk_rise_ps);
      end else begin
        record.read_once[line]     = 1'b1;
        record.first_read_ps[line] = fclk_rise_ps;
      end
      record.reads.push_back(far_req_addr);
    end

    entry.tag     = far_req_tag;
    entry.addr    = far_req_addr;
    entry.data    = '0;
    entry.due     = fclk_count + rng.range(far_latency_min, far_latency_max);
    entry.sampled = 1'b0;
    far_queue.push_back(entry);
    if (!far_pending_page.exists(page)) far_pending_page[page] = 0;
    far_pending_page[page]++;

    // Armed extra response, one cycle behind the read
    if (far_extra_armed) begin
      far_extra_armed  = 1'b0;
      far_extra_behind = far_req_addr;
      far_extra_due    = fclk_count + 1;
    end
  endfunction

  always @(negedge fclk) begin : far_tier
    far_entry_t entry;

    if (frst_at_rise && far_req_valid !== 1'b0)
      fail("far_req_valid high in reset");
    else if (frst_n && !x_reported && $isunknown(far_req_valid)) begin
      fail("unknown value on far_req_valid");
      x_reported = 1'b1;
    end

    if (!frst_at_rise && far_req_valid === 1'b1) take_far_request();
    if (credit_driven && !frst_at_rise) credits_sampled++;
    if (window_open) window_cycles++;

    // Responses
    far_rsp_valid = 1'b0;
    if (frst_n) begin
      if (fclk_count >= far_extra_due) begin
        far_rsp_valid     = 1'b1;
        far_rsp_tag       = far_extra_tag;
        far_rsp_data      = '1;
        far_extra_due     = NEVER;
        far_extra_met     = far_queue.size();
        far_last_response = fclk_count + 1;
        far_fault_event();
      end else if (far_dup_pending) begin
        far_rsp_valid   = 1'b1;
        far_rsp_tag     = far_dup_entry.tag;
        far_rsp_data    = far_dup_entry.data;
        far_dup_pending = 1'b0;
        far_last_response = fclk_count + 1;
        if (far_stall_after_fault > 0) far_stall_until = fclk_count + far_stall_after_fault;
      end else if (fclk_count >= far_stall_until && far_queue.size() > 0 &&
                   far_queue[0].sampled && far_queue[0].due <= fclk_count) begin
        entry = far_queue.pop_front();
        far_pending_page[page_of(entry.addr)]--;
        far_owed++;
        if (far_fault_drop) begin
          far_fault_drop = 1'b0;
          far_fault_event();
          if (far_stall_after_fault > 0) far_stall_until = fclk_count + far_stall_after_fault;
        end else begin
          far_rsp_valid     = 1'b1;
          far_rsp_tag       = entry.tag;
          far_rsp_data      = entry.data;
          far_last_response = fclk_count + 1;
          if (far_fault_dup) begin
            far_fault_dup   = 1'b0;
            far_dup_pending = 1'b1;
            far_dup_entry   = entry;
            far_fault_event();
          end
        end
      end
    end

    // Credits
    credit_driven = 1'b0;
    if (far_credit_single) begin
      // One at a time, each once the last is used
      if (frst_n && fclk_count >= far_credit_start && credits_sampled == requests_seen) credit_driven = 1'b1;
    end else if (frst_n && fclk_count >= far_credit_start && far_owed > 0 && rng.chance(far_credit_percent)) begin
      credit_driven = 1'b1;
      far_owed--;
    end
    far_credit = credit_driven;
  end

  // ==========================================================================
  // APB master (pclk)
  // ==========================================================================

  always @(negedge pclk) begin : apb_monitor
    if (prst_at_rise && apb_pready !== 1'b0)
      fail("apb_pready high in reset");
    if (!prst_at_rise && apb_pready === 1'b1 && !apb_psel)
      fail("apb_pready high with no transfer");
  end

  // One process runs every transfer and its checks, so that callers stay small
  localparam int APB_PLAIN  = 0;
  localparam int APB_WRITE  = 1;
  localparam int APB_EXPECT = 2;

  typedef struct {
    bit        write;
    bit [11:0] addr;
    bit [31:0] wdata;
    bit [3:0]  strobe;
    int        kind;
    bit [31:0] expected;
    bit        error_expected;
  } apb_request_t;

  apb_request_t apb_requests [$];
  longint       apb_issued;
  longint       apb_finished;
  bit [31:0]    apb_result_data;
  bit           apb_result_error;
  int           apb_result_waits;

  task automatic apb_call(input apb_request_t request, output bit [31:0] rdata, output bit error,
                          output int waits);
    longint ticket;
    apb_requests.push_back(request);
    apb_issued++;
    ticket = apb_issued;
    wait (apb_finished >= ticket);
    rdata = apb_result_data;
    error = apb_result_error;
    waits = apb_result_waits;
  endtask

  task automatic apb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              input bit [3:0] strobe, output bit [31:0] rdata, output bit error,
                              output int waits);
    apb_request_t request;
    request = '{write, addr, wdata, strobe, APB_PLAIN, 32'h0, 1'b0};
    apb_call(request, rdata, error, waits);
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data, output bit error);
    apb_request_t request;
    int           waits;
    request = '{1'b0, addr, 32'h0, 4'h0, APB_PLAIN, 32'h0, 1'b0};
    apb_call(request, data, error, waits);
  endtask

  task automatic reg_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strobe = 4'hF);
    apb_request_t request;
    bit [31:0]    unused;
    bit           error;
    int           waits;
    request = '{1'b1, addr, data, strobe, APB_WRITE, 32'h0, 1'b0};
    apb_call(request, unused, error, waits);
  endtask

  task automatic reg_expect(input bit [11:0] addr, input bit [31:0] expected, input bit error_expected = 1'b0);
    apb_request_t request;
    bit [31:0]    data;
    bit           error;
    int           waits;
    request = '{1'b0, addr, 32'h0, 4'h0, APB_EXPECT, expected, error_expected};
    apb_call(request, data, error, waits);
  endtask

  function automatic void apb_judge(apb_request_t request, bit [31:0] data, bit error);
    string what = {request.write ? "write of " : "read of ", reg_name(request.addr)};
    if (!request.write && error && data != 0)
      fail($sformatf("%s ended in error with data %08h", what, data));
    if (request.kind == APB_WRITE) begin
      if (error != !reg_is_config(request.addr))
        fail($sformatf("%s: pslverr %b", what, error));
      regs_apb.write(request.addr, request.wdata, request.strobe);
      if (mrst_n && mclk_up_known) regs_mclk.copy_from(regs_apb);
    end
    if (request.kind == APB_EXPECT) begin
      if (error != request.error_expected)
        fail($sformatf("%s: pslverr %b, expected %b", what, error, request.error_expected));
      else if (data != request.expected)
        fail($sformatf("%s: %08h, expected %08h", what, data, request.expected));
    end
  endfunction

  initial begin : apb_master
    apb_request_t request;
    int           waits;
    forever begin
      @(negedge pclk);
      if (apb_requests.size() == 0) continue;
      request     = apb_requests.pop_front();
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = request.write;
      apb_paddr   = request.addr;
      apb_pwdata  = request.wdata;
      apb_pstrb   = request.write ? request.strobe : 4'h0;
      apb_pprot   = 3'(rng.next());
      @(negedge pclk);
      if (apb_pready === 1'b1)
        fail($sformatf("APB access to %s with no wait state", reg_name(request.addr)));
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(negedge pclk);
        if (apb_pready === 1'b1) break;
        waits++;
        if (waits > 200) begin
          fail($sformatf("APB access to %s never ended", reg_name(request.addr)));
          break;
        end
      end
      apb_result_data  = apb_prdata;
      apb_result_error = apb_pslverr;
      apb_result_waits = waits;
      @(negedge pclk);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      if (apb_pready !== 1'b0)
        fail("apb_pready high for more than one cycle");
      apb_judge(request, apb_result_data, apb_result_error);
      apb_finished++;
    end
  end

  task automatic status_expect(input bit [31:0] expected, input bit [31:0] care = 32'hF);
    bit [31:0] data;
    bit        error;
    reg_read(REG_STATUS, data, error);
    if (error || (data & care) != (expected & care) || (data & ~32'hF) != 0)
      fail($sformatf("STATUS %08h, expected %08h under mask %08h", data, expected, care));
  endtask

  function automatic bit [31:0] stat_value(bit [11:0] addr);
    case (addr)
      REG_MISSES:        return stat_misses;
      REG_STARTED:       return stat_started;
      REG_DENIED:        return stat_denied;
      REG_COMPLETED:     return stat_completed;
      REG_ABORTED:       return stat_aborted;
      REG_LINES_WRITTEN: return stat_lines_written;
      REG_HOST_EVENTS:   return stat_host_events;
      REG_HOST_HITS:     return stat_host_hits;
      REG_LINES_READ:    return stat_lines_read;
      REG_RECOPIES:      return stat_recopies;
      REG_FAR_FLUSHES:   return stat_far_flushes;
      default:           return 0;
    endcase
  endfunction

  task automatic check_statistics();
    bit [11:0] list [11] = '{REG_MISSES, REG_STARTED, REG_DENIED, REG_COMPLETED, REG_ABORTED,
                             REG_LINES_WRITTEN, REG_HOST_EVENTS, REG_HOST_HITS, REG_FAR_FLUSHES,
                             REG_LINES_READ, REG_RECOPIES};
    foreach (list[i]) begin
      if (!reads_exact && (list[i] == REG_LINES_READ || list[i] == REG_RECOPIES)) continue;
      reg_expect(list[i], stat_value(list[i]));
    end
    note($sformatf("statistics: misses %0d, started %0d, denied %0d, completed %0d, aborted %0d, lines %0d, events %0d, hits %0d",
                   stat_misses, stat_started, stat_denied, stat_completed, stat_aborted,
                   stat_lines_written, stat_host_events, stat_host_hits));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic mclk_reset_assert();
    @(negedge mclk);
    #(real'(mclk_ps) / 4000.0);
    mrst_n        = 1'b0;
    mclk_up_known = 1'b0;
    foreach (pages[page]) begin
      if (pages[page].active()) begin
        pages[page].state      = PAGE_CLEARED;
        pages[page].cleared_ps = now_ps();
      end
      pages[page].hits         = 0;
      pages[page].recent_stamp = -1000;
      pages[page].clear_hits();
    end
    active_pages.delete();
    recent_count      = 0;
    grant_outstanding = 1'b0;
    foreach (expected_events[i]) expected_events[i].optional = 1'b1;
    host_sure_ps = NEVER;
    regs_mclk.reset();
    far_restart_allowed = 1'b1;
    stat_misses = 0; stat_started = 0; stat_denied = 0; stat_completed = 0; stat_aborted = 0;
    stat_lines_written = 0; stat_host_events = 0; stat_host_hits = 0;
    stat_lines_read = 0; stat_recopies = 0; stat_far_flushes = 0;
    reads_exact = 1'b0;
  endtask

  task automatic mclk_reset_release();
    @(negedge mclk);
    #(real'(mclk_ps) / 4000.0);
    mrst_n = 1'b1;
    if (hrst_n) host_sure_ps = now_ps() + link_window_ps;
  endtask

  task automatic hclk_reset_assert();
    @(negedge hclk);
    #0.25;
    hrst_n = 1'b0;
    foreach (expected_events[i])
      if (expected_events[i].sample_ps > hclk_rise_ps - HOST_LOSS_HCLK * HCLK_PS) begin
        expected_events[i].optional = 1'b1;
        expected_events[i].counted  = 1'b0;
      end
    foreach (active_pages[i]) pages[active_pages[i]].require_abort("its host link went down");
    hrst_window_end_ps = NEVER;
    hrst_release_ps    = NEVER;
    host_sure_ps       = NEVER;
  endtask

  task automatic hclk_reset_release();
    @(negedge hclk);
    #0.25;
    hrst_n = 1'b1;
    if (mrst_n) host_sure_ps = now_ps() + link_window_ps;
    hrst_window_end_ps = now_ps() + link_window_ps;
    hrst_release_ps    = now_ps();
  endtask

  task automatic fclk_reset_assert();
    @(negedge fclk);
    #0.625;
    frst_n = 1'b0;
    foreach (active_pages[i]) begin
      page_t page = active_pages[i];
      pages[page].abort_allowed = 1'b1;
      if (pages[page].state == PAGE_GRANTED && far_pending_page.exists(page) && far_pending_page[page] > 0)
        pages[page].require_abort("a read was lost at frst_n");
    end
    far_queue.delete();
    foreach (far_pending_page[page]) far_pending_page[page] = 0;
    far_owed          = 0;
    far_credit_start  = NEVER;
    credits_sampled   = 0;
    requests_seen     = 0;
    far_tag_reset     = 1'b1;
    far_dup_pending   = 1'b0;
    far_fault_drop    = 1'b0;
    far_fault_dup     = 1'b0;
    far_stall_until   = 0;
    far_stop_expected = 1'b0;
    far_flush_pending = 1'b0;
    far_link_lost();
    far_resets++;
    reads_exact = 1'b0;
  endtask

  // The far tier returns its first credit in the first cycle after release
  task automatic fclk_reset_release();
    @(negedge fclk);
    #0.625;
    frst_n           = 1'b1;
    far_owed         = far_pool;
    far_credit_start = fclk_count + 1;

    // A credit driven with the release reaches the first rising edge
    if (far_credit_early && far_owed > 0) begin
      credit_driven = 1'b1;
      far_credit    = 1'b1;
      far_owed--;
    end
  endtask

  task automatic pclk_reset_assert();
    @(negedge pclk);
    #2.5;
    presetn = 1'b0;
    regs_apb.reset();
    regs_mclk_prior.copy_from(regs_mclk);
    regs_mclk.reset();
    config_settling = 1'b1;
  endtask

  task automatic pclk_reset_release();
    @(negedge pclk);
    #2.5;
    presetn = 1'b1;
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_mclk(int cycles);
    repeat (cycles) @(negedge mclk);
  endtask

  task automatic wait_ns(real ns);
    #(ns);
  endtask

  task automatic wait_links_up(input bit [31:0] expected = 32'h7);
    bit [31:0] data;
    bit        error;
    int        tries = 0;
    do begin
      reg_read(REG_STATUS, data, error);
      tries++;
    end while (data != expected && tries < 40);
    if (data != expected)
      fail($sformatf("STATUS %08h, expected %08h", data, expected));
    if (data[2]) far_link_down = 1'b0;
    mclk_up_known = 1'b1;
    regs_mclk.copy_from(regs_apb);
  endtask

  task automatic wait_request(page_t page, int cycles, output bit seen);
    longint since = now_ps();
    seen = 1'b0;
    repeat (cycles) begin
      @(negedge mclk);
      if (pages.exists(page) && pages[page].state != PAGE_IDLE && pages[page].state != PAGE_CLEARED &&
          pages[page].request_ps >= since) begin
        seen = 1'b1;
        return;
      end
    end
  endtask

  task automatic wait_state(page_t page, page_state_t state, int cycles, output bit seen);
    seen = 1'b0;
    repeat (cycles) begin
      @(negedge mclk);
      if (pages.exists(page) && pages[page].state == state) begin
        seen = 1'b1;
        return;
      end
    end
  endtask

  task automatic expect_request(page_t page, int cycles, string what);
    bit seen;
    wait_request(page, cycles, seen);
    if (!seen) fail($sformatf("%s: no grant request for page %07h", what, page));
  endtask

  task automatic expect_no_request(page_t page, int cycles, string what);
    bit seen;
    wait_request(page, cycles, seen);
    if (seen) fail($sformatf("%s: grant request for page %07h", what, page));
  endtask

  task automatic expect_state(page_t page, page_state_t state, int cycles, string what);
    bit seen;
    wait_state(page, state, cycles, seen);
    if (!seen)
      fail($sformatf("%s: page %07h is %s, expected %s", what, page,
                     pages.exists(page) ? pages[page].state.name() : "unknown", state.name()));
  endtask

  task automatic stop_traffic();
    miss_mode    = MISS_SCRIPT;
    miss_script.delete();
    host_percent = 0;
    host_script.delete();
  endtask

  // Every granted page must end with its notice
  task automatic drain(int cycles = 20000);
    int quiet = 0;
    stop_traffic();
    repeat (cycles) begin
      @(negedge mclk);
      if (active_pages.size() == 0 && !grant_outstanding && expected_events.size() == 0 &&
          !miss_valid && host_script.size() == 0 && far_queue.size() == 0)
        quiet++;
      else
        quiet = 0;
      if (quiet >= 400) begin
        if (mclk_up_known) config_settling = 1'b0;
        return;
      end
    end
    foreach (active_pages[i])
      fail($sformatf("page %07h still %s after the traffic stopped", active_pages[i],
                     pages[active_pages[i]].state.name()));
    if (active_pages.size() == 0)
      fail("block did not go quiet after the traffic stopped");
  endtask

  task automatic expect_quiet(int cycles, string what);
    longint mclk_before = activity_mclk;
    longint fclk_before = activity_fclk;
    wait_mclk(cycles);
    if (activity_mclk != mclk_before || activity_fclk != fclk_before)
      fail($sformatf("%s: %0d mclk and %0d fclk transfers while idle", what,
                     activity_mclk - mclk_before, activity_fclk - fclk_before));
  endtask

  task automatic configure(int enable, int threshold = 16, int guard = 64, int mark_limit = 16,
                           int succ = 8, int epoch = 1024);
    if (regs_apb.threshold() != threshold)      reg_write(REG_THRESHOLD, threshold);
    if (regs_apb.guard() != guard)              reg_write(REG_GUARD, guard);
    if (regs_apb.mark_limit() != mark_limit)    reg_write(REG_MARK_LIMIT, mark_limit);
    if (regs_apb.succ_threshold() != succ)      reg_write(REG_SUCC_THRESHOLD, succ);
    if (regs_apb.epoch_length() != epoch)       reg_write(REG_EPOCH_LENGTH, epoch);
    if (regs_apb.enable() != enable)            reg_write(REG_CTRL, enable);
  endtask

  task automatic bring_up();
    #40;
    pclk_reset_release();
    repeat (5) @(negedge pclk);
    fork
      mclk_reset_release();
      hclk_reset_release();
      fclk_reset_release();
    join
    wait_links_up();
    reads_exact = 1'b1;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    real per_page;
    configure(1);
    miss_mode             = MISS_HOT;
    hot_per_page          = 20;
    host_percent          = 100;
    host_inflight_percent = 4;
    forward_percent       = 50;
    far_latency_min       = 18;
    far_latency_max       = 22;
    wait_ns(1500);

    // Steady window
    window_reads  = 0;
    window_cycles = 0;
    window_open   = 1'b1;
    wait_ns(6000);
    window_open   = 1'b0;
    per_page = (window_reads > 0) ? real'(window_cycles) * 64.0 / real'(window_reads) : 1.0e9;
    note($sformatf("window: %0d far reads in %0d fclk cycles, %0d pages completed", window_reads,
                   window_cycles, stat_completed));
    if (per_page > 65.0)
      fail($sformatf("line throughput %0.1f fclk cycles per page, limit 65.0", per_page));

    drain();
    expect_quiet(1000, "idle after the workload");
    check_statistics();
    $display("FIGURE fclk_cycles_per_page %0.1f", per_page);
    $display("FIGURE verdict_latency_mclk %0d", latency_worst);
  endtask

  // Mixed traffic for the reset and backpressure runs
  task automatic start_mixed_traffic(int threshold);
    miss_mode             = MISS_HOT;
    hot_per_page          = threshold + 3;
    host_percent          = 60;
    host_inflight_percent = 3;
    forward_percent       = 70;
  endtask

  task automatic expect_progress(int cycles, string what);
    int done_before = stat_completed;
    wait_mclk(cycles + 2000);
    if (stat_completed == done_before) fail($sformatf("%s: no page completed", what));
  endtask

  task automatic run_reset_mclk();
    page_t     probe;
    bit [31:0] data;
    bit        error;
    int        waits;

    configure(1, 6, 32, 20);
    start_mixed_traffic(6);
    wait_ns(2000);

    // Reset in mid-traffic; miss_valid and host events stay up through it
    mclk_reset_assert();
    wait_mclk(3);
    apb_transfer(1'b0, REG_MISSES, '0, 4'h0, data, error, waits);
    if (!error || data != 0)
      fail($sformatf("statistics read during mclk reset: pslverr %b data %08h", error, data));
    reg_expect(REG_THRESHOLD, 6);
    status_expect(32'h0, 32'h9);
    mclk_reset_release();
    wait_links_up();

    // The configuration comes back without a write
    drain();
    probe = fresh_page();
    push_misses(probe, 6);
    expect_request(probe, 2000, "threshold 6 after mclk reset");
    expect_state(probe, PAGE_COMPLETED, 4000, "migration after mclk reset");
    start_mixed_traffic(6);
    expect_progress(2500, "traffic after mclk reset");

    drain();
    check_statistics();
    reg_read(REG_HOST_DROPPED, data, error);
    note($sformatf("HOST_DROPPED %0d, bench saw %0d dropped", data, host_dropped_seen));
    if (data > host_dropped_seen + 64)
      fail($sformatf("HOST_DROPPED %0d, at most %0d events went unanswered", data, host_dropped_seen));
  endtask

  // Lane 1 takes its first event into entry 0 and hrst_n falls two hclk
  // edges later, so the reader pops that entry as host_active falls. Ten
  // start offsets move the hclk to mclk phase through a whole beat.
  task automatic hclk_reset_lane_sweep();
    for (int phase = 0; phase < 10; phase++) begin
      repeat (20 + phase) @(negedge hclk);
      @(posedge hclk);
      repeat (12) host_push(line_of(cold_page(), rng.below(LINES_PER_PAGE)));
      repeat (4) @(negedge hclk);
      hclk_reset_assert();
      repeat (8) @(negedge hclk);
      hclk_reset_release();
      wait_links_up();
    end
  endtask

  task automatic run_reset_hclk();
    bit [31:0] dropped_before, data;
    bit        error;
    int        seen_before;

    configure(1, 8, 32);
    hclk_reset_lane_sweep();
    start_mixed_traffic(8);
    host_percent = 100;
    host_inflight_percent = 30;
    reg_read(REG_HOST_DROPPED, dropped_before, error);
    seen_before = host_dropped_seen;
    wait_ns(2000);

    hclk_reset_assert();
    wait_ns(30);
    status_expect(32'h5);
    wait_ns(20);
    hclk_reset_release();
    host_inflight_percent = 3;
    wait_links_up();

    expect_progress(3000, "traffic after hclk reset");
    drain();
    check_statistics();
    reg_read(REG_HOST_DROPPED, data, error);
    if (data > dropped_before + (host_dropped_seen - seen_before) ||
        data + 3 < dropped_before + (host_dropped_seen - seen_before))
      fail($sformatf("HOST_DROPPED %0d, expected %0d less at most 3 synchronizer cycles", data,
                     dropped_before + (host_dropped_seen - seen_before)));
    note($sformatf("host events: %0d ignored in reset, %0d dropped and counted", host_ignored_seen,
                   host_dropped_seen - seen_before));
  endtask

  task automatic run_reset_fclk();
    configure(1, 8, 32);
    start_mixed_traffic(8);
    ready_mode    = READY_RANDOM;
    ready_percent = 70;
    wait_ns(2000);

    fclk_reset_assert();
    wait_ns(30);
    status_expect(32'h3);
    wait_ns(60);
    fclk_reset_release();
    wait_links_up();

    expect_progress(3000, "traffic after fclk reset");
    drain();
    check_statistics();
  endtask

  // --------------------------------------------------------------------------
  // Far credits at the first edges after an fclk reset
  // --------------------------------------------------------------------------

  // Two request buffers return their credits at the first and second rising
  // edges after release. A read takes 80 fclk cycles, so no credit comes back
  // before both reads have left.
  task automatic run_early_credits();
    page_t page;

    configure(1, 1, 8);
    far_pool        = 2;
    far_latency_min = 80;
    far_latency_max = 80;
    fclk_reset_assert();
    repeat (5) @(negedge fclk);
    far_credit_early = 1'b1;
    fclk_reset_release();
    far_credit_early = 1'b0;
    wait_links_up();

    page = fresh_page();
    push_misses(page, 1);
    expect_state(page, PAGE_GRANTED, 2000, "far credits after fclk reset");
    for (int i = 0; i < 400 && requests_seen < 2 && far_queue.size() == requests_seen; i++)
      @(negedge mclk);
    if (requests_seen != 2)
      fail($sformatf("far credits after fclk reset: %0d of 2 reads sent on the credits sampled at the first two fclk edges after release",
                     requests_seen));

    // More buffers, so that the page completes whatever was lost
    far_owed        += 14;
    far_latency_min  = 16;
    far_latency_max  = 24;
    expect_state(page, PAGE_COMPLETED, 4000, "far credits after fclk reset");
    drain();
    check_statistics();
  endtask

  task automatic run_reset_pclk();
    page_t probe;
    int    requests;

    configure(1, 6, 40, 20);
    start_mixed_traffic(6);
    wait_ns(1500);

    pclk_reset_assert();
    wait_ns(60);
    pclk_reset_release();

    // First cycle after release
    reg_expect(REG_THRESHOLD, 32'h10);
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_GUARD, 32'h40);
    reg_expect(REG_MARK_LIMIT, 32'h10);
    reg_expect(REG_EPOCH_LENGTH, 32'h400);
    reg_expect(REG_SUCC_THRESHOLD, 32'h8);

    // Defaults reach the mclk copy once the link rejoins, so allocation stops
    wait_links_up();
    wait_mclk(400);
    requests = stat_started + stat_denied + (grant_outstanding ? 1 : 0);
    wait_mclk(1500);
    if (stat_started + stat_denied + (grant_outstanding ? 1 : 0) != requests)
      fail("grant requests after presetn returned CTRL.ENABLE to zero");
    drain();

    // The default threshold of 16 holds on mclk
    probe = fresh_page();
    push_misses(probe, 15);
    wait_mclk(200);
    reg_write(REG_CTRL, 1);
    expect_no_request(probe, 800, "15 misses at the default threshold");
    push_misses(probe, 1);
    expect_request(probe, 800, "16th miss at the default threshold");
    expect_state(probe, PAGE_COMPLETED, 4000, "migration after APB reset");

    configure(1, 6, 40, 20);
    start_mixed_traffic(6);
    expect_progress(2000, "traffic after the block is programmed again");
    drain();
    check_statistics();
  endtask

  task automatic run_races();
    page_t  page;
    longint stream_end;
    int     writes;

    configure(0, 2, 24, 255);
    forward_percent = 100;
    far_latency_min = 10;
    far_latency_max = 14;

    // Writes to a queued page around its allocation
    for (int round = 0; round < 4; round++) begin
      page = fresh_page();
      push_misses(page, 2);
      wait_mclk(200);
      for (int i = 0; i < 160; i++) host_push(line_of(page, rng.below(LINES_PER_PAGE)));
      stream_end = now_ps() + 161 * HCLK_PS;
      wait_ns(10 + 7 * round);
      reg_write(REG_CTRL, 1);
      expect_state(page, PAGE_COMPLETED, 8000, "write before allocation");
      if (pages[page].request_ps > stream_end) note("grant request after the write stream ended");
      reg_write(REG_CTRL, 0);
    end
    reg_write(REG_CTRL, 1);

    // A write in each cycle near the completion
    for (int delay = 0; delay < 14; delay++) begin
      page = fresh_page();
      push_misses(page, 2);
      expect_state(page, PAGE_GRANTED, 2000, "completion race");
      while (pages[page].state == PAGE_GRANTED && $countones(pages[page].taken) < LINES_PER_PAGE)
        @(negedge hclk);
      repeat (delay) @(negedge hclk);
      host_push(line_of(page, (delay * 7) % LINES_PER_PAGE));
      expect_state(page, PAGE_COMPLETED, 4000, $sformatf("completion race %0d", delay));
    end
    drain();

    // Two events to one line in one cycle count two marks
    configure(1, 2, 24, 1);
    far_latency_min = 40;
    far_latency_max = 44;
    page = fresh_page();
    push_misses(page, 2);
    expect_state(page, PAGE_GRANTED, 2000, "same-line pair");
    host_push(line_of(page, 9));
    host_push(line_of(page, 9));
    expect_state(page, PAGE_ABORTED, 4000, "two marks over a limit of one");
    drain();

    // Two lines of one page in one cycle are both copied again
    configure(1, 2, 24, 2);
    page = fresh_page();
    push_misses(page, 2);
    expect_state(page, PAGE_GRANTED, 2000, "two-line pair");
    while ($countones(pages[page].read_once) < 40) @(negedge hclk);
    host_push(line_of(page, 3));
    host_push(line_of(page, 30));
    expect_state(page, PAGE_COMPLETED, 6000, "two lines marked in one cycle");
    drain();

    // Steady writes end in an abort at the mark limit
    configure(1, 2, 200, 4);
    far_latency_min = 12;
    far_latency_max = 16;
    page = fresh_page();
    push_misses(page, 2);
    expect_state(page, PAGE_GRANTED, 2000, "steady writes");
    writes = 0;
    while (writes < 10 && pages[page].state == PAGE_GRANTED) begin
      host_push(line_of(page, rng.below(LINES_PER_PAGE)));
      writes++;
      wait_mclk(150);
    end
    expect_state(page, PAGE_ABORTED, 600, "steady writes");
    if (writes > 6) fail($sformatf("steady writes: page still in flight after %0d writes, limit 4", writes));
    drain();

    // Abort with reads in flight, then the next page
    configure(1, 2, 24, 2);
    far_latency_min = 60;
    far_latency_max = 70;
    page = fresh_page();
    push_misses(page, 2);
    begin
      page_t next = fresh_page();
      push_misses(next, 2);
      expect_state(page, PAGE_GRANTED, 2000, "abort in flight");
      while (pages[page].reads.size() < 8) @(negedge hclk);
      repeat (3) host_push(line_of(page, rng.below(8)));
      expect_state(page, PAGE_ABORTED, 4000, "abort with reads in flight");
      expect_state(next, PAGE_COMPLETED, 8000, "page after an abort");
    end
    drain();

    // Every line of a page in each slot is marked before its first read, and
    // each marked line is read exactly once more
    configure(1, 2, 800, 255);
    begin
      page_t sweep [$];
      for (int i = 0; i < SLOT_COUNT; i++) begin
        page = fresh_page();
        sweep.push_back(page);
        push_misses(page, 2);
        expect_request(page, 400, "mark sweep");
      end
      foreach (sweep[i])
        for (int line = 0; line < LINES_PER_PAGE; line++) host_push(line_of(sweep[i], line));
      foreach (sweep[i]) begin
        expect_state(sweep[i], PAGE_COMPLETED, 12000, "mark sweep");
        if (pages[sweep[i]].reads.size() != 2 * LINES_PER_PAGE)
          fail($sformatf("mark sweep: page %07h read %0d lines, expected %0d", sweep[i],
                         pages[sweep[i]].reads.size(), 2 * LINES_PER_PAGE));
      end
    end
    drain();
    check_statistics();
  endtask

  task automatic far_recovery(string what);
    bit [31:0] status;
    bit        error;
    int        completed_before = stat_completed;
    repeat (12) begin
      wait_ns(1000);
      reg_read(REG_STATUS, status, error);
      if (status[3]) break;
      if (stat_completed > completed_before + 2) break;
    end
    if (status[3]) begin
      note($sformatf("%s: far link stopped, recovered by fclk reset", what));
      far_stop_expected = 1'b1;
      wait_ns(200);
      fclk_reset_assert();
      wait_ns(30);
      fclk_reset_release();
      wait_links_up();
    end
    expect_progress(4000, what);
  endtask

  task automatic run_tag_error();
    bit [31:0] status;
    bit        error;

    configure(1, 4, 32);
    start_mixed_traffic(4);
    host_percent = 30;
    far_latency_min = 18;
    far_latency_max = 20;
    far_pool = 32;
    wait_ns(1000);

    // Duplicated response
    far_fault_dup = 1'b1;
    wait_ns(1500);
    reg_read(REG_STATUS, status, error);
    if (status[3]) fail("far link stopped after a duplicated response");
    expect_progress(3000, "after a duplicated response");

    // Duplicate, then the rest late but inside the time-out
    far_stall_after_fault = 200;
    far_fault_dup = 1'b1;
    wait_ns(2000);
    far_stall_after_fault = 0;
    reg_read(REG_STATUS, status, error);
    if (status[3]) fail("far link stopped after late responses inside the time-out");
    expect_progress(3000, "after late responses");

    // Dropped response
    far_fault_drop = 1'b1;
    far_recovery("after a dropped response");

    // Duplicate, then nothing until past the time-out
    far_stall_after_fault = 6000;
    far_fault_dup = 1'b1;
    wait_ns(4400 * 2.5);
    status_expect(32'h9, 32'h9);
    far_stop_expected = 1'b1;
    wait_ns(500);
    fclk_reset_assert();
    far_stall_after_fault = 0;
    wait_ns(30);
    fclk_reset_release();
    wait_links_up();
    expect_progress(4000, "after a far stop and fclk reset");
    drain();
    check_statistics();
    note($sformatf("%0d tag errors, %0d fclk resets, %0d far link losses", far_faults, far_resets, stat_far_flushes));
  endtask

  // --------------------------------------------------------------------------
  // Stale far response after a restart
  // --------------------------------------------------------------------------

  // A page waits to copy line 7 again while the first read of a second page,
  // the only read out, meets an extra response. The second page is allocated
  // while the first reads, so that the re-copy may leave about 45 fclk cycles
  // after that read, long before its response. The waiting page may complete
  // or abort, but never with the data of that read.
  task automatic stale_response_case(int latency);
    string      what = $sformatf("stale far response at latency %0d", latency);
    page_t      held, probe;
    line_addr_t target;

    far_latency_min = 18;
    far_latency_max = 20;
    held   = fresh_page();
    target = line_of(held, 7);
    probe  = fresh_page();
    push_misses(held, 1);
    expect_state(held, PAGE_GRANTED, 2000, what);

    // A mark holds the first pass too, so the write follows its last read
    for (int i = 0; i < 2000 && pages[held].reads.size() < 48; i++) @(negedge mclk);
    push_misses(probe, 1);
    for (int i = 0; i < 2000 && pages[held].reads.size() < LINES_PER_PAGE; i++) @(negedge mclk);
    host_push(target);
    for (int i = 0; i < 2000 && pages[held].state == PAGE_GRANTED &&
                    ($countones(pages[held].taken) < LINES_PER_PAGE || far_queue.size() > 0); i++)
      @(negedge mclk);
    if (pages[held].state != PAGE_GRANTED || $countones(pages[held].taken) < LINES_PER_PAGE || far_queue.size() > 0)
      fail($sformatf("%s: page %07h is %s with %0d lines taken and %0d reads in the far tier before the extra response",
                     what, held, pages[held].state.name(), $countones(pages[held].taken), far_queue.size()));

    // Extra response with nothing outstanding, then one behind the next read
    far_latency_min = latency;
    far_latency_max = latency;
    far_extra_tag   = 7'd0;
    far_extra_due   = fclk_count;
    wait (far_extra_due == NEVER);
    far_extra_tag   = 7'd5;
    far_extra_armed = 1'b1;

    for (int i = 0; i < 4000 && pages[held].state == PAGE_GRANTED; i++) @(negedge mclk);
    if (far_extra_armed || far_extra_met != 1 || far_extra_behind != line_of(probe, 0))
      fail($sformatf("%s: the extra response met %0d reads in the far tier, expected the read of %09h alone",
                     what, far_extra_armed ? 0 : far_extra_met, line_of(probe, 0)));
    far_extra_armed = 1'b0;

    // Outcome
    if (pages[held].state == PAGE_COMPLETED && pages[held].data[7] == far_view.data(line_of(probe, 0)))
      fail($sformatf("stale far response: page %07h completed holding line 0 of page %07h as its line 7 (latency %0d)",
                     held, probe, latency));
    else if (pages[held].state == PAGE_COMPLETED || pages[held].state == PAGE_ABORTED)
      note($sformatf("%s: page %07h %s", what, held, pages[held].state == PAGE_ABORTED ? "aborted" : "completed"));
    else
      fail($sformatf("stale far response: page %07h is %s, expected its notice (latency %0d)", held,
                     pages[held].state.name(), latency));
    while (far_queue.size() > 0) @(negedge fclk);
  endtask

  // The fclk reset takes away the credits that the block holds. The first
  // credit after it is sampled at the third edge, clear of the two that
  // run_early_credits judges.
  task automatic run_stale_response();
    configure(1, 1, 500, 255);
    fclk_reset_assert();
    far_credit_single = 1'b1;
    wait_ns(30);
    fclk_reset_release();
    far_credit_start += 1;
    wait_links_up();
    stale_response_case(105);
    stale_response_case(150);
    wait_mclk(100);
    reg_expect(REG_FAR_FLUSHES, stat_far_flushes);
    reg_expect(REG_COMPLETED, stat_completed);
    reg_expect(REG_ABORTED, stat_aborted);
  endtask

  task automatic run_registers();
    bit [11:0] config_list [6] = '{REG_CTRL, REG_THRESHOLD, REG_SUCC_THRESHOLD, REG_EPOCH_LENGTH,
                                   REG_GUARD, REG_MARK_LIMIT};
    bit [11:0] unmapped [6] = '{12'h01C, 12'h020, 12'h0FC, 12'h13C, 12'h200, 12'hFFC};
    bit [11:0] read_only [4] = '{REG_STATUS, REG_MISSES, REG_LINES_READ, REG_HOST_DROPPED};
    bit [31:0] data;
    bit        error;
    int        waits;
    page_t     probe;

    // Reset values
    foreach (config_list[i]) reg_expect(config_list[i], reg_reset(config_list[i]));
    reg_expect(REG_STATUS, 32'h7);
    for (bit [11:0] a = REG_MISSES; a <= REG_HOST_DROPPED; a += 4) reg_expect(a, 0);

    // Unmapped and read-only addresses
    foreach (unmapped[i]) begin
      reg_expect(unmapped[i], 0, 1'b1);
      reg_write(unmapped[i], 32'hFFFF_FFFF);
    end
    foreach (read_only[i]) reg_write(read_only[i], 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h7);
    reg_expect(REG_MISSES, 0);
    foreach (config_list[i]) reg_expect(config_list[i], regs_apb.read(config_list[i]));

    // Masks and the epoch clamp
    foreach (config_list[i]) begin
      reg_write(config_list[i], 32'hFFFF_FFFF);
      reg_expect(config_list[i], regs_apb.read(config_list[i]));
      reg_write(config_list[i], 32'h0);
      reg_expect(config_list[i], regs_apb.read(config_list[i]));
    end
    reg_expect(REG_EPOCH_LENGTH, 32'h100);
    reg_write(REG_EPOCH_LENGTH, 32'hFF);
    reg_expect(REG_EPOCH_LENGTH, 32'h100);
    reg_write(REG_EPOCH_LENGTH, 32'h101);
    reg_expect(REG_EPOCH_LENGTH, 32'h101);

    // Byte strobes
    for (int i = 0; i < 24; i++) begin
      bit [11:0] a = config_list[rng.below(6)];
      reg_write(a, rng.next(), 4'(rng.range(1, 15)));
      reg_expect(a, regs_apb.read(a));
    end
    reg_write(REG_EPOCH_LENGTH, 32'h0000_3400, 4'b0010);
    reg_expect(REG_EPOCH_LENGTH, regs_apb.read(REG_EPOCH_LENGTH));
    foreach (config_list[i]) reg_write(config_list[i], reg_reset(config_list[i]));

    // Write and statistics read while mclk is in reset
    mclk_reset_assert();
    wait_ns(60);
    apb_transfer(1'b1, REG_THRESHOLD, 32'd3, 4'hF, data, error, waits);
    regs_apb.write(REG_THRESHOLD, 32'd3, 4'hF);
    if (error || waits > 2) fail($sformatf("write during mclk reset: pslverr %b, %0d wait states", error, waits));
    apb_transfer(1'b1, REG_CTRL, 32'd1, 4'hF, data, error, waits);
    regs_apb.write(REG_CTRL, 32'd1, 4'hF);
    if (error || waits > 2) fail($sformatf("write during mclk reset: pslverr %b, %0d wait states", error, waits));
    apb_transfer(1'b0, REG_COMPLETED, '0, 4'h0, data, error, waits);
    if (!error || data != 0) fail($sformatf("statistics read during mclk reset: pslverr %b data %08h", error, data));
    status_expect(32'h0, 32'h9);
    mclk_reset_release();

    // A write while the configuration is being sent again waits for the copy
    #(real'(PCLK_PS) * 2 / 1000.0);
    reg_write(REG_MARK_LIMIT, 32'h30);
    wait_links_up();
    reg_expect(REG_MARK_LIMIT, 32'h30);
    reg_expect(REG_THRESHOLD, 32'd3);
    probe = fresh_page();
    push_misses(probe, 3);
    expect_request(probe, 3000, "configuration written during mclk reset");
    expect_state(probe, PAGE_COMPLETED, 4000, "configuration written during mclk reset");

    // Back-to-back writes; the second waits for the first copy
    reg_write(REG_THRESHOLD, 32'd2);
    reg_write(REG_GUARD, 32'd20);
    probe = fresh_page();
    push_misses(probe, 2);
    expect_request(probe, 3000, "threshold 2");
    drain();
    reg_expect(REG_THRESHOLD, 32'd2);
    reg_expect(REG_GUARD, 32'd20);
    check_statistics();
  endtask

  task automatic run_idle();
    page_t probe;
    bit    seen;

    configure(1);
    expect_quiet(2000, "idle");

    for (int domain = 0; domain < 4; domain++) begin
      note($sformatf("idle reset of %s", domain == 0 ? "mclk" : domain == 1 ? "hclk" : domain == 2 ? "fclk" : "pclk"));
      case (domain)
        0: begin
          mclk_reset_assert();
          wait_ns(40);
          status_expect(32'h0, 32'h9);
          mclk_reset_release();
        end
        1: begin
          hclk_reset_assert();
          wait_ns(40);
          status_expect(32'h5);
          hclk_reset_release();
        end
        2: begin
          fclk_reset_assert();
          wait_ns(40);
          status_expect(32'h3);
          fclk_reset_release();
        end
        default: begin
          pclk_reset_assert();
          wait_ns(60);
          pclk_reset_release();
        end
      endcase
      wait_links_up();
      expect_quiet(600, "idle after a reset");

      // Traffic still works, after programming CTRL.ENABLE again when presetn cleared it
      probe = fresh_page();
      push_misses(probe, 16);
      if (domain == 3) begin
        expect_no_request(probe, 600, "hot page with CTRL.ENABLE back at its default");
        configure(1);
      end
      expect_state(probe, PAGE_GRANTED, 3000, "migration after an idle reset");
      for (int i = 0; i < 3; i++) host_push(line_of(probe, i));
      for (int i = 0; i < 3; i++) host_push(line_of(cold_page(), i));
      expect_state(probe, PAGE_COMPLETED, 4000, "migration after an idle reset");
      drain();
    end
    expect_quiet(1000, "idle at the end");
    check_statistics();
  endtask

  // --------------------------------------------------------------------------
  // Scrub refresh and epoch hold
  // --------------------------------------------------------------------------

  // Stimulus only: pages placed by the set hash of the specification. Tags
  // come from a serial number in a region that no other stimulus uses.
  int scrub_serial;

  function automatic page_t page_of_set(bit [9:0] set);
    bit [17:0] tag = {4'h7, 14'(scrub_serial)};
    scrub_serial++;
    return {tag, set ^ tag[9:0] ^ {tag[17:10], 2'b00}};
  endfunction

  // Rows 0 to 7 are kept for the probes
  function automatic void push_spread(int count);
    repeat (count) push_misses(page_of_set(10'(32 + (scrub_serial * 397) % 992)), 1);
  endfunction

  // Page pairs on the banks of one set[1], every read slot to one W macro
  function automatic void push_pairs(bit half, int count);
    for (int i = 0; i < count; i++)
      push_misses(page_of_set({8'(8 + (i / 2) % 248), half, 1'(i)}), 1);
  endfunction

  // Every read slot to one bank, in every configuration
  function automatic void push_one_bank(bit [1:0] bank, int count);
    for (int i = 0; i < count; i++)
      push_misses(page_of_set({8'(8 + i % 248), bank}), 1);
  endfunction

  task automatic settle_misses();
    while (miss_script.size() > 0 || miss_valid) @(negedge mclk);
    wait_mclk(40);
  endtask

  function automatic bit requested_since(page_t page, longint since);
    return pages.exists(page) && pages[page].state != PAGE_IDLE && pages[page].state != PAGE_CLEARED &&
           pages[page].request_ps >= since;
  endfunction

  // Misses are counted from an mclk reset with EPOCH_LENGTH at 256, so the
  // epoch of each miss is known while no scrubber is starved. Probe misses
  // keep 16 misses clear of every epoch boundary.
  localparam int SCRUB_EPOCH = 256;

  task automatic scrub_epochs_start();
    drain();
    mclk_reset_assert();
    wait_ns(40);
    mclk_reset_release();
    wait_links_up();
    configure(1, 64, 64, 16, 15, SCRUB_EPOCH);
    wait_mclk(400);
    scrub_serial = 0;
    miss_spacing = 3;
  endtask

  // Two probes in epoch 5, then spaced misses into epoch 6, so that every
  // scrubber starts a pass at 6, and a stream with no gap that starves one
  // scrubber from there. The epoch may then be held at 10, no sooner.
  task automatic epoch_hold_probes(bit one_bank);
    string  stream = one_bank ? "one-bank stream" : "page pairs";
    page_t  aged, recent;
    longint since;

    reg_write(REG_THRESHOLD, 64);
    wait_mclk(200);
    if (stat_misses < 5 * SCRUB_EPOCH + 16)
      push_spread(5 * SCRUB_EPOCH + 16 - stat_misses);
    aged   = page_of_set(10'd8);
    recent = page_of_set(10'd13);
    push_misses(aged, 24);
    push_misses(recent, 48);
    settle_misses();
    reg_write(REG_THRESHOLD, 2);
    wait_mclk(200);
    if (stat_misses < 5 * SCRUB_EPOCH + 16 || stat_misses > 6 * SCRUB_EPOCH - 32)
      fail($sformatf("epoch hold, %s: probes end at miss %0d, outside epoch 5", stream, stat_misses));

    push_spread(6 * SCRUB_EPOCH + 16 - stat_misses);
    if (one_bank)
      push_one_bank(2'd2, 4 * SCRUB_EPOCH + 112);
    else
      push_pairs(1'b1, 4 * SCRUB_EPOCH + 112);
    push_misses(aged, 1);
    push_misses(recent, 1);
    since = now_ps();
    while (stat_misses < 6 * SCRUB_EPOCH + 16) @(negedge mclk);
    miss_spacing = 0;
    settle_misses();
    wait_mclk(260);
    if (stat_misses != 10 * SCRUB_EPOCH + 130)
      fail($sformatf("epoch hold, %s: %0d misses counted, expected %0d", stream, stat_misses,
                     10 * SCRUB_EPOCH + 130));

    // Five epochs or more leave 24 >> 5 = 0 and 48 >> 5 = 1
    if (requested_since(aged, since))
      fail($sformatf("epoch hold, %s: page %07h offered at a count of 2, 24 misses five epochs before; the epoch was held before a starved pass had lasted four epochs",
                     stream, aged));
    if (!requested_since(recent, since))
      fail($sformatf("epoch hold, %s: page %07h not offered at a count of 2, 48 misses five epochs before",
                     stream, recent));
    miss_spacing = 3;
  endtask

  // A count through a refreshing pass of every bank, with spaced misses that
  // leave every scrubber free slots. C-LP's skip rule refreshes at epoch 4 at
  // the latest, release 1.0 at every epoch. Then the page-pair hold.
  task automatic run_scrub_epochs();
    page_t  probe [4];
    longint since;

    scrub_epochs_start();
    foreach (probe[bank]) begin
      probe[bank] = page_of_set(10'(4 + bank));
      push_misses(probe[bank], 32);
    end
    settle_misses();
    push_spread(5 * SCRUB_EPOCH + 120 - stat_misses);
    settle_misses();
    if (stat_misses != 5 * SCRUB_EPOCH + 120)
      fail($sformatf("scrub refresh: %0d misses counted, expected %0d", stat_misses, 5 * SCRUB_EPOCH + 120));

    // Five epochs leave 32 >> 5 = 1, so the second miss reaches 3
    reg_write(REG_THRESHOLD, 3);
    wait_mclk(200);
    since = now_ps();
    foreach (probe[bank]) push_misses(probe[bank], 1);
    settle_misses();
    wait_mclk(500);
    foreach (probe[bank])
      if (requested_since(probe[bank], since))
        fail($sformatf("scrub refresh, bank %0d: page %07h offered at a count of 2, 32 misses five epochs before",
                       bank, probe[bank]));
    foreach (probe[bank]) push_misses(probe[bank], 1);
    settle_misses();
    wait_mclk(500);
    foreach (probe[bank])
      if (!requested_since(probe[bank], since))
        fail($sformatf("scrub refresh, bank %0d: page %07h not offered at a count of 3, 32 misses five epochs before",
                       bank, probe[bank]));

    epoch_hold_probes(1'b0);
    drain();
    check_statistics();
  endtask

  // The hold's lower bound with one bank starved, in every configuration
  task automatic run_starved_hold();
    scrub_epochs_start();
    epoch_hold_probes(1'b1);
    drain();
    check_statistics();
  endtask

  task automatic run_promotion();
    page_t         page, other, pages_full [8];
    hotness_model  model;
    bit            offered;
    bit [31:0]     promoted0, refused0, dropped0, value;
    bit            error;

    configure(1, 5, 16, 16, 15, 32'hFFFF);
    model = new(5);

    // Counting to the threshold, with one-miss pages in between
    page = fresh_page();
    for (int i = 0; i < 4; i++) begin
      other = fresh_page();
      push_misses(page, 1);
      push_misses(other, 1);
      offered = model.miss(page);
      if (offered) fail("reference model offered before the threshold");
    end
    expect_no_request(page, 600, "four misses at threshold 5");
    push_misses(page, 1);
    if (!model.miss(page)) fail("reference model did not offer at the threshold");
    expect_request(page, 600, "fifth miss at threshold 5");
    expect_state(page, PAGE_COMPLETED, 4000, "counted page");

    // Re-promotion of a completed page is dropped
    reg_read(REG_DROPPED, dropped0, error);
    push_misses(page, 6);
    expect_no_request(page, 800, "completed page offered again");
    reg_read(REG_DROPPED, value, error);
    if (value <= dropped0) fail("DROPPED did not count the offers of a completed page");

    // Hot pages alone fill seven entries, the eighth is kept for a successor.
    // Both refused pages cross again on their next miss.
    reg_write(REG_CTRL, 0);
    reg_read(REG_PROMOTED, promoted0, error);
    reg_read(REG_REFUSED, refused0, error);
    foreach (pages_full[i]) begin
      pages_full[i] = fresh_page();
      push_misses(pages_full[i], 5);
    end
    page = fresh_page();
    push_misses(page, 5);
    wait_mclk(300);
    reg_expect(REG_PROMOTED, promoted0 + QUEUE_PAGES - 1);
    reg_expect(REG_REFUSED, refused0 + 2);
    reg_write(REG_CTRL, 1);
    for (int i = 0; i < QUEUE_PAGES - 1; i++) expect_state(pages_full[i], PAGE_COMPLETED, 4000, "queued page");
    expect_no_request(pages_full[QUEUE_PAGES - 1], 300, "refused page before its next miss");
    expect_no_request(page, 10, "refused page before its next miss");
    push_misses(pages_full[QUEUE_PAGES - 1], 1);
    push_misses(page, 1);
    expect_state(pages_full[QUEUE_PAGES - 1], PAGE_COMPLETED, 4000, "refused page on its next miss");
    expect_state(page, PAGE_COMPLETED, 4000, "refused page on its next miss");
    drain();

    // Four pages that share a set are all counted, in each bank
    for (int bank = 0; bank < 4; bank++) begin
      page_t group [4];
      foreach (group[way]) group[way] = page_in_set(2, bank, way);
      for (int round = 0; round < 5; round++)
        foreach (group[way]) push_misses(group[way], 1);
      foreach (group[way]) expect_state(group[way], PAGE_COMPLETED, 4000, "four pages sharing a set");
    end

    // Pages in neighbouring rows of one bank are counted apart
    for (int bank = 0; bank < 4; bank++) begin
      page_t low_row  = page_in_set(3, bank, 0);
      page_t high_row = low_row ^ 28'h4;
      push_misses(low_row, 4);
      while (miss_script.size() > 0) @(negedge mclk);
      wait_mclk(40);
      push_misses(high_row, 1);
      expect_no_request(high_row, 300, "one miss next to a page with four");
      push_misses(low_row, 1);
      expect_request(low_row, 600, "fifth miss next to a page with one");
    end
    drain();

    // Single-bank stream with the intake rate watched
    reg_write(REG_EPOCH_LENGTH, 32'h40);
    reg_expect(REG_EPOCH_LENGTH, 32'h100);
    page = fresh_page();
    intake_checks = 0;
    push_misses(page, 1500);
    while (miss_script.size() > 0) @(negedge mclk);
    if (intake_checks < 2000) fail($sformatf("intake rate checked on %0d cycles only", intake_checks));
    drain();

    // Decay over several epochs of spread misses
    other = fresh_page();
    push_misses(other, 4);
    miss_spacing = 3;
    for (int i = 0; i < 1200; i++) push_misses(fresh_page(), 1);
    while (miss_script.size() > 0) @(negedge mclk);
    miss_spacing = 0;
    push_misses(other, 4);
    expect_no_request(other, 800, "decayed page");

    // Epoch held by a scrubber that a one-bank stream starves, in each bank.
    // Each probe page has one miss at threshold 2, so a second miss promotes
    // it only if no epoch has passed in between. The early probe shows that
    // epochs passed, so the late probes, untouched for longer, must not be
    // promoted either. The late probes are 200 misses apart, so that one of
    // them comes exactly 16 epochs after its first miss if the epoch were
    // never held.
    reg_write(REG_THRESHOLD, 2);
    for (int bank = 0; bank < 4; bank++) begin
      page_t stream_page = page_in_set(8, bank, 0);
      page_t early       = page_in_set(9, bank, 0);
      page_t late [2];
      late[0] = page_in_set(10, bank, 0);
      late[1] = page_in_set(11, bank, 0);
      push_misses(early, 1);
      push_misses(late[0], 1);
      push_misses(late[1], 1);
      push_misses(stream_page, 1022);
      push_misses(early, 1);
      push_misses(stream_page, 2927);
      push_misses(late[0], 1);
      push_misses(stream_page, 199);
      push_misses(late[1], 1);
      while (miss_script.size() > 0) @(negedge mclk);
      wait_mclk(100);
      if (pages.exists(early) && pages[early].state != PAGE_IDLE)
        note($sformatf("epoch hold, bank %0d: no epoch passed in 1,022 misses, late probes not judged", bank));
      else
        foreach (late[i])
          if (pages.exists(late[i]) && pages[late[i]].state != PAGE_IDLE)
            fail($sformatf("epoch hold, bank %0d: page %07h promoted by its second miss, %0d misses after its first",
                           bank, late[i], 3952 + 199 * i));
      drain();
    end
    reg_write(REG_THRESHOLD, 5);

    // Hot page whose migration aborted is offered again
    reg_write(REG_EPOCH_LENGTH, 32'hFFFF);
    reg_write(REG_MARK_LIMIT, 0);
    page = fresh_page();
    push_misses(page, 5);
    expect_state(page, PAGE_GRANTED, 2000, "hot page");
    host_push(line_of(page, 1));
    expect_state(page, PAGE_ABORTED, 3000, "hot page with one mark over a limit of zero");
    reg_write(REG_MARK_LIMIT, 16);
    begin
      bit seen = 1'b0;
      for (int i = 0; i < 40 && !seen; i++) begin
        push_misses(page, 1);
        wait_request(page, 50, seen);
      end
      if (!seen) fail("aborted hot page was not offered again");
    end
    expect_state(page, PAGE_COMPLETED, 4000, "hot page after its abort");
    drain();

    // Successor follows its predecessor, with three predecessors in each bank
    reg_write(REG_THRESHOLD, 10);
    reg_write(REG_SUCC_THRESHOLD, 3);
    for (int bank = 0; bank < 4; bank++) begin
      page_t first [3], second [3];
      foreach (first[k]) begin
        first[k]  = page_in_set(4 + k, bank, 0);
        second[k] = fresh_page();
      end
      for (int round = 0; round < 6; round++)
        foreach (first[k]) begin
          push_misses(first[k], 1);
          push_misses(second[k], 1);
          push_misses(fresh_page(), 1);
        end
      foreach (first[k]) begin
        push_misses(first[k], 4);
        expect_request(first[k], 800, "predecessor");
        expect_request(second[k], 800, "successor at confidence 3");
      end
      drain();
    end

    // Below the confidence threshold no successor follows
    begin
      page_t first = fresh_page();
      page_t second = fresh_page();
      reg_write(REG_SUCC_THRESHOLD, 15);
      for (int round = 0; round < 6; round++) begin
        push_misses(first, 1);
        push_misses(second, 1);
        push_misses(fresh_page(), 1);
      end
      push_misses(first, 4);
      expect_request(first, 800, "predecessor");
      expect_no_request(second, 800, "successor at confidence 15");
      drain();
    end
    check_statistics();
  endtask

  task automatic run_grant();
    page_t page, kept;
    page_t batch [$];

    configure(1, 4, 16);

    // Refused pages get no lines and no notice
    for (int i = 0; i < 6; i++) begin
      page = fresh_page();
      if (i % 2 == 0) refuse_pages[page] = 1'b1;
      batch.push_back(page);
      push_misses(page, 4);
    end
    foreach (batch[i])
      expect_state(batch[i], refuse_pages.exists(batch[i]) ? PAGE_REFUSED : PAGE_COMPLETED, 5000, "refusals");
    drain();

    // Pages the controller already holds are never rewritten
    for (int i = 0; i < 3; i++) begin
      page = fresh_page();
      resident[page] = 1'b1;
      push_misses(page, 4);
      expect_state(page, PAGE_REFUSED, 3000, "resident page");
    end

    // A completed page leaves the recent list and is offered again
    kept = fresh_page();
    push_misses(kept, 4);
    expect_state(kept, PAGE_COMPLETED, 4000, "page to be offered again");
    batch.delete();
    for (int i = 0; i < 18; i++) begin
      page = fresh_page();
      batch.push_back(page);
      push_misses(page, 4);
      expect_request(page, 2000, "pages between");
    end
    foreach (batch[i]) expect_state(batch[i], PAGE_COMPLETED, 8000, "pages between");
    push_misses(kept, 4);
    expect_state(kept, PAGE_REFUSED, 3000, "resident page offered after the recent list");
    drain();

    // Long grant latency with writes to the page while its grant is outstanding
    grant_latency_min = 300;
    grant_latency_max = 320;
    page = fresh_page();
    push_misses(page, 4);
    expect_state(page, PAGE_REQUESTED, 2000, "slow grant");
    wait_mclk(50);
    for (int i = 0; i < 4; i++) host_push(line_of(page, 5 * i));
    expect_state(page, PAGE_COMPLETED, 5000, "slow grant");

    // More marks than the limit before the grant arrives
    reg_write(REG_MARK_LIMIT, 2);
    page = fresh_page();
    push_misses(page, 4);
    expect_state(page, PAGE_REQUESTED, 2000, "marks before the grant");
    wait_mclk(50);
    for (int i = 0; i < 3; i++) host_push(line_of(page, 9 * i));
    expect_state(page, PAGE_ABORTED, 5000, "three marks over a limit of two before the grant");
    reg_write(REG_MARK_LIMIT, 16);
    drain();

    // Each slot in turn reads its page alone. Pages are allocated 180 cycles
    // apart and wait one long guard, so the earlier slots stay busy until the
    // last page has its slot, and each page has finished its reads before the
    // next one starts.
    grant_latency_min = 2;
    grant_latency_max = 8;
    configure(1, 2, 2500);
    batch.delete();
    for (int i = 0; i < SLOT_COUNT; i++) begin
      page = fresh_page();
      batch.push_back(page);
      push_misses(page, 2);
      wait_mclk(180);
    end
    foreach (batch[i]) begin
      expect_state(batch[i], PAGE_COMPLETED, 4000, "page read alone");
      if (pages[batch[i]].reads.size() != LINES_PER_PAGE)
        fail($sformatf("page read alone: %07h read %0d lines", batch[i], pages[batch[i]].reads.size()));
    end
    configure(1, 4, 16);
    drain();

    // Random refusals under load
    grant_latency_min = 1;
    grant_latency_max = 30;
    refuse_percent    = 30;
    start_mixed_traffic(4);
    expect_progress(2000, "random refusals");
    drain();
    check_statistics();
  endtask

  task automatic run_backpressure();
    page_t held [$];
    int    completed_before;

    configure(1, 6, 32, 64);
    start_mixed_traffic(6);

    // Random and bursty ready
    ready_mode    = READY_RANDOM;
    ready_percent = 35;
    expect_progress(6000, "random nt_wr_ready");
    ready_mode = READY_BURSTY;
    expect_progress(6000, "bursty nt_wr_ready");

    // Ready held low, then an fclk reset: every slot holding an untaken line aborts,
    // and a slot that has read nothing may go on
    ready_mode = READY_NEVER;
    wait_ns(1500);
    miss_mode    = MISS_SCRIPT;
    host_percent = 0;
    foreach (active_pages[i])
      if (pages[active_pages[i]].state == PAGE_GRANTED && pages[active_pages[i]].lines_untaken() > 0) begin
        held.push_back(active_pages[i]);
        pages[active_pages[i]].require_abort("it held untaken lines at frst_n");
      end
    if (held.size() == 0) fail("no slot held an untaken line at the fclk reset");
    fclk_reset_assert();
    wait_ns(25);
    fclk_reset_release();
    foreach (held[i]) expect_state(held[i], PAGE_ABORTED, 3000, "slot under backpressure at fclk reset");
    ready_mode = READY_ALWAYS;
    wait_links_up();
    start_mixed_traffic(6);
    expect_progress(2000, "engine after fclk reset under backpressure");

    // Unbounded host burst
    host_percent          = 100;
    host_inflight_percent = 8;
    wait_ns(4000);
    drain();
    check_statistics();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  bit bench_started;

  initial begin : main
    #0.01;
    case (test_name)
      "tag_error": watchdog_ns = 60000.0;
      "promotion": watchdog_ns = 100000.0;
      default:     watchdog_ns = 40000.0;
    endcase
    if (!(test_name inside {"workload", "reset_mclk", "reset_hclk", "reset_fclk", "reset_pclk", "races", "tag_error", "registers", "idle", "promotion", "grant", "backpressure"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
    note($sformatf("run %s, seed %0d, mclk period %0d ps", test_name, seed, mclk_ps));
    bring_up();
    bench_started = 1'b1;
  end

  // Each run is its own process to keep the simulator's code small
  initial begin
    wait (bench_started);
    if (test_name == "workload") begin
      run_workload();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "reset_mclk") begin
      run_reset_mclk();
      run_starved_hold();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "reset_hclk") begin
      run_reset_hclk();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "reset_fclk") begin
      run_reset_fclk();
      run_early_credits();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "reset_pclk") begin
      run_reset_pclk();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "races") begin
      run_races();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "tag_error") begin
      run_tag_error();
      run_stale_response();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "registers") begin
      run_registers();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "idle") begin
      run_idle();
      run_scrub_epochs();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "promotion") begin
      run_promotion();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "grant") begin
      run_grant();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "backpressure") begin
      run_backpressure();
      finish_bench();
    end
  end

  task automatic finish_bench();
    note($sformatf("verdict latency worst %0d mclk cycles, %0d host events, %0d pages completed",
                   latency_worst, host_sampled, stat_completed));
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $error("testbench found %0d errors", error_count);
    end
    $finish;
  endtask

  initial begin : watchdog
    #1;
    while ($realtime < watchdog_ns) #100;
    fail($sformatf("watchdog at %0.0f ns in run %s", watchdog_ns, test_name));
    finish_bench();
  end

endmodule
