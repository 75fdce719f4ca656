package dose_monitor_control_pkg;

  // set by the testbench to hold the power-on reset low
  bit force_por = 1'b0;

endpackage
