module prefix_adder #(
  parameter int WIDTH = 32,
  parameter bit CARRY_SELECT = 1'b1
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int LOW = WIDTH / 2;
  localparam int HIGH = WIDTH - LOW;

  // Wide adders are split in two halves, the upper one computed for both carries and selected by the lower
  // one's carry out, because the area mapping does not keep the log depth of a single tree.
  if (CARRY_SELECT && WIDTH >= 16) begin : halves
    logic [LOW:0]    low_sum;
    logic [HIGH-1:0] high_without;
    logic [HIGH-1:0] high_with;

    prefix_adder #(.WIDTH(LOW + 1), .CARRY_SELECT(1'b0)) u_low (
      .a        ({1'b0, a[LOW-1:0]}),
      .b        ({1'b0, b[LOW-1:0]}),
      .carry_in (carry_in),
      .sum      (low_sum)
    );

    prefix_adder #(.WIDTH(HIGH), .CARRY_SELECT(1'b0)) u_high_without (
      .a        (a[WIDTH-1:LOW]),
      .b        (b[WIDTH-1:LOW]),
      .carry_in (1'b0),
      .sum      (high_without)
    );

    prefix_adder #(.WIDTH(HIGH), .CARRY_SELECT(1'b0)) u_high_with (
      .a        (a[WIDTH-1:LOW]),
      .b        (b[WIDTH-1:LOW]),
      .carry_in (1'b1),
      .sum      (high_with)
    );

    assign sum = {low_sum[LOW] ? high_with : high_without, low_sum[LOW-1:0]};
  end else begin : single
    logic [WIDTH-1:0] generate_level [LEVELS+1];
    logic [WIDTH-1:0] propagate_level [LEVELS+1];
    logic [WIDTH-1:0] half_sum;
    logic [WIDTH-1:0] carry;

    // Kogge-Stone carry tree
    assign half_sum = a ^ b;
    assign generate_level[0] = (a & b) | {{(WIDTH - 1){1'b0}}, half_sum[0] & carry_in};
    assign propagate_level[0] = half_sum;

    for (genvar level = 0; level < LEVELS; level++) begin : tree
      localparam int SPAN = 1 << level;

      for (genvar index = 0; index < WIDTH; index++) begin : node
        if (index >= SPAN) begin : combine
          // kept, so that the mapping cannot fold the tree back into a ripple chain
          (* keep *) logic carry_generate;

          assign carry_generate = generate_level[level][index]
                                | (propagate_level[level][index] & generate_level[level][index-SPAN]);
          assign generate_level[level+1][index] = carry_generate;
          assign propagate_level[level+1][index] = propagate_level[level][index] & propagate_level[level][index-SPAN];
        end else begin : pass
          assign generate_level[level+1][index] = generate_level[level][index];
          assign propagate_level[level+1][index] = propagate_level[level][index];
        end
      end
    end

    assign carry = {generate_level[LEVELS][WIDTH-2:0], carry_in};
    assign sum = half_sum ^ carry;
  end

endmodule
