// Reset synchronizer, two flops, bypassed in test mode.
// rst_out_n is the domain's reset net. rst_sync_n is the last stage itself,
// without the bypass, for logic that takes the reset as a level and must
// leave reset at the same clock edge as the reset net.
module tcm_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_sync_n
);

  logic [1:0] stage;

  if (ASYNC_ASSERT) begin : g_async_assert
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage <= 2'b00;
      end else begin
        stage <= {stage[0], 1'b1};
      end
    end
  end else begin : g_sync_assert
    // Both edges pass through the D path, so the output only moves on a clock edge.
    always_ff @(posedge clk) begin
      stage <= {stage[0], rst_in_n};
    end
  end

  assign rst_sync_n = stage[1];
  assign rst_out_n = test_mode ? rst_in_n : stage[1];

endmodule
