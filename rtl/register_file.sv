module register_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [4:0]  read_address_a,
  input  logic [4:0]  read_address_b,
  output logic [31:0] read_data_a,
  output logic [31:0] read_data_b,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [31:0] write_data
);

  logic [31:0] values [32];

  assign values[0] = 32'd0;

  // one gated clock per register
  for (genvar index = 1; index < 32; index++) begin : bank
    logic        selected;
    logic        register_clock;
    logic [31:0] value;

    // the gate also opens during reset, so that every register sees a clock edge while the reset is asserted
    // when a simulation starts from random state with the reset already low
    assign selected = !rst_n || (write_enable && write_address == 5'(index));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (selected),
      .test_enable (scan_en),
      .gated_clk   (register_clock)
    );

    always_ff @(posedge register_clock or negedge rst_n) begin
      if (!rst_n) begin
        value <= 32'd0;
      end else begin
        value <= write_data;
      end
    end

    assign values[index] = value;
  end

  // read ports
  assign read_data_a = values[read_address_a];
  assign read_data_b = values[read_address_b];

endmodule
