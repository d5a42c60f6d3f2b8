// ============================================================================
// hpf_slot_table.sv -- migration slots, line scheduler and notices
// ============================================================================

module hpf_slot_table
  import hpf_pkg::*;
#(
  parameter int SLOTS      = 16,
  parameter int SLOT_WIDTH = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,

  input  logic                             enable,
  input  logic [11:0]                      guard,
  input  logic [7:0]                       mark_limit,

  input  logic                             head_valid,
  input  logic [PAGE_WIDTH-1:0]            head_page,
  output logic                             head_pop,
  output logic                             recent_valid,
  output logic [PAGE_WIDTH-1:0]            recent_page,

  output logic [SLOTS-1:0]                 slot_checked,
  output logic [SLOTS-1:0][PAGE_WIDTH-1:0] slot_page,
  output logic [SLOTS-1:0][LINE_WIDTH:0]   slot_issue_pointer,
  output logic [SLOTS-1:0]                 slot_done,
  output logic [SLOTS-1:0]                 slot_aborting,
  input  logic [1:0]                       hit_valid,
  input  logic [1:0][SLOTS-1:0]            hit_slot,
  input  logic [1:0][LINE_WIDTH-1:0]       hit_line,

  output logic                             nt_req_valid,
  output logic [PAGE_WIDTH-1:0]            nt_req_page,
  input  logic                             nt_gnt_valid,
  input  logic                             nt_gnt_ok,
  output logic                             nt_done_valid,
  output logic [PAGE_WIDTH-1:0]            nt_done_page,
  output logic                             nt_done_abort,

  output logic                             issue_valid,
  input  logic                             issue_ready,
  output logic [SLOT_WIDTH-1:0]            issue_slot,
  output logic [ADDR_WIDTH-1:0]            issue_addr,
  input  logic                             line_done_valid,
  input  logic [SLOT_WIDTH-1:0]            line_done_slot,

  input  logic                             host_active,
  input  logic                             far_active,
  input  logic                             far_flush,

  output logic                             stat_started,
  output logic                             stat_denied,
  output logic                             stat_completed,
  output logic                             stat_aborted,
  output logic                             stat_line_read,
  output logic                             stat_recopy
);

  typedef enum logic [1:0] {
    FREE    = 2'd0,
    REQUEST = 2'd1,
    COPY    = 2'd2,
    ABORT   = 2'd3
  } slot_state_t;

  typedef logic [SLOTS-1:0] slot_mask_t;

  // Lowest set bit, as a one-hot mask
  function automatic slot_mask_t lowest(slot_mask_t request);
    slot_mask_t below;
    below[0] = 1'b0;
    for (int s = 1; s < SLOTS; s++) begin
      below[s] = below[s-1] | request[s-1];
    end
    return request & ~below;
  endfunction

  function automatic logic [SLOT_WIDTH-1:0] encode(slot_mask_t onehot);
    logic [SLOT_WIDTH-1:0] index;
    index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (onehot[s]) begin
        index = index | SLOT_WIDTH'(s);
      end
    end
    return index;
  endfunction

  // ==========================================================================
  // Slot registers
  // ==========================================================================

  slot_state_t             state       [SLOTS];
  logic [PAGE_WIDTH-1:0]   page        [SLOTS];
  logic [LINE_WIDTH:0]     pointer     [SLOTS];
  logic [LINES-1:0]        mark        [SLOTS];
  logic [8:0]              marks       [SLOTS];
  logic [7:0]              outstanding [SLOTS];
  logic [11:0]             timer       [SLOTS];
  slot_mask_t              answer_due;
  slot_mask_t              granted;
  slot_mask_t              guard_zero;
  slot_mask_t              primed;
  slot_mask_t              marked_last;

  // Stage registers of the scheduler and the notice pick
  slot_mask_t              eligible_q;
  slot_mask_t              complete_q;
  slot_mask_t              abort_q;
  logic [LINE_WIDTH-1:0]   recopy_line [SLOTS];

  // Port flops of the grant answer, ungated because it can come at any time
  logic                    answer_valid;
  logic                    answer_ok;

  logic                    clk_gated;

  // ==========================================================================
  // Root clock gate
  // ==========================================================================

  slot_mask_t busy_slots;
  slot_mask_t requesting;
  logic       command_valid;
  logic       gate_enable;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      busy_slots[s] = (state[s] != FREE);
      requesting[s] = (state[s] == REQUEST);
    end
  end

  assign gate_enable = (|busy_slots) || head_valid || answer_valid || line_done_valid
                    || command_valid || nt_req_valid || nt_done_valid || (|slot_done)
                    || recent_valid || !rst_n;

  hpf_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_gated)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      answer_ok    <= 1'b0;
    end else begin
      answer_valid <= nt_gnt_valid;
      answer_ok    <= nt_gnt_ok;
    end
  end

  // ==========================================================================
  // Slot views for the other units
  // ==========================================================================

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_checked[s]       = (state[s] != FREE);
      slot_aborting[s]      = (state[s] == ABORT);
      slot_page[s]          = page[s];
      slot_issue_pointer[s] = pointer[s];
    end
  end

  // ==========================================================================
  // Marks from the checkers (C2)
  // ==========================================================================

  logic [1:0][SLOTS-1:0] hit_now;
  slot_mask_t marked;
  slot_mask_t over_limit;
  logic [8:0] marks_next [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      hit_now[0][s] = hit_valid[0] && hit_slot[0][s];
      hit_now[1][s] = hit_valid[1] && hit_slot[1][s];
      marked[s]     = hit_now[0][s] || hit_now[1][s];
      marks_next[s] = marks[s] + {8'd0, hit_now[0][s]} + {8'd0, hit_now[1][s]};
      over_limit[s] = marked[s] && (marks_next[s] > {1'b0, mark_limit});
    end
  end

  // ==========================================================================
  // Notice decision (C2)
  // ==========================================================================

  // complete_q and abort_q were registered a cycle ago. A mark at the last
  // edge or a change of state since then takes a slot out again, and a hit
  // in this cycle cancels its completion.
  slot_mask_t complete_now;
  slot_mask_t abort_now;
  slot_mask_t notice_pick;
  slot_mask_t silent_free;
  logic       notice_valid;
  logic       notice_abort;
  logic [PAGE_WIDTH-1:0] notice_page;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      complete_now[s] = complete_q[s] && (state[s] == COPY) && !marked_last[s] && !marked[s];
      abort_now[s]    = abort_q[s] && (state[s] == ABORT);
      silent_free[s]  = (state[s] == ABORT) && !answer_due[s] && !granted[s];
    end
    notice_pick  = lowest(complete_now | abort_now);
    notice_valid = |notice_pick;
    notice_abort = |(notice_pick & abort_now);
    notice_page  = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (notice_pick[s]) begin
        notice_page = notice_page | page[s];
      end
    end
  end

  // ==========================================================================
  // Grant answer and request
  // ==========================================================================

  logic                  request_busy;
  slot_mask_t            request_slot;
  logic                  pending_valid;
  slot_mask_t            pending_slot;
  logic                  answer_taken;
  slot_mask_t            granting;
  slot_mask_t            refusing;
  logic                  send_request;
  logic [PAGE_WIDTH-1:0] pending_page;

  assign answer_taken = answer_valid && request_busy;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      granting[s] = answer_taken && answer_ok && request_slot[s];
      refusing[s] = answer_taken && !answer_ok && request_slot[s];
    end
    pending_page = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (pending_slot[s]) begin
        pending_page = pending_page | page[s];
      end
    end
  end

  // The waiting slot is sent unless it aborts at this edge
  assign send_request = pending_valid && (!request_busy || answer_taken)
                     && |(pending_slot & requesting & ~over_limit) && host_active;

  // ==========================================================================
  // Allocation
  // ==========================================================================

  // Only one allocated slot waits to send its request, so requests leave in
  // allocation order without a queue of slot numbers.
  slot_mask_t free_slots;
  slot_mask_t allocate;

  assign free_slots = ~busy_slots;
  assign head_pop   = enable && host_active && head_valid && (|free_slots) && !pending_valid;
  assign allocate   = head_pop ? lowest(free_slots) : '0;

  // ==========================================================================
  // Line scheduler
  // ==========================================================================

  // The command register holds the slot whose line is offered on issue_*.
  // Its line and page are read from the slot when offered, so the register
  // never goes stale. The pick for the next command uses eligible_q from a
  // cycle ago and masks the slots whose state may have moved since.
  slot_mask_t command_slot;
  slot_mask_t issued_last;
  slot_mask_t round_mask;
  logic       command_ok;
  logic       command_first;
  logic       command_last_line;
  logic       fire;
  logic       drop;
  logic [PAGE_WIDTH-1:0] command_page;
  logic [LINE_WIDTH-1:0] command_line;
  slot_mask_t ready_now;
  slot_mask_t pick_upper;
  slot_mask_t pick_any;
  slot_mask_t pick;
  logic       advance;
  logic       load_command;

  always_comb begin
    command_ok        = 1'b0;
    command_first     = 1'b0;
    command_last_line = 1'b0;
    command_page      = '0;
    command_line      = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (command_slot[s]) begin
        command_first     = !pointer[s][LINE_WIDTH];
        command_ok        = (state[s] == COPY)
                         && (pointer[s][LINE_WIDTH] ? guard_zero[s] : (primed[s] || guard_zero[s]));
        command_last_line = (pointer[s][LINE_WIDTH-1:0] == '1);
        command_page      = page[s];
        command_line      = pointer[s][LINE_WIDTH] ? recopy_line[s] : pointer[s][LINE_WIDTH-1:0];
      end
    end
  end

  assign issue_valid = command_valid && command_ok;
  assign issue_slot  = encode(command_slot);
  assign issue_addr  = {command_page, command_line};
  assign fire        = issue_valid && issue_ready;
  assign drop        = command_valid && !command_ok;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      ready_now[s] = eligible_q[s] && (state[s] == COPY) && !issued_last[s] && !command_slot[s]
                  && (pointer[s][LINE_WIDTH] ? guard_zero[s] : (primed[s] || guard_zero[s]))
                  && far_active;
    end
    pick_upper = lowest(ready_now & round_mask);
    pick_any   = lowest(ready_now);
    pick       = (|(ready_now & round_mask)) ? pick_upper : pick_any;
  end

  // A first-pass command that fires is followed by the same slot's next line
  // when no other slot is waiting, so one slot alone keeps one line a cycle.
  assign load_command = !command_valid || fire || drop;
  assign advance      = fire && command_first && !command_last_line && !(|ready_now);

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_slot  <= '0;
      round_mask    <= '0;
      issued_last   <= '0;
    end else begin
      issued_last <= fire ? command_slot : '0;
      if (load_command) begin
        if (|ready_now) begin
          command_valid <= 1'b1;
          command_slot  <= pick;
          for (int s = 0; s < SLOTS; s++) begin
            round_mask[s] <= |(pick & ((slot_mask_t'(1) << s) - 1'b1));
          end
        end else if (advance) begin
          command_valid <= 1'b1;
        end else begin
          command_valid <= 1'b0;
          command_slot  <= '0;
        end
      end
    end
  end

  assign stat_line_read = fire;
  assign stat_recopy    = fire && !command_first;

  // ==========================================================================
  // Slot state update
  // ==========================================================================

  slot_mask_t release_slot;
  slot_mask_t firing;
  slot_mask_t line_done;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      release_slot[s] = notice_pick[s] || silent_free[s] || refusing[s];
      firing[s]       = fire && command_slot[s];
      line_done[s]    = line_done_valid && (line_done_slot == SLOT_WIDTH'(s));
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        state[s]       <= FREE;
        pointer[s]     <= '0;
        mark[s]        <= '0;
        marks[s]       <= '0;
        outstanding[s] <= '0;
        timer[s]       <= '0;
      end
      answer_due  <= '0;
      granted     <= '0;
      guard_zero  <= '0;
      primed      <= '0;
      marked_last <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        marked_last[s] <= marked[s];

        // Outstanding lines
        if (far_flush) begin
          outstanding[s] <= '0;
        end else if (firing[s] && !line_done[s]) begin
          outstanding[s] <= outstanding[s] + 8'd1;
        end else if (!firing[s] && line_done[s]) begin
          outstanding[s] <= outstanding[s] - 8'd1;
        end

        // Issue progress and marks. A mark made at the edge that re-reads
        // the same line survives, because the read may have passed the write.
        if (firing[s] && command_first) begin
          pointer[s] <= pointer[s] + 1'b1;
        end
        for (int l = 0; l < LINES; l++) begin
          if ((hit_now[0][s] && hit_line[0] == LINE_WIDTH'(l))
              || (hit_now[1][s] && hit_line[1] == LINE_WIDTH'(l))) begin
            mark[s][l] <= 1'b1;
          end else if (firing[s] && !command_first && command_line == LINE_WIDTH'(l)) begin
            mark[s][l] <= 1'b0;
          end
        end
        if (marked[s] && state[s] != ABORT) begin
          marks[s] <= marks_next[s];
        end

        // Guard time, restarted by every mark
        if (marked[s]) begin
          timer[s]      <= guard;
          guard_zero[s] <= (guard == '0);
        end else if (!guard_zero[s]) begin
          timer[s]      <= timer[s] - 12'd1;
          guard_zero[s] <= (timer[s] == 12'd1);
        end
        if (guard_zero[s] && state[s] != FREE) begin
          primed[s] <= 1'b1;
        end

        // Grant answer
        if (granting[s]) begin
          answer_due[s] <= 1'b0;
          granted[s]    <= 1'b1;
        end
        if (refusing[s]) begin
          answer_due[s] <= 1'b0;
        end
        if (send_request && pending_slot[s]) begin
          answer_due[s] <= 1'b1;
        end

        // State
        case (state[s])
          FREE: begin
            if (allocate[s]) begin
              state[s]       <= REQUEST;
              pointer[s]     <= '0;
              mark[s]        <= '0;
              marks[s]       <= '0;
              outstanding[s] <= '0;
              timer[s]       <= guard;
              guard_zero[s]  <= (guard == '0);
              primed[s]      <= 1'b0;
              granted[s]     <= 1'b0;
              answer_due[s]  <= 1'b0;
            end
          end
          REQUEST: begin
            if (refusing[s]) begin
              state[s] <= FREE;
            end else if (over_limit[s] || !host_active) begin
              state[s] <= ABORT;
            end else if (granting[s]) begin
              state[s] <= COPY;
            end
          end
          COPY: begin
            if (release_slot[s]) begin
              state[s] <= FREE;
            end else if (over_limit[s] || !host_active
                         || (far_flush && (outstanding[s] != '0 || firing[s]))) begin
              state[s] <= ABORT;
            end
          end
          ABORT: begin
            if (release_slot[s]) begin
              state[s] <= FREE;
            end
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Pick stages: next eligibility, recopy line and notice candidates
  // ==========================================================================

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      eligible_q <= '0;
      complete_q <= '0;
      abort_q    <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        eligible_q[s] <= (state[s] == COPY) && (!pointer[s][LINE_WIDTH] || (|mark[s]));
        complete_q[s] <= (state[s] == COPY) && pointer[s][LINE_WIDTH] && !(|mark[s])
                      && (outstanding[s] == '0) && guard_zero[s];
        abort_q[s]    <= (state[s] == ABORT) && granted[s] && !answer_due[s]
                      && (outstanding[s] == '0);
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    for (int s = 0; s < SLOTS; s++) begin
      recopy_line[s] <= '0;
      for (int l = LINES - 1; l >= 0; l--) begin
        if (mark[s][l]) begin
          recopy_line[s] <= LINE_WIDTH'(l);
        end
      end
    end
  end

  // ==========================================================================
  // Page registers
  // ==========================================================================

  always_ff @(posedge clk_gated) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (allocate[s]) begin
        page[s] <= head_page;
      end
    end
  end

  // ==========================================================================
  // Request, notice and recent ports
  // ==========================================================================

  logic                  recent_held;
  logic [PAGE_WIDTH-1:0] recent_held_page;
  logic [PAGE_WIDTH-1:0] refused_page;

  always_comb begin
    refused_page = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (refusing[s]) begin
        refused_page = refused_page | page[s];
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      request_busy  <= 1'b0;
      request_slot  <= '0;
      pending_valid <= 1'b0;
      pending_slot  <= '0;
      nt_req_valid  <= 1'b0;
      nt_req_page   <= '0;
      nt_done_valid <= 1'b0;
      nt_done_page  <= '0;
      nt_done_abort <= 1'b0;
      slot_done     <= '0;
      recent_valid  <= 1'b0;
      recent_page   <= '0;
      recent_held   <= 1'b0;
    end else begin
      // Grant channel
      nt_req_valid <= send_request;
      if (send_request) begin
        nt_req_page  <= pending_page;
        request_busy <= 1'b1;
        request_slot <= pending_slot;
      end else if (answer_taken) begin
        request_busy <= 1'b0;
        request_slot <= '0;
      end

      // The waiting slot leaves the queue when sent or no longer in REQUEST
      if (head_pop) begin
        pending_valid <= 1'b1;
        pending_slot  <= allocate;
      end else if (send_request || !(|(pending_slot & requesting & ~over_limit)) || !host_active) begin
        pending_valid <= 1'b0;
        pending_slot  <= '0;
      end

      // Notices leave at the same edge as the verdicts
      nt_done_valid <= notice_valid;
      nt_done_page  <= notice_page;
      nt_done_abort <= notice_abort;
      slot_done     <= release_slot;

      // Completed and refused pages, one a cycle
      if (notice_valid && !notice_abort) begin
        recent_valid <= 1'b1;
        recent_page  <= notice_page;
        if (answer_taken && !answer_ok) begin
          recent_held      <= 1'b1;
          recent_held_page <= refused_page;
        end
      end else if (answer_taken && !answer_ok) begin
        recent_valid <= 1'b1;
        recent_page  <= refused_page;
      end else if (recent_held) begin
        recent_valid <= 1'b1;
        recent_page  <= recent_held_page;
        recent_held  <= 1'b0;
      end else begin
        recent_valid <= 1'b0;
      end
    end
  end

  assign stat_started   = answer_taken && answer_ok;
  assign stat_denied    = answer_taken && !answer_ok;
  assign stat_completed = nt_done_valid && !nt_done_abort;
  assign stat_aborted   = nt_done_valid && nt_done_abort;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // One notice in each slot life, and a granted life ends with one
  slot_mask_t noticed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noticed <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (allocate[s]) begin
          noticed[s] <= 1'b0;
        end else if (notice_pick[s]) begin
          noticed[s] <= 1'b1;
        end
      end
    end
  end

  one_notice_per_life : assert property (
    @(posedge clk) disable iff (!rst_n) (notice_pick & noticed) == '0);

  granted_life_ends_with_notice : assert property (
    @(posedge clk) disable iff (!rst_n) ((silent_free | refusing) & granted) == '0);

  no_issue_from_abort : assert property (
    @(posedge clk) disable iff (!rst_n) fire |-> (state[encode(command_slot)] == COPY));

  no_mark_to_free_slot : assert property (
    @(posedge clk) disable iff (!rst_n) ((hit_now[0] | hit_now[1]) & ~busy_slots) == '0);

  outstanding_never_negative : assert property (
    @(posedge clk) disable iff (!rst_n)
      (line_done_valid && !far_flush) |-> (outstanding[line_done_slot] != '0));

  one_request_outstanding : assert property (
    @(posedge clk) disable iff (!rst_n) send_request |-> (!request_busy || answer_taken));

endmodule
