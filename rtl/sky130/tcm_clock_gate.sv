// Integrated clock gate on the sky130hd scan latch cell.
module tcm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  sky130_fd_sc_hd__sdlclkp_1 u_cell (
    .GATE (enable),
    .SCE  (test_en),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
