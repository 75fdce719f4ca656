module gate_bench;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int MAX_SHIFTS = 8192;
  localparam int RANDOM_SHIFTS = 512;
  localparam realtime CORE_HALF_NS = 3.57;
  localparam realtime TEST_HALF_NS = 5.0;
  localparam realtime SPI_HALF_NS = 20.0;
  localparam logic [6:0] REG_BIST_RESULT = 7'h18;

  logic clk_core;
  logic clk_test;
  logic rst_n;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  logic test_mode;
  logic scan_en;
  logic bist_en;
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

  logic [7:0] scan_in;
  logic scan_drive;

  assign mem_dq[7:0] = scan_drive ? scan_in : 8'bz;

  escalante dut (
    .clk_core (clk_core),
    .clk_test (clk_test),
    .rst_n (rst_n),
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .alarm (alarm),
    .mem_clk (mem_clk),
    .mem_cs_n (mem_cs_n),
    .mem_we_n (mem_we_n),
    .mem_addr (mem_addr),
    .mem_dq (mem_dq),
    .mem_ecc (mem_ecc),
    .test_mode (test_mode),
    .scan_en (scan_en),
    .bist_en (bist_en),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  // clocks
  initial begin
    clk_core = 1'b0;
    forever #(CORE_HALF_NS) clk_core = ~clk_core;
  end

  initial begin
    clk_test = 1'b0;
    forever #(TEST_HALF_NS) clk_test = ~clk_test;
  end

  // shift through every chain
  int length [CHAINS];
  bit stream [CHAINS][MAX_SHIFTS];
  bit seen [CHAINS][MAX_SHIFTS];
  int edges [4];
  int shifts;
  bit shifting;

  function automatic int plusarg_length(int chain);
    int value;
    value = 0;
    case (chain)
      0: void'($value$plusargs("length0=%d", value));
      1: void'($value$plusargs("length1=%d", value));
      2: void'($value$plusargs("length2=%d", value));
      3: void'($value$plusargs("length3=%d", value));
      4: void'($value$plusargs("length4=%d", value));
      5: void'($value$plusargs("length5=%d", value));
      6: void'($value$plusargs("length6=%d", value));
      default: void'($value$plusargs("length7=%d", value));
    endcase
    return value;
  endfunction

  // group g shifts 10*g ns after shift_clk0, which mem_clk carries in test mode. each group's
  // outputs are read and its inputs changed 5 ns after its own edge
  task automatic shift_group(int group);
    for (int half = 0; half < 2; half++) begin
      int chain;
      int edge_number;
      chain = 2 * group + half;
      edge_number = edges[group] + 1;
      if (edge_number < MAX_SHIFTS) begin
        seen[chain][edge_number] = mem_dq[8 + chain];
        scan_in[chain] = stream[chain][edge_number];
      end
    end
    edges[group]++;
  endtask

  initial begin
    shifting = 1'b0;
    forever begin
      @(posedge mem_clk);
      if (shifting) begin
        #(5.0);
        shift_group(0);
        #(10.0);
        shift_group(1);
        #(10.0);
        shift_group(2);
        #(10.0);
        shift_group(3);
      end
    end
  end

  function automatic int mismatches(int chain, int delay);
    int count;
    count = 0;
    for (int edge_number = delay; edge_number <= shifts; edge_number++)
      if (seen[chain][edge_number] != stream[chain][edge_number - delay])
        count++;
    return count;
  endfunction

  task automatic shift_test(output bit passed);
    int longest;
    int fill;
    realtime limit_ns;
    passed = 1'b1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = plusarg_length(chain);
      if (length[chain] < 1) begin
        $display("GATE FAIL no length for chain %0d", chain);
        passed = 1'b0;
        return;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    fill = longest + 8;
    if (3 * fill + RANDOM_SHIFTS + 1 >= MAX_SHIFTS) begin
      $display("GATE FAIL chains of %0d flops are longer than the bench allows", longest);
      passed = 1'b0;
      return;
    end

    // every flop holds ones, then zeros, then random bits
    // the ones set the SPI soft reset and every synchronizer stage at once, and the zeros
    // clear them, which a test-mode reset bypass must ignore
    shifts = 0;
    for (int index = 0; index < fill; index++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        stream[chain][shifts] = 1'b1;
      shifts++;
    end
    for (int index = 0; index < fill; index++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        stream[chain][shifts] = 1'b0;
      shifts++;
    end
    for (int index = 0; index < RANDOM_SHIFTS + fill; index++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        stream[chain][shifts] = 1'($urandom);
      shifts++;
    end

    // shift mode from reset, spi_cs_n idle high
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_drive = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = stream[chain][0];
    for (int group = 0; group < 4; group++)
      edges[group] = 0;
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    shifting = 1'b1;
    limit_ns = $realtime + 60.0 * shifts + 1000.0;
    while (edges[3] < shifts) begin
      if ($realtime > limit_ns) begin
        $display("GATE FAIL shift clocks stopped after %0d edges of group 3", edges[3]);
        passed = 1'b0;
        return;
      end
      #(100.0);
    end
    shifting = 1'b0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      wrong = mismatches(chain, length[chain]);
      $display("SHIFT chain %0d group %0d length %0d shifts %0d mismatches %0d",
               chain, chain / 2, length[chain], shifts, wrong);
      if (wrong != 0) begin
        passed = 1'b0;
        for (int delay = 1; delay < shifts / 2; delay++)
          if (mismatches(chain, delay) == 0) begin
            $display("SHIFT chain %0d flushes with %0d shifts instead", chain, delay);
            break;
          end
      end
    end
  endtask

  // spi read, mode 0, command then turnaround then 32 data bits
  task automatic read_register(input logic [6:0] address, output logic [31:0] value);
    logic [7:0] command;
    command = {1'b0, address};
    value = '0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b0;
    for (int edge_number = 0; edge_number < 48; edge_number++) begin
      spi_mosi = edge_number < 8 ? command[7 - edge_number] : 1'b0;
      #(SPI_HALF_NS);
      if (edge_number >= 16)
        value = {value[30:0], spi_miso};
      spi_sclk = 1'b1;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    #(2.0 * SPI_HALF_NS);
  endtask

  // memory bist from a functional reset
  task automatic bist_test(output bit passed);
    realtime start_ns;
    logic [31:0] result;
    passed = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_drive = 1'b0;
    rst_n = 1'b0;
    #(500.0);
    rst_n = 1'b1;
    #(5000.0);
    bist_en = 1'b1;
    start_ns = $realtime;
    while (bist_done !== 1'b1) begin
      if ($realtime > start_ns + 3_000_000.0) begin
        $display("GATE FAIL bist_done not set within 3 ms");
        passed = 1'b0;
        return;
      end
      #(100.0);
    end
    $display("BIST done %0.1f us after bist_en rose, bist_fail %b", ($realtime - start_ns) / 1000.0, bist_fail);
    if (bist_fail !== 1'b0)
      passed = 1'b0;
    #(1000.0);
    read_register(REG_BIST_RESULT, result);
    $display("BIST BIST_RESULT 0x%08h", result);
    if (result !== 32'h0001_0000)
      passed = 1'b0;
    bist_en = 1'b0;
  endtask

  initial begin
    string test_name;
    bit passed;
    rst_n = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    bist_en = 1'b0;
    scan_in = '0;
    scan_drive = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    #(10.0);
    if (test_name == "shift")
      shift_test(passed);
    else if (test_name == "bist")
      bist_test(passed);
    else begin
      $display("GATE FAIL unknown test '%s'", test_name);
      passed = 1'b0;
    end
    if (passed)
      $display("GATE PASS");
    else
      $display("GATE FAIL");
    $finish;
  end

endmodule
