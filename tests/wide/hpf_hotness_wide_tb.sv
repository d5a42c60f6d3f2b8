// ============================================================================
// hpf_hotness_wide_tb.sv -- hotness unit trace for derivative W
// ============================================================================

`timescale 1ns/1ps

module hpf_hotness_wide_tb;

  import hpf_pkg::*;

  localparam int LONG     = 16'hffff;
  localparam int EPOCH    = 256;
  localparam int WATCHDOG = 400_000;
  // Lookups before the turn in pairs_turn
  localparam int TURN     = 8 * EPOCH + 100;

  // ==========================================================================
  // Unit
  // ==========================================================================

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  test_mode = 1'b0;
  logic [7:0]            threshold = 8'd200;
  logic [15:0]           epoch_length = 16'(LONG);
  logic                  lookup_valid = 1'b0;
  logic                  lookup_ready;
  logic [PAGE_WIDTH-1:0] lookup_page = '0;
  logic                  offer_valid;
  logic [PAGE_WIDTH-1:0] offer_page;
  logic                  queue_full = 1'b0;
  logic                  refused;

  hpf_hotness dut (.*);

  // Internal events of the design under test, which differ between designs
  hpf_hotness_probe probe ();

  always #0.5555 clk = ~clk;

  // ==========================================================================
  // Trace
  // ==========================================================================

  // TRACE lines are compared between designs up to the first HOLD line of
  // either run. INFO lines are not compared.
  string       case_name = "none";
  string       phase = "reset";
  longint      cycle;
  longint      hold_cycle = -1;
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

  // The hold is seen after the edge that raised it, so every output change
  // up to and including that edge is still free of it.
  always @(negedge clk) begin
    if (rst_n && hold_cycle < 0 && dut.epoch_hold === 1'b1) begin
      hold_cycle = cycle;
      $display("HOLD %s %0d", case_name, cycle);
    end
  end

  function automatic void note(string text);
    $display("TRACE %s %s %0d %s", case_name, phase, cycle, text);
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Xorshift, so that both designs see the same sequence
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (limit <= 1) ? 0 : int'(random_state[62:32] % limit);
  endfunction

  // The page of the given tag whose set is the one given. In W set s is in
  // macro s[1], row s[9:2], half s[0].
  function automatic logic [PAGE_WIDTH-1:0] page_in(logic [9:0] set, logic [17:0] tag);
    return {tag, set ^ tag[9:0] ^ {tag[17:10], 2'b00}};
  endfunction

  function automatic logic [9:0] set_at(int macro, int row, int half);
    return {8'(row), 1'(macro), 1'(half)};
  endfunction

  task automatic settle();
    @(negedge clk);
  endtask

  task automatic pause(int cycles);
    repeat (cycles) settle();
  endtask

  // One read slot, with a lookup of the page or left free. The valid comes
  // first, because an idle unit may have stopped its clock outside a read
  // slot. A free slot is only meant while a scrub pass keeps the clock on.
  task automatic slot(bit valid, logic [PAGE_WIDTH-1:0] page);
    lookup_valid = valid;
    lookup_page  = page;
    while (!lookup_ready) settle();
    settle();
    lookup_valid = 1'b0;
  endtask

  task automatic miss(logic [PAGE_WIDTH-1:0] page);
    slot(1'b1, page);
  endtask

  // One epoch now. The count is due for a single edge, and the next read
  // slot is the first that the new passes can take.
  task automatic tick();
    epoch_length = '0;
    settle();
    epoch_length = 16'(LONG);
  endtask

  task automatic start(string name, bit open = 1'b0);
    case_name    = name;
    phase        = "reset";
    test_mode    = open;
    lookup_valid = 1'b0;
    queue_full   = 1'b0;
    epoch_length = 16'(LONG);
    rst_n        = 1'b0;
    pause(4);
    rst_n = 1'b1;
    while (!lookup_ready) settle();
  endtask

  // ==========================================================================
  // Scrubber positions
  // ==========================================================================

  // The row that each macro's scrubber of W takes at its next free read
  // slot, counted from the tick that started the pass. A slot is free for
  // a macro when it holds no lookup of that macro. Only W's scrubbers are
  // followed, and the probe reports whether the planned slots were met.
  int scrub_next [2];

  task automatic pass_start();
    tick();
    scrub_next = '{0, 0};
  endtask

  task automatic pass_slot(bit valid, logic [PAGE_WIDTH-1:0] page);
    logic [9:0] set = page[9:0] ^ page[19:10] ^ {page[27:20], 2'b00};
    for (int m = 0; m < 2; m++) begin
      if (!(valid && set[1] == 1'(m)) && scrub_next[m] < 256) scrub_next[m]++;
    end
    slot(valid, page);
  endtask

  // Free slots, with a lookup of the other macro now and then, until the
  // scrubber of the macro is at the row
  task automatic advance(int macro, int row);
    int step = 0;
    if (scrub_next[macro] > row) $fatal(1, "scrubber %0d is past row %0d", macro, row);
    while (scrub_next[macro] < row) begin
      if (step % 3 == 2) begin
        pass_slot(1'b1, page_in(set_at(1 - macro, 64 + below(64), below(2)), 18'(below(1 << 18))));
      end else begin
        pass_slot(1'b0, '0);
      end
      step++;
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Every set counted to an offer, then a reset in the middle of a stream
  // while a refreshing pass runs. The first miss of each page after the
  // reset must find its set empty, and the second must offer it.
  task automatic reset_init();
    logic [17:0] tag = 18'h2b3c5;

    start("reset_init");
    threshold = 8'd3;
    for (int round = 0; round < 3; round++) begin
      phase = $sformatf("fill_%0d", round);
      for (int set = 0; set < 1024; set++) miss(page_in(10'(set), tag));
    end

    phase = "reset";
    for (int epoch = 1; epoch <= 3; epoch++) begin
      tick();
      pause(600);
    end
    tick();
    for (int i = 0; i < 77; i++) miss(page_in(10'(below(1024)), tag));
    lookup_valid = 1'b1;
    lookup_page  = page_in(10'd5, tag);
    while (!lookup_ready) settle();
    settle();
    lookup_valid = 1'b0;
    rst_n = 1'b0;
    pause(3);
    rst_n = 1'b1;
    while (!lookup_ready) settle();

    threshold = 8'd2;
    for (int round = 0; round < 2; round++) begin
      phase = $sformatf("check_%0d", round);
      for (int set = 0; set < 1024; set++) miss(page_in(10'(set), tag));
    end
  endtask

  // The two sets of one hotness row of W in consecutive read slots, in each
  // order, in both macros and at the first and last rows. Each pattern is
  // repeated with a gap as often as the threshold, so that a lost update
  // delays an offer. Sets of the same row number in the other macro come
  // between the halves in the last pattern.
  task automatic pair_direct();
    int rows [5] = '{0, 1, 77, 200, 255};

    start("pair_direct");
    threshold    = 8'd4;
    epoch_length = 16'(LONG);
    for (int macro = 0; macro < 2; macro++) begin
      foreach (rows[i]) begin
        logic [PAGE_WIDTH-1:0] first;
        logic [PAGE_WIDTH-1:0] second;
        logic [PAGE_WIDTH-1:0] across;
        logic [17:0]           tag;

        tag = 18'(macro * 4096 + rows[i] * 8);
        for (int order = 0; order < 2; order++) begin
          first  = page_in(set_at(macro, rows[i], order), tag + 18'(order));
          second = page_in(set_at(macro, rows[i], 1 - order), tag + 18'(order + 2));
          phase = $sformatf("pair_%0d_%0d_%0d%0d", macro, rows[i], order, 1 - order);
          repeat (4) begin
            miss(first);
            miss(second);
            pause(5);
          end
        end

        phase = $sformatf("alternate_%0d_%0d", macro, rows[i]);
        first  = page_in(set_at(macro, rows[i], 0), tag + 18'd4);
        second = page_in(set_at(macro, rows[i], 1), tag + 18'd5);
        repeat (2) begin
          miss(first);
          miss(second);
          miss(first);
          miss(second);
          pause(5);
        end

        phase = $sformatf("repeat_%0d_%0d", macro, rows[i]);
        first  = page_in(set_at(macro, rows[i], 1), tag + 18'd6);
        second = page_in(set_at(macro, rows[i], 0), tag + 18'd7);
        repeat (3) begin
          miss(first);
          miss(first);
          miss(second);
          pause(3);
        end

        phase = $sformatf("across_%0d_%0d", macro, rows[i]);
        first  = page_in(set_at(macro, rows[i], 0), tag + 18'd8);
        across = page_in(set_at(1 - macro, rows[i], 0), tag + 18'd9);
        second = page_in(set_at(macro, rows[i], 1), tag + 18'd10);
        repeat (4) begin
          miss(first);
          miss(across);
          miss(second);
          pause(4);
        end
      end
    end

    // Refused offers leave a count one short of the threshold
    phase = "refused";
    queue_full = 1'b1;
    for (int i = 0; i < 6; i++) begin
      miss(page_in(set_at(i % 2, 3, 0), 18'h3f000 + 18'(i)));
      miss(page_in(set_at(i % 2, 3, 1), 18'h3f100 + 18'(i)));
    end
    queue_full = 1'b0;
    for (int i = 0; i < 6; i++) begin
      miss(page_in(set_at(i % 2, 3, 1), 18'h3f100 + 18'(i)));
      miss(page_in(set_at(i % 2, 3, 0), 18'h3f000 + 18'(i)));
      pause(4);
    end
  endtask

  // The halves of one row in read slots around a scrub of that row, in
  // refreshing passes (epochs 4 and 8) and skipped ones (5 to 7 and 9).
  // Every pattern is placed at a row that W's scrubber of the macro is about
  // to take. Its pages are new in each pass and are looked up again a few
  // slots later under a threshold of two, so that an update lost to the
  // scrub or to the other half leaves a page unoffered. Two resident pages
  // of the row, looked up in every pass, show a row that a scrub or a
  // bypass has overwritten with another.
  task automatic around(int macro, int row, int pattern, logic [17:0] tag);
    logic [PAGE_WIDTH-1:0] low;
    logic [PAGE_WIDTH-1:0] high;
    logic [PAGE_WIDTH-1:0] resident [2];

    low  = page_in(set_at(macro, row, 0), tag);
    high = page_in(set_at(macro, row, 1), tag + 18'd1);
    for (int h = 0; h < 2; h++) resident[h] = page_in(set_at(macro, row, h), 18'(20'h3c000 + row * 4 + macro * 2 + h));
    advance(macro, row);
    case (pattern)
      // Lookup, scrub, lookup of the other half
      0: begin pass_slot(1'b1, low);  pass_slot(1'b0, '0); pass_slot(1'b1, high); end
      1: begin pass_slot(1'b1, high); pass_slot(1'b0, '0); pass_slot(1'b1, low);  end
      // Both halves, then the scrub
      2: begin pass_slot(1'b1, low);  pass_slot(1'b1, high); pass_slot(1'b0, '0); end
      3: begin pass_slot(1'b1, high); pass_slot(1'b1, low);  pass_slot(1'b0, '0); end
      // Scrub, then one half
      4: begin pass_slot(1'b0, '0); pass_slot(1'b1, low);  end
      default: begin pass_slot(1'b0, '0); pass_slot(1'b1, high); end
    endcase
    pass_slot(1'b0, '0);
    if (pattern != 5) pass_slot(1'b1, low);
    pass_slot(1'b0, '0);
    if (pattern != 4) pass_slot(1'b1, high);
    for (int h = 0; h < 2; h++) begin
      repeat (2) begin
        pass_slot(1'b0, '0);
        pass_slot(1'b1, resident[h]);
      end
    end
  endtask

  // The clock gates are held open by test_mode here. W's passes outlast
  // C-LP's when lookups hold its scrubbers, and a gated unit that stops
  // later keeps its read slots toggling (see slot_phase), which would hide
  // the rest of each pass from the comparison.
  task automatic pair_scrub();
    start("pair_scrub", 1'b1);
    threshold = 8'd2;

    phase = "early";
    for (int epoch = 1; epoch <= 3; epoch++) begin
      pass_start();
      pause(600);
    end

    for (int epoch = 4; epoch <= 9; epoch++) begin
      phase = $sformatf("pass_%0d_%s", epoch, (epoch % 4 == 0) ? "refresh" : "skip");
      pass_start();
      around(0, 0, epoch % 6, 18'(epoch * 256));
      for (int pattern = 0; pattern < 6; pattern++) begin
        for (int macro = 0; macro < 2; macro++) begin
          around(macro, scrub_next[macro] + 3, pattern, 18'(epoch * 256 + 16 + pattern * 4 + macro * 2));
        end
      end
      around(0, 255, epoch % 6, 18'(epoch * 256 + 128));
      pause(600);
    end
  endtask

  // A burst of lookups to both halves of rows of W's first macro after a
  // tick, which holds W's scrubber for every lookup and each of C-LP's two
  // banks for half of them, so that C-LP's unit stops its clock about 160
  // cycles before W's. One lookup then comes in that window, at each of
  // two phases of W's read slots. C-LP restarts its slots at the lookup and
  // takes it at the second edge, while W takes it at its next read slot.
  task automatic slot_phase();
    start("slot_phase");
    for (int delay = 0; delay < 2; delay++) begin
      threshold = 8'd200;
      phase = $sformatf("burst_%0d", delay);
      tick();
      for (int i = 0; i < 160; i++) miss(page_in(set_at(0, i, i % 2), 18'(delay * 1024 + i)));
      phase = $sformatf("window_%0d", delay);
      pause(400 + delay);
      threshold = 8'd1;
      miss(page_in(set_at(1, 200, 0), 18'(delay + 7)));
      pause(600);
    end
  endtask

  // Page pairs every four pages (p, p+1, p+4, p+5 and so on) at one miss per
  // read slot. Their sets are the two halves of rows of W's first macro, so
  // its scrubber is starved until the epoch is held, while every bank of
  // C-LP keeps every other slot.
  task automatic pairs();
    logic [PAGE_WIDTH-1:0] bases [3] = '{28'h000_1000, 28'h000_2000, 28'h004_5000};

    start("pairs");
    threshold    = 8'd6;
    epoch_length = 16'(EPOCH);
    phase = "stream";
    for (int i = 0; i < 12 * EPOCH; i++) begin
      int pair = (i / 2) % 8;
      if (i % 512 == 300) queue_full = 1'b1;
      if (i % 512 == 340) queue_full = 1'b0;
      miss(bases[below(3)] + 28'(4 * pair + i % 2));
    end
    phase = "after";
    pause(2000);
  endtask

  // Page pairs on the first macro from reset, then on the second with one
  // miss of the first every 64. The first macro's scrubber gets no slot, so
  // the hold engages once four epochs of lookups have passed. At the turn
  // the first macro's pass goes on, which releases the hold, and the second
  // macro's scrubber, idle since its last pass, begins a pass in the epoch
  // that then starts. That pass gets a slot every 64 lookups, so the hold
  // engages again four epochs after the release. The probe of W checks both
  // counts. The turn comes 100 lookups past a whole number of epochs, so a
  // scrubber that wrongly kept cycling would be in mid-pass there.
  task automatic pairs_turn();
    logic [PAGE_WIDTH-1:0] first [3]  = '{28'h000_1000, 28'h000_2000, 28'h004_5000};
    logic [PAGE_WIDTH-1:0] second [3] = '{28'h000_0800, 28'h000_1800, 28'h004_5800};

    start("pairs_turn");
    threshold    = 8'd6;
    epoch_length = 16'(EPOCH);
    phase = "first";
    for (int i = 0; i < TURN; i++) begin
      int pair = (i / 2) % 8;
      miss(first[below(3)] + 28'(4 * pair + i % 2));
    end
    phase = "second";
    for (int i = 0; i < 12 * EPOCH; i++) begin
      int pair = (i / 2) % 8;
      if (i % 64 == 63) begin
        miss(first[0] + 28'(64 + 4 * pair));
      end else begin
        miss(second[below(3)] + 28'(4 * pair + i % 2));
      end
    end
    phase = "after";
    pause(2000);
  endtask

  // Mixed traffic over a few rows of each macro, so that halves of a row
  // often meet in consecutive slots and lookups fall next to scrubs of their
  // row, with idle gaps, short one-macro bursts, queue full and threshold
  // and epoch length changes. It runs with the unit's clock gates working
  // and again with them held open.
  task automatic random_run(bit open);
    logic [PAGE_WIDTH-1:0] hot [48];
    int                    rows [6] = '{0, 5, 63, 128, 200, 255};

    start(open ? "random_open" : "random", open);
    threshold    = 8'd5;
    epoch_length = 16'(EPOCH);
    foreach (hot[i]) hot[i] = page_in(set_at(below(2), rows[below(6)], below(2)), 18'(below(1 << 18)));
    phase = "run";
    while (cycle < 90_000) begin
      case (below(16))
        0: threshold = 8'(2 + below(8));
        1: epoch_length = 16'(EPOCH + below(4) * 64);
        2: pause(below(120));
        3: begin
          int macro = below(2);
          repeat (8 + below(48)) miss(page_in(set_at(macro, rows[below(6)], below(2)), 18'(below(64))));
        end
        4: begin
          int row   = rows[below(6)];
          int macro = below(2);
          repeat (1 + below(6)) begin
            miss(page_in(set_at(macro, row, 0), 18'(below(4))));
            miss(page_in(set_at(macro, row, 1), 18'(below(4))));
          end
        end
        5: begin
          int page = below(48);
          repeat (1 + below(12)) miss(hot[page]);
        end
        default: begin
          repeat (1 + below(40)) begin
            case (below(3))
              0: miss(hot[below(48)]);
              1: miss(page_in(10'(below(1024)), 18'(below(1 << 18))));
              default: miss(page_in(set_at(below(2), rows[below(6)], below(2)), 18'(below(16))));
            endcase
            pause(below(3));
          end
        end
      endcase
    end
  endtask

  // Queue full for a few cycles at a time in the random run, from a
  // sequence of its own so that process order cannot move the other one
  logic [15:0] full_state = 16'hb5e1;

  always @(negedge clk) begin
    if (case_name == "random" || case_name == "random_open") begin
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

    fork
      begin
        case (name)
          "reset_init":  reset_init();
          "pair_direct": pair_direct();
          "pair_scrub":  pair_scrub();
          "slot_phase":  slot_phase();
          "pairs":       pairs();
          "pairs_turn":  pairs_turn();
          "random":      random_run(1'b0);
          "random_open": random_run(1'b1);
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
    $display("INFO case %s: %0d cycles, hold %0s", name, cycle,
             (hold_cycle < 0) ? "never" : $sformatf("from cycle %0d", hold_cycle));
    probe.check(name);
    note("END");
    $finish;
  end

endmodule
