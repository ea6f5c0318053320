`timescale 1ns / 1ps

module acs_tb;

  localparam int MAX_STEPS = 4096;
  localparam int IN_BITS = 304;
  localparam int EXP_BITS = 1288;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bm_valid = 1'b0;
  logic [16*9-1:0] bm = '0;
  logic [16*8-1:0] sub_entry = '0;
  logic stream_start = 1'b0;
  logic [1:0] delta_scale = 2'd2;
  logic [15:0] step_index = '0;
  logic dec_we;
  logic [9:0] dec_addr;
  logic [4*32-1:0] dec_data;
  logic sub_we;
  logic [9:0] sub_addr;
  logic [31:0] sub_data;
  logic step_done;
  logic [15:0] done_step;
  logic [5:0] best_state;

  always #5 clk = ~clk;

  tcm_acs_array dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (1'b0),
    .bm_valid     (bm_valid),
    .bm           (bm),
    .sub_entry    (sub_entry),
    .stream_start (stream_start),
    .delta_scale  (delta_scale),
    .step_index   (step_index),
    .dec_we       (dec_we),
    .dec_addr     (dec_addr),
    .dec_data     (dec_data),
    .sub_we       (sub_we),
    .sub_addr     (sub_addr),
    .sub_data     (sub_data),
    .step_done    (step_done),
    .done_step    (done_step),
    .best_state   (best_state)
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
  int checks = 0;
  int mismatches = 0;
  int dec_words = 0;
  int sub_words = 0;
  int pm_words = 0;
  int done_count = 0;
  int dec_index = 0;
  int sub_index = 0;
  int pm_index = 0;
  int dec_g = 0;
  int sub_g = 0;
  int pm_g = 0;

  task automatic fail(string what);
    mismatches++;
    if (mismatches <= 20) $display("%t MISMATCH %s", $time, what);
  endtask

  always @(posedge clk) begin
    if (rst_n && dec_we) begin
      automatic int k = int'(stimulus[dec_index][272 +: 16]);
      checks++;
      if (dec_addr != {k[7:0], dec_g[1:0]}) begin
        fail($sformatf("dec_addr %03h, expected step %0d g %0d", dec_addr, k, dec_g));
      end
      for (int n = 0; n < 16; n++) begin
        automatic int state = 8 * (n / 2) + 2 * dec_g + (n % 2);
        checks++;
        if (dec_data[8*n +: 8] !== exp_entry(dec_index, state)) begin
          fail($sformatf("step %0d state %0d entry %02h, expected %02h", k, state,
                         dec_data[8*n +: 8], exp_entry(dec_index, state)));
        end
      end
      dec_words++;
      dec_g++;
      if (dec_g == 4) begin
        dec_g = 0;
        dec_index++;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && sub_we) begin
      automatic int k = int'(stimulus[sub_index][272 +: 16]);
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
      automatic int k = int'(stimulus[pm_index][272 +: 16]);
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

  always @(posedge clk) begin
    if (rst_n && step_done) begin
      automatic int k = int'(stimulus[done_count][272 +: 16]);
      checks += 2;
      if (done_step != k[15:0]) fail($sformatf("done_step %0d, expected %0d", done_step, k));
      if (best_state != exp_best(done_count)) begin
        fail($sformatf("step %0d best state %0d, expected %0d", k, best_state, exp_best(done_count)));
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

    for (int index = 0; index < steps; index++) begin
      automatic int gap = int'(stimulus[index][288 +: 8]);
      if (stimulus[index][296]) begin
        // a new stream waits for the last step's writes, as the flush does
        repeat (8) @(posedge clk);
        #1 stream_start = 1'b1;
        @(posedge clk);
        #1 stream_start = 1'b0;
      end
      repeat (gap) @(posedge clk);
      #1;
      bm_valid = 1'b1;
      bm = stimulus[index][0 +: 144];
      sub_entry = stimulus[index][144 +: 128];
      step_index = stimulus[index][272 +: 16];
      @(posedge clk);
      #1;
      bm_valid = 1'b0;
      step_index = 16'hxxxx;
      repeat (3) @(posedge clk);
    end
    repeat (12) @(posedge clk);

    checks++;
    if (done_count != steps || dec_words != 4 * steps || sub_words != 4 * steps
        || pm_words != 4 * steps) begin
      fail($sformatf("%0d steps done, %0d decision words, %0d subset words, %0d metric words for %0d steps",
                     done_count, dec_words, sub_words, pm_words, steps));
    end
    $display("acs_tb %s: %0d steps, %0d checks, %0d mismatches", name, steps, checks, mismatches);
    if (mismatches != 0) $fatal(1, "acs_tb %s FAILED", name);
    $finish;
  end

endmodule
