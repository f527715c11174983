module eos_lane_descrambler (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [31:0] current_word,
  input  logic [31:0] previous_word,
  input  logic [1:0]  offset,
  input  logic [15:0] word_index,
  input  logic        in_frame,
  output logic [31:0] data,
  output logic        frame_start,
  output logic        valid
);

  // first word after the 576 bytes of the first row
  localparam logic [15:0] FIRST_SCRAMBLED = 16'd144;

  logic [6:0]  state;
  logic [6:0]  start_state;
  logic [6:0]  next_state;
  logic [31:0] sequence_bits;
  logic [31:0] aligned;
  logic [55:0] pair;

  // word realignment
  assign pair = {previous_word, current_word[31:8]};

  always_comb begin
    case (offset)
      2'd0: aligned = pair[55:24];
      2'd1: aligned = pair[47:16];
      2'd2: aligned = pair[39:8];
      default: aligned = pair[31:0];
    endcase
  end

  // x^7+x^6+1, 32 steps per word
  assign start_state = word_index == FIRST_SCRAMBLED ? 7'h7f : state;

  always_comb begin
    next_state = start_state;
    for (int i = 0; i < 32; i++) begin
      sequence_bits[31 - i] = next_state[6];
      next_state = {next_state[5:0], next_state[6] ^ next_state[5]};
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= 7'h7f;
      data <= '0;
      frame_start <= 1'b0;
      valid <= 1'b0;
    end else begin
      state <= next_state;
      data <= word_index >= FIRST_SCRAMBLED ? aligned ^ sequence_bits : aligned;
      frame_start <= word_index == 16'd0;
      valid <= in_frame;
    end
  end

endmodule
