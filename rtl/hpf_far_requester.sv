// ============================================================================
// hpf_far_requester.sv -- far-tier reads, credits and tag check
// ============================================================================

module hpf_far_requester
  import hpf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  link_active,
  output logic                  link_rst_n,
  input  logic                  command_valid,
  input  logic [ADDR_WIDTH-1:0] command_addr,
  output logic                  command_pop,
  output logic                  far_req_valid,
  output logic [ADDR_WIDTH-1:0] far_req_addr,
  output logic [TAG_WIDTH-1:0]  far_req_tag,
  input  logic                  far_credit,
  input  logic                  far_rsp_valid,
  input  logic [TAG_WIDTH-1:0]  far_rsp_tag,
  output logic                  ring_write,
  output logic                  read_in_flight,
  output logic                  stopped
);

  localparam int COUNT_WIDTH = 8;
  localparam int TIMER_WIDTH = 12;

  localparam logic [TIMER_WIDTH-1:0] QUIET_LAST   = TIMER_WIDTH'(63);
  localparam logic [TIMER_WIDTH-1:0] TIMEOUT_LAST = '1;

  // ==========================================================================
  // Port flops
  // ==========================================================================

  // These sample the far tier every cycle, so they stay on the ungated clock
  // and wake the unit through the root gate.
  logic                 credit_in;
  logic                 response_in;
  logic [TAG_WIDTH-1:0] response_tag_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_in <= 1'b0;
    end else begin
      response_in <= far_rsp_valid;
    end
  end

  // The credit flop has no reset. A pulse sampled at the two edges that the
  // synchronized reset still holds is loaded into the count below, because
  // far_credit has no handshake and the far tier may return credits at once.
  always_ff @(posedge clk) begin
    credit_in       <= far_credit;
    response_tag_in <= far_rsp_tag;
  end

  // ==========================================================================
  // Root clock gate
  // ==========================================================================

  logic                   gated_clk;
  logic                   running;
  logic                   flushing;
  logic [COUNT_WIDTH-1:0] credits;
  logic [COUNT_WIDTH-1:0] outstanding;
  logic                   credit_available;
  logic                   any_outstanding;
  logic                   root_enable;

  assign flushing         = !running && !stopped;
  assign credit_available = credits != '0;
  assign any_outstanding  = outstanding != '0;

  assign root_enable = !rst_n
                     || credit_in
                     || response_in
                     || (command_valid && credit_available)
                     || any_outstanding
                     || flushing;

  hpf_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Response check
  // ==========================================================================

  logic [TAG_WIDTH-1:0] expected_tag;
  logic                 response_error;
  logic                 link_lost;
  logic                 enter_flush;
  logic                 flush_done;

  // The staging unit captures the data at the same edge as response_in and
  // writes the ring on the following falling edge.
  assign ring_write = running
                   && link_active
                   && response_in
                   && any_outstanding
                   && (response_tag_in == expected_tag);

  // A response with nothing outstanding is an extra one, so it is an error
  // even when its tag happens to match.
  assign response_error = running && response_in && !ring_write;
  assign link_lost      = running && !link_active && any_outstanding;
  assign enter_flush    = response_error || link_lost;

  // Responses return in request order, so the one that carries the last tag
  // sent is the last that can arrive. An extra response would bring a count
  // to zero early, so only this one ends the wait of a flush.
  logic last_returned;

  assign last_returned = response_in && response_tag_in == far_req_tag;

  // ==========================================================================
  // Requests
  // ==========================================================================

  logic issue;

  assign issue       = running && link_active && command_valid && credit_available && !response_error;
  assign command_pop = issue;

  // A response reaches the ring only if a read is outstanding after the edge
  // that samples it, so the staging port register needs this edge only when a
  // read is outstanding now or leaves in this cycle.
  assign read_in_flight = any_outstanding || issue;

  // far_req_tag holds the last tag sent, so the first after a restart is 0
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      far_req_valid <= 1'b0;
      far_req_tag   <= '1;
    end else begin
      far_req_valid <= issue;
      if (issue) begin
        far_req_tag <= far_req_tag + 1'b1;
      end else if (flush_done) begin
        far_req_tag <= '1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      far_req_addr <= command_addr;
    end
  end

  // ==========================================================================
  // Credits and outstanding reads
  // ==========================================================================

  logic response_counted;
  logic drained;

  // A response in a flush other than the last one counts down to one at most
  assign response_counted = ring_write || (flushing && response_in && outstanding > COUNT_WIDTH'(1));
  assign drained          = flushing && any_outstanding && last_returned;

  // Credits survive a flush and return to zero only with the domain reset
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      credits <= COUNT_WIDTH'(credit_in);
    end else begin
      credits <= credits + COUNT_WIDTH'(credit_in) - COUNT_WIDTH'(issue);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || drained) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + COUNT_WIDTH'(issue) - COUNT_WIDTH'(response_counted);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      expected_tag <= '0;
    end else if (ring_write) begin
      expected_tag <= expected_tag + 1'b1;
    end else if (flush_done) begin
      expected_tag <= '0;
    end
  end

  // ==========================================================================
  // Flush and stop
  // ==========================================================================

  logic [TIMER_WIDTH-1:0] flush_timer;
  logic                   timed_out;

  // The timer first bounds the wait for outstanding reads, then counts the
  // quiet cycles after the last one returns.
  assign flush_done = flushing && !any_outstanding && !response_in && flush_timer == QUIET_LAST;
  assign timed_out  = flushing && any_outstanding && !drained && flush_timer == TIMEOUT_LAST;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      flush_timer <= '0;
    end else if (enter_flush || (flushing && response_in && (drained || !any_outstanding))) begin
      flush_timer <= '0;
    end else if (flushing) begin
      flush_timer <= flush_timer + 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      running <= 1'b1;
      stopped <= 1'b0;
    end else if (enter_flush) begin
      running <= 1'b0;
    end else if (flush_done) begin
      running <= 1'b1;
    end else if (timed_out) begin
      stopped <= 1'b1;
    end
  end

  // Both inputs are flops, and running is already high through reset, so the
  // link reset does not glitch.
  assign link_rst_n = rst_n && running;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The ring reservation on mclk bounds the reads in flight, so tags never
  // alias. A request always leaves one outstanding, which keeps the root gate
  // open for the edge that ends the far_req_valid pulse.
  always_ff @(posedge gated_clk) begin
    if (rst_n) begin
      assert (outstanding <= COUNT_WIDTH'(RING_DEPTH));
      assert (!far_req_valid || any_outstanding);
    end
  end

endmodule
