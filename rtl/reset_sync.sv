module reset_sync (
  input  logic clk,
  input  logic rst_source_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_out_n
);

  logic clear_n;
  logic first_q;
  logic second_q;

  // in test mode both the flops and the output take the reset pad, so that
  // no shifted value can reset anything in mid-shift
  (* keep *) sg13g2_mux2_2 u_source_bypass (
    .A0 (rst_source_n),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (clear_n)
  );

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= 1'b1;
      second_q <= first_q;
    end
  end

  (* keep *) sg13g2_mux2_2 u_output_bypass (
    .A0 (second_q),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
