module secded_decode
  import escalante_pkg::secded_check_bits;
#(
  parameter int DATA_BITS = 32
) (
  input  logic [DATA_BITS-1:0]                   data,
  input  logic [secded_check_bits(DATA_BITS)-1:0] check,
  output logic [DATA_BITS-1:0]                   corrected,
  output logic                                   single_error,
  output logic                                   uncorrectable
);

  localparam int CHECK_BITS = secded_check_bits(DATA_BITS);
  localparam int HAMMING_BITS = CHECK_BITS - 1;
  localparam int LAST_POSITION = DATA_BITS + HAMMING_BITS;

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

  logic [HAMMING_BITS-1:0] syndrome;
  logic                    parity;
  logic                    syndrome_zero;
  logic                    syndrome_in_range;

  // syndrome and overall parity
  always_comb begin
    for (int bit_index = 0; bit_index < HAMMING_BITS; bit_index++) begin
      syndrome[bit_index] = ^(data & parity_mask(bit_index)) ^ check[bit_index];
    end
  end

  assign parity = ^{data, check};
  assign syndrome_zero = syndrome == '0;
  // a perfect code has no syndrome beyond the last position
  if (LAST_POSITION >= (1 << HAMMING_BITS) - 1) begin : perfect
    assign syndrome_in_range = 1'b1;
  end else begin : shortened
    assign syndrome_in_range = syndrome <= HAMMING_BITS'(LAST_POSITION);
  end

  // flip the data bit that the syndrome points at
  always_comb begin
    for (int index = 0; index < DATA_BITS; index++) begin
      corrected[index] = data[index] ^ (parity & (syndrome == HAMMING_BITS'(data_position(index))));
    end
  end

  assign single_error = parity & syndrome_in_range;
  assign uncorrectable = parity ? !syndrome_in_range : !syndrome_zero;

endmodule
