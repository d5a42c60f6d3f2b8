// ============================================================================
// hpf_candidate_queue.sv -- candidate pages with duplicate filter
// ============================================================================

module hpf_candidate_queue
  import hpf_pkg::*;
#(
  parameter int SLOTS = 16
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic                              hot_offer_valid,
  input  logic [PAGE_WIDTH-1:0]             hot_offer_page,
  input  logic                              succ_offer_valid,
  input  logic [PAGE_WIDTH-1:0]             succ_offer_page,
  output logic                              queue_full,
  input  logic [SLOTS-1:0]                  slot_checked,
  input  logic [SLOTS-1:0][PAGE_WIDTH-1:0]  slot_page,
  input  logic                              recent_valid,
  input  logic [PAGE_WIDTH-1:0]             recent_page,
  output logic                              head_valid,
  output logic [PAGE_WIDTH-1:0]             head_page,
  input  logic                              head_pop,
  output logic                              stat_promoted,
  output logic                              stat_dropped
);

  localparam int ENTRIES = 8;
  localparam int HISTORY = 16;

  logic                                gated_clk;

  // Offer stage
  logic                                offer_valid;
  logic [PAGE_WIDTH-1:0]               offer_page;

  // Queue
  logic [ENTRIES-1:0]                  entry_valid;
  logic [ENTRIES-1:0][PAGE_WIDTH-1:0]  entry_page;
  logic [2:0]                          head;
  logic [2:0]                          tail;
  logic [3:0]                          count;
  logic                                push;
  logic                                pop;
  logic [3:0]                          reserved;

  // History of completed and refused pages
  logic [HISTORY-1:0]                  history_valid;
  logic [HISTORY-1:0][PAGE_WIDTH-1:0]  history_page;
  logic [3:0]                          history_next;

  // Filter
  logic [ENTRIES-1:0]                  queue_match;
  logic [SLOTS-1:0]                    slot_match;
  logic [HISTORY-1:0]                  history_match;
  logic                                recent_match;
  logic                                duplicate;

  // --------------------------------------------------------------------------
  // Root clock gate
  // --------------------------------------------------------------------------

  hpf_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (hot_offer_valid | succ_offer_valid | offer_valid | (count != 4'd0) | recent_valid |
                  stat_promoted | stat_dropped | queue_full | !rst_n),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Offer stage
  // --------------------------------------------------------------------------

  // A hot offer and a successor offer never share a cycle, because the
  // successor offer follows its hot offer by one cycle and lookups are two
  // cycles apart.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= hot_offer_valid | succ_offer_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (hot_offer_valid | succ_offer_valid) begin
      offer_page <= hot_offer_valid ? hot_offer_page : succ_offer_page;
    end
  end

  // --------------------------------------------------------------------------
  // Filter
  // --------------------------------------------------------------------------

  // The compare and the queue update share one cycle. A page popped in this
  // cycle is still in the queue, and shows in a checked slot from the next
  // cycle on. A page reported on recent_page in this cycle is compared
  // directly, and is in the history from the next cycle on.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      queue_match[i] = entry_valid[i] & (entry_page[i] == offer_page);
    end
    for (int i = 0; i < SLOTS; i++) begin
      slot_match[i] = slot_checked[i] & (slot_page[i] == offer_page);
    end
    for (int i = 0; i < HISTORY; i++) begin
      history_match[i] = history_valid[i] & (history_page[i] == offer_page);
    end
  end

  assign recent_match = recent_valid & (recent_page == offer_page);
  assign duplicate    = (|queue_match) | (|slot_match) | (|history_match) | recent_match;

  assign push = offer_valid & !duplicate;
  assign pop  = head_pop;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stat_promoted <= 1'b0;
      stat_dropped  <= 1'b0;
    end else begin
      stat_promoted <= push;
      stat_dropped  <= offer_valid & duplicate;
    end
  end

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  assign head_valid = count != 4'd0;
  assign head_page  = entry_page[head];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head        <= '0;
      tail        <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        entry_valid[tail] <= 1'b1;
        tail              <= tail + 3'd1;
      end
      if (pop) begin
        entry_valid[head] <= 1'b0;
        head              <= head + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  // The page is written at the tail whether or not it is a duplicate, which
  // keeps the compare off the data enables. The entry stays invalid until a
  // push.
  always_ff @(posedge gated_clk) begin
    if (offer_valid) begin
      entry_page[tail] <= offer_page;
    end
  end

  // --------------------------------------------------------------------------
  // Full
  // --------------------------------------------------------------------------

  // queue_full low must leave room for a hot offer two cycles later and the
  // successor offer after it. Entries are reserved for the page in the offer
  // stage, the offer now at the input and the successor offer that can follow
  // a hot offer. Pops are not counted.
  assign reserved = count + {3'd0, offer_valid} + {3'd0, hot_offer_valid | succ_offer_valid} +
                    {3'd0, hot_offer_valid};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      queue_full <= 1'b1;
    end else begin
      queue_full <= reserved > 4'(ENTRIES - 2);
    end
  end

  // --------------------------------------------------------------------------
  // History
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      history_valid <= '0;
      history_next  <= '0;
    end else if (recent_valid) begin
      history_valid[history_next] <= 1'b1;
      history_next                <= history_next + 4'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (recent_valid) begin
      history_page[history_next] <= recent_page;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(hot_offer_valid && succ_offer_valid));
      assert (!(push && count == 4'(ENTRIES) && !pop));
      assert (!(offer_valid && entry_valid[tail]));
      assert (!(pop && !head_valid));
    end
  end

  // A popped page must show in a checked slot in the next cycle, or the
  // filter would miss it
  function automatic logic slot_holds(logic [PAGE_WIDTH-1:0] page);
    logic held;
    held = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      held |= slot_checked[i] & (slot_page[i] == page);
    end
    return held;
  endfunction

  property popped_page_in_slot;
    @(posedge clk) disable iff (!rst_n)
      head_pop |=> slot_holds($past(head_page));
  endproperty

  assert property (popped_page_in_slot);

endmodule
