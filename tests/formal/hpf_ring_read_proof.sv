// ============================================================================
// hpf_ring_read_proof.sv -- far link harness for mutant 11's window
// ============================================================================

module hpf_ring_read_proof
  import hpf_pkg::*;
(
  input logic                  mclk,
  input logic                  mrst_n,
  input logic                  fclk,
  input logic                  frst_n,
  input logic                  issue_valid,
  input logic [ADDR_WIDTH-1:0] issue_addr,
  input logic [3:0]            issue_slot,
  input logic                  line_ready,
  input logic                  far_credit,
  input logic                  far_rsp_valid,
  input logic [TAG_WIDTH-1:0]  far_rsp_tag
);

  // ==========================================================================
  // Far link as the top level wires it
  // ==========================================================================

  logic              mrst_sync_n;
  logic              frst_sync_n;
  logic              far_link_rst_n;
  logic              far_active_f;
  logic              far_active_m;
  logic              command_valid;
  logic [33:0]       command_addr;
  logic              command_pop;
  logic              command_full;
  logic              ring_write;
  logic              read_in_flight;
  logic              ring_free;
  logic              issue_ready;

  hpf_reset_sync u_mrst_sync (
    .clk       (mclk),
    .rst_n_in  (mrst_n),
    .test_mode (1'b0),
    .rst_n_out (mrst_sync_n)
  );

  hpf_reset_sync u_frst_sync (
    .clk       (fclk),
    .rst_n_in  (frst_n),
    .test_mode (1'b0),
    .rst_n_out (frst_sync_n)
  );

  hpf_cdc_join u_far_join (
    .a_clk    (fclk),
    .a_rst_n  (far_link_rst_n),
    .a_active (far_active_f),
    .b_clk    (mclk),
    .b_rst_n  (mrst_sync_n),
    .b_active (far_active_m)
  );

  hpf_async_fifo #(
    .WIDTH      (34),
    .DEPTH_LOG2 (4)
  ) u_command_fifo (
    .wr_clk    (mclk),
    .wr_rst_n  (mrst_sync_n),
    .wr_active (far_active_m),
    .wr_en     (issue_valid & issue_ready),
    .wr_data   (issue_addr),
    .wr_full   (command_full),
    .rd_clk    (fclk),
    .rd_rst_n  (frst_sync_n),
    .rd_active (far_active_f),
    .rd_en     (command_pop),
    .rd_data   (command_addr),
    .rd_valid  (command_valid),
    .test_mode (1'b0)
  );

  assign issue_ready = far_active_m & ~command_full & ring_free;

  hpf_far_requester u_far_requester (
    .clk            (fclk),
    .rst_n          (frst_sync_n),
    .test_mode      (1'b0),
    .link_active    (far_active_f),
    .link_rst_n     (far_link_rst_n),
    .command_valid  (command_valid),
    .command_addr   (command_addr),
    .command_pop    (command_pop),
    .far_req_valid  (),
    .far_req_addr   (),
    .far_req_tag    (),
    .far_credit     (far_credit),
    .far_rsp_valid  (far_rsp_valid),
    .far_rsp_tag    (far_rsp_tag),
    .ring_write     (ring_write),
    .read_in_flight (read_in_flight),
    .stopped        ()
  );

  hpf_staging u_staging (
    .fclk           (fclk),
    .frst_n         (frst_sync_n),
    .mclk           (mclk),
    .mrst_n         (mrst_sync_n),
    .test_mode      (1'b0),
    .far_rsp_data   ('0),
    .ring_write     (ring_write),
    .read_in_flight (read_in_flight),
    .write_active   (far_active_f),
    .read_active    (far_active_m),
    .far_flush      (),
    .issue_fire     (issue_valid & issue_ready),
    .issue_slot     (issue_slot),
    .issue_line     (issue_addr[5:0]),
    .ring_free      (ring_free),
    .line_valid     (),
    .line_ready     (line_ready),
    .line_slot      (),
    .line_index     (),
    .line_data      ()
  );

  // ==========================================================================
  // Start with both resets held over two edges of each clock
  // ==========================================================================

  logic [1:0] mclk_reset_edges = '0;
  logic [1:0] fclk_reset_edges = '0;
  logic       started;

  always_ff @(posedge mclk) begin
    if (!started && mclk_reset_edges != 2'd2) begin
      mclk_reset_edges <= mclk_reset_edges + 2'd1;
    end
  end

  always_ff @(posedge fclk) begin
    if (!started && fclk_reset_edges != 2'd2) begin
      fclk_reset_edges <= fclk_reset_edges + 2'd1;
    end
  end

  assign started = mclk_reset_edges == 2'd2 && fclk_reset_edges == 2'd2;

  always_comb begin
    if (!started) begin
      held_in_reset : assume (!mrst_n && !frst_n);
    end
  end

  // ==========================================================================
  // Slice 5
  // ==========================================================================

  // A write on the falling edge turns write_mark, and the next rising edge
  // of the write side clock brings edge_mark level with it, so the write is
  // pending while the two differ. That edge is where mutant 11 writes.
  logic       write_side_clock;
  logic       macro_write_clock;
  logic       macro_read_clock;
  logic       pending;
  logic       write_mark      = 1'b0;
  logic       edge_mark       = 1'b0;
  logic [6:0] pending_address = '0;
  logic       read_in_window  = 1'b0;
  logic       write_changed   = 1'b0;

  assign write_side_clock  = u_staging.gen_slice[5].u_ram.wr_clk;
  assign macro_write_clock = u_staging.gen_slice[5].u_ram.write_clk;
  assign macro_read_clock  = u_staging.gen_slice[5].u_ram.read_clk;
  assign pending           = write_mark != edge_mark;

  always_ff @(posedge macro_write_clock) begin
    if (started && u_staging.gen_slice[5].u_ram.wr_en) begin
      write_mark      <= !edge_mark;
      pending_address <= u_staging.gen_slice[5].u_ram.wr_addr;
    end
  end

  always_ff @(posedge write_side_clock) begin
    edge_mark <= write_mark;
    if (pending && !(u_staging.gen_slice[5].u_ram.wr_en
                     && u_staging.gen_slice[5].u_ram.wr_addr == pending_address)) begin
      write_changed <= 1'b1;
    end
  end

  // A read at the same step as the rising edge counts, because it takes the
  // values from before the step
  always_ff @(posedge macro_read_clock) begin
    if (started && pending && u_staging.gen_slice[5].u_ram.rd_en
        && u_staging.gen_slice[5].u_ram.rd_addr == pending_address) begin
      read_in_window <= 1'b1;
    end
  end

  always_comb begin
    if (started) begin
      no_read_in_window : assert (!read_in_window);
      same_write        : assert (!write_changed);
      two_lines_read    : cover (u_staging.read_pointer == 8'd2);
    end
  end

endmodule
