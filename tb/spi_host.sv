module spi_host (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  localparam realtime HALF_PERIOD_NS = 20.0;
  localparam realtime GAP_NS = 40.0;

  // spi_mosi and spi_cs_n change at the end of the input budget after the rising edge, and
  // spi_cs_n falls as late before edge 0 as that budget allows
  localparam realtime CHANGE_NS = 16.0;
  localparam realtime SETUP_NS = 2.0 * HALF_PERIOD_NS - CHANGE_NS;

  logic [47:0] shift_out;
  logic [31:0] shift_in;
  int edges_done;
  int frame_edges;
  logic frame_is_read;
  realtime last_rise_ns;
  int frames;

  // open between begin_write and finish_write, with sclk low before edge 39
  logic frame_open = 1'b0;

  initial begin
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    frame_open = 1'b0;
    last_rise_ns = 0.0;
    frames = 0;
  end

  task automatic open_frame(input logic write, input logic [6:0] address, input logic [31:0] data);
    if (frame_open)
      fail("SPI frame opened twice");
    frame_open = 1'b1;
    frame_is_read = !write;
    frame_edges = write ? 40 : 48;
    shift_out = {write, address, write ? data : 32'h0, 8'h00};
    shift_in = '0;
    edges_done = 0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = shift_out[47];
    #(SETUP_NS);
  endtask

  // Rising edges are numbered from 0 within the frame. A frame that closes after last_edge is
  // left with spi_sclk high, CHANGE_NS after that edge, and one that goes on later is left
  // with spi_sclk low before the next edge.
  task automatic run_edges(input int last_edge, input bit closing = 1'b1);
    while (edges_done <= last_edge && edges_done < frame_edges) begin
      if (frame_is_read && edges_done >= 8 && edges_done <= 15 && spi_miso !== 1'b0)
        fail($sformatf("spi_miso is %b at turnaround edge %0d", spi_miso, edges_done));
      if (frame_is_read && edges_done >= 16)
        shift_in = {shift_in[30:0], spi_miso};
      spi_sclk = 1'b1;
      last_rise_ns = $realtime;
      edges_done++;
      #(CHANGE_NS);
      if (closing && (edges_done > last_edge || edges_done >= frame_edges))
        break;
      spi_mosi = shift_out[47 - (edges_done < 48 ? edges_done : 47)];
      #(HALF_PERIOD_NS - CHANGE_NS);
      spi_sclk = 1'b0;
      #(HALF_PERIOD_NS);
    end
  endtask

  // spi_cs_n rises CHANGE_NS after the last edge, before spi_sclk falls
  task automatic close_frame();
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(HALF_PERIOD_NS - CHANGE_NS);
    spi_sclk = 1'b0;
    frame_open = 1'b0;
    frames++;
    #(GAP_NS - HALF_PERIOD_NS + CHANGE_NS);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [31:0] data);
    open_frame(1'b1, address, data);
    run_edges(39);
    close_frame();
  endtask

  task automatic read_register(input logic [6:0] address, output logic [31:0] data);
    open_frame(1'b0, address, 32'h0);
    run_edges(47);
    data = shift_in;
    close_frame();
  endtask

  // write whose spi_cs_n rises a given time after the rising edge 39, while spi_sclk is still high
  task automatic write_register_early_cs(input logic [6:0] address, input logic [31:0] data, input realtime delay_ns);
    open_frame(1'b1, address, data);
    run_edges(38, 1'b0);
    spi_sclk = 1'b1;
    last_rise_ns = $realtime;
    #(delay_ns);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(HALF_PERIOD_NS - delay_ns);
    spi_sclk = 1'b0;
    frame_open = 1'b0;
    frames++;
    #(GAP_NS);
  endtask

  // shift a write up to edge 38 and leave the frame open for finish_write
  task automatic begin_write(input logic [6:0] address, input logic [31:0] data);
    open_frame(1'b1, address, data);
    run_edges(38, 1'b0);
  endtask

  task automatic finish_write();
    run_edges(39);
    close_frame();
  endtask

  // raise spi_cs_n after a number of rising edges, leaving the frame incomplete
  task automatic abort_frame(input logic write, input logic [6:0] address, input logic [31:0] data, input int edges);
    open_frame(write, address, data);
    run_edges(edges - 1);
    close_frame();
  endtask

  // the chip may change spi_miso only just after a rising edge
  always @(spi_miso) begin
    if (frame_open && !spi_cs_n && $realtime - last_rise_ns >= HALF_PERIOD_NS - 0.1)
      fail($sformatf("spi_miso changed %0.3f ns after the rising spi_sclk edge", $realtime - last_rise_ns));
  end

endmodule
