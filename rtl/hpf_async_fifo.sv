// ============================================================================
// hpf_async_fifo.sv -- two-clock FIFO with Gray pointers
// ============================================================================

module hpf_async_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_active,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_active,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid,
  input  logic             test_mode
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  typedef logic [DEPTH_LOG2:0] pointer_t;

  // Gray pointers a full FIFO apart differ in their two top bits
  localparam pointer_t FULL_MASK = pointer_t'(3) << (DEPTH_LOG2 - 1);

  logic [WIDTH-1:0] storage [DEPTH];

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic     wr_clear_n;
  logic     wr_fire;
  logic     wr_gated_clk;
  pointer_t wr_binary;
  pointer_t wr_binary_next;
  pointer_t wr_gray;
  pointer_t rd_gray;
  pointer_t rd_gray_synced;

  assign wr_clear_n     = wr_rst_n && wr_active;
  assign wr_fire        = wr_en && wr_active && !wr_full;
  assign wr_binary_next = wr_binary + 1'b1;

  // Storage and write pointer run only for a write or a clear, so an idle
  // link leaves just the synchronizers on the clock.
  hpf_clock_gate u_write_gate (
    .clk         (wr_clk),
    .enable      (wr_en || !wr_clear_n),
    .test_enable (test_mode),
    .gated_clk   (wr_gated_clk)
  );

  always_ff @(posedge wr_gated_clk) begin
    if (!wr_clear_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_fire) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_gated_clk) begin
    if (wr_fire) begin
      storage[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  // The synchronizers run on while the link is down. They settle on the
  // other side's cleared pointer long before the join can come back, and a
  // side that joins late then sees the entries already written at once.
  hpf_sync #(
    .WIDTH (DEPTH_LOG2 + 1)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  assign wr_full = ((wr_gray ^ rd_gray_synced) == FULL_MASK);

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic     rd_clear_n;
  logic     rd_fire;
  pointer_t rd_binary;
  pointer_t rd_binary_next;
  pointer_t wr_gray_synced;
  pointer_t wr_gray_aligned;

  assign rd_clear_n     = rd_rst_n && rd_active;
  assign rd_valid       = rd_active && (rd_gray != wr_gray_aligned);
  assign rd_fire        = rd_en && rd_valid;
  assign rd_binary_next = rd_binary + 1'b1;
  assign rd_data        = storage[rd_binary[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk) begin
    if (!rd_clear_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_fire) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  hpf_sync #(
    .WIDTH (DEPTH_LOG2 + 1)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

  // One stage more than the join's own crossing. When the write side is
  // reset, its pointer jumps to zero in several bits at once, and this stage
  // keeps that jump from reaching the reader before rd_active has fallen.
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      wr_gray_aligned <= '0;
    end else begin
      wr_gray_aligned <= wr_gray_synced;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  write_only_when_room : assert property (
    @(posedge wr_clk) disable iff (!wr_rst_n) wr_en |-> (wr_active && !wr_full));

  read_only_when_valid : assert property (
    @(posedge rd_clk) disable iff (!rd_rst_n) rd_en |-> rd_valid);

endmodule
