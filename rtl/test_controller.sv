module test_controller (
  input  logic       clk_test,
  input  logic       rst_in_n,
  output logic [3:0] shift_clk
);

  logic       rst_test_n;
  logic       reset_first_q;
  logic [3:0] phase_q;

  // reset release on clk_test
  // this synchronizer stays in use in test mode, because the ring is not scanned and a
  // synchronized release fixes the phase of the shift clocks to clk_test
  always_ff @(posedge clk_test or negedge rst_in_n) begin
    if (!rst_in_n) begin
      reset_first_q <= 1'b0;
      rst_test_n <= 1'b0;
    end else begin
      reset_first_q <= 1'b1;
      rst_test_n <= reset_first_q;
    end
  end

  // phase ring, bits 0 and 1 start high and the pattern moves up a bit each cycle
  always_ff @(posedge clk_test or negedge rst_test_n) begin
    if (!rst_test_n) begin
      phase_q <= 4'b0011;
    end else begin
      phase_q <= {phase_q[2:0], phase_q[3]};
    end
  end

  // shift clock roots
  (* keep *) sg13g2_buf_8 u_shift_buffer_0 (
    .A (phase_q[0]),
    .X (shift_clk[0])
  );

  (* keep *) sg13g2_buf_8 u_shift_buffer_1 (
    .A (phase_q[1]),
    .X (shift_clk[1])
  );

  (* keep *) sg13g2_buf_8 u_shift_buffer_2 (
    .A (phase_q[2]),
    .X (shift_clk[2])
  );

  (* keep *) sg13g2_buf_8 u_shift_buffer_3 (
    .A (phase_q[3]),
    .X (shift_clk[3])
  );

endmodule
