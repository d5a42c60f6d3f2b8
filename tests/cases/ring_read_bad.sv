// ============================================================================
// ring_read_bad.sv -- bench run with slice 5 read and written off its edges
// ============================================================================

`timescale 1ns/1ps

module ring_read_bad;

  samoa_hpf_tb bench ();

  logic flip = 1'b0;

  always @(negedge bench.fclk) begin
    #0.2 flip <= !flip;
  end

  // Slice 5 reads at the write pointer, so a read can fall between a write
  // and the edge that follows it, and its write data changes just after
  // each falling edge
  initial begin
    wait (bench.far_req_valid === 1'b1);
    force bench.dut.u_staging.gen_slice[5].u_ram.rd_addr = bench.dut.u_staging.write_pointer[6:0];
    force bench.dut.u_staging.gen_slice[5].u_ram.wr_data = {64{flip}};
    #400;
    $finish;
  end

endmodule
