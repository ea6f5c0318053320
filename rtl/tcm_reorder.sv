// Record reorder: two block banks, written newest first and read oldest first.
module tcm_reorder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        rec_valid,
  input  logic [47:0] rec_data,
  input  logic [5:0]  rec_index,
  input  logic        rec_bank,
  input  logic        block_done,
  input  logic        block_last,
  output logic        out_valid,
  output logic [47:0] out_data,
  output logic        out_last
);

  // READ SEQUENCER

  // Blocks are done at least 256 cycles apart, so the reads of a block have ended when the
  // next block is done. At full rate the first read of a block comes four cycles after the
  // last read of the one before.
  logic       active;
  logic [1:0] phase;
  logic [5:0] read_index;
  logic       read_bank;
  logic       read_last;
  logic       issue;
  logic       final_issue;

  assign issue = active & (phase == 2'd0);
  assign final_issue = issue & (read_index == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= 2'd0;
      read_index <= 6'd0;
      read_bank <= 1'b0;
      read_last <= 1'b0;
    end else begin
      if (block_done) begin
        active <= 1'b1;
        phase <= 2'd0;
        read_index <= 6'd0;
        read_bank <= rec_bank;
        read_last <= block_last;
      end else if (active) begin
        phase <= phase + 2'd1;
        if (issue) begin
          read_index <= read_index + 6'd1;
        end
        if (final_issue) begin
          active <= 1'b0;
        end
      end
    end
  end

  // BANKS

  logic [1:0]  bank_write;
  logic [1:0]  bank_read;
  logic [1:0]  bank_enable;
  logic [7:0]  bank_address [2];
  logic [47:0] bank_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b] = rec_valid & (rec_bank == b[0]);
    assign bank_read[b] = issue & (read_bank == b[0]);
    assign bank_enable[b] = bank_write[b] | bank_read[b];
    assign bank_address[b] = bank_write[b] ? {2'b00, rec_index} : {2'b00, read_index};
  end

  tcm_mem_1p_256x48 u_rmem0 (
    .clk(clk),
    .test_en(test_en),
    .en(bank_enable[0]),
    .we(bank_write[0]),
    .addr(bank_address[0]),
    .wr_data(rec_data),
    .rd_data(bank_data[0])
  );

  tcm_mem_1p_256x48 u_rmem1 (
    .clk(clk),
    .test_en(test_en),
    .en(bank_enable[1]),
    .we(bank_write[1]),
    .addr(bank_address[1]),
    .wr_data(rec_data),
    .rd_data(bank_data[1])
  );

  // READ PIPELINE

  logic       read_d1;
  logic       bank_d1;
  logic       last_d1;
  logic       read_d2;
  logic       bank_d2;
  logic       last_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1 <= 1'b0;
      bank_d1 <= 1'b0;
      last_d1 <= 1'b0;
      read_d2 <= 1'b0;
      bank_d2 <= 1'b0;
      last_d2 <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      read_d1 <= issue;
      bank_d1 <= read_bank;
      last_d1 <= final_issue & read_last;
      read_d2 <= read_d1;
      bank_d2 <= bank_d1;
      last_d2 <= last_d1;
      out_valid <= read_d2;
      out_last <= last_d2;
    end
  end

  // Read data is registered beside each macro before the bank select.
  logic [47:0] bank_q [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank_q
    logic        load;
    logic        gclk;
    logic [47:0] data;

    assign load = read_d1 & (bank_d1 == b[0]);

    tcm_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_en(test_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      data <= bank_data[b];
    end

    assign bank_q[b] = data;
  end

  logic out_gclk;

  tcm_clock_gate u_out_gate (
    .clk(clk),
    .enable(read_d2),
    .test_en(test_en),
    .gclk(out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    out_data <= bank_q[bank_d2];
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(bank_write[0] && bank_read[0]));
      assert (!(bank_write[1] && bank_read[1]));
      assert (!(block_done && active));
    end
  end

endmodule
