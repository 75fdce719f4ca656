module clock_reset (
  input  logic       clk_core,
  input  logic       spi_sclk,
  input  logic [3:0] shift_clk,
  input  logic       test_mode,
  input  logic       rst_n,
  input  logic       por_n,
  input  logic       spi_cs_n,
  input  logic       soft_reset,
  input  logic       bist_hold_core,
  output logic [3:0] clk_core_g,
  output logic       clk_bus_g0,
  output logic       clk_spi_g0,
  output logic       mem_clk_forward,
  output logic       rst_sys_n,
  output logic       rst_cpu_n,
  output logic       rst_bus_n,
  output logic       rst_spi_frame_n,
  output logic       rst_spi_hold_n,
  output logic       rst_test_source_n
);

  logic       power_good_n;
  logic       cpu_source_n;
  logic       spi_hold_source_n;
  logic       spi_frame_source_n;
  logic       rst_divider_n;
  logic       clk_divider;
  logic [1:0] divider_q;
  logic       mem_clk_div;
  logic       spi_settle_q;
  logic       spi_clear_n;

  assign power_good_n = rst_n & por_n;
  assign cpu_source_n = power_good_n & !soft_reset & !bist_hold_core;
  assign spi_hold_source_n = power_good_n & spi_clear_n;
  assign spi_frame_source_n = spi_hold_source_n & (!spi_cs_n | !spi_settle_q);

  // core clock per scan group
  clock_mux u_core_clock_mux_0 (
    .clk_functional (clk_core),
    .clk_test       (shift_clk[0]),
    .test_mode      (test_mode),
    .clk_out        (clk_core_g[0])
  );

  clock_mux u_core_clock_mux_1 (
    .clk_functional (clk_core),
    .clk_test       (shift_clk[1]),
    .test_mode      (test_mode),
    .clk_out        (clk_core_g[1])
  );

  clock_mux u_core_clock_mux_2 (
    .clk_functional (clk_core),
    .clk_test       (shift_clk[2]),
    .test_mode      (test_mode),
    .clk_out        (clk_core_g[2])
  );

  clock_mux u_core_clock_mux_3 (
    .clk_functional (clk_core),
    .clk_test       (shift_clk[3]),
    .test_mode      (test_mode),
    .clk_out        (clk_core_g[3])
  );

  // memory bus clock, core clock divided by four
  // The divider has a mux of its own, so its two flops get a short tree of their own ahead
  // of group 0's registers in functional mode, while in shift mode their clock can be
  // delayed to group 0's arrival. The divider is reset by por_n alone, so the bus clock
  // keeps running while rst_n is low and the bus domain is reset on its own clock edges.
  clock_mux u_divider_clock_mux (
    .clk_functional (clk_core),
    .clk_test       (shift_clk[0]),
    .test_mode      (test_mode),
    .clk_out        (clk_divider)
  );

  reset_sync u_divider_reset (
    .clk          (clk_divider),
    .rst_source_n (por_n),
    .test_mode    (test_mode),
    .test_rst_n   (rst_n),
    .rst_out_n    (rst_divider_n)
  );

  always_ff @(posedge clk_divider or negedge rst_divider_n) begin
    if (!rst_divider_n) begin
      divider_q <= 2'b00;
    end else begin
      divider_q <= divider_q + 2'd1;
    end
  end

  // mem_clk_div is defined on this cell, not on the divider flop
  (* keep *) sg13g2_buf_4 u_mem_clk_buffer (
    .A (divider_q[1]),
    .X (mem_clk_div)
  );

  clock_mux u_bus_clock_mux (
    .clk_functional (mem_clk_div),
    .clk_test       (shift_clk[0]),
    .test_mode      (test_mode),
    .clk_out        (clk_bus_g0)
  );

  // forwarded clock, shows the shift phase to the tester in test mode
  clock_mux u_mem_clk_mux (
    .clk_functional (mem_clk_div),
    .clk_test       (shift_clk[0]),
    .test_mode      (test_mode),
    .clk_out        (mem_clk_forward)
  );

  // spi clock
  clock_mux u_spi_clock_mux (
    .clk_functional (spi_sclk),
    .clk_test       (shift_clk[0]),
    .test_mode      (test_mode),
    .clk_out        (clk_spi_g0)
  );

  // synchronized resets
  reset_sync u_sys_reset (
    .clk          (clk_core_g[0]),
    .rst_source_n (power_good_n),
    .test_mode    (test_mode),
    .test_rst_n   (rst_n),
    .rst_out_n    (rst_sys_n)
  );

  reset_sync u_cpu_reset (
    .clk          (clk_core_g[1]),
    .rst_source_n (cpu_source_n),
    .test_mode    (test_mode),
    .test_rst_n   (rst_n),
    .rst_out_n    (rst_cpu_n)
  );

  reset_sync u_bus_reset (
    .clk          (clk_bus_g0),
    .rst_source_n (power_good_n),
    .test_mode    (test_mode),
    .test_rst_n   (rst_n),
    .rst_out_n    (rst_bus_n)
  );

  // no synchronizer for spi, because spi_sclk runs only inside a frame
  // spi_sclk is idle during reset, so the spi flops see only reset edges. as the pins
  // leave reset, both spi resets are released for a core cycle and then asserted for
  // one more, which gives them an edge whatever the pins did, before the core starts
  // to sample the spi request.
  always_ff @(posedge clk_core_g[0] or negedge rst_test_source_n) begin
    if (!rst_test_source_n) begin
      spi_settle_q <= 1'b0;
      spi_clear_n <= 1'b1;
    end else begin
      spi_settle_q <= 1'b1;
      spi_clear_n <= spi_settle_q;
    end
  end

  (* keep *) sg13g2_mux2_2 u_spi_frame_reset_mux (
    .A0 (spi_frame_source_n),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_spi_frame_n)
  );

  (* keep *) sg13g2_mux2_2 u_spi_hold_reset_mux (
    .A0 (spi_hold_source_n),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_spi_hold_n)
  );

  // raw reset for the test controller, synchronized inside it, and for the spi edge above
  (* keep *) sg13g2_mux2_2 u_test_reset_mux (
    .A0 (power_good_n),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_test_source_n)
  );

endmodule
