module eos_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_n
);

  logic first;
  logic second;

  // asserted at once, released on the second edge
  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // held inactive in scan mode, so that shift and capture reach every flop
  assign reset_n = second | scan_mode;

endmodule
