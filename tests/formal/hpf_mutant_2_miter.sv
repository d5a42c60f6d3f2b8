// ============================================================================
// hpf_mutant_2_miter.sv -- staging write side against mutant 2
// ============================================================================

module hpf_mutant_2_miter
  import hpf_pkg::*;
(
  input logic                  fclk,
  input logic                  frst_n,
  input logic                  mclk,
  input logic                  mrst_n,
  input logic                  link_active,
  input logic                  read_active,
  input logic                  command_valid,
  input logic [ADDR_WIDTH-1:0] command_addr,
  input logic                  far_credit,
  input logic                  far_rsp_valid,
  input logic [TAG_WIDTH-1:0]  far_rsp_tag,
  input logic [DATA_WIDTH-1:0] far_rsp_data,
  input logic                  issue_fire,
  input logic [3:0]            issue_slot,
  input logic [LINE_WIDTH-1:0] issue_line,
  input logic                  line_ready
);

  // ==========================================================================
  // Requester, shared by both sides
  // ==========================================================================

  logic ring_write;
  logic read_in_flight;

  hpf_far_requester u_requester (
    .clk            (fclk),
    .rst_n          (frst_n),
    .test_mode      (1'b0),
    .link_active    (link_active),
    .link_rst_n     (),
    .command_valid  (command_valid),
    .command_addr   (command_addr),
    .command_pop    (),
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

  // ==========================================================================
  // Staging, RTL and mutant
  // ==========================================================================

  hpf_staging u_rtl (
    .fclk           (fclk),
    .frst_n         (frst_n),
    .mclk           (mclk),
    .mrst_n         (mrst_n),
    .test_mode      (1'b0),
    .far_rsp_data   (far_rsp_data),
    .ring_write     (ring_write),
    .read_in_flight (read_in_flight),
    .write_active   (link_active),
    .read_active    (read_active),
    .far_flush      (),
    .issue_fire     (issue_fire),
    .issue_slot     (issue_slot),
    .issue_line     (issue_line),
    .ring_free      (),
    .line_valid     (),
    .line_ready     (line_ready),
    .line_slot      (),
    .line_index     (),
    .line_data      ()
  );

  hpf_staging_mutant u_mutant (
    .fclk           (fclk),
    .frst_n         (frst_n),
    .mclk           (mclk),
    .mrst_n         (mrst_n),
    .test_mode      (1'b0),
    .far_rsp_data   (far_rsp_data),
    .ring_write     (ring_write),
    .read_in_flight (read_in_flight),
    .write_active   (link_active),
    .read_active    (read_active),
    .far_flush      (),
    .issue_fire     (issue_fire),
    .issue_slot     (issue_slot),
    .issue_line     (issue_line),
    .ring_free      (),
    .line_valid     (),
    .line_ready     (line_ready),
    .line_slot      (),
    .line_index     (),
    .line_data      ()
  );

  // ==========================================================================
  // Checked from the first fclk edge in reset
  // ==========================================================================

  logic reset_seen = 1'b0;

  always_ff @(posedge fclk) begin
    if (!frst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // ==========================================================================
  // Write side state
  // ==========================================================================

  // The pointer crosses to mclk at any instant, so it is compared at every
  // step. The other lines are the steps of the argument: a closed root gate
  // in the RTL leaves no read outstanding, and a cleared link leaves the
  // pointer at zero, so the mutant's extra edges load nothing that is used.
  always_comb begin
    if (reset_seen) begin
      write_gray_equal    : assert (u_rtl.write_gray == u_mutant.write_gray);
      write_pointer_equal : assert (u_rtl.write_pointer == u_mutant.write_pointer);
      active_last_equal   : assert (u_rtl.write_active_last == u_mutant.write_active_last);
      pointer_cleared     : assert (u_rtl.write_active_last || (u_rtl.write_pointer == '0 && u_rtl.write_gray == '0));
      response_equal      : assert (!u_requester.any_outstanding || u_rtl.response_data == u_mutant.response_data);
      gated_idle          : assert (!fclk || u_rtl.write_clk || !u_requester.any_outstanding);
      mutant_clock_free   : assert (u_mutant.write_clk == fclk);
    end
  end

  // ==========================================================================
  // Ring write port of each slice
  // ==========================================================================

  // Each side keeps the address and data of its last write and a bit that
  // turns at every write. Equal at every step, they show the same writes at
  // the same edges.
  for (genvar k = 0; k < SLICES; k++) begin : gen_port
    logic              rtl_clock;
    logic              mutant_clock;
    logic              rtl_turn       = 1'b0;
    logic              mutant_turn    = 1'b0;
    logic [6:0]        rtl_address    = '0;
    logic [6:0]        mutant_address = '0;
    logic [63:0]       rtl_data       = '0;
    logic [63:0]       mutant_data    = '0;

    assign rtl_clock    = u_rtl.gen_slice[k].u_ram.write_clk;
    assign mutant_clock = u_mutant.gen_slice[k].u_ram.write_clk;

    always_ff @(posedge rtl_clock or negedge frst_n) begin
      if (!frst_n) begin
        rtl_turn    <= 1'b0;
        rtl_address <= '0;
        rtl_data    <= '0;
      end else if (u_rtl.gen_slice[k].u_ram.wr_en) begin
        rtl_turn    <= !rtl_turn;
        rtl_address <= u_rtl.gen_slice[k].u_ram.wr_addr;
        rtl_data    <= u_rtl.gen_slice[k].u_ram.wr_data;
      end
    end

    always_ff @(posedge mutant_clock or negedge frst_n) begin
      if (!frst_n) begin
        mutant_turn    <= 1'b0;
        mutant_address <= '0;
        mutant_data    <= '0;
      end else if (u_mutant.gen_slice[k].u_ram.wr_en) begin
        mutant_turn    <= !mutant_turn;
        mutant_address <= u_mutant.gen_slice[k].u_ram.wr_addr;
        mutant_data    <= u_mutant.gen_slice[k].u_ram.wr_data;
      end
    end

    // While the RTL's root gate is closed its slice gates hold a low enable,
    // and a held enable always has a read outstanding behind it
    always_comb begin
      if (reset_seen) begin
        clock_equal   : assert (rtl_clock == mutant_clock);
        clock_gated   : assert (!fclk || u_rtl.write_clk || !rtl_clock);
        clock_pending : assert (fclk || !rtl_clock || u_requester.any_outstanding);
        write_equal   : assert (rtl_turn == mutant_turn);
        address_equal : assert (rtl_address == mutant_address);
        data_equal    : assert (rtl_data == mutant_data);
      end
    end
  end

  // ==========================================================================
  // Reach
  // ==========================================================================

  // A line written, then a high phase with the RTL's root gate closed, which
  // is where the mutant's write clock runs alone, then another line written
  logic written       = 1'b0;
  logic gated         = 1'b0;
  logic written_again = 1'b0;

  always_ff @(posedge gen_port[0].rtl_clock) begin
    if (reset_seen && frst_n && u_rtl.gen_slice[0].u_ram.wr_en) begin
      written       <= 1'b1;
      written_again <= gated;
    end
  end

  always_ff @(negedge fclk) begin
    if (written && !u_rtl.write_clk) begin
      gated <= 1'b1;
    end
  end

  always_comb begin
    line_written   : cover (written);
    gate_closed    : cover (gated);
    line_after_gap : cover (written_again);
  end

endmodule
