module secded_encode
  import escalante_pkg::secded_check_bits;
#(
  parameter int DATA_BITS = 32
) (
  input  logic [DATA_BITS-1:0]                   data,
  output logic [secded_check_bits(DATA_BITS)-1:0] check
);

  localparam int CHECK_BITS = secded_check_bits(DATA_BITS);
  localparam int HAMMING_BITS = CHECK_BITS - 1;

  // code position of data bit index: the positions that are not powers of two, from 3 upwards
  function automatic int data_position(input int index);
    int position;
    int count;
    position = 2;
    count = -1;
    while (count < index) begin
      position = position + 1;
      if ((position & (position - 1)) != 0) begin
        count = count + 1;
      end
    end
    return position;
  endfunction

  function automatic logic [DATA_BITS-1:0] parity_mask(input int check_index);
    logic [DATA_BITS-1:0] mask;
    for (int index = 0; index < DATA_BITS; index++) begin
      mask[index] = ((data_position(index) >> check_index) & 1) == 1;
    end
    return mask;
  endfunction

  logic [HAMMING_BITS-1:0] hamming;

  always_comb begin
    for (int bit_index = 0; bit_index < HAMMING_BITS; bit_index++) begin
      hamming[bit_index] = ^(data & parity_mask(bit_index));
    end
  end

  assign check = {^{data, hamming}, hamming};

endmodule
