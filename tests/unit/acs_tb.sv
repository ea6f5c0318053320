`timescale 1ns / 1ps

module acs_tb;

  localparam int MAX_STEPS = 4096;
  localparam int IN_BITS = 304;
  localparam int EXP_BITS = 1288;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bm_valid = 1'b0;
  logic bm_first = 1'b0;
  logic [16*9-1:0] bm = '0;
  logic [16*8-1:0] sub_entry = '0;
  logic [1:0] delta_scale = 2'd2;
  logic [3:0] dec_we;
  logic [4*10-1:0] dec_addr;
  logic [4*32-1:0] dec_data;
  logic sub_we;
  logic [9:0] sub_addr;
  logic [31:0] sub_data;
  logic step_written;
  logic [7:0] written_position;
  logic [5:0] best_state;

  always #5 clk = ~clk;

  tcm_acs_array dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_en          (1'b0),
    .bm_valid         (bm_valid),
    .bm_first         (bm_first),
    .bm               (bm),
    .sub_entry        (sub_entry),
    .bm_scale         (delta_scale),
    .dec_we           (dec_we),
    .dec_addr         (dec_addr),
    .dec_data         (dec_data),
    .sub_we           (sub_we),
    .sub_addr         (sub_addr),
    .sub_data         (sub_data),
    .step_written     (step_written),
    .written_position (written_position),
    .best_state       (best_state)
  );

  // VECTORS
  logic [IN_BITS-1:0] stimulus [MAX_STEPS];
  logic [EXP_BITS-1:0] expected [MAX_STEPS];
  int steps;
  string in_file;
  string exp_file;
  string name;
  int scale;

  function automatic logic [11:0] exp_pm(int index, int state);
    return expected[index][12*state +: 12];
  endfunction

  function automatic logic [7:0] exp_entry(int index, int state);
    return expected[index][768 + 8*state +: 8];
  endfunction

  function automatic logic [5:0] exp_best(int index);
    return expected[index][1280 +: 6];
  endfunction

  // CHECKS
  // Step k sits at ring position k mod 256, and the write buffer puts word w
  // of memory D_g in the cycle g + w after the first word of D0, which comes
  // WRITE_LAG cycles after bm_valid.
  localparam int WRITE_LAG = 3;

  int checks = 0;
  int mismatches = 0;
  int dec_words = 0;
  int sub_words = 0;
  int pm_words = 0;
  int done_count = 0;
  int sub_index = 0;
  int pm_index = 0;
  int sub_g = 0;
  int pm_g = 0;
  int cycle = 0;
  int valid_cycle [$];
  int dec_index [4] = '{0, 0, 0, 0};
  int dec_w [4] = '{0, 0, 0, 0};

  task automatic fail(string what);
    mismatches++;
    if (mismatches <= 20) $display("%t MISMATCH %s", $time, what);
  endtask

  function automatic int step_of(int index);
    return int'(stimulus[index][272 +: 16]);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst_n && bm_valid) valid_cycle.push_back(cycle);
  end

  for (genvar g = 0; g < 4; g++) begin : g_dec_check
    always @(posedge clk) begin
      if (rst_n && dec_we[g]) begin
        automatic int index = dec_index[g];
        automatic int w = dec_w[g];
        automatic int k = step_of(index);
        checks += 2;
        if (dec_addr[10*g +: 10] != {k[7:0], 2'(w)}) begin
          fail($sformatf("D%0d address %03h, expected step %0d word %0d", g, dec_addr[10*g +: 10], k, w));
        end
        if (index >= valid_cycle.size() || cycle != valid_cycle[index] + WRITE_LAG + g + w) begin
          fail($sformatf("D%0d word %0d of step %0d written in the wrong cycle", g, w, k));
        end
        for (int lane = 0; lane < 4; lane++) begin
          automatic int state = 8 * (2 * w + lane / 2) + 2 * g + lane % 2;
          checks++;
          if (dec_data[32*g + 8*lane +: 8] !== exp_entry(index, state)) begin
            fail($sformatf("step %0d state %0d entry %02h in D%0d, expected %02h", k, state,
                           dec_data[32*g + 8*lane +: 8], g, exp_entry(index, state)));
          end
        end
        dec_words++;
        dec_w[g] = w + 1;
        if (w == 3) begin
          dec_w[g] = 0;
          dec_index[g] = index + 1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && sub_we) begin
      automatic int k = step_of(sub_index);
      checks++;
      if (sub_addr != {k[7:0], sub_g[1:0]}) begin
        fail($sformatf("sub_addr %03h, expected step %0d g %0d", sub_addr, k, sub_g));
      end
      checks++;
      if (sub_data !== stimulus[sub_index][144 + 32*sub_g +: 32]) begin
        fail($sformatf("step %0d sub word %0d %08h, expected %08h", k, sub_g, sub_data,
                       stimulus[sub_index][144 + 32*sub_g +: 32]));
      end
      sub_words++;
      sub_g++;
      if (sub_g == 4) begin
        sub_g = 0;
        sub_index++;
      end
    end
  end

  // The registered winners of cycle g are visible in the next cycle.
  logic [11:0] held [16];
  for (genvar n = 0; n < 16; n++) begin : g_held
    assign held[n] = dut.g_unit[n].u_acs.pm_held;
  end

  always @(posedge clk) begin
    if (rst_n && dut.entry_stage) begin
      automatic int k = step_of(pm_index);
      for (int n = 0; n < 16; n++) begin
        automatic int state = 8 * (n / 2) + 2 * pm_g + (n % 2);
        checks++;
        if (held[n] !== exp_pm(pm_index, state)) begin
          fail($sformatf("step %0d state %0d PM %03h, expected %03h", k, state, held[n],
                         exp_pm(pm_index, state)));
        end
      end
      pm_words++;
      pm_g++;
      if (pm_g == 4) begin
        pm_g = 0;
        pm_index++;
      end
    end
  end

  // The step is written in the cycle of its last word to D3.
  always @(posedge clk) begin
    if (rst_n && step_written) begin
      automatic int k = step_of(done_count);
      checks += 4;
      if (written_position != k[7:0]) fail($sformatf("written position %0d, expected step %0d", written_position, k));
      if (best_state != exp_best(done_count)) begin
        fail($sformatf("step %0d best state %0d, expected %0d", k, best_state, exp_best(done_count)));
      end
      if (!dec_we[3] || dec_addr[31:30] != 2'd3) fail($sformatf("step %0d written before its last word", k));
      if (done_count >= valid_cycle.size() || cycle != valid_cycle[done_count] + WRITE_LAG + 6) begin
        fail($sformatf("step %0d written in the wrong cycle", k));
      end
      done_count++;
    end
  end

  // STIMULUS
  initial begin
    if (!$value$plusargs("in=%s", in_file) || !$value$plusargs("exp=%s", exp_file)
        || !$value$plusargs("steps=%d", steps) || !$value$plusargs("scale=%d", scale)) begin
      $fatal(1, "usage: +in=FILE +exp=FILE +steps=N +scale=S [+name=NAME]");
    end
    if (!$value$plusargs("name=%s", name)) name = in_file;
    if (steps > MAX_STEPS) $fatal(1, "%0d steps, at most %0d", steps, MAX_STEPS);
    $readmemh(in_file, stimulus, 0, steps - 1);
    $readmemh(exp_file, expected, 0, steps - 1);
    delta_scale = 2'(scale);

    // Inputs change 1 ns after the edge, clear of the gated clocks.
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // A new stream's step 0 may follow the last step of the one before at
    // once, while that step is still in the array.
    for (int index = 0; index < steps; index++) begin
      automatic int gap = int'(stimulus[index][288 +: 8]);
      repeat (gap) @(posedge clk);
      #1;
      bm_valid = 1'b1;
      bm_first = stimulus[index][296];
      bm = stimulus[index][0 +: 144];
      sub_entry = stimulus[index][144 +: 128];
      @(posedge clk);
      #1;
      bm_valid = 1'b0;
      bm_first = 1'bx;
      repeat (3) @(posedge clk);
    end
    repeat (12) @(posedge clk);

    checks++;
    if (done_count != steps || dec_words != 16 * steps || sub_words != 4 * steps
        || pm_words != 4 * steps) begin
      fail($sformatf("%0d steps written, %0d decision words, %0d subset words, %0d metric words for %0d steps",
                     done_count, dec_words, sub_words, pm_words, steps));
    end
    $display("acs_tb %s: %0d steps, %0d checks, %0d mismatches", name, steps, checks, mismatches);
    if (mismatches != 0) $fatal(1, "acs_tb %s FAILED", name);
    $finish;
  end

endmodule
