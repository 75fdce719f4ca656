module alu
  import escalante_pkg::*;
(
  input  alu_op_t     op,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  logic        subtract;
  logic [32:0] sum;
  logic        less_signed;
  logic        less_unsigned;

  // one adder serves add, sub and both compares; bit 32 of a - b is the borrow
  assign subtract = op != ALU_ADD;

  prefix_adder #(.WIDTH(33)) u_adder (
    .a        ({1'b0, a}),
    .b        ({subtract, b ^ {32{subtract}}}),
    .carry_in (subtract),
    .sum      (sum)
  );

  assign less_unsigned = sum[32];
  assign less_signed = (a[31] ^ b[31]) ? a[31] : sum[31];

  always_comb begin
    case (op)
      ALU_ADD: result = sum[31:0];
      ALU_SUB: result = sum[31:0];
      ALU_SLL: result = a << b[4:0];
      ALU_SLT: result = {31'd0, less_signed};
      ALU_SLTU: result = {31'd0, less_unsigned};
      ALU_XOR: result = a ^ b;
      ALU_SRL: result = a >> b[4:0];
      ALU_SRA: result = $signed(a) >>> b[4:0];
      ALU_OR: result = a | b;
      default: result = a & b;
    endcase
  end

endmodule
