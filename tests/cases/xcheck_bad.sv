// ============================================================================
// xcheck_bad.sv -- stand-in top whose APB ready has no reset
// ============================================================================

module samoa_hpf (
  input  logic         mclk,
  input  logic         mrst_n,
  input  logic         miss_valid,
  output logic         miss_ready,
  input  logic [33:0]  miss_addr,
  output logic         nt_wr_valid,
  input  logic         nt_wr_ready,
  output logic [33:0]  nt_wr_addr,
  output logic [511:0] nt_wr_data,
  output logic         nt_done_valid,
  output logic [27:0]  nt_done_page,
  output logic         nt_done_abort,
  output logic         nt_req_valid,
  output logic [27:0]  nt_req_page,
  input  logic         nt_gnt_valid,
  input  logic         nt_gnt_ok,
  output logic [1:0]   vd_valid,
  output logic [15:0]  vd_id,
  output logic [1:0]   vd_hit,
  output logic [1:0]   vd_buffered,
  input  logic         hclk,
  input  logic         hrst_n,
  input  logic         host_ev_valid,
  input  logic         host_ev_type,
  input  logic [7:0]   host_ev_id,
  input  logic [33:0]  host_ev_addr,
  input  logic         fclk,
  input  logic         frst_n,
  output logic         far_req_valid,
  output logic [33:0]  far_req_addr,
  output logic [6:0]   far_req_tag,
  input  logic         far_credit,
  input  logic         far_rsp_valid,
  input  logic [6:0]   far_rsp_tag,
  input  logic [511:0] far_rsp_data,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic         apb_pready,
  output logic [31:0]  apb_prdata,
  output logic         apb_pslverr,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  assign miss_ready    = mrst_n;
  assign nt_wr_valid   = 1'b0;
  assign nt_wr_addr    = '0;
  assign nt_wr_data    = '0;
  assign nt_done_valid = 1'b0;
  assign nt_done_page  = '0;
  assign nt_done_abort = 1'b0;
  assign nt_req_valid  = 1'b0;
  assign nt_req_page   = '0;
  assign vd_valid      = '0;
  assign vd_id         = '0;
  assign vd_hit        = '0;
  assign vd_buffered   = '0;
  assign far_req_valid = 1'b0;
  assign far_req_addr  = '0;
  assign far_req_tag   = '0;
  assign apb_prdata    = '0;
  assign apb_pslverr   = 1'b0;
  assign scan_out      = '0;

  // Toggles from its unknown start and is never reset
  always_ff @(posedge pclk) begin
    apb_pready <= !apb_pready;
  end

endmodule
