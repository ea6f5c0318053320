// Original and mutated word reorder side by side, with their outputs asserted equal.
module reorder_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        word_valid,
  input logic [47:0] word_data,
  input logic [2:0]  word_slot,
  input logic [5:0]  word_index,
  input logic        pass_done,
  input logic [2:0]  done_slot,
  input logic        done_two,
  input logic [5:0]  done_top,
  input logic        done_last
);

  logic [72:0] stimulus;

  assign stimulus = {rst_n, word_valid, word_data, word_slot, word_index, pass_done, done_slot, done_two, done_top,
                     done_last};

  `include "environment.svh"

  // COPIES
  logic [57:0] out_original;
  logic [57:0] out_mutant;

  tcm_reorder u_original (
    .clk (clk), .rst_n (rst_n), .test_en (1'b0), .word_valid (word_valid), .word_data (word_data),
    .word_slot (word_slot), .word_index (word_index), .pass_done (pass_done), .done_slot (done_slot),
    .done_two (done_two), .done_top (done_top), .done_last (done_last), .slot_busy (out_original[7:0]),
    .out_valid (out_original[8]), .out_data (out_original[56:9]), .stream_drained (out_original[57])
  );

  mut_tcm_reorder u_mutant (
    .clk (clk), .rst_n (rst_n), .test_en (1'b0), .word_valid (word_valid), .word_data (word_data),
    .word_slot (word_slot), .word_index (word_index), .pass_done (pass_done), .done_slot (done_slot),
    .done_two (done_two), .done_top (done_top), .done_last (done_last), .slot_busy (out_mutant[7:0]),
    .out_valid (out_mutant[8]), .out_data (out_mutant[56:9]), .stream_drained (out_mutant[57])
  );

  always @* assert (out_original == out_mutant);

  // MEMORY ACCESSES
  // Both copies read one shared array word per macro, which is sound only while they make the
  // same accesses. The port signals are joined to these wires after flattening.
  logic [1:0][57:0] port_original;   // {MEN, WEN, address, DIN} of each macro
  logic [1:0][57:0] port_mutant;

  for (genvar b = 0; b < 2; b++) begin : g_port
    always @* begin
      assert (port_original[b][57] == port_mutant[b][57]);
      if (port_original[b][57]) assert (port_original[b][56:48] == port_mutant[b][56:48]);
      if (port_original[b][57] && port_original[b][56]) assert (port_original[b][47:0] == port_mutant[b][47:0]);
    end
  end

endmodule
