// ============================================================================
// hpf_port_trace_wide.sv -- bench run with every output change and the hold
// ============================================================================

`timescale 1ns/1ps

module hpf_port_trace_wide;

  samoa_hpf_tb bench ();

  localparam int OUTPUT_BITS = 1 + 1 + 34 + 512 + 1 + 28 + 1 + 1 + 28 + 2 + 16 + 2 + 2
                             + 1 + 34 + 7 + 1 + 32 + 1 + 16;

  logic [OUTPUT_BITS-1:0] outputs;
  longint                 changes;
  longint                 mclk_cycle;
  longint                 hold_cycle = -1;

  assign outputs = {bench.miss_ready, bench.nt_wr_valid, bench.nt_wr_addr, bench.nt_wr_data,
                    bench.nt_done_valid, bench.nt_done_page, bench.nt_done_abort,
                    bench.nt_req_valid, bench.nt_req_page,
                    bench.vd_valid, bench.vd_id, bench.vd_hit, bench.vd_buffered,
                    bench.far_req_valid, bench.far_req_addr, bench.far_req_tag,
                    bench.apb_pready, bench.apb_prdata, bench.apb_pslverr, bench.scan_out};

  // FNV-1a over the outputs, bit by bit, with an unknown bit folded in as a
  // value of its own
  function automatic longint unsigned fold(longint unsigned hash, logic [1:0] symbol);
    return (hash ^ longint'(symbol)) * 64'h0000_0100_0000_01B3;
  endfunction

  // One line per change, with its time in picoseconds
  always @(outputs) begin
    longint unsigned hash = 64'hCBF2_9CE4_8422_2325;
    for (int i = 0; i < OUTPUT_BITS; i++) begin
      hash = fold(hash, $isunknown(outputs[i]) ? 2'd2 : {1'b0, outputs[i]});
    end
    changes++;
    $display("PORTS %0d %0d %016h", changes, longint'($realtime * 1000.0), hash);
  end

  // The hold is taken from its value at an edge of mclk, so a glitch
  // between edges is not counted. The edge that first sees it is the first
  // that it can change.
  always @(posedge bench.mclk) begin
    mclk_cycle++;
    if (hold_cycle < 0 && bench.dut.u_hotness.epoch_hold === 1'b1) begin
      hold_cycle = mclk_cycle;
      $display("HOLD %0d %0d", longint'($realtime * 1000.0), mclk_cycle);
    end
  end

  final begin
    $display("PORTS END %0d", changes);
  end

endmodule
