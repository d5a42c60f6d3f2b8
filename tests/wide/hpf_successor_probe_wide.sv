// ============================================================================
// hpf_successor_probe_wide.sv -- shared-row events inside W's successor unit
// ============================================================================

module hpf_successor_probe;

  // Reads of a row whose write-back of another set or of the same set is
  // pending, taken from the write data register
  int forwarded_row;
  int forwarded_set;

  // Runs of consecutive lookups in one row, by the number of its sets that
  // they reach, and those with a repeated page inside
  int runs [5];
  int runs_repeated;
  bit [3:0] run_quarters;
  bit       run_repeat;

  // Zeroed rows since the last reset
  bit initializing;
  bit zeroed [256];
  int resets_checked;

  always @(posedge hpf_successor_wide_tb.dut.gated_clk) begin
    if (!hpf_successor_wide_tb.dut.rst_n) begin
      initializing = 1'b1;
      for (int r = 0; r < 256; r++) zeroed[r] = 1'b0;
      close_run();
    end else begin
      if (initializing && !hpf_successor_wide_tb.dut.init_active && hpf_successor_wide_tb.dut.lookup_fire) check_init();
      if (hpf_successor_wide_tb.dut.current_valid) read_event();
    end

    // Writes of the initialization
    if (initializing && hpf_successor_wide_tb.dut.ram_enable && hpf_successor_wide_tb.dut.ram_write &&
        hpf_successor_wide_tb.dut.ram_wdata == '0) begin
      zeroed[hpf_successor_wide_tb.dut.ram_addr] = 1'b1;
    end
  end

  function automatic void check_init();
    int rows = 0;
    for (int r = 0; r < 256; r++) rows += zeroed[r];
    if (rows != 256) $error("%0d of 256 rows zeroed by the initialization", rows);
    initializing = 1'b0;
    resets_checked++;
  endfunction

  function automatic void close_run();
    int sets = $countones(run_quarters);
    runs[sets]++;
    if (run_repeat && sets >= 2) runs_repeated++;
    run_quarters = '0;
    run_repeat   = 1'b0;
  endfunction

  // The edge that loads the bypass of the current lookup's read, with the
  // previous page still held
  function automatic void read_event();
    logic [9:0] current;
    logic [9:0] held;
    bit         same_row;

    current  = hpf_successor_wide_tb.dut.current_set;
    held     = hpf_successor_wide_tb.dut.held_set;
    same_row = hpf_successor_wide_tb.dut.held_valid && held[9:2] == current[9:2];
    if (hpf_successor_wide_tb.dut.update_write && same_row) begin
      if (held == current) forwarded_set++;
      else forwarded_row++;
    end
    if (!same_row) close_run();
    run_quarters[current[1:0]] = 1'b1;
    if (same_row && hpf_successor_wide_tb.dut.current_page == hpf_successor_wide_tb.dut.held_page) run_repeat = 1'b1;
  endfunction

  function automatic void need(string what, int count);
    if (count == 0) $error("case %s: no %s", hpf_successor_wide_tb.case_name, what);
  endfunction

  // The events that each case is written to reach
  function automatic void check(string name);
    close_run();
    $display("INFO rows read with another set's write-back pending %0d, with the same set's %0d",
             forwarded_row, forwarded_set);
    $display("INFO runs of lookups in one row by sets reached: two %0d, three %0d, four %0d, with a repeat %0d",
             runs[2], runs[3], runs[4], runs_repeated);
    $display("INFO initializations checked: %0d", resets_checked);
    need("initialization seen", resets_checked);
    case (name)
      "reset_init": begin
        if (resets_checked < 2) $error("case %s: %0d initializations seen", name, resets_checked);
      end
      "row_sets": begin
        need("read forwarded from another set of the row", forwarded_row);
        need("run over two sets of a row", runs[2]);
        need("run over three sets of a row", runs[3]);
        need("run over four sets of a row", runs[4]);
        need("run with a repeated page", runs_repeated);
      end
      "random": begin
        need("read forwarded from another set of the row", forwarded_row);
        need("run over four sets of a row", runs[4]);
      end
      default: ;
    endcase
  endfunction

endmodule
