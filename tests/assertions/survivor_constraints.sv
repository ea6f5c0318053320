// Input rules of stream control that the survivor proofs and their reasoning rely on.
module survivor_ctrl_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       sym_valid,
  input logic       sym_take,
  input logic [1:0] sym_slot
);

  logic [4:0] reset_cycles = 5'd0;
  logic       reset_seen = 1'b0;
  logic       rst_last = 1'b0;
  logic       take_last = 1'b0;
  logic [1:0] slot_last = 2'd0;

  always_ff @(posedge clk) begin
    rst_last <= rst_n;
    take_last <= rst_n && sym_take;
    slot_last <= rst_n ? sym_slot : 2'd0;
    if (!rst_n) begin
      reset_seen <= 1'b1;
      if (reset_cycles != 5'd31) reset_cycles <= reset_cycles + 5'd1;
    end else begin
      reset_cycles <= 5'd0;
    end
  end

  // reset_held: once asserted, the core reset stays low for 16 cycles
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && !rst_last) begin
      reset_held: assert (reset_cycles >= 5'd16)
        else $error("core reset released after %0d cycles", reset_cycles);
    end
  end

  // symbols_in_reset: no symbol reaches stream control during a core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbols_in_reset: assert (!sym_valid && !sym_take && sym_slot == 2'd0)
        else $error("symbol seen by stream control during reset");
    end
  end

  // slot_after_reset: the slot leaves a core reset at 0
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && !rst_last) begin
      slot_after_reset: assert (sym_slot == 2'd0)
        else $error("slot %0d in the first cycle after reset", sym_slot);
    end
  end

  // slot_order: the slot moves on by one with every take and may only clear between takes
  always_ff @(posedge clk) begin
    if (rst_n && rst_last) begin
      if (take_last) begin
        slot_order: assert (sym_slot == slot_last + 2'd1)
          else $error("slot %0d after a take in slot %0d", sym_slot, slot_last);
      end else begin
        slot_hold: assert (sym_slot == slot_last || sym_slot == 2'd0)
          else $error("slot moved from %0d to %0d without a take", slot_last, sym_slot);
      end
    end
  end

endmodule

bind tcm_ctrl survivor_ctrl_checks u_survivor_checks (
  .clk       (clk),
  .rst_n     (rst_n),
  .sym_valid (sym_valid),
  .sym_take  (sym_take),
  .sym_slot  (sym_slot)
);
