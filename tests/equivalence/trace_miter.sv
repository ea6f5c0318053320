// Original and mutated trace unit of the banked build side by side, with outputs and registers asserted equal.
module trace_miter (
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

  // COPIES
  logic [30:0] read_original;
  logic [30:0] read_mutant;
  logic [80:0] rest_original;
  logic [80:0] rest_mutant;
  logic        state_differs;
  logic        start_node_differs;
  logic [2:0]  start_original;
  logic [2:0]  start_mutant;
  logic [9:0]  other_original;

  trace_copies u_copies (
    .clk (clk), .rst_n (rst_n), .pass_valid (pass_valid), .pass_position (pass_position), .pass_best (pass_best),
    .pass_last (pass_last), .pass_nodes (pass_nodes), .pass_slot (pass_slot), .slot_busy (slot_busy),
    .dmem_rd_data (dmem_rd_data), .smem_rd_data (smem_rd_data), .read_original (read_original),
    .read_mutant (read_mutant), .rest_original (rest_original), .rest_mutant (rest_mutant),
    .state_differs (state_differs), .start_node_differs (start_node_differs), .start_original (start_original),
    .start_mutant (start_mutant), .other_original (other_original), .other_mutant (), .start_lemmas (),
    .slot_lemmas ()
  );

  // MEMORY READS
  // Both copies take one shared read word from each memory, which is sound only while they
  // make the same reads. A memory ignores its read address while its read is off.
  always @* begin
    assert (read_original[1:0] == read_mutant[1:0]);
    assert (read_original[20] == read_mutant[20]);
    if (read_original[0]) assert (read_original[10:2] == read_mutant[10:2]);
    if (read_original[1]) assert (read_original[19:11] == read_mutant[19:11]);
    if (read_original[20]) assert (read_original[30:21] == read_mutant[30:21]);
  end

  // OUTPUTS AND REGISTERS
  // The registers make the induction close. Assumed equal at the start, they give both copies
  // the same arbitrary power-up state.
  always @* begin
    if (!started) assume (!state_differs && !start_node_differs);
    assert (rest_original == rest_mutant);
    assert (!state_differs);
  end

`ifdef SLOT_TWO
  // SLOT 2 IN THE SECOND DATA CYCLE
  // The mutation changes slot 2's read there only where its path is neither cut nor moved,
  // and the original never reads that path's group there (trace_other.sby proves it).
  always @* begin
    if (rst_n && other_original[9] && other_original[8] && !other_original[7] && !other_original[6])
      assume (!other_original[other_original[5:4]]);
    assert (!start_node_differs);
  end
`else
  // START NODE
  // With its gate always open, the mutated start_node holds start from the cycle before. The
  // original's equals it in every survivor read (trace_start.sby proves it).
  logic start_last = 1'b0;

  always @(posedge clk) start_last <= start_original[0];

  always @* if (rst_n && start_original[2]) assume (start_original[1] == start_last);
`endif

endmodule
