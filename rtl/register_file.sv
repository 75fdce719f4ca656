module register_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] read_select_a,
  input  logic [31:0] read_select_b,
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

  // read ports, an and-or over one-hot selects
  always_comb begin
    read_data_a = 32'd0;
    read_data_b = 32'd0;
    for (int index = 1; index < 32; index++) begin
      read_data_a = read_data_a | ({32{read_select_a[index]}} & values[index]);
      read_data_b = read_data_b | ({32{read_select_b[index]}} & values[index]);
    end
  end

endmodule
