(* blackbox *)
module dose_monitor (
  output logic por_n
);
endmodule
