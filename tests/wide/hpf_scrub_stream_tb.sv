// ============================================================================
// hpf_scrub_stream_tb.sv -- scrub and hold stream against a golden trace
// ============================================================================

`timescale 1ns/1ps

module hpf_scrub_stream_tb;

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

  samoa_hpf dut (.*);

  // ==========================================================================
  // Run options and errors
  // ==========================================================================

  // +golden=FILE, +record to print the trace in place of comparing it, and
  // +show_window=N to print the samples of window N
  localparam string GOLDEN_DEFAULT = "tests/wide/hpf_scrub_stream.golden";
  localparam int    WINDOW         = 256;
  localparam real   WATCHDOG_NS    = 40_000.0;

  string  golden_path = GOLDEN_DEFAULT;
  bit     record = 1'b0;
  int     show_window = -1;
  real    mclk_ns = 1.111;
  longint mclk_ps = 1111;
  int     error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 50) $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  initial begin
    if ($value$plusargs("golden=%s", golden_path)) begin end
    if ($value$plusargs("period_ns=%f", mclk_ns)) begin end
    record  = $test$plusargs("record");
    if ($value$plusargs("show_window=%d", show_window)) begin end
    mclk_ps = longint'(mclk_ns * 1000.0);
  end

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // Start phases of the locked bench, so that no two clocks share an edge
  // at zero
  initial begin
    #0.001;
    mrst_n  = 1'b0;
    hrst_n  = 1'b0;
    frst_n  = 1'b0;
    presetn = 1'b0;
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

  // ==========================================================================
  // APB master
  // ==========================================================================

  localparam logic [11:0] REG_CTRL           = 12'h000;
  localparam logic [11:0] REG_THRESHOLD      = 12'h004;
  localparam logic [11:0] REG_SUCC_THRESHOLD = 12'h008;
  localparam logic [11:0] REG_EPOCH_LENGTH   = 12'h00C;
  localparam logic [11:0] REG_STATUS         = 12'h018;
  localparam logic [11:0] REG_MISSES         = 12'h100;
  localparam logic [11:0] REG_PROMOTED       = 12'h104;
  localparam logic [11:0] REG_DROPPED        = 12'h108;
  localparam logic [11:0] REG_REFUSED        = 12'h10C;
  localparam logic [11:0] REG_STARTED        = 12'h110;
  localparam logic [11:0] REG_DENIED         = 12'h114;
  localparam logic [11:0] REG_COMPLETED      = 12'h118;

  // One transfer at a time
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int waits = 0;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    apb_pstrb   = write ? 4'hF : 4'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 200);
    if (waits >= 200) fail($sformatf("APB transfer to %03h never ended", addr));
    rdata = apb_prdata;
    if (apb_pslverr !== 1'b0) fail($sformatf("APB transfer to %03h ended in error", addr));
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    apb_transfer(1'b0, addr, '0, data);
  endtask

  // ==========================================================================
  // DRAM cache controller
  // ==========================================================================

  // Every fourth grant request is granted, the others refused. The answer
  // comes a fixed number of cycles after the request.
  localparam int GRANT_DELAY = 3;

  int  requests = 0;
  int  grants = 0;
  int  notices = 0;
  int  lines_taken = 0;
  int  answer_in = -1;
  bit  answer_ok = 1'b0;

  always @(negedge mclk) begin : controller
    nt_gnt_valid = 1'b0;
    nt_gnt_ok    = 1'b0;
    if (mrst_n === 1'b1) begin
      if (nt_req_valid === 1'b1) begin
        if (answer_in >= 0) fail($sformatf("grant request for %07h with another outstanding", nt_req_page));
        answer_in = GRANT_DELAY;
        answer_ok = requests % 4 == 0;
        requests++;
      end else if (answer_in > 0) begin
        answer_in--;
      end else if (answer_in == 0) begin
        nt_gnt_valid = 1'b1;
        nt_gnt_ok    = answer_ok;
        grants      += answer_ok;
        answer_in    = -1;
      end
      if (nt_wr_valid === 1'b1) lines_taken++;
      if (nt_done_valid === 1'b1) notices++;
    end
    nt_wr_ready = 1'b1;
  end

  // ==========================================================================
  // Far tier
  // ==========================================================================

  // Reads are answered in order, a fixed latency after the request, with data
  // made from the line address. A credit goes back with each response.
  localparam int FAR_LATENCY = 20;
  localparam int FAR_POOL    = 48;

  typedef struct {
    logic [6:0]  tag;
    logic [33:0] addr;
    longint      due;
  } far_read_t;

  far_read_t far_queue [$];
  longint    fclk_count = 0;
  int        far_owed = 0;
  int        far_reads = 0;

  always @(negedge fclk) begin : far_tier
    far_read_t entry;

    fclk_count++;
    far_rsp_valid = 1'b0;
    far_credit    = 1'b0;
    if (frst_n === 1'b1) begin
      if (far_req_valid === 1'b1) begin
        entry.tag  = far_req_tag;
        entry.addr = far_req_addr;
        entry.due  = fclk_count + FAR_LATENCY;
        far_queue.push_back(entry);
        far_reads++;
      end
      if (far_queue.size() > 0 && far_queue[0].due <= fclk_count) begin
        entry         = far_queue.pop_front();
        far_rsp_valid = 1'b1;
        far_rsp_tag   = entry.tag;
        far_rsp_data  = {16{entry.addr[31:0] ^ 32'h5a5a_0000}};
        far_owed++;
      end
      if (far_owed > 0) begin
        far_credit = 1'b1;
        far_owed--;
      end
    end
  end

  // ==========================================================================
  // Miss source
  // ==========================================================================

  // The stream is a list of misses and gaps. A miss stays on the port until
  // it is taken, and the next one follows at once, so miss_valid is held
  // through a run of misses.
  typedef struct {
    bit          gap;
    int          cycles;
    logic [27:0] page;
  } stream_item_t;

  stream_item_t stream [$];
  int           gap_left = 0;
  bit           ready_seen = 1'b0;
  int           accepted = 0;
  int           line_next = 0;

  always @(negedge mclk) begin : miss_source
    stream_item_t item;

    if (miss_valid && ready_seen && mrst_n === 1'b1) begin
      accepted++;
      miss_valid = 1'b0;
    end
    if (!miss_valid) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (stream.size() > 0) begin
        item = stream.pop_front();
        if (item.gap) begin
          gap_left = item.cycles - 1;
        end else begin
          miss_valid = 1'b1;
          miss_addr  = {item.page, 6'(line_next)};
          line_next  = (line_next + 7) % 64;
        end
      end
    end
    ready_seen = miss_ready === 1'b1;
  end

  function automatic void push_miss(logic [27:0] page);
    stream.push_back('{1'b0, 0, page});
  endfunction

  function automatic void push_gap(int cycles);
    stream.push_back('{1'b1, cycles, 28'h0});
  endfunction

  task automatic wait_stream();
    while (stream.size() > 0 || miss_valid || gap_left > 0) @(negedge mclk);
  endtask

  // ==========================================================================
  // Pages
  // ==========================================================================

  // Set s lies in hotness macro s[1], row s[9:2], half s[0] (the RTL's hash,
  // for stimulus only)
  function automatic logic [27:0] page_in(logic [9:0] set, logic [17:0] tag);
    return {tag, set ^ tag[9:0] ^ {tag[17:10], 2'b00}};
  endfunction

  function automatic logic [9:0] set_at(int macro, int row, int half);
    return {8'(row), 1'(macro), 1'(half)};
  endfunction

  // Xorshift draws
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (limit <= 1) ? 0 : int'(random_state[62:32] % limit);
  endfunction

  // The set is drawn before the tag. Two draws in one expression could be
  // taken in either order, and simulators differ in it.
  function automatic logic [27:0] random_page(int tags);
    logic [9:0] set;
    set = 10'(below(1024));
    return page_in(set, 18'(below(tags)));
  endfunction

  // The epoch moves every EPOCH accepted misses while no hold engages.
  // queued counts the misses of the phases that rely on it.
  localparam int EPOCH = 256;

  int queued = 0;

  function automatic void push_counted(logic [27:0] page);
    push_miss(page);
    queued++;
  endfunction

  // Misses of both macros up to the end of the epoch
  function automatic void fill_epoch();
    while (queued % EPOCH != 0) push_counted(random_page(64));
  endfunction

  // ==========================================================================
  // Output trace
  // ==========================================================================

  // Each clock's outputs are sampled at its rising edge, before the edge
  // acts, and folded into a hash per window of WINDOW cycles. Sampling starts
  // once the block is configured and stops at the end of the run.
  //
  // Outputs that no reset sets (line address and data, far read address)
  // are unknown in a four-state simulator until first loaded. Each output
  // is therefore folded from the first cycle of the trace at which the
  // recording run saw it wholly known, which the golden trace gives. A
  // two-state simulator starts such flops at random values.
  localparam int DOMAINS = 3;
  localparam int FIELDS  = 20;

  typedef logic [639:0] sample_t;

  typedef struct {
    string name;
    int    domain;
    int    width;
  } field_t;

  field_t field [FIELDS] = '{
    '{"miss_ready", 0, 1}, '{"nt_wr_valid", 0, 1}, '{"nt_wr_addr", 0, 34}, '{"nt_wr_data", 0, 512},
    '{"nt_done_valid", 0, 1}, '{"nt_done_page", 0, 28}, '{"nt_done_abort", 0, 1},
    '{"nt_req_valid", 0, 1}, '{"nt_req_page", 0, 28},
    '{"vd_valid", 0, 2}, '{"vd_id", 0, 16}, '{"vd_hit", 0, 2}, '{"vd_buffered", 0, 2},
    '{"far_req_valid", 1, 1}, '{"far_req_addr", 1, 34}, '{"far_req_tag", 1, 7},
    '{"apb_pready", 2, 1}, '{"apb_prdata", 2, 32}, '{"apb_pslverr", 2, 1}, '{"scan_out", 2, 16}
  };

  string           domain_name [DOMAINS] = '{"mclk", "fclk", "pclk"};
  sample_t         field_mask [FIELDS];
  longint          known_from [FIELDS];
  bit              tracing = 1'b0;
  longint          trace_cycle [DOMAINS] = '{0, 0, 0};
  longint unsigned window_hash [DOMAINS] = '{64'hCBF2_9CE4_8422_2325, 64'hCBF2_9CE4_8422_2325, 64'hCBF2_9CE4_8422_2325};
  int              window_fill [DOMAINS] = '{0, 0, 0};
  int              window_index [DOMAINS] = '{0, 0, 0};

  // Golden windows, by domain and index. A fixed array, because one
  // two-state simulator mixes up the entries of an array of queues.
  localparam int WINDOWS_MAX = 1024;

  longint unsigned golden [DOMAINS][WINDOWS_MAX];
  int              golden_count [DOMAINS] = '{0, 0, 0};
  real             golden_period = 0.0;
  int              golden_checked = 0;

  // Field masks, the first output of a domain in its highest bits
  initial begin
    int top [DOMAINS];
    top = '{0, 0, 0};
    for (int i = FIELDS - 1; i >= 0; i--) begin
      field_mask[i] = '0;
      for (int b = 0; b < field[i].width; b++) field_mask[i][top[field[i].domain] + b] = 1'b1;
      top[field[i].domain] += field[i].width;
      known_from[i] = -1;
    end
  end

  function automatic longint unsigned fold(longint unsigned hash, sample_t sample);
    for (int i = 0; i < 10; i++) hash = (hash ^ sample[64*i +: 64]) * 64'h0000_0100_0000_01B3;
    return hash;
  endfunction

  function automatic void close_window(int domain);
    longint unsigned hash = window_hash[domain];
    int              index = window_index[domain];
    if (record) begin
      $display("GOLDEN window %s %0d %016h", domain_name[domain], index, hash);
    end else if (index >= golden_count[domain]) begin
      fail($sformatf("%s window %0d is past the golden trace's %0d", domain_name[domain], index,
                     golden_count[domain]));
    end else begin
      golden_checked++;
      if (hash != golden[domain][index])
        fail($sformatf("%s window %0d (cycles %0d to %0d of the trace): hash %016h, golden %016h",
                       domain_name[domain], index, index * WINDOW, index * WINDOW + window_fill[domain] - 1,
                       hash, golden[domain][index]));
    end
    window_index[domain]++;
    window_fill[domain] = 0;
    window_hash[domain] = 64'hCBF2_9CE4_8422_2325;
  endfunction

  function automatic void take_sample(int domain, sample_t sample);
    sample_t folded = '0;
    longint  cycle = trace_cycle[domain];
    if (!tracing) return;
    for (int i = 0; i < FIELDS; i++) begin
      if (field[i].domain != domain) continue;
      if (record && known_from[i] < 0 && !$isunknown(sample & field_mask[i])) begin
        known_from[i] = cycle;
        $display("GOLDEN known %s %0d", field[i].name, cycle);
      end
      if (known_from[i] >= 0 && cycle >= known_from[i]) begin
        if ($isunknown(sample & field_mask[i]))
          fail($sformatf("%s unknown at cycle %0d of the trace, known from cycle %0d", field[i].name, cycle,
                         known_from[i]));
        folded |= sample & field_mask[i];
      end
    end
    if (window_index[domain] == show_window)
      $display("SAMPLE %s %0d %0h", domain_name[domain], cycle, folded);
    window_hash[domain] = fold(window_hash[domain], folded);
    window_fill[domain]++;
    trace_cycle[domain]++;
    if (window_fill[domain] == WINDOW) close_window(domain);
  endfunction

  always @(posedge mclk) begin
    take_sample(0, sample_t'({miss_ready, nt_wr_valid, nt_wr_addr, nt_wr_data, nt_done_valid, nt_done_page,
                              nt_done_abort, nt_req_valid, nt_req_page, vd_valid, vd_id, vd_hit, vd_buffered}));
  end

  always @(posedge fclk) begin
    take_sample(1, sample_t'({far_req_valid, far_req_addr, far_req_tag}));
  end

  always @(posedge pclk) begin
    take_sample(2, sample_t'({apb_pready, apb_prdata, apb_pslverr, scan_out}));
  end

  task automatic read_golden();
    int          file;
    string       text;
    string       name;
    int          index;
    longint      cycle;
    logic [63:0] hash;
    bit          found;

    file = $fopen(golden_path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read the golden trace %s", golden_path));
      return;
    end
    while ($fgets(text, file)) begin
      if (text.len() < 2 || text.substr(0, 1) == "//") continue;
      found = 1'b0;
      if ($sscanf(text, "period_ns %f", golden_period) == 1) continue;
      if ($sscanf(text, "known %s %d", name, cycle) == 2) begin
        for (int i = 0; i < FIELDS; i++) begin
          if (name == field[i].name) begin
            known_from[i] = cycle;
            found = 1'b1;
          end
        end
      end else if ($sscanf(text, "window %s %d %h", name, index, hash) == 3) begin
        for (int d = 0; d < DOMAINS; d++) begin
          if (name == domain_name[d] && index == golden_count[d] && index < WINDOWS_MAX) begin
            golden[d][index] = hash;
            golden_count[d]++;
            found = 1'b1;
          end
        end
      end
      if (!found) fail($sformatf("unread golden line: %s", text));
    end
    $fclose(file);
    if (golden_period != mclk_ns)
      fail($sformatf("golden trace made at an mclk period of %0.3f ns, run at %0.3f ns", golden_period, mclk_ns));
  endtask

  task automatic finish_trace();
    tracing = 1'b0;
    for (int d = 0; d < DOMAINS; d++) begin
      if (window_fill[d] > 0) close_window(d);
      if (!record && window_index[d] != golden_count[d])
        fail($sformatf("%s: %0d windows run, %0d in the golden trace", domain_name[d], window_index[d],
                       golden_count[d]));
    end
    if (record) $display("GOLDEN period_ns %0.3f", mclk_ns);
  endtask

  // ==========================================================================
  // Stream
  // ==========================================================================

  task automatic bring_up();
    logic [31:0] status;
    int          tries = 0;

    #40;
    @(negedge pclk);
    #2.5 presetn = 1'b1;
    repeat (5) @(negedge pclk);
    fork
      begin
        @(negedge mclk);
        #(real'(mclk_ps) / 4000.0) mrst_n = 1'b1;
      end
      begin
        @(negedge hclk);
        #0.25 hrst_n = 1'b1;
      end
      begin
        @(negedge fclk);
        #0.625 frst_n = 1'b1;
        far_owed = FAR_POOL;
      end
    join
    do begin
      reg_read(REG_STATUS, status);
      tries++;
    end while (status !== 32'h7 && tries < 40);
    if (status !== 32'h7) fail($sformatf("STATUS %08h after bring-up, expected 00000007", status));
  endtask

  // Epochs 0 to 4. Background misses for three epochs, then 64 resident
  // pages, half in each macro, with four misses each in epoch 3. Epoch 4
  // begins with a gap in which both macros' first refreshing pass runs
  // whole. Four more misses of a resident page then reach the threshold of
  // 6, since its count decays only once (from 4 to 2), so a row that the
  // pass has written wrongly changes the offers.
  task automatic refresh_phase(output logic [27:0] resident [64]);
    for (int i = 0; i < 64; i++) resident[i] = page_in(set_at(i % 2, (i * 37 + 11) % 256, (i / 2) % 2), 18'(1000 + i));
    repeat (3 * EPOCH) push_counted(random_page(1 << 18));
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 64; i++) push_counted(resident[(i * 5 + round) % 64]);
    end
    push_gap(900);
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 64; i++) push_counted(resident[(i * 3 + round) % 64]);
    end
    wait_stream();
  endtask

  // Epochs 5 and 6. A burst to both halves of rows of the first macro
  // holds its scrubber at every miss and each of C-LP's two banks of it at
  // half. The root gate follows C-LP's bank scrubbers, so it closes well
  // before the macro's pass would end. After a gap, misses with miss_valid
  // held follow at two phases of the read slots.
  task automatic phase_burst(int delay);
    for (int i = 0; i < 160; i++) push_counted(page_in(set_at(0, i, i % 2), 18'(2000 + delay * 256 + i)));
    push_gap(420 + delay);
    for (int i = 0; i < 6; i++) push_counted(page_in(set_at(1, 40 + i * 9, i % 2), 18'(3000 + delay * 8 + i)));
    push_gap(300);
    fill_epoch();
    wait_stream();
  endtask

  // Page pairs every four pages (p, p+1, p+4, p+5 and so on) keep one macro
  // busy in every read slot while no bank of C-LP is. Bases with page bit
  // 11 clear map to the first macro, with it set to the second.
  function automatic void push_pairs(int macro, int count, int other_every);
    logic [27:0] bases [3];
    bases[0] = (macro == 0) ? 28'h000_1000 : 28'h000_0800;
    bases[1] = (macro == 0) ? 28'h000_2000 : 28'h000_1800;
    bases[2] = (macro == 0) ? 28'h004_5000 : 28'h004_5800;
    for (int i = 0; i < count; i++) begin
      int pair = (i / 2) % 8;
      if (other_every > 0 && i % other_every == other_every - 1)
        push_miss(page_in(set_at(1 - macro, 64 + 4 * pair, i % 2), 18'(4000 + pair)));
      else
        push_miss(bases[below(3)] + 28'(4 * pair + i % 2));
    end
  endfunction

  // The first macro is starved for eight epochs' worth of misses, well past
  // the engaging of the hold. Then the second macro is starved with one
  // miss of the first every 64, so that the first macro's pass ends and
  // releases the hold, and the second macro's pass begins in the epoch that
  // the release starts. That pass gets four read slots an epoch, so the
  // hold engages again four epochs after the release. The turn comes 100
  // misses past a whole number of epochs, so a scrubber that wrongly kept
  // cycling would be in mid-pass there.
  task automatic starve_phase();
    push_pairs(0, 8 * EPOCH + 100, 0);
    push_pairs(1, 12 * EPOCH, 64);
    wait_stream();
  endtask

  task automatic statistics();
    logic [11:0] list [7] = '{REG_MISSES, REG_PROMOTED, REG_DROPPED, REG_REFUSED, REG_STARTED,
                              REG_DENIED, REG_COMPLETED};
    logic [31:0] value;
    foreach (list[i]) begin
      reg_read(list[i], value);
      note($sformatf("register %03h: %0d", list[i], value));
      if (list[i] == REG_MISSES && value != accepted)
        fail($sformatf("MISSES %0d, the bench counted %0d", value, accepted));
    end
  endtask

  task automatic run();
    logic [27:0] resident [64];
    int          waited = 0;

    // Configuration
    bring_up();
    reg_write(REG_THRESHOLD, 6);
    reg_write(REG_SUCC_THRESHOLD, 12);
    reg_write(REG_EPOCH_LENGTH, EPOCH);
    reg_write(REG_CTRL, 1);
    @(negedge mclk);
    tracing = 1'b1;

    // Phases
    refresh_phase(resident);
    note($sformatf("refresh phase done: %0d misses, %0d grant requests", accepted, requests));
    phase_burst(0);
    phase_burst(1);
    note($sformatf("burst phase done: %0d misses, %0d grant requests", accepted, requests));
    starve_phase();
    note($sformatf("starve phase done: %0d misses, %0d grant requests", accepted, requests));

    // Drain, then the statistics
    while ((answer_in >= 0 || far_queue.size() > 0 || grants != notices) && waited < 20000) begin
      @(negedge mclk);
      waited++;
    end
    if (grants != notices) fail($sformatf("%0d grants, %0d notices", grants, notices));
    repeat (200) @(negedge mclk);
    statistics();
    repeat (100) @(negedge mclk);
    finish_trace();
    note($sformatf("%0d misses, %0d grant requests, %0d granted, %0d lines, %0d far reads, %0d windows checked",
                   accepted, requests, grants, lines_taken, far_reads, golden_checked));
    if (requests == 0 || grants == 0) fail("no page was granted");
  endtask

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  initial begin
    #0.002;
    if (!record) read_golden();
    run();
    finish_bench();
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("watchdog at %0.0f ns", WATCHDOG_NS));
    finish_bench();
  end

endmodule
