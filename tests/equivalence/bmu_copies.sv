// Original and mutated branch-metric unit, with their outputs, registers and pair select brought out.
module bmu_copies (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [5:0]   sym_i,
  input  logic [5:0]   sym_q,
  input  logic         sym_take,
  input  logic [1:0]   sym_slot,
  input  logic         step_first,
  input  logic [1:0]   delta_scale,
  output logic [275:0] out_original,
  output logic [275:0] out_mutant,
  output logic [577:0] state_original,
  output logic [577:0] state_mutant,
  output logic [4:0]   select_original,    // {pair_go, pair_b, use_b}
  output logic [4:0]   select_mutant
);

  tcm_bmu u_original (
    .clk (clk), .rst_n (rst_n), .test_en (1'b0), .sym_i (sym_i), .sym_q (sym_q), .sym_take (sym_take),
    .sym_slot (sym_slot), .step_first (step_first), .bm_valid (out_original[0]), .bm_first (out_original[1]),
    .bm (out_original[145:2]), .sub_entry (out_original[273:146]), .delta_scale (delta_scale),
    .bm_scale (out_original[275:274])
  );

  mut_tcm_bmu u_mutant (
    .clk (clk), .rst_n (rst_n), .test_en (1'b0), .sym_i (sym_i), .sym_q (sym_q), .sym_take (sym_take),
    .sym_slot (sym_slot), .step_first (step_first), .bm_valid (out_mutant[0]), .bm_first (out_mutant[1]),
    .bm (out_mutant[145:2]), .sub_entry (out_mutant[273:146]), .delta_scale (delta_scale),
    .bm_scale (out_mutant[275:274])
  );

  assign state_original = {
    u_original.g_symbol[3].metric, u_original.g_symbol[2].metric, u_original.g_symbol[1].metric,
    u_original.g_symbol[0].metric, u_original.pair_go, u_original.pair_b, u_original.step_go, u_original.first_go,
    u_original.g_table[1].b_word, u_original.g_table[1].a_word, u_original.g_table[0].b_word,
    u_original.g_table[0].a_word, u_original.low_metric, u_original.low_entry
  };

  assign state_mutant = {
    u_mutant.g_symbol[3].metric, u_mutant.g_symbol[2].metric, u_mutant.g_symbol[1].metric,
    u_mutant.g_symbol[0].metric, u_mutant.pair_go, u_mutant.pair_b, u_mutant.step_go, u_mutant.first_go,
    u_mutant.g_table[1].b_word, u_mutant.g_table[1].a_word, u_mutant.g_table[0].b_word,
    u_mutant.g_table[0].a_word, u_mutant.low_metric, u_mutant.low_entry
  };

  assign select_original = {u_original.pair_go, u_original.pair_b, u_original.use_b};
  assign select_mutant = {u_mutant.pair_go, u_mutant.pair_b, u_mutant.use_b};

endmodule
