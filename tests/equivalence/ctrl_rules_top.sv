// Stream control with the input rules of the survivor proofs asserted on its outputs.
module ctrl_rules_top (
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

  // CHECKED COPY
  // The copy is the mutated one, so that the self-test's change is the one checked. The rules
  // are connected as the bench binds them.
  logic       sym_take;
  logic [1:0] sym_slot;

  mut_tcm_ctrl u_ctrl (
    .clk (clk), .rst_n (rst_n), .test_en (1'b0), .enable (enable), .sym_valid (sym_valid), .sym_take (sym_take),
    .sym_slot (sym_slot), .step_first (), .step_written (step_written), .written_position (written_position),
    .written_best (written_best), .pass_valid (), .pass_position (), .pass_best (), .pass_last (), .pass_nodes (),
    .pass_slot (), .pass_take (pass_take), .slot_wait (slot_wait), .stream_drained (stream_drained), .running (),
    .draining (), .step_count_inc (), .symbol_drop_inc ()
  );

  survivor_ctrl_checks u_rules (
    .clk (clk), .rst_n (rst_n), .sym_valid (sym_valid), .sym_take (sym_take), .sym_slot (sym_slot)
  );

endmodule
