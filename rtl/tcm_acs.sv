// Add-compare-select unit for one trellis state per cycle, with a pipelined decision entry.
module tcm_acs (
  input  logic          clk,
  input  logic          test_en,
  input  logic          load_stage,     // a state is computed this cycle
  input  logic          load_entry,     // the entry of last cycle's state is finished this cycle
  input  logic [1:0]    delta_scale,
  input  logic [8*12-1:0] pm_in,        // PM_k(8b + x) at [12x+11:12x]
  input  logic [8*9-1:0]  bm_in,        // BM(c(a, b, x)) at [9x+8:9x]
  output logic [11:0]   pm_out,         // PM_(k+1), same cycle
  output logic [11:0]   pm_held,        // PM_(k+1), registered
  output logic [7:0]    entry           // {delta, x}, registered one cycle after pm_held
);

  logic [11:0] candidate [8];
  logic [3:0]  level1_first;
  logic [11:0] level1_winner [4];
  logic [11:0] level1_loser [4];
  logic [1:0]  level2_first;
  logic [11:0] level2_winner [2];
  logic [11:0] level2_loser [2];
  logic [11:0] level2_pair_loser [2];
  logic        level3_first;
  logic [2:0]  decision;

  // ADD
  for (genvar x = 0; x < 8; x++) begin : g_add
    tcm_prefix_add #(.WIDTH(12)) u_add (
      .a        (pm_in[12*x +: 12]),
      .b        ({3'b000, bm_in[9*x +: 9]}),
      .carry_in (1'b0),
      .sum      (candidate[x])
    );
  end

  // COMPARE-SELECT LEVEL 1
  for (genvar i = 0; i < 4; i++) begin : g_level1
    tcm_metric_cmp #(.WIDTH(12)) u_cmp (
      .a          (candidate[2*i]),
      .b          (candidate[2*i+1]),
      .a_no_worse (level1_first[i])
    );
    assign level1_winner[i] = level1_first[i] ? candidate[2*i] : candidate[2*i+1];
    assign level1_loser[i] = level1_first[i] ? candidate[2*i+1] : candidate[2*i];
  end

  // COMPARE-SELECT LEVEL 2
  for (genvar h = 0; h < 2; h++) begin : g_level2
    tcm_metric_cmp #(.WIDTH(12)) u_cmp (
      .a          (level1_winner[2*h]),
      .b          (level1_winner[2*h+1]),
      .a_no_worse (level2_first[h])
    );
    assign level2_winner[h] = level2_first[h] ? level1_winner[2*h] : level1_winner[2*h+1];
    assign level2_loser[h] = level2_first[h] ? level1_winner[2*h+1] : level1_winner[2*h];
    assign level2_pair_loser[h] = level2_first[h] ? level1_loser[2*h] : level1_loser[2*h+1];
  end

  // COMPARE-SELECT LEVEL 3
  tcm_metric_cmp #(.WIDTH(12)) u_level3 (
    .a          (level2_winner[0]),
    .b          (level2_winner[1]),
    .a_no_worse (level3_first)
  );

  assign pm_out = level3_first ? level2_winner[0] : level2_winner[1];

  assign decision[2] = ~level3_first;
  assign decision[1] = level3_first ? ~level2_first[0] : ~level2_first[1];
  assign decision[0] = ~level1_first[decision[2:1]];

  // DIRECT LOSERS
  logic        stage_clk;
  logic [11:0] loser1_held;
  logic [11:0] loser2_held;
  logic [11:0] loser3_held;
  logic [2:0]  decision_held;

  tcm_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (load_stage),
    .test_en (test_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    pm_held <= pm_out;
    loser1_held <= level3_first ? level2_pair_loser[0] : level2_pair_loser[1];
    loser2_held <= level3_first ? level2_loser[0] : level2_loser[1];
    loser3_held <= level3_first ? level2_winner[1] : level2_winner[0];
    decision_held <= decision;
  end

  // DELTA
  // The runner-up is the best of the three direct losers, the lower level
  // winning when no worse, as best(best(L1, L2), L3). The three pairwise
  // tests run side by side. This stage has a whole cycle, so its arithmetic
  // is left to synthesis.
  function automatic logic no_worse(logic [11:0] a, logic [11:0] b);
    logic [11:0] difference;
    difference = a - b;
    return (difference == 12'd0) | difference[11];
  endfunction

  logic        first_over_second;
  logic        first_over_third;
  logic        second_over_third;
  logic [11:0] runner;
  logic [11:0] difference;
  logic [11:0] scaled;
  logic [4:0]  delta;

  assign first_over_second = no_worse(loser1_held, loser2_held);
  assign first_over_third = no_worse(loser1_held, loser3_held);
  assign second_over_third = no_worse(loser2_held, loser3_held);

  always_comb begin
    if (first_over_second) begin
      runner = first_over_third ? loser1_held : loser3_held;
    end else begin
      runner = second_over_third ? loser2_held : loser3_held;
    end
  end

  assign difference = runner - pm_held;
  assign scaled = difference >> delta_scale;
  assign delta = (scaled[11:5] != 7'd0) ? 5'd31 : scaled[4:0];

  // ENTRY
  logic entry_clk;

  tcm_clock_gate u_entry_gate (
    .clk     (clk),
    .enable  (load_entry),
    .test_en (test_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= {delta, decision_held};
  end

endmodule
