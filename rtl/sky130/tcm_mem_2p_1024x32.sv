// Two-port 1024 x 32 memory on two sky130 512 x 32 SRAM macros, port 0 writing and port 1 reading.
module tcm_mem_2p_1024x32 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  output logic [31:0] rd_data
);

  // BANK SELECT
  // Address bit 9 picks the macro. The macros are kept idle in test, so
  // that scan shifting never writes them.
  logic [1:0] bank_write;
  logic [1:0] bank_read;

  assign bank_write[0] = wr_en & ~test_en & ~wr_addr[9];
  assign bank_write[1] = wr_en & ~test_en & wr_addr[9];
  assign bank_read[0] = rd_en & ~test_en & ~rd_addr[9];
  assign bank_read[1] = rd_en & ~test_en & rd_addr[9];

  // MACROS
  logic [31:0] bank0_dout;
  logic [31:0] bank1_dout;
  logic [31:0] bank0_write_dout;
  logic [31:0] bank1_write_dout;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_bank0 (
    .clk0   (clk),
    .csb0   (~bank_write[0]),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (wr_addr[8:0]),
    .din0   (wr_data),
    .dout0  (bank0_write_dout),
    .clk1   (clk),
    .csb1   (~bank_read[0]),
    .addr1  (rd_addr[8:0]),
    .dout1  (bank0_dout)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_bank1 (
    .clk0   (clk),
    .csb0   (~bank_write[1]),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (wr_addr[8:0]),
    .din0   (wr_data),
    .dout0  (bank1_write_dout),
    .clk1   (clk),
    .csb1   (~bank_read[1]),
    .addr1  (rd_addr[8:0]),
    .dout1  (bank1_dout)
  );

  logic unused_dout;
  assign unused_dout = ^{bank0_write_dout, bank1_write_dout};

  // READ DATA
  // The macros drive read data after the falling edge and keep it only until
  // shortly after the next rising edge, which is where the core registers it.
  logic read_upper;

  always_ff @(posedge clk) begin
    read_upper <= rd_addr[9];
  end

  assign rd_data = read_upper ? bank1_dout : bank0_dout;

  // ADDRESS CONFLICT
  always_ff @(posedge clk) begin
    if (wr_en && rd_en) begin
      assert (wr_addr != rd_addr);
    end
  end

endmodule
