`timescale 1ns/1ps

// BUILD_B tests the derivative tcm_sova_b
`ifdef BUILD_B
  `define DUT tcm_sova_b
`else
  `define DUT tcm_sova
`endif

module scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam int  OBSERVED = 400;   // bits checked at each chain's output
  localparam real PERIOD = 40.0;    // shift clock, 25 MHz on every clock port

  // DUT
  logic        clk = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;
  wire  [1:0]  s_axi_bresp;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire  [47:0] m_llr_data;
  wire         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, m_llr_valid;

  // Every domain shifts on one clock, and every reset is released.
  `DUT dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .sym_i         (6'd0),
    .sym_q         (6'd0),
    .sym_valid     (1'b0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .axi_clk       (clk),
    .axi_rst_n     (1'b1),
    .s_axi_awaddr  (8'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (8'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .llr_clk       (clk),
    .llr_rst_n     (1'b1),
    .m_llr_data    (m_llr_data),
    .m_llr_valid   (m_llr_valid),
    .m_llr_ready   (1'b0)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // PATTERNS
  // Each chain gets a lone 1, a lone 0 and then random bits. The lone bits sit at a
  // different place in each chain, so that crossed chains are told apart from a shift.
  int          length [CHAINS];
  bit          pattern [CHAINS][];
  int          errors [CHAINS];
  int unsigned state = 32'h1F2E_3D4C;

  function automatic bit random_bit();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[16];
  endfunction

  function automatic void make_pattern(input int chain, input int total);
    pattern[chain] = new[total];
    for (int index = 0; index < total; index++) begin
      if (index < 40) pattern[chain][index] = (index == 4 + chain);
      else if (index < 80) pattern[chain][index] = (index != 44 + chain);
      else pattern[chain][index] = random_bit();
    end
  endfunction

  // SHIFT
  // Inputs change and outputs are sampled at the falling edge, half a period from any capture.
  // Before rising edge k, chain c shows the bit that entered it at edge k - length[c].
  int checked [CHAINS];

  initial begin
    int total;
    int longest;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "no length for chain %0d (+length%0d=N)", chain, chain);
      if (length[chain] > longest) longest = length[chain];
    end
    total = longest + OBSERVED;
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain, total);
      scan_in[chain] = pattern[chain][0];
    end

    for (int edge_index = 1; edge_index <= total; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        entered = edge_index - length[chain];
        if (entered >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[chain][entered]) begin
            if (errors[chain] < 5)
              $display("ERROR chain %0d: bit %0d came out as %b, expected %b", chain, entered,
                       scan_out[chain], pattern[chain][entered]);
            errors[chain]++;
          end
        end
        if (edge_index < total) scan_in[chain] = pattern[chain][edge_index];
      end
    end

    // RESULTS
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: %5d flops, %0d bits checked, %0d wrong", chain, length[chain],
                 checked[chain], errors[chain]);
        if (errors[chain] != 0) failed++;
      end
      if (failed != 0) $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $display("SCAN PASS: %0d chains", CHAINS);
      $finish;
    end
  end

endmodule
