// Original and mutated trace unit of the banked build, with their outputs, register agreement and lemmas brought out.
module trace_copies (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pass_valid,
  input  logic [7:0]   pass_position,
  input  logic [5:0]   pass_best,
  input  logic         pass_last,
  input  logic [6:0]   pass_nodes,
  input  logic [2:0]   pass_slot,
  input  logic [7:0]   slot_busy,
  input  logic [255:0] dmem_rd_data,
  input  logic [31:0]  smem_rd_data,
  output logic [30:0]  read_original,        // {smem_rd_addr, smem_rd_en, dmem_rd_addr, dmem_rd_en}
  output logic [30:0]  read_mutant,
  output logic [80:0]  rest_original,        // every other output
  output logic [80:0]  rest_mutant,
  output logic         state_differs,        // a register other than start_node differs
  output logic         start_node_differs,
  output logic [2:0]   start_original,       // {surv_go, start_node, start}
  output logic [2:0]   start_mutant,
  output logic [9:0]   other_original,       // {read2, other2, slot 2 cut, moved, group, data_groups}
  output logic [9:0]   other_mutant,
  output logic [14:0]  start_lemmas,         // invariants of the mutated copy behind start_node's use
  output logic [25:0]  slot_lemmas           // and behind slot 2 in a node's second data cycle
);

  // COPIES
  tcm_trace #(.DMEM_BANKS (2)) u_original (
    .clk (clk), .rst_n (rst_n), .test_en (1'b0), .pass_valid (pass_valid), .pass_position (pass_position),
    .pass_best (pass_best), .pass_last (pass_last), .pass_nodes (pass_nodes), .pass_slot (pass_slot),
    .pass_take (rest_original[0]), .slot_busy (slot_busy), .slot_wait (rest_original[1]),
    .dmem_rd_en (read_original[1:0]),
    .dmem_rd_addr (read_original[19:2]), .dmem_rd_data (dmem_rd_data), .dmem_rd_memories (rest_original[5:2]),
    .smem_rd_en (read_original[20]), .smem_rd_addr (read_original[30:21]), .smem_rd_data (smem_rd_data),
    .word_valid (rest_original[6]), .word_data (rest_original[54:7]), .word_slot (rest_original[57:55]),
    .word_index (rest_original[63:58]),
    .pass_done (rest_original[64]), .done_slot (rest_original[67:65]), .done_two (rest_original[68]),
    .done_top (rest_original[74:69]),
    .done_last (rest_original[75]), .cut_count (rest_original[80:76])
  );

  mut_tcm_trace #(.DMEM_BANKS (2)) u_mutant (
    .clk (clk), .rst_n (rst_n), .test_en (1'b0), .pass_valid (pass_valid), .pass_position (pass_position),
    .pass_best (pass_best), .pass_last (pass_last), .pass_nodes (pass_nodes), .pass_slot (pass_slot),
    .pass_take (rest_mutant[0]), .slot_busy (slot_busy), .slot_wait (rest_mutant[1]), .dmem_rd_en (read_mutant[1:0]),
    .dmem_rd_addr (read_mutant[19:2]), .dmem_rd_data (dmem_rd_data), .dmem_rd_memories (rest_mutant[5:2]),
    .smem_rd_en (read_mutant[20]), .smem_rd_addr (read_mutant[30:21]), .smem_rd_data (smem_rd_data),
    .word_valid (rest_mutant[6]), .word_data (rest_mutant[54:7]), .word_slot (rest_mutant[57:55]),
    .word_index (rest_mutant[63:58]),
    .pass_done (rest_mutant[64]), .done_slot (rest_mutant[67:65]), .done_two (rest_mutant[68]),
    .done_top (rest_mutant[74:69]),
    .done_last (rest_mutant[75]), .cut_count (rest_mutant[80:76])
  );

  // REGISTERS
  // The group queue is left out, because the banked build never reads it, and so is
  // start_node, which the group gate mutation changes.
  assign state_differs =
    (u_original.busy != u_mutant.busy) |
    (u_original.last != u_mutant.last) |
    (u_original.nodes != u_mutant.nodes) |
    (u_original.slot != u_mutant.slot) |
    (u_original.surv_left != u_mutant.surv_left) |
    (u_original.surv_depth != u_mutant.surv_depth) |
    (u_original.node_depth != u_mutant.node_depth) |
    (u_original.surv_position != u_mutant.surv_position) |
    (u_original.node_position != u_mutant.node_position) |
    (u_original.after_surv != u_mutant.after_surv) |
    (u_original.read1 != u_mutant.read1) |
    (u_original.read2 != u_mutant.read2) |
    (u_original.other1 != u_mutant.other1) |
    (u_original.depth1 != u_mutant.depth1) |
    (u_original.other2 != u_mutant.other2) |
    (u_original.follow2 != u_mutant.follow2) |
    (u_original.plan2 != u_mutant.plan2) |
    (u_original.word2 != u_mutant.word2) |
    (u_original.chain2 != u_mutant.chain2) |
    (u_original.final2 != u_mutant.final2) |
    (u_original.g_bank_stages.bank_read1 != u_mutant.g_bank_stages.bank_read1) |
    (u_original.g_bank_stages.bank_word1 != u_mutant.g_bank_stages.bank_word1) |
    (u_original.g_bank_stages.bank_read2 != u_mutant.g_bank_stages.bank_read2) |
    (u_original.g_bank_stages.bank_word2 != u_mutant.g_bank_stages.bank_word2) |
    (u_original.dmem_q != u_mutant.dmem_q) |
    (u_original.upper_q != u_mutant.upper_q) |
    (u_original.surv_state != u_mutant.surv_state) |
    (u_original.held_group != u_mutant.held_group) |
    (u_original.data_position != u_mutant.data_position) |
    (u_original.want != u_mutant.want) |
    (u_original.plan_others != u_mutant.plan_others) |
    (u_original.cut_count != u_mutant.cut_count) |
    (u_original.word_step != u_mutant.word_step) |
    (u_original.word1_valid != u_mutant.word1_valid) |
    (u_original.word2_valid != u_mutant.word2_valid) |
    (u_original.word3_valid != u_mutant.word3_valid) |
    (u_original.word1_min != u_mutant.word1_min) |
    (u_original.word1_hard != u_mutant.word1_hard) |
    (u_original.word1_subset != u_mutant.word1_subset) |
    (u_original.word1_delta != u_mutant.word1_delta) |
    (u_original.word1_position != u_mutant.word1_position) |
    (u_original.word1_step != u_mutant.word1_step) |
    (u_original.word1_final != u_mutant.word1_final) |
    (u_original.word2_rel != u_mutant.word2_rel) |
    (u_original.word2_hard != u_mutant.word2_hard) |
    (u_original.word2_lane != u_mutant.word2_lane) |
    (u_original.word2_step != u_mutant.word2_step) |
    (u_original.word2_final != u_mutant.word2_final) |
    (u_original.word3_rel != u_mutant.word3_rel) |
    (u_original.word3_hard != u_mutant.word3_hard) |
    (u_original.word3_lane != u_mutant.word3_lane) |
    (u_original.word3_step != u_mutant.word3_step) |
    (u_original.word3_final != u_mutant.word3_final) |
    (u_original.smem_q != u_mutant.smem_q) |
    (u_original.word_data != u_mutant.word_data) |
    (u_original.word_slot != u_mutant.word_slot) |
    (u_original.word_index != u_mutant.word_index) |
    (u_original.word_valid != u_mutant.word_valid) |
    (u_original.pass_done != u_mutant.pass_done) |
    (u_original.slot_state != u_mutant.slot_state) |
    (u_original.slot_delta != u_mutant.slot_delta) |
    (u_original.slot_valid != u_mutant.slot_valid) |
    (u_original.cut_held != u_mutant.cut_held) |
    (u_original.moved_held != u_mutant.moved_held);

  assign start_node_differs = u_original.g_bank_issue.start_node != u_mutant.g_bank_issue.start_node;

  // START AND SECOND DATA CYCLE
  assign start_original = {u_original.surv_go, u_original.g_bank_issue.start_node, u_original.start};
  assign start_mutant = {u_mutant.surv_go, u_mutant.g_bank_issue.start_node, u_mutant.start};
  assign other_original = {u_original.read2, u_original.other2, u_original.slot_cut[2], u_original.slot_moved[2],
                           u_original.slot_state[2][5:4], u_original.data_groups};
  assign other_mutant = {u_mutant.read2, u_mutant.other2, u_mutant.slot_cut[2], u_mutant.slot_moved[2],
                         u_mutant.slot_state[2][5:4], u_mutant.data_groups};

  // START NODE LEMMAS
  // The first bit is the condition itself. The others tie start_node to the pass start and the
  // pass counters to its last survivor read, as far as the induction needs.
  logic start_last;

  always_ff @(posedge clk) start_last <= u_mutant.start;

  logic [4:0] final_stages;                  // the pass's last survivor read, from its data to pass_done

  assign final_stages = {u_mutant.read2 && !u_mutant.other2 && u_mutant.final2,
                         u_mutant.word1_valid && u_mutant.word1_final, u_mutant.word2_valid && u_mutant.word2_final,
                         u_mutant.word3_valid && u_mutant.word3_final, u_mutant.pass_done};

  assign start_lemmas = {
    $countones(final_stages) <= 1,
    final_stages == 5'd0 || !(u_mutant.read1 && !u_mutant.other1),
    !u_mutant.surv_go || u_mutant.g_bank_issue.start_node == start_last,
    !start_last || u_mutant.g_bank_issue.start_node,
    !start_last || !u_mutant.after_surv,
    !u_mutant.g_bank_issue.start_node || start_last || u_mutant.surv_left == 7'd0,
    u_mutant.busy || (u_mutant.surv_left == 7'd0 && !u_mutant.after_surv),
    !u_mutant.busy || 7'(u_mutant.surv_left + u_mutant.surv_depth) == u_mutant.nodes,
    u_mutant.busy || !((u_mutant.read1 && !u_mutant.other1) || final_stages[4:1] != 4'd0),
    !(u_mutant.read1 && !u_mutant.other1) || 7'(u_mutant.depth1 + 7'd1) == u_mutant.surv_depth,
    !(u_mutant.read2 && !u_mutant.other2 && u_mutant.final2) || u_mutant.surv_left == 7'd0,
    !(u_mutant.word1_valid && u_mutant.word1_final) || u_mutant.surv_left == 7'd0,
    !(u_mutant.word2_valid && u_mutant.word2_final) || u_mutant.surv_left == 7'd0,
    !(u_mutant.word3_valid && u_mutant.word3_final) || u_mutant.surv_left == 7'd0,
    !u_mutant.pass_done || u_mutant.surv_left == 7'd0
  };

  // SLOT LEMMAS
  // During a pass the valid paths fill the slots from slot 0 up, chain2 only rises with the
  // depth, and a plan is made only while slot 0 is valid and two more nodes remain.
  assign slot_lemmas[25] = !u_mutant.busy || (u_mutant.surv_left <= u_mutant.nodes &&
                                              u_mutant.surv_depth <= u_mutant.nodes);
  assign slot_lemmas[24] = !u_mutant.busy || u_mutant.plan_others == 4'd0 ||
                           (u_mutant.slot_valid[0] &&
                            7'(u_mutant.surv_depth + (u_mutant.other_go ? 7'd1 : 7'd2)) <= u_mutant.nodes);
  assign slot_lemmas[23] = !(u_mutant.read2 && !u_mutant.other2) ||
                           u_mutant.chain2 == (7'(u_mutant.surv_depth - 7'd1) >= u_mutant.k_offset);
  assign slot_lemmas[22] = !u_mutant.busy || !u_mutant.slot_valid[0] ||
                           (u_mutant.surv_depth != 7'd0 && 7'(u_mutant.surv_depth - 7'd1) >= u_mutant.k_offset);

  for (genvar i = 1; i < 23; i++) begin : g_prefix
    assign slot_lemmas[i - 1] = !u_mutant.busy || !u_mutant.slot_valid[i] || u_mutant.slot_valid[i - 1];
  end

endmodule
