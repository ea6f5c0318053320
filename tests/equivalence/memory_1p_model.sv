// Single-port macro for the proofs: the array word at A_ADDR is a free value that the miter
// shares between the two copies, and the output holds until the next read or write-through.
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);

  (* keep *) logic [47:0] array_word;
  (* keep *) logic [7:0]  address;
  logic [47:0] data;

  assign address = A_ADDR;

`ifdef FORMAL
  assign array_word = $anyseq;
`endif

  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      if (A_REN) data <= A_DIN;
    end else if (A_MEN && A_REN) begin
      data <= array_word;
    end
  end

  assign A_DOUT = data;

endmodule
