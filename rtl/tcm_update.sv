// Soft-output update window and LLR word formation.
module tcm_update #(
  parameter int UPDATE_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] in_data,          // bits 47:21 are zero
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        in_last,
  output logic        word_valid,
  output logic [47:0] word_data,
  output logic        flush_done
);

  localparam int DEPTH = UPDATE_DEPTH;
  localparam int GROUPS = (DEPTH + 7) / 8;

  logic held [DEPTH];
  logic any_held;

  always_comb begin
    any_held = 1'b0;
    for (int j = 0; j < DEPTH; j++) begin
      any_held = any_held | held[j];
    end
  end

  // DRAIN

  // After the last record of a stream the window takes empty records at the same
  // four-cycle spacing until no stage holds a word.
  logic       draining;
  logic [1:0] drain_phase;
  logic       drain_tick;
  logic       drain_end;

  assign drain_tick = draining & (drain_phase == 2'd3) & any_held;
  assign drain_end = draining & (drain_phase == 2'd3) & ~any_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_phase <= 2'd0;
      flush_done <= 1'b0;
    end else begin
      if (in_valid & in_last) begin
        draining <= 1'b1;
        drain_phase <= 2'd0;
      end else if (draining) begin
        drain_phase <= drain_phase + 2'd1;
        if (drain_end) begin
          draining <= 1'b0;
        end
      end
      flush_done <= drain_end;
    end
  end

  // ENTRY REGISTER

  logic       enter;
  logic       entry_gclk;
  logic [7:0] entry_hard;
  logic [2:0] entry_rel;
  logic [4:0] entry_delta;
  logic [2:0] entry_diff;
  logic       entry_merged;
  logic       entry_empty;

  assign enter = in_valid | drain_tick;

  tcm_clock_gate u_entry_gate (
    .clk(clk),
    .enable(enter),
    .test_en(test_en),
    .gclk(entry_gclk)
  );

  always_ff @(posedge entry_gclk) begin
    entry_hard <= in_data[7:0];
    entry_rel <= in_data[10:8];
    entry_delta <= in_data[15:11];
    entry_diff <= in_data[18:16];
    entry_merged <= in_data[19];
  end

  always_ff @(posedge entry_gclk or negedge rst_n) begin
    if (!rst_n) begin
      entry_empty <= 1'b1;
    end else begin
      entry_empty <= ~in_valid | in_data[20];
    end
  end

  // GROUP STROBES AND DELTA

  // Each group of eight stages has its own copy of the strobes and of delta, loaded in the
  // shift cycle, and the stages are lowered one cycle after they shift.
  logic [GROUPS-1:0] shift_q;
  logic [GROUPS-1:0] lower_q;
  logic [4:0]        delta_q [GROUPS];
  logic [GROUPS-1:0] merged_q;
  logic [2:0]        diff_q;
  logic [GROUPS-1:0] shift_gclk;         // loads delta, hard bits and held flags

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic       shift;
    logic       lower;
    logic [4:0] delta;
    logic       merged;
    logic       gclk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shift <= 1'b0;
        lower <= 1'b0;
      end else begin
        shift <= enter;
        lower <= shift & ~entry_empty;
      end
    end

    tcm_clock_gate u_delta_gate (
      .clk(clk),
      .enable(shift),
      .test_en(test_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      delta <= entry_delta;
      merged <= entry_merged;
    end

    if (g == 0) begin : g_diff
      logic [2:0] diff;

      always_ff @(posedge gclk) begin
        diff <= entry_diff;
      end

      assign diff_q = diff;
    end

    assign shift_q[g] = shift;
    assign lower_q[g] = lower;
    assign delta_q[g] = delta;
    assign merged_q[g] = merged;
    assign shift_gclk[g] = gclk;
  end

  // STAGES

  logic [7:0] hard [DEPTH];
  logic [4:0] rel [DEPTH][8];

  for (genvar j = 0; j < DEPTH; j++) begin : g_stage
    localparam int G = j / 8;

    logic [7:0] next_hard;
    logic [4:0] next_rel [8];
    logic       next_held;
    logic [7:0] mask;
    logic       gclk;
    logic       stage_held;
    logic [7:0] stage_hard;
    logic [4:0] stage_rel [8];

    if (j == 0) begin : g_first
      assign next_hard = entry_hard;
      assign next_held = ~entry_empty;
      for (genvar i = 0; i < 8; i++) begin : g_bit
        assign next_rel[i] = (i < 3) ? 5'd31 : {entry_rel, 2'b11};
      end
    end else begin : g_next
      assign next_hard = hard[j - 1];
      assign next_held = held[j - 1];
      for (genvar i = 0; i < 8; i++) begin : g_bit
        assign next_rel[i] = rel[j - 1][i];
      end
    end

    // bits that the group's delta lowers in this stage
    if (j < 2) begin : g_mask_near
      assign mask = 8'b1111_1000;
    end else if (j == 2) begin : g_mask_two
      assign mask = 8'b1111_1001;
    end else if (j == 3) begin : g_mask_three
      assign mask = merged_q[G] ? 8'd0 : {5'b11111, diff_q};
    end else begin : g_mask_far
      assign mask = merged_q[G] ? 8'd0 : 8'hFF;
    end

    // Hard bits only move, on the group's shift clock, and reliabilities also drop in place.
    always_ff @(posedge shift_gclk[G] or negedge rst_n) begin
      if (!rst_n) begin
        stage_held <= 1'b0;
      end else begin
        stage_held <= next_held;
      end
    end

    always_ff @(posedge shift_gclk[G]) begin
      stage_hard <= next_hard;
    end

    tcm_clock_gate u_stage_gate (
      .clk(clk),
      .enable(shift_q[G] | lower_q[G]),
      .test_en(test_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      for (int i = 0; i < 8; i++) begin
        if (shift_q[G]) begin
          stage_rel[i] <= next_rel[i];
        end else if (mask[i] && (stage_rel[i] > delta_q[G])) begin
          stage_rel[i] <= delta_q[G];
        end
      end
    end

    assign held[j] = stage_held;
    assign hard[j] = stage_hard;
    for (genvar i = 0; i < 8; i++) begin : g_rel
      assign rel[j][i] = stage_rel[i];
    end
  end

  // LLR WORD

  logic [47:0] leaving_word;
  logic        word_gclk;

  for (genvar i = 0; i < 8; i++) begin : g_llr
    logic [5:0] magnitude;

    assign magnitude = {1'b0, rel[DEPTH - 1][i]};
    assign leaving_word[6 * i +: 6] = hard[DEPTH - 1][i] ? (~magnitude + 6'd1) : magnitude;
  end

  tcm_clock_gate u_word_gate (
    .clk(clk),
    .enable(shift_q[GROUPS - 1]),
    .test_en(test_en),
    .gclk(word_gclk)
  );

  always_ff @(posedge word_gclk) begin
    word_data <= leaving_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= shift_q[GROUPS - 1] & held[DEPTH - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(shift_q[0] && lower_q[0]));
      assert (!(in_valid && draining));
    end
  end

endmodule
