// Branch-metric unit under the slot rules, with its pair select asserted to be pair_b[1] whenever a pair table loads.
module bmu_select_top (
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

  // SLOT RULES
  // Every bench test checks these on stream control, and ctrl_rules.sby proves them.
  survivor_ctrl_checks u_rules (
    .clk (clk), .rst_n (rst_n), .sym_valid (1'b0), .sym_take (sym_take), .sym_slot (sym_slot)
  );

  // CHECKED COPY
  // The mutated copy carries the self-test's change, and is the unchanged RTL otherwise.
  logic [4:0] select;                       // {pair_go, pair_b, use_b}

  bmu_copies u_copies (
    .clk (clk), .rst_n (rst_n), .sym_i (sym_i), .sym_q (sym_q), .sym_take (sym_take), .sym_slot (sym_slot),
    .step_first (step_first), .delta_scale (delta_scale), .out_original (), .out_mutant (), .state_original (), .state_mutant (),
    .select_original (), .select_mutant (select)
  );

  always @* if (rst_n && select[4:3] != 2'b00) assert (select[0] == select[2]);

endmodule
