// ============================================================================
// hpf_access_counts.sv -- macro clock cycles by access type
// ============================================================================

`timescale 1ns/1ps

module hpf_access_counts;

  // The testbench, unchanged. The plusargs select its run (+test=workload).
  samoa_hpf_tb bench ();

  localparam int BANKS  = 4;
  localparam int SLICES = 8;

  typedef enum int {
    IDLE,
    LOOKUP_READ,
    LOOKUP_WRITE_BACK,
    SCRUB_READ,
    SCRUB_WRITE_BACK,
    NEXT_PAGE_WRITE_BACK,
    RESET_CLEAR,
    KINDS
  } kind_t;

  // The kind loaded into each bank at an edge of the unit's gated clock is
  // performed at the next edge on which the bank's own gate opens.
  kind_t  hotness_kind [BANKS] = '{default: IDLE};
  kind_t  successor_kind [BANKS] = '{default: IDLE};
  longint hotness_cycles [BANKS][KINDS];
  longint successor_cycles [BANKS][KINDS];
  longint write_cycles [SLICES];
  longint read_cycles [SLICES];
  int     unexpected;

  // --------------------------------------------------------------------------
  // Hotness banks
  // --------------------------------------------------------------------------

  always @(posedge bench.dut.u_hotness.gated_clk) begin
    for (int k = 0; k < BANKS; k++) begin
      if (!bench.dut.u_hotness.rst_n)
        hotness_kind[k] <= IDLE;
      else if (bench.dut.u_hotness.init_active)
        hotness_kind[k] <= RESET_CLEAR;
      else if (bench.dut.u_hotness.read_slot)
        hotness_kind[k] <= bench.dut.u_hotness.issue_lookup[k] ? LOOKUP_READ :
                           bench.dut.u_hotness.issue_scrub[k]  ? SCRUB_READ : IDLE;
      else if (bench.dut.u_hotness.write_valid[k])
        hotness_kind[k] <= bench.dut.u_hotness.write_scrub[k] ? SCRUB_WRITE_BACK : LOOKUP_WRITE_BACK;
      else
        hotness_kind[k] <= IDLE;
    end
  end

  for (genvar k = 0; k < BANKS; k++) begin : gen_hotness
    always @(posedge bench.dut.u_hotness.gen_bank[k].u_ram.ram_clk) begin
      if (bench.dut.u_hotness.gen_bank[k].u_ram.ram_clk === 1'b1) begin
        hotness_cycles[k][hotness_kind[k]]++;
        if (hotness_kind[k] == IDLE) unexpected++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Successor banks
  // --------------------------------------------------------------------------

  always @(posedge bench.dut.u_successor.gated_clk) begin
    for (int k = 0; k < BANKS; k++) begin
      if (!bench.dut.u_successor.rst_n)
        successor_kind[k] <= IDLE;
      else if (bench.dut.u_successor.init_active)
        successor_kind[k] <= RESET_CLEAR;
      else if (bench.dut.u_successor.lookup_fire && bench.dut.u_successor.lookup_set[1:0] == k)
        successor_kind[k] <= LOOKUP_READ;
      else if (bench.dut.u_successor.update_write && bench.dut.u_successor.held_set[1:0] == k)
        successor_kind[k] <= NEXT_PAGE_WRITE_BACK;
      else
        successor_kind[k] <= IDLE;
    end
  end

  for (genvar k = 0; k < BANKS; k++) begin : gen_successor
    always @(posedge bench.dut.u_successor.gen_bank[k].u_ram.ram_clk) begin
      if (bench.dut.u_successor.gen_bank[k].u_ram.ram_clk === 1'b1) begin
        successor_cycles[k][successor_kind[k]]++;
        if (successor_kind[k] == IDLE) unexpected++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Staging slices
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < SLICES; k++) begin : gen_staging
    always @(posedge bench.dut.u_staging.gen_slice[k].u_ram.write_clk)
      if (bench.dut.u_staging.gen_slice[k].u_ram.write_clk === 1'b1) write_cycles[k]++;

    always @(posedge bench.dut.u_staging.gen_slice[k].u_ram.read_clk)
      if (bench.dut.u_staging.gen_slice[k].u_ram.read_clk === 1'b1) read_cycles[k]++;
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  function automatic longint total(longint cycles [BANKS][KINDS], kind_t kind);
    longint sum = 0;
    for (int k = 0; k < BANKS; k++) sum += cycles[k][kind];
    return sum;
  endfunction

  final begin
    longint writes;
    longint reads;

    writes = 0;
    reads  = 0;
    for (int k = 0; k < SLICES; k++) begin
      writes += write_cycles[k];
      reads  += read_cycles[k];
    end

    $display("RUN length_ns %0.3f", $realtime);
    $display("RUN mclk_ns %0.3f", bench.mclk_ns);
    $display("ACCESS fakeram_256x128 lookup_read %0d", total(hotness_cycles, LOOKUP_READ));
    $display("ACCESS fakeram_256x128 lookup_write_back %0d", total(hotness_cycles, LOOKUP_WRITE_BACK));
    $display("ACCESS fakeram_256x128 scrub_read %0d", total(hotness_cycles, SCRUB_READ));
    $display("ACCESS fakeram_256x128 scrub_write_back %0d", total(hotness_cycles, SCRUB_WRITE_BACK));
    $display("ACCESS fakeram_256x128 reset_clear %0d", total(hotness_cycles, RESET_CLEAR));
    $display("ACCESS fakeram_256x64 lookup_read %0d", total(successor_cycles, LOOKUP_READ));
    $display("ACCESS fakeram_256x64 next_page_write_back %0d", total(successor_cycles, NEXT_PAGE_WRITE_BACK));
    $display("ACCESS fakeram_256x64 reset_clear %0d", total(successor_cycles, RESET_CLEAR));
    $display("ACCESS fakeregfile_128x64 write %0d", writes);
    $display("ACCESS fakeregfile_128x64 read %0d", reads);

    // A bank gate that opens with no access loaded means that the shadow of
    // the unit's sequencing above has missed a case, so the run is marked
    // incomplete.
    if (unexpected != 0)
      $display("ERROR: %0d macro cycles with no access loaded", unexpected);
    else
      $display("ACCESS COUNTS COMPLETE");
  end

endmodule
