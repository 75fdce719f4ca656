module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_level [LEVELS+1];
  logic [WIDTH-1:0] propagate_level [LEVELS+1];
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carry;

  // Kogge-Stone carry tree, written out so that synthesis keeps its log depth
  assign half_sum = a ^ b;
  assign generate_level[0] = (a & b) | {{(WIDTH - 1){1'b0}}, half_sum[0] & carry_in};
  assign propagate_level[0] = half_sum;

  for (genvar level = 0; level < LEVELS; level++) begin : tree
    localparam int SPAN = 1 << level;

    for (genvar index = 0; index < WIDTH; index++) begin : node
      if (index >= SPAN) begin : combine
        assign generate_level[level+1][index] = generate_level[level][index]
                                             | (propagate_level[level][index] & generate_level[level][index-SPAN]);
        assign propagate_level[level+1][index] = propagate_level[level][index] & propagate_level[level][index-SPAN];
      end else begin : pass
        assign generate_level[level+1][index] = generate_level[level][index];
        assign propagate_level[level+1][index] = propagate_level[level][index];
      end
    end
  end

  assign carry = {generate_level[LEVELS][WIDTH-2:0], carry_in};
  assign sum = half_sum ^ carry;

endmodule
