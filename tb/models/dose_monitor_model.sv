module dose_monitor (
  output logic por_n
);

  timeunit 1ns;
  timeprecision 1ps;

  import dose_monitor_control_pkg::force_por;

  logic powered;

  // por_n falls 1 ps into the run, so that every simulator sees the edge at the
  // asynchronous resets, whatever values the flops start from
  initial begin
    powered = 1'b1;
    #1ps;
    powered = 1'b0;
    #100ns;
    powered = 1'b1;
  end

  assign por_n = powered & !force_por;

endmodule
