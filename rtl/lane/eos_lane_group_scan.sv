module eos_lane_group_scan
  import eos_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        in_frame,
  input  logic        in_frame_last,
  input  logic        valid,
  input  logic [3:0]  slot_index,
  input  logic [3:0]  counted,
  input  logic [15:0] group,
  input  logic [95:0] position,
  output logic        busy,
  output logic        gp_valid,
  output logic [3:0]  gp_group,
  output logic        gp_present,
  output logic [23:0] gp_min,
  output logic [23:0] gp_max
);

  logic        word_valid;
  logic        word_second;
  logic [3:0]  word_slot;
  logic [3:0]  word_counted;
  logic [15:0] word_group;
  logic [95:0] word_position;

  logic        first_counted;
  logic        second_counted;
  logic [3:0]  first_group;
  logic [3:0]  second_group;
  logic [23:0] first_position;
  logic [23:0] second_position;
  logic        first_lower;

  logic        pair_valid;
  logic        pair_last;
  logic [3:0]  pair_slot;
  logic [1:0]  pair_used;
  logic [7:0]  pair_group;
  logic [47:0] pair_min;
  logic [47:0] pair_max;

  logic        emit;
  logic [3:0]  emit_group;
  logic        flush;
  logic [3:0]  flush_group;

  // Positions run modulo 1170 x 8192, so a difference wraps in its upper 11
  // bits only. a precedes b when those bits, with the borrow of the low 13,
  // read modulo 1170 as -585 to -1.
  function automatic logic precedes(input logic [23:0] a, input logic [23:0] b);
    logic [24:0] difference;
    logic [11:0] upper;
    difference = {1'b0, a} - {1'b0, b};
    upper = difference[24:13];
    return upper[11] ? upper >= 12'(-585) : upper >= 12'd585;
  endfunction

  logic [GROUPS-1:0] present;
  logic [23:0] minimum [GROUPS];
  logic [23:0] maximum [GROUPS];

  // each word is taken as two pairs of byte lanes
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      word_second <= 1'b0;
      word_slot <= '0;
      word_counted <= '0;
      word_group <= '0;
      word_position <= '0;
    end else begin
      word_second <= word_valid && !word_second;
      if (valid) begin
        word_valid <= 1'b1;
        word_slot <= slot_index;
        word_counted <= counted;
        word_group <= group;
        word_position <= position;
      end else if (word_second) begin
        word_valid <= 1'b0;
      end
    end
  end

  assign first_counted = word_second ? word_counted[2] : word_counted[0];
  assign second_counted = word_second ? word_counted[3] : word_counted[1];
  assign first_group = word_second ? word_group[11:8] : word_group[3:0];
  assign second_group = word_second ? word_group[15:12] : word_group[7:4];
  assign first_position = word_second ? word_position[71:48] : word_position[23:0];
  assign second_position = word_second ? word_position[95:72] : word_position[47:24];
  assign first_lower = precedes(first_position, second_position);

  // merge a pair that falls in one group
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pair_valid <= 1'b0;
      pair_last <= 1'b0;
      pair_slot <= '0;
      pair_used <= '0;
      pair_group <= '0;
      pair_min <= '0;
      pair_max <= '0;
    end else begin
      pair_valid <= word_valid;
      pair_last <= word_valid && word_second;
      pair_slot <= word_slot;
      if (first_counted && second_counted && first_group == second_group) begin
        pair_used <= 2'b01;
        pair_group <= {4'd0, first_group};
        pair_min <= {24'd0, first_lower ? first_position : second_position};
        pair_max <= {24'd0, first_lower ? second_position : first_position};
      end else begin
        pair_used <= {second_counted, first_counted};
        pair_group <= {second_group, first_group};
        pair_min <= {second_position, first_position};
        pair_max <= {second_position, first_position};
      end
    end
  end

  // group g is sent after the word of slot g, so every window covers one sweep
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      emit <= 1'b0;
      emit_group <= '0;
    end else begin
      emit <= pair_valid && pair_last && 5'(pair_slot) < 5'(GROUPS);
      emit_group <= pair_slot;
    end
  end

  // one pass of empty groups after loss of frame
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      flush <= 1'b0;
      flush_group <= '0;
    end else if (in_frame_last && !in_frame) begin
      flush <= 1'b1;
      flush_group <= '0;
    end else if (flush) begin
      flush <= flush_group != 4'(GROUPS - 1);
      flush_group <= flush_group + 4'd1;
    end
  end

  always_ff @(posedge clock) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic        hit;
      logic [23:0] low;
      logic [23:0] high;
      logic        restart;
      hit = 1'b0;
      low = '0;
      high = '0;
      for (int p = 0; p < 2; p++) begin
        if (pair_valid && pair_used[p] && pair_group[4 * p +: 4] == 4'(g)) begin
          hit = 1'b1;
          low = pair_min[24 * p +: 24];
          high = pair_max[24 * p +: 24];
        end
      end
      restart = flush ? flush_group == 4'(g) : emit && emit_group == 4'(g);
      if (!reset_n) begin
        present[g] <= 1'b0;
        minimum[g] <= '0;
        maximum[g] <= '0;
      end else if (restart || !present[g]) begin
        present[g] <= hit && !flush;
        minimum[g] <= low;
        maximum[g] <= high;
      end else if (hit) begin
        if (precedes(low, minimum[g])) begin
          minimum[g] <= low;
        end
        if (precedes(maximum[g], high)) begin
          maximum[g] <= high;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      gp_valid <= 1'b0;
      gp_group <= '0;
      gp_present <= 1'b0;
      gp_min <= '0;
      gp_max <= '0;
    end else begin
      gp_valid <= flush || emit;
      if (flush) begin
        gp_group <= flush_group;
        gp_present <= 1'b0;
        gp_min <= '0;
        gp_max <= '0;
      end else if (emit) begin
        gp_group <= emit_group;
        gp_present <= present[emit_group[$clog2(GROUPS)-1:0]];
        gp_min <= minimum[emit_group[$clog2(GROUPS)-1:0]];
        gp_max <= maximum[emit_group[$clog2(GROUPS)-1:0]];
      end
    end
  end

  assign busy = word_valid || pair_valid || emit || flush || gp_valid;

endmodule
