// ============================================================================
// hpf_slot_checks.sv -- slot numbers below SLOTS at every slot array read
// ============================================================================

`timescale 1ns/1ps

module hpf_slot_number_check #(
  parameter int    SLOTS      = 16,
  parameter int    SLOT_WIDTH = 4,
  parameter string READ       = ""
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  read,
  input logic [SLOT_WIDTH-1:0] slot
);

  always @(posedge clk) begin
    if (rst_n === 1'b1 && read === 1'b1) begin
      slot_below_slots : assert (slot < SLOTS)
        else $error("%m: slot number %0d at %s, SLOTS is %0d", slot, READ, SLOTS);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Near-tier writer
// ----------------------------------------------------------------------------

bind hpf_near_writer hpf_slot_number_check #(
  .SLOTS      (SLOTS),
  .SLOT_WIDTH (SLOT_WIDTH),
  .READ       ("slot_aborting[held_slot]")
) u_held_slot_check (
  .clk   (clk),
  .rst_n (rst_n),
  .read  (held),
  .slot  (held_slot)
);

bind hpf_near_writer hpf_slot_number_check #(
  .SLOTS      (SLOTS),
  .SLOT_WIDTH (SLOT_WIDTH),
  .READ       ("slot_aborting[line_slot] and slot_page[line_slot]")
) u_line_slot_check (
  .clk   (clk),
  .rst_n (rst_n),
  .read  (load),
  .slot  (line_slot)
);

// ----------------------------------------------------------------------------
// Slot table
// ----------------------------------------------------------------------------

bind hpf_slot_table hpf_slot_number_check #(
  .SLOTS      (SLOTS),
  .SLOT_WIDTH (SLOT_WIDTH),
  .READ       ("state[encode(command_slot)]")
) u_issue_slot_check (
  .clk   (clk),
  .rst_n (rst_n),
  .read  (fire),
  .slot  (issue_slot)
);

bind hpf_slot_table hpf_slot_number_check #(
  .SLOTS      (SLOTS),
  .SLOT_WIDTH (SLOT_WIDTH),
  .READ       ("outstanding[line_done_slot]")
) u_line_done_slot_check (
  .clk   (clk),
  .rst_n (rst_n),
  .read  (line_done_valid),
  .slot  (line_done_slot)
);
