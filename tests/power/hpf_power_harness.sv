// ============================================================================
// hpf_power_harness.sv -- activity of a load window and an idle window
// ============================================================================

`timescale 1ns/1ps

module hpf_power_harness;

  // The testbench's workload run, unchanged. It configures the block, runs a
  // steady window of misses, host events and migrations, drains, and then
  // stays idle for 1,000 mclk cycles before it reads the statistics.
  samoa_hpf_tb bench ();

  localparam real LOAD_NS     = 1000.0;
  localparam int  QUIET_MCLK  = 400;
  localparam int  IDLE_MCLK   = 800;

  string  dump_file;
  longint load_begin_ps, load_end_ps, idle_begin_ps, idle_end_ps;
  longint mclk_activity, fclk_activity;

  // The bench's own condition for a drained block
  function automatic bit drained();
    return bench.active_pages.size() == 0 && !bench.grant_outstanding &&
           bench.expected_events.size() == 0 && !bench.miss_valid &&
           bench.host_script.size() == 0 && bench.far_queue.size() == 0;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  initial begin : windows
    int quiet;

    if (!$value$plusargs("vcd=%s", dump_file)) begin
      $error("+vcd=FILE is required");
      $finish;
    end
    $dumpfile(dump_file);

    // Load: the start of the bench's steady window
    wait (bench.window_open);
    $dumpvars(1, bench.dut);
    load_begin_ps = now_ps();
    #(LOAD_NS);
    load_end_ps = now_ps();
    if (!bench.window_open)
      $error("the load window outlasted the bench's steady window");
    $dumpoff;

    // Idle: the bench's drain needs 400 drained mclk cycles in a row and is
    // followed by its 1,000-cycle quiet check, so 800 cycles after the same
    // condition fall inside that check.
    wait (!bench.window_open);
    quiet = 0;
    while (quiet < QUIET_MCLK) begin
      @(negedge bench.mclk);
      quiet = drained() ? quiet + 1 : 0;
    end
    mclk_activity = bench.activity_mclk;
    fclk_activity = bench.activity_fclk;
    $dumpon;
    idle_begin_ps = now_ps();
    repeat (IDLE_MCLK) @(negedge bench.mclk);
    idle_end_ps = now_ps();
    $dumpflush;

    if (bench.activity_mclk != mclk_activity || bench.activity_fclk != fclk_activity)
      $error("transfers in the idle window: %0d mclk, %0d fclk", bench.activity_mclk - mclk_activity,
             bench.activity_fclk - fclk_activity);
    if (bench.error_count != 0)
      $error("the testbench reported %0d errors", bench.error_count);

    $display("WINDOW load %0d %0d", load_begin_ps, load_end_ps);
    $display("WINDOW idle %0d %0d", idle_begin_ps, idle_end_ps);
    $finish;
  end

endmodule
