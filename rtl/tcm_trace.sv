// Trace pass of one output block: survivor and partner paths, and the LLR words.
module tcm_trace #(
  parameter int UPDATE_DEPTH = 24,
  parameter int READ_BUDGET = 224,
  parameter int DMEM_BANKS = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         pass_valid,
  input  logic [7:0]   pass_position,
  input  logic [5:0]   pass_best,
  input  logic         pass_last,
  input  logic [6:0]   pass_nodes,
  input  logic [2:0]   pass_slot,
  output logic         pass_take,
  input  logic [7:0]   slot_busy,
  output logic         slot_wait,                 // the next pass's reorder slots are busy
  output logic [DMEM_BANKS-1:0]                dmem_rd_en,
  output logic [DMEM_BANKS*(11-DMEM_BANKS)-1:0] dmem_rd_addr,   // {position, group}, or {position, group[0]} a bank
  input  logic [DMEM_BANKS*128-1:0]            dmem_rd_data,
  output logic [3:0]                           dmem_rd_memories, // of one bank, the memories that read
  output logic         smem_rd_en,
  output logic [9:0]   smem_rd_addr,
  input  logic [31:0]  smem_rd_data,
  output logic         word_valid,
  output logic [47:0]  word_data,
  output logic [2:0]   word_slot,
  output logic [5:0]   word_index,
  output logic         pass_done,
  output logic [2:0]   done_slot,
  output logic         done_two,
  output logic [5:0]   done_top,
  output logic         done_last,
  output logic [$clog2(UPDATE_DEPTH - 2)-1:0] cut_count
);

  localparam int D = UPDATE_DEPTH;
  localparam int SLOTS = D - 1;                  // partner paths k = n .. n + D - 2 at node n
  localparam int GROUPS = (SLOTS + 3) / 4;
  localparam int TRACE_LAG = 71 + D;
  localparam logic [6:0] BLOCK_E_OFFSET = 7'(TRACE_LAG - 63);
  localparam logic [6:0] BLOCK_K_OFFSET = 7'(TRACE_LAG - 62 - D);
  localparam logic [7:0] BUDGET = 8'(READ_BUDGET);
  localparam int CUT_BITS = $clog2(D - 2);
  localparam bit BANKED = DMEM_BANKS == 2;      // two banks, two cycles a node, no budget

  function automatic logic [3:0] subset_of(logic [2:0] a, logic [2:0] b, logic [2:0] x);
    logic [3:0] c;
    c[0] = a[2] ^ b[1] ^ b[2] ^ x[0] ^ x[1];
    c[1] = a[0] ^ a[2] ^ b[0] ^ b[1] ^ b[2] ^ x[0];
    c[2] = a[1] ^ b[1] ^ x[2];
    c[3] = a[0] ^ b[1] ^ x[0] ^ x[2];
    return c;
  endfunction

  function automatic logic [4:0] min5(logic [4:0] p, logic [4:0] q);
    return (p < q) ? p : q;
  endfunction

  function automatic logic [1:0] count_of(logic [3:0] flags);
    logic [2:0] total;
    total = 3'd0;
    for (int g = 0; g < 4; g++) begin
      total = total + {2'd0, flags[g]};
    end
    return total[1:0];
  endfunction

  function automatic logic [5:0] signed_rel(logic hard, logic [4:0] rel);
    return hard ? 6'(-{1'b0, rel}) : {1'b0, rel};
  endfunction

  // PASS START
  logic       busy;
  logic       start;
  logic       pass_two;
  logic [2:0] slot_next;

  assign pass_two = pass_last & (pass_nodes > 7'd64);
  assign slot_next = pass_slot + 3'd1;
  assign start = ~busy & pass_valid & ~slot_busy[pass_slot] & ~(pass_two & slot_busy[slot_next]);
  assign pass_take = start;
  assign slot_wait = pass_valid & (slot_busy[pass_slot] | (pass_two & slot_busy[slot_next]));

  logic       last;
  logic [6:0] nodes;
  logic [2:0] slot;
  logic       setup_clk;
  logic [6:0] e_offset;
  logic [6:0] k_offset;
  logic [6:0] outputs;

  tcm_clock_gate u_setup_gate (
    .clk     (clk),
    .enable  (start),
    .test_en (test_en),
    .gclk    (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    last <= pass_last;
    nodes <= pass_nodes;
    slot <= pass_slot;
  end

  assign e_offset = last ? 7'd0 : BLOCK_E_OFFSET;
  assign k_offset = last ? 7'd0 : BLOCK_K_OFFSET;
  assign outputs = nodes - e_offset;

  // READ ISSUE
  // Each node reads its survivor group, then its other groups in ascending
  // order. The survivor group of node j is x(j + 2)[2:1]. It waits in a
  // two-entry queue, or comes straight from the lane select when the two
  // nodes above read one group each, which is the loop that sets the pace.
  // With two banks every node takes exactly two cycles instead, and its
  // reads are set up from registers only.
  logic [6:0] surv_left;
  logic [6:0] surv_depth;
  logic [6:0] node_depth;
  logic [7:0] surv_position;
  logic [7:0] node_position;
  logic       after_surv;
  logic [3:0] others_left;
  logic [3:0] plan_others;
  logic [1:0] group_queue [2];
  logic [1:0] queue_count;
  logic [1:0] lane_group;                        // x[2:1] of the survivor entry in the capture register
  logic [3:0] pending;
  logic       other_go;
  logic       surv_go;
  logic [1:0] other_group;
  logic       fresh;
  logic       group_push;
  logic       node_go;
  logic [5:0] surv_state;                        // s_n of the node in stage 2

  assign pending = after_surv ? plan_others : others_left;
  assign other_go = BANKED ? after_surv : |pending;
  assign surv_go = ~other_go & (surv_left != 7'd0);
  assign node_go = other_go | surv_go;
  assign other_group = pending[0] ? 2'd0 : (pending[1] ? 2'd1 : (pending[2] ? 2'd2 : 2'd3));
  assign fresh = queue_count == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      surv_left <= 7'd0;
      after_surv <= 1'b0;
      others_left <= 4'd0;
    end else begin
      if (start) begin
        surv_left <= pass_nodes;
      end else if (surv_go) begin
        surv_left <= surv_left - 7'd1;
      end
      after_surv <= surv_go;
      others_left <= pending & ~(4'd1 << other_group);
    end
  end

  logic issue_clk;

  tcm_clock_gate u_issue_gate (
    .clk     (clk),
    .enable  (start | surv_go),
    .test_en (test_en),
    .gclk    (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (start) begin
      surv_depth <= 7'd0;
      surv_position <= pass_position;
    end else begin
      surv_depth <= surv_depth + 7'd1;
      surv_position <= surv_position - 8'd1;
      node_depth <= surv_depth;
      node_position <= surv_position;
    end
  end

  // The queue starts with a(best)[2:1] and b(best)[2:1] of the start node.
  logic group_clk;

  tcm_clock_gate u_group_gate (
    .clk     (clk),
    .enable  (start | surv_go | group_push),
    .test_en (test_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (start) begin
      group_queue[0] <= pass_best[5:4];
      group_queue[1] <= pass_best[2:1];
      queue_count <= 2'd2;
    end else if (surv_go & group_push & fresh) begin
      queue_count <= 2'd0;
    end else begin
      if (surv_go) begin
        group_queue[0] <= group_queue[1];
      end
      if (group_push && (queue_count == {1'b0, surv_go})) begin
        group_queue[0] <= lane_group;
      end
      if (group_push && (queue_count == 2'd1 + {1'b0, surv_go})) begin
        group_queue[1] <= lane_group;
      end
      queue_count <= queue_count + {1'b0, group_push} - {1'b0, surv_go};
    end
  end

  if (BANKED) begin : g_bank_issue
    // In the first cycle the survivor's bank reads the survivor group and
    // the other bank the lower group it needs. In the second each bank
    // reads what the node still needs.
    logic       start_node;                      // first cycle of the pass's start node
    logic [1:0] issue_group;                     // survivor group of the node issued
    logic [7:0] issue_position;

    always_ff @(posedge group_clk) begin
      start_node <= start;
    end

    assign issue_group = (other_go | start_node) ? surv_state[5:4] : surv_state[2:1];
    assign issue_position = other_go ? node_position : surv_position;

    for (genvar h = 0; h < 2; h++) begin : g_bank
      logic       own;
      logic [1:0] planned;
      logic       read;
      logic       word;

      assign own = issue_group[1] == 1'(h);
      assign planned = plan_others[2 * h +: 2];

      always_comb begin
        if (!other_go) begin
          read = own | (|planned);
          word = own ? issue_group[0] : ~planned[0];
        end else begin
          read = own ? planned[~issue_group[0]] : (&planned);
          word = own ? ~issue_group[0] : 1'b1;
        end
      end

      assign dmem_rd_en[h] = node_go & read;
      assign dmem_rd_addr[9 * h +: 9] = {issue_position, word};
    end
  end else begin : g_whole_issue
    logic [1:0] read_group;

    assign read_group = other_go ? other_group : (fresh ? lane_group : group_queue[0]);
    assign dmem_rd_en = node_go;
    assign dmem_rd_addr = {other_go ? node_position : surv_position, read_group};
  end

  // READ PIPELINE
  // Stage 1 holds the read issued in the cycle before, stage 2 the read
  // whose data is in the capture register. The node flags are taken from
  // the depth in stage 1. With two banks a read here is a cycle of a node,
  // whether or not a bank read in it, and other marks the second cycle.
  logic       read1;
  logic       other1;
  logic [1:0] group1;
  logic [6:0] depth1;
  logic       read2;
  logic       other2;
  logic [1:0] group2;
  logic       last2;                             // last read of its node
  logic       follow2;                           // node n >= F + 2
  logic       plan2;                             // node n - 2 >= F + 2
  logic       push2;                             // node n - 2 >= F + 1
  logic       word2;                             // step n - 1 <= E
  logic       chain2;                            // step n - 1 <= K
  logic       final2;                            // node n = F + 1

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1 <= 1'b0;
      read2 <= 1'b0;
    end else begin
      read1 <= node_go;
      read2 <= read1;
    end
  end

  logic stage1_clk;
  logic stage2_clk;

  tcm_clock_gate u_stage1_gate (
    .clk     (clk),
    .enable  (node_go),
    .test_en (test_en),
    .gclk    (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    other1 <= other_go;
    group1 <= other_group;
    depth1 <= other_go ? node_depth : surv_depth;
  end

  tcm_clock_gate u_stage2_gate (
    .clk     (clk),
    .enable  (read1),
    .test_en (test_en),
    .gclk    (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    other2 <= other1;
    group2 <= group1;
    last2 <= ~other_go;
    follow2 <= (depth1 + 7'd2) <= nodes;
    plan2 <= (depth1 + 7'd4) <= nodes;
    push2 <= (depth1 + 7'd3) <= nodes;
    word2 <= depth1 >= e_offset;
    chain2 <= depth1 >= k_offset;
    final2 <= (depth1 + 7'd1) == nodes;
  end

  // Each bank's read and word bit follow the node through both stages.
  logic [3:0]            data_groups;            // groups whose data is in the capture registers
  logic [DMEM_BANKS-1:0] capture_load;

  if (BANKED) begin : g_bank_stages
    logic [1:0] bank_read1;
    logic [1:0] bank_word1;
    logic [1:0] bank_read2;
    logic [1:0] bank_word2;

    always_ff @(posedge stage1_clk) begin
      bank_read1 <= dmem_rd_en;
      bank_word1 <= {dmem_rd_addr[9], dmem_rd_addr[0]};
    end

    always_ff @(posedge stage2_clk) begin
      bank_read2 <= bank_read1;
      bank_word2 <= bank_word1;
    end

    for (genvar g = 0; g < 4; g++) begin : g_group
      assign data_groups[g] = bank_read2[g / 2] & (bank_word2[g / 2] == 1'(g % 2));
    end

    assign capture_load = {2{read1}} & bank_read1;
  end else begin : g_whole_stages
    assign data_groups = 4'd0;
    assign capture_load = read1;
  end

  // CAPTURE REGISTER
  // With two banks dmem_q captures bank 0 and upper_q bank 1.
  logic [127:0] dmem_q;
  logic [127:0] upper_q;
  logic [127:0] bank_q [2];

  // Without banks each memory's word is taken only when that memory read.
  if (BANKED) begin : g_bank_capture
    logic capture_clk;

    tcm_clock_gate u_capture_gate (
      .clk     (clk),
      .enable  (capture_load[0]),
      .test_en (test_en),
      .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      dmem_q <= dmem_rd_data[127:0];
    end
  end else begin : g_word_capture
    logic [3:0] memories1;                       // memories read in stage 1

    always_ff @(posedge stage1_clk) begin
      memories1 <= dmem_rd_memories;
    end

    for (genvar g = 0; g < 4; g++) begin : g_word
      logic        word_clk;
      logic [31:0] word_q;

      tcm_clock_gate u_gate (
        .clk     (clk),
        .enable  (capture_load[0] & memories1[g]),
        .test_en (test_en),
        .gclk    (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q <= dmem_rd_data[32 * g +: 32];
      end

      assign dmem_q[32 * g +: 32] = word_q;
    end
  end

  if (BANKED) begin : g_upper_capture
    logic upper_clk;

    tcm_clock_gate u_upper_gate (
      .clk     (clk),
      .enable  (capture_load[1]),
      .test_en (test_en),
      .gclk    (upper_clk)
    );

    always_ff @(posedge upper_clk) begin
      upper_q <= dmem_rd_data[255:128];
    end
  end else begin : g_no_upper_capture
    assign upper_q = 128'd0;
  end

  assign bank_q[0] = dmem_q;
  assign bank_q[1] = upper_q;

  // The entry of state s = (a, b) is in memory b[2:1], lane {a[0], b[0]},
  // so it is picked by s[3:0]. Each memory picks its lane beside itself.
  // With two banks it is in bank a[2], taken by s[5].
  function automatic logic [7:0] entry_of(logic [127:0] data, logic [3:0] state);
    logic [7:0] lane [4];
    for (int m = 0; m < 4; m++) begin
      lane[m] = data[32 * m + 8 * {state[3], state[0]} +: 8];
    end
    return lane[state[2:1]];
  endfunction

  function automatic logic [2:0] decision_of(logic [127:0] data, logic [3:0] state);
    logic [2:0] lane [4];
    for (int m = 0; m < 4; m++) begin
      lane[m] = data[32 * m + 8 * {state[3], state[0]} +: 3];
    end
    return lane[state[2:1]];
  endfunction

  // SURVIVOR PATH
  logic       surv_data;
  logic [7:0] surv_entry;
  logic [2:0] surv_x;
  logic [1:0] plan_group;
  logic [1:0] held_group;
  logic [7:0] data_position;
  logic       surv_clk;

  assign surv_data = read2 & ~other2;
  assign surv_entry = BANKED ? entry_of(bank_q[surv_state[5]], surv_state[3:0])
                             : entry_of(dmem_q, surv_state[3:0]);
  assign surv_x = surv_entry[2:0];
  assign lane_group = surv_x[2:1];
  assign group_push = ~BANKED & surv_data & push2;
  assign plan_group = surv_data ? surv_x[2:1] : held_group;

  tcm_clock_gate u_surv_gate (
    .clk     (clk),
    .enable  (start | surv_data),
    .test_en (test_en),
    .gclk    (surv_clk)
  );

  always_ff @(posedge surv_clk) begin
    if (start) begin
      surv_state <= pass_best;
      data_position <= pass_position;
    end else begin
      surv_state <= {surv_state[2:0], surv_x};
      held_group <= surv_x[2:1];
      data_position <= data_position - 8'd1;
    end
  end

  // PARTNER PATHS
  // Slot i holds the partner path of step n + i while the survivor entry of
  // node n is in the capture register, and of step n - 1 + i after it. A
  // path that merges stays in its slot and goes on with the survivor, so it
  // equals the survivor state from there on. moved marks a path that has
  // already gone back past node n, whose new state may fall in a group that
  // node n reads later. With two banks no path is cut, and the groups read
  // in a data cycle are those of both banks.
  logic [5:0] slot_state [SLOTS];
  logic [4:0] slot_delta [SLOTS];
  logic       slot_valid [SLOTS];
  logic       slot_cut [SLOTS];
  logic       slot_moved [SLOTS];
  logic       cut_held [1:SLOTS-1];
  logic       moved_held [1:SLOTS-1];
  logic [2:0] slot_x [SLOTS];
  logic       read_pre [SLOTS];
  logic       read_other [SLOTS];
  logic       cut_new [SLOTS];
  logic [3:0] want_pre [SLOTS];
  logic [3:0] want_other [SLOTS];
  logic [3:0] read_here;                         // groups read at node n
  logic [3:0] read_next;                         // groups read at node n - 1

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic followed_pre;
    logic followed_other;

    // The newest path, in slot 0, is never cut and only moves with the survivor.
    if (i == 0) begin : g_newest
      assign slot_cut[i] = 1'b0;
      assign slot_moved[i] = 1'b1;
    end else begin : g_older
      assign slot_cut[i] = cut_held[i];
      assign slot_moved[i] = moved_held[i];
    end

    assign slot_x[i] = BANKED ? decision_of(bank_q[slot_state[i][5]], slot_state[i][3:0])
                              : decision_of(dmem_q, slot_state[i][3:0]);
    assign followed_pre = slot_valid[i] & ~slot_cut[i] & follow2 & (i <= D - 3);
    assign followed_other = slot_valid[i] & ~slot_cut[i] & ~slot_moved[i];
    assign read_pre[i] = followed_pre & (BANKED ? data_groups[slot_state[i][5:4]]
                                                : (slot_state[i][5:4] == surv_state[5:4]));
    assign read_other[i] = followed_other & (BANKED ? data_groups[slot_state[i][5:4]]
                                                    : (slot_state[i][5:4] == group2));
    assign cut_new[i] = ~BANKED & followed_pre & ~read_here[slot_state[i][5:4]];
    assign want_pre[i] = {4{read_pre[i] & (i <= D - 5) & (BANKED | read_next[slot_state[i][2:1]])}}
                         & (4'd1 << slot_x[i][2:1]);
    assign want_other[i] = {4{read_other[i] & (i <= D - 4) & (BANKED | read_next[slot_state[i][2:1]])}}
                           & (4'd1 << slot_x[i][2:1]);
  end

  logic slot_clk;

  tcm_clock_gate u_slot_gate (
    .clk     (clk),
    .enable  (start | read2),
    .test_en (test_en),
    .gclk    (slot_clk)
  );

  // The states and valid flags after this cycle also give the read enables.
  logic [5:0] state_next [SLOTS];
  logic       valid_next [SLOTS];
  logic       cut_next [SLOTS];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      state_next[i] = slot_state[i];
      valid_next[i] = slot_valid[i];
      cut_next[i] = slot_cut[i];
    end
    if (start) begin
      for (int i = 0; i < SLOTS; i++) begin
        valid_next[i] = 1'b0;
      end
    end else if (surv_data) begin
      state_next[0] = {surv_state[2:0], surv_x ^ 3'd1};
      valid_next[0] = chain2;
      for (int i = 1; i < SLOTS; i++) begin
        state_next[i] = read_pre[i - 1] ? {slot_state[i - 1][2:0], slot_x[i - 1]} : slot_state[i - 1];
        valid_next[i] = slot_valid[i - 1];
        cut_next[i] = slot_cut[i - 1] | cut_new[i - 1];
      end
    end else if (read2) begin
      for (int i = 1; i < SLOTS; i++) begin
        if (read_other[i]) begin
          state_next[i] = {slot_state[i][2:0], slot_x[i]};
        end
      end
    end
  end

  always_ff @(posedge slot_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_state[i] <= state_next[i];
      slot_valid[i] <= valid_next[i];
    end
    if (!start && surv_data) begin
      slot_delta[0] <= surv_entry[7:3];
      for (int i = 1; i < SLOTS; i++) begin
        slot_delta[i] <= slot_delta[i - 1];
        cut_held[i] <= cut_next[i];
        moved_held[i] <= read_pre[i - 1];
      end
    end else if (!start) begin
      for (int i = 1; i < SLOTS; i++) begin
        if (read_other[i]) begin
          moved_held[i] <= 1'b1;
        end
      end
    end
  end

  // READ ENABLES
  // Without banks a read opens only the memories that hold an entry its
  // node will use, or all four where that is not yet known. The paths that
  // read at a node were placed there by reads whose data is in the capture
  // register by now, apart from the read still in stage 1. A survivor read
  // right behind its own node's survivor read, or behind an other read that
  // brings a path into the group, opens all four.
  logic [3:0] group_memories [4];                // memories of the path states in each group

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_memories[g] = 4'd0;
    end
    for (int i = 0; i < SLOTS; i++) begin
      if (valid_next[i] && !cut_next[i]) begin
        group_memories[state_next[i][5:4]][state_next[i][2:1]] = 1'b1;
      end
    end
  end

  if (BANKED) begin : g_bank_memories
    assign dmem_rd_memories = 4'hf;
  end else begin : g_group_memories
    logic [1:0] issue_group;
    logic [1:0] surv_memory;
    logic       unknown;

    assign issue_group = dmem_rd_addr[1:0];
    assign surv_memory = surv_data ? surv_x[2:1] : surv_state[2:1];
    assign unknown = read1 & (~other1 | group_memories[group1][issue_group]);

    always_comb begin
      if (other_go) begin
        dmem_rd_memories = group_memories[issue_group];
      end else if (unknown) begin
        dmem_rd_memories = 4'hf;
      end else begin
        dmem_rd_memories = group_memories[issue_group] | (4'd1 << surv_memory);
      end
    end
  end

  // GROUP PLAN
  // Node n - 2's other groups are those that the paths read at node n need
  // there, when they are not cut at n - 1. The plan is made in the last data
  // cycle of node n, and keeps one read for every node still to come.
  // With two banks it is made in the second data cycle of node n, whether
  // or not that cycle read, because node n - 1 still issues from the plan
  // until then. There is no budget.
  logic [3:0] want;
  logic [3:0] want_now;
  logic       plan_cycle;
  logic [7:0] slack;
  logic [3:0] others;
  logic [1:0] other_count;
  logic [1:0] allowed;
  logic [3:0] plan_list;

  always_comb begin
    want_now = want;
    for (int i = 0; i < SLOTS; i++) begin
      want_now = want_now | (surv_data ? want_pre[i] : want_other[i]);
    end
  end

  assign plan_cycle = read2 & (BANKED ? other2 : last2);
  assign others = want_now & ~(4'd1 << plan_group) & {4{plan2}};
  assign other_count = count_of(others);
  assign allowed = (slack < 8'(other_count)) ? slack[1:0] : other_count;

  always_comb begin
    plan_list = 4'd0;
    for (int g = 0; g < 4; g++) begin
      if (others[g] && (BANKED || count_of(plan_list) < allowed)) begin
        plan_list[g] = 1'b1;
      end
    end
  end

  logic plan_clk;

  tcm_clock_gate u_plan_gate (
    .clk     (clk),
    .enable  (start | read2),
    .test_en (test_en),
    .gclk    (plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    if (start) begin
      want <= 4'd0;
      plan_others <= 4'd0;
      read_here <= 4'd1 << pass_best[5:4];
      read_next <= 4'd1 << pass_best[2:1];
      slack <= BUDGET - {1'b0, pass_nodes};
    end else if (plan_cycle) begin
      want <= 4'd0;
      plan_others <= plan_list;
      read_here <= read_next;
      read_next <= plan_list | (4'd1 << plan_group);
      slack <= slack - {6'd0, allowed};
    end else begin
      want <= want_now;
    end
  end

  // CUT COUNT
  // A node cuts at most the D - 3 paths other than its own partner.
  logic [CUT_BITS-1:0] cuts;

  always_comb begin
    cuts = '0;
    for (int i = 0; i < SLOTS; i++) begin
      cuts = cuts + CUT_BITS'(cut_new[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_count <= '0;
    end else begin
      cut_count <= surv_data ? cuts : '0;
    end
  end

  // UPDATE, FIRST STAGE
  // Step m = n - 1 is lowered by the paths of steps m + 1 .. m + D - 1 at
  // node n, in slots 0 .. D - 2, and by its own partner, in bits 3 to 7.
  // A slot that lowers nothing gives 31. Each group of four slots is
  // reduced here and the groups in the next stage.
  logic [4:0] lower [4][SLOTS];                  // bits 0, 1, 2 and 3 to 7
  logic [4:0] group_min [4][GROUPS];

  for (genvar i = 0; i < SLOTS; i++) begin : g_lower
    logic merged;
    logic differs;
    logic [2:0] a_diff;

    assign merged = ~slot_cut[i] & (slot_state[i] == surv_state);
    assign differs = slot_valid[i] & ~merged;
    assign a_diff = slot_state[i][5:3] ^ surv_state[5:3];

    for (genvar b = 0; b < 3; b++) begin : g_coded
      assign lower[b][i] = (differs & (slot_cut[i] | a_diff[b])) ? slot_delta[i] : 5'd31;
    end
    assign lower[3][i] = differs ? slot_delta[i] : 5'd31;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_min[b][g] = 5'd31;
        for (int i = 4 * g; i < 4 * g + 4 && i < SLOTS; i++) begin
          group_min[b][g] = min5(group_min[b][g], lower[b][i]);
        end
      end
    end
  end

  // WORD PIPELINE
  // Stage 1 issues the subset read, stage 3 has its data.
  logic       word_go;
  logic [6:0] word_step;                         // m - F
  logic       step_clk;

  assign word_go = surv_data & word2;

  tcm_clock_gate u_step_gate (
    .clk     (clk),
    .enable  (start | word_go),
    .test_en (test_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (start) begin
      word_step <= pass_nodes - 7'd1 - (pass_last ? 7'd0 : BLOCK_E_OFFSET);
    end else begin
      word_step <= word_step - 7'd1;
    end
  end

  logic       word1_valid;
  logic       word2_valid;
  logic       word3_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word1_valid <= 1'b0;
      word2_valid <= 1'b0;
      word3_valid <= 1'b0;
    end else begin
      word1_valid <= word_go;
      word2_valid <= word1_valid;
      word3_valid <= word2_valid;
    end
  end

  // stage 1
  logic [4:0] word1_min [4][GROUPS];
  logic [2:0] word1_hard;
  logic [3:0] word1_subset;
  logic [4:0] word1_delta;
  logic [7:0] word1_position;
  logic [6:0] word1_step;
  logic       word1_final;
  logic       word1_clk;

  tcm_clock_gate u_word1_gate (
    .clk     (clk),
    .enable  (word_go),
    .test_en (test_en),
    .gclk    (word1_clk)
  );

  always_ff @(posedge word1_clk) begin
    word1_min <= group_min;
    word1_hard <= surv_state[5:3];
    word1_subset <= subset_of(surv_state[5:3], surv_state[2:0], surv_x);
    word1_delta <= surv_entry[7:3];
    word1_position <= data_position;
    word1_step <= word_step;
    word1_final <= final2;
  end

  assign smem_rd_en = word1_valid;
  assign smem_rd_addr = {word1_position, word1_subset[3:2]};

  logic [4:0] word1_rel [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      word1_rel[b] = 5'd31;
      for (int g = 0; g < GROUPS; g++) begin
        word1_rel[b] = min5(word1_rel[b], word1_min[b][g]);
      end
    end
    word1_rel[3] = min5(word1_rel[3], word1_delta);
  end

  // stages 2 and 3
  logic [4:0] word2_rel [4];
  logic [2:0] word2_hard;
  logic [1:0] word2_lane;
  logic [6:0] word2_step;
  logic       word2_final;
  logic [4:0] word3_rel [4];
  logic [2:0] word3_hard;
  logic [1:0] word3_lane;
  logic [6:0] word3_step;
  logic       word3_final;
  logic       word2_clk;
  logic       word3_clk;

  tcm_clock_gate u_word2_gate (
    .clk     (clk),
    .enable  (word1_valid),
    .test_en (test_en),
    .gclk    (word2_clk)
  );

  always_ff @(posedge word2_clk) begin
    word2_rel <= word1_rel;
    word2_hard <= word1_hard;
    word2_lane <= word1_subset[1:0];
    word2_step <= word1_step;
    word2_final <= word1_final;
  end

  tcm_clock_gate u_word3_gate (
    .clk     (clk),
    .enable  (word2_valid),
    .test_en (test_en),
    .gclk    (word3_clk)
  );

  always_ff @(posedge word3_clk) begin
    word3_rel <= word2_rel;
    word3_hard <= word2_hard;
    word3_lane <= word2_lane;
    word3_step <= word2_step;
    word3_final <= word2_final;
  end

  // The subset data is registered beside S.
  logic [31:0] smem_q;

  always_ff @(posedge word3_clk) begin
    smem_q <= smem_rd_data;
  end

  // LLR WORD
  logic [7:0] subset_entry;
  logic [7:0] hard;
  logic [4:0] rel [8];
  logic [4:0] uncoded_rel;
  logic [47:0] llr;

  assign subset_entry = smem_q[8 * word3_lane +: 8];
  assign hard = {subset_entry[4:0], word3_hard};
  assign uncoded_rel = min5(word3_rel[3], {subset_entry[7:5], 2'b11});

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rel[i] = (i < 3) ? word3_rel[i] : uncoded_rel;
      llr[6 * i +: 6] = signed_rel(hard[i], rel[i]);
    end
  end

  logic out_clk;

  tcm_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (word3_valid),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    word_data <= llr;
    word_slot <= slot + {2'd0, word3_step[6]};
    word_index <= word3_step[5:0];
  end

  // PASS END
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      word_valid <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      word_valid <= word3_valid;
      pass_done <= word3_valid & word3_final;
      if (start) begin
        busy <= 1'b1;
      end else if (pass_done) begin
        busy <= 1'b0;
      end
    end
  end

  assign done_slot = slot;
  assign done_two = outputs > 7'd64;
  assign done_top = 6'(outputs - 7'd1);
  assign done_last = last;

  // CHECKS
`ifndef SYNTHESIS
  int reads;
  int subset_reads;

  // The counters clear in reset too, since a pass start is the only other
  // clear and they would keep their start value or reads from before it.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      reads <= 0;
      subset_reads <= 0;
    end else begin
      reads <= reads + int'($countones(dmem_rd_en));
      subset_reads <= subset_reads + int'(smem_rd_en);
    end
    if (rst_n) begin
      if (!BANKED) begin
        assert (!(surv_go && fresh && !group_push));
        assert (!(group_push && !surv_go && queue_count == 2'd2));
        assert (reads <= READ_BUDGET);
      end
      assert (subset_reads <= int'(outputs));
      assert (!(pass_done && subset_reads != int'(outputs)));
      assert (!((|dmem_rd_en) && !busy));
    end
  end

  // Every memory whose entry a node uses must have been read.
  if (!BANKED) begin : g_read_check
    logic [3:0] opened1;
    logic [3:0] opened2;
    logic [3:0] used;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        opened1 <= 4'd0;
        opened2 <= 4'd0;
      end else begin
        opened1 <= node_go ? dmem_rd_memories : 4'd0;
        opened2 <= opened1;
      end
    end

    always_comb begin
      used = surv_data ? 4'd1 << surv_state[2:1] : 4'd0;
      for (int i = 0; i < SLOTS; i++) begin
        if (surv_data ? read_pre[i] : read_other[i]) begin
          used[slot_state[i][2:1]] = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && read2) begin
        assert ((used & ~opened2) == 4'd0)
          else $error("trace read at group %0d used memories %b, opened %b", group2, used, opened2);
      end
    end
  end

  // Every path followed at a node must have moved by the node's second
  // data cycle, which would otherwise cut it.
  if (BANKED) begin : g_no_cut
    always_ff @(posedge clk) begin
      if (rst_n && read2 && other2 && follow2) begin
        for (int i = 0; i < SLOTS; i++) begin
          assert (!(slot_valid[i] && !slot_cut[i] && !slot_moved[i] && !data_groups[slot_state[i][5:4]]))
            else $error("partner path in slot %0d not read at its node, group %0d", i, slot_state[i][5:4]);
        end
      end
      if (rst_n) begin
        assert (cut_count == '0);
      end
    end
  end
`endif

endmodule
