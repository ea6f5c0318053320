// Fails when a memory port is enabled at a clock edge while the block is in test.
module memory_idle_check (
  input logic A_CLK,
  input logic A_MEN,
  input logic B_CLK,
  input logic B_MEN
);

  int edges = 0;
  int enabled = 0;

  always @(posedge A_CLK) begin
    edges++;
    if (A_MEN !== 1'b0) begin
      enabled++;
      if (enabled <= 3) $error("memory %m: port A enable is %b at %0.1f ns in test", A_MEN, $realtime);
    end
  end

  always @(posedge B_CLK) begin
    if (B_MEN !== 1'b0) begin
      enabled++;
      if (enabled <= 3) $error("memory %m: port B enable is %b at %0.1f ns in test", B_MEN, $realtime);
    end
  end

  final $display("MEMORY IDLE %m: %0d clock edges, %0d with a port enabled", edges, enabled);

endmodule

// CHECKERS
bind RM_IHPSG13_2P_1024x32_c2_bm_bist memory_idle_check u_idle_check (
  .A_CLK (A_CLK),
  .A_MEN (A_MEN),
  .B_CLK (B_CLK),
  .B_MEN (B_MEN)
);

bind RM_IHPSG13_1P_256x48_c2_bm_bist memory_idle_check u_idle_check (
  .A_CLK (A_CLK),
  .A_MEN (A_MEN),
  .B_CLK (1'b0),
  .B_MEN (1'b0)
);

`ifdef BUILD_B
bind RM_IHPSG13_2P_512x32_c2_bm_bist memory_idle_check u_idle_check (
  .A_CLK (A_CLK),
  .A_MEN (A_MEN),
  .B_CLK (B_CLK),
  .B_MEN (B_MEN)
);
`endif
