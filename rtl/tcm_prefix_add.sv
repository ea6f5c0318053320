// Sklansky parallel-prefix adder, sum = a + b + carry_in modulo 2^WIDTH.
module tcm_prefix_add #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] generate_level [LEVELS+1];
  logic [WIDTH-1:0] propagate_level [LEVELS+1];
  logic [WIDTH-1:0] carry;

  assign half_sum = a ^ b;
  assign generate_level[0] = a & b;
  assign propagate_level[0] = half_sum;

  // PREFIX TREE
  // At level l every bit with bit l of its index set takes the group
  // below its 2^l-aligned boundary.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      localparam int J = ((i >> level) << level) - 1;
      if (((i >> level) & 1) == 1) begin : g_node
        assign generate_level[level+1][i] = generate_level[level][i]
                                            | (propagate_level[level][i] & generate_level[level][J]);
        assign propagate_level[level+1][i] = propagate_level[level][i] & propagate_level[level][J];
      end else begin : g_pass
        assign generate_level[level+1][i] = generate_level[level][i];
        assign propagate_level[level+1][i] = propagate_level[level][i];
      end
    end
  end

  // SUM
  assign carry[0] = carry_in;
  for (genvar i = 1; i < WIDTH; i++) begin : g_carry
    assign carry[i] = generate_level[LEVELS][i-1] | (propagate_level[LEVELS][i-1] & carry_in);
  end

  assign sum = half_sum ^ carry;

endmodule
