// ============================================================================
// hpf_near_writer.sv -- near-tier line writes from the staging ring
// ============================================================================

module hpf_near_writer
  import hpf_pkg::*;
#(
  parameter int SLOTS      = 16,
  parameter int SLOT_WIDTH = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,

  input  logic                             line_valid,
  output logic                             line_ready,
  input  logic [SLOT_WIDTH-1:0]            line_slot,
  input  logic [LINE_WIDTH-1:0]            line_index,
  input  logic [DATA_WIDTH-1:0]            line_data,

  input  logic [SLOTS-1:0][PAGE_WIDTH-1:0] slot_page,
  input  logic [SLOTS-1:0]                 slot_aborting,
  input  logic                             far_flush,

  output logic                             nt_wr_valid,
  input  logic                             nt_wr_ready,
  output logic [ADDR_WIDTH-1:0]            nt_wr_addr,
  output logic [DATA_WIDTH-1:0]            nt_wr_data,

  output logic                             line_done_valid,
  output logic [SLOT_WIDTH-1:0]            line_done_slot,
  output logic                             stat_line_written
);

  logic                  clk_gated;
  logic                  ready_sampled;
  logic                  held;
  logic                  offered;
  logic                  flushed;
  logic [SLOT_WIDTH-1:0] held_slot;

  // ==========================================================================
  // Ready port flop and root gate
  // ==========================================================================

  // nt_wr_ready can change at any time, so its port flop stays ungated
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_sampled <= 1'b0;
    end else begin
      ready_sampled <= nt_wr_ready;
    end
  end

  hpf_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (held || line_valid || line_done_valid || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (clk_gated)
  );

  // ==========================================================================
  // Offer outcome
  // ==========================================================================

  // A held line is in one of three cycles: on the port (nt_wr_valid), its
  // outcome known (offered), or never offered because its slot was aborting
  // when it was loaded.
  logic taken;
  logic held_aborting;
  logic drop_silent;
  logic release_line;
  logic report;
  logic reoffer;
  logic load;

  assign taken         = offered && ready_sampled;
  assign held_aborting = slot_aborting[held_slot];
  assign drop_silent   = far_flush || flushed;

  always_comb begin
    release_line = 1'b0;
    report       = 1'b0;
    reoffer      = 1'b0;
    if (held && !nt_wr_valid) begin
      if (taken) begin
        release_line = 1'b1;
        report       = !drop_silent;
      end else if (drop_silent) begin
        release_line = 1'b1;
      end else if (held_aborting || !offered) begin
        release_line = 1'b1;
        report       = 1'b1;
      end else begin
        reoffer      = 1'b1;
      end
    end
  end

  assign line_ready        = (!held || release_line) && !far_flush;
  assign load              = line_valid && line_ready;
  assign stat_line_written = taken;

  // ==========================================================================
  // Held line and port flops
  // ==========================================================================

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      held        <= 1'b0;
      nt_wr_valid <= 1'b0;
      offered     <= 1'b0;
      flushed     <= 1'b0;
    end else begin
      offered <= nt_wr_valid;
      if (load) begin
        held        <= 1'b1;
        nt_wr_valid <= !slot_aborting[line_slot];
        flushed     <= 1'b0;
      end else begin
        if (release_line) begin
          held <= 1'b0;
        end
        nt_wr_valid <= reoffer;
        if (nt_wr_valid && far_flush) begin
          flushed <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (load) begin
      held_slot  <= line_slot;
      nt_wr_addr <= {slot_page[line_slot], line_index};
      nt_wr_data <= line_data;
    end
  end

  // Reports are registered. A report that meets far_flush is lost, because
  // the flush clears the outstanding counts in the same cycle.
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      line_done_valid <= 1'b0;
      line_done_slot  <= '0;
    end else begin
      line_done_valid <= report;
      line_done_slot  <= held_slot;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  no_back_to_back_offer : assert property (
    @(posedge clk) disable iff (!rst_n) nt_wr_valid |=> !nt_wr_valid);

  offer_only_when_held : assert property (
    @(posedge clk) disable iff (!rst_n) nt_wr_valid |-> held);

  offer_not_aborting_at_load : assert property (
    @(posedge clk) disable iff (!rst_n) load |=> (nt_wr_valid == !$past(slot_aborting[line_slot])));

endmodule
