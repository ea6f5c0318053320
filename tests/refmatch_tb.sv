`timescale 1ns/1ps

module refmatch_tb;

  localparam real CLK_PERIOD = 10.0;
  localparam real LLR_PERIOD = 8.0;
  localparam real LLR_PHASE  = 1.137;
  localparam int  MAX_LINES  = 1 << 17;
  localparam int  STOP_WAIT  = 4000;    // core cycles for the stream to end and flush
  localparam int  QUIET      = 200;     // core cycles without a word before the capture closes
  localparam int  TIMEOUT    = 30000;   // core cycles for the whole run

  localparam logic [7:0]  A_ID           = 8'h00;
  localparam logic [7:0]  A_CONTROL      = 8'h04;
  localparam logic [7:0]  A_STATUS       = 8'h08;
  localparam logic [7:0]  A_STEPS        = 8'h10;
  localparam logic [7:0]  A_WORD_DROPS   = 8'h14;
  localparam logic [7:0]  A_SYMBOL_DROPS = 8'h18;
  localparam logic [31:0] ID_VALUE       = 32'h534F_5641;

  // DUT
  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        llr_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        llr_rst_n = 1'b0;
  logic [5:0]  sym_i = 6'd0;
  logic [5:0]  sym_q = 6'd0;
  logic        sym_valid = 1'b0;
  wire  [7:0]  scan_out;
  logic [7:0]  s_axi_awaddr = 8'd0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = 32'd0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic [7:0]  s_axi_araddr = 8'd0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  wire  [47:0] m_llr_data;
  wire         m_llr_valid;
  logic        m_llr_ready = 1'b0;

  tcm_sova dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sym_i         (sym_i),
    .sym_q         (sym_q),
    .sym_valid     (sym_valid),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (4'hF),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .llr_clk       (llr_clk),
    .llr_rst_n     (llr_rst_n),
    .m_llr_data    (m_llr_data),
    .m_llr_valid   (m_llr_valid),
    .m_llr_ready   (m_llr_ready)
  );

  // CLOCKS
  // axi_clk rises with every other rising edge of clk; llr_clk never meets an edge of clk.
  always begin
    #(CLK_PERIOD / 2.0);
    clk = 1'b1;
    axi_clk = ~axi_clk;
    #(CLK_PERIOD / 2.0);
    clk = 1'b0;
  end

  initial begin
    #(LLR_PHASE);
    forever begin
      llr_clk = 1'b1;
      #(LLR_PERIOD / 2.0);
      llr_clk = 1'b0;
      #(LLR_PERIOD / 2.0);
    end
  end

  // LLR CAPTURE
  string capture_name = "";
  int    capture_file = 0;
  int    words = 0;
  int    last_word_cycle = 0;
  int    cycle = 0;
  int    errors = 0;

  always @(posedge clk) cycle++;

  always @(posedge llr_clk) begin
    if (capture_file != 0 && llr_rst_n && m_llr_ready && m_llr_valid !== 1'b0) begin
      if (m_llr_valid !== 1'b1) begin
        $display("ERROR at %0.1f ns: m_llr_valid is %b", $realtime, m_llr_valid);
        errors++;
      end
      else begin
        $fwrite(capture_file, "%012h\n", m_llr_data);
        words++;
        last_word_cycle = cycle;
      end
    end
  end

  // AXI
  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    bit address_taken = 1'b0;
    bit data_taken = 1'b0;
    @(negedge axi_clk);
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wvalid = 1'b1;
    while (!(address_taken && data_taken)) begin
      @(posedge axi_clk);
      address_taken |= s_axi_awready === 1'b1;
      data_taken |= s_axi_wready === 1'b1;
      @(negedge axi_clk);
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
    end
    do @(posedge axi_clk); while (s_axi_bvalid !== 1'b1);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    @(negedge axi_clk);
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    do @(posedge axi_clk); while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
  endtask

  // SYMBOLS
  logic [15:0] sym_mem [MAX_LINES];
  int          line_count = 0;
  int          valid_count = 0;

  task automatic load_symbols(input string name);
    for (int n = 0; n < MAX_LINES; n++) sym_mem[n] = 16'hFFFF;
    $readmemh(name, sym_mem);
    line_count = -1;
    for (int n = 0; n < MAX_LINES; n++)
      if (sym_mem[n] === 16'h8000) begin
        line_count = n;
        break;
      end
      else if ($isunknown(sym_mem[n]) || sym_mem[n][15:13] != 3'b000) break;
    if (line_count <= 0) $fatal(1, "%s has no symbol lines or no end line", name);
    for (int n = 0; n < line_count; n++) valid_count += sym_mem[n][12];
  endtask

  // One line a cycle, changed on the falling edge.
  task automatic drive_symbols();
    for (int n = 0; n < line_count; n++) begin
      @(negedge clk);
      sym_valid = sym_mem[n][12];
      sym_i = sym_mem[n][12] ? sym_mem[n][11:6] : 6'd0;
      sym_q = sym_mem[n][12] ? sym_mem[n][5:0] : 6'd0;
    end
    @(negedge clk);
    sym_valid = 1'b0;
    sym_i = 6'd0;
    sym_q = 6'd0;
  endtask

  // MAIN
  initial begin
    #(TIMEOUT * CLK_PERIOD);
    $fatal(1, "timeout after %0d words", words);
  end

  initial begin
    string symbol_name;
    logic [31:0] value, steps, word_drops, symbol_drops;
    int waited;
    if (!$value$plusargs("symbols=%s", symbol_name)) $fatal(1, "no +symbols=FILE");
    if (!$value$plusargs("capture=%s", capture_name)) $fatal(1, "no +capture=FILE");
    load_symbols(symbol_name);
    $display("NOTE %s: %0d lines, %0d valid symbols", symbol_name, line_count, valid_count);

    // resets
    fork
      begin
        repeat (24) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (6) @(posedge axi_clk);
        @(negedge axi_clk);
        axi_rst_n = 1'b1;
      end
      begin
        repeat (12) @(posedge llr_clk);
        @(negedge llr_clk);
        llr_rst_n = 1'b1;
        m_llr_ready = 1'b1;
      end
    join
    repeat (8) @(posedge clk);
    reg_read(A_ID, value);
    if (value !== ID_VALUE) $fatal(1, "ID reads %08h", value);

    capture_file = $fopen(capture_name, "w");
    if (capture_file == 0) $fatal(1, "cannot open %s", capture_name);
    reg_write(A_CONTROL, 32'd1);
    repeat (8) @(posedge clk);
    drive_symbols();

    // end of stream and flush
    repeat (300) @(posedge clk);
    waited = 0;
    do begin
      reg_read(A_STATUS, value);
      repeat (8) @(posedge clk);
      waited += 10;
    end while (value[2:1] !== 2'b00 && waited < STOP_WAIT);
    if (value[2:1] !== 2'b00) $fatal(1, "STATUS %08h after %0d cycles of flush", value, STOP_WAIT);
    while (cycle - last_word_cycle < QUIET) @(posedge clk);
    $fclose(capture_file);
    capture_file = 0;

    reg_read(A_STEPS, steps);
    reg_read(A_WORD_DROPS, word_drops);
    reg_read(A_SYMBOL_DROPS, symbol_drops);
    $display("NOTE STEPS %0d, WORD_DROPS %0d, SYMBOL_DROPS %0d", steps, word_drops, symbol_drops);
    if (word_drops !== 32'd0) begin
      $display("ERROR %0d words dropped at a full FIFO", word_drops);
      errors++;
    end
    if (errors != 0) $fatal(1, "%0d errors", errors);
    $display("CAPTURE DONE %0d words in %s at cycle %0d", words, capture_name, cycle);
    $finish;
  end

endmodule
