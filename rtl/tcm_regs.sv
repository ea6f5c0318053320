// AXI4-Lite register block on axi_clk.
module tcm_regs #(
  parameter logic [31:0] ID_VALUE = 32'h534F5641
) (
  input  logic        axi_clk,
  input  logic        axi_rst_n,       // synchronized register reset
  input  logic        test_en,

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

  // core domain, synchronous to axi_clk
  input  logic        core_rst_n,
  input  logic        running,
  input  logic        draining,
  input  logic        overflow,
  input  logic [31:0] steps,
  input  logic [31:0] word_drops,
  input  logic [31:0] symbol_drops,
  input  logic [31:0] chain_cuts,
  output logic        enable,
  output logic [1:0]  delta_scale,
  output logic        overflow_clear
);

  // Word addresses, byte address bits 7:2
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CONTROL = 6'h01;
  localparam logic [5:0] WORD_STATUS = 6'h02;
  localparam logic [5:0] WORD_CONFIG = 6'h03;
  localparam logic [5:0] WORD_STEPS = 6'h04;
  localparam logic [5:0] WORD_WORD_DROPS = 6'h05;
  localparam logic [5:0] WORD_SYMBOL_DROPS = 6'h06;
  localparam logic [5:0] WORD_CHAIN_CUTS = 6'h07;

  // PORT OPEN
  // The ready outputs stay low in reset and in the cycle after it.
  logic port_open;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      port_open <= 1'b0;
    end else begin
      port_open <= 1'b1;
    end
  end

  // WRITE ADDRESS AND DATA
  logic        aw_take;
  logic        w_take;
  logic        aw_held;
  logic        w_held;
  logic [5:0]  aw_word_held;
  logic [31:0] w_data_held;
  logic [3:0]  w_strb_held;
  logic        write_go;
  logic [5:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;

  assign s_axi_awready = port_open & ~aw_held & ~s_axi_bvalid;
  assign s_axi_wready = port_open & ~w_held & ~s_axi_bvalid;
  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;

  // A write goes ahead in the cycle that holds both its address and its data.
  assign write_go = (aw_held | aw_take) & (w_held | w_take);
  assign write_word = aw_held ? aw_word_held : s_axi_awaddr[7:2];
  assign write_data = w_held ? w_data_held : s_axi_wdata;
  assign write_strb = w_held ? w_strb_held : s_axi_wstrb;

  logic aw_clk;
  logic w_clk;

  tcm_clock_gate u_aw_gate (
    .clk     (axi_clk),
    .enable  (aw_take),
    .test_en (test_en),
    .gclk    (aw_clk)
  );

  tcm_clock_gate u_w_gate (
    .clk     (axi_clk),
    .enable  (w_take),
    .test_en (test_en),
    .gclk    (w_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_word_held <= s_axi_awaddr[7:2];
  end

  always_ff @(posedge w_clk) begin
    w_data_held <= s_axi_wdata;
    w_strb_held <= s_axi_wstrb;
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      if (write_go) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
      end else begin
        if (aw_take) begin
          aw_held <= 1'b1;
        end
        if (w_take) begin
          w_held <= 1'b1;
        end
      end
      if (write_go) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  assign s_axi_bresp = 2'b00;

  // Byte address bits 1:0 are ignored, the strobes select the bytes.
  logic unused_write;
  assign unused_write = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0], write_data[31:2], write_strb[3:1]};

  // REGISTER WRITES
  logic control_write;
  logic status_write;
  logic config_write;

  assign control_write = write_go & (write_word == WORD_CONTROL) & write_strb[0];
  assign status_write = write_go & (write_word == WORD_STATUS) & write_strb[0];
  assign config_write = write_go & (write_word == WORD_CONFIG) & write_strb[0] & ~enable & ~running;

  // The core reset only moves on clk edges and axi_clk is clk divided by two,
  // so it serves here as a plain synchronous clear.
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      enable <= 1'b0;
      delta_scale <= 2'd2;
      overflow_clear <= 1'b0;
    end else begin
      if (!core_rst_n) begin
        enable <= 1'b0;
      end else if (control_write) begin
        enable <= write_data[0];
      end
      if (config_write) begin
        delta_scale <= write_data[1:0];
      end
      overflow_clear <= status_write & write_data[0];
    end
  end

  // READS
  // All 32 bits are taken at the edge that accepts the address, so a write or
  // a counter step at that edge is not yet seen.
  logic        ar_take;
  logic [31:0] read_value;

  assign s_axi_arready = port_open & ~s_axi_rvalid;
  assign ar_take = s_axi_arvalid & s_axi_arready;

  always_comb begin
    case (s_axi_araddr[7:2])
      WORD_ID:           read_value = ID_VALUE;
      WORD_CONTROL:      read_value = {31'd0, enable};
      WORD_STATUS:       read_value = {29'd0, draining, running, overflow};
      WORD_CONFIG:       read_value = {30'd0, delta_scale};
      WORD_STEPS:        read_value = steps;
      WORD_WORD_DROPS:   read_value = word_drops;
      WORD_SYMBOL_DROPS: read_value = symbol_drops;
      WORD_CHAIN_CUTS:   read_value = chain_cuts;
      default:           read_value = 32'd0;
    endcase
  end

  logic read_clk;

  tcm_clock_gate u_read_gate (
    .clk     (axi_clk),
    .enable  (ar_take),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  // Reset, so that the read data is not unknown before the first read.
  always_ff @(posedge read_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_rdata <= 32'd0;
    end else begin
      s_axi_rdata <= read_value;
    end
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_rvalid <= 1'b0;
    end else if (ar_take) begin
      s_axi_rvalid <= 1'b1;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  assign s_axi_rresp = 2'b00;

endmodule
