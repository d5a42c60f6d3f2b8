// ============================================================================
// hpf_hotness_probe_wide.sv -- shared-row events inside W's hotness unit
// ============================================================================

module hpf_hotness_probe;

  localparam int IDLE   = 0;
  localparam int LOOKUP = 1;
  localparam int SCRUB  = 2;
  localparam int SKIP   = 3;

  typedef struct {
    int kind;
    int row;
    int half;
  } access_t;

  // Accesses of each macro in its last two read slots
  access_t last [2][2];

  // Events by macro and by the half of the first lookup
  int lookup_pairs    [2][2];
  int scrub_between   [2][2];
  int skip_between    [2][2];
  int after_scrub     [2][2];
  int scrub_after     [2];
  int bypass_taken    [2];
  bit hold_seen;

  // Lookups since the last reset, and their count at each edge of the hold
  longint lookups;
  bit     hold_now;
  longint hold_rise [$];
  longint hold_fall [$];

  // Zeroed rows of each macro since the last reset
  bit initializing;
  bit zeroed [2][256];
  int resets_checked;

  always @(posedge hpf_hotness_wide_tb.dut.gated_clk) begin
    if (!hpf_hotness_wide_tb.dut.rst_n) begin
      lookups  = 0;
      hold_now = 1'b0;
      hold_rise.delete();
      hold_fall.delete();
      initializing = 1'b1;
      for (int m = 0; m < 2; m++) begin
        for (int r = 0; r < 256; r++) zeroed[m][r] = 1'b0;
        last[m][0] = '{IDLE, 0, 0};
        last[m][1] = '{IDLE, 0, 0};
      end
    end else if (hpf_hotness_wide_tb.dut.read_slot && !hpf_hotness_wide_tb.dut.init_active) begin
      if (hpf_hotness_wide_tb.dut.lookup_fire) lookups++;
      if (initializing) check_init();
      for (int m = 0; m < 2; m++) slot_event(m);
    end

    // Writes of the initialization
    for (int m = 0; m < 2; m++) begin
      if (initializing && hpf_hotness_wide_tb.dut.ram_access[m] && hpf_hotness_wide_tb.dut.ram_write[m] &&
          hpf_hotness_wide_tb.dut.ram_wdata[m] == '0) begin
        zeroed[m][hpf_hotness_wide_tb.dut.ram_addr[m]] = 1'b1;
      end
    end
  end

  always @(negedge hpf_hotness_wide_tb.clk) begin
    if (hpf_hotness_wide_tb.rst_n && hpf_hotness_wide_tb.dut.epoch_hold === 1'b1) hold_seen = 1'b1;
    if (hpf_hotness_wide_tb.rst_n && hpf_hotness_wide_tb.dut.epoch_hold !== hold_now) begin
      hold_now = hpf_hotness_wide_tb.dut.epoch_hold;
      if (hold_now) hold_rise.push_back(lookups);
      else hold_fall.push_back(lookups);
    end
  end

  function automatic void check_init();
    for (int m = 0; m < 2; m++) begin
      int rows = 0;
      for (int r = 0; r < 256; r++) rows += zeroed[m][r];
      if (rows != 256) $error("macro %0d: %0d of 256 rows zeroed by the initialization", m, rows);
    end
    initializing = 1'b0;
    resets_checked++;
  endfunction

  // One read slot of macro m, sampled at its edge
  function automatic void slot_event(int m);
    access_t now;
    access_t previous;
    access_t older;

    if (hpf_hotness_wide_tb.dut.issue_lookup[m]) begin
      now = '{LOOKUP, int'(hpf_hotness_wide_tb.dut.issue_row[m]), int'(hpf_hotness_wide_tb.dut.lookup_set[0])};
    end else if (hpf_hotness_wide_tb.dut.issue_scrub[m]) begin
      now = '{hpf_hotness_wide_tb.dut.issue_skip[m] ? SKIP : SCRUB, int'(hpf_hotness_wide_tb.dut.issue_row[m]), 0};
    end else begin
      now = '{IDLE, 0, 0};
    end
    previous = last[m][0];
    older    = last[m][1];

    if (hpf_hotness_wide_tb.dut.bypass[m] && hpf_hotness_wide_tb.dut.read_valid[m]) bypass_taken[m]++;

    if (now.kind == LOOKUP && previous.row == now.row) begin
      if (previous.kind == LOOKUP && previous.half != now.half) lookup_pairs[m][previous.half]++;
      if (previous.kind == SCRUB) after_scrub[m][now.half]++;
      if (older.kind == LOOKUP && older.row == now.row && older.half != now.half) begin
        if (previous.kind == SCRUB) scrub_between[m][older.half]++;
        if (previous.kind == SKIP) skip_between[m][older.half]++;
      end
    end
    if (now.kind == SCRUB && previous.kind == LOOKUP && previous.row == now.row) scrub_after[m]++;

    last[m][1] = previous;
    last[m][0] = now;
  endfunction

  function automatic void need(string what, int count);
    if (count == 0) $error("case %s: no %s", hpf_hotness_wide_tb.case_name, what);
  endfunction

  // The hold of pairs_turn. It engages at the lookup that ends the fourth
  // epoch, counted from the reset for the first macro and from the release
  // for the second, because the epoch moves at the release itself (its count
  // stood at EPOCH_LENGTH) and the second macro's pass begins in that epoch.
  // The first release comes with the first lookup after the turn, whose
  // read slot leaves the first macro free, and the second only after the
  // last lookup.
  function automatic void hold_counts(string name);
    longint epochs = 4 * hpf_hotness_wide_tb.EPOCH;
    longint turn = hpf_hotness_wide_tb.TURN;
    foreach (hold_rise[i]) $display("INFO hold engaged after %0d lookups", hold_rise[i]);
    foreach (hold_fall[i]) $display("INFO hold released after %0d lookups", hold_fall[i]);
    if (hold_rise.size() != 2 || hold_fall.size() != 2) begin
      $error("case %s: hold engaged %0d times and released %0d times, expected twice each", name,
             hold_rise.size(), hold_fall.size());
      return;
    end
    if (hold_rise[0] != epochs)
      $error("case %s: hold engaged after %0d lookups, expected %0d (four epochs)", name, hold_rise[0], epochs);
    if (hold_fall[0] != turn + 1)
      $error("case %s: hold released after %0d lookups, expected %0d", name, hold_fall[0], turn + 1);
    if (hold_rise[1] - hold_fall[0] != epochs)
      $error("case %s: hold engaged again %0d lookups after its release, expected %0d (four epochs)", name,
             hold_rise[1] - hold_fall[0], epochs);
    if (hold_fall[1] != lookups)
      $error("case %s: hold released again after %0d of %0d lookups", name, hold_fall[1], lookups);
  endfunction

  // The events that each case is written to reach
  function automatic void check(string name);
    for (int m = 0; m < 2; m++) begin
      $display("INFO macro %0d: lookup pairs %0d %0d, lookup-scrub-lookup %0d %0d, lookup-skip-lookup %0d %0d, ",
               m, lookup_pairs[m][0], lookup_pairs[m][1], scrub_between[m][0], scrub_between[m][1],
               skip_between[m][0], skip_between[m][1],
               "lookup after scrub %0d %0d, scrub after lookup %0d, bypasses %0d",
               after_scrub[m][0], after_scrub[m][1], scrub_after[m], bypass_taken[m]);
    end
    $display("INFO initializations checked: %0d", resets_checked);
    need("initialization seen", resets_checked);
    case (name)
      "reset_init": begin
        if (resets_checked < 2) $error("case %s: %0d initializations seen", name, resets_checked);
      end
      "pair_direct": begin
        for (int m = 0; m < 2; m++) begin
          need($sformatf("lookup pair of halves 0 then 1 in macro %0d", m), lookup_pairs[m][0]);
          need($sformatf("lookup pair of halves 1 then 0 in macro %0d", m), lookup_pairs[m][1]);
        end
      end
      "pair_scrub": begin
        for (int m = 0; m < 2; m++) begin
          for (int h = 0; h < 2; h++) begin
            need($sformatf("refreshing scrub between halves from %0d in macro %0d", h, m), scrub_between[m][h]);
            need($sformatf("skipped scrub between halves from %0d in macro %0d", h, m), skip_between[m][h]);
            need($sformatf("lookup of half %0d after a refreshing scrub in macro %0d", h, m), after_scrub[m][h]);
          end
          need($sformatf("lookup pair of halves 0 then 1 in macro %0d", m), lookup_pairs[m][0]);
          need($sformatf("lookup pair of halves 1 then 0 in macro %0d", m), lookup_pairs[m][1]);
          need($sformatf("refreshing scrub after a lookup in macro %0d", m), scrub_after[m]);
        end
      end
      "pairs": begin
        need("epoch hold", int'(hold_seen));
        need("lookup pair of halves 0 then 1", lookup_pairs[0][0]);
        need("lookup pair of halves 1 then 0", lookup_pairs[0][1]);
      end
      "pairs_turn": begin
        hold_counts(name);
      end
      "random", "random_open": begin
        need("lookup pair", lookup_pairs[0][0] + lookup_pairs[0][1] + lookup_pairs[1][0] + lookup_pairs[1][1]);
        need("lookup after a refreshing scrub", after_scrub[0][0] + after_scrub[0][1] + after_scrub[1][0] + after_scrub[1][1]);
      end
      default: ;
    endcase
  endfunction

endmodule
