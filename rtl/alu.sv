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
  logic [31:0] reversed;
  logic [32:0] shift_source;
  logic [32:0] shifted;
  logic [31:0] shifted_back;

  // one adder serves add, sub and both compares, with the borrow of a - b in bit 32
  assign subtract = op != ALU_ADD;

  prefix_adder #(.WIDTH(33)) u_adder (
    .a        ({1'b0, a}),
    .b        ({subtract, b ^ {32{subtract}}}),
    .carry_in (subtract),
    .sum      (sum)
  );

  assign less_unsigned = sum[32];
  assign less_signed = (a[31] ^ b[31]) ? a[31] : sum[31];

  // one right shifter serves all three shifts, the left one working on the bit-reversed operand
  always_comb begin
    for (int index = 0; index < 32; index++) begin
      reversed[index] = a[31-index];
      shifted_back[index] = shifted[31-index];
    end
  end

  assign shift_source = op == ALU_SLL ? {1'b0, reversed} : {op == ALU_SRA && a[31], a};
  assign shifted = 33'($signed(shift_source) >>> b[4:0]);

  always_comb begin
    case (op)
      ALU_ADD: result = sum[31:0];
      ALU_SUB: result = sum[31:0];
      ALU_SLL: result = shifted_back;
      ALU_SLT: result = {31'd0, less_signed};
      ALU_SLTU: result = {31'd0, less_unsigned};
      ALU_XOR: result = a ^ b;
      ALU_SRL: result = shifted[31:0];
      ALU_SRA: result = shifted[31:0];
      ALU_OR: result = a | b;
      default: result = a & b;
    endcase
  end

endmodule
