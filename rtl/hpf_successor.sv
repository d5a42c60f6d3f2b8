// ============================================================================
// hpf_successor.sv -- next-page table and confidence
// ============================================================================

module hpf_successor
  import hpf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic [3:0]             succ_threshold,
  input  logic                   lookup_valid,
  input  logic                   lookup_ready,
  input  logic [PAGE_WIDTH-1:0]  lookup_page,
  input  logic                   hot_offer_valid,
  input  logic [PAGE_WIDTH-1:0]  hot_offer_page,
  output logic                   offer_valid,
  output logic [PAGE_WIDTH-1:0]  offer_page,
  input  logic                   queue_full,
  output logic                   refused
);

  localparam int BANKS          = 4;
  localparam int PAGE_TAG_WIDTH = 18;
  // Cycles from the lookup handshake to the hot offer
  localparam int OFFER_LATENCY  = 4;

  typedef struct packed {
    logic                      valid;
    logic [PAGE_TAG_WIDTH-1:0] tag;
    logic [PAGE_WIDTH-1:0]     next_page;
    logic [3:0]                confidence;
  } entry_t;

  localparam int ENTRY_WIDTH = $bits(entry_t);

  function automatic logic [9:0] set_of(logic [PAGE_WIDTH-1:0] page);
    return page[9:0] ^ page[19:10] ^ {page[27:20], 2'b00};
  endfunction

  logic                       gated_clk;

  // Sequencing
  logic                       init_active;
  logic [7:0]                 init_row;
  logic                       lookup_fire;
  logic [9:0]                 lookup_set;

  // Banks
  logic [BANKS-1:0]           ram_enable;
  logic [BANKS-1:0]           ram_write;
  logic [BANKS-1:0][7:0]      ram_addr;
  logic [BANKS-1:0][63:0]     ram_wdata;
  logic [BANKS-1:0][63:0]     ram_rdata;

  // Lookup pipeline
  logic                       current_valid;
  logic [PAGE_WIDTH-1:0]      current_page;
  logic [9:0]                 current_set;
  logic                       read_valid;
  logic [PAGE_WIDTH-1:0]      read_page;
  logic [1:0]                 read_bank;
  logic                       bypass;
  entry_t                     read_entry;
  logic                       held_valid;
  logic [PAGE_WIDTH-1:0]      held_page;
  entry_t                     held_entry;

  // Update of the previous page
  logic [9:0]                 held_set;
  logic [PAGE_TAG_WIDTH-1:0]  held_tag;
  logic                       update_write;
  logic                       owned;
  entry_t                     update_entry;

  // Offer
  logic                       offer_ready;

  // --------------------------------------------------------------------------
  // Root clock gate
  // --------------------------------------------------------------------------

  hpf_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (lookup_valid | init_active | current_valid | read_valid | (|ram_enable) |
                  hot_offer_valid | offer_valid | refused | !rst_n),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------

  // After reset every entry is cleared, one row of each bank per cycle. This
  // takes exactly as long as the hotness table's own clearing, which holds
  // lookup_ready low until it ends.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_row    <= '0;
    end else begin
      if (init_row == 8'hff) begin
        init_active <= 1'b0;
      end
      if (init_active) begin
        init_row <= init_row + 8'd1;
      end
    end
  end

  assign lookup_fire = lookup_valid & lookup_ready;
  assign lookup_set  = set_of(lookup_page);

  // --------------------------------------------------------------------------
  // Lookup pipeline
  // --------------------------------------------------------------------------

  // The current page's entry is read at the edge after the handshake, the
  // same edge as the hotness read, and held until the next lookup replaces
  // it.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      read_valid    <= 1'b0;
      held_valid    <= 1'b0;
    end else begin
      current_valid <= lookup_fire;
      read_valid    <= current_valid;
      if (read_valid) begin
        held_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (lookup_fire) begin
      current_page <= lookup_page;
      current_set  <= lookup_set;
    end
    if (current_valid) begin
      read_page <= current_page;
      read_bank <= current_set[1:0];
      bypass    <= update_write & (held_set == current_set);
    end
    if (read_valid) begin
      held_page  <= read_page;
      held_entry <= read_entry;
    end
  end

  // The previous page's write-back happens one edge after this read, so a
  // read of the same set takes the entry from the write data register.
  assign read_entry = bypass ? entry_t'(ram_wdata[read_bank][ENTRY_WIDTH-1:0])
                             : entry_t'(ram_rdata[read_bank][ENTRY_WIDTH-1:0]);

  // --------------------------------------------------------------------------
  // Update of the previous page
  // --------------------------------------------------------------------------

  assign held_set     = set_of(held_page);
  assign held_tag     = held_page[PAGE_WIDTH-1:PAGE_WIDTH-PAGE_TAG_WIDTH];
  assign update_write = current_valid & held_valid & (held_page != current_page);
  assign owned        = held_entry.valid & (held_entry.tag == held_tag);

  always_comb begin
    update_entry = held_entry;
    if (owned & (held_entry.next_page == current_page)) begin
      if (held_entry.confidence != 4'hf) begin
        update_entry.confidence = held_entry.confidence + 4'd1;
      end
    end else if (owned & (held_entry.confidence > 4'd1)) begin
      update_entry.confidence = held_entry.confidence - 4'd1;
    end else begin
      update_entry.valid      = 1'b1;
      update_entry.tag        = held_tag;
      update_entry.next_page  = current_page;
      update_entry.confidence = 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  // Reads are loaded at the handshake edge and write-backs one edge later,
  // and lookups are at least two edges apart, so the two never meet.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ram_enable <= '0;
      ram_write  <= '0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        if (init_active) begin
          ram_enable[k] <= 1'b1;
          ram_write[k]  <= 1'b1;
        end else if (lookup_fire & (lookup_set[1:0] == k[1:0])) begin
          ram_enable[k] <= 1'b1;
          ram_write[k]  <= 1'b0;
        end else begin
          ram_enable[k] <= update_write & (held_set[1:0] == k[1:0]);
          ram_write[k]  <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < BANKS; k++) begin
      if (init_active) begin
        ram_addr[k]  <= init_row;
        ram_wdata[k] <= '0;
      end else if (lookup_fire & (lookup_set[1:0] == k[1:0])) begin
        ram_addr[k] <= lookup_set[9:2];
      end else if (update_write & (held_set[1:0] == k[1:0])) begin
        ram_addr[k]  <= held_set[9:2];
        ram_wdata[k] <= {{(64 - ENTRY_WIDTH){1'b0}}, update_entry};
      end
    end
  end

  for (genvar k = 0; k < BANKS; k++) begin : gen_bank
    hpf_sram_256x64 u_ram (
      .clk       (gated_clk),
      .test_mode (test_mode),
      .enable    (ram_enable[k]),
      .write     (ram_write[k]),
      .addr      (ram_addr[k]),
      .wdata     (ram_wdata[k]),
      .rdata     (ram_rdata[k])
    );
  end

  // --------------------------------------------------------------------------
  // Offer
  // --------------------------------------------------------------------------

  // A hot offer comes OFFER_LATENCY cycles after its page's handshake, while
  // the held entry is still that page's. The next lookup replaces it one
  // cycle later at the earliest.
  assign offer_ready = held_entry.valid &
                       (held_entry.tag == held_tag) &
                       (held_entry.confidence >= succ_threshold) &
                       (held_entry.next_page != held_page);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      refused     <= 1'b0;
    end else begin
      offer_valid <= hot_offer_valid & offer_ready & !queue_full;
      refused     <= hot_offer_valid & offer_ready & queue_full;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (hot_offer_valid) begin
      offer_page <= held_entry.next_page;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  property hot_offer_latency;
    @(posedge clk) disable iff (!rst_n)
      hot_offer_valid |-> ($past(lookup_fire, OFFER_LATENCY) &&
                           hot_offer_page == $past(lookup_page, OFFER_LATENCY) &&
                           held_valid && hot_offer_page == held_page);
  endproperty

  assert property (hot_offer_latency);

  // The hotness holds lookup_ready low until both tables are cleared
  always_ff @(posedge clk) begin
    if (rst_n && init_active) begin
      assert (!lookup_fire);
    end
  end

  // Lookups come at most every other cycle, so a read and a write-back are
  // never loaded together
  always_ff @(posedge clk) begin
    if (rst_n && lookup_fire) begin
      assert (!current_valid);
    end
  end

endmodule
