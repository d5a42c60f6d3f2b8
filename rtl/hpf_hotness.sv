// ============================================================================
// hpf_hotness.sv -- page hotness table with lazy decay
// ============================================================================

module hpf_hotness
  import hpf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic [7:0]             threshold,
  input  logic [15:0]            epoch_length,
  input  logic                   lookup_valid,
  output logic                   lookup_ready,
  input  logic [PAGE_WIDTH-1:0]  lookup_page,
  output logic                   offer_valid,
  output logic [PAGE_WIDTH-1:0]  offer_page,
  input  logic                   queue_full,
  output logic                   refused
);

  localparam int BANKS          = 4;
  localparam int WAYS           = 4;
  localparam int PAGE_TAG_WIDTH = 18;
  // Cycles from the lookup handshake to the hot offer
  localparam int OFFER_LATENCY  = 4;
  localparam int SCRUB_LAG_HOLD = 4;

  typedef struct packed {
    logic                 valid;
    logic [PAGE_TAG_WIDTH-1:0] tag;
    logic [7:0]           count;
    logic [3:0]           stamp;
    logic                 spare;
  } way_t;

  typedef way_t [WAYS-1:0] row_t;

  function automatic logic [9:0] set_of(logic [PAGE_WIDTH-1:0] page);
    return page[9:0] ^ page[19:10] ^ {page[27:20], 2'b00};
  endfunction

  // Shift each way's count by the epochs since its stamp, then restamp
  function automatic row_t decay(row_t row, logic [3:0] now);
    row_t       result;
    logic [3:0] elapsed;
    result = row;
    for (int w = 0; w < WAYS; w++) begin
      elapsed               = now - row[w].stamp;
      result[w].count = elapsed[3] ? 8'd0 : row[w].count >> elapsed[2:0];
      result[w].stamp = now;
      result[w].spare = 1'b0;
    end
    return result;
  endfunction

  logic                       gated_clk;

  // Sequencing
  logic                       init_active;
  logic [7:0]                 init_row;
  logic                       read_slot;
  logic                       lookup_fire;

  // Banks
  logic [BANKS-1:0]           ram_enable;
  logic [BANKS-1:0]           ram_write;
  logic [BANKS-1:0][7:0]      ram_addr;
  row_t [BANKS-1:0]           ram_wdata;
  logic [BANKS-1:0][127:0]    ram_rdata;

  // Bank operations in flight
  logic [BANKS-1:0]           issue_lookup;
  logic [BANKS-1:0]           issue_scrub;
  logic [BANKS-1:0][7:0]      issue_row;
  logic [BANKS-1:0]           read_valid;
  logic [BANKS-1:0]           read_scrub;
  logic [BANKS-1:0][7:0]      read_row;
  logic [BANKS-1:0]           write_valid;
  logic [BANKS-1:0]           write_scrub;
  logic [BANKS-1:0][7:0]      write_row;
  logic [BANKS-1:0]           bypass;
  row_t [BANKS-1:0]           current_row;
  row_t [BANKS-1:0]           decayed;

  // Epoch and scrubbers
  logic [3:0]                 epoch;
  logic [15:0]                lookup_count;
  logic                       epoch_due;
  logic                       epoch_hold;
  logic [BANKS-1:0][3:0]      scrub_start;
  logic [BANKS-1:0][7:0]      scrub_row;
  logic [BANKS-1:0][3:0]      scrub_lag;
  logic [BANKS-1:0]           scrub_want;

  // Lookup pipeline
  logic [9:0]                 lookup_set;
  logic                       read_lookup_valid;
  logic [PAGE_WIDTH-1:0]      read_lookup_page;
  logic [1:0]                 read_lookup_bank;
  logic                       update_valid;
  logic [PAGE_WIDTH-1:0]      update_page;
  logic [1:0]                 update_bank;
  logic [3:0]                 update_epoch;
  row_t                       update_row;
  logic [WAYS-1:0]            update_hit;
  row_t                       lookup_decayed;

  // Update
  logic [PAGE_TAG_WIDTH-1:0]  update_tag;
  logic [WAYS-1:0]            way_invalid;
  logic [WAYS-1:0]            first_invalid;
  logic [WAYS-1:0]            lowest;
  logic [WAYS-1:0]            target;
  logic [7:0]                 hit_count;
  logic [7:0]                 new_count;
  logic [7:0]                 final_count;
  logic                       promote;
  row_t                       update_result;

  // --------------------------------------------------------------------------
  // Root clock gate
  // --------------------------------------------------------------------------

  hpf_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (lookup_valid | init_active | read_lookup_valid | update_valid |
                  (|ram_enable) | (|read_valid) | (|write_valid) | (|scrub_want) |
                  epoch_due | offer_valid | refused | !rst_n),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------

  // After reset every row is written to zero, one row of each bank per
  // cycle. Then read slots (lookup_ready high) alternate with write slots.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_row    <= '0;
      read_slot   <= 1'b0;
    end else begin
      if (init_row == 8'hff) begin
        init_active <= 1'b0;
      end
      if (init_active) begin
        init_row <= init_row + 8'd1;
      end
      read_slot <= !init_active & !read_slot;
    end
  end

  assign lookup_ready = read_slot;
  assign lookup_fire  = lookup_valid & read_slot;

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  // The lookup takes its bank's read slot, and every other bank's scrubber
  // may use the slot.
  assign lookup_set = set_of(lookup_page);

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      issue_lookup[k] = lookup_fire & (lookup_set[1:0] == k[1:0]);
      issue_scrub[k]  = read_slot & !issue_lookup[k] & scrub_want[k];
      issue_row[k]    = issue_lookup[k] ? lookup_set[9:2] : scrub_row[k];
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  // Every macro input comes from a flop. A read is loaded at the read slot
  // edge and performed at the next edge. The write-back of that read is
  // loaded two edges later and performed three edges after the read.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ram_enable  <= '0;
      ram_write   <= '0;
      read_valid  <= '0;
      write_valid <= '0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        if (init_active) begin
          ram_enable[k] <= 1'b1;
          ram_write[k]  <= 1'b1;
        end else if (read_slot) begin
          ram_enable[k]  <= issue_lookup[k] | issue_scrub[k];
          ram_write[k]   <= 1'b0;
          read_valid[k]  <= issue_lookup[k] | issue_scrub[k];
          write_valid[k] <= read_valid[k];
        end else begin
          ram_enable[k] <= write_valid[k];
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
      end else if (read_slot) begin
        ram_addr[k]    <= issue_row[k];
        read_scrub[k]  <= issue_scrub[k];
        read_row[k]    <= issue_row[k];
        write_scrub[k] <= read_scrub[k];
        write_row[k]   <= read_row[k];
        bypass[k]      <= read_valid[k] & (issue_row[k] == read_row[k]);
        if (read_valid[k] & read_scrub[k]) begin
          ram_wdata[k] <= decayed[k];
        end
      end else begin
        ram_addr[k] <= write_row[k];
        if (write_valid[k] & !write_scrub[k]) begin
          ram_wdata[k] <= update_result;
        end
      end
    end
  end

  for (genvar k = 0; k < BANKS; k++) begin : gen_bank
    hpf_sram_256x128 u_ram (
      .clk       (gated_clk),
      .test_mode (test_mode),
      .enable    (ram_enable[k]),
      .write     (ram_write[k]),
      .addr      (ram_addr[k]),
      .wdata     (ram_wdata[k]),
      .rdata     (ram_rdata[k])
    );
  end

  // The write-back of the bank's previous read is still pending in the
  // cycle after this read, and its row waits in the write data register.
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      current_row[k] = bypass[k] ? ram_wdata[k] : row_t'(ram_rdata[k]);
      decayed[k]     = decay(current_row[k], epoch);
    end
  end

  // --------------------------------------------------------------------------
  // Epoch
  // --------------------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      scrub_lag[k]  = epoch - scrub_start[k];
      scrub_want[k] = (scrub_row[k] != 8'd0) | (scrub_lag[k] != 4'd0);
    end
  end

  assign epoch_due = lookup_count >= epoch_length;

  always_comb begin
    epoch_hold = 1'b0;
    for (int k = 0; k < BANKS; k++) begin
      epoch_hold |= scrub_lag[k] >= 4'(SCRUB_LAG_HOLD);
    end
  end

  // The count stops at epoch_length while the epoch is held, so decay
  // stretches instead of taking read slots from the lookups.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      epoch        <= '0;
      lookup_count <= '0;
    end else if (epoch_due & !epoch_hold) begin
      epoch        <= epoch + 4'd1;
      lookup_count <= {15'd0, lookup_fire};
    end else if (lookup_fire & !epoch_due) begin
      lookup_count <= lookup_count + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Scrubbers
  // --------------------------------------------------------------------------

  // A pass starts whenever the epoch has moved since the last pass began
  // and covers all 256 rows of the bank.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      scrub_start <= '0;
      scrub_row   <= '0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        if (issue_scrub[k]) begin
          scrub_row[k] <= scrub_row[k] + 8'd1;
          if (scrub_row[k] == 8'd0) begin
            scrub_start[k] <= epoch;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lookup pipeline
  // --------------------------------------------------------------------------

  assign lookup_decayed = decayed[read_lookup_bank];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_lookup_valid <= 1'b0;
      update_valid      <= 1'b0;
    end else if (read_slot) begin
      read_lookup_valid <= lookup_fire;
      update_valid      <= read_lookup_valid;
    end else begin
      update_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (lookup_fire) begin
      read_lookup_page <= lookup_page;
      read_lookup_bank <= lookup_set[1:0];
    end
    if (read_slot & read_lookup_valid) begin
      update_page  <= read_lookup_page;
      update_bank  <= read_lookup_bank;
      update_epoch <= epoch;
      update_row   <= lookup_decayed;
      for (int w = 0; w < WAYS; w++) begin
        update_hit[w] <= lookup_decayed[w].valid &
                         (lookup_decayed[w].tag == read_lookup_page[PAGE_WIDTH-1:PAGE_WIDTH-PAGE_TAG_WIDTH]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Update
  // --------------------------------------------------------------------------

  assign update_tag = update_page[PAGE_WIDTH-1:PAGE_WIDTH-PAGE_TAG_WIDTH];

  // Victim: the first invalid way, else the lowest count, lower way on a tie
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_invalid[w] = !update_row[w].valid;
    end
    first_invalid = way_invalid & ~(way_invalid << 1) & ~(way_invalid << 2) & ~(way_invalid << 3);
    for (int w = 0; w < WAYS; w++) begin
      lowest[w] = 1'b1;
      for (int v = 0; v < WAYS; v++) begin
        if (v < w) begin
          lowest[w] &= update_row[w].count < update_row[v].count;
        end else if (v > w) begin
          lowest[w] &= update_row[w].count <= update_row[v].count;
        end
      end
    end
    if (|update_hit) begin
      target = update_hit;
    end else if (|way_invalid) begin
      target = first_invalid;
    end else begin
      target = lowest;
    end
  end

  always_comb begin
    hit_count = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_count |= update_hit[w] ? update_row[w].count : 8'd0;
    end
  end

  assign new_count = (|update_hit) ? ((hit_count == 8'hff) ? hit_count : hit_count + 8'd1) : 8'd1;
  assign promote   = new_count >= threshold;

  // A refused page is left one short of the threshold, so that its next
  // lookup offers it again
  assign final_count = (promote & queue_full) ? threshold - {7'd0, threshold != 8'd0} : new_count;

  always_comb begin
    update_result = update_row;
    for (int w = 0; w < WAYS; w++) begin
      update_result[w].stamp = update_epoch;
      if (target[w]) begin
        update_result[w].valid = 1'b1;
        update_result[w].tag   = update_tag;
        update_result[w].count = final_count;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Offer
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      refused     <= 1'b0;
    end else begin
      offer_valid <= update_valid & promote & !queue_full;
      refused     <= update_valid & promote & queue_full;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (update_valid) begin
      offer_page <= update_page;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The successor table relies on this latency
  property offer_follows_lookup;
    @(posedge clk) disable iff (!rst_n)
      (offer_valid | refused) |-> ($past(lookup_fire, OFFER_LATENCY) && offer_page == $past(lookup_page, OFFER_LATENCY));
  endproperty

  assert property (offer_follows_lookup);

  // The scrubbers keep every valid stamp within eight epochs
  always_ff @(posedge clk) begin
    if (rst_n && !init_active && read_slot) begin
      for (int k = 0; k < BANKS; k++) begin
        if (read_valid[k]) begin
          for (int w = 0; w < WAYS; w++) begin
            assert (!current_row[k][w].valid || 4'(epoch - current_row[k][w].stamp) <= 4'd8);
          end
        end
      end
    end
  end

  // Tags are unique within a row
  always_ff @(posedge clk) begin
    if (rst_n && update_valid) begin
      assert ($onehot0(update_hit));
    end
  end

  // A lookup write-back goes to the bank the update stage holds
  always_ff @(posedge clk) begin
    if (rst_n && !init_active && !read_slot) begin
      for (int k = 0; k < BANKS; k++) begin
        assert ((write_valid[k] & !write_scrub[k]) == (update_valid & (update_bank == k[1:0])));
      end
    end
  end

endmodule
