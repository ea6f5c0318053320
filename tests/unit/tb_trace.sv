`timescale 1ns / 1ps

module tb_trace;

  parameter int UPDATE_DEPTH = 24;
  parameter int READ_BUDGET = 224;
  parameter int DMEM_BANKS = 1;

  localparam int MAX_STEPS = 1 << 16;
  localparam int MAX_PASSES = 1 << 11;
  localparam int MAX_READS = 1 << 18;

  // VECTORS
  string case_name;
  string vector_dir;
  int    gap_mode;
  int    busy_mode;

  logic [645:0] step_mem [MAX_STEPS];
  logic [95:0]  pass_mem [MAX_PASSES];
  logic [23:0]  read_mem [MAX_READS];
  logic [63:0]  word_mem [MAX_STEPS];
  logic [31:0]  count_mem [7];

  int step_count;
  int pass_count;
  int read_count;
  int word_count;
  int case_cuts;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "workload";
    if (!$value$plusargs("vectors=%s", vector_dir)) $fatal(1, "usage: +case=NAME +vectors=DIR [+gaps=N] [+busy=N]");
    if (!$value$plusargs("gaps=%d", gap_mode)) gap_mode = 0;
    if (!$value$plusargs("busy=%d", busy_mode)) busy_mode = 0;
    $readmemh({vector_dir, "/", case_name, ".counts.hex"}, count_mem);
    step_count = int'(count_mem[0]);
    pass_count = int'(count_mem[1]);
    read_count = int'(count_mem[2]);
    word_count = int'(count_mem[3]);
    case_cuts = int'(count_mem[5]);
    if (int'(count_mem[4]) != UPDATE_DEPTH)
      $fatal(1, "case %s was made for UPDATE_DEPTH %0d, bench has %0d", case_name, count_mem[4], UPDATE_DEPTH);
    if (int'(count_mem[6]) != DMEM_BANKS)
      $fatal(1, "case %s was made for %0d decision memory banks, bench has %0d", case_name, count_mem[6], DMEM_BANKS);
    $readmemh({vector_dir, "/", case_name, ".steps.hex"}, step_mem, 0, step_count - 1);
    $readmemh({vector_dir, "/", case_name, ".passes.hex"}, pass_mem, 0, pass_count - 1);
    $readmemh({vector_dir, "/", case_name, ".reads.hex"}, read_mem, 0, read_count - 1);
    $readmemh({vector_dir, "/", case_name, ".words.hex"}, word_mem, 0, word_count - 1);
  end

  function automatic int pass_start(int p);
    return int'(pass_mem[p][95:73]);
  endfunction

  function automatic int pass_first(int p);
    return int'(pass_mem[p][72:49]);
  endfunction

  function automatic int pass_nodes(int p);
    return int'(pass_mem[p][6:0]);
  endfunction

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // DEVICE UNDER TEST
  logic         pass_valid = 1'b0;
  logic [7:0]   pass_position;
  logic [5:0]   pass_best;
  logic         pass_last;
  logic [6:0]   pass_nodes_in;
  logic [2:0]   pass_slot;
  logic         pass_take;
  logic [7:0]   slot_busy = 8'd0;
  logic         slot_wait;
  logic [DMEM_BANKS-1:0]                dmem_rd_en;
  logic [DMEM_BANKS*(11-DMEM_BANKS)-1:0] dmem_rd_addr;
  logic [DMEM_BANKS*128-1:0]            dmem_rd_data;
  logic         smem_rd_en;
  logic [9:0]   smem_rd_addr;
  logic [31:0]  smem_rd_data;
  logic         word_valid;
  logic [47:0]  word_data;
  logic [2:0]   word_slot;
  logic [5:0]   word_index;
  logic         pass_done;
  logic [2:0]   done_slot;
  logic         done_two;
  logic [5:0]   done_top;
  logic         done_last;
  logic [$clog2(UPDATE_DEPTH - 2)-1:0] cut_count;

  tcm_trace #(
    .UPDATE_DEPTH (UPDATE_DEPTH),
    .READ_BUDGET  (READ_BUDGET),
    .DMEM_BANKS   (DMEM_BANKS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (1'b0),
    .pass_valid    (pass_valid),
    .pass_position (pass_position),
    .pass_best     (pass_best),
    .pass_last     (pass_last),
    .pass_nodes    (pass_nodes_in),
    .pass_slot     (pass_slot),
    .pass_take     (pass_take),
    .slot_busy     (slot_busy),
    .slot_wait     (slot_wait),
    .dmem_rd_en    (dmem_rd_en),
    .dmem_rd_addr  (dmem_rd_addr),
    .dmem_rd_data  (dmem_rd_data),
    .smem_rd_en    (smem_rd_en),
    .smem_rd_addr  (smem_rd_addr),
    .smem_rd_data  (smem_rd_data),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_slot     (word_slot),
    .word_index    (word_index),
    .pass_done     (pass_done),
    .done_slot     (done_slot),
    .done_two      (done_two),
    .done_top      (done_top),
    .done_last     (done_last),
    .cut_count     (cut_count)
  );

  // CHECKS
  int errors = 0;
  int current = -1;                      // pass being traced
  int read_next;
  int read_end;
  int words_seen;
  int cuts_seen;
  int pass_cycles;
  int longest = 0;
  int longest_pass = -1;
  int total_cuts = 0;
  int word_base = 0;
  int subset_reads;
  int passes_done = 0;
  int issuing = 0;                       // cycles since the pass was taken, with two banks
  int take_cycle;
  int span_first = -1;                   // cycles from take to pass end, less twice the nodes
  int span_errors = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) $display("%0t ERROR pass %0d: %s", $time, current, what);
  endtask

  // global step of a ring position read in the current pass
  function automatic int step_at(logic [7:0] position);
    int top;
    top = pass_start(current) - 1;
    return top - int'((8'(top) - position) & 8'hFF);
  endfunction

  function automatic logic [7:0] entry(int step, int state);
    return step_mem[step][8 * state +: 8];
  endfunction

  // Both memories answer at the edge after the read, as the wrappers do.
  // With two banks every cycle of the pass is checked against the model's
  // schedule, two cycles a node, and bank h answers with group {h, word}.
  always @(posedge clk) begin
    if (DMEM_BANKS == 2) begin
      if (rst_n && issuing > 0 && read_next < read_end) begin
        automatic logic [23:0] expected = read_mem[read_next];
        automatic int node = int'(expected >> 5);
        automatic logic [3:0] seen = 4'd0;
        automatic int step;
        for (int h = 0; h < DMEM_BANKS; h++) begin
          seen[3 - 2 * h -: 2] = {dmem_rd_en[h], dmem_rd_en[h] & dmem_rd_addr[9 * h]};
          if (dmem_rd_en[h]) begin
            step = step_at(dmem_rd_addr[9 * h + 1 +: 8]);
            if (step + 1 != node)
              fail($sformatf("bank %0d reads node %0d in cycle %0d of node %0d", h, step + 1, expected[4], node));
          end
        end
        if (seen != expected[3:0])
          fail($sformatf("node %0d cycle %0d: banks read %b, expected %b (read, word of bank 0 and 1)",
                         node, expected[4], seen, expected[3:0]));
        read_next++;
      end else if (rst_n && (|dmem_rd_en)) begin
        fail("decision read outside the cycles of the pass's nodes");
      end
      for (int h = 0; h < DMEM_BANKS; h++) begin
        if (rst_n && dmem_rd_en[h]) begin
          automatic int step = step_at(dmem_rd_addr[9 * h + 1 +: 8]);
          automatic int group = 2 * h + int'(dmem_rd_addr[9 * h]);
          for (int m = 0; m < 4; m++) begin
            for (int lane = 0; lane < 4; lane++) begin
              automatic int state = 8 * (2 * group + lane / 2) + 2 * m + lane % 2;
              dmem_rd_data[128 * h + 32 * m + 8 * lane +: 8] <= entry(step, state);
            end
          end
        end else begin
          dmem_rd_data[128 * h +: 128] <= 'x;
        end
      end
    end else if (rst_n && dmem_rd_en) begin
      automatic int step = step_at(dmem_rd_addr[9:2]);
      automatic int group = int'(dmem_rd_addr[1:0]);
      for (int m = 0; m < 4; m++) begin
        for (int lane = 0; lane < 4; lane++) begin
          automatic int state = 8 * (2 * group + lane / 2) + 2 * m + lane % 2;
          dmem_rd_data[32 * m + 8 * lane +: 8] <= entry(step, state);
        end
      end
      if (read_next >= read_end) begin
        fail($sformatf("read of node %0d group %0d beyond the %0d reads of the pass", step + 1, group,
                       read_end - int'(pass_mem[current][40:17])));
      end else if (read_mem[read_next] != 24'((step + 1) << 2 | group)) begin
        fail($sformatf("read %0d of the pass: node %0d group %0d, expected node %0d group %0d",
                       read_next - int'(pass_mem[current][40:17]), step + 1, group,
                       read_mem[read_next] >> 2, read_mem[read_next] & 3));
      end
      read_next++;
    end else begin
      dmem_rd_data <= 'x;
    end
    if (rst_n && smem_rd_en) begin
      automatic int step = step_at(smem_rd_addr[9:2]);
      smem_rd_data <= step_mem[step][512 + 32 * smem_rd_addr[1:0] +: 32];
      subset_reads++;
    end else begin
      smem_rd_data <= 'x;
    end
  end

  always @(posedge clk) begin
    if (rst_n && slot_wait && (pass_take || !pass_valid)) fail("slot_wait without a waiting pass");
    if (rst_n && pass_take) begin
      issuing <= 1;
      take_cycle <= cycle;
    end else if (issuing > 0) begin
      issuing <= issuing + 1;
    end
    if (rst_n && pass_done) issuing <= 0;
    if (rst_n && current >= 0) begin
      pass_cycles++;
      cuts_seen += int'(cut_count);
    end
    if (rst_n && word_valid) begin
      automatic int first = pass_first(current);
      automatic int block = int'(3'(word_slot - 3'(pass_mem[current][10:8])));
      automatic int step = first + 64 * block + int'(word_index);
      automatic int k = word_base + step - first;
      if (k >= word_count || int'(word_mem[k][63:48]) != step) begin
        fail($sformatf("word for step %0d (slot %0d index %0d) is not expected", step, word_slot, word_index));
      end else if (word_mem[k][47:0] !== word_data) begin
        fail($sformatf("step %0d word %012h, expected %012h", step, word_data, word_mem[k][47:0]));
      end
      words_seen++;
    end
  end

  // STIMULUS
  int unsigned seed = 7;

  function automatic int random_below(int bound);
    seed = seed * 1103515245 + 12345;
    return int'((seed >> 8) % unsigned'(bound));
  endfunction

  initial begin
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge clk);
    for (int p = 0; p < pass_count; p++) begin
      automatic int start = pass_start(p);
      automatic int outputs;
      automatic int hold;
      #1;
      current = p;
      read_next = int'(pass_mem[p][40:17]);
      read_end = p + 1 < pass_count ? int'(pass_mem[p + 1][40:17]) : read_count;
      words_seen = 0;
      cuts_seen = 0;
      pass_cycles = 0;
      subset_reads = 0;
      pass_position = 8'(start - 1);
      pass_best = pass_mem[p][16:11];
      pass_last = pass_mem[p][7];
      pass_nodes_in = pass_mem[p][6:0];
      pass_slot = pass_mem[p][10:8];
      pass_valid = 1'b1;
      // a busy slot holds the start back
      hold = busy_mode != 0 ? random_below(6) : 0;
      if (hold != 0) slot_busy = 8'd1 << pass_slot;
      repeat (hold) begin
        @(negedge clk);
        #1;
        if (pass_take) fail("pass taken while its slot is busy");
        if (!slot_wait) fail("slot_wait low while the pass waits for its slot");
      end
      @(negedge clk);
      slot_busy = 8'd0;
      #1;
      while (!pass_take) begin
        @(negedge clk);
        #1;
      end
      @(posedge clk);
      #1 pass_valid = 1'b0;
      pass_position = 'x;
      pass_best = 'x;
      @(negedge clk);
      while (!pass_done) @(negedge clk);
      @(posedge clk);
      #1;
      outputs = int'(pass_mem[p][7]) ? pass_nodes(p) : 64;
      if (read_next != read_end)
        fail($sformatf("%0d group reads, expected %0d", read_next - int'(pass_mem[p][40:17]),
                       read_end - int'(pass_mem[p][40:17])));
      if (words_seen != outputs) fail($sformatf("%0d words, expected %0d", words_seen, outputs));
      if (subset_reads != outputs) fail($sformatf("%0d subset reads for %0d words", subset_reads, outputs));
      if (int'(done_slot) != int'(pass_mem[p][10:8]) || done_two != (outputs > 64) ||
          int'(done_top) != (outputs - 1) % 64 || done_last != pass_mem[p][7])
        fail("pass end fields");
      // With two banks every pass takes the same time over its nodes.
      if (DMEM_BANKS == 2) begin
        automatic int span = cycle - take_cycle - 2 * pass_nodes(p);
        if (span_first < 0) span_first = span;
        if (span != span_first) begin
          span_errors++;
          fail($sformatf("pass over %0d nodes took %0d cycles, %0d more than twice its nodes (first pass: %0d)",
                         pass_nodes(p), cycle - take_cycle, span, span_first));
        end
      end
      if (cuts_seen != int'(pass_mem[p][48:41]))
        fail($sformatf("%0d cuts, expected %0d", cuts_seen, pass_mem[p][48:41]));
      total_cuts += int'(pass_mem[p][48:41]);
      if (pass_cycles > longest) begin
        longest = pass_cycles;
        longest_pass = p;
      end
      word_base += outputs;
      passes_done++;
      current = -1;
      if (gap_mode != 0) repeat (random_below(gap_mode)) @(posedge clk);
    end
    repeat (10) @(posedge clk);
    $display("tb_trace %s: %0d passes, %0d %s, %0d words, %0d cuts, longest pass %0d cycles (pass %0d), %0d errors",
             case_name, passes_done, read_count, DMEM_BANKS == 2 ? "read cycles" : "group reads", word_base,
             total_cuts, longest, longest_pass, errors);
    if (DMEM_BANKS == 2) $display("tb_trace %s: every pass ends %0d cycles after twice its nodes", case_name, span_first);
    if (errors != 0 || total_cuts != case_cuts) $fatal(1, "tb_trace %s FAILED", case_name);
    $display("tb_trace %s PASSED", case_name);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "tb_trace %s: time-out", case_name);
  end

endmodule
