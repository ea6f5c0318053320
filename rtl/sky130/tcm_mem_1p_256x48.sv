// Single-port 256 x 48 memory on two sky130 256 x 32 SRAM macros, bits 31:0 and 47:32.
module tcm_mem_1p_256x48 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [47:0] wr_data,
  output logic [47:0] rd_data
);

  // Both macros use their read-write port only. They are kept idle in test,
  // so that scan shifting never writes them.
  logic        access;
  logic [31:0] high_dout;
  logic [31:0] low_read_dout;
  logic [31:0] high_read_dout;

  assign access = en & ~test_en;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_low (
    .clk0   (clk),
    .csb0   (~access),
    .web0   (~we),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (wr_data[31:0]),
    .dout0  (rd_data[31:0]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (low_read_dout)
  );

  // Only the two low bytes of the upper macro are written.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_high (
    .clk0   (clk),
    .csb0   (~access),
    .web0   (~we),
    .wmask0 (4'h3),
    .addr0  (addr),
    .din0   ({16'd0, wr_data[47:32]}),
    .dout0  (high_dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (high_read_dout)
  );

  assign rd_data[47:32] = high_dout[15:0];

  logic unused_dout;
  assign unused_dout = ^{high_dout[31:16], low_read_dout, high_read_dout};

endmodule
