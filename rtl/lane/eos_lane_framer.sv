module eos_lane_framer (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [31:0] rx_data,
  input  logic        rx_fs,
  output logic [31:0] current_word,
  output logic [31:0] previous_word,
  output logic [1:0]  offset,
  output logic [15:0] word_index,
  output logic        in_frame
);

  localparam logic [15:0] LAST_WORD = 16'd38879;
  localparam logic [15:0] CHECK_WORD = 16'd48;
  localparam logic [15:0] RESET_INDEX = 16'hffce;
  localparam logic [5:0] HINT_DELAY = 6'd50;
  localparam logic [7:0] A1 = 8'hf6;
  localparam logic [7:0] A2 = 8'h28;

  typedef enum logic [1:0] {
    SEARCH = 2'b00,
    PRESYNC = 2'b01,
    INFRAME = 2'b10
  } frame_state_t;

  frame_state_t state;
  logic [31:0] oldest_word;
  logic [1:0]  bad_count;
  logic [95:0] window;
  logic [3:0]  match;
  logic [1:0]  match_offset;
  logic        check_place;
  logic [15:0] next_index;
  logic [5:0]  hint_count;
  logic        hint_place;
  logic        searched;
  logic        mark_lost;

  // three word window, oldest byte first
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      current_word <= '0;
      previous_word <= '0;
      oldest_word <= '0;
    end else begin
      current_word <= rx_data;
      previous_word <= current_word;
      oldest_word <= previous_word;
    end
  end

  assign window = {oldest_word, previous_word, current_word};

  // frame start hint
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      hint_count <= '0;
    end else if (rx_fs) begin
      hint_count <= HINT_DELAY;
    end else if (hint_count != 6'd0) begin
      hint_count <= hint_count - 6'd1;
    end
  end

  // first A2 of the hinted frame in previous_word
  assign hint_place = hint_count == 6'd1;

  // four A1 then four A2 at each byte offset
  always_comb begin
    for (int o = 0; o < 4; o++) begin
      match[o] = 1'b1;
      for (int i = 0; i < 4; i++) begin
        if (window[95 - 8 * (o + i) -: 8] != A1) begin
          match[o] = 1'b0;
        end
        if (window[95 - 8 * (o + 4 + i) -: 8] != A2) begin
          match[o] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    match_offset = 2'd0;
    for (int o = 3; o >= 0; o--) begin
      if (match[o]) begin
        match_offset = 2'(o);
      end
    end
  end

  assign check_place = word_index == CHECK_WORD;
  assign next_index = word_index == LAST_WORD ? 16'd0 : word_index + 16'd1;
  assign in_frame = state == INFRAME;

  // a mark given during reset is lost, so the index starts 50 below zero and
  // any pattern is taken until it reaches zero
  assign mark_lost = word_index > LAST_WORD;

  // a whole frame searched
  assign searched = word_index == LAST_WORD;

  // in frame after two good checks, out after four bad ones
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= SEARCH;
      offset <= 2'd0;
      word_index <= RESET_INDEX;
      bad_count <= '0;
    end else begin
      word_index <= next_index;
      case (state)
        SEARCH: begin
          if (match != 4'd0 && (hint_place || mark_lost || searched)) begin
            state <= PRESYNC;
            offset <= match_offset;
            word_index <= CHECK_WORD + 16'd1;
          end else if (searched) begin
            word_index <= LAST_WORD;
          end
        end
        PRESYNC: begin
          if (check_place) begin
            bad_count <= '0;
            if (match[offset]) begin
              state <= INFRAME;
            end else begin
              state <= SEARCH;
              word_index <= '0;
            end
          end
        end
        default: begin
          if (check_place) begin
            if (match[offset]) begin
              bad_count <= '0;
            end else if (bad_count == 2'd3) begin
              state <= SEARCH;
              word_index <= '0;
            end else begin
              bad_count <= bad_count + 2'd1;
            end
          end
        end
      endcase
    end
  end

endmodule
