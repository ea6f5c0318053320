`timescale 1ns / 1ps

module bmu_tb;

  localparam int MAX_STEPS = 4096;
  localparam int IN_BITS = 72;
  localparam int EXP_BITS = 272;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [5:0] sym_i = '0;
  logic [5:0] sym_q = '0;
  logic sym_take = 1'b0;
  logic [1:0] sym_slot = '0;
  logic step_first = 1'b0;
  logic bm_valid;
  logic bm_first;
  logic [16*9-1:0] bm;
  logic [16*8-1:0] sub_entry;

  always #5 clk = ~clk;

  tcm_bmu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (1'b0),
    .sym_i     (sym_i),
    .sym_q     (sym_q),
    .sym_take  (sym_take),
    .sym_slot   (sym_slot),
    .step_first (step_first),
    .delta_scale (2'd2),
    .bm_valid   (bm_valid),
    .bm_scale   (),
    .bm_first   (bm_first),
    .bm        (bm),
    .sub_entry (sub_entry)
  );

  // VECTORS
  logic [IN_BITS-1:0] stimulus [MAX_STEPS];
  logic [EXP_BITS-1:0] expected [MAX_STEPS];
  int steps;
  string in_file;
  string exp_file;
  string name;

  // CHECKS
  int checks = 0;
  int mismatches = 0;
  int received = 0;
  int last_valid_cycle = -100;
  int cycle = 0;
  int completed [$];
  bit first_flags [$];

  // bm_valid is high in the fourth cycle after the one that completes the
  // step, the last cycle in which stream control still shows its index
  localparam int LATENCY = 4;

  task automatic fail(string what);
    mismatches++;
    if (mismatches <= 20) $display("%t MISMATCH %s", $time, what);
  endtask

  always @(posedge clk) begin
    cycle++;
    if (rst_n && sym_take && sym_slot == 2'd3) begin
      completed.push_back(cycle);
      first_flags.push_back(step_first);
    end
    if (rst_n && bm_valid) begin
      checks += 2;
      if (cycle - last_valid_cycle < 4) fail($sformatf("bm_valid %0d cycles after the last one",
                                                      cycle - last_valid_cycle));
      last_valid_cycle = cycle;
      if (completed.size() == 0) begin
        fail("bm_valid without a completed step");
      end else if (cycle - completed[0] != LATENCY) begin
        fail($sformatf("bm_valid %0d edges after its step, expected %0d", cycle - completed[0], LATENCY));
      end
      if (completed.size() != 0) begin
        checks++;
        if (bm_first !== first_flags[0]) fail($sformatf("step %0d bm_first %b, expected %b", received, bm_first,
                                                        first_flags[0]));
        void'(completed.pop_front());
        void'(first_flags.pop_front());
      end
      if (received >= steps) begin
        fail("bm_valid after the last step");
      end else begin
        for (int c = 0; c < 16; c++) begin
          checks += 2;
          if (bm[9*c +: 9] !== expected[received][9*c +: 9]) begin
            fail($sformatf("step %0d subset %0d BM %0d, expected %0d", received, c, bm[9*c +: 9],
                           expected[received][9*c +: 9]));
          end
          if (sub_entry[8*c +: 8] !== expected[received][144 + 8*c +: 8]) begin
            fail($sformatf("step %0d subset %0d entry %02h, expected %02h", received, c,
                           sub_entry[8*c +: 8], expected[received][144 + 8*c +: 8]));
          end
        end
      end
      received++;
    end else if (rst_n && received > 0) begin
      // outputs hold until the next bm_valid
      checks++;
      if ({sub_entry, bm} !== expected[received - 1]) fail($sformatf("step %0d outputs changed", received - 1));
    end
  end

  // STIMULUS
  initial begin
    if (!$value$plusargs("in=%s", in_file) || !$value$plusargs("exp=%s", exp_file)
        || !$value$plusargs("steps=%d", steps)) begin
      $fatal(1, "usage: +in=FILE +exp=FILE +steps=N [+name=NAME]");
    end
    if (!$value$plusargs("name=%s", name)) name = in_file;
    if (steps > MAX_STEPS) $fatal(1, "%0d steps, at most %0d", steps, MAX_STEPS);
    $readmemh(in_file, stimulus, 0, steps - 1);
    $readmemh(exp_file, expected, 0, steps - 1);

    // Inputs change 1 ns after the edge, clear of the gated clocks.
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Bit 64 marks step 0 of a stream, whose last symbol carries step_first.
    for (int index = 0; index < steps; index++) begin
      for (int j = 0; j < 4; j++) begin
        repeat (int'(stimulus[index][48 + 4*j +: 4])) @(posedge clk);
        #1;
        sym_take = 1'b1;
        sym_slot = 2'(j);
        step_first = stimulus[index][64];
        sym_i = stimulus[index][12*j + 6 +: 6];
        sym_q = stimulus[index][12*j +: 6];
        @(posedge clk);
        #1;
        sym_take = 1'b0;
        step_first = 1'bx;
        sym_i = 6'bxxxxxx;
        sym_q = 6'bxxxxxx;
      end
    end
    repeat (10) @(posedge clk);

    checks++;
    if (received != steps) fail($sformatf("%0d results for %0d steps", received, steps));
    $display("bmu_tb %s: %0d steps, %0d checks, %0d mismatches", name, steps, checks, mismatches);
    if (mismatches != 0) $fatal(1, "bmu_tb %s FAILED", name);
    $finish;
  end

endmodule
