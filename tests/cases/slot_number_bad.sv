// ============================================================================
// slot_number_bad.sv -- bench run with one slot number forced to 14
// ============================================================================

`timescale 1ns/1ps

module slot_number_bad;

  samoa_hpf_tb bench ();

  // The first line that reaches the near-tier writer carries slot 14
  initial begin
    wait (bench.dut.u_near_writer.line_valid === 1'b1);
    force bench.dut.u_near_writer.line_slot = 4'd14;
    #20;
    $finish;
  end

endmodule
