// ============================================================================
// hpf_crossing_tb.sv -- late synchronizer resolutions at two crossings
// ============================================================================

`timescale 1ns/1ps

module hpf_crossing_tb;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         mclk = 1'b0;
  logic         mrst_n;
  logic         miss_valid = 1'b0;
  logic         miss_ready;
  logic [33:0]  miss_addr = '0;
  logic         nt_wr_valid;
  logic         nt_wr_ready = 1'b1;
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
  // Clocks
  // ==========================================================================

  localparam longint MCLK_PS = 1111;
  localparam longint PCLK_PS = 10000;

  // Start phases are staggered so that no two clocks share an edge at zero
  initial begin
    #0.05;
    forever begin
      #0.555 mclk = 1'b1;
      #0.556 mclk = 1'b0;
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

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // ==========================================================================
  // Messages
  // ==========================================================================

  int errors;

  function automatic void fail(string message);
    errors++;
    $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam bit [11:0] REG_STATUS       = 12'h018;
  localparam bit [11:0] REG_MISSES       = 12'h100;
  localparam bit [11:0] REG_PROMOTED     = 12'h104;
  localparam bit [11:0] REG_HOST_DROPPED = 12'h138;

  localparam bit [31:0] MCLK_UP = 32'h1;
  localparam bit [31:0] HOST_UP = 32'h2;

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic reset_all(input bit keep_mclk_in_reset);
    mrst_n  = 1'b0;
    hrst_n  = 1'b0;
    frst_n  = 1'b0;
    presetn = 1'b0;
    #100;
    fork
      begin @(negedge pclk); presetn = 1'b1; end
      begin @(negedge hclk); hrst_n  = 1'b1; end
      begin @(negedge fclk); frst_n  = 1'b1; end
      begin if (!keep_mclk_in_reset) begin @(negedge mclk); mrst_n = 1'b1; end end
    join
  endtask

  task automatic release_mclk_reset();
    @(negedge mclk);
    mrst_n = 1'b1;
  endtask

  task automatic release_hclk_reset();
    @(negedge hclk);
    hrst_n = 1'b1;
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Triggered at the rising edge that samples the setup phase
  event setup_sampled;

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data, output bit error);
    int waits = 0;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;
    apb_pstrb   = 4'h0;
    @(posedge pclk);
    -> setup_sampled;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 200);
    if (apb_pready !== 1'b1)
      fail($sformatf("read of %03h never ended", address));
    data  = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic wait_status(input bit [31:0] mask, output bit ready);
    bit [31:0] data;
    bit        error;
    int        tries = 0;
    do begin
      apb_read(REG_STATUS, data, error);
      tries++;
    end while ((data & mask) != mask && tries < 60);
    ready = (data & mask) == mask;
    if (!ready)
      fail($sformatf("setup: STATUS %08h after %0d reads, expected bits %08h", data, tries, mask));
  endtask

  // ==========================================================================
  // Miss and host event drivers
  // ==========================================================================

  // Every miss has a page of its own, so no count reaches THRESHOLD and
  // PROMOTED stays at zero.
  task automatic send_misses(input int count, output bit sent);
    int cycles = 0;
    while (miss_ready !== 1'b1 && cycles < 2000) begin
      @(posedge mclk);
      cycles++;
    end
    sent = miss_ready === 1'b1;
    if (!sent) begin
      fail($sformatf("setup: miss_ready still low %0d mclk cycles after mrst_n release", cycles));
      return;
    end
    for (int i = 0; i < count; i++) begin
      @(negedge mclk);
      miss_valid = 1'b1;
      miss_addr  = {28'h0200000 + 28'(i * 5), 6'd0};
      forever begin
        @(posedge mclk);
        if (miss_ready === 1'b1) break;
      end
    end
    @(negedge mclk);
    miss_valid = 1'b0;
  endtask

  // Events while the host link is down are dropped and counted on hclk
  task automatic drop_host_events(input int count);
    repeat (8) @(negedge hclk);
    for (int i = 0; i < count; i++) begin
      host_ev_valid = 1'b1;
      host_ev_type  = 1'b0;
      host_ev_id    = 8'(i);
      host_ev_addr  = {28'h0300000 + 28'(i), 6'(i)};
      @(negedge hclk);
    end
    host_ev_valid = 1'b0;
  endtask

  // ==========================================================================
  // Held first stages
  // ==========================================================================

  // A flop is held by forcing it, just after the edge, to its value from
  // before that edge and releasing it at once. It keeps that value until the
  // next edge, as a first stage that resolved late would. A hold that finds
  // no change at its edge models nothing, so it fails the run.

  logic        held_bit;
  logic [1:0]  held_pair;
  logic [15:0] held_word;

  task automatic hold_config_link_drop();
    logic previous;
    @(posedge pclk);
    previous = dut.u_regs.u_config_join.u_a_seen.first_stage;
    #0.001;
    if (dut.u_regs.u_config_join.u_a_seen.first_stage === previous) begin
      fail($sformatf("stimulus: u_regs.u_config_join.u_a_seen.first_stage stays %b at the held pclk edge", previous));
      return;
    end
    held_bit = previous;
    force dut.u_regs.u_config_join.u_a_seen.first_stage = held_bit;
    #0.001;
    release dut.u_regs.u_config_join.u_a_seen.first_stage;
    note($sformatf("u_regs.u_config_join.u_a_seen.first_stage held at %b for one pclk edge", previous));
  endtask

  task automatic hold_statistic_acknowledge();
    logic [1:0] previous;
    logic [1:0] current;
    @(posedge pclk);
    previous = dut.u_regs.u_acknowledge_sync.first_stage;
    #0.001;
    current = dut.u_regs.u_acknowledge_sync.first_stage;
    if (current[1] === previous[1]) begin
      fail($sformatf("stimulus: u_regs.u_acknowledge_sync.first_stage[1] stays %b at the held pclk edge", previous[1]));
      return;
    end
    held_pair = {previous[1], current[0]};
    force dut.u_regs.u_acknowledge_sync.first_stage = held_pair;
    #0.001;
    release dut.u_regs.u_acknowledge_sync.first_stage;
    note($sformatf("u_regs.u_acknowledge_sync.first_stage[1] held at %b for one pclk edge", previous[1]));
  endtask

  // ==========================================================================
  // Statistics read in an mclk reset
  // ==========================================================================

  localparam int MISS_COUNT = 37;

  function automatic string statistic_resolution(string resolution);
    case (resolution)
      "in_step":          return "both synchronizers in step";
      "link_late":        return "link drop held one pclk edge";
      "acknowledge_late": return "acknowledge held one pclk edge";
      default:            return resolution;
    endcase
  endfunction

  task automatic statistic_read_in_reset(input string resolution);
    bit [31:0] data;
    bit        error;
    bit        ready;
    longint    request_ps;

    note($sformatf("statistics read in mclk reset, %s", statistic_resolution(resolution)));

    // Bring-up and a first read that leaves the toggle and acknowledge at 1
    reset_all(1'b0);
    wait_status(MCLK_UP, ready);
    if (!ready) return;
    send_misses(MISS_COUNT, ready);
    if (!ready) return;
    repeat (20) @(posedge mclk);
    apb_read(REG_MISSES, data, error);
    if (error || data != MISS_COUNT) begin
      fail($sformatf("setup: MISSES reads %0d with pslverr %b, expected %0d", data, error, MISS_COUNT));
      return;
    end
    note($sformatf("MISSES reads %0d", data));

    // PROMOTED read, with mrst_n asserted before mclk takes its request.
    // The request toggle flips one pclk cycle after the setup is sampled.
    fork
      apb_read(REG_PROMOTED, data, error);
      begin
        @(setup_sampled);
        request_ps = now_ps() + PCLK_PS;
        #(PCLK_PS / 1000.0 + 0.1);
        if (dut.u_regs.statistic_request_toggle !== 1'b0 || dut.u_regs.u_request_sync.q[1] !== 1'b1)
          fail($sformatf("stimulus: request toggle %b and its mclk copy %b at mrst_n, expected 0 and 1",
                         dut.u_regs.statistic_request_toggle, dut.u_regs.u_request_sync.q[1]));
        mrst_n = 1'b0;
        note($sformatf("mrst_n asserted %0d ps after the request toggle flipped", now_ps() - request_ps));
        @(posedge mclk);
        case (resolution)
          "link_late":        hold_config_link_drop();
          "acknowledge_late": hold_statistic_acknowledge();
          default: ;
        endcase
      end
    join

    note($sformatf("PROMOTED read ended with pslverr %b and data %0d", error, data));
    if (!error || data != 0)
      fail($sformatf("statistics read in mclk reset: pslverr %b, data %0d, expected pslverr 1 and zero data (%s)",
                     error, data, statistic_resolution(resolution)));

    release_mclk_reset();
  endtask

  // ==========================================================================
  // HOST_DROPPED across an hclk reset
  // ==========================================================================

  localparam int          DROP_COUNT = 1000;
  localparam logic [15:0] DROP_GRAY  = 16'h021C;

  // Bits 4..2 keep their old value and bit 9 takes the new one, which is
  // 0x01C, or 23 once decoded
  localparam logic [15:0] MIX_HELD   = 16'h001C;

  function automatic string dropped_resolution(string resolution);
    case (resolution)
      "in_step":         return "all bits in step";
      "mixed":           return "bits 4..2 held one mclk edge";
      "mixed_link_late": return "bits 4..2 and the host link drop held one mclk edge";
      default:           return resolution;
    endcase
  endfunction

  task automatic dropped_read_in_reset(input string resolution);
    bit [31:0]   data;
    bit [31:0]   after_value;
    bit          error;
    bit          after_error;
    bit          ready;
    longint      request_ps;
    logic [15:0] gray_before;
    logic [15:0] gray_after;
    logic        request_before;
    logic        link_before;

    note($sformatf("HOST_DROPPED across hrst_n, %s", dropped_resolution(resolution)));

    // Drops counted while mclk holds the host link down
    reset_all(1'b1);
    drop_host_events(DROP_COUNT);
    release_mclk_reset();
    wait_status(MCLK_UP | HOST_UP, ready);
    if (!ready) return;
    apb_read(REG_HOST_DROPPED, data, error);
    if (error || data != DROP_COUNT) begin
      fail($sformatf("setup: HOST_DROPPED reads %0d with pslverr %b, expected %0d", data, error, DROP_COUNT));
      return;
    end
    note($sformatf("HOST_DROPPED reads %0d before hrst_n", data));

    // hrst_n is asserted so that its first hclk edge falls in the mclk cycle
    // in which the request toggle flips. The request's first stage and the
    // count's first stage then both change at the next mclk edge, and the
    // word is copied two edges later from the count's second stage.
    fork
      apb_read(REG_HOST_DROPPED, data, error);
      begin
        @(setup_sampled);
        request_ps = now_ps() + PCLK_PS;
        do @(posedge mclk); while (now_ps() + MCLK_PS <= request_ps);
        #0.001;
        hrst_n = 1'b0;
        note($sformatf("hrst_n asserted at %0d ps, the request toggle flips at %0d ps", now_ps(), request_ps));

        @(posedge mclk);
        gray_before    = dut.u_ordering.u_dropped_sync.first_stage;
        request_before = dut.u_regs.u_request_sync.first_stage[1];
        link_before    = dut.u_ordering.u_host_join.u_b_seen.first_stage;
        #0.001;
        gray_after = dut.u_ordering.u_dropped_sync.first_stage;
        if (dut.u_regs.u_request_sync.first_stage[1] === request_before)
          fail("stimulus: u_regs.u_request_sync.first_stage[1] did not take the request at the held mclk edge");
        if (gray_before !== DROP_GRAY || gray_after !== 16'h0000)
          fail($sformatf("stimulus: u_ordering.u_dropped_sync.first_stage moved from %04h to %04h, expected %04h to 0000",
                         gray_before, gray_after, DROP_GRAY));

        if (resolution == "mixed" || resolution == "mixed_link_late") begin
          held_word = (gray_after & ~MIX_HELD) | (gray_before & MIX_HELD);
          force dut.u_ordering.u_dropped_sync.first_stage = held_word;
        end
        if (resolution == "mixed_link_late") begin
          if (dut.u_ordering.u_host_join.u_b_seen.first_stage === link_before)
            fail($sformatf("stimulus: u_ordering.u_host_join.u_b_seen.first_stage stays %b at the held mclk edge",
                           link_before));
          held_bit = link_before;
          force dut.u_ordering.u_host_join.u_b_seen.first_stage = held_bit;
        end
        #0.001;
        if (resolution == "mixed" || resolution == "mixed_link_late") begin
          release dut.u_ordering.u_dropped_sync.first_stage;
          note($sformatf("u_ordering.u_dropped_sync.first_stage held at %04h for one mclk edge", held_word));
        end
        if (resolution == "mixed_link_late") begin
          release dut.u_ordering.u_host_join.u_b_seen.first_stage;
          note($sformatf("u_ordering.u_host_join.u_b_seen.first_stage held at %b for one mclk edge", held_bit));
        end
      end
    join

    note($sformatf("HOST_DROPPED read ended with pslverr %b and data %0d", error, data));

    // The count after the reset, once the host link is up again
    release_hclk_reset();
    wait_status(MCLK_UP | HOST_UP, ready);
    if (!ready) return;
    apb_read(REG_HOST_DROPPED, after_value, after_error);
    note($sformatf("HOST_DROPPED reads %0d after the host link rejoined", after_value));
    if (after_error)
      fail("setup: HOST_DROPPED read after the host link rejoined ended with pslverr");

    if (error || (data != DROP_COUNT && data != after_value))
      fail($sformatf("HOST_DROPPED after hclk reset: read %0d with pslverr %b, expected %0d or %0d (%s)",
                     data, error, DROP_COUNT, after_value, dropped_resolution(resolution)));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string test_name;
  string resolutions [$];

  initial begin : sequence_of_tests
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    case (test_name)
      "statistic_reset": resolutions = '{"in_step", "link_late", "acknowledge_late"};
      "dropped_reset":   resolutions = '{"in_step", "mixed", "mixed_link_late"};
      default:           fail($sformatf("unknown test '%s', expected +test=statistic_reset or +test=dropped_reset",
                                        test_name));
    endcase

    // Resets start unknown and are asserted just after zero, so that the
    // four-state run sees the edge
    #0.001;
    foreach (resolutions[i]) begin
      if (test_name == "statistic_reset")
        statistic_read_in_reset(resolutions[i]);
      else
        dropped_read_in_reset(resolutions[i]);
    end

    if (errors == 0) begin
      $display("CROSSING PASS: %s, %0d resolutions", test_name, resolutions.size());
    end else begin
      $display("CROSSING FAIL: %s, errors: %0d", test_name, errors);
      $error("crossing test failed, errors: %0d", errors);
    end
    $finish;
  end

  initial begin : watchdog
    #100000;
    fail("watchdog: the sequence did not end");
    $error("crossing test did not end");
    $finish;
  end

endmodule
