// Counts the enable states of each memory port at its clock edges, for the power table.
module power_access_count #(
  parameter int PORTS = 2
) (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic B_CLK,
  input logic B_MEN,
  input logic B_WEN,
  input logic B_REN
);

  // A state is MEN * 4 + WEN * 2 + REN; an unknown enable at an edge counts apart.
  real         from_ns = 0.0;
  longint      a_states [8];
  longint      b_states [8];
  longint      a_unknown = 0;
  longint      b_unknown = 0;
  real         first_edge = -1.0;

  initial begin
    string text;
    if ($value$plusargs("power_from_ns=%s", text)) from_ns = text.atoreal();
    foreach (a_states[state]) begin
      a_states[state] = 0;
      b_states[state] = 0;
    end
  end

  always @(posedge A_CLK) begin
    if ($realtime >= from_ns) begin
      if (first_edge < 0.0) first_edge = $realtime;
      if ($isunknown({A_MEN, A_WEN, A_REN})) a_unknown++;
      else a_states[{A_MEN, A_WEN, A_REN}]++;
    end
  end

  always @(posedge B_CLK) begin
    if (PORTS == 2 && $realtime >= from_ns) begin
      if ($isunknown({B_MEN, B_WEN, B_REN})) b_unknown++;
      else b_states[{B_MEN, B_WEN, B_REN}]++;
    end
  end

  final begin
    $display("ACCESS %m A %0d %0d %0d %0d %0d %0d %0d %0d unknown %0d from %0.3f first %0.3f end %0.3f",
             a_states[0], a_states[1], a_states[2], a_states[3], a_states[4], a_states[5], a_states[6],
             a_states[7], a_unknown, from_ns, first_edge, $realtime);
    if (PORTS == 2)
      $display("ACCESS %m B %0d %0d %0d %0d %0d %0d %0d %0d unknown %0d from %0.3f first %0.3f end %0.3f",
               b_states[0], b_states[1], b_states[2], b_states[3], b_states[4], b_states[5], b_states[6],
               b_states[7], b_unknown, from_ns, first_edge, $realtime);
  end

endmodule

// Both two-port kinds wrap the shared model, so one bind covers them.
bind ihp_sram_2p_model power_access_count #(.PORTS(2)) u_access_count (.*);

bind RM_IHPSG13_1P_256x48_c2_bm_bist power_access_count #(.PORTS(1)) u_access_count (
  .A_CLK (A_CLK),
  .A_MEN (A_MEN),
  .A_WEN (A_WEN),
  .A_REN (A_REN),
  .B_CLK (1'b0),
  .B_MEN (1'b0),
  .B_WEN (1'b0),
  .B_REN (1'b0)
);
