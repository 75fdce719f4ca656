module alu (
  input  logic [6:0]  take,
  input  logic        subtract,
  input  logic        signed_compare,
  input  logic        shift_left,
  input  logic        shift_arithmetic,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] sum_a,
  input  logic [31:0] sum_b,
  input  logic [31:0] less_a,
  input  logic [31:0] less_b,
  output logic [31:0] result
);

  logic [31:0] sum;
  logic [32:0] difference;
  logic        less_signed;
  logic        less_unsigned;
  logic        less;
  logic [31:0] reversed;
  logic [32:0] shift_source;
  logic [32:0] shifted;
  logic [31:0] shifted_back;

  // add and sub
  prefix_adder #(.WIDTH(32)) u_adder (
    .a        (sum_a),
    .b        (sum_b ^ {32{subtract}}),
    .carry_in (subtract),
    .sum      (sum)
  );

  // The compares have their own subtractor, of which only the borrow is used, to keep the adder at 32 bits
  // and its carry off bit 0.
  prefix_adder #(.WIDTH(33)) u_compare (
    .a        ({1'b0, less_a}),
    .b        ({1'b1, ~less_b}),
    .carry_in (1'b1),
    .sum      (difference)
  );

  assign less_unsigned = difference[32];
  assign less_signed = (less_a[31] ^ less_b[31]) ? less_a[31] : less_unsigned;
  assign less = signed_compare ? less_signed : less_unsigned;

  // one right shifter serves all three shifts, the left one working on the bit-reversed operand
  always_comb begin
    for (int index = 0; index < 32; index++) begin
      reversed[index] = a[31-index];
      shifted_back[index] = shifted[31-index];
    end
  end

  assign shift_source = shift_left ? {1'b0, reversed} : {shift_arithmetic && a[31], a};
  assign shifted = 33'($signed(shift_source) >>> b[4:0]);

  // result, an and-or over the one-hot selects decoded at issue
  assign result = ({32{take[0]}} & sum)
                | ({32{take[1]}} & shifted_back)
                | ({32{take[2]}} & shifted[31:0])
                | {31'd0, take[3] && less}
                | ({32{take[4]}} & (a ^ b))
                | ({32{take[5]}} & (a | b))
                | ({32{take[6]}} & (a & b));

endmodule
