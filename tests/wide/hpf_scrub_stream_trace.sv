// ============================================================================
// hpf_scrub_stream_trace.sv -- scrub stream run with output changes and hold
// ============================================================================

`timescale 1ns/1ps

module hpf_scrub_stream_trace;

  hpf_scrub_stream_tb bench ();

  localparam int OUTPUT_BITS = 1 + 1 + 34 + 512 + 1 + 28 + 1 + 1 + 28 + 2 + 16 + 2 + 2
                             + 1 + 34 + 7 + 1 + 32 + 1 + 16;

  logic [OUTPUT_BITS-1:0] outputs;
  longint                 changes = 0;
  longint                 mclk_cycle = 0;
  longint                 hold_cycle = -1;

  assign outputs = {bench.miss_ready, bench.nt_wr_valid, bench.nt_wr_addr, bench.nt_wr_data,
                    bench.nt_done_valid, bench.nt_done_page, bench.nt_done_abort,
                    bench.nt_req_valid, bench.nt_req_page,
                    bench.vd_valid, bench.vd_id, bench.vd_hit, bench.vd_buffered,
                    bench.far_req_valid, bench.far_req_addr, bench.far_req_tag,
                    bench.apb_pready, bench.apb_prdata, bench.apb_pslverr, bench.scan_out};

  // FNV-1a over the outputs bit by bit, an unknown bit being a symbol of
  // its own
  function automatic longint unsigned fold(longint unsigned hash, logic [1:0] symbol);
    return (hash ^ longint'(symbol)) * 64'h0000_0100_0000_01B3;
  endfunction

  always @(outputs) begin
    longint unsigned hash;
    hash = 64'hCBF2_9CE4_8422_2325;
    for (int i = 0; i < OUTPUT_BITS; i++) begin
      hash = fold(hash, $isunknown(outputs[i]) ? 2'd2 : {1'b0, outputs[i]});
    end
    changes++;
    $display("PORTS %0d %0d %016h", changes, longint'($realtime * 1000.0), hash);
  end

  // The hold as an mclk edge sees it, so a glitch between edges is not
  // counted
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
