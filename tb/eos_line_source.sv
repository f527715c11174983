`timescale 1ns/1ps

module eos_line_source #(
  parameter int LANE = 0
) (
  input  logic rx_clk,
  output logic [31:0] rx_data,
  output logic rx_fs
);

  import eos_tb_pkg::*;

  int row = 0;
  int column = 0;
  longint frame_count = 0;
  bit started = 0;
  logic [31:0] random_state = 32'h1234567 + LANE;
  logic [31:0] previous_word = 32'h0;

  // next VC-4 byte of every member
  longint vc_frame [64];
  int vc_row [64];
  int vc_column [64];
  int justify [64];
  int ndf_gap [64];
  bit ndf_now [64];

  function automatic void start_members();
    longint index;
    int m;
    for (int t = 0; t < 64; t++) begin
      m = LANE * 64 + t;
      index = longint'(start_frame) * VC4_BYTES - 3 * lane_base_pointer[LANE] - member_delay[m] - AREA_BYTES_BEFORE_H1;
      vc_frame[t] = index / VC4_BYTES;
      vc_row[t] = int'(index % VC4_BYTES) / VC4_COLUMNS;
      vc_column[t] = int'(index % VC4_BYTES) % VC4_COLUMNS;
      justify[t] = 0;
      ndf_gap[t] = 0;
      ndf_now[t] = 0;
    end
  endfunction

  // On a longer path the member's VC-4 bytes come again from that many bytes back. Whole
  // VC-4 frames keep the pointer and set only the MFI back.
  function automatic void change_path(int t);
    int m;
    longint index;
    m = LANE * 64 + t;
    if (member_delay_step[m] % 3 != 0) fail($sformatf("path of lane %0d slot %0d changed by %0d bytes", LANE, t, member_delay_step[m]));
    index = vc_frame[t] * VC4_BYTES + vc_row[t] * VC4_COLUMNS + vc_column[t] - member_delay_step[m];
    vc_frame[t] = index / VC4_BYTES;
    vc_row[t] = int'(index % VC4_BYTES) / VC4_COLUMNS;
    vc_column[t] = int'(index % VC4_BYTES) % VC4_COLUMNS;
    member_delay[m] += member_delay_step[m];
    member_delay_step[m] = 0;
  endfunction

  // next byte of a member's VC-4
  function automatic logic [7:0] member_byte(int t);
    int m;
    logic [7:0] value;
    longint position;
    m = LANE * 64 + t;

    // bytes between the old and the new J1 after an NDF
    if (ndf_gap[t] > 0 && vc_row[t] == 0 && vc_column[t] == 0) begin
      ndf_gap[t]--;
      return member_ais[m] ? 8'hFF : 8'h00;
    end

    member_frame[m] = vc_frame[t];
    if (vc_column[t] == 0) begin
      case (vc_row[t])
        2: value = 8'h1B;
        5: begin
          value = h4_byte(m, vc_frame[t]);
          h4_frame[m] = vc_frame[t];
          h4_cycle[m] = core_cycle;
        end
        default: value = 8'h00;
      endcase
    end else begin
      position = vc_frame[t] * C4_BYTES + vc_row[t] * 260 + vc_column[t] - 1;
      member_position[m] = position;

      // The members may already be those of the next provisioning, whose stream positions
      // count only from the restart, so a line about to restart sends no payload.
      value = lane_restart[LANE] ? 8'h00 : payload_byte(m, position);
    end
    vc_column[t]++;
    if (vc_column[t] == VC4_COLUMNS) begin
      vc_column[t] = 0;
      vc_row[t]++;
      if (vc_row[t] == 9) begin
        vc_row[t] = 0;
        vc_frame[t]++;
      end
    end
    if (member_ais[m]) value = 8'hFF;
    return value;
  endfunction

  // pointer word of a member for this frame
  function automatic logic [15:0] pointer_word(int t);
    int m;
    int offset;
    logic [9:0] value;
    logic [31:0] h;
    m = LANE * 64 + t;
    if (member_ais[m]) return 16'hFFFF;

    // An NDF moves J1 later by the requested bytes, and the next VC-4 starts there.
    if (member_ndf[m] != 0) begin
      ndf_gap[t] = member_ndf[m];
      ndf_now[t] = 1;
      member_ndf[m] = 0;
    end
    offset = (VC4_BYTES - (vc_row[t] * VC4_COLUMNS + vc_column[t])) % VC4_BYTES + ndf_gap[t];
    if (offset % 3 != 0 || offset > 3 * 782) fail($sformatf("lane %0d slot %0d pointer offset %0d", LANE, t, offset));
    value = 10'(offset / 3);
    if (justify[t] > 0) value ^= 10'b1010101010;
    if (justify[t] < 0) value ^= 10'b0101010101;
    if (member_lop[m]) begin
      h = mix(m, 32'(frame_count), 5);
      value = 10'd800 + 10'(h[7:0] % 200);
    end
    return {ndf_now[t] ? 4'b1001 : 4'b0110, 2'b10, value};
  endfunction

  function automatic logic [7:0] line_byte(int r, int c);
    int t;
    int j;
    logic [7:0] value;
    logic [15:0] word;
    if (c < SOH_COLUMNS) begin
      if (r == 0) begin
        if (lane_framing_bad[LANE]) return 8'h00;
        if (c < 192) return 8'hF6;
        if (c < 384) return 8'h28;
        return 8'h00;
      end
      if (r != 3) return 8'h00;
      if (c < 64) begin
        word = pointer_word(c);
        return word[15:8];
      end
      if (c < 192) return 8'h9B;
      if (c < 256) begin
        word = pointer_word(c - 192);
        return word[7:0];
      end
      if (c < 384) return 8'hFF;
      t = (c - 384) % 64;
      if (member_ais[LANE * 64 + t]) return 8'hFF;
      if (justify[t] < 0) return member_byte(t);
      return 8'h00;
    end
    t = (c - SOH_COLUMNS) % 64;
    j = (c - SOH_COLUMNS) / 64;
    if (r == 3 && j < 3 && justify[t] > 0) begin
      if (member_ais[LANE * 64 + t]) return 8'hFF;
      return 8'h00;
    end
    return member_byte(t);
  endfunction

  always @(posedge rx_clk) begin
    logic [31:0] word;
    logic [31:0] data;
    logic frame_start;
    int index;
    if (!started) begin
      start_members();
      started = 1;
    end

    // restarts, justifications and path changes take effect from the frame start
    if (row == 0 && column == 0) begin
      if (lane_restart[LANE]) begin
        start_members();
        lane_restart[LANE] = 0;
      end
      for (int t = 0; t < 64; t++) begin
        justify[t] = member_justify[LANE * 64 + t];
        member_justify[LANE * 64 + t] = 0;
        ndf_now[t] = 0;
        if (member_delay_step[LANE * 64 + t] != 0) change_path(t);
      end
    end

    index = row * ROW_BYTES + column;
    for (int i = 0; i < 4; i++) word[31 - 8 * i -: 8] = line_byte(row, column + i) ^ frame_scrambler[index + i];
    if (lane_mode[LANE] == LANE_RANDOM) begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      data = random_state;
      frame_start = 1'b0;
    end else begin
      data = word;
      frame_start = row == 0 && column == 0;
    end
    case (lane_hint[LANE])
      HINT_LOW: frame_start = 1'b0;
      HINT_WORD: frame_start = index == 4 * lane_hint_word[LANE];
      default: ;
    endcase

    // a line shifted by whole bytes, the frame strobe left at the word
    if (lane_mode[LANE] == LANE_FRAMED && lane_shift[LANE] != 0) begin
      logic [63:0] pair;
      pair = {previous_word, word} >> (8 * lane_shift[LANE]);
      data = pair[31:0];
    end
    previous_word = word;

    // driven just after the edge, because the design's rx clock passes the scan clock mux
    rx_data <= #0.05 data;
    rx_fs <= #0.05 frame_start;
    lane_words[LANE]++;

    column += 4;
    if (column == ROW_BYTES) begin
      column = 0;
      row++;
      if (row == 9) begin
        row = 0;
        frame_count++;
      end
    end
  end

endmodule
