module eos_lane_buffer_write (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        peer_active,
  input  logic        valid,
  input  logic [31:0] data,
  input  logic        frame_start,
  input  logic [3:0]  read_gray,
  input  logic [2:0]  read_address,
  output logic [32:0] read_data,
  output logic [3:0]  write_gray,
  output logic        overflow_toggle
);

  logic [32:0] storage [8];
  logic [3:0]  write_pointer;
  logic [3:0]  next_pointer;
  logic        full;

  assign next_pointer = write_pointer + 4'd1;
  assign full = write_gray == {~read_gray[3:2], read_gray[1:0]};

  // pointer held at zero while the core side is in reset
  always_ff @(posedge clock) begin
    if (!reset_n || !peer_active) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (valid && !full) begin
      write_pointer <= next_pointer;
      write_gray <= next_pointer ^ (next_pointer >> 1);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      overflow_toggle <= 1'b0;
    end else if (valid && full && peer_active) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < 8; i++) begin
      if (!reset_n) begin
        storage[i] <= '0;
      end else if (valid && !full && peer_active && write_pointer[2:0] == 3'(i)) begin
        storage[i] <= {frame_start, data};
      end
    end
  end

  assign read_data = storage[read_address];

endmodule
