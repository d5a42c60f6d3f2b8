// ============================================================================
// hpf_miss_intake.sv -- miss port capture and lookup FIFO
// ============================================================================

module hpf_miss_intake
  import hpf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   miss_valid,
  output logic                   miss_ready,
  input  logic [ADDR_WIDTH-1:0]  miss_addr,
  output logic                   lookup_valid,
  input  logic                   lookup_ready,
  output logic [PAGE_WIDTH-1:0]  lookup_page,
  output logic                   stat_miss
);

  // miss_ready is raised only when the FIFO has room for the transfer that
  // may be taking place now and the one after it. Two entries are enough to
  // take a held miss_valid every other cycle, the rate of the lookup.
  localparam int DEPTH = 2;

  logic                              gated_clk;
  logic                              port_valid;
  logic [PAGE_WIDTH-1:0]             port_page;
  logic                              ready_seen;
  logic                              accept;
  logic                              pop;
  logic                              lookup_open;
  logic [DEPTH-1:0]                  entry_valid;
  logic [DEPTH-1:0][PAGE_WIDTH-1:0]  entry_page;
  logic [DEPTH-1:0]                  shifted_valid;
  logic [DEPTH-1:0][PAGE_WIDTH-1:0]  shifted_page;
  logic [DEPTH-1:0]                  next_valid;
  logic [DEPTH-1:0]                  write_entry;
  logic                              unused_line_bits;

  // --------------------------------------------------------------------------
  // Port flops
  // --------------------------------------------------------------------------

  // miss_ready stays low until the tables have been cleared after reset.
  // The port flops and miss_ready run on the ungated clock, because a miss
  // can arrive in any cycle in which miss_ready is high and nothing earlier
  // could wake a gated clock in time to capture it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid  <= 1'b0;
      ready_seen  <= 1'b0;
      lookup_open <= 1'b0;
      miss_ready  <= 1'b0;
    end else begin
      port_valid  <= miss_valid;
      ready_seen  <= miss_ready;
      lookup_open <= lookup_open | lookup_ready;
      miss_ready  <= lookup_open & (miss_ready ? !next_valid[DEPTH-2] : !next_valid[DEPTH-1]);
    end
  end

  always_ff @(posedge clk) begin
    port_page <= miss_addr[ADDR_WIDTH-1:LINE_WIDTH];
  end

  assign unused_line_bits = ^miss_addr[LINE_WIDTH-1:0];

  assign accept    = port_valid & ready_seen;
  assign stat_miss = accept;

  // --------------------------------------------------------------------------
  // Root clock gate
  // --------------------------------------------------------------------------

  hpf_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (accept | entry_valid[0] | !rst_n),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // FIFO
  // --------------------------------------------------------------------------

  // Entry 0 is the head and drives the lookup directly. Valid entries are
  // packed from entry 0, so the first invalid one takes a new miss.
  assign pop          = entry_valid[0] & lookup_ready;
  assign lookup_valid = entry_valid[0];
  assign lookup_page  = entry_page[0];

  always_comb begin
    shifted_valid = entry_valid;
    shifted_page  = entry_page;
    if (pop) begin
      shifted_valid = {1'b0, entry_valid[DEPTH-1:1]};
      shifted_page  = {entry_page[DEPTH-1], entry_page[DEPTH-1:1]};
    end
  end

  assign write_entry = {DEPTH{accept}} & ~shifted_valid & {shifted_valid[DEPTH-2:0], 1'b1};

  assign next_valid = shifted_valid | write_entry;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= next_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_entry[i]) begin
        entry_page[i] <= port_page;
      end else if (pop) begin
        entry_page[i] <= shifted_page[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A miss accepted with every entry taken would be lost
  always_ff @(posedge clk) begin
    if (rst_n && accept) begin
      assert (!shifted_valid[DEPTH-1]);
    end
  end

endmodule
