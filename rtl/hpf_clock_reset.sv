// ============================================================================
// hpf_clock_reset.sv -- clock muxes and reset synchronizers
// ============================================================================

module hpf_clock_reset (
  input  logic mclk,
  input  logic hclk,
  input  logic fclk,
  input  logic pclk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic mrst_n,
  input  logic hrst_n,
  input  logic frst_n,
  input  logic presetn,
  output logic mclk_root,
  output logic hclk_root,
  output logic fclk_root,
  output logic pclk_root,
  output logic mrst_sync_n,
  output logic hrst_sync_n,
  output logic frst_sync_n,
  output logic prst_sync_n
);

  // ==========================================================================
  // Clock muxes
  // ==========================================================================

  hpf_clock_mux u_mclk_mux (
    .clk_func    (mclk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (mclk_root)
  );

  hpf_clock_mux u_hclk_mux (
    .clk_func    (hclk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (hclk_root)
  );

  hpf_clock_mux u_fclk_mux (
    .clk_func    (fclk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (fclk_root)
  );

  hpf_clock_mux u_pclk_mux (
    .clk_func    (pclk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (pclk_root)
  );

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  hpf_reset_sync u_mrst_sync (
    .clk       (mclk_root),
    .rst_n_in  (mrst_n),
    .test_mode (test_mode),
    .rst_n_out (mrst_sync_n)
  );

  hpf_reset_sync u_hrst_sync (
    .clk       (hclk_root),
    .rst_n_in  (hrst_n),
    .test_mode (test_mode),
    .rst_n_out (hrst_sync_n)
  );

  hpf_reset_sync u_frst_sync (
    .clk       (fclk_root),
    .rst_n_in  (frst_n),
    .test_mode (test_mode),
    .rst_n_out (frst_sync_n)
  );

  hpf_reset_sync u_prst_sync (
    .clk       (pclk_root),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (prst_sync_n)
  );

endmodule
