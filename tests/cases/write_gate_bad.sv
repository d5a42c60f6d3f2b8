// ============================================================================
// write_gate_bad.sv -- bench run with the write root gate held shut
// ============================================================================

`timescale 1ns/1ps

module write_gate_bad;

  samoa_hpf_tb bench ();

  // After a few lines the staging unit sees neither reads in flight nor the
  // link, so its write side clock stops with the pointer away from zero
  // while responses still arrive
  initial begin
    wait (bench.dut.u_staging.write_pointer === 8'd5);
    force bench.dut.u_staging.read_in_flight    = 1'b0;
    force bench.dut.u_staging.write_active      = 1'b0;
    force bench.dut.u_staging.write_active_last = 1'b0;
    #200;
    $finish;
  end

endmodule
