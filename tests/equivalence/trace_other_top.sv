// Trace unit of the banked build with the slot 2 condition of the followed_other survivor asserted.
module trace_other_top (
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
  logic [9:0]  other_signals;               // {read2, other2, slot 2 cut, moved, group, data_groups}
  logic [14:0] start_lemmas;
  logic [25:0] slot_lemmas;

  trace_copies u_copies (
    .clk (clk), .rst_n (rst_n), .pass_valid (pass_valid), .pass_position (pass_position), .pass_best (pass_best),
    .pass_last (pass_last), .pass_nodes (pass_nodes), .pass_slot (pass_slot), .slot_busy (slot_busy),
    .dmem_rd_data (dmem_rd_data), .smem_rd_data (smem_rd_data), .read_original (), .read_mutant (),
    .rest_original (), .rest_mutant (), .state_differs (), .start_node_differs (), .start_original (),
    .start_mutant (), .other_original (), .other_mutant (other_signals), .start_lemmas (start_lemmas),
    .slot_lemmas (slot_lemmas)
  );

  // LEMMAS
  // The start-node lemmas are proven by trace_start.sby and assumed here.
  always @* if (rst_n) begin
    assume (&start_lemmas);
    assert (&slot_lemmas);
  end

  // SLOT 2 IN THE SECOND DATA CYCLE
  // The group of slot 2 is not read there unless its path is cut or has already moved.
  logic [3:0] data_groups;
  logic [1:0] group;

  assign data_groups = other_signals[3:0];
  assign group = other_signals[5:4];

  always @* if (rst_n && other_signals[9] && other_signals[8] && !other_signals[7] && !other_signals[6])
    assert (!data_groups[group]);

endmodule
