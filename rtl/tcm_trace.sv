// Survivor and competing path trace of one output block, newest record first.
module tcm_trace (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         step_done,
  input  logic [15:0]  done_step,
  input  logic [5:0]   best_state,
  input  logic         stream_start,
  input  logic [15:0]  last_step,
  input  logic         last_valid,
  input  logic         flushing,
  output logic         dmem_rd_en,
  output logic [9:0]   dmem_rd_addr,
  input  logic [127:0] dmem_rd_data,
  output logic         smem_rd_en,
  output logic [9:0]   smem_rd_addr,
  input  logic [31:0]  smem_rd_data,
  output logic         rec_valid,
  output logic [47:0]  rec_data,
  output logic [5:0]   rec_index,
  output logic         rec_bank,
  output logic         block_done,
  output logic         block_last
);

  // Cycle n of a trace counts from the cycle after step_done. Survivor reads are issued in
  // the even cycles 0 to 194, competing and subset reads in the odd cycles 69 to 195, and the
  // record of output step k leaves in cycle 2 r + 9, where r = 64 B + 95 - k is its read.
  localparam logic [7:0] SURV_LAST = 8'd194;
  localparam logic [7:0] COMP_FIRST = 8'd69;
  localparam logic [7:0] COMP_LAST = 8'd195;
  localparam logic [7:0] ZERO_FIRST = 8'd194;   // data of reads of steps -1 and -2 in block 0
  localparam logic [7:0] ZERO_LAST = 8'd197;
  localparam logic [7:0] TRACE_LAST = 8'd199;
  localparam logic [7:0] COMP_LAG = 8'd34;      // competing read of step k - 2 against step 64 B + 95
  localparam logic [7:0] OUTPUT_LAG = 8'd32;

  // TRIGGER

  logic       started;
  logic       first_block;
  logic       busy;
  logic [7:0] cycle;
  logic       trigger;

  assign trigger = step_done & (done_step[5:0] == 6'd31) & (started | (done_step[15:6] == 10'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      first_block <= 1'b0;
      busy <= 1'b0;
      cycle <= 8'd0;
    end else begin
      if (stream_start) begin
        started <= 1'b0;
      end else if (trigger) begin
        started <= 1'b1;
      end

      if (trigger) begin
        first_block <= ~started;
        busy <= 1'b1;
        cycle <= 8'd0;
      end else if (busy) begin
        cycle <= cycle + 8'd1;
        if (cycle == TRACE_LAST) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // BLOCK SETUP

  logic [9:0] block_high;
  logic       bank;
  logic       setup_gclk;

  tcm_clock_gate u_setup_gate (
    .clk(clk),
    .enable(trigger),
    .test_en(test_en),
    .gclk(setup_gclk)
  );

  always_ff @(posedge setup_gclk or negedge rst_n) begin
    if (!rst_n) begin
      block_high <= 10'd0;
      bank <= 1'b0;
    end else begin
      block_high <= done_step[15:6] - 10'd1;
      bank <= ~done_step[6];
    end
  end

  // SLOT FLAGS

  // Each flag is registered one cycle ahead from the cycle count, so that the read address
  // and lane selects are driven by flops.
  logic surv_read;
  logic comp_read;
  logic first_read;
  logic read_d1;
  logic surv_d1;
  logic comp_d1;
  logic surv_select;
  logic comp_select;
  logic record_strobe;
  logic zero_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      surv_read <= 1'b0;
      comp_read <= 1'b0;
      first_read <= 1'b0;
      read_d1 <= 1'b0;
      surv_d1 <= 1'b0;
      comp_d1 <= 1'b0;
      surv_select <= 1'b0;
      comp_select <= 1'b0;
      record_strobe <= 1'b0;
      zero_select <= 1'b0;
    end else begin
      surv_read <= trigger | (busy & cycle[0] & (cycle < SURV_LAST));
      comp_read <= busy & ~cycle[0] & (cycle >= COMP_FIRST - 8'd1) & (cycle < COMP_LAST);
      first_read <= trigger;
      read_d1 <= surv_read | comp_read;
      surv_d1 <= surv_read;
      comp_d1 <= comp_read;
      surv_select <= surv_d1;
      comp_select <= comp_d1;
      record_strobe <= comp_select;
      zero_select <= first_block & busy & (cycle >= ZERO_FIRST - 8'd1) & (cycle < ZERO_LAST);
    end
  end

  // READ DATA REGISTERS

  logic [127:0] dmem_q;
  logic [31:0]  smem_q;
  logic         dmem_gclk;
  logic         smem_gclk;

  tcm_clock_gate u_dmem_gate (
    .clk(clk),
    .enable(read_d1),
    .test_en(test_en),
    .gclk(dmem_gclk)
  );

  always_ff @(posedge dmem_gclk) begin
    dmem_q <= dmem_rd_data;
  end

  tcm_clock_gate u_smem_gate (
    .clk(clk),
    .enable(comp_d1),
    .test_en(test_en),
    .gclk(smem_gclk)
  );

  always_ff @(posedge smem_gclk) begin
    smem_q <= smem_rd_data;
  end

  // LANE AND MACRO SELECT

  logic       lane_high;
  logic       lane_low;
  logic [1:0] macro_select;
  logic [7:0] lane_pick [4];
  logic [2:0] lane_other [4];
  logic [7:0] select_entry;
  logic [2:0] select_partner;
  logic [2:0] select_x;

  // Every macro picks its own lane, and the partner lane differs in the low lane bit.
  for (genvar m = 0; m < 4; m++) begin : g_lane
    logic [31:0] word;
    logic [7:0]  even_lane;
    logic [7:0]  odd_lane;

    assign word = dmem_q[32 * m +: 32];
    assign even_lane = lane_high ? word[23:16] : word[7:0];
    assign odd_lane = lane_high ? word[31:24] : word[15:8];
    assign lane_pick[m] = lane_low ? odd_lane : even_lane;
    assign lane_other[m] = lane_low ? even_lane[2:0] : odd_lane[2:0];
  end

  assign select_entry = zero_select ? 8'd0 : lane_pick[macro_select];
  assign select_partner = zero_select ? 3'd0 : lane_other[macro_select];
  assign select_x = select_entry[2:0];

  // SURVIVOR STATE AND HISTORY

  logic [5:0] current;
  logic [7:0] surv_step;
  logic       current_gclk;
  logic       surv_step_gclk;

  // History level 0 holds the newest survivor read: its state, entry and partner decision.
  logic [5:0] hist_state [3];
  logic [7:0] hist_entry [3];
  logic [2:0] hist_partner [3];
  logic       hist_gclk;

  tcm_clock_gate u_current_gate (
    .clk(clk),
    .enable(trigger | surv_select),
    .test_en(test_en),
    .gclk(current_gclk)
  );

  always_ff @(posedge current_gclk or negedge rst_n) begin
    if (!rst_n) begin
      current <= 6'd0;
    end else begin
      current <= trigger ? best_state : {current[2:0], select_x};
    end
  end

  tcm_clock_gate u_surv_step_gate (
    .clk(clk),
    .enable(trigger | surv_read),
    .test_en(test_en),
    .gclk(surv_step_gclk)
  );

  always_ff @(posedge surv_step_gclk or negedge rst_n) begin
    if (!rst_n) begin
      surv_step <= 8'd0;
    end else begin
      surv_step <= trigger ? done_step[7:0] : surv_step - 8'd1;
    end
  end

  tcm_clock_gate u_hist_gate (
    .clk(clk),
    .enable(surv_select),
    .test_en(test_en),
    .gclk(hist_gclk)
  );

  always_ff @(posedge hist_gclk) begin
    hist_state[0] <= current;
    hist_entry[0] <= select_entry;
    hist_partner[0] <= select_partner;
    for (int i = 1; i < 3; i++) begin
      hist_state[i] <= hist_state[i - 1];
      hist_entry[i] <= hist_entry[i - 1];
      hist_partner[i] <= hist_partner[i - 1];
    end
  end

  // COMPETING AND SUBSET READS

  logic [7:0] comp_step;
  logic [7:0] output_step;
  logic       comp_step_gclk;
  logic [2:0] output_a;
  logic [2:0] output_b;
  logic [2:0] output_x;
  logic [3:0] subset;

  tcm_clock_gate u_comp_step_gate (
    .clk(clk),
    .enable(trigger | comp_read),
    .test_en(test_en),
    .gclk(comp_step_gclk)
  );

  always_ff @(posedge comp_step_gclk or negedge rst_n) begin
    if (!rst_n) begin
      comp_step <= 8'd0;
      output_step <= 8'd0;
    end else begin
      comp_step <= trigger ? done_step[7:0] - COMP_LAG : comp_step - 8'd1;
      output_step <= trigger ? done_step[7:0] - OUTPUT_LAG : output_step - 8'd1;
    end
  end

  // In a competing read cycle level 1 holds the read of step k and level 0 that of step k - 1.
  assign output_a = hist_state[1][5:3];
  assign output_b = hist_state[1][2:0];
  assign output_x = hist_entry[1][2:0];
  assign subset[0] = output_a[2] ^ output_b[1] ^ output_b[2] ^ output_x[0] ^ output_x[1];
  assign subset[1] = output_a[0] ^ output_a[2] ^ output_b[0] ^ output_b[1] ^ output_b[2] ^ output_x[0];
  assign subset[2] = output_a[1] ^ output_b[1] ^ output_x[2];
  assign subset[3] = output_a[0] ^ output_b[1] ^ output_x[0] ^ output_x[2];

  assign smem_rd_en = comp_read;
  assign smem_rd_addr = {output_step, subset[3:2]};

  logic [1:0] subset_lane;
  logic       subset_gclk;

  tcm_clock_gate u_subset_gate (
    .clk(clk),
    .enable(comp_read),
    .test_en(test_en),
    .gclk(subset_gclk)
  );

  always_ff @(posedge subset_gclk) begin
    subset_lane <= subset[1:0];
  end

  // DECISION MEMORY PORT

  logic [1:0] surv_low;

  assign surv_low = first_read ? current[2:1] : select_x[2:1];
  assign dmem_rd_en = surv_read | comp_read;
  assign dmem_rd_addr = comp_read ? {comp_step, hist_partner[0][2:1]} : {surv_step, surv_low};

  // The competing read reaches state (x ^ 1, y') at node k - 1.
  logic select_gclk;

  tcm_clock_gate u_select_gate (
    .clk(clk),
    .enable(surv_d1 | comp_d1),
    .test_en(test_en),
    .gclk(select_gclk)
  );

  always_ff @(posedge select_gclk or negedge rst_n) begin
    if (!rst_n) begin
      lane_high <= 1'b0;
      lane_low <= 1'b0;
      macro_select <= 2'd0;
    end else if (surv_d1) begin
      lane_high <= current[3];
      lane_low <= current[0];
      macro_select <= current[5:4];
    end else begin
      lane_high <= ~hist_entry[1][0];
      lane_low <= hist_partner[0][0];
      macro_select <= hist_entry[1][2:1];
    end
  end

  // COMPETING RESULT AND SUBSET ENTRY

  logic [2:0] comp_z;
  logic [7:0] subset_entry;
  logic       comp_gclk;

  tcm_clock_gate u_comp_gate (
    .clk(clk),
    .enable(comp_select),
    .test_en(test_en),
    .gclk(comp_gclk)
  );

  always_ff @(posedge comp_gclk) begin
    comp_z <= select_x;
    subset_entry <= smem_q[8 * subset_lane +: 8];
  end

  // RECORD

  logic [5:0]  record_position;
  logic        record_gclk;
  logic        position_gclk;
  logic        end_block;
  logic [2:0]  rec_y;
  logic [2:0]  rec_y_partner;
  logic [2:0]  rec_z;
  logic        rec_merged;
  logic        rec_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_block <= 1'b0;
    end else begin
      end_block <= last_valid & flushing & (block_high == last_step[15:6]);
    end
  end

  tcm_clock_gate u_position_gate (
    .clk(clk),
    .enable(trigger | record_strobe),
    .test_en(test_en),
    .gclk(position_gclk)
  );

  always_ff @(posedge position_gclk or negedge rst_n) begin
    if (!rst_n) begin
      record_position <= 6'd63;
    end else begin
      record_position <= trigger ? 6'd63 : record_position - 6'd1;
    end
  end

  // At the record strobe levels 2, 1 and 0 hold the reads of steps k, k - 1 and k - 2.
  assign rec_y = hist_entry[1][2:0];
  assign rec_y_partner = hist_partner[1];
  assign rec_z = hist_entry[0][2:0];
  assign rec_merged = (rec_y == rec_y_partner) & (rec_z == comp_z);
  assign rec_empty = end_block & (record_position > last_step[5:0]);

  tcm_clock_gate u_record_gate (
    .clk(clk),
    .enable(record_strobe),
    .test_en(test_en),
    .gclk(record_gclk)
  );

  always_ff @(posedge record_gclk) begin
    rec_data <= {27'd0, rec_empty, rec_merged, rec_y ^ rec_y_partner, hist_entry[2][7:3],
                 subset_entry[7:5], subset_entry[4:0], hist_state[2][5:3]};
  end

  always_ff @(posedge record_gclk or negedge rst_n) begin
    if (!rst_n) begin
      rec_index <= 6'd0;
    end else begin
      rec_index <= record_position;
    end
  end

  // OUTPUT STROBES

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      block_done <= 1'b0;
      block_last <= 1'b0;
    end else begin
      rec_valid <= record_strobe;
      block_done <= busy & (cycle == TRACE_LAST);
      block_last <= busy & (cycle == TRACE_LAST) & end_block;
    end
  end

  assign rec_bank = bank;

  // CHECKS

  // S port B serves one read per output step, 64 in a block.
  logic [6:0] subset_reads;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      subset_reads <= 7'd0;
    end else begin
      subset_reads <= (trigger ? 7'd0 : subset_reads) + {6'd0, smem_rd_en};
    end
  end

  // A new block can only start once the last one has ended, at four cycles a step.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(trigger && busy));
      assert (!(smem_rd_en && (subset_reads >= 7'd64)));
    end
  end

endmodule
