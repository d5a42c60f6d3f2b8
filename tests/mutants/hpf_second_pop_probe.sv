// ============================================================================
// hpf_second_pop_probe.sv -- host events popped two in one mclk cycle
// ============================================================================

`timescale 1ns/1ps

// Counts the mclk cycles in which the ordering unit pops a host event, and
// those in which it pops a second one beside it, the position that mutants 5
// and 25 of the sign-off draw break. Bound into the ordering unit; prints its
// counts when the run ends.
module hpf_second_pop_probe (
  input logic clk,
  input logic mrst_n,
  input logic pop_first,
  input logic pop_second
);

  longint pops;
  longint second_pops;

  initial begin
    pops        = 0;
    second_pops = 0;
  end

  always @(posedge clk) begin
    if (mrst_n === 1'b1 && pop_first === 1'b1) begin
      pops++;
      if (pop_second === 1'b1) begin
        second_pops++;
      end
    end
  end

  final begin
    $display("SECOND POP PROBE: %0d pops, %0d with a second event", pops, second_pops);
  end

endmodule

bind hpf_ordering hpf_second_pop_probe u_second_pop_probe (
  .clk        (clk_gated),
  .mrst_n     (mrst_n),
  .pop_first  (pop_first),
  .pop_second (pop_second)
);
