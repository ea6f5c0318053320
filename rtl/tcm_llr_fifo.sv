// Asynchronous LLR word FIFO, 16 words written in the core domain and read on llr_clk.
module tcm_llr_fifo (
  input  logic        clk,
  input  logic        core_rst_n,      // synchronized core reset
  input  logic        test_en,
  input  logic        test_mode,
  input  logic        wr_valid,
  input  logic [47:0] wr_data,
  output logic        drop,
  input  logic        llr_clk,
  input  logic        llr_rst_n,       // synchronized LLR reset, asserted at once
  output logic [47:0] m_llr_data,
  output logic        m_llr_valid,
  input  logic        m_llr_ready
);

  localparam int DEPTH = 16;
  localparam int PTR_WIDTH = 5;

  logic [PTR_WIDTH-1:0] wr_gray;
  logic [PTR_WIDTH-1:0] rd_gray;

  // READ SIDE HOLD
  // The LLR reset clears the core reset synchronizer, so it holds the read
  // side at once, while the core reset holds it on llr_clk edges.
  logic core_seen_n;
  logic rd_rst_n;

  tcm_sync u_core_hold (
    .clk   (llr_clk),
    .rst_n (llr_rst_n),
    .d     (core_rst_n),
    .q     (core_seen_n)
  );

  assign rd_rst_n = test_mode ? llr_rst_n : core_seen_n;

  // WRITE SIDE HOLD
  // The write side is cleared only once it sees the read side held. Its
  // pointer then jumps to zero while the read side ignores it, and it stays
  // at zero until the read side runs again. The synchronizer takes the hold
  // from its flop rather than from the reset net, and the test bypass
  // follows it.
  logic read_held_n;
  logic wr_rst_n;

  tcm_reset_sync #(.ASYNC_ASSERT(1'b0)) u_read_hold (
    .clk        (clk),
    .rst_in_n   (core_seen_n),
    .test_mode  (1'b0),
    .rst_out_n  (read_held_n),
    .rst_sync_n ()
  );

  assign wr_rst_n = test_mode ? llr_rst_n : read_held_n;

  // WRITE POINTER
  logic                 wr_open;
  logic [PTR_WIDTH-1:0] wr_bin;
  logic [PTR_WIDTH-1:0] wr_bin_next;
  logic [PTR_WIDTH-1:0] rd_gray_sync;
  logic [PTR_WIDTH-1:0] rd_gray_seen;
  logic                 full;
  logic                 write;

  tcm_sync #(.WIDTH(PTR_WIDTH)) u_rd_sync (
    .clk   (clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  // The read pointer jumps to zero in several bits when the read side is
  // held. The extra stage lets the hold reach the write side before such a
  // sample can, so a torn pointer never drives full or drop.
  always_ff @(posedge clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_gray_seen <= '0;
      wr_open <= 1'b0;
    end else begin
      rd_gray_seen <= rd_gray_sync;
      wr_open <= 1'b1;
    end
  end

  assign full = (wr_gray == {~rd_gray_seen[PTR_WIDTH-1:PTR_WIDTH-2], rd_gray_seen[PTR_WIDTH-3:0]});
  assign write = wr_valid & wr_open & ~full;
  assign drop = wr_valid & wr_open & full;
  assign wr_bin_next = wr_bin + {{(PTR_WIDTH-1){1'b0}}, write};

  always_ff @(posedge clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // STORAGE
  logic [47:0] storage [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    localparam logic [PTR_WIDTH-2:0] INDEX = i;
    logic        word_clk;
    logic [47:0] word;

    tcm_clock_gate u_gate (
      .clk     (clk),
      .enable  (write & (wr_bin[PTR_WIDTH-2:0] == INDEX)),
      .test_en (test_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= wr_data;
    end

    assign storage[i] = word;
  end

  // READ POINTER
  // The output register holds a copy of the oldest word, whose entry stays
  // taken until the word is transferred. The 16 entries are thus all the
  // words the FIFO holds, and the outputs still come from flops.
  logic [PTR_WIDTH-1:0] rd_bin;
  logic [PTR_WIDTH-1:0] rd_bin_after;
  logic [PTR_WIDTH-1:0] rd_gray_after;
  logic [PTR_WIDTH-1:0] wr_gray_sync;
  logic                 transfer;
  logic                 empty;
  logic                 empty_after;
  logic                 load;

  tcm_sync #(.WIDTH(PTR_WIDTH)) u_wr_sync (
    .clk   (llr_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  assign rd_bin_after = rd_bin + {{(PTR_WIDTH-1){1'b0}}, 1'b1};
  assign rd_gray_after = rd_bin_after ^ (rd_bin_after >> 1);
  assign empty = (rd_gray == wr_gray_sync);
  assign empty_after = (rd_gray_after == wr_gray_sync);
  assign transfer = m_llr_valid & m_llr_ready;
  assign load = transfer ? ~empty_after : (~m_llr_valid & ~empty);

  always_ff @(posedge llr_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      m_llr_valid <= 1'b0;
    end else begin
      if (transfer) begin
        rd_bin <= rd_bin_after;
        rd_gray <= rd_gray_after;
      end
      m_llr_valid <= load | (m_llr_valid & ~transfer);
    end
  end

  // OUTPUT REGISTER
  // Both candidate words are read ahead, so m_llr_ready only drives the
  // final select.
  logic        out_clk;
  logic [47:0] head_word;
  logic [47:0] next_word;

  assign head_word = storage[rd_bin[PTR_WIDTH-2:0]];
  assign next_word = storage[rd_bin_after[PTR_WIDTH-2:0]];

  tcm_clock_gate u_out_gate (
    .clk     (llr_clk),
    .enable  (load),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    m_llr_data <= transfer ? next_word : head_word;
  end

endmodule
