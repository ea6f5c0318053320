// Original and mutated branch-metric unit side by side, with their outputs and registers asserted equal.
module bmu_miter (
  input logic       clk,
  input logic       rst_n,
  input logic [5:0] sym_i,
  input logic [5:0] sym_q,
  input logic       sym_take,
  input logic [1:0] sym_slot,
  input logic       step_first,
  input logic [1:0] delta_scale
);

  logic [18:0] stimulus;

  assign stimulus = {rst_n, sym_i, sym_q, sym_take, sym_slot, step_first, delta_scale};

  `include "environment.svh"

  // COPIES
  // The registers make the induction close. Assumed equal at the start, they and the output
  // registers give both copies the same arbitrary power-up state.
  logic [275:0] out_original;
  logic [275:0] out_mutant;
  logic [577:0] state_original;
  logic [577:0] state_mutant;
  logic [4:0]   select_original;       // {pair_go, pair_b, use_b}

  bmu_copies u_copies (
    .clk (clk), .rst_n (rst_n), .sym_i (sym_i), .sym_q (sym_q), .sym_take (sym_take), .sym_slot (sym_slot),
    .step_first (step_first), .delta_scale (delta_scale), .out_original (out_original), .out_mutant (out_mutant),
    .state_original (state_original), .state_mutant (state_mutant), .select_original (select_original),
    .select_mutant ()
  );

  // PAIR SELECT
  // Under the slot rules the original's pair select equals pair_b[1] whenever a pair table
  // loads (bmu_select.sby proves it), which is what the mutated select always takes.
  always @* if (select_original[4:3] != 2'b00) assume (select_original[0] == select_original[2]);

  always @* begin
    if (!started) assume (out_original == out_mutant && state_original == state_mutant);
    assert (out_original == out_mutant);
    assert (state_original == state_mutant);
  end

endmodule
