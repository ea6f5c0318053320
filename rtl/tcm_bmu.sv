// Branch-metric unit, subset metrics and subset entries of one trellis step from four soft symbols.
module tcm_bmu (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic [5:0]       sym_i,
  input  logic [5:0]       sym_q,
  input  logic             sym_take,
  input  logic [1:0]       sym_slot,
  input  logic             step_first,     // the step completed by this symbol is step 0
  input  logic [1:0]       delta_scale,
  output logic             bm_valid,
  output logic             bm_first,
  output logic [1:0]       bm_scale,       // DELTA_SCALE of the step, with bm_valid
  output logic [16*9-1:0]  bm,
  output logic [16*8-1:0]  sub_entry
);

  // POINT METRICS
  // m(p) = (320 - r(p)) >> 3 and m(p + 4) = (320 + r(p)) >> 3. Both lie in
  // 0..640 before the shift, so 10-bit wrap-around arithmetic is exact.
  logic [9:0] in_i;
  logic [9:0] in_q;
  logic [9:0] corr [4];
  logic [8*7-1:0] point_metric;

  assign in_i = {{4{sym_i[5]}}, sym_i};
  assign in_q = {{4{sym_q[5]}}, sym_q};

  assign corr[0] = (in_i << 3) - in_i;
  assign corr[1] = ((in_i + in_q) << 2) + (in_i + in_q);
  assign corr[2] = (in_q << 3) - in_q;
  assign corr[3] = ((in_q - in_i) << 2) + (in_q - in_i);

  for (genvar p = 0; p < 4; p++) begin : g_point
    logic [9:0] below;
    logic [9:0] above;
    assign below = 10'd320 - corr[p];
    assign above = 10'd320 + corr[p];
    assign point_metric[7*p +: 7] = 7'(below >> 3);
    assign point_metric[7*(p+4) +: 7] = 7'(above >> 3);
  end

  // SYMBOL REGISTERS
  logic [8*7-1:0] symbol_metric [4];

  for (genvar j = 0; j < 4; j++) begin : g_symbol
    logic           symbol_clk;
    logic [8*7-1:0] metric;

    tcm_clock_gate u_gate (
      .clk     (clk),
      .enable  (sym_take & (sym_slot == 2'(j))),
      .test_en (test_en),
      .gclk    (symbol_clk)
    );

    always_ff @(posedge symbol_clk) begin
      metric <= point_metric;
    end

    assign symbol_metric[j] = metric;
  end

  // SEQUENCE
  // After symbol 1 (pair A) or symbol 3 (pair B) the pair unit runs two
  // cycles, first-symbol subset bit 0 then 1. Subsets with c2 = 0 are
  // formed beside the second pair B cycle and those with c2 = 1 in the
  // next, so bm_valid comes four cycles after symbol 3, while the step index
  // from stream control still names this step. The next step's pair A
  // overwrites each A half no earlier than the end of the cycle that last
  // reads it.
  logic [1:0] pair_go;            // pair unit cycle with first subset bit 0, 1
  logic [1:0] pair_b;
  logic [2:0] step_go;            // the two pair B cycles, then the second subset cycle
  logic [2:0] first_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_go <= 2'b00;
      pair_b <= 2'b00;
      step_go <= 3'b000;
      first_go <= 3'b000;
      bm_valid <= 1'b0;
      bm_first <= 1'b0;
    end else begin
      pair_go <= {pair_go[0], sym_take & sym_slot[0]};
      pair_b <= {pair_b[0], sym_slot[1]};
      step_go <= {step_go[1:0], sym_take & (sym_slot == 2'd3)};
      first_go <= {first_go[1:0], sym_take & (sym_slot == 2'd3) & step_first};
      bm_valid <= step_go[2];
      bm_first <= first_go[2];
    end
  end

  // STEP SCALE
  // Each step takes DELTA_SCALE as its fourth symbol is taken. ENABLE is 1
  // then, so the register still holds the value the stream started with,
  // and a register reset after it cannot reach the step. The next step
  // overwrites it no earlier than the edge that passes it on with bm_valid.
  always_ff @(posedge clk) begin
    if (sym_take && sym_slot == 2'd3) begin
      bm_scale <= delta_scale;
    end
  end

  // no pair unit cycle with another
  always_ff @(posedge clk) begin
    if (rst_n && pair_go[0]) begin
      assert (!pair_go[1]);
    end
  end

  // PAIR UNIT
  // The pair unit sees the first symbol's metrics at p = 2 n + c_first, so
  // one unit with the option index n serves both halves.
  logic           phase;
  logic           use_b;
  logic [8*7-1:0] pair_first;
  logic [4*7-1:0] pair_first_half;
  logic [8*7-1:0] pair_second;
  logic [4*8-1:0] pair_best;
  logic [4*2-1:0] pair_option;
  logic [4*3-1:0] pair_gap;

  assign phase = pair_go[1];
  assign use_b = phase ? pair_b[1] : pair_b[0];
  assign pair_first = use_b ? symbol_metric[2] : symbol_metric[0];
  assign pair_second = use_b ? symbol_metric[3] : symbol_metric[1];

  for (genvar n = 0; n < 4; n++) begin : g_fold
    assign pair_first_half[7*n +: 7] = phase ? pair_first[7*(2*n+1) +: 7] : pair_first[7*(2*n) +: 7];
  end

  tcm_bmu_pair u_pair (
    .first_metric  (pair_first_half),
    .second_metric (pair_second),
    .best          (pair_best),
    .option        (pair_option),
    .gap           (pair_gap)
  );

  // PAIR TABLES
  // Half h of a table holds the four combos {q, c_second} of c_first = h.
  logic [4*8-1:0] a_best [2];
  logic [4*2-1:0] a_option [2];
  logic [4*3-1:0] a_gap [2];
  logic [4*8-1:0] b_best [2];
  logic [4*2-1:0] b_option [2];
  logic [4*3-1:0] b_gap [2];

  for (genvar h = 0; h < 2; h++) begin : g_table
    logic           a_clk;
    logic           b_clk;
    logic [4*13-1:0] a_word;
    logic [4*13-1:0] b_word;

    tcm_clock_gate u_a_gate (
      .clk     (clk),
      .enable  (pair_go[h] & ~use_b),
      .test_en (test_en),
      .gclk    (a_clk)
    );

    tcm_clock_gate u_b_gate (
      .clk     (clk),
      .enable  (pair_go[h] & use_b),
      .test_en (test_en),
      .gclk    (b_clk)
    );

    always_ff @(posedge a_clk) begin
      a_word <= {pair_gap, pair_option, pair_best};
    end

    always_ff @(posedge b_clk) begin
      b_word <= {pair_gap, pair_option, pair_best};
    end

    assign a_best[h] = a_word[0 +: 32];
    assign a_option[h] = a_word[32 +: 8];
    assign a_gap[h] = a_word[40 +: 12];
    assign b_best[h] = b_word[0 +: 32];
    assign b_option[h] = b_word[32 +: 8];
    assign b_gap[h] = b_word[40 +: 12];
  end

  // SUBSET METRICS AND ENTRIES
  // Lane {c3, c1, c0} serves the subset with c2 = 0 in the first subset
  // cycle and with c2 = 1 in the second. S2 - BM is the least of |T1 - T0|
  // and the two pair gaps at q*, and min(7, x >> 3) can be taken on each
  // term before the minimum.
  logic            c2;
  logic [8*9-1:0]  lane_metric;
  logic [8*8-1:0]  lane_entry;

  assign c2 = step_go[2];

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    localparam int C0 = lane % 2;
    localparam int C1 = (lane / 2) % 2;
    localparam int C3 = lane / 4;
    localparam int A0 = C1;                 // entry {q = 0, c1} of A half c0
    localparam int A1 = C1 + 2;
    localparam int B0 = C3;                 // entry {q = 0, c3} of B half c2
    localparam int B1 = C3 + 2;

    logic [7:0] b_best0;
    logic [7:0] b_best1;
    logic [2:0] b_gap0;
    logic [2:0] b_gap1;
    logic [1:0] b_option0;
    logic [1:0] b_option1;
    logic [8:0] total0;
    logic [8:0] total1;
    logic [9:0] total_diff;
    logic       parity;
    logic [8:0] distance;
    logic [5:0] distance_eighths;
    logic [2:0] distance_rel;
    logic [2:0] gap_a;
    logic [2:0] gap_b;
    logic [2:0] rel_ab;
    logic [2:0] rel;
    logic [1:0] option_a;
    logic [1:0] option_b;

    assign b_best0 = c2 ? b_best[1][8*B0 +: 8] : b_best[0][8*B0 +: 8];
    assign b_best1 = c2 ? b_best[1][8*B1 +: 8] : b_best[0][8*B1 +: 8];
    assign b_gap0 = c2 ? b_gap[1][3*B0 +: 3] : b_gap[0][3*B0 +: 3];
    assign b_gap1 = c2 ? b_gap[1][3*B1 +: 3] : b_gap[0][3*B1 +: 3];
    assign b_option0 = c2 ? b_option[1][2*B0 +: 2] : b_option[0][2*B0 +: 2];
    assign b_option1 = c2 ? b_option[1][2*B1 +: 2] : b_option[0][2*B1 +: 2];

    assign total0 = {1'b0, a_best[C0][8*A0 +: 8]} + {1'b0, b_best0};
    assign total1 = {1'b0, a_best[C0][8*A1 +: 8]} + {1'b0, b_best1};
    assign total_diff = {1'b0, total1} - {1'b0, total0};
    assign parity = total_diff[9];          // T1 < T0
    assign distance = parity ? 9'(-total_diff) : total_diff[8:0];
    assign distance_eighths = 6'(distance >> 3);
    assign distance_rel = (distance_eighths > 6'd7) ? 3'd7 : distance_eighths[2:0];

    assign gap_a = parity ? a_gap[C0][3*A1 +: 3] : a_gap[C0][3*A0 +: 3];
    assign gap_b = parity ? b_gap1 : b_gap0;
    assign rel_ab = (gap_a < gap_b) ? gap_a : gap_b;
    assign rel = (distance_rel < rel_ab) ? distance_rel : rel_ab;

    assign option_a = parity ? a_option[C0][2*A1 +: 2] : a_option[C0][2*A0 +: 2];
    assign option_b = parity ? b_option1 : b_option0;

    assign lane_metric[9*lane +: 9] = parity ? total1 : total0;
    assign lane_entry[8*lane +: 8] = {rel, option_b[1], option_a[1], option_b[0],
                                      option_a[0] ^ parity, option_a[0]};
  end

  // OUTPUT REGISTERS
  // The c2 = 0 lanes are held one cycle, then both halves load together.
  logic           low_clk;
  logic           out_clk;
  logic [8*9-1:0] low_metric;
  logic [8*8-1:0] low_entry;

  tcm_clock_gate u_low_gate (
    .clk     (clk),
    .enable  (step_go[1]),
    .test_en (test_en),
    .gclk    (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_metric <= lane_metric;
    low_entry <= lane_entry;
  end

  tcm_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (step_go[2]),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : g_out
    localparam int C = (lane % 4) + 8 * (lane / 4);   // subset of the lane at c2 = 0
    always_ff @(posedge out_clk) begin
      bm[9*C +: 9] <= low_metric[9*lane +: 9];
      bm[9*(C+4) +: 9] <= lane_metric[9*lane +: 9];
      sub_entry[8*C +: 8] <= low_entry[8*lane +: 8];
      sub_entry[8*(C+4) +: 8] <= lane_entry[8*lane +: 8];
    end
  end

endmodule
