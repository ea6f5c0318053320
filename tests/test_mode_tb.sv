`timescale 1ns/1ps

// BUILD_B runs the derivative tcm_sova_b. MEMORY_IDLE_CHECK marks the build that binds the memory idle
// check, which only the test mode run may have, because every decode enables the memories.
`ifdef BUILD_B
  `define TCM_TOP tcm_sova_b
`else
  `define TCM_TOP tcm_sova
`endif

module test_mode_tb;

  localparam logic [7:0]  A_ID           = 8'h00;
  localparam logic [7:0]  A_CONTROL      = 8'h04;
  localparam logic [7:0]  A_STATUS       = 8'h08;
  localparam logic [7:0]  A_CONFIG       = 8'h0C;
  localparam logic [7:0]  A_STEPS        = 8'h10;
  localparam logic [7:0]  A_WORD_DROPS   = 8'h14;
  localparam logic [7:0]  A_SYMBOL_DROPS = 8'h18;
  localparam logic [7:0]  A_CHAIN_CUTS   = 8'h1C;

`ifdef BUILD_B
  localparam logic [31:0] ID_VALUE  = 32'h534F_5642;
  localparam string       LLR_FILE  = "tests/cases/b_short_a.llr";
`else
  localparam logic [31:0] ID_VALUE  = 32'h534F_5641;
  localparam string       LLR_FILE  = "tests/cases/short_a.llr";
`endif
`ifdef MEMORY_IDLE_CHECK
  localparam bit IDLE_CHECK = 1'b1;
`else
  localparam bit IDLE_CHECK = 1'b0;
`endif
  localparam string SYM_FILE      = "tests/cases/short_a.sym";
  localparam int    MAX_LINES     = 4096;
  localparam int    MAX_WORDS     = 4096;
  localparam int    TEST_SEGMENTS = 3;
  localparam int    TEST_SYMBOLS  = 300;   // 75 steps in each segment
  localparam real   LLR_PERIOD    = 8.0;

  localparam int TOGETHER      = 0;
  localparam int ADDRESS_FIRST = 1;
  localparam int DATA_FIRST    = 2;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  localparam int SYMBOLS_OFF    = 0;
  localparam int SYMBOLS_RANDOM = 1;
  localparam int SYMBOLS_CASE   = 2;

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [5:0]  sym_i = 6'd0;
  logic [5:0]  sym_q = 6'd0;
  logic        sym_valid = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;
  logic        axi_clk = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic [7:0]  s_axi_awaddr = 8'd0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = 32'd0;
  logic [3:0]  s_axi_wstrb = 4'd0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [7:0]  s_axi_araddr = 8'd0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        llr_clk = 1'b0;
  logic        llr_rst_n = 1'b0;
  wire  [47:0] m_llr_data;
  wire         m_llr_valid;
  logic        m_llr_ready = 1'b0;

  `TCM_TOP dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sym_i         (sym_i),
    .sym_q         (sym_q),
    .sym_valid     (sym_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .llr_clk       (llr_clk),
    .llr_rst_n     (llr_rst_n),
    .m_llr_data    (m_llr_data),
    .m_llr_valid   (m_llr_valid),
    .m_llr_ready   (m_llr_ready)
  );

  // RUN STATE
  string       test_name = "";
  real         period_ns = 10.0;
  int          watchdog_cycles = 20000;
  int          errors = 0;
  int unsigned rng_state = 32'h6A09_E667;
  bit          clocks_on = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 25) $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic int unsigned next_random();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", $rtoi($realtime / period_ns));
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // CLOCKS
  // axi_clk is clk divided by two with aligned rising edges, llr_clk runs on its own.
  int axi_cycle = 0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    if (period_ns <= 0.0) period_ns = 10.0;
    void'($value$plusargs("test=%s", test_name));
    for (int n = 0; n < test_name.len(); n++) rng_state = rng_state * 33 + test_name[n];
    if (rng_state == 0) rng_state = 1;
    clocks_on = 1'b1;
    fork
      forever begin
        #(period_ns / 2.0);
        clk = 1'b1;
        axi_clk = ~axi_clk;
        #(period_ns / 2.0);
        clk = 1'b0;
      end
      begin
        #(2.713);
        forever begin
          llr_clk = 1'b1;
          #(LLR_PERIOD / 2.0);
          llr_clk = 1'b0;
          #(LLR_PERIOD / 2.0);
        end
      end
    join_none
  end

  always @(posedge axi_clk) axi_cycle++;

  // SYMBOLS
  logic [15:0] sym_mem [MAX_LINES];
  int          symbol_mode = SYMBOLS_OFF;
  int          symbol_line = 0;
  int          symbols_sent = 0;

  always @(negedge clk) begin
    sym_i = 6'(next_random());
    sym_q = 6'(next_random());
    sym_valid = 1'b0;
    case (symbol_mode)
      SYMBOLS_RANDOM: begin
        sym_valid = 1'b1;
        symbols_sent++;
      end
      SYMBOLS_CASE: begin
        if (symbol_line < MAX_LINES && sym_mem[symbol_line][15] === 1'b0) begin
          sym_valid = sym_mem[symbol_line][12];
          if (sym_valid) begin
            sym_i = sym_mem[symbol_line][11:6];
            sym_q = sym_mem[symbol_line][5:0];
            symbols_sent++;
          end
          symbol_line++;
        end
        else symbol_mode = SYMBOLS_OFF;
      end
      default: ;
    endcase
  end

  // LLR WORDS
  logic [47:0] got_data [MAX_WORDS];
  int          got_count = 0;
  int          ready_mode = READY_HIGH;

  always @(negedge llr_clk) begin
    case (ready_mode)
      READY_HIGH: m_llr_ready = 1'b1;
      READY_LOW:  m_llr_ready = 1'b0;
      default:    m_llr_ready = next_random() % 4 != 0;
    endcase
  end

  always @(posedge llr_clk) begin
    if (llr_rst_n === 1'b1 && m_llr_valid === 1'b1 && m_llr_ready === 1'b1) begin
      if (got_count < MAX_WORDS) got_data[got_count] = m_llr_data;
      got_count++;
    end
  end

  task automatic set_ready(input int mode);
    @(negedge llr_clk);
    ready_mode = mode;
    m_llr_ready = mode != READY_LOW;
  endtask

  // AXI
  // Each half is put on the bus at a falling edge of axi_clk, and a ready seen there is a handshake at the
  // next rising edge, since the readies only move on rising edges.
  task automatic axi_read(input logic [7:0] addr, output logic [31:0] data);
    int waited = 0;
    @(negedge axi_clk);
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    while (s_axi_arready !== 1'b1 && waited < 50) begin
      @(negedge axi_clk);
      waited++;
    end
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited < 50) begin
      @(negedge axi_clk);
      waited++;
    end
    if (s_axi_rvalid !== 1'b1) fail($sformatf("read of %02h: no s_axi_rvalid", addr));
    if (s_axi_rresp !== 2'b00) fail($sformatf("read of %02h: s_axi_rresp %b", addr, s_axi_rresp));
    data = s_axi_rdata;
    @(negedge axi_clk);
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] value, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    axi_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %02h reads %08h, expected %08h in the bits %08h", what, addr, data, value, mask));
  endtask

  // one write half: the address (1) or the data (0), returning the axi_clk cycle of its handshake
  task automatic write_half(input bit address, output int handshake);
    int waited = 0;
    handshake = -1;
    while (waited < 50) begin
      if ((address ? s_axi_awready : s_axi_wready) === 1'b1) begin
        if (s_axi_bvalid !== 1'b0) fail("a write half was taken while s_axi_bvalid was 1");
        handshake = axi_cycle + 1;
        @(negedge axi_clk);
        if (address) begin
          s_axi_awvalid = 1'b0;
          s_axi_awaddr = 8'(next_random());
        end
        else begin
          s_axi_wvalid = 1'b0;
          s_axi_wdata = next_random();
          s_axi_wstrb = 4'(next_random());
        end
        return;
      end
      @(negedge axi_clk);
      waited++;
    end
    if (address) fail("no s_axi_awready");
    else fail("no s_axi_wready");
  endtask

  // Write in the given order with idle cycles between the halves. A probe reads STATUS while the first half
  // waits for the second, which must find OVERFLOW still set and no response yet.
  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data, input int order, input int idle,
                           input bit probe, input string what);
    int address_edge, data_edge, first_edge, second_edge, waited;
    logic [31:0] early;
    @(negedge axi_clk);
    if (order != DATA_FIRST) begin
      s_axi_awaddr = addr;
      s_axi_awvalid = 1'b1;
    end
    if (order != ADDRESS_FIRST) begin
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
    end

    // halves
    if (order == TOGETHER) begin
      waited = 0;
      while ((s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1) && waited < 50) begin
        @(negedge axi_clk);
        waited++;
      end
      if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1) fail($sformatf("%s: the write was not taken", what));
      address_edge = axi_cycle + 1;
      data_edge = address_edge;
      @(negedge axi_clk);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_awaddr = 8'(next_random());
      s_axi_wdata = next_random();
    end
    else begin
      write_half(order == ADDRESS_FIRST, first_edge);
      if (probe) begin
        axi_read(A_STATUS, early);
        if (early[0] !== 1'b1) fail($sformatf("%s: OVERFLOW cleared by the first half alone", what));
      end
      while (axi_cycle < first_edge + idle) begin
        if (s_axi_bvalid !== 1'b0) fail($sformatf("%s: s_axi_bvalid before the second half", what));
        @(negedge axi_clk);
      end
      if (order == ADDRESS_FIRST) begin
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
      end
      else begin
        s_axi_awaddr = addr;
        s_axi_awvalid = 1'b1;
      end
      if (s_axi_bvalid !== 1'b0) fail($sformatf("%s: s_axi_bvalid before the second half", what));
      write_half(order == DATA_FIRST, second_edge);
      address_edge = order == ADDRESS_FIRST ? first_edge : second_edge;
      data_edge = order == ADDRESS_FIRST ? second_edge : first_edge;
    end
    if (data_edge - address_edge != (order == ADDRESS_FIRST ? idle + 1 : order == DATA_FIRST ? -idle - 1 : 0))
      fail($sformatf("%s: data handshake %0d cycles after the address handshake", what, data_edge - address_edge));

    // response in the cycle after the later handshake
    if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== 2'b00)
      fail($sformatf("%s: s_axi_bvalid %b, s_axi_bresp %b in the cycle after the write", what, s_axi_bvalid,
                     s_axi_bresp));
    s_axi_bready = 1'b1;
    waited = 0;
    while (s_axi_bvalid !== 1'b1 && waited < 50) begin
      @(negedge axi_clk);
      waited++;
    end
    @(negedge axi_clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    axi_write(addr, data, TOGETHER, 0, 1'b0, $sformatf("write of %08h to %02h", data, addr));
  endtask

  // RESETS
  // All three resets are asserted together. In test mode they act at once, since test_mode bypasses the
  // synchronizers, and test_mode falls while they are still held.
  task automatic reset_all(input bit leave_test);
    @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    llr_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    if (leave_test) begin
      scan_en = 1'b0;
      test_mode = 1'b0;
    end
    repeat (24) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    @(negedge llr_clk);
    llr_rst_n = 1'b1;
    repeat (8) @(negedge clk);
  endtask

  task automatic expect_reset_values(input string what);
    expect_reg(A_ID, ID_VALUE, '1, what);
    expect_reg(A_CONTROL, 32'd0, '1, what);
    expect_reg(A_STATUS, 32'd0, '1, what);
    expect_reg(A_CONFIG, 32'd2, '1, what);
    expect_reg(A_STEPS, 32'd0, '1, what);
    expect_reg(A_WORD_DROPS, 32'd0, '1, what);
    expect_reg(A_SYMBOL_DROPS, 32'd0, '1, what);
    expect_reg(A_CHAIN_CUTS, 32'd0, '1, what);
  endtask

  // TEST MODE
  // Shift bursts of 4 to 35 cycles alternate with 1 to 3 capture cycles for as long as the block is in test.
  int shift_cycles = 0;
  int capture_cycles = 0;
  int scan_left = 0;
  bit in_test = 1'b0;

  always @(negedge clk) begin
    if (in_test) begin
      scan_in = 8'(next_random());
      if (scan_left == 0) begin
        scan_en = ~scan_en;
        scan_left = scan_en ? 4 + int'(next_random() % 32) : 1 + int'(next_random() % 3);
      end
      scan_left--;
      if (scan_en) shift_cycles++;
      else capture_cycles++;
    end
  end

  task automatic reset_in_test();
    @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    llr_rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    llr_rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // Each segment arms the decoder in test and sends symbols, so that every decision memory and the subset
  // memory would be written. Every flop behind a clock gate loads in every cycle in test, so only ENABLE and
  // RUNNING, whose flops have none, are judged there. For the same reason the pass queue does not hold its
  // entries: a trace pass would read steps that were never written, which the block's own checks reject. Every
  // segment therefore stays below the 96 steps that queue the first pass and ends in a reset before the
  // stream could end.
  task automatic run_test_mode();
    int symbols_before;
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_left = 0;
    in_test = 1'b1;
    ready_mode = READY_RANDOM;
    for (int segment = 0; segment < TEST_SEGMENTS; segment++) begin
      repeat (10 + 17 * segment) @(negedge clk);

      // The held address and data load from the bus in every cycle in test, so only a write with both
      // halves together is sure to land.
      reg_write(A_CONTROL, 32'd1);
      symbols_before = symbols_sent;
      symbol_mode = SYMBOLS_RANDOM;
      repeat (TEST_SYMBOLS) @(negedge clk);
      expect_reg(A_CONTROL, 32'd1, '1, "CONTROL in test mode");
      expect_reg(A_STATUS, 32'd2, 32'd2, "RUNNING with symbols in test mode");
      symbol_mode = SYMBOLS_OFF;
      $display("NOTE test mode segment %0d: %0d symbols", segment, symbols_sent - symbols_before);
      reset_in_test();
    end
    $display("NOTE test mode: %0d shift and %0d capture cycles", shift_cycles, capture_cycles);
    if (capture_cycles < 10 || shift_cycles < 4 * capture_cycles) fail("test mode saw too few shift or capture cycles");
    in_test = 1'b0;
    reset_all(1'b1);
    ready_mode = READY_HIGH;
    expect_reset_values("after test mode and reset");
  endtask

  task automatic power_up();
    wait (clocks_on);
    reset_all(1'b0);
    expect_reset_values("after power-up");
  endtask

  task automatic check_registers_work();
    reg_write(A_CONFIG, 32'd1);
    expect_reg(A_CONFIG, 32'd1, '1, "CONFIG written after test mode");
    reg_write(A_CONFIG, 32'd2);
    expect_reg(A_CONFIG, 32'd2, '1, "CONFIG restored after test mode");
    reg_write(A_CONTROL, 32'd1);
    expect_reg(A_CONTROL, 32'd1, '1, "CONTROL set after test mode");
    reg_write(A_CONTROL, 32'd0);
    expect_reg(A_CONTROL, 32'd0, '1, "CONTROL cleared after test mode");
  endtask

  // In the build with the idle check every memory must stay idle, so the decoder is armed only in test,
  // and after it symbols come with ENABLE at 0, which the decoder ignores.
  task automatic test_test_mode();
    int words;
    power_up();
    run_test_mode();
    check_registers_work();
    words = got_count;
    symbol_mode = SYMBOLS_RANDOM;
    repeat (600) @(negedge clk);
    symbol_mode = SYMBOLS_OFF;
    repeat (20) @(negedge clk);
    expect_reg(A_STEPS, 32'd0, '1, "STEPS after symbols with ENABLE at 0");
    expect_reg(A_SYMBOL_DROPS, 32'd0, '1, "SYMBOL_DROPS after symbols with ENABLE at 0");
    expect_reg(A_STATUS, 32'd0, '1, "STATUS after symbols with ENABLE at 0");
    if (got_count != words) fail($sformatf("%0d LLR words after test mode with the decoder off", got_count - words));
  endtask

  // short_a is decoded word for word before test mode and again after it and the reset.
  logic [51:0] llr_mem [MAX_WORDS];

  task automatic decode_short_a(input string what);
    int expected, first, waited, wrong;
    logic [31:0] status;
    for (int n = 0; n < MAX_LINES; n++) sym_mem[n] = 16'hFFFF;
    for (int n = 0; n < MAX_WORDS; n++) llr_mem[n] = 52'd0;
    $readmemh(SYM_FILE, sym_mem);
    $readmemh(LLR_FILE, llr_mem);
    expected = 0;
    while (expected < MAX_WORDS && llr_mem[expected][51:48] == 4'h1) expected++;
    if (expected != 120) fail($sformatf("%s holds %0d words, short_a has 120", LLR_FILE, expected));
    first = got_count;
    reg_write(A_CONTROL, 32'd1);
    symbol_line = 0;
    symbol_mode = SYMBOLS_CASE;
    waited = 0;
    while (got_count < first + expected && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    reg_write(A_CONTROL, 32'd0);
    waited = 0;
    do begin
      repeat (20) @(negedge clk);
      waited += 20;
      axi_read(A_STATUS, status);
    end while (status[1] !== 1'b0 && waited < 2000);
    if (status !== 32'd0) fail($sformatf("short_a %s: STATUS reads %08h once the stream has ended", what, status));
    if (got_count != first + expected)
      fail($sformatf("short_a %s: %0d LLR words, expected %0d", what, got_count - first, expected));
    wrong = 0;
    for (int k = 0; k < expected && first + k < got_count; k++)
      if (got_data[first + k] !== llr_mem[k][47:0]) begin
        if (wrong < 5) fail($sformatf("short_a %s: word %0d is %012h, expected %012h", what, k, got_data[first + k],
                                      llr_mem[k][47:0]));
        wrong++;
      end
    $display("NOTE short_a %s: %0d of %0d words, %0d wrong", what, got_count - first, expected, wrong);
  endtask

  task automatic test_after_test();
    power_up();
    decode_short_a("before test mode");
    expect_reg(A_STEPS, 32'd120, '1, "STEPS after short_a before test mode");
    run_test_mode();
    check_registers_work();
    decode_short_a("after test mode");
    expect_reg(A_STEPS, 32'd120, '1, "STEPS after short_a");
    expect_reg(A_WORD_DROPS, 32'd0, '1, "WORD_DROPS after short_a");
    expect_reg(A_SYMBOL_DROPS, 32'd0, '1, "SYMBOL_DROPS after short_a");
  endtask

  // STATUS CLEAR
  // Every trial sets OVERFLOW by holding m_llr_ready low in a running stream, lets the FIFO drain, and then
  // clears the flag with one write order. WORD_DROPS must not move over the trial, so no drop can set the
  // flag again.
  task automatic set_overflow(input string what);
    logic [31:0] status, drops_before, drops_after;
    int waited;
    axi_read(A_WORD_DROPS, drops_before);
    set_ready(READY_LOW);
    waited = 0;
    do begin
      repeat (20) @(negedge clk);
      waited += 20;
      axi_read(A_STATUS, status);
    end while (status[0] !== 1'b1 && waited < 600);
    set_ready(READY_HIGH);
    repeat (60) @(negedge clk);
    axi_read(A_WORD_DROPS, drops_after);
    if (status[0] !== 1'b1 || drops_after == drops_before)
      fail($sformatf("%s: OVERFLOW %b and %0d drops after %0d cycles of m_llr_ready low", what, status[0],
                     drops_after - drops_before, waited));
  endtask

  task automatic clear_trial(input int order, input int idle, input bit probe);
    string what, half;
    logic [31:0] drops_before, drops_after;
    half = "data";
    if (order == ADDRESS_FIRST) half = "address";
    what = $sformatf("clear %s first, %0d idle cycles", half, idle);
    if (probe) what = {what, ", STATUS read between"};
    if (order == TOGETHER) what = "clear with address and data together";
    set_overflow(what);
    axi_read(A_WORD_DROPS, drops_before);
    expect_reg(A_STATUS, 32'd3, 32'd3, {what, ", before the write"});
    axi_write(A_STATUS, 32'd1, order, idle, probe, what);
    expect_reg(A_STATUS, 32'd2, 32'd3, {what, ", after the write"});
    axi_read(A_WORD_DROPS, drops_after);
    if (drops_after != drops_before) fail($sformatf("%s: a word was dropped during the trial", what));
    expect_reg(A_STATUS, 32'd2, 32'd3, {what, ", read again"});
  endtask

  task automatic test_status_clear();
    int trials;
    power_up();
    reg_write(A_CONTROL, 32'd1);
    symbol_mode = SYMBOLS_RANDOM;
    while (got_count < 8) @(negedge clk);
    trials = 0;
    clear_trial(TOGETHER, 0, 1'b0);
    for (int idle = 0; idle <= 3; idle++) begin
      clear_trial(ADDRESS_FIRST, idle, 1'b0);
      clear_trial(DATA_FIRST, idle, 1'b0);
      trials += 2;
    end
    clear_trial(ADDRESS_FIRST, 12, 1'b1);
    clear_trial(DATA_FIRST, 12, 1'b1);
    $display("NOTE status clear: %0d trials in the other orders, %0d words, %0d symbols", trials + 2, got_count,
             symbols_sent);

    // a write of 0 in either order leaves the flag set
    set_overflow("write of 0");
    axi_write(A_STATUS, 32'd0, ADDRESS_FIRST, 1, 1'b0, "write of 0, address first");
    axi_write(A_STATUS, 32'd0, DATA_FIRST, 2, 1'b0, "write of 0, data first");
    expect_reg(A_STATUS, 32'd1, 32'd1, "OVERFLOW after writes of 0");

    symbol_mode = SYMBOLS_OFF;
    reg_write(A_CONTROL, 32'd0);
    reg_write(A_STATUS, 32'd1);
    repeat (1500) @(negedge clk);
    expect_reg(A_STATUS, 32'd0, '1, "STATUS once the stream has drained");
  endtask

  // MAIN
  initial begin
    wait (clocks_on);
    case (test_name)
      "test_mode":    watchdog_cycles = 12000;
      "after_test":   watchdog_cycles = 16000;
      "status_clear": watchdog_cycles = 20000;
      default: ;
    endcase
    fork
      begin
        #(watchdog_cycles * period_ns);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        finish_run();
      end
    join_none
    $display("NOTE test %s, clk %0.3f ns, memory idle check bound %0d", test_name, period_ns, IDLE_CHECK);
    case (test_name)
      "test_mode": begin
        if (!IDLE_CHECK) fail("test_mode needs tests/memory_idle_check.sv bound and MEMORY_IDLE_CHECK defined");
        else test_test_mode();
      end
      "after_test": begin
        if (IDLE_CHECK) fail("after_test decodes, so it cannot run with the memory idle check bound");
        else test_after_test();
      end
      "status_clear": begin
        if (IDLE_CHECK) fail("status_clear decodes, so it cannot run with the memory idle check bound");
        else test_status_clear();
      end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule
