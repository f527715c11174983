module eos_clock_mux (
  input  logic clock_function,
  input  logic clock_scan,
  input  logic scan_mode,
  output logic clock_out
);

  assign clock_out = scan_mode ? clock_scan : clock_function;

endmodule
