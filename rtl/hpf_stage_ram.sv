// ============================================================================
// hpf_stage_ram.sv -- staging slice, fclk falling-edge write, mclk read
// ============================================================================

module hpf_stage_ram (
  input  logic        wr_clk,
  input  logic        rd_clk,
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic wr_clk_inverted;
  logic write_clk;
  logic read_clk;

  // Falling-edge write gives the fclk write bus half a period of setup and of hold
  assign wr_clk_inverted = ~wr_clk;

  hpf_clock_gate u_write_gate (
    .clk         (wr_clk_inverted),
    .enable      (wr_en),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  hpf_clock_gate u_read_gate (
    .clk         (rd_clk),
    .enable      (rd_en),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data)
  );

endmodule
