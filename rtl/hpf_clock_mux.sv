// ============================================================================
// hpf_clock_mux.sv -- functional or scan clock select
// ============================================================================

module hpf_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // test_mode is static in each mode, so the select never switches under a live clock
  assign clk_out = select_test ? clk_test : clk_func;

endmodule
