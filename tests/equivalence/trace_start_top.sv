// Trace unit of the banked build with the start-node condition of the group gate survivor asserted.
module trace_start_top (
  input logic         clk,
  input logic         rst_n,
  input logic         pass_valid,
  input logic [7:0]   pass_position,
  input logic [5:0]   pass_best,
  input logic         pass_last,
  input logic [6:0]   pass_nodes,
  input logic [2:0]   pass_slot,
  input logic [7:0]   slot_busy,
  input logic [255:0] dmem_rd_data,
  input logic [31:0]  smem_rd_data
);

  logic [322:0] stimulus;

  assign stimulus = {rst_n, pass_valid, pass_position, pass_best, pass_last, pass_nodes, pass_slot, slot_busy,
                     dmem_rd_data, smem_rd_data};

  `include "environment.svh"

  // CHECKED COPY
  // The mutated copy carries the self-test's change, and is the unchanged RTL otherwise.
  logic [2:0]  start_signals;               // {surv_go, start_node, start}
  logic [14:0] start_lemmas;

  trace_copies u_copies (
    .clk (clk), .rst_n (rst_n), .pass_valid (pass_valid), .pass_position (pass_position), .pass_best (pass_best),
    .pass_last (pass_last), .pass_nodes (pass_nodes), .pass_slot (pass_slot), .slot_busy (slot_busy),
    .dmem_rd_data (dmem_rd_data), .smem_rd_data (smem_rd_data), .read_original (), .read_mutant (),
    .rest_original (), .rest_mutant (), .state_differs (), .start_node_differs (), .start_original (),
    .start_mutant (start_signals), .other_original (), .other_mutant (), .start_lemmas (start_lemmas),
    .slot_lemmas ()
  );

  // LEMMAS
  // A survivor read issues with start_node set only in the cycle after its pass started. The
  // other lemmas make the condition inductive.
  always @* if (rst_n) assert (&start_lemmas);

endmodule
