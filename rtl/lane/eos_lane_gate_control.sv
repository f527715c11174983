module eos_lane_gate_control (
  input  logic clock,
  input  logic reset_n,
  input  logic request,
  output logic enable
);

  logic [2:0] hold;

  // open for four cycles after reset release
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      hold <= 3'd4;
    end else if (hold != 3'd0) begin
      hold <= hold - 3'd1;
    end
  end

  assign enable = !reset_n || hold != 3'd0 || request;

endmodule
