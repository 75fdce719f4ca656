module branch_unit (
  input  logic [2:0]  funct3,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        taken
);

  logic [32:0] difference;
  logic        equal;
  logic        less_signed;
  logic        less_unsigned;

  // borrow of a - b from a tree adder, which the area mapping of a plain compare does not give
  prefix_adder #(.WIDTH(33)) u_compare (
    .a        ({1'b0, a}),
    .b        ({1'b1, ~b}),
    .carry_in (1'b1),
    .sum      (difference)
  );

  assign equal = (a ^ b) == 32'd0;
  assign less_unsigned = difference[32];
  assign less_signed = (a[31] ^ b[31]) ? a[31] : less_unsigned;

  always_comb begin
    case (funct3)
      3'b000: taken = equal;
      3'b001: taken = !equal;
      3'b100: taken = less_signed;
      3'b101: taken = !less_signed;
      3'b110: taken = less_unsigned;
      default: taken = !less_unsigned;
    endcase
  end

endmodule
