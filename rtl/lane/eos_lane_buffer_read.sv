module eos_lane_buffer_read (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       peer_active,
  input  logic [3:0] write_gray,
  input  logic       allow,
  output logic       read,
  output logic       not_empty,
  output logic [2:0] read_address,
  output logic [3:0] read_gray
);

  logic [3:0] read_pointer;
  logic [3:0] next_pointer;

  assign next_pointer = read_pointer + 4'd1;
  assign not_empty = read_gray != write_gray;
  assign read = allow && not_empty && peer_active;
  assign read_address = read_pointer[2:0];

  // pointer held at zero while the rx side is in reset
  always_ff @(posedge clock) begin
    if (!reset_n || !peer_active) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read) begin
      read_pointer <= next_pointer;
      read_gray <= next_pointer ^ (next_pointer >> 1);
    end
  end

endmodule
