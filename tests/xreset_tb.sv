`timescale 1ns/1ps

// BUILD_B tests the derivative tcm_sova_b
`ifdef BUILD_B
  `define DUT tcm_sova_b
  `define ID_VALUE 32'h534F_5642
`else
  `define DUT tcm_sova
  `define ID_VALUE 32'h534F_5641
`endif

module xreset_tb;

  localparam real CLK_PERIOD = 10.0;
  localparam real LLR_PERIOD = 8.0;
  localparam real LLR_PHASE  = 1.3;
  localparam int  SETTLE     = 8;       // cycles for a released reset to pass its synchronizer
  localparam int  LLR_WORDS  = 4;
  localparam int  WORD_WAIT  = 6000;    // core cycles allowed for the first LLR words
  localparam real TIMEOUT    = 100_000.0;

  // DUT
  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        llr_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axi_rst_n = 1'b1;
  logic        llr_rst_n = 1'b1;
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

  `DUT dut (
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
    .m_llr_ready   (1'b1)
  );

  // CLOCKS
  // axi_clk rises with every other rising edge of clk; llr_clk runs apart.
  always begin
    #(CLK_PERIOD / 2.0) clk = 1'b1;
    axi_clk = ~axi_clk;
    #(CLK_PERIOD / 2.0) clk = 1'b0;
  end

  initial begin
    #(LLR_PHASE);
    forever #(LLR_PERIOD / 2.0) llr_clk = ~llr_clk;
  end

  // CHECKS
  int errors = 0;

  function automatic void expect_known(input string stage, input string name, input logic [63:0] value,
                                       input int width);
    string bits;
    bit unknown;
    bits = "";
    unknown = 1'b0;
    for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
      bits = {bits, $sformatf("%b", value[bit_index])};
      if ($isunknown(value[bit_index])) unknown = 1'b1;
    end
    if (unknown) begin
      $display("ERROR %s: %s is %s at %0.1f ns", stage, name, bits, $realtime);
      errors++;
    end
  endfunction

  // Each stage checks the outputs of every reset applied so far; scan_out needs them all.
  task automatic check_outputs(input string stage, input bit core, input bit axi, input bit llr);
    if (core || llr) expect_known(stage, "m_llr_valid", m_llr_valid, 1);
    if (axi) begin
      expect_known(stage, "s_axi_awready", s_axi_awready, 1);
      expect_known(stage, "s_axi_wready", s_axi_wready, 1);
      expect_known(stage, "s_axi_bvalid", s_axi_bvalid, 1);
      expect_known(stage, "s_axi_arready", s_axi_arready, 1);
      expect_known(stage, "s_axi_rvalid", s_axi_rvalid, 1);
    end
    if (core && axi && llr) expect_known(stage, "scan_out", scan_out, 8);
  endtask

  // RESETS
  // Each is held for twice its minimum, and checked while held and after release.
  task automatic apply_reset(input string name, input bit core, input bit axi, input bit llr);
    case (name)
      "rst_n":     begin @(negedge clk) rst_n = 1'b0; repeat (32) @(negedge clk); end
      "axi_rst_n": begin @(negedge axi_clk) axi_rst_n = 1'b0; repeat (8) @(negedge axi_clk); end
      "llr_rst_n": begin @(negedge llr_clk) llr_rst_n = 1'b0; repeat (16) @(negedge llr_clk); end
    endcase
    check_outputs({name, " held"}, core, axi, llr);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    llr_rst_n = 1'b1;
    repeat (SETTLE) @(negedge axi_clk);
    check_outputs({name, " released"}, core, axi, llr);
  endtask

  // REGISTER ACCESS
  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge axi_clk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    fork
      begin
        do @(posedge axi_clk); while (s_axi_awready !== 1'b1);
        #1 s_axi_awvalid = 1'b0;
      end
      begin
        do @(posedge axi_clk); while (s_axi_wready !== 1'b1);
        #1 s_axi_wvalid = 1'b0;
      end
    join
    do @(posedge axi_clk); while (s_axi_bvalid !== 1'b1);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
    #1 s_axi_arvalid = 1'b0;
    do @(posedge axi_clk); while (s_axi_rvalid !== 1'b1);
    expect_known("read", "s_axi_rdata", s_axi_rdata, 32);
    data = s_axi_rdata;
  endtask

  // SEQUENCE
  // A handshake that never completes would hang the run, so a watchdog ends it.
  initial begin
    #(TIMEOUT);
    $fatal(1, "XRESET FAIL: no end after %0.0f ns", TIMEOUT);
  end

  int words_seen = 0;

  always @(posedge llr_clk) begin
    if (m_llr_valid === 1'b1 && words_seen < LLR_WORDS) begin
      expect_known("stream", "m_llr_data", m_llr_data, 48);
      words_seen++;
    end
  end

  initial begin
    logic [31:0] id;
    int waited;

    repeat (4) @(negedge clk);
    apply_reset("rst_n", 1'b1, 1'b0, 1'b0);
    apply_reset("axi_rst_n", 1'b1, 1'b1, 1'b0);
    apply_reset("llr_rst_n", 1'b1, 1'b1, 1'b1);

    // The read data and the LLR words must be known once their valid is seen.
    reg_read(8'h00, id);
    if (id !== `ID_VALUE) begin
      $display("ERROR read: ID is %h", id);
      errors++;
    end
    reg_write(8'h04, 32'h1);

    waited = 0;
    sym_valid = 1'b1;
    while (words_seen < LLR_WORDS && waited < WORD_WAIT) begin
      @(negedge clk);
      sym_i = $urandom;
      sym_q = $urandom;
      waited++;
    end
    sym_valid = 1'b0;
    if (words_seen < LLR_WORDS) begin
      $display("ERROR stream: %0d of %0d LLR words in %0d cycles", words_seen, LLR_WORDS, WORD_WAIT);
      errors++;
    end

    if (errors != 0) $fatal(1, "XRESET FAIL: %0d unknown or wrong outputs", errors);
    $display("XRESET PASS: control outputs known after each reset, %0d LLR words known", words_seen);
    $finish;
  end

endmodule
