module branch_unit (
  input  logic [2:0]  funct3,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        taken
);

  logic equal;
  logic less_signed;
  logic less_unsigned;

  assign equal = a == b;
  assign less_signed = $signed(a) < $signed(b);
  assign less_unsigned = a < b;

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
