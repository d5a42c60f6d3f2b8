// ============================================================================
// hpf_bench_trace.sv -- bench run with a line at every output change
// ============================================================================

`timescale 1ns/1ps

module hpf_bench_trace;

  samoa_hpf_tb bench ();

  localparam int OUTPUT_BITS = 1 + 1 + 34 + 512 + 1 + 28 + 1 + 1 + 28 + 2 + 16 + 2 + 2
                             + 1 + 34 + 7 + 1 + 32 + 1 + 16;

  logic [OUTPUT_BITS-1:0] outputs;
  longint unsigned        hash = 64'hCBF2_9CE4_8422_2325;
  longint                 changes;
  longint                 time_ps;

  assign outputs = {bench.miss_ready, bench.nt_wr_valid, bench.nt_wr_addr, bench.nt_wr_data,
                    bench.nt_done_valid, bench.nt_done_page, bench.nt_done_abort,
                    bench.nt_req_valid, bench.nt_req_page,
                    bench.vd_valid, bench.vd_id, bench.vd_hit, bench.vd_buffered,
                    bench.far_req_valid, bench.far_req_addr, bench.far_req_tag,
                    bench.apb_pready, bench.apb_prdata, bench.apb_pslverr, bench.scan_out};

  // FNV-1a, bit by bit, with an unknown bit folded in as a value of its own
  function automatic longint unsigned fold(longint unsigned value, logic [1:0] symbol);
    return (value ^ longint'(symbol)) * 64'h0000_0100_0000_01B3;
  endfunction

  // The hash runs on from change to change, so an equal line also stands
  // for every change before it.
  always @(outputs) begin
    time_ps = longint'($realtime * 1000.0);
    for (int i = 0; i < 64; i++) hash = fold(hash, {1'b0, time_ps[i]});
    for (int i = 0; i < OUTPUT_BITS; i++) begin
      hash = fold(hash, $isunknown(outputs[i]) ? 2'd2 : {1'b0, outputs[i]});
    end
    changes++;
    $display("TRACE %0d %0d %016h", changes, time_ps, hash);
  end

  final begin
    $display("TRACE END %0d %0d", changes, longint'($realtime * 1000.0));
  end

endmodule
