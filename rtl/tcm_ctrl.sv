// Stream control: start, step grouping, stream end and flush sequencing.
module tcm_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        enable,
  input  logic        sym_valid,
  input  logic        flush_done,
  output logic        sym_take,
  output logic [1:0]  sym_slot,
  output logic        erase,
  output logic        stream_start,
  output logic [15:0] step_index,      // last completed step, from the cycle after it completes
  output logic [15:0] last_step,
  output logic        last_valid,
  output logic        running,
  output logic        flushing,
  output logic        step_count_inc,
  output logic        symbol_drop_inc
);

  localparam logic [7:0] IDLE_LIMIT = 8'd255;
  localparam logic [2:0] FIRST_ERASE_WAIT = 3'd7;
  localparam logic [2:0] ERASE_WAIT = 3'd3;

  logic [1:0] slot;
  logic [7:0] idle_count;
  logic       have_step;
  logic [2:0] erase_wait;
  logic [2:0] drop_pending;

  // SYMBOL INTAKE

  logic in_stream;
  logic step_complete;
  logic stream_end;
  logic erase_finished;
  logic flush_finish;

  assign in_stream = running & ~flushing;
  assign sym_take = sym_valid & enable & ~flushing;
  assign sym_slot = slot;
  assign stream_start = sym_take & ~running;
  assign step_complete = sym_take & (slot == 2'd3);
  assign stream_end = in_stream & (~enable | (~sym_valid & (idle_count == IDLE_LIMIT)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
      idle_count <= 8'd0;
    end else begin
      if (stream_end) begin
        slot <= 2'd0;
      end else if (sym_take) begin
        slot <= slot + 2'd1;
      end

      if (sym_take | ~in_stream) begin
        idle_count <= 8'd0;
      end else begin
        idle_count <= idle_count + 8'd1;
      end
    end
  end

  // STREAM STATE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      flushing <= 1'b0;
      have_step <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      if (stream_start) begin
        running <= 1'b1;
        have_step <= 1'b0;
        last_valid <= 1'b0;
      end else if (step_complete) begin
        have_step <= 1'b1;
      end

      if (stream_end) begin
        running <= have_step;
        flushing <= have_step;
        last_valid <= have_step;
      end

      if (flush_finish) begin
        running <= 1'b0;
        flushing <= 1'b0;
      end
    end
  end

  // STEP INDEX

  logic step_advance;
  logic step_gclk;

  assign step_advance = step_complete | erase;

  tcm_clock_gate u_step_gate (
    .clk(clk),
    .enable(step_advance),
    .test_en(test_en),
    .gclk(step_gclk)
  );

  always_ff @(posedge step_gclk or negedge rst_n) begin
    if (!rst_n) begin
      step_index <= 16'd0;
    end else begin
      step_index <= have_step ? step_index + 16'd1 : 16'd0;
    end
  end

  logic last_gclk;

  tcm_clock_gate u_last_gate (
    .clk(clk),
    .enable(stream_end),
    .test_en(test_en),
    .gclk(last_gclk)
  );

  always_ff @(posedge last_gclk or negedge rst_n) begin
    if (!rst_n) begin
      last_step <= 16'd0;
    end else begin
      last_step <= step_index;
    end
  end

  // FLUSH

  // The flush runs erasure steps until step 64 B + 95 of the last block B has passed.
  logic [9:0] final_block;

  assign final_block = last_step[15:6] + 10'd1;
  assign erase_finished = (step_index[15:6] == final_block) & (step_index[5:0] == 6'd31);
  assign flush_finish = flushing & erase_finished & flush_done;

  // The first erasure waits eight cycles so that the branch metric unit has finished the last step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      erase_wait <= 3'd0;
      erase <= 1'b0;
    end else begin
      erase <= 1'b0;
      if (stream_end) begin
        erase_wait <= FIRST_ERASE_WAIT;
      end else if (flushing) begin
        if (erase_wait != 3'd0) begin
          erase_wait <= erase_wait - 3'd1;
        end else if (~erase_finished) begin
          erase <= 1'b1;
          erase_wait <= ERASE_WAIT;
        end
      end
    end
  end

  // COUNT PULSES

  // Drops of an incomplete step arrive together, so they are queued and counted one per cycle.
  logic [2:0] drop_add;
  logic       drop_now;

  assign drop_add = (stream_end ? {1'b0, slot} : 3'd0) + {2'b00, flushing & sym_valid};
  assign drop_now = drop_pending != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pending <= 3'd0;
      symbol_drop_inc <= 1'b0;
      step_count_inc <= 1'b0;
    end else begin
      drop_pending <= drop_pending + drop_add - {2'b00, drop_now};
      symbol_drop_inc <= drop_now;
      step_count_inc <= step_complete;
    end
  end

endmodule
