// Prints every port of the decoder in hex at each rising edge of its clocks.
module port_log (
  input logic        clk,
  input logic        rst_n,
  input logic [5:0]  sym_i,
  input logic [5:0]  sym_q,
  input logic        sym_valid,
  input logic        scan_en,
  input logic        test_mode,
  input logic [7:0]  scan_in,
  input logic [7:0]  scan_out,
  input logic        axi_clk,
  input logic        axi_rst_n,
  input logic [7:0]  s_axi_awaddr,
  input logic        s_axi_awvalid,
  input logic        s_axi_awready,
  input logic [31:0] s_axi_wdata,
  input logic [3:0]  s_axi_wstrb,
  input logic        s_axi_wvalid,
  input logic        s_axi_wready,
  input logic [1:0]  s_axi_bresp,
  input logic        s_axi_bvalid,
  input logic        s_axi_bready,
  input logic [7:0]  s_axi_araddr,
  input logic        s_axi_arvalid,
  input logic        s_axi_arready,
  input logic [31:0] s_axi_rdata,
  input logic [1:0]  s_axi_rresp,
  input logic        s_axi_rvalid,
  input logic        s_axi_rready,
  input logic        llr_clk,
  input logic        llr_rst_n,
  input logic [47:0] m_llr_data,
  input logic        m_llr_valid,
  input logic        m_llr_ready
);

  initial
    $display("%s", {"PORTLOG names time edges clk rst_n sym_i sym_q sym_valid scan_en test_mode scan_in scan_out ",
              "axi_clk axi_rst_n s_axi_awaddr s_axi_awvalid s_axi_awready s_axi_wdata s_axi_wstrb s_axi_wvalid ",
              "s_axi_wready s_axi_bresp s_axi_bvalid s_axi_bready s_axi_araddr s_axi_arvalid s_axi_arready ",
              "s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready llr_clk llr_rst_n m_llr_data m_llr_valid ",
              "m_llr_ready"});

  // EDGES
  // One process watches all three clocks, so that clk and axi_clk rising together give one line
  // in a fixed order. The line is printed at the end of the time step, with the edge's updates
  // and every clock that rose in it.
  logic [2:0] level = 3'b000;
  logic [2:0] rose  = 3'b000;
  logic [2:0] edges = 3'b000;
  realtime    line_time = -1.0;

  always @(clk or axi_clk or llr_clk) begin
    rose = {clk, axi_clk, llr_clk} & ~level;
    level = {clk, axi_clk, llr_clk};
    if (rose != 3'b000 && $realtime == line_time) edges |= rose;
    else if (rose != 3'b000) begin
      edges = rose;
      line_time = $realtime;
      $strobe("PORTLOG %0.3f %b %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
              $realtime, edges, clk, rst_n, sym_i, sym_q, sym_valid, scan_en, test_mode, scan_in, scan_out,
              axi_clk, axi_rst_n, s_axi_awaddr, s_axi_awvalid, s_axi_awready, s_axi_wdata, s_axi_wstrb,
              s_axi_wvalid, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_bready, s_axi_araddr,
              s_axi_arvalid, s_axi_arready, s_axi_rdata, s_axi_rresp, s_axi_rvalid, s_axi_rready, llr_clk,
              llr_rst_n, m_llr_data, m_llr_valid, m_llr_ready);
    end
  end

endmodule

`ifdef BUILD_B
bind tcm_sova_b port_log u_port_log (.*);
`else
bind tcm_sova port_log u_port_log (.*);
`endif

// Prints the core's symbol-drop increments and reset changes, which the ports do not show.
module core_log (
  input logic clk,
  input logic rst_n,
  input logic core_rst_n,
  input logic symbol_drop_inc
);

  initial $display("CORELOG names time event rst_n core_rst_n");

  // SYMBOL_DROPS takes the pulse at the clk edge that samples it, so that edge is the one logged.
  always @(posedge clk)
    if (symbol_drop_inc === 1'b1) $display("CORELOG %0.3f drop", $realtime);

  // The edges are listed rather than the levels because one simulator runs $strobe in a
  // level-sensitive block at time 0 only.
  always @(posedge rst_n or negedge rst_n or posedge core_rst_n or negedge core_rst_n)
    $strobe("CORELOG %0.3f reset %b %b", $realtime, rst_n, core_rst_n);

endmodule

// The derivative holds tcm_sova as well, so one bind serves both.
bind tcm_sova core_log u_core_log (.*);
