// ============================================================================
// hpf_ordering.sv -- host event capture, checkers and verdicts
// ============================================================================

module hpf_ordering
  import hpf_pkg::*;
#(
  parameter int SLOTS = 16
) (
  input  logic                         hclk,
  input  logic                         hrst_n,
  input  logic                         mclk,
  input  logic                         mrst_n,
  input  logic                         test_mode,

  input  logic                         host_ev_valid,
  // Writes and back-invalidate write-backs are checked alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                         host_ev_type,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [EVENT_ID_WIDTH-1:0]    host_ev_id,
  input  logic [ADDR_WIDTH-1:0]        host_ev_addr,

  input  logic [SLOTS-1:0]             slot_checked,
  input  logic [SLOTS-1:0][PAGE_WIDTH-1:0] slot_page,
  input  logic [SLOTS-1:0][LINE_WIDTH:0]   slot_issue_pointer,
  input  logic [SLOTS-1:0]             slot_done,
  output logic [1:0]                   hit_valid,
  output logic [1:0][SLOTS-1:0]        hit_slot,
  output logic [1:0][LINE_WIDTH-1:0]   hit_line,

  output logic [1:0]                   vd_valid,
  output logic [2*EVENT_ID_WIDTH-1:0]  vd_id,
  output logic [1:0]                   vd_hit,
  output logic [1:0]                   vd_buffered,

  output logic                         host_active,
  output logic [15:0]                  host_dropped,
  output logic [1:0]                   stat_host_events,
  output logic [1:0]                   stat_host_hits
);

  localparam int ENTRY_WIDTH = EVENT_ID_WIDTH + ADDR_WIDTH;

  typedef logic [ENTRY_WIDTH-1:0] entry_t;

  // ==========================================================================
  // hclk side
  // ==========================================================================

  // Port flops
  logic                      event_valid;
  logic [EVENT_ID_WIDTH-1:0] event_id;
  logic [ADDR_WIDTH-1:0]     event_addr;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= host_ev_valid;
    end
  end

  always_ff @(posedge hclk) begin
    event_id   <= host_ev_id;
    event_addr <= host_ev_addr;
  end

  // Host link
  logic host_active_h;

  hpf_cdc_join u_host_join (
    .a_clk    (hclk),
    .a_rst_n  (hrst_n),
    .a_active (host_active_h),
    .b_clk    (mclk),
    .b_rst_n  (mrst_n),
    .b_active (host_active)
  );

  // Lane write, alternating
  logic       write_lane;
  logic [1:0] lane_full;
  logic [1:0] lane_write;
  logic       accept;
  logic       drop;

  assign accept        = event_valid && host_active_h && !lane_full[write_lane];
  assign drop          = event_valid && !accept;
  assign lane_write[0] = accept && !write_lane;
  assign lane_write[1] = accept && write_lane;

  always_ff @(posedge hclk) begin
    if (!hrst_n || !host_active_h) begin
      write_lane <= 1'b0;
    end else if (accept) begin
      write_lane <= !write_lane;
    end
  end

  // Drop counter, Gray coded for the crossing
  logic [15:0] dropped_gray;
  logic [15:0] dropped_binary;
  logic [15:0] dropped_next;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      dropped_binary[i] = ^(dropped_gray >> i);
    end
  end

  assign dropped_next = dropped_binary + 16'd1;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      dropped_gray <= '0;
    end else if (drop) begin
      dropped_gray <= dropped_next ^ (dropped_next >> 1);
    end
  end

  // ==========================================================================
  // Host FIFO lanes
  // ==========================================================================

  logic [1:0] lane_valid;
  logic [1:0] lane_pop;
  entry_t     lane_data [2];

  for (genvar l = 0; l < 2; l++) begin : gen_lane
    hpf_async_fifo #(
      .WIDTH      (ENTRY_WIDTH),
      .DEPTH_LOG2 (3)
    ) u_fifo (
      .wr_clk    (hclk),
      .wr_rst_n  (hrst_n),
      .wr_active (host_active_h),
      .wr_en     (lane_write[l]),
      .wr_data   ({event_id, event_addr}),
      .wr_full   (lane_full[l]),
      .rd_clk    (mclk),
      .rd_rst_n  (mrst_n),
      .rd_active (host_active),
      .rd_en     (lane_pop[l]),
      .rd_data   (lane_data[l]),
      .rd_valid  (lane_valid[l]),
      .test_mode (test_mode)
    );
  end

  // ==========================================================================
  // mclk side
  // ==========================================================================

  logic       clk_gated;
  logic       read_lane;
  logic [1:0] ev_valid;
  logic [1:0] c1_valid;

  // Dropped count into mclk
  logic [15:0] dropped_gray_m;

  hpf_sync #(
    .WIDTH (16)
  ) u_dropped_sync (
    .clk   (mclk),
    .rst_n (mrst_n),
    .d     (dropped_gray),
    .q     (dropped_gray_m)
  );

  // hrst_n clears the count in several bits at once. One stage more than the
  // host link's, and a copy taken only while the link is up, keep that jump
  // out of the copy, which holds the count from before the link went down.
  logic [15:0] dropped_gray_late;
  logic [15:0] dropped_gray_held;

  always_ff @(posedge mclk) begin
    if (!mrst_n) begin
      dropped_gray_late <= '0;
      dropped_gray_held <= '0;
    end else begin
      dropped_gray_late <= dropped_gray_m;
      if (host_active) begin
        dropped_gray_held <= dropped_gray_late;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      host_dropped[i] = ^(dropped_gray_held >> i);
    end
  end

  // Root clock gate
  logic gate_enable;

  assign gate_enable = (|lane_valid) || (|ev_valid) || (|c1_valid) || (|vd_valid)
                    || (read_lane && !host_active) || !mrst_n;

  hpf_clock_gate u_root_gate (
    .clk         (mclk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_gated)
  );

  // --------------------------------------------------------------------------
  // C0: pop in arrival order
  // --------------------------------------------------------------------------

  logic                      pop_first;
  logic                      pop_second;
  entry_t                    first_entry;
  entry_t                    second_entry;
  logic [EVENT_ID_WIDTH-1:0] ev_id   [2];
  logic [PAGE_WIDTH-1:0]     ev_page [2];
  logic [LINE_WIDTH-1:0]     ev_line [2];

  // The older event sits in read_lane. The younger one may only follow it,
  // since its lane's pointer can cross a cycle before the older one's.
  assign pop_first    = lane_valid[read_lane];
  assign pop_second   = pop_first && lane_valid[!read_lane];
  assign first_entry  = lane_data[read_lane];
  assign second_entry = lane_data[!read_lane];

  assign lane_pop[0] = read_lane ? pop_second : pop_first;
  assign lane_pop[1] = read_lane ? pop_first  : pop_second;

  always_ff @(posedge clk_gated) begin
    if (!mrst_n || !host_active) begin
      read_lane <= 1'b0;
    end else if (pop_first && !pop_second) begin
      read_lane <= !read_lane;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!mrst_n) begin
      ev_valid <= '0;
    end else begin
      ev_valid <= {pop_second, pop_first};
    end
  end

  always_ff @(posedge clk_gated) begin
    {ev_id[0], ev_page[0], ev_line[0]} <= first_entry;
    {ev_id[1], ev_page[1], ev_line[1]} <= second_entry;
  end

  // --------------------------------------------------------------------------
  // C1: compare with every checked slot
  // --------------------------------------------------------------------------

  logic [1:0][SLOTS-1:0]      match;
  logic [1:0][SLOTS-1:0]      ahead;
  logic [1:0][SLOTS-1:0]      c1_hit;
  logic [1:0]                 c1_buffered;
  logic [EVENT_ID_WIDTH-1:0]  c1_id   [2];
  logic [1:0][LINE_WIDTH-1:0] c1_line;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int s = 0; s < SLOTS; s++) begin
        match[e][s] = ev_valid[e] && slot_checked[s] && (slot_page[s] == ev_page[e]);
        ahead[e][s] = slot_issue_pointer[s] > {1'b0, ev_line[e]};
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!mrst_n) begin
      c1_valid    <= '0;
      c1_hit      <= '0;
      c1_buffered <= '0;
    end else begin
      c1_valid <= ev_valid;
      c1_hit   <= match;
      for (int e = 0; e < 2; e++) begin
        c1_buffered[e] <= |(match[e] & ahead[e]);
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    c1_id   <= ev_id;
    c1_line <= {ev_line[1], ev_line[0]};
  end

  // --------------------------------------------------------------------------
  // C2: marks to the slot table, verdict registers
  // --------------------------------------------------------------------------

  // A hit on the slot whose notice is on the port now is dropped, because
  // the page was committed before this event's verdict leaves.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      hit_slot[e]  = c1_hit[e] & ~slot_done;
      hit_valid[e] = |hit_slot[e];
    end
  end

  assign hit_line = c1_line;

  always_ff @(posedge clk_gated) begin
    if (!mrst_n) begin
      vd_valid    <= '0;
      vd_id       <= '0;
      vd_hit      <= '0;
      vd_buffered <= '0;
    end else begin
      vd_valid    <= c1_valid;
      vd_id       <= {c1_id[1], c1_id[0]};
      vd_hit      <= hit_valid;
      vd_buffered <= hit_valid & c1_buffered;
    end
  end

  assign stat_host_events = {1'b0, vd_valid[0]} + {1'b0, vd_valid[1]};
  assign stat_host_hits   = {1'b0, vd_hit[0]} + {1'b0, vd_hit[1]};

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  one_slot_per_page : assert property (
    @(posedge mclk) disable iff (!mrst_n) $onehot0(match[0]) && $onehot0(match[1]));

  second_only_with_first : assert property (
    @(posedge mclk) disable iff (!mrst_n) ev_valid[1] |-> ev_valid[0]);

endmodule
