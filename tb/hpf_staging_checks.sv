// ============================================================================
// hpf_staging_checks.sv -- staging ring write clock checks
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Write root gate
// ----------------------------------------------------------------------------

module hpf_write_gate_check #(
  parameter int POINTER_WIDTH = 8
) (
  input logic                     fclk,
  input logic                     frst_n,
  input logic                     write_root_enable,
  input logic                     ring_write,
  input logic                     write_active_last,
  input logic [POINTER_WIDTH-1:0] write_pointer,
  input logic [POINTER_WIDTH-1:0] write_gray
);

  logic   open_at_rise;
  longint closed_edges;
  longint ring_writes;

  // The enable is read before the edge updates anything, as the gate's latch
  // holds it
  always @(posedge fclk) begin
    open_at_rise = write_root_enable;
    if (write_root_enable === 1'b0) begin
      closed_edges++;
      closed_no_write : assert (ring_write === 1'b0)
        else $error("%m: ring_write high at the fclk edge at %0.3f ns with the write root gate closed", $realtime);
      closed_cleared : assert (write_active_last === 1'b1 || (write_pointer === '0 && write_gray === '0))
        else $error("%m: write pointer %0d with the link down at the fclk edge at %0.3f ns with the write root gate closed",
                    write_pointer, $realtime);
    end
  end

  always @(negedge fclk) begin
    if (ring_write === 1'b1) begin
      ring_writes++;
      write_after_open : assert (open_at_rise === 1'b1)
        else $error("%m: ring written at %0.3f ns with the write root gate closed at the rising edge before", $realtime);
    end
  end

  final begin
    $display("%m: %0d fclk edges with the write root gate closed, %0d ring writes", closed_edges, ring_writes);
  end

endmodule

// ----------------------------------------------------------------------------
// Ring entry read after its write
// ----------------------------------------------------------------------------

module hpf_ring_read_check (
  input logic        wr_clk,
  input logic        write_clk,
  input logic        read_clk,
  input logic        wr_en,
  input logic [6:0]  wr_addr,
  input logic [63:0] wr_data,
  input logic        rd_en,
  input logic [6:0]  rd_addr
);

  logic        pending;
  logic [6:0]  pending_address;
  logic [63:0] pending_data;
  realtime     written_at;
  realtime     landed_at [128];
  realtime     closest = 1.0e9;
  longint      reads;

  initial begin
    pending = 1'b0;
    foreach (landed_at[i]) landed_at[i] = -1.0;
  end

  // Macro write on the falling edge of the write side clock
  always @(posedge write_clk) begin
    if (wr_en === 1'b1) begin
      pending         = 1'b1;
      pending_address = wr_addr;
      pending_data    = wr_data;
      written_at      = $realtime;
    end
  end

  // The next rising edge must come with the same write still presented
  always @(posedge wr_clk) begin
    if (pending) begin
      same_write : assert (wr_en === 1'b1 && wr_addr === pending_address && wr_data === pending_data)
        else $error("%m: write of entry %0d at %0.3f ns not presented again at the next write clock edge",
                    pending_address, written_at);
      landed_at[pending_address] = $realtime;
      pending = 1'b0;
    end
  end

  // A read at the same instant as the rising edge counts as inside the window
  always @(posedge read_clk) begin
    if (rd_en === 1'b1 && !$isunknown(rd_addr)) begin
      reads++;
      read_after_landing : assert (!(rd_addr == pending_address && (pending || landed_at[rd_addr] == $realtime)))
        else $error("%m: read of entry %0d at %0.3f ns inside the half cycle after its write at %0.3f ns",
                    rd_addr, $realtime, written_at);
      if (landed_at[rd_addr] >= 0.0 && $realtime - landed_at[rd_addr] < closest) begin
        closest = $realtime - landed_at[rd_addr];
      end
    end
  end

  final begin
    if (reads > 0) begin
      $display("%m: %0d reads, closest %0.3f ns after the write clock edge that follows the write", reads, closest);
    end else begin
      $display("%m: no reads");
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Binds
// ----------------------------------------------------------------------------

bind hpf_staging hpf_write_gate_check #(
  .POINTER_WIDTH (POINTER_WIDTH)
) u_write_gate_check (
  .fclk              (fclk),
  .frst_n            (frst_n),
  .write_root_enable (write_root_enable),
  .ring_write        (ring_write),
  .write_active_last (write_active_last),
  .write_pointer     (write_pointer),
  .write_gray        (write_gray)
);

bind hpf_stage_ram hpf_ring_read_check u_ring_read_check (
  .wr_clk    (wr_clk),
  .write_clk (write_clk),
  .read_clk  (read_clk),
  .wr_en     (wr_en),
  .wr_addr   (wr_addr),
  .wr_data   (wr_data),
  .rd_en     (rd_en),
  .rd_addr   (rd_addr)
);
