// ============================================================================
// hpf_scan_flush_tb.sv -- shift a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module hpf_scan_flush_tb;

  localparam int CHAINS = 16;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         mclk = 1'b0;
  logic         mrst_n = 1'b1;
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
  logic         hrst_n = 1'b1;
  logic         host_ev_valid = 1'b0;
  logic         host_ev_type = 1'b0;
  logic [7:0]   host_ev_id = '0;
  logic [33:0]  host_ev_addr = '0;

  logic         fclk = 1'b0;
  logic         frst_n = 1'b1;
  logic         far_req_valid;
  logic [33:0]  far_req_addr;
  logic [6:0]   far_req_tag;
  logic         far_credit = 1'b0;
  logic         far_rsp_valid = 1'b0;
  logic [6:0]   far_rsp_tag = '0;
  logic [511:0] far_rsp_data = '0;

  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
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
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  samoa_hpf dut (.*);

  // ==========================================================================
  // Shift
  // ==========================================================================

  // The functional clocks stay low in shift, as the shift constraints state.
  // scan_in changes at the falling edge and scan_out is sampled just before
  // the rising edge, at 100 MHz.
  int scan_flops;
  int longest;
  int flush_cycles;
  int pattern_cycles = 256;

  bit      sent [CHAINS][$];
  logic    seen [CHAINS][$];

  initial begin : flush
    automatic int failures = 0;
    automatic int total = 0;

    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops <= 0) begin
      $error("+scan_flops=N, the scan flop count of the netlist, is required");
      $finish;
    end
    // Chains are balanced, so none may be longer than twice the average.
    longest = 2 * scan_flops / CHAINS + 16;
    flush_cycles = longest;

    // Zeros first, so that every chain holds known values, then a one and a
    // random tail that must come out in the same order.
    for (int cycle = 0; cycle < 2 * flush_cycles + pattern_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic bit value;
        if (cycle < flush_cycles)
          value = 1'b0;
        else if (cycle == flush_cycles)
          value = 1'b1;
        else
          value = 1'($urandom);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
      #4.9;
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain].push_back(scan_out[chain]);
      #0.1 scan_clk = 1'b1;
      #5.0 scan_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = -1;
      automatic logic parity;
      automatic int errors = 0;

      // Output before the one arrives gives the chain's inversion
      parity = seen[chain][flush_cycles];
      if ($isunknown(parity)) begin
        $error("chain %0d: scan_out[%0d] still unknown after %0d zeros", chain, chain, flush_cycles);
        failures++;
        continue;
      end
      for (int cycle = flush_cycles; cycle < seen[chain].size(); cycle++) begin
        if (seen[chain][cycle] !== parity) begin
          length = cycle - flush_cycles;
          break;
        end
      end
      if (length < 1 || length > longest) begin
        $error("chain %0d: the pattern never reached scan_out[%0d] (parity %b)", chain, chain, parity);
        failures++;
        continue;
      end

      for (int cycle = flush_cycles + length; cycle < seen[chain].size(); cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ parity))
          errors++;
      end
      if (errors > 0) begin
        $error("chain %0d: %0d of %0d pattern bits wrong after %0d flops", chain, errors,
               seen[chain].size() - flush_cycles - length, length);
        failures++;
      end
      // Every flop drives the chain from QN, so a chain of odd length inverts.
      if (parity !== 1'(length % 2)) begin
        $error("chain %0d: %0d flops but %s", chain, length, parity ? "inverting" : "not inverting");
        failures++;
      end
      total += length;
      $display("chain %2d: %4d flops, %s, %0d pattern bits checked", chain, length,
               parity ? "inverting" : "non-inverting", seen[chain].size() - flush_cycles - length);
    end

    if (failures == 0 && total != scan_flops) begin
      $error("chains hold %0d flops, the netlist has %0d scan flops", total, scan_flops);
      failures++;
    end
    if (failures == 0)
      $display("SCAN FLUSH PASS: %0d chains, %0d flops", CHAINS, total);
    else
      $display("SCAN FLUSH FAIL: %0d chains failed", failures);
    $finish;
  end

endmodule
