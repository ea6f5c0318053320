// Soft-output 4D-8PSK TCM decoder, top level.
module tcm_sova #(
  parameter int UPDATE_DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  sym_i,
  input  logic [5:0]  sym_q,
  input  logic        sym_valid,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        llr_clk,
  input  logic        llr_rst_n,
  output logic [47:0] m_llr_data,
  output logic        m_llr_valid,
  input  logic        m_llr_ready
);

  // TEST
  // The scan chains are stitched after synthesis.
  logic test_en;

  assign test_en = scan_en | test_mode;
  assign scan_out = 8'd0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

  // RESETS
  // The core and register resets move on their own clock edges only. The LLR
  // reset is asserted at once so that m_llr_valid falls with it.
  logic core_rst_n;
  logic axi_sync_rst_n;
  logic llr_sync_rst_n;

  tcm_reset_sync #(.ASYNC_ASSERT(1'b0)) u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  tcm_reset_sync #(.ASYNC_ASSERT(1'b0)) u_axi_reset (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .test_mode (test_mode),
    .rst_out_n (axi_sync_rst_n)
  );

  tcm_reset_sync #(.ASYNC_ASSERT(1'b1)) u_llr_reset (
    .clk       (llr_clk),
    .rst_in_n  (llr_rst_n),
    .test_mode (test_mode),
    .rst_out_n (llr_sync_rst_n)
  );

  // The LLR side and the register block take the core reset as a level
  // from this flop, never from the reset net.
  logic core_active;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_active <= 1'b0;
    end else begin
      core_active <= 1'b1;
    end
  end

  // SYMBOL INPUT REGISTERS
  logic       sym_valid_q;
  logic [5:0] sym_i_q;
  logic [5:0] sym_q_q;
  logic       sym_clk;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sym_valid_q <= 1'b0;
    end else begin
      sym_valid_q <= sym_valid;
    end
  end

  tcm_clock_gate u_sym_gate (
    .clk     (clk),
    .enable  (sym_valid),
    .test_en (test_en),
    .gclk    (sym_clk)
  );

  always_ff @(posedge sym_clk) begin
    sym_i_q <= sym_i;
    sym_q_q <= sym_q;
  end

  // STREAM CONTROL
  logic        enable;
  logic [1:0]  delta_scale;
  logic        flush_done;
  logic        sym_take;
  logic [1:0]  sym_slot;
  logic        erase;
  logic        stream_start;
  logic [15:0] step_index;
  logic [15:0] last_step;
  logic        last_valid;
  logic        running;
  logic        flushing;
  logic        step_count_inc;
  logic        symbol_drop_inc;

  tcm_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_en         (test_en),
    .enable          (enable),
    .sym_valid       (sym_valid_q),
    .flush_done      (flush_done),
    .sym_take        (sym_take),
    .sym_slot        (sym_slot),
    .erase           (erase),
    .stream_start    (stream_start),
    .step_index      (step_index),
    .last_step       (last_step),
    .last_valid      (last_valid),
    .running         (running),
    .flushing        (flushing),
    .step_count_inc  (step_count_inc),
    .symbol_drop_inc (symbol_drop_inc)
  );

  // BRANCH METRICS
  logic            bm_valid;
  logic [16*9-1:0] bm;
  logic [16*8-1:0] sub_entry;

  tcm_bmu u_bmu (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_en   (test_en),
    .sym_i     (sym_i_q),
    .sym_q     (sym_q_q),
    .sym_take  (sym_take),
    .sym_slot  (sym_slot),
    .erase     (erase),
    .bm_valid  (bm_valid),
    .bm        (bm),
    .sub_entry (sub_entry)
  );

  // ADD-COMPARE-SELECT
  logic            dec_we;
  logic [9:0]      dec_addr;
  logic [4*32-1:0] dec_data;
  logic            sub_we;
  logic [9:0]      sub_addr;
  logic [31:0]     sub_data;
  logic            step_done;
  logic [15:0]     done_step;
  logic [5:0]      best_state;

  tcm_acs_array u_acs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_en      (test_en),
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

  // DECISION AND SUBSET MEMORIES
  logic            dmem_rd_en;
  logic [9:0]      dmem_rd_addr;
  logic [4*32-1:0] dmem_rd_data;
  logic            smem_rd_en;
  logic [9:0]      smem_rd_addr;
  logic [31:0]     smem_rd_data;

  tcm_mem_2p_1024x32 u_dmem0 (
    .clk     (clk),
    .test_en (test_en),
    .wr_en   (dec_we),
    .wr_addr (dec_addr),
    .wr_data (dec_data[31:0]),
    .rd_en   (dmem_rd_en),
    .rd_addr (dmem_rd_addr),
    .rd_data (dmem_rd_data[31:0])
  );

  tcm_mem_2p_1024x32 u_dmem1 (
    .clk     (clk),
    .test_en (test_en),
    .wr_en   (dec_we),
    .wr_addr (dec_addr),
    .wr_data (dec_data[63:32]),
    .rd_en   (dmem_rd_en),
    .rd_addr (dmem_rd_addr),
    .rd_data (dmem_rd_data[63:32])
  );

  tcm_mem_2p_1024x32 u_dmem2 (
    .clk     (clk),
    .test_en (test_en),
    .wr_en   (dec_we),
    .wr_addr (dec_addr),
    .wr_data (dec_data[95:64]),
    .rd_en   (dmem_rd_en),
    .rd_addr (dmem_rd_addr),
    .rd_data (dmem_rd_data[95:64])
  );

  tcm_mem_2p_1024x32 u_dmem3 (
    .clk     (clk),
    .test_en (test_en),
    .wr_en   (dec_we),
    .wr_addr (dec_addr),
    .wr_data (dec_data[127:96]),
    .rd_en   (dmem_rd_en),
    .rd_addr (dmem_rd_addr),
    .rd_data (dmem_rd_data[127:96])
  );

  tcm_mem_2p_1024x32 u_smem (
    .clk     (clk),
    .test_en (test_en),
    .wr_en   (sub_we),
    .wr_addr (sub_addr),
    .wr_data (sub_data),
    .rd_en   (smem_rd_en),
    .rd_addr (smem_rd_addr),
    .rd_data (smem_rd_data)
  );

  // TRACE
  logic        rec_valid;
  logic [47:0] rec_data;
  logic [5:0]  rec_index;
  logic        rec_bank;
  logic        block_done;
  logic        block_last;

  tcm_trace u_trace (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_en      (test_en),
    .step_done    (step_done),
    .done_step    (done_step),
    .best_state   (best_state),
    .stream_start (stream_start),
    .last_step    (last_step),
    .last_valid   (last_valid),
    .flushing     (flushing),
    .dmem_rd_en   (dmem_rd_en),
    .dmem_rd_addr (dmem_rd_addr),
    .dmem_rd_data (dmem_rd_data),
    .smem_rd_en   (smem_rd_en),
    .smem_rd_addr (smem_rd_addr),
    .smem_rd_data (smem_rd_data),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_index    (rec_index),
    .rec_bank     (rec_bank),
    .block_done   (block_done),
    .block_last   (block_last)
  );

  // REORDER
  logic        ordered_valid;
  logic [47:0] ordered_data;
  logic        ordered_last;

  tcm_reorder u_reorder (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_en    (test_en),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_index  (rec_index),
    .rec_bank   (rec_bank),
    .block_done (block_done),
    .block_last (block_last),
    .out_valid  (ordered_valid),
    .out_data   (ordered_data),
    .out_last   (ordered_last)
  );

  // UPDATE WINDOW
  logic        word_valid;
  logic [47:0] word_data;

  tcm_update #(.UPDATE_DEPTH(UPDATE_DEPTH)) u_update (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_en    (test_en),
    .in_valid   (ordered_valid),
    .in_data    (ordered_data),
    .in_last    (ordered_last),
    .word_valid (word_valid),
    .word_data  (word_data),
    .flush_done (flush_done)
  );

  // LLR FIFO
  logic word_drop;

  tcm_llr_fifo u_fifo (
    .clk         (clk),
    .core_rst_n  (core_active),
    .test_en     (test_en),
    .test_mode   (test_mode),
    .wr_valid    (word_valid),
    .wr_data     (word_data),
    .drop        (word_drop),
    .llr_clk     (llr_clk),
    .llr_rst_n   (llr_sync_rst_n),
    .m_llr_data  (m_llr_data),
    .m_llr_valid (m_llr_valid),
    .m_llr_ready (m_llr_ready)
  );

  // STATUS COUNTERS
  logic        overflow;
  logic        overflow_clear;
  logic [31:0] steps;
  logic [31:0] word_drops;
  logic [31:0] symbol_drops;

  tcm_status u_status (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_en         (test_en),
    .step_inc        (step_count_inc),
    .word_drop       (word_drop),
    .symbol_drop_inc (symbol_drop_inc),
    .overflow_clear  (overflow_clear),
    .steps           (steps),
    .word_drops      (word_drops),
    .symbol_drops    (symbol_drops),
    .overflow        (overflow)
  );

  // REGISTERS
  tcm_regs u_regs (
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_sync_rst_n),
    .test_en        (test_en),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .core_rst_n     (core_active),
    .running        (running),
    .flushing       (flushing),
    .overflow       (overflow),
    .steps          (steps),
    .word_drops     (word_drops),
    .symbol_drops   (symbol_drops),
    .enable         (enable),
    .delta_scale    (delta_scale),
    .overflow_clear (overflow_clear)
  );

endmodule
