// Original and mutated stream control side by side, with their outputs asserted equal.
module ctrl_miter (
  input logic       clk,
  input logic       rst_n,
  input logic       enable,
  input logic       sym_valid,
  input logic       step_written,
  input logic [7:0] written_position,
  input logic [5:0] written_best,
  input logic       pass_take,
  input logic       slot_wait,
  input logic       stream_drained
);

  logic [21:0] stimulus;

  assign stimulus = {rst_n, enable, sym_valid, step_written, written_position, written_best, pass_take, slot_wait,
                     stream_drained};

  `include "environment.svh"

  // SYMBOL INPUT
  // sym_valid comes from a register that the core reset clears.
  always @* if (!rst_n) assume (!sym_valid);

  // COPIES
  logic [40:0] out_original;
  logic [40:0] out_mutant;

  tcm_ctrl u_original (
    .clk (clk), .rst_n (rst_n), .test_en (1'b0), .enable (enable), .sym_valid (sym_valid),
    .sym_take (out_original[0]), .sym_slot (out_original[2:1]), .step_first (out_original[3]),
    .step_written (step_written), .written_position (written_position), .written_best (written_best),
    .pass_valid (out_original[4]), .pass_position (out_original[12:5]), .pass_best (out_original[18:13]),
    .pass_last (out_original[19]), .pass_nodes (out_original[26:20]), .pass_slot (out_original[29:27]),
    .pass_take (pass_take), .slot_wait (slot_wait), .stream_drained (stream_drained),
    .running (out_original[30]), .draining (out_original[31]), .step_count_inc (out_original[32]),
    .symbol_drop_inc (out_original[33])
  );

  mut_tcm_ctrl u_mutant (
    .clk (clk), .rst_n (rst_n), .test_en (1'b0), .enable (enable), .sym_valid (sym_valid),
    .sym_take (out_mutant[0]), .sym_slot (out_mutant[2:1]), .step_first (out_mutant[3]),
    .step_written (step_written), .written_position (written_position), .written_best (written_best),
    .pass_valid (out_mutant[4]), .pass_position (out_mutant[12:5]), .pass_best (out_mutant[18:13]),
    .pass_last (out_mutant[19]), .pass_nodes (out_mutant[26:20]), .pass_slot (out_mutant[29:27]),
    .pass_take (pass_take), .slot_wait (slot_wait), .stream_drained (stream_drained),
    .running (out_mutant[30]), .draining (out_mutant[31]), .step_count_inc (out_mutant[32]),
    .symbol_drop_inc (out_mutant[33])
  );

  assign out_original[40:34] = '0;
  assign out_mutant[40:34] = '0;

  always @* assert (out_original == out_mutant);

endmodule
