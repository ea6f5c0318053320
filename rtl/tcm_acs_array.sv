// Sixteen ACS units with the path-metric bank, the decision and subset writes and the best state.
module tcm_acs_array (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             bm_valid,
  input  logic             bm_first,
  input  logic [16*9-1:0]  bm,
  input  logic [16*8-1:0]  sub_entry,
  input  logic [1:0]       bm_scale,
  output logic [3:0]       dec_we,
  output logic [4*10-1:0]  dec_addr,
  output logic [4*32-1:0]  dec_data,
  output logic             sub_we,
  output logic [9:0]       sub_addr,
  output logic [31:0]      sub_data,
  output logic             step_written,
  output logic [7:0]       written_position,
  output logic [5:0]       best_state
);

  // STEP SEQUENCE
  // Cycle g of a step is marked by cycle_flag[g], and g = 0 is the cycle
  // after bm_valid. The branch metrics and subset entries are read in the
  // bm_valid cycle and the next three, while the BMU still holds them.
  // Step 0 of a stream takes the start metrics as it enters, while the
  // last step of the stream before may still be in its last cycle.
  logic [3:0] cycle_flag;
  logic       step_active;
  logic [1:0] cycle_g;
  logic [3:0] next_onehot;
  logic       parity;             // 1: PM_k is stored transposed
  logic       first_step;
  logic       parity_next;
  logic       first_next;

  assign step_active = |cycle_flag;
  assign cycle_g = {cycle_flag[2] | cycle_flag[3], cycle_flag[1] | cycle_flag[3]};
  assign next_onehot = {cycle_flag[2:0], ~|cycle_flag[2:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_flag <= 4'b0000;
    end else begin
      cycle_flag <= {cycle_flag[2:0], bm_valid};
    end
  end

  // bm_valid at least four cycles apart
  always_ff @(posedge clk) begin
    if (rst_n && bm_valid) begin
      assert (cycle_flag[2:0] == 3'b000);
    end
  end

  always_comb begin
    parity_next = parity;
    first_next = first_step;
    if (bm_valid & bm_first) begin
      parity_next = 1'b0;
      first_next = 1'b1;
    end else if (cycle_flag[3]) begin
      parity_next = ~parity;
      first_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
      first_step <= 1'b0;
    end else begin
      parity <= parity_next;
      first_step <= first_next;
    end
  end

  // PATH METRIC BANK
  // PM_k(a, b) sits at bank[a][b] when parity is 0 and at bank[b][a] when
  // it is 1. Cycle g uses rows (or columns) 2g and 2g+1 and writes PM_(k+1)
  // into the same rows (or columns) in the other orientation.
  logic [11:0] bank [8][8];
  logic [11:0] pm_new [16];

  for (genvar row_block = 0; row_block < 4; row_block++) begin : g_row_block
    for (genvar column_block = 0; column_block < 4; column_block++) begin : g_column_block
      logic block_clk;

      tcm_clock_gate u_gate (
        .clk     (clk),
        .enable  (parity ? cycle_flag[column_block] : cycle_flag[row_block]),
        .test_en (test_en),
        .gclk    (block_clk)
      );

      for (genvar di = 0; di < 2; di++) begin : g_row
        for (genvar dj = 0; dj < 2; dj++) begin : g_column
          localparam int I = 2 * row_block + di;
          localparam int J = 2 * column_block + dj;
          logic [11:0] metric;
          always_ff @(posedge block_clk) begin
            metric <= parity ? pm_new[2*I + (J % 2)] : pm_new[2*J + (I % 2)];
          end
          assign bank[I][J] = metric;
        end
      end
    end
  end

  // PREDECESSOR REGISTERS
  // pred[j] holds PM_k(16g + j) for the coming cycle g, read from the bank
  // one cycle ahead. In the last cycle of a step the four metrics of
  // b = 6 and 7 that the next step reads first are still being computed,
  // so they bypass the bank. The first step of a stream reads the start
  // metrics, 0 for state 0 and 384 for the rest.
  logic [11:0] pred [16];
  logic        pred_clk;
  logic        bypass;

  assign bypass = cycle_flag[3];

  tcm_clock_gate u_pred_gate (
    .clk     (clk),
    .enable  (step_active | (bm_valid & bm_first)),
    .test_en (test_en),
    .gclk    (pred_clk)
  );

  for (genvar j = 0; j < 16; j++) begin : g_pred
    localparam int HIGH = j / 8;
    localparam int LOW = j % 8;
    logic [11:0] read;
    logic [11:0] next;

    always_comb begin
      read = 12'd0;
      for (int g = 0; g < 4; g++) begin
        read = read
               | ({12{next_onehot[g] & ~parity_next}} & bank[2*g + HIGH][LOW])
               | ({12{next_onehot[g] & parity_next}} & bank[LOW][2*g + HIGH]);
      end
    end

    if (LOW >= 6) begin : g_bypass
      assign next = first_next ? 12'd384 : (bypass ? pm_new[2*HIGH + LOW - 6] : read);
    end else if (j == 0) begin : g_state0
      assign next = first_next ? (next_onehot[0] ? 12'd0 : 12'd384) : read;
    end else begin : g_read
      assign next = first_next ? 12'd384 : read;
    end

    always_ff @(posedge pred_clk) begin
      pred[j] <= next;
    end
  end

  // BRANCH METRIC REGISTERS
  // The subset label is linear in the state bits, and g only enters through
  // b1 and b2, so c(a, 2g + b0, x) = c(a, b0, x) ^ c(0, 2g, 0). The branch
  // metrics are loaded permuted for the coming cycle, and every unit reads
  // them at its g = 0 label.
  function automatic int subset_of(int a, int b, int x);
    int c0;
    int c1;
    int c2;
    int c3;
    c0 = ((a >> 2) ^ (b >> 1) ^ (b >> 2) ^ x ^ (x >> 1)) & 1;
    c1 = (a ^ (a >> 2) ^ b ^ (b >> 1) ^ (b >> 2) ^ x) & 1;
    c2 = ((a >> 1) ^ (b >> 1) ^ (x >> 2)) & 1;
    c3 = (a ^ (b >> 1) ^ x ^ (x >> 2)) & 1;
    return c0 + 2 * c1 + 4 * c2 + 8 * c3;
  endfunction

  logic [8:0] bm_cycle [16];
  logic       load_ahead;
  logic       bm_clk;

  assign load_ahead = bm_valid | cycle_flag[0] | cycle_flag[1] | cycle_flag[2];

  tcm_clock_gate u_bm_gate (
    .clk     (clk),
    .enable  (load_ahead),
    .test_en (test_en),
    .gclk    (bm_clk)
  );

  for (genvar c = 0; c < 16; c++) begin : g_perm
    logic [8:0] next;

    always_comb begin
      next = 9'd0;
      for (int g = 0; g < 4; g++) begin
        next = next | ({9{next_onehot[g]}} & bm[9*(c ^ subset_of(0, 2*g, 0)) +: 9]);
      end
    end

    always_ff @(posedge bm_clk) begin
      bm_cycle[c] <= next;
    end
  end

  // STEP SCALE
  // A step's scale is taken with bm_valid and follows each state into the
  // entry stage, where its delta is formed, so the last states of a step
  // keep it while the next step enters.
  logic [1:0] step_scale;
  logic [1:0] entry_scale;

  always_ff @(posedge clk) begin
    if (bm_valid) begin
      step_scale <= bm_scale;
    end
    if (step_active) begin
      entry_scale <= step_scale;
    end
  end

  // ACS UNITS
  logic        entry_stage;
  logic [11:0] pm_held [16];
  logic [7:0]  unit_entry [16];

  for (genvar n = 0; n < 16; n++) begin : g_unit
    localparam int A = n / 2;
    localparam int B0 = n % 2;
    logic [8*12-1:0] unit_pm;
    logic [8*9-1:0]  unit_bm;

    for (genvar x = 0; x < 8; x++) begin : g_branch
      localparam int C = subset_of(A, B0, x);
      assign unit_pm[12*x +: 12] = pred[8*B0 + x];
      assign unit_bm[9*x +: 9] = bm_cycle[C];
    end

    tcm_acs u_acs (
      .clk         (clk),
      .test_en     (test_en),
      .load_stage  (step_active),
      .load_entry  (entry_stage),
      .delta_scale (entry_scale),
      .pm_in       (unit_pm),
      .bm_in       (unit_bm),
      .pm_out      (pm_new[n]),
      .pm_held     (pm_held[n]),
      .entry       (unit_entry[n])
    );

  end

  // WRITE PIPELINE
  logic       write_stage;
  logic [1:0] entry_g;
  logic [1:0] write_g;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_stage <= 1'b0;
      write_stage <= 1'b0;
      entry_g <= 2'd0;
      write_g <= 2'd0;
    end else begin
      entry_stage <= step_active;
      write_stage <= entry_stage;
      entry_g <= cycle_g;
      write_g <= entry_g;
    end
  end

  // RING POSITION
  // The position runs on across streams. It is taken with bm_valid and
  // passed on in cycle g = 0, so that the last writes of a step still see
  // it when the next step has entered.
  logic       position_clk;
  logic       held_clk;
  logic [7:0] position;
  logic [7:0] position_held;
  logic [7:0] position_write;

  tcm_clock_gate u_position_gate (
    .clk     (clk),
    .enable  (bm_valid),
    .test_en (test_en),
    .gclk    (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 8'd0;
    end else begin
      position <= position + 8'd1;
    end
  end

  always_ff @(posedge position_clk) begin
    position_held <= position;
  end

  tcm_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (cycle_flag[0]),
    .test_en (test_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    position_write <= position_held;
  end

  // DECISION WRITE BUFFER
  // The sixteen entries of cycle g sit in the unit registers for one cycle
  // and go to D_g as four words, word w in the w-th cycle after that, so
  // word w of every cycle is delayed by w cycles. write_phase[s] marks the
  // s-th cycle after the entries of g = 0 are in the unit registers, and
  // D_g writes word s - g in it.
  logic [6:0]  write_phase;
  logic [31:0] word_delay1 [1];
  logic [31:0] word_delay2 [2];
  logic [31:0] word_delay3 [3];
  logic [31:0] word_out [4];
  logic        buffer_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_phase <= 7'd0;
    end else begin
      write_phase <= {write_phase[5:0], entry_stage & (entry_g == 2'd0)};
    end
  end

  tcm_clock_gate u_buffer_gate (
    .clk     (clk),
    .enable  (|write_phase[5:0]),
    .test_en (test_en),
    .gclk    (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    word_delay1[0] <= {unit_entry[7], unit_entry[6], unit_entry[5], unit_entry[4]};
    word_delay2[0] <= {unit_entry[11], unit_entry[10], unit_entry[9], unit_entry[8]};
    word_delay2[1] <= word_delay2[0];
    word_delay3[0] <= {unit_entry[15], unit_entry[14], unit_entry[13], unit_entry[12]};
    word_delay3[1] <= word_delay3[0];
    word_delay3[2] <= word_delay3[1];
  end

  assign word_out[0] = {unit_entry[3], unit_entry[2], unit_entry[1], unit_entry[0]};
  assign word_out[1] = word_delay1[0];
  assign word_out[2] = word_delay2[1];
  assign word_out[3] = word_delay3[2];

  // Each memory takes the position of its step in the cycle before its
  // first write, D0 from the array and the others from the memory before.
  logic [7:0] memory_position [4];
  logic [3:0] position_load;

  assign position_load = {write_phase[2:0], entry_stage & (entry_g == 2'd0)};

  for (genvar g = 0; g < 4; g++) begin : g_dec_write
    logic [3:0]  phase;
    logic [31:0] data;
    logic        gclk;
    logic [7:0]  stored;

    assign phase = write_phase[g +: 4];

    always_comb begin
      data = 32'd0;
      for (int w = 0; w < 4; w++) begin
        data = data | ({32{phase[w]}} & word_out[w]);
      end
    end

    tcm_clock_gate u_gate (
      .clk     (clk),
      .enable  (position_load[g]),
      .test_en (test_en),
      .gclk    (gclk)
    );

    if (g == 0) begin : g_first
      always_ff @(posedge gclk) begin
        stored <= position_write;
      end
    end else begin : g_next
      always_ff @(posedge gclk) begin
        stored <= memory_position[g - 1];
      end
    end

    assign memory_position[g] = stored;

    assign dec_we[g] = |phase;
    assign dec_addr[10*g +: 10] = {memory_position[g], phase[3] | phase[2], phase[3] | phase[1]};
    assign dec_data[32*g +: 32] = data;
  end

  // The step is readable from the cycle after its last write to D3.
  assign step_written = write_phase[6];
  assign written_position = memory_position[3];

  // SUBSET WRITES
  // Word g is taken in the cycle before cycle g and written in cycle g.
  logic [1:0] next_g;
  logic       sub_clk;

  assign next_g = {next_onehot[2] | next_onehot[3], next_onehot[1] | next_onehot[3]};

  tcm_clock_gate u_sub_gate (
    .clk     (clk),
    .enable  (load_ahead),
    .test_en (test_en),
    .gclk    (sub_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_we <= 1'b0;
    end else begin
      sub_we <= load_ahead;
    end
  end

  always_ff @(posedge sub_clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_addr <= 10'd0;
    end else begin
      sub_addr <= {bm_valid ? position : position_held, next_g};
    end
  end

  always_ff @(posedge sub_clk) begin
    sub_data <= sub_entry[32*next_g +: 32];
  end

  // BEST STATE, FIRST STAGE
  // The sixteen metrics of one cycle are in state order, so the lower unit
  // wins when no worse. Each half of eight is reduced to one. Both stages
  // have a whole cycle, so their arithmetic is left to synthesis.
  function automatic logic no_worse(logic [11:0] a, logic [11:0] b);
    logic [11:0] difference;
    difference = a - b;
    return (difference == 12'd0) | difference[11];
  endfunction

  logic [11:0] half_metric [2];
  logic [2:0]  half_index [2];
  logic [11:0] half_metric_held [2];
  logic [2:0]  half_index_held [2];

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [11:0] metric1 [4];
    logic [0:0]  index1 [4];
    logic [11:0] metric2 [2];
    logic [1:0]  index2 [2];
    logic [3:0]  first1;
    logic [1:0]  first2;
    logic        first3;

    for (genvar i = 0; i < 4; i++) begin : g_level1
      assign first1[i] = no_worse(pm_held[8*h + 2*i], pm_held[8*h + 2*i + 1]);
      assign metric1[i] = first1[i] ? pm_held[8*h + 2*i] : pm_held[8*h + 2*i + 1];
      assign index1[i] = ~first1[i];
    end

    for (genvar i = 0; i < 2; i++) begin : g_level2
      assign first2[i] = no_worse(metric1[2*i], metric1[2*i+1]);
      assign metric2[i] = first2[i] ? metric1[2*i] : metric1[2*i+1];
      assign index2[i] = first2[i] ? {1'b0, index1[2*i]} : {1'b1, index1[2*i+1]};
    end

    assign first3 = no_worse(metric2[0], metric2[1]);
    assign half_metric[h] = first3 ? metric2[0] : metric2[1];
    assign half_index[h] = first3 ? {1'b0, index2[0]} : {1'b1, index2[1]};
  end

  logic entry_clk;

  tcm_clock_gate u_entry_gate (
    .clk     (clk),
    .enable  (entry_stage),
    .test_en (test_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    half_metric_held[0] <= half_metric[0];
    half_metric_held[1] <= half_metric[1];
    half_index_held[0] <= half_index[0];
    half_index_held[1] <= half_index[1];
  end

  // BEST STATE, SECOND STAGE
  // Unit n of cycle g holds state {n[3:1], g, n[0]}. Across cycles the
  // state order is not the cycle order, so a tie goes to the lower a.
  logic        lower_half;
  logic [11:0] cycle_metric;
  logic [3:0]  cycle_unit;
  logic [5:0]  cycle_state;
  logic [11:0] running_metric;
  logic [5:0]  running_state;
  logic        running_no_worse;
  logic        take_cycle;
  logic [11:0] chosen_metric;
  logic [5:0]  chosen_state;

  assign lower_half = no_worse(half_metric_held[0], half_metric_held[1]);
  assign cycle_metric = lower_half ? half_metric_held[0] : half_metric_held[1];
  assign cycle_unit = lower_half ? {1'b0, half_index_held[0]} : {1'b1, half_index_held[1]};
  assign cycle_state = {cycle_unit[3:1], write_g, cycle_unit[0]};
  assign running_no_worse = no_worse(running_metric, cycle_metric);

  assign take_cycle = (write_g == 2'd0)
                      | ~running_no_worse
                      | ((running_metric == cycle_metric) & (cycle_unit[3:1] < running_state[5:3]));
  assign chosen_metric = take_cycle ? cycle_metric : running_metric;
  assign chosen_state = take_cycle ? cycle_state : running_state;

  logic running_clk;

  tcm_clock_gate u_running_gate (
    .clk     (clk),
    .enable  (write_stage),
    .test_en (test_en),
    .gclk    (running_clk)
  );

  always_ff @(posedge running_clk) begin
    running_metric <= chosen_metric;
    running_state <= chosen_state;
  end

  logic best_clk;
  logic last_write;

  assign last_write = write_stage & (write_g == 2'd3);

  tcm_clock_gate u_best_gate (
    .clk     (clk),
    .enable  (last_write),
    .test_en (test_en),
    .gclk    (best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_state <= 6'd0;
    end else begin
      best_state <= chosen_state;
    end
  end

endmodule
