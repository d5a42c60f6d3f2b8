// ============================================================================
// hpf_successor_wide_tb.sv -- successor unit trace for derivative W
// ============================================================================

`timescale 1ns/1ps

module hpf_successor_wide_tb;

  import hpf_pkg::*;

  localparam int OFFER_LATENCY = 4;
  localparam int CLEAR_CYCLES  = 300;
  localparam int WATCHDOG      = 400_000;

  // ==========================================================================
  // Unit
  // ==========================================================================

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  test_mode = 1'b0;
  logic [3:0]            succ_threshold = 4'd2;
  logic                  lookup_valid = 1'b0;
  logic                  lookup_ready = 1'b0;
  logic [PAGE_WIDTH-1:0] lookup_page = '0;
  logic                  hot_offer_valid = 1'b0;
  logic [PAGE_WIDTH-1:0] hot_offer_page = '0;
  logic                  offer_valid;
  logic [PAGE_WIDTH-1:0] offer_page;
  logic                  queue_full = 1'b0;
  logic                  refused;

  hpf_successor dut (.*);

  // Internal events of the design under test, which differ between designs
  hpf_successor_probe probe ();

  always #0.5555 clk = ~clk;

  // ==========================================================================
  // Trace
  // ==========================================================================

  // TRACE lines are compared between designs, INFO lines are not. The unit
  // has no epoch, so there is no HOLD line.
  string       case_name = "none";
  string       phase = "reset";
  longint      cycle;
  logic [29:0] outputs;
  logic [29:0] last_outputs = 'x;

  assign outputs = {offer_valid, offer_page, refused};

  always @(posedge clk) cycle++;

  always @(negedge clk) begin
    if (outputs !== last_outputs) begin
      $display("TRACE %s %s %0d offer=%b page=%h refused=%b",
               case_name, phase, cycle, offer_valid, offer_page, refused);
    end
    last_outputs = outputs;
  end

  function automatic void note(string text);
    $display("TRACE %s %s %0d %s", case_name, phase, cycle, text);
  endfunction

  // ==========================================================================
  // Hotness side
  // ==========================================================================

  // The hotness unit's part, as the successor sees it: lookup_ready low for
  // the clearing after reset, then high every other cycle, and a hot offer
  // OFFER_LATENCY cycles after the handshake of each lookup marked hot.
  int                       ready_wait;
  logic [OFFER_LATENCY-1:0] fired;
  logic [OFFER_LATENCY-1:0] marked;
  logic [PAGE_WIDTH-1:0]    fired_page [OFFER_LATENCY];
  bit                       hot_next;

  always @(posedge clk) begin
    fired  = {fired[OFFER_LATENCY-2:0], lookup_valid & lookup_ready};
    marked = {marked[OFFER_LATENCY-2:0], hot_next};
    for (int i = OFFER_LATENCY - 1; i > 0; i--) fired_page[i] = fired_page[i - 1];
    fired_page[0] = lookup_page;
  end

  // lookup_ready is a flop, as in the hotness unit, so that the stimulus
  // sees it settled at the falling edge.
  always @(posedge clk) begin
    if (!rst_n) begin
      ready_wait   <= CLEAR_CYCLES;
      lookup_ready <= 1'b0;
    end else if (ready_wait > 0) begin
      ready_wait <= ready_wait - 1;
    end else begin
      lookup_ready <= !lookup_ready;
    end
  end

  always @(negedge clk) begin
    hot_offer_valid = rst_n && fired[OFFER_LATENCY-1] && marked[OFFER_LATENCY-1];
    hot_offer_page  = fired_page[OFFER_LATENCY-1];
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Xorshift, so that both designs see the same sequence
  logic [63:0] random_state = 64'hD1B5_4A32_D192_ED03;

  function automatic int below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (limit <= 1) ? 0 : int'(random_state[62:32] % limit);
  endfunction

  // The page of the given tag whose set is the one given. In W set s is in
  // row s[9:2], quarter s[1:0].
  function automatic logic [PAGE_WIDTH-1:0] page_in(logic [9:0] set, logic [17:0] tag);
    return {tag, set ^ tag[9:0] ^ {tag[17:10], 2'b00}};
  endfunction

  task automatic settle();
    @(negedge clk);
  endtask

  task automatic pause(int cycles);
    repeat (cycles) settle();
  endtask

  // One miss at the next ready cycle, with or without a hot offer
  task automatic miss(logic [PAGE_WIDTH-1:0] page, bit hot = 1'b1);
    lookup_valid = 1'b1;
    lookup_page  = page;
    hot_next     = hot;
    while (!lookup_ready) settle();
    settle();
    lookup_valid = 1'b0;
    hot_next     = 1'b0;
  endtask

  task automatic start(string name);
    case_name    = name;
    phase        = "reset";
    lookup_valid = 1'b0;
    queue_full   = 1'b0;
    rst_n        = 1'b0;
    pause(4);
    rst_n = 1'b1;
    while (!lookup_ready) settle();
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // A chain through every set, learned until its successors are offered,
  // a reset in the middle of the chain, then the chain twice again: the
  // first pass after the reset must find every entry empty, so nothing is
  // offered before the third pass.
  task automatic reset_init();
    logic [17:0] tag = 18'h1c3a7;

    start("reset_init");
    succ_threshold = 4'd2;
    for (int round = 0; round < 3; round++) begin
      phase = $sformatf("learn_%0d", round);
      for (int set = 0; set < 1024; set++) miss(page_in(10'(set), tag));
    end

    phase = "reset";
    for (int set = 0; set < 300; set++) miss(page_in(10'(set), tag));
    lookup_valid = 1'b1;
    lookup_page  = page_in(10'd300, tag);
    while (!lookup_ready) settle();
    settle();
    lookup_valid = 1'b0;
    rst_n = 1'b0;
    pause(3);
    rst_n = 1'b1;
    while (!lookup_ready) settle();

    for (int round = 0; round < 3; round++) begin
      phase = $sformatf("check_%0d", round);
      for (int set = 0; set < 1024; set++) miss(page_in(10'(set), tag));
    end
  endtask

  // Two to four sets of one row of W in consecutive lookups, in rising and
  // falling order, with a page of another row after each chain and a
  // repeated page inside some of them. Each chain is learned until its
  // successors are offered, so that an entry written back stale resets a
  // confidence and moves an offer. One chain is spaced out, since the
  // write-back waits for the next miss however late it comes.
  task automatic chain(string name, int row, int quarters [$], int spacing, logic [17:0] tag);
    logic [PAGE_WIDTH-1:0] outside;

    outside = page_in({8'(row ^ 8'h80), 2'(row)}, tag + 18'h100);
    phase = $sformatf("%s_%0d", name, row);
    repeat (5) begin
      foreach (quarters[i]) begin
        miss(page_in({8'(row), 2'(quarters[i])}, tag + 18'(quarters[i])));
        pause(spacing);
      end
      miss(outside);
      pause(spacing);
    end
  endtask

  task automatic row_sets();
    int rows [5] = '{0, 1, 2, 100, 255};

    start("row_sets");
    succ_threshold = 4'd2;
    foreach (rows[r]) begin
      logic [17:0] tag = 18'(rows[r] * 512);
      chain("two",          rows[r], '{0, 1},          0, tag);
      chain("two_down",     rows[r], '{3, 2},          0, tag + 18'h10);
      chain("three",        rows[r], '{0, 1, 2},       0, tag + 18'h20);
      chain("four",         rows[r], '{0, 1, 2, 3},    0, tag + 18'h30);
      chain("four_down",    rows[r], '{3, 2, 1, 0},    0, tag + 18'h40);
      chain("repeat_two",   rows[r], '{1, 1, 2},       0, tag + 18'h50);
      chain("repeat_three", rows[r], '{0, 2, 2, 3},    0, tag + 18'h60);
      chain("repeat_four",  rows[r], '{2, 0, 3, 3, 1}, 0, tag + 18'h70);
      chain("alternate",    rows[r], '{0, 3, 0, 3},    0, tag + 18'h80);
      chain("spaced_four",  rows[r], '{1, 3, 0, 2},    3, tag + 18'h90);
    end

    // Refused offers, then the same chains offered
    phase = "refused";
    queue_full = 1'b1;
    chain("full", 7, '{0, 1, 2, 3}, 0, 18'h3e000);
    queue_full = 1'b0;
    chain("free", 7, '{0, 1, 2, 3}, 0, 18'h3e000);
  endtask

  // Chains over a few rows with repeats, skips and spacing, hot offers on
  // some lookups only, and threshold changes
  task automatic random_run();
    logic [PAGE_WIDTH-1:0] pool [64];
    int                    rows [8] = '{0, 3, 64, 65, 128, 190, 254, 255};

    start("random");
    succ_threshold = 4'd2;
    foreach (pool[i]) pool[i] = page_in({8'(rows[below(8)]), 2'(below(4))}, 18'(below(8)));
    phase = "run";
    while (cycle < 80_000) begin
      case (below(12))
        0: succ_threshold = 4'(below(5));
        1: pause(below(20));
        2: begin
          int first = below(60);
          repeat (2 + below(6)) for (int i = 0; i < 4; i++) miss(pool[first + i], below(4) != 0);
        end
        3: miss(pool[below(64)], 1'b1);
        4: begin
          int page = below(64);
          repeat (1 + below(3)) miss(pool[page], below(2) != 0);
        end
        default: begin
          int row = rows[below(8)];
          repeat (1 + below(8)) begin
            miss(page_in({8'(row), 2'(below(4))}, 18'(below(4))), below(3) != 0);
            if (below(4) == 0) pause(below(5));
          end
        end
      endcase
    end
  endtask

  // Queue full now and then in the random run, from a sequence of its own
  logic [15:0] full_state = 16'h7a31;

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

    fork
      begin
        case (name)
          "reset_init": reset_init();
          "row_sets":   row_sets();
          "random":     random_run();
          default:      $fatal(1, "unknown case %s", name);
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
    $display("INFO case %s: %0d cycles", name, cycle);
    probe.check(name);
    note("END");
    $finish;
  end

endmodule
