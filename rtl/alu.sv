module alu
  import escalante_pkg::*;
(
  input  alu_op_t     op,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] sum_a,
  input  logic [31:0] sum_b,
  output logic [31:0] result
);

  logic        subtract;
  logic [31:0] sum;
  logic [32:0] difference;
  logic        less_signed;
  logic        less_unsigned;
  logic        less;
  logic [31:0] reversed;
  logic [32:0] shift_source;
  logic [32:0] shifted;
  logic [31:0] shifted_back;
  logic        take_sum;
  logic        take_left;
  logic        take_right;
  logic        take_less;
  logic        take_xor;
  logic        take_or;
  logic        take_and;

  // add and sub
  assign subtract = op == ALU_SUB;

  prefix_adder #(.WIDTH(32)) u_adder (
    .a        (sum_a),
    .b        (sum_b ^ {32{subtract}}),
    .carry_in (subtract),
    .sum      (sum)
  );

  // The compares have their own subtractor, of which only the borrow is used, to keep the adder at 32 bits
  // and its carry off bit 0.
  prefix_adder #(.WIDTH(33)) u_compare (
    .a        ({1'b0, a}),
    .b        ({1'b1, ~b}),
    .carry_in (1'b1),
    .sum      (difference)
  );

  assign less_unsigned = difference[32];
  assign less_signed = (a[31] ^ b[31]) ? a[31] : less_unsigned;
  assign less = op == ALU_SLT ? less_signed : less_unsigned;

  // one right shifter serves all three shifts, the left one working on the bit-reversed operand
  always_comb begin
    for (int index = 0; index < 32; index++) begin
      reversed[index] = a[31-index];
      shifted_back[index] = shifted[31-index];
    end
  end

  assign shift_source = op == ALU_SLL ? {1'b0, reversed} : {op == ALU_SRA && a[31], a};
  assign shifted = 33'($signed(shift_source) >>> b[4:0]);

  // result, an and-or over one-hot selects
  assign take_sum = op == ALU_ADD || op == ALU_SUB;
  assign take_left = op == ALU_SLL;
  assign take_right = op == ALU_SRL || op == ALU_SRA;
  assign take_less = op == ALU_SLT || op == ALU_SLTU;
  assign take_xor = op == ALU_XOR;
  assign take_or = op == ALU_OR;
  assign take_and = !(take_sum || take_left || take_right || take_less || take_xor || take_or);

  assign result = ({32{take_sum}} & sum)
                | ({32{take_left}} & shifted_back)
                | ({32{take_right}} & shifted[31:0])
                | {31'd0, take_less && less}
                | ({32{take_xor}} & (a ^ b))
                | ({32{take_or}} & (a | b))
                | ({32{take_and}} & (a & b));

endmodule
