// Best and second-best option of a symbol pair for four combinations of second subset bit and parity.
module tcm_bmu_pair (
  input  logic [4*7-1:0] first_metric,    // m(2n + c_first) of the first symbol at [7n+6:7n]
  input  logic [8*7-1:0] second_metric,
  output logic [4*8-1:0] best,            // combo {q, c_second} at [8k+7:8k]
  output logic [4*2-1:0] option,          // lowest option n reaching best
  output logic [4*3-1:0] gap              // min(7, (second best - best) >> 3)
);

  for (genvar k = 0; k < 4; k++) begin : g_combo
    localparam int C_SECOND = k % 2;
    localparam int PARITY = k / 2;

    logic [7:0] total [4];
    logic       first01;
    logic       first23;
    logic       first_final;
    logic [7:0] winner01;
    logic [7:0] loser01;
    logic [7:0] winner23;
    logic [7:0] loser23;
    logic [7:0] minimum;
    logic [7:0] runner_a;
    logic [7:0] runner_b;
    logic [7:0] runner;
    logic [7:0] spread;
    logic [4:0] spread_eighths;

    // OPTION METRICS
    for (genvar n = 0; n < 4; n++) begin : g_option
      localparam int N0 = n % 2;
      localparam int N1 = n / 2;
      localparam int P_SECOND = C_SECOND + 2 * (N0 ^ PARITY) + 4 * N1;
      assign total[n] = {1'b0, first_metric[7*n +: 7]} + {1'b0, second_metric[7*P_SECOND +: 7]};
    end

    // MINIMUM AND RUNNER-UP
    assign first01 = total[0] <= total[1];
    assign first23 = total[2] <= total[3];
    assign winner01 = first01 ? total[0] : total[1];
    assign loser01 = first01 ? total[1] : total[0];
    assign winner23 = first23 ? total[2] : total[3];
    assign loser23 = first23 ? total[3] : total[2];
    assign first_final = winner01 <= winner23;
    assign minimum = first_final ? winner01 : winner23;

    assign runner_a = first_final ? loser01 : loser23;
    assign runner_b = first_final ? winner23 : winner01;
    assign runner = (runner_a <= runner_b) ? runner_a : runner_b;
    assign spread = runner - minimum;
    assign spread_eighths = 5'(spread >> 3);

    assign best[8*k +: 8] = minimum;
    assign option[2*k +: 2] = first_final ? {1'b0, ~first01} : {1'b1, ~first23};
    assign gap[3*k +: 3] = (spread_eighths > 5'd7) ? 3'd7 : spread_eighths[2:0];
  end

endmodule
