// ============================================================================
// hpf_staging.sv -- staging ring, fclk write side and mclk read side
// ============================================================================

module hpf_staging
  import hpf_pkg::*;
#(
  parameter int SLOT_WIDTH = 4
) (
  input  logic                  fclk,
  input  logic                  frst_n,
  input  logic                  mclk,
  input  logic                  mrst_n,
  input  logic                  test_mode,
  input  logic [DATA_WIDTH-1:0] far_rsp_data,
  input  logic                  ring_write,
  input  logic                  read_in_flight,
  input  logic                  write_active,
  input  logic                  read_active,
  output logic                  far_flush,
  input  logic                  issue_fire,
  input  logic [SLOT_WIDTH-1:0] issue_slot,
  input  logic [LINE_WIDTH-1:0] issue_line,
  output logic                  ring_free,
  output logic                  line_valid,
  input  logic                  line_ready,
  output logic [SLOT_WIDTH-1:0] line_slot,
  output logic [LINE_WIDTH-1:0] line_index,
  output logic [DATA_WIDTH-1:0] line_data
);

  localparam int POINTER_WIDTH = RING_WIDTH + 1;
  localparam int ENTRY_WIDTH   = SLOT_WIDTH + LINE_WIDTH;

  // ==========================================================================
  // fclk write side
  // ==========================================================================

  logic write_clk;
  logic write_active_last;
  logic write_root_enable;

  // The clock runs while a far read is in flight, so the port register
  // holds every response that can reach the ring, and for one edge after
  // each change of write_active, which clears the pointers on the way down.
  assign write_root_enable = read_in_flight || (write_active != write_active_last) || !frst_n;

  hpf_clock_gate u_write_root_gate (
    .clk         (fclk),
    .enable      (write_root_enable),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!frst_n) begin
      write_active_last <= 1'b0;
    end else begin
      write_active_last <= write_active;
    end
  end

  // Port register
  logic [DATA_WIDTH-1:0] response_data;

  always_ff @(posedge write_clk) begin
    response_data <= far_rsp_data;
  end

  // Write pointer and its Gray copy
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic [POINTER_WIDTH-1:0] write_gray;

  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge write_clk) begin
    if (!frst_n || !write_active) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (ring_write) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // ==========================================================================
  // mclk read side
  // ==========================================================================

  logic                     read_clk;
  logic                     read_active_last;
  logic                     read_root_enable;
  logic                     ring_has_line;
  logic                     fetch_valid;
  logic [POINTER_WIDTH-1:0] write_gray_aligned;
  logic [POINTER_WIDTH-1:0] read_pointer;

  // Open for a reservation, a line in the ring or a held line, and for one
  // edge after each change of read_active
  assign read_root_enable = issue_fire || ring_has_line || fetch_valid || line_valid
                         || (read_active != read_active_last) || !mrst_n;

  hpf_clock_gate u_read_root_gate (
    .clk         (mclk),
    .enable      (read_root_enable),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!mrst_n) begin
      read_active_last <= 1'b0;
    end else begin
      read_active_last <= read_active;
    end
  end

  // The link and read_active_last are both cleared by the first reset edge, so
  // no pulse comes from an mclk reset.
  assign far_flush = read_active_last && !read_active;

  // Write pointer crossing
  logic                     read_clear_n;
  logic [POINTER_WIDTH-1:0] write_gray_sync;

  assign read_clear_n = mrst_n && read_active;

  hpf_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_write_pointer_sync (
    .clk   (mclk),
    .rst_n (read_clear_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  // One stage more than the link's own crossing. An fclk reset clears the
  // write pointer in the same cycle as the link drops, and this stage keeps
  // that multi-bit jump from reaching the reader before read_active falls.
  always_ff @(posedge mclk) begin
    if (!read_clear_n) begin
      write_gray_aligned <= '0;
    end else begin
      write_gray_aligned <= write_gray_sync;
    end
  end

  // Reservations and issue log
  logic [POINTER_WIDTH-1:0] reserve_pointer;
  logic [ENTRY_WIDTH-1:0]   issue_log [RING_DEPTH];

  assign ring_free = !(reserve_pointer[RING_WIDTH-1:0] == read_pointer[RING_WIDTH-1:0]
                       && reserve_pointer[RING_WIDTH] != read_pointer[RING_WIDTH]);

  always_ff @(posedge read_clk) begin
    if (!read_clear_n) begin
      reserve_pointer <= '0;
    end else if (issue_fire) begin
      reserve_pointer <= reserve_pointer + 1'b1;
    end
  end

  always_ff @(posedge read_clk) begin
    if (issue_fire) begin
      issue_log[reserve_pointer[RING_WIDTH-1:0]] <= {issue_slot, issue_line};
    end
  end

  // Fetch from the macros, then the read register
  logic                     fetch;
  logic [ENTRY_WIDTH-1:0]   fetch_entry;
  logic                     load;
  logic [DATA_WIDTH-1:0]    ring_data;

  // A fetch waits for the read register to be free rather than for
  // line_ready, so the macro read enable depends on local flops only. Two
  // lines in three cycles still leave.
  assign ring_has_line = write_gray_aligned != (read_pointer ^ (read_pointer >> 1));
  assign fetch         = ring_has_line && (!fetch_valid || !line_valid);
  assign load          = fetch_valid && (!line_valid || line_ready);

  always_ff @(posedge read_clk) begin
    if (!read_clear_n) begin
      read_pointer <= '0;
      fetch_valid  <= 1'b0;
      line_valid   <= 1'b0;
    end else begin
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fetch_valid <= fetch || (fetch_valid && !load);
      line_valid  <= load || (line_valid && !line_ready);
    end
  end

  // The log entry is taken with the fetch, because its place in the log is
  // free for a new reservation from then on.
  always_ff @(posedge read_clk) begin
    if (fetch) begin
      fetch_entry <= issue_log[read_pointer[RING_WIDTH-1:0]];
    end
  end

  always_ff @(posedge read_clk) begin
    if (load) begin
      {line_slot, line_index} <= fetch_entry;
      line_data               <= ring_data;
    end
  end

  // ==========================================================================
  // Ring macros
  // ==========================================================================

  for (genvar k = 0; k < SLICES; k++) begin : gen_slice
    hpf_stage_ram u_ram (
      .wr_clk    (write_clk),
      .rd_clk    (read_clk),
      .test_mode (test_mode),
      .wr_en     (ring_write),
      .wr_addr   (write_pointer[RING_WIDTH-1:0]),
      .wr_data   (response_data[k*SLICE_BITS +: SLICE_BITS]),
      .rd_en     (fetch),
      .rd_addr   (read_pointer[RING_WIDTH-1:0]),
      .rd_data   (ring_data[k*SLICE_BITS +: SLICE_BITS])
    );
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A line is written only if the gated clock loaded its data register
  always_ff @(posedge write_clk) begin
    if (frst_n) begin
      assert (!ring_write || write_active_last);
    end
  end

  always_ff @(posedge read_clk) begin
    if (mrst_n) begin
      assert (!issue_fire || ring_free);
    end
  end

endmodule
