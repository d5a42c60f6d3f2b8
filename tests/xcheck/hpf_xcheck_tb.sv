// ============================================================================
// hpf_xcheck_tb.sv -- no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module hpf_xcheck_tb;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         mclk = 1'b0;
  logic         mrst_n;
  logic         miss_valid;
  logic         miss_ready;
  logic [33:0]  miss_addr;
  logic         nt_wr_valid;
  logic         nt_wr_ready;
  logic [33:0]  nt_wr_addr;
  logic [511:0] nt_wr_data;
  logic         nt_done_valid;
  logic [27:0]  nt_done_page;
  logic         nt_done_abort;
  logic         nt_req_valid;
  logic [27:0]  nt_req_page;
  logic         nt_gnt_valid;
  logic         nt_gnt_ok;
  logic [1:0]   vd_valid;
  logic [15:0]  vd_id;
  logic [1:0]   vd_hit;
  logic [1:0]   vd_buffered;

  logic         hclk = 1'b0;
  logic         hrst_n;
  logic         host_ev_valid;
  logic         host_ev_type;
  logic [7:0]   host_ev_id;
  logic [33:0]  host_ev_addr;

  logic         fclk = 1'b0;
  logic         frst_n;
  logic         far_req_valid;
  logic [33:0]  far_req_addr;
  logic [6:0]   far_req_tag;
  logic         far_credit;
  logic         far_rsp_valid;
  logic [6:0]   far_rsp_tag;
  logic [511:0] far_rsp_data;

  logic         pclk = 1'b0;
  logic         presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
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
  // Clocks and resets
  // ==========================================================================

  always #0.5555 mclk = ~mclk;
  always #0.5    hclk = ~hclk;
  always #1.25   fclk = ~fclk;
  always #5.0    pclk = ~pclk;

  // A domain is judged from the second edge of its clock inside its first
  // reset, and stays judged through every later reset.
  bit mclk_armed, hclk_armed, fclk_armed, pclk_armed;

  task automatic reset_pulse(ref logic reset_n, ref logic clock, input int cycles);
    reset_n = 1'b0;
    repeat (cycles) @(posedge clock);
    #0.1 reset_n = 1'b1;
  endtask

  // Resets start unknown and are asserted just after zero, so that the
  // four-state run sees the edge.
  initial begin
    #0.001;
    fork
      reset_pulse(mrst_n, mclk, 8);
      reset_pulse(hrst_n, hclk, 8);
      reset_pulse(frst_n, fclk, 8);
      reset_pulse(presetn, pclk, 6);
    join
  end

  initial begin
    wait (mrst_n === 1'b0);
    repeat (2) @(posedge mclk);
    mclk_armed = 1'b1;
  end

  initial begin
    wait (hrst_n === 1'b0);
    repeat (2) @(posedge hclk);
    hclk_armed = 1'b1;
  end

  initial begin
    wait (frst_n === 1'b0);
    repeat (2) @(posedge fclk);
    fclk_armed = 1'b1;
  end

  initial begin
    wait (presetn === 1'b0);
    repeat (2) @(posedge pclk);
    pclk_armed = 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int checks;
  int unknowns;

  function automatic void judge(string name, logic [1:0] value, int width = 1);
    logic [1:0] bits = (width == 1) ? {1'b0, value[0]} : value;
    checks++;
    if ($isunknown(bits)) begin
      unknowns++;
      if (unknowns <= 20)
        $error("%0.3f ns: %s is %s after reset", $realtime, name,
               width == 1 ? $sformatf("%b", value[0]) : $sformatf("%b", value));
    end
  endfunction

  always @(negedge mclk) begin
    if (mclk_armed) begin
      judge("miss_ready",    miss_ready);
      judge("nt_wr_valid",   nt_wr_valid);
      judge("nt_done_valid", nt_done_valid);
      judge("nt_done_abort", nt_done_abort);
      judge("nt_req_valid",  nt_req_valid);
      judge("vd_valid",      vd_valid, 2);
      judge("vd_hit",        vd_hit, 2);
      judge("vd_buffered",   vd_buffered, 2);
    end
  end

  always @(negedge fclk) begin
    if (fclk_armed)
      judge("far_req_valid", far_req_valid);
  end

  always @(negedge pclk) begin
    if (pclk_armed) begin
      judge("apb_pready",  apb_pready);
      judge("apb_pslverr", apb_pslverr);
    end
  end

  // ==========================================================================
  // Neighbours
  // ==========================================================================

  // Near tier and cache controller: every line is taken, every page granted
  logic [1:0] grant_delay;

  initial begin
    miss_valid   = 1'b0;
    miss_addr    = '0;
    nt_wr_ready  = 1'b1;
    nt_gnt_valid = 1'b0;
    nt_gnt_ok    = 1'b0;
  end

  always @(posedge mclk) begin
    nt_gnt_valid <= 1'b0;
    if (nt_req_valid === 1'b1) begin
      nt_gnt_valid <= 1'b1;
      nt_gnt_ok    <= 1'b1;
    end
  end

  int notices;
  int lines_taken;
  int verdicts;

  always @(posedge mclk) begin
    if (nt_done_valid === 1'b1) notices++;
    if (nt_wr_valid === 1'b1) lines_taken++;
    if (vd_valid !== 2'b00) verdicts++;
  end

  // Misses: a few hot pages, offered whenever the block is ready
  int miss_count;

  always @(posedge mclk) begin
    if (miss_valid && miss_ready === 1'b1) begin
      miss_valid <= 1'b0;
      miss_count++;
    end else if (!miss_valid && mrst_n === 1'b1 && $urandom_range(0, 3) == 0) begin
      miss_valid <= 1'b1;
      miss_addr  <= {28'h0100000 + 28'($urandom_range(0, 3)), 6'($urandom)};
    end
  end

  // Host events, some on the hot pages
  initial begin
    host_ev_valid = 1'b0;
    host_ev_type  = 1'b0;
    host_ev_id    = '0;
    host_ev_addr  = '0;
  end

  always @(posedge hclk) begin
    host_ev_valid <= ($urandom_range(0, 4) == 0);
    host_ev_type  <= 1'($urandom);
    host_ev_id    <= host_ev_id + 8'd1;
    host_ev_addr  <= {28'h0100000 + 28'($urandom_range(0, 7)), 6'($urandom)};
  end

  // Far tier: eight credits after each reset, one back per response
  logic [6:0]  far_tags [$];
  int          credits_owed;

  initial begin
    far_credit    = 1'b0;
    far_rsp_valid = 1'b0;
    far_rsp_tag   = '0;
    far_rsp_data  = '0;
  end

  always @(posedge fclk or negedge frst_n) begin
    if (frst_n !== 1'b1) begin
      far_tags.delete();
      credits_owed  <= 8;
      far_credit    <= 1'b0;
      far_rsp_valid <= 1'b0;
    end else begin
      far_credit    <= 1'b0;
      far_rsp_valid <= 1'b0;
      if (far_req_valid === 1'b1)
        far_tags.push_back(far_req_tag);
      if (far_tags.size() > 0 && $urandom_range(0, 1) == 0) begin
        far_rsp_valid <= 1'b1;
        far_rsp_tag   <= far_tags.pop_front();
        far_rsp_data  <= {16{$urandom}};
        credits_owed  <= credits_owed + 1;
      end else if (credits_owed > 0) begin
        far_credit   <= 1'b1;
        credits_owed <= credits_owed - 1;
      end
    end
  end

  // APB
  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    apb_pstrb   = '0;
    apb_pprot   = '0;
  end

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data);
    int wait_cycles = 0;
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    apb_pstrb   <= 4'hF;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      wait_cycles++;
    end while (apb_pready !== 1'b1 && wait_cycles < 200);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : sequence_of_tests
    wait (mclk_armed && hclk_armed && fclk_armed && pclk_armed);
    wait (mrst_n === 1'b1 && hrst_n === 1'b1 && frst_n === 1'b1 && presetn === 1'b1);

    // Registers, an unmapped address and migration on
    apb_access(1'b0, 12'h018, '0);
    apb_access(1'b1, 12'h004, 32'd2);
    apb_access(1'b1, 12'h010, 32'd8);
    apb_access(1'b1, 12'h000, 32'd1);
    apb_access(1'b0, 12'h3FC, '0);
    apb_access(1'b0, 12'h100, '0);
    #4000;

    // Each reset alone, in traffic
    reset_pulse(mrst_n, mclk, 6);
    #1500;
    reset_pulse(hrst_n, hclk, 6);
    #1500;
    reset_pulse(frst_n, fclk, 6);
    #1500;
    reset_pulse(presetn, pclk, 6);
    apb_access(1'b1, 12'h000, 32'd1);
    apb_access(1'b0, 12'h11C, '0);
    #3000;

    if (checks == 0)
      $error("no output was judged");
    if (unknowns == 0)
      $display("XCHECK PASS: %0d samples; %0d misses, %0d verdict cycles, %0d lines and %0d notices seen",
               checks, miss_count, verdicts, lines_taken, notices);
    else
      $display("XCHECK FAIL: %0d unknown samples of %0d", unknowns, checks);
    $finish;
  end

  initial begin : watchdog
    #60000;
    $error("watchdog: the sequence did not end");
    $finish;
  end

endmodule
