// Modulo-2^WIDTH metric comparison, a is no worse than b when (a - b) mod 2^WIDTH is 0 or at least 2^(WIDTH-1).
module tcm_metric_cmp #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             a_no_worse
);

  // The test runs on e = a + ~b = a - b - 1. The difference is 0 or at
  // least half the range exactly when e[WIDTH-1] is set or the low bits of
  // a and b are equal, so only the carry into the top bit and the group
  // propagate of the low bits are needed.
  localparam int LOW = WIDTH - 1;
  localparam int LEVELS = (LOW > 1) ? $clog2(LOW) : 1;
  localparam int NODES = 1 << LEVELS;

  logic [NODES-1:0] generate_level [LEVELS+1];
  logic [NODES-1:0] propagate_level [LEVELS+1];
  logic             top_propagate;

  // BIT GENERATE AND PROPAGATE
  for (genvar i = 0; i < NODES; i++) begin : g_leaf
    if (i < LOW) begin : g_used
      assign generate_level[0][i] = a[i] & ~b[i];
      assign propagate_level[0][i] = ~(a[i] ^ b[i]);
    end else begin : g_pad
      assign generate_level[0][i] = 1'b0;
      assign propagate_level[0][i] = 1'b1;
    end
  end

  // CARRY TREE
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = NODES >> (level + 1);
    for (genvar k = 0; k < COUNT; k++) begin : g_node
      assign generate_level[level+1][k] = generate_level[level][2*k+1]
                                          | (propagate_level[level][2*k+1] & generate_level[level][2*k]);
      assign propagate_level[level+1][k] = propagate_level[level][2*k+1] & propagate_level[level][2*k];
    end
    for (genvar k = COUNT; k < NODES; k++) begin : g_unused
      assign generate_level[level+1][k] = 1'b0;
      assign propagate_level[level+1][k] = 1'b0;
    end
  end

  assign top_propagate = ~(a[LOW] ^ b[LOW]);
  assign a_no_worse = (top_propagate ^ generate_level[LEVELS][0]) | propagate_level[LEVELS][0];

endmodule
