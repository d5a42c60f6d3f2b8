// ============================================================================
// hpf_hotness_trace_tb.sv -- hotness unit output trace by case
// ============================================================================

`timescale 1ns/1ps

module hpf_hotness_trace_tb;

  import hpf_pkg::*;

  localparam int BANK     = 2;
  localparam int EPOCH    = 256;
  localparam int LONG     = 16'hffff;
  localparam int WATCHDOG = 600_000;

  // ==========================================================================
  // Unit
  // ==========================================================================

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  test_mode = 1'b0;
  logic [7:0]            threshold = 8'd200;
  logic [15:0]           epoch_length = 16'(EPOCH);
  logic                  lookup_valid = 1'b0;
  logic                  lookup_ready;
  logic [PAGE_WIDTH-1:0] lookup_page = '0;
  logic                  offer_valid;
  logic [PAGE_WIDTH-1:0] offer_page;
  logic                  queue_full = 1'b0;
  logic                  refused;

  hpf_hotness dut (.*);

  always #0.5555 clk = ~clk;

  // ==========================================================================
  // Trace
  // ==========================================================================

  // One line whenever an output changes, sampled between edges. Lines that
  // start with TRACE are compared between designs, INFO lines are not.
  string       case_name = "none";
  string       phase = "reset";
  longint      cycle;
  logic [30:0] outputs;
  logic [30:0] last_outputs = 'x;

  assign outputs = {lookup_ready, offer_valid, offer_page, refused};

  always @(posedge clk) cycle++;

  always @(negedge clk) begin
    if (outputs !== last_outputs) begin
      $display("TRACE %s %s %0d ready=%b offer=%b page=%h refused=%b",
               case_name, phase, cycle, lookup_ready, offer_valid, offer_page, refused);
    end
    last_outputs = outputs;
  end

  function automatic void note(string text);
    $display("TRACE %s %s %0d %s", case_name, phase, cycle, text);
  endfunction

  // ==========================================================================
  // Probes
  // ==========================================================================

  // Macro accesses and the oldest valid stamp read from the macro or the
  // bypass, by lookups and by scrubs. Both differ between designs by
  // intent, so they go to INFO lines.
  longint     accesses [4];
  logic [3:0] macro_read;
  int         oldest_lookup;
  int         oldest_scrub;

  always @(posedge dut.gen_bank[0].u_ram.ram_clk) accesses[0]++;
  always @(posedge dut.gen_bank[1].u_ram.ram_clk) accesses[1]++;
  always @(posedge dut.gen_bank[2].u_ram.ram_clk) accesses[2]++;
  always @(posedge dut.gen_bank[3].u_ram.ram_clk) accesses[3]++;

  // Reads of one row by a scrub and a lookup in consecutive read slots, in
  // either order, and the lookups among them whose scrub left the macro
  // idle. The scrub's read edge comes between the two slots.
  int lookups_after_scrub;
  int lookups_after_skip;
  int scrubs_after_lookup;

  always @(posedge clk) begin
    if (rst_n && !dut.init_active && dut.read_slot) begin
      for (int k = 0; k < 4; k++) begin
        if (dut.read_valid[k] && dut.issue_row[k] == dut.read_row[k]) begin
          if (dut.issue_lookup[k] && dut.read_scrub[k]) begin
            lookups_after_scrub++;
            if (!macro_read[k]) lookups_after_skip++;
          end
          if (dut.issue_scrub[k] && !dut.read_scrub[k]) scrubs_after_lookup++;
        end
      end
    end
    macro_read = {dut.gen_bank[3].u_ram.enable & !dut.gen_bank[3].u_ram.write,
                  dut.gen_bank[2].u_ram.enable & !dut.gen_bank[2].u_ram.write,
                  dut.gen_bank[1].u_ram.enable & !dut.gen_bank[1].u_ram.write,
                  dut.gen_bank[0].u_ram.enable & !dut.gen_bank[0].u_ram.write};
  end

  // The stream must starve its bank's scrubber until the epoch is held
  bit held;

  always @(negedge clk) begin
    if (phase == "stream" && dut.epoch_hold && dut.scrub_lag[BANK] >= 4'd4) held = 1'b1;
  end

  always @(negedge clk) begin
    if (rst_n && !dut.init_active && dut.read_slot) begin
      for (int k = 0; k < 4; k++) begin
        if (dut.read_valid[k] && (dut.bypass[k] || macro_read[k])) begin
          for (int w = 0; w < 4; w++) begin
            if (dut.current_row[k][w].valid) begin
              if (dut.read_lookup_valid && dut.read_lookup_bank == 2'(k)) begin
                oldest_lookup = max(oldest_lookup, int'(4'(dut.epoch - dut.current_row[k][w].stamp)));
              end else begin
                oldest_scrub = max(oldest_scrub, int'(4'(dut.epoch - dut.current_row[k][w].stamp)));
              end
            end
          end
        end
      end
    end
  end

  // Epochs seen, counted through the wrap of the 4-bit epoch
  int         epochs;
  logic [3:0] last_epoch = '0;

  always @(negedge clk) begin
    if (rst_n && dut.epoch != last_epoch) epochs++;
    last_epoch = dut.epoch;
  end

  function automatic int max(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Xorshift, so that both designs see the same sequence
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (limit <= 1) ? 0 : int'(random_state[62:32] % limit);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // The page whose set falls on the bank and row given
  function automatic logic [PAGE_WIDTH-1:0] page_at(int bank, int row, logic [17:0] tag);
    logic [9:0] set;
    set = {8'(row), 2'(bank)};
    return {tag, set ^ tag[9:0] ^ {tag[17:10], 2'b00}};
  endfunction

  task automatic settle();
    @(negedge clk);
  endtask

  // One miss, taken at the next read slot. The valid comes first, because
  // an idle unit may have stopped its clock outside a read slot. The row
  // that the scrubber of bank 2 stands at in that slot is kept.
  int scrub_seen;

  task automatic miss(logic [PAGE_WIDTH-1:0] page);
    lookup_valid = 1'b1;
    lookup_page  = page;
    while (!lookup_ready) settle();
    scrub_seen = int'(dut.scrub_row[BANK]);
    settle();
    lookup_valid = 1'b0;
  endtask

  // A miss of the chase page of the row that the scrubber stands at
  function automatic logic [PAGE_WIDTH-1:0] chased(int row);
    return page_at(BANK, row, 18'(row * 37 + 5));
  endfunction

  task automatic miss_ahead();
    lookup_valid = 1'b1;
    lookup_page  = chased(int'(dut.scrub_row[BANK]));
    while (!lookup_ready) begin
      settle();
      lookup_page = chased(int'(dut.scrub_row[BANK]));
    end
    scrub_seen = int'(dut.scrub_row[BANK]);
    settle();
    lookup_valid = 1'b0;
  endtask

  task automatic pause(int cycles);
    repeat (cycles) settle();
  endtask

  // Misses of the page until it is offered, each one seen to its offer
  task automatic offer_count(logic [PAGE_WIDTH-1:0] page, int limit);
    int misses = 0;
    bit offered = 1'b0;
    while (!offered && misses < limit) begin
      miss(page);
      misses++;
      repeat (5) begin
        settle();
        offered |= offer_valid && offer_page == page;
      end
    end
    note($sformatf("page %h offered=%b after %0d misses", page, offered, misses));
  endtask

  // Random pages outside the reserved rows of the bank under test
  function automatic logic [PAGE_WIDTH-1:0] background(int bank, int reserved_from);
    int row = below(256);
    if (bank == BANK) row = row % reserved_from;
    return page_at(bank, row, 18'(below(1 << 18)));
  endfunction

  task automatic traffic(int misses, int reserved_from, int spacing);
    repeat (misses) begin
      miss(background(below(4), reserved_from));
      pause(below(spacing));
    end
  endtask

  task automatic start(string name);
    case_name = name;
    phase     = "reset";
    rst_n     = 1'b0;
    pause(4);
    rst_n = 1'b1;
    while (dut.init_active) settle();
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Three pages of bank 2 counted to the given count at different epochs,
  // the last one followed by a stream of misses into the same bank at one
  // per read slot, which starves its scrubber until the epoch is held.
  // Each page is then missed again under a lower threshold until offered.
  task automatic starved(int count);
    logic [PAGE_WIDTH-1:0] pages [3];

    start($sformatf("starved_%0d", count));
    threshold = (count >= 255) ? 8'd0 : 8'(count + 20);
    for (int i = 0; i < 3; i++) pages[i] = page_at(BANK, 253 + i, 18'h2a5a5 + 18'(i));

    for (int i = 0; i < 3; i++) begin
      phase = $sformatf("build_%0d", i);
      epoch_length = 16'(LONG);
      repeat (count) miss(pages[i]);
      epoch_length = 16'(EPOCH);
      phase = $sformatf("traffic_%0d", i);
      if (i < 2) traffic(6 * EPOCH, 253, 3);
    end

    phase = "stream";
    for (int i = 0; i < 6 * EPOCH; i++) miss(background(BANK, 253));
    if (!held) $error("the stream did not starve the scrubber of bank 2 until the epoch was held");

    phase = "recheck";
    threshold = (count >= 255) ? 8'd250 : 8'(count - 4);
    for (int i = 0; i < 3; i++) offer_count(pages[i], 260);
  endtask

  // Reads of the row that the bank's scrubber has just taken, and reads
  // just ahead of it, so that lookups and scrubs of one row follow each
  // other in both orders through skipped and refreshing passes
  task automatic chase();
    start("chase");
    threshold    = 8'd200;
    epoch_length = 16'(LONG);
    phase = "build";
    for (int row = 0; row < 256; row++) repeat (4) miss(chased(row));
    epoch_length = 16'(EPOCH);
    phase = "chase";
    for (int step = 0; step < 40 * EPOCH; step++) begin
      if (step % 64 == 0) threshold = 8'(2 + below(5));
      case (below(4))
        0: begin
          miss(background((BANK + 1 + below(3)) % 4, 256));
          miss(chased(scrub_seen));
        end
        1: begin
          miss_ahead();
          miss(background((BANK + 1 + below(3)) % 4, 256));
          miss(chased(scrub_seen));
        end
        2: miss(background((BANK + 1 + below(3)) % 4, 256));
        default: pause(below(3));
      endcase
    end
    if (lookups_after_scrub == 0 || scrubs_after_lookup == 0) $error("no scrub and lookup of one row in a row");
  endtask

  // One miss in a stream that leaves the bank's scrubber one read slot in
  // eight, and one miss that leaves it every slot
  task automatic trickle_step(int step, int reserved_from);
    if (step % 8 == 7) begin
      miss(background((BANK + 1 + below(3)) % 4, 256));
    end else begin
      miss(background(BANK, reserved_from));
    end
  endtask

  // At one miss in four cycles a pass takes half an epoch
  task automatic release_step();
    miss(background((BANK + 1 + below(3)) % 4, 256));
    pause(2);
  endtask

  // A trickle for many epochs, so that every pass is held, with pages of
  // late rows counted out once in a while
  task automatic trickle();
    logic [PAGE_WIDTH-1:0] pages [8];

    start("trickle");
    threshold    = 8'd200;
    epoch_length = 16'(LONG);
    for (int i = 0; i < 8; i++) pages[i] = page_at(BANK, 248 + i, 18'h15a5a + 18'(i));
    phase = "build";
    for (int i = 0; i < 8; i++) repeat (60) miss(pages[i]);
    epoch_length = 16'(EPOCH);
    phase = "trickle";
    for (int step = 0; step < 60 * EPOCH; step++) begin
      trickle_step(step, 248);
      if (step % (3 * EPOCH) == 3 * EPOCH - 1) begin
        phase = $sformatf("count_%0d", step / (3 * EPOCH));
        threshold = 8'd64;
        offer_count(pages[below(8)], 70);
        threshold = 8'd200;
        phase = "trickle";
      end
    end
  endtask

  // The oldest stamp that the refresh spacing allows. After a trickle the
  // bank refreshes in a fast pass at epoch E. Three epochs later the
  // trickle starts again, so the skipped pass of E+3 is held until E+7 and
  // the refreshing pass of E+7 until E+11, when a lookup reads row 250
  // ahead of it, with stamp E. Row 255 is left alone for 16 more epochs.
  task automatic oldest();
    logic [PAGE_WIDTH-1:0] late;
    logic [PAGE_WIDTH-1:0] last;
    logic [3:0]            refresh;
    int                    step = 0;

    start("oldest");
    threshold    = 8'd200;
    epoch_length = 16'(LONG);
    late = page_at(BANK, 250, 18'h0f00f);
    last = page_at(BANK, 255, 18'h0ff0f);
    phase = "build";
    repeat (40) miss(late);
    repeat (40) miss(last);
    epoch_length = 16'(EPOCH);

    phase = "trickle";
    while (epochs < 12) trickle_step(step++, 250);

    phase = "release";
    while (dut.scrub_row[BANK] != 8'd0) release_step();
    while (dut.scrub_row[BANK] == 8'd0) release_step();
    refresh = dut.scrub_start[BANK];
    while (dut.epoch != refresh + 4'd3) release_step();

    phase = "held";
    while (!(dut.epoch == refresh + 4'd11 && dut.scrub_start[BANK] == refresh + 4'd7 &&
             dut.scrub_row[BANK] >= 8'd240)) begin
      if (epochs > 40) $fatal(1, "the pass of E+7 was not held at E+11");
      trickle_step(step++, 250);
    end
    miss(late);

    phase = "aged";
    repeat (16) begin
      int from = epochs;
      while (epochs == from) trickle_step(step++, 250);
    end

    phase = "count";
    threshold = 8'd64;
    offer_count(last, 70);
    offer_count(late, 70);
  endtask

  // A page of the last row left alone while its bank scrubs in fast passes
  // from reset, one pass an epoch, and then in held passes from a given
  // epoch on. Each start of the held passes is tried, so that one of them
  // follows a refreshing pass by one epoch less than the refresh spacing.
  task automatic sweep();
    logic [PAGE_WIDTH-1:0] page;

    page = page_at(BANK, 255, 18'h33cc3);
    for (int held_from = 5; held_from <= 23; held_from++) begin
      int base;
      start("sweep");
      phase = $sformatf("build_%0d", held_from);
      threshold    = 8'd200;
      epoch_length = 16'(LONG);
      repeat (40) miss(page);
      epoch_length = 16'(EPOCH);
      base = epochs;
      phase = $sformatf("fast_%0d", held_from);
      while (epochs - base < held_from) miss(background((BANK + 1 + below(3)) % 4, 256));
      phase = $sformatf("held_%0d", held_from);
      for (int step = 0; epochs - base < held_from + 10; step++) begin
        if (step % 6 == 5) begin
          miss(background((BANK + 1 + below(3)) % 4, 256));
        end else begin
          miss(background(BANK, 255));
        end
      end
      phase = $sformatf("count_%0d", held_from);
      threshold = 8'd64;
      offer_count(page, 70);
    end
  endtask

  // Mixed banks, rates, idle gaps, one-bank bursts, queue full and threshold
  // changes over more than a hundred epochs, with a hot set of pages
  // revisited at spacings from a few misses to tens of epochs
  task automatic random_run();
    logic [PAGE_WIDTH-1:0] hot [64];

    start("random");
    threshold    = 8'd6;
    epoch_length = 16'(EPOCH);
    for (int i = 0; i < 64; i++) hot[i] = page_at(below(4), below(256), 18'(below(1 << 18)));
    phase = "run";
    while (epochs < 110) begin
      case (below(16))
        0: threshold = 8'(below(12));
        1: epoch_length = 16'(EPOCH + below(3) * 64);
        2: pause(below(200));
        3: begin
          int bank = below(4);
          repeat (EPOCH / 2 + below(4 * EPOCH)) miss(page_at(bank, below(256), 18'(below(1 << 18))));
        end
        4: begin
          int page = below(64);
          repeat (1 + below(30)) miss(hot[page]);
        end
        default: begin
          repeat (1 + below(40)) begin
            miss(chance(30) ? hot[below(64)] : page_at(below(4), below(256), 18'(below(1 << 18))));
            pause(below(4));
          end
        end
      endcase
    end
  endtask

  // Queue full for a few cycles at a time in the random run, from a
  // sequence of its own so that process order cannot move the other one
  logic [15:0] full_state = 16'hace1;

  always @(negedge clk) begin
    if (case_name == "random") begin
      full_state = {full_state[14:0], full_state[15] ^ full_state[13] ^ full_state[12] ^ full_state[10]};
      if (full_state[4:0] == 5'd0) queue_full = !queue_full;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string name;

    if (!$value$plusargs("case=%s", name)) name = "random";
    if ($test$plusargs("seed")) begin
      int seed;
      void'($value$plusargs("seed=%d", seed));
      random_state ^= 64'(seed);
    end

    fork
      begin
        case (name)
          "starved_40":  starved(40);
          "starved_255": starved(255);
          "chase":       chase();
          "trickle":     trickle();
          "oldest":      oldest();
          "sweep":       sweep();
          "random":      random_run();
          default:       $fatal(1, "unknown case %s", name);
        endcase
      end
      begin
        #(WATCHDOG * 1.111);
        $fatal(1, "watchdog: case %s still running at cycle %0d", name, cycle);
      end
    join_any
    disable fork;

    phase = "end";
    pause(8);
    $display("INFO case %s: %0d cycles, %0d epochs, oldest stamp read by a lookup %0d, by a scrub %0d epochs",
             name, cycle, epochs, oldest_lookup, oldest_scrub);
    $display("INFO macro accesses by bank: %0d %0d %0d %0d, total %0d", accesses[0], accesses[1], accesses[2],
             accesses[3], accesses[0] + accesses[1] + accesses[2] + accesses[3]);
    $display("INFO lookups of a row just scrubbed with the macro left idle: %0d", lookups_after_skip);
    note($sformatf("lookups of a row just scrubbed %0d, scrubs of a row just looked up %0d", lookups_after_scrub,
                   scrubs_after_lookup));
    note("END");
    $finish;
  end

endmodule
