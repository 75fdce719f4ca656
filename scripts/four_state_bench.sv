module four_state_bench;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_HALF_NS = 3.57;
  localparam realtime TEST_HALF_NS = 5.0;
  localparam realtime RESET_NS = 200.0;
  localparam realtime RUN_NS = 20_000.0;

  reg clk_core;
  reg clk_test;
  reg rst_n;
  wire spi_miso;
  wire alarm;
  wire mem_clk;
  wire mem_cs_n;
  wire mem_we_n;
  wire [17:0] mem_addr;
  wire [31:0] mem_dq;
  wire [6:0] mem_ecc;
  wire bist_done;
  wire bist_fail;

  // an idle memory reads as zero data with zero check bits, a valid code word
  pulldown dq_pull [31:0] (mem_dq);
  pulldown ecc_pull [6:0] (mem_ecc);

  escalante dut (
    .clk_core (clk_core),
    .clk_test (clk_test),
    .rst_n (rst_n),
    .spi_sclk (1'b0),
    .spi_cs_n (1'b1),
    .spi_mosi (1'b0),
    .spi_miso (spi_miso),
    .alarm (alarm),
    .mem_clk (mem_clk),
    .mem_cs_n (mem_cs_n),
    .mem_we_n (mem_we_n),
    .mem_addr (mem_addr),
    .mem_dq (mem_dq),
    .mem_ecc (mem_ecc),
    .test_mode (1'b0),
    .scan_en (1'b0),
    .bist_en (1'b0),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  // core side of every output pad and every data pad's enable
  wire [24:0] outputs = {
    dut.u_pad_north_alarm.c2p, dut.u_pad_north_bist_done.c2p, dut.u_pad_north_bist_fail.c2p,
    dut.u_pad_north_spi_miso.c2p, dut.u_pad_north_mem_clk.c2p, dut.u_pad_north_mem_cs_n.c2p,
    dut.u_pad_north_mem_we_n.c2p,
    dut.u_pad_east_mem_addr_17.c2p, dut.u_pad_east_mem_addr_16.c2p, dut.u_pad_east_mem_addr_15.c2p,
    dut.u_pad_east_mem_addr_14.c2p, dut.u_pad_east_mem_addr_13.c2p, dut.u_pad_east_mem_addr_12.c2p,
    dut.u_pad_east_mem_addr_11.c2p, dut.u_pad_east_mem_addr_10.c2p, dut.u_pad_east_mem_addr_9.c2p,
    dut.u_pad_east_mem_addr_8.c2p, dut.u_pad_east_mem_addr_7.c2p, dut.u_pad_east_mem_addr_6.c2p,
    dut.u_pad_east_mem_addr_5.c2p, dut.u_pad_east_mem_addr_4.c2p, dut.u_pad_east_mem_addr_3.c2p,
    dut.u_pad_east_mem_addr_2.c2p, dut.u_pad_east_mem_addr_1.c2p, dut.u_pad_east_mem_addr_0.c2p
  };

  wire [38:0] enables = {
    dut.u_pad_west_mem_ecc_6.c2p_en, dut.u_pad_west_mem_ecc_5.c2p_en, dut.u_pad_west_mem_ecc_4.c2p_en,
    dut.u_pad_west_mem_ecc_3.c2p_en, dut.u_pad_west_mem_ecc_2.c2p_en, dut.u_pad_west_mem_ecc_1.c2p_en,
    dut.u_pad_west_mem_ecc_0.c2p_en,
    dut.u_pad_west_mem_dq_31.c2p_en, dut.u_pad_west_mem_dq_30.c2p_en, dut.u_pad_west_mem_dq_29.c2p_en,
    dut.u_pad_west_mem_dq_28.c2p_en, dut.u_pad_west_mem_dq_27.c2p_en, dut.u_pad_west_mem_dq_26.c2p_en,
    dut.u_pad_west_mem_dq_25.c2p_en, dut.u_pad_west_mem_dq_24.c2p_en, dut.u_pad_west_mem_dq_23.c2p_en,
    dut.u_pad_west_mem_dq_22.c2p_en, dut.u_pad_west_mem_dq_21.c2p_en, dut.u_pad_west_mem_dq_20.c2p_en,
    dut.u_pad_south_mem_dq_19.c2p_en, dut.u_pad_south_mem_dq_18.c2p_en, dut.u_pad_south_mem_dq_17.c2p_en,
    dut.u_pad_south_mem_dq_16.c2p_en, dut.u_pad_south_mem_dq_15.c2p_en, dut.u_pad_south_mem_dq_14.c2p_en,
    dut.u_pad_south_mem_dq_13.c2p_en, dut.u_pad_south_mem_dq_12.c2p_en, dut.u_pad_south_mem_dq_11.c2p_en,
    dut.u_pad_south_mem_dq_10.c2p_en, dut.u_pad_south_mem_dq_9.c2p_en, dut.u_pad_south_mem_dq_8.c2p_en,
    dut.u_pad_south_mem_dq_7.c2p_en, dut.u_pad_south_mem_dq_6.c2p_en, dut.u_pad_south_mem_dq_5.c2p_en,
    dut.u_pad_south_mem_dq_4.c2p_en, dut.u_pad_south_mem_dq_3.c2p_en, dut.u_pad_south_mem_dq_2.c2p_en,
    dut.u_pad_south_mem_dq_1.c2p_en, dut.u_pad_south_mem_dq_0.c2p_en
  };

  initial begin
    clk_core = 1'b0;
    forever #(CORE_HALF_NS) clk_core = ~clk_core;
  end

  initial begin
    clk_test = 1'b0;
    forever #(TEST_HALF_NS) clk_test = ~clk_test;
  end

  // every core cycle from the release of rst_n, with the first unknown bit of each kind reported
  integer cycles;
  integer unknown_cycles;
  integer bit_index;
  reg [24:0] unknown_outputs;
  reg [38:0] unknown_enables;

  initial begin
    cycles = 0;
    unknown_cycles = 0;
    unknown_outputs = 0;
    unknown_enables = 0;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    while ($realtime < RESET_NS + RUN_NS) begin
      @(negedge clk_core);
      cycles = cycles + 1;
      if (^{outputs, enables} === 1'bx) begin
        if (unknown_cycles == 0)
          $display("XCHECK first unknown at %0.1f ns: outputs %b enables %b", $realtime, outputs, enables);
        unknown_cycles = unknown_cycles + 1;
        for (bit_index = 0; bit_index < 25; bit_index = bit_index + 1)
          if (outputs[bit_index] !== 1'b0 && outputs[bit_index] !== 1'b1)
            unknown_outputs[bit_index] = 1'b1;
        for (bit_index = 0; bit_index < 39; bit_index = bit_index + 1)
          if (enables[bit_index] !== 1'b0 && enables[bit_index] !== 1'b1)
            unknown_enables[bit_index] = 1'b1;
      end
    end
    $display("XCHECK cycles %0d unknown %0d outputs %b enables %b", cycles, unknown_cycles, unknown_outputs,
             unknown_enables);
    $display("XCHECK alarm %b bist_done %b bist_fail %b mem_cs_n %b mem_addr %h", alarm, bist_done, bist_fail,
             mem_cs_n, mem_addr);
    if (unknown_cycles == 0 && cycles > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
