// ============================================================================
// hpf_cdc_join.sv -- link join handshake between two clock domains
// ============================================================================

module hpf_cdc_join (
  input  logic a_clk,
  input  logic a_rst_n,
  output logic a_active,
  input  logic b_clk,
  input  logic b_rst_n,
  output logic b_active
);

  typedef enum logic [1:0] {
    WAIT_DOWN = 2'd0,
    WAIT_UP   = 2'd1,
    ACTIVE    = 2'd2,
    FLUSH     = 2'd3
  } join_state_t;

  join_state_t a_state;
  join_state_t b_state;
  logic        a_ready;
  logic        b_ready;
  logic        a_seen;
  logic        b_seen;
  logic        a_echo_low;
  logic        b_echo_low;
  logic        a_echo;
  logic        b_echo;

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------

  hpf_sync u_a_seen (
    .clk   (a_clk),
    .rst_n (a_rst_n),
    .d     (b_ready),
    .q     (a_seen)
  );

  hpf_sync u_b_seen (
    .clk   (b_clk),
    .rst_n (b_rst_n),
    .d     (a_ready),
    .q     (b_seen)
  );

  // The echo crosses inverted, so it reads as up while its synchronizer is
  // in reset. A side leaving reset then waits for a low that the other side
  // really sampled, and a reset of one cycle cannot pass unseen.
  hpf_sync u_a_echo (
    .clk   (a_clk),
    .rst_n (a_rst_n),
    .d     (~b_seen),
    .q     (a_echo_low)
  );

  hpf_sync u_b_echo (
    .clk   (b_clk),
    .rst_n (b_rst_n),
    .d     (~a_seen),
    .q     (b_echo_low)
  );

  assign a_echo = ~a_echo_low;
  assign b_echo = ~b_echo_low;

  // --------------------------------------------------------------------------
  // Side a
  // --------------------------------------------------------------------------

  always_ff @(posedge a_clk) begin
    if (!a_rst_n) begin
      a_state <= WAIT_DOWN;
      a_ready <= 1'b0;
    end else begin
      case (a_state)
        WAIT_DOWN: begin
          if (!a_echo) begin
            a_ready <= 1'b1;
            a_state <= WAIT_UP;
          end
        end
        WAIT_UP,
        FLUSH: begin
          if (a_seen && a_echo) begin
            a_state <= ACTIVE;
          end
        end
        ACTIVE: begin
          if (!a_seen) begin
            a_state <= FLUSH;
          end
        end
      endcase
    end
  end

  // Active drops in the cycle the other side is seen down, one cycle ahead
  // of the state, because the pointer crossings are one stage longer.
  assign a_active = (a_state == ACTIVE) && a_seen;

  // --------------------------------------------------------------------------
  // Side b
  // --------------------------------------------------------------------------

  always_ff @(posedge b_clk) begin
    if (!b_rst_n) begin
      b_state <= WAIT_DOWN;
      b_ready <= 1'b0;
    end else begin
      case (b_state)
        WAIT_DOWN: begin
          if (!b_echo) begin
            b_ready <= 1'b1;
            b_state <= WAIT_UP;
          end
        end
        WAIT_UP,
        FLUSH: begin
          if (b_seen && b_echo) begin
            b_state <= ACTIVE;
          end
        end
        ACTIVE: begin
          if (!b_seen) begin
            b_state <= FLUSH;
          end
        end
      endcase
    end
  end

  assign b_active = (b_state == ACTIVE) && b_seen;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  a_ready_low_in_wait_down : assert property (
    @(posedge a_clk) disable iff (!a_rst_n) (a_state == WAIT_DOWN) |-> !a_ready);

  a_ready_high_otherwise : assert property (
    @(posedge a_clk) disable iff (!a_rst_n) (a_state != WAIT_DOWN) |-> a_ready);

  b_ready_low_in_wait_down : assert property (
    @(posedge b_clk) disable iff (!b_rst_n) (b_state == WAIT_DOWN) |-> !b_ready);

  b_ready_high_otherwise : assert property (
    @(posedge b_clk) disable iff (!b_rst_n) (b_state != WAIT_DOWN) |-> b_ready);

endmodule
