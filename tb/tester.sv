module tester (
  output logic       clk_test,
  output logic       test_mode,
  output logic       scan_en,
  output logic       bist_en,
  input  logic       mem_clk,
  inout  wire [31:0] mem_dq,
  inout  wire [6:0]  mem_ecc
);

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  localparam realtime TEST_PERIOD_NS = 10.0;
  localparam realtime SHIFT_PERIOD_NS = 40.0;

  logic [7:0] scan_in;
  logic scan_drive;

  realtime test_rise_ns;
  realtime shift_rise_ns;
  int shift_edges;
  logic checking = 1'b0;

  assign mem_dq[7:0] = scan_drive ? scan_in : 8'bz;

  initial begin
    clk_test = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    bist_en = 1'b0;
    scan_in = '0;
    scan_drive = 1'b0;
    checking = 1'b0;
    shift_edges = 0;
    test_rise_ns = 0.0;
    shift_rise_ns = 0.0;
    forever begin
      #(TEST_PERIOD_NS / 2.0);
      clk_test = ~clk_test;
      if (clk_test)
        test_rise_ns = $realtime;
    end
  end

  // shift entry
  task automatic enter_shift();
    scan_drive = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
  endtask

  task automatic leave_shift();
    checking = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_drive = 1'b0;
  endtask

  // mem_clk carries shift_clk0 in test mode: 25 MHz, high for 20 ns, rising with clk_test
  task automatic start_checks();
    shift_edges = 0;
    checking = 1'b1;
  endtask

  always @(posedge mem_clk) begin
    if (checking) begin
      realtime period_ns;
      period_ns = $realtime - shift_rise_ns;
      if (shift_edges > 0 && (period_ns < SHIFT_PERIOD_NS - 0.01 || period_ns > SHIFT_PERIOD_NS + 0.01))
        fail($sformatf("mem_clk period %0.3f ns in shift, expected 40 ns", period_ns));
      if (!clk_test || $realtime != test_rise_ns)
        fail("mem_clk does not rise with clk_test in shift");
      shift_edges++;
      fork
        shift_cycle();
      join_none
    end
    shift_rise_ns = $realtime;
  end

  always @(negedge mem_clk) begin
    if (checking && shift_edges > 0 && ($realtime - shift_rise_ns < 19.99 || $realtime - shift_rise_ns > 20.01))
      fail($sformatf("mem_clk high for %0.3f ns in shift, expected 20 ns", $realtime - shift_rise_ns));
  end

  // group g shifts 10*g ns after shift_clk0, so its two inputs change 5 ns after its own edge
  task automatic shift_cycle();
    for (int group = 0; group < 4; group++) begin
      #(5.0);
      check_scan_pads();
      scan_in[2 * group +: 2] = 2'($urandom);
      #(5.0);
    end
  endtask

  // pads resolve to the OR of their drivers, so chip drive shows as extra ones
  task automatic check_scan_pads();
    logic [38:0] seen;
    #(0.2);
    if (!checking)
      return;
    seen = {mem_ecc, mem_dq};
    if (seen[7:0] != scan_in)
      fail($sformatf("chip drives scan inputs mem_dq[7:0] in shift (pads %02h, tester %02h)", seen[7:0], scan_in));
    if (seen[38:16] != 0)
      fail($sformatf("chip drives mem_dq[31:16] or mem_ecc in shift (%06h)", seen[38:16]));
  endtask

endmodule
