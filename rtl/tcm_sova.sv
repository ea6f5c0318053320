// Soft-output 4D-8PSK TCM decoder, top level.
module tcm_sova #(
  parameter int UPDATE_DEPTH = 24,
  parameter int READ_BUDGET = 224,
  parameter int DMEM_BANKS = 1,
  parameter logic [31:0] ID_VALUE = 32'h534F5641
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
  // reset is asserted at once so that m_llr_valid falls with it. The core
  // reset synchronizer's last stage, without its test bypass, gives the LLR
  // side and the register block the core reset as a level, so that they
  // leave reset at the same clk edge as the core. They never take it from
  // the reset net.
  logic core_rst_n;
  logic core_active;
  logic axi_sync_rst_n;
  logic llr_sync_rst_n;

  tcm_reset_sync #(.ASYNC_ASSERT(1'b0)) u_core_reset (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (core_rst_n),
    .rst_sync_n (core_active)
  );

  tcm_reset_sync #(.ASYNC_ASSERT(1'b0)) u_axi_reset (
    .clk        (axi_clk),
    .rst_in_n   (axi_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (axi_sync_rst_n),
    .rst_sync_n ()
  );

  tcm_reset_sync #(.ASYNC_ASSERT(1'b1)) u_llr_reset (
    .clk        (llr_clk),
    .rst_in_n   (llr_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (llr_sync_rst_n),
    .rst_sync_n ()
  );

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
  logic        sym_take;
  logic [1:0]  sym_slot;
  logic        step_first;
  logic        step_written;
  logic [7:0]  written_position;
  logic [5:0]  best_state;
  logic        pass_valid;
  logic [7:0]  pass_position;
  logic [5:0]  pass_best;
  logic        pass_last;
  logic [6:0]  pass_nodes;
  logic [2:0]  pass_slot;
  logic        pass_take;
  logic        slot_wait;
  logic        stream_drained;
  logic        running;
  logic        draining;
  logic        step_count_inc;
  logic        symbol_drop_inc;

  tcm_ctrl #(.UPDATE_DEPTH(UPDATE_DEPTH)) u_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_en          (test_en),
    .enable           (enable),
    .sym_valid        (sym_valid_q),
    .sym_take         (sym_take),
    .sym_slot         (sym_slot),
    .step_first       (step_first),
    .step_written     (step_written),
    .written_position (written_position),
    .written_best     (best_state),
    .pass_valid       (pass_valid),
    .pass_position    (pass_position),
    .pass_best        (pass_best),
    .pass_last        (pass_last),
    .pass_nodes       (pass_nodes),
    .pass_slot        (pass_slot),
    .pass_take        (pass_take),
    .slot_wait        (slot_wait),
    .stream_drained   (stream_drained),
    .running          (running),
    .draining         (draining),
    .step_count_inc   (step_count_inc),
    .symbol_drop_inc  (symbol_drop_inc)
  );

  // BRANCH METRICS
  logic            bm_valid;
  logic            bm_first;
  logic [1:0]      bm_scale;
  logic [16*9-1:0] bm;
  logic [16*8-1:0] sub_entry;

  tcm_bmu u_bmu (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_en     (test_en),
    .sym_i       (sym_i_q),
    .sym_q       (sym_q_q),
    .sym_take    (sym_take),
    .sym_slot    (sym_slot),
    .step_first  (step_first),
    .delta_scale (delta_scale),
    .bm_valid    (bm_valid),
    .bm_first    (bm_first),
    .bm_scale    (bm_scale),
    .bm          (bm),
    .sub_entry   (sub_entry)
  );

  // ADD-COMPARE-SELECT
  logic [3:0]      dec_we;
  logic [4*10-1:0] dec_addr;
  logic [4*32-1:0] dec_data;
  logic            sub_we;
  logic [9:0]      sub_addr;
  logic [31:0]     sub_data;

  tcm_acs_array u_acs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_en          (test_en),
    .bm_valid         (bm_valid),
    .bm_first         (bm_first),
    .bm               (bm),
    .sub_entry        (sub_entry),
    .bm_scale         (bm_scale),
    .dec_we           (dec_we),
    .dec_addr         (dec_addr),
    .dec_data         (dec_data),
    .sub_we           (sub_we),
    .sub_addr         (sub_addr),
    .sub_data         (sub_data),
    .step_written     (step_written),
    .written_position (written_position),
    .best_state       (best_state)
  );

  // DECISION AND SUBSET MEMORIES
  // With two banks each decision memory is split by a[2] of the state, so
  // word {P, A} goes to bank A[1] at {P, A[0]}. The generate blocks carry
  // the names u_dmem0 to u_dmem3, which the floorplan looks for.
  localparam int DMEM_ADDR_BITS = 11 - DMEM_BANKS;

  logic [DMEM_BANKS-1:0]                dmem_rd_en;
  logic [3:0]                           dmem_rd_memories;
  logic [DMEM_BANKS*DMEM_ADDR_BITS-1:0] dmem_rd_addr;
  logic [DMEM_BANKS*128-1:0]            dmem_rd_data;
  logic [DMEM_BANKS*32-1:0]             dmem_memory_data [4];
  logic                                 smem_rd_en;
  logic [9:0]                           smem_rd_addr;
  logic [31:0]                          smem_rd_data;

  if (DMEM_BANKS == 1) begin : u_dmem0
    tcm_mem_2p_1024x32 u_bank0 (
      .clk     (clk),
      .test_en (test_en),
      .wr_en   (dec_we[0]),
      .wr_addr (dec_addr[9:0]),
      .wr_data (dec_data[31:0]),
      .rd_en   (dmem_rd_en[0] & dmem_rd_memories[0]),
      .rd_addr (dmem_rd_addr),
      .rd_data (dmem_memory_data[0])
    );
  end else begin : u_dmem0
    tcm_mem_2p_512x32 u_bank0 (
      .clk     (clk),
      .test_en (test_en),
      .wr_en   (dec_we[0] & ~dec_addr[1]),
      .wr_addr ({dec_addr[9:2], dec_addr[0]}),
      .wr_data (dec_data[31:0]),
      .rd_en   (dmem_rd_en[0]),
      .rd_addr (dmem_rd_addr[8:0]),
      .rd_data (dmem_memory_data[0][31:0])
    );

    tcm_mem_2p_512x32 u_bank1 (
      .clk     (clk),
      .test_en (test_en),
      .wr_en   (dec_we[0] & dec_addr[1]),
      .wr_addr ({dec_addr[9:2], dec_addr[0]}),
      .wr_data (dec_data[31:0]),
      .rd_en   (dmem_rd_en[1]),
      .rd_addr (dmem_rd_addr[17:9]),
      .rd_data (dmem_memory_data[0][63:32])
    );
  end

  if (DMEM_BANKS == 1) begin : u_dmem1
    tcm_mem_2p_1024x32 u_bank0 (
      .clk     (clk),
      .test_en (test_en),
      .wr_en   (dec_we[1]),
      .wr_addr (dec_addr[19:10]),
      .wr_data (dec_data[63:32]),
      .rd_en   (dmem_rd_en[0] & dmem_rd_memories[1]),
      .rd_addr (dmem_rd_addr),
      .rd_data (dmem_memory_data[1])
    );
  end else begin : u_dmem1
    tcm_mem_2p_512x32 u_bank0 (
      .clk     (clk),
      .test_en (test_en),
      .wr_en   (dec_we[1] & ~dec_addr[11]),
      .wr_addr ({dec_addr[19:12], dec_addr[10]}),
      .wr_data (dec_data[63:32]),
      .rd_en   (dmem_rd_en[0]),
      .rd_addr (dmem_rd_addr[8:0]),
      .rd_data (dmem_memory_data[1][31:0])
    );

    tcm_mem_2p_512x32 u_bank1 (
      .clk     (clk),
      .test_en (test_en),
      .wr_en   (dec_we[1] & dec_addr[11]),
      .wr_addr ({dec_addr[19:12], dec_addr[10]}),
      .wr_data (dec_data[63:32]),
      .rd_en   (dmem_rd_en[1]),
      .rd_addr (dmem_rd_addr[17:9]),
      .rd_data (dmem_memory_data[1][63:32])
    );
  end

  if (DMEM_BANKS == 1) begin : u_dmem2
    tcm_mem_2p_1024x32 u_bank0 (
      .clk     (clk),
      .test_en (test_en),
      .wr_en   (dec_we[2]),
      .wr_addr (dec_addr[29:20]),
      .wr_data (dec_data[95:64]),
      .rd_en   (dmem_rd_en[0] & dmem_rd_memories[2]),
      .rd_addr (dmem_rd_addr),
      .rd_data (dmem_memory_data[2])
    );
  end else begin : u_dmem2
    tcm_mem_2p_512x32 u_bank0 (
      .clk     (clk),
      .test_en (test_en),
      .wr_en   (dec_we[2] & ~dec_addr[21]),
      .wr_addr ({dec_addr[29:22], dec_addr[20]}),
      .wr_data (dec_data[95:64]),
      .rd_en   (dmem_rd_en[0]),
      .rd_addr (dmem_rd_addr[8:0]),
      .rd_data (dmem_memory_data[2][31:0])
    );

    tcm_mem_2p_512x32 u_bank1 (
      .clk     (clk),
      .test_en (test_en),
      .wr_en   (dec_we[2] & dec_addr[21]),
      .wr_addr ({dec_addr[29:22], dec_addr[20]}),
      .wr_data (dec_data[95:64]),
      .rd_en   (dmem_rd_en[1]),
      .rd_addr (dmem_rd_addr[17:9]),
      .rd_data (dmem_memory_data[2][63:32])
    );
  end

  if (DMEM_BANKS == 1) begin : u_dmem3
    tcm_mem_2p_1024x32 u_bank0 (
      .clk     (clk),
      .test_en (test_en),
      .wr_en   (dec_we[3]),
      .wr_addr (dec_addr[39:30]),
      .wr_data (dec_data[127:96]),
      .rd_en   (dmem_rd_en[0] & dmem_rd_memories[3]),
      .rd_addr (dmem_rd_addr),
      .rd_data (dmem_memory_data[3])
    );
  end else begin : u_dmem3
    tcm_mem_2p_512x32 u_bank0 (
      .clk     (clk),
      .test_en (test_en),
      .wr_en   (dec_we[3] & ~dec_addr[31]),
      .wr_addr ({dec_addr[39:32], dec_addr[30]}),
      .wr_data (dec_data[127:96]),
      .rd_en   (dmem_rd_en[0]),
      .rd_addr (dmem_rd_addr[8:0]),
      .rd_data (dmem_memory_data[3][31:0])
    );

    tcm_mem_2p_512x32 u_bank1 (
      .clk     (clk),
      .test_en (test_en),
      .wr_en   (dec_we[3] & dec_addr[31]),
      .wr_addr ({dec_addr[39:32], dec_addr[30]}),
      .wr_data (dec_data[127:96]),
      .rd_en   (dmem_rd_en[1]),
      .rd_addr (dmem_rd_addr[17:9]),
      .rd_data (dmem_memory_data[3][63:32])
    );
  end

  // Bank h of the read data holds D0 to D3 in its four words.
  always_comb begin
    for (int h = 0; h < DMEM_BANKS; h++) begin
      for (int g = 0; g < 4; g++) begin
        dmem_rd_data[128 * h + 32 * g +: 32] = dmem_memory_data[g][32 * h +: 32];
      end
    end
  end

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
  logic [7:0]  slot_busy;
  logic        word_valid;
  logic [47:0] word_data;
  logic [2:0]  word_slot;
  logic [5:0]  word_index;
  logic        pass_done;
  logic [2:0]  done_slot;
  logic        done_two;
  logic [5:0]  done_top;
  logic        done_last;
  logic [$clog2(UPDATE_DEPTH - 2)-1:0] cut_count;

  tcm_trace #(
    .UPDATE_DEPTH (UPDATE_DEPTH),
    .READ_BUDGET  (READ_BUDGET),
    .DMEM_BANKS   (DMEM_BANKS)
  ) u_trace (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_en       (test_en),
    .pass_valid    (pass_valid),
    .pass_position (pass_position),
    .pass_best     (pass_best),
    .pass_last     (pass_last),
    .pass_nodes    (pass_nodes),
    .pass_slot     (pass_slot),
    .pass_take     (pass_take),
    .slot_busy     (slot_busy),
    .slot_wait     (slot_wait),
    .dmem_rd_en    (dmem_rd_en),
    .dmem_rd_addr  (dmem_rd_addr),
    .dmem_rd_data  (dmem_rd_data),
    .dmem_rd_memories (dmem_rd_memories),
    .smem_rd_en    (smem_rd_en),
    .smem_rd_addr  (smem_rd_addr),
    .smem_rd_data  (smem_rd_data),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_slot     (word_slot),
    .word_index    (word_index),
    .pass_done     (pass_done),
    .done_slot     (done_slot),
    .done_two      (done_two),
    .done_top      (done_top),
    .done_last     (done_last),
    .cut_count     (cut_count)
  );

  // REORDER
  logic        ordered_valid;
  logic [47:0] ordered_data;

  tcm_reorder u_reorder (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_en        (test_en),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_slot      (word_slot),
    .word_index     (word_index),
    .pass_done      (pass_done),
    .done_slot      (done_slot),
    .done_two       (done_two),
    .done_top       (done_top),
    .done_last      (done_last),
    .slot_busy      (slot_busy),
    .out_valid      (ordered_valid),
    .out_data       (ordered_data),
    .stream_drained (stream_drained)
  );

  // LLR FIFO
  logic word_drop;

  tcm_llr_fifo u_fifo (
    .clk         (clk),
    .core_rst_n  (core_active),
    .test_en     (test_en),
    .test_mode   (test_mode),
    .wr_valid    (ordered_valid),
    .wr_data     (ordered_data),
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
  logic [31:0] chain_cuts;

  tcm_status #(.CUT_BITS($clog2(UPDATE_DEPTH - 2))) u_status (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_en         (test_en),
    .step_inc        (step_count_inc),
    .word_drop       (word_drop),
    .symbol_drop_inc (symbol_drop_inc),
    .cut_count       (cut_count),
    .overflow_clear  (overflow_clear),
    .steps           (steps),
    .word_drops      (word_drops),
    .symbol_drops    (symbol_drops),
    .chain_cuts      (chain_cuts),
    .overflow        (overflow)
  );

  // REGISTERS
  tcm_regs #(.ID_VALUE(ID_VALUE)) u_regs (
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
    .draining       (draining),
    .overflow       (overflow),
    .steps          (steps),
    .word_drops     (word_drops),
    .symbol_drops   (symbol_drops),
    .chain_cuts     (chain_cuts),
    .enable         (enable),
    .delta_scale    (delta_scale),
    .overflow_clear (overflow_clear)
  );

  // CHECKS
  // No trace read may reach a step whose decision words are not all
  // written. A position turns unreadable with the first word of its step in
  // D0 and readable again once the array reports the step written.
`ifndef SYNTHESIS
  logic [255:0] readable;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      readable <= '0;
    end else begin
      if (dec_we[0] && dec_addr[1:0] == 2'd0) begin
        readable[dec_addr[9:2]] <= 1'b0;
      end
      if (step_written) begin
        readable[written_position] <= 1'b1;
      end
      for (int h = 0; h < DMEM_BANKS; h++) begin
        if (dmem_rd_en[h]) begin
          assert (readable[dmem_rd_addr[DMEM_ADDR_BITS * h + DMEM_ADDR_BITS - 8 +: 8]]);
        end
      end
      if (smem_rd_en) begin
        assert (readable[smem_rd_addr[9:2]]);
      end
    end
  end

  // No step may begin at a position of the pass that runs or waits at the
  // head of the queue. The array fills the ring upward and a pass reads its
  // first step last, so any such write would be read back as the pass's own.
  // Passes further back in the queue start higher up the ring.
  logic       pass_running;
  logic [7:0] running_top;
  logic [6:0] running_nodes;
  logic [7:0] begun_position;

  assign begun_position = dec_addr[9:2];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pass_running <= 1'b0;
    end else begin
      if (pass_take) begin
        pass_running <= 1'b1;
        running_top <= pass_position;
        running_nodes <= pass_nodes;
      end else if (pass_done) begin
        pass_running <= 1'b0;
      end
      if (dec_we[0] && dec_addr[1:0] == 2'd0) begin
        assert (!pass_running || 8'(running_top - begun_position) >= {1'b0, running_nodes});
        assert (!pass_valid || 8'(pass_position - begun_position) >= {1'b0, pass_nodes});
      end
    end
  end
`endif

endmodule
