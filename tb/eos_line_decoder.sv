`timescale 1ns/1ps

module eos_line_decoder #(
  parameter int LANE = 0
) (
  input  logic rx_clk,
  input  logic enable,
  input  logic [31:0] rx_data,
  input  logic rx_fs
);

  import eos_tb_pkg::*;

  int row = -1;
  int column = 0;
  logic [6:0] descrambler;

  // per time slot: pointer, VC-4 phase, multiframe and control packet
  int pointer [64];
  int pointer_seen [64];
  int justify [64];
  int phase [64];
  int mfi1 [64];
  int mfi2 [64];
  bit mfi_locked [64];
  logic [3:0] packet [64][16];
  int h4_count [64];
  longint frame_number [64];
  longint written [64];

  // group reassembly
  int group = 0;
  int members = 0;
  int sq_slot [256];
  byte unsigned store [8192][256];
  longint emitted = -1;

  // GFP
  int gfp_state = 0;
  logic [31:0] window;
  int remaining = 0;
  int area_index = 0;
  logic [42:0] history = 0;
  byte unsigned area [MAX_FRAME + 8];
  int hunt_count = 0;

  initial begin
    for (int t = 0; t < 64; t++) begin
      pointer[t] = -1;
      pointer_seen[t] = 0;
      phase[t] = -1;
      mfi1[t] = -1;
      mfi2[t] = -1;
      mfi_locked[t] = 0;
      written[t] = -1;
      h4_count[t] = 0;
      frame_number[t] = -1;
    end
  end

  // frames decoded
  function automatic void gfp_frame(int length);
    logic [15:0] type_field;
    logic [15:0] thec;
    logic [31:0] crc;
    int seq;
    byte unsigned expected [MAX_FRAME];
    bit good;
    type_field = {area[0], area[1]};
    thec = crc16_update(crc16_update(16'h0, area[0]), area[1]);
    if (decoded_frames + decoded_errors == 0 && decoded_skipped == 0) begin
      decoded_skipped++;
      return;
    end
    if (type_field != 16'h0001 || thec != {area[2], area[3]}) begin
      decoder_fail($sformatf("payload header %h %h%h", type_field, area[2], area[3]));
      return;
    end
    crc = 32'hFFFFFFFF;
    for (int i = 4; i < length; i++) crc = crc32_update(crc, area[i]);
    if (crc != 32'hDEBB20E3) decoder_fail($sformatf("FCS residue %h", crc));
    seq = {area[4 + 15], area[4 + 16], area[4 + 17], area[4 + 18]};
    good = (record_seq[group][seq % RECORDS] == seq && record_length[group][seq % RECORDS] == length - 4);
    if (good) begin
      build_frame(group, seq, length - 4, KIND_GOOD, expected);
      for (int i = 0; i < length - 4; i++) if (expected[i] != area[4 + i]) good = 0;
    end
    if (!good) decoder_fail($sformatf("frame seq %0d does not match the source", seq));
    else begin
      if (decoded_last >= 0 && seq != decoded_last + 1) decoder_fail($sformatf("frame %0d after %0d", seq, decoded_last));
      decoded_last = seq;
      decoded_frames++;
    end
  endfunction

  function automatic void decoder_fail(string message);
    decoded_errors++;
    fail({"source self-check: ", message});
  endfunction

  function automatic void gfp_byte(logic [7:0] value);
    logic [31:0] header;
    logic [7:0] clear;
    window = {window[23:0], value};
    case (gfp_state)
      0: begin
        hunt_count++;
        header = window ^ 32'hB6AB31E0;
        if (hunt_count >= 4 && crc16_update(crc16_update(16'h0, header[31:24]), header[23:16]) == header[15:0]) begin
          gfp_state = 1;
          remaining = 4;
          if (header[31:16] != 0) begin
            remaining = int'(header[31:16]);
            area_index = 0;
            gfp_state = 2;
          end
          hunt_count = 0;
        end
      end
      1: begin
        remaining--;
        if (remaining == 0) begin
          header = window ^ 32'hB6AB31E0;
          if (crc16_update(crc16_update(16'h0, header[31:24]), header[23:16]) != header[15:0]) begin
            decoder_fail("core header lost");
            gfp_state = 0;
          end else if (header[31:16] != 0) begin
            remaining = int'(header[31:16]);
            area_index = 0;
            gfp_state = 2;
          end else remaining = 4;
        end
      end
      default: begin
        for (int b = 7; b >= 0; b--) begin
          clear[b] = value[b] ^ history[42];
          history = {history[41:0], value[b]};
        end
        if (area_index < MAX_FRAME + 8) area[area_index] = clear;
        area_index++;
        remaining--;
        if (remaining == 0) begin
          gfp_frame(area_index);
          gfp_state = 1;
          remaining = 4;
        end
      end
    endcase
  endfunction

  // emits group bytes for every position that all members have passed
  function automatic void reassemble();
    longint lowest;
    lowest = 64'h7FFFFFFFFFFFFFFF;
    for (int t = 0; t < 64; t++)
      if (sq_slot[t] >= 0) begin
        if (written[t] < 0) return;
        if (written[t] < lowest) lowest = written[t];
      end
    if (emitted < 0) begin
      emitted = lowest;
      return;
    end
    while (emitted < lowest) begin
      emitted++;
      for (int s = 0; s < members; s++) gfp_byte(store[emitted & 8191][s]);
    end
  endfunction

  function automatic void vc4_byte(int t, logic [7:0] value);
    int vc_row;
    int vc_column;
    logic [7:0] crc;
    longint position;
    vc_row = phase[t] / VC4_COLUMNS;
    vc_column = phase[t] % VC4_COLUMNS;
    if (phase[t] == 0 && frame_number[t] >= 0) frame_number[t]++;
    if (vc_column == 0 && vc_row == 5) begin
      if (mfi1[t] >= 0 && value[3:0] != 4'(mfi1[t] + 1)) begin
        decoder_fail($sformatf("slot %0d MFI1 %0d after %0d", t, value[3:0], mfi1[t]));
        mfi_locked[t] = 0;
      end
      mfi1[t] = value[3:0];
      h4_count[t]++;
      packet[t][mfi1[t]] = value[7:4];
      if (mfi1[t] == 1) begin
        mfi2[t] = {packet[t][0], value[7:4]};
        mfi_locked[t] = 1;
      end else if (mfi1[t] == 0 && mfi2[t] >= 0) mfi2[t] = (mfi2[t] + 1) % 256;
      if (mfi_locked[t]) begin
        if (frame_number[t] < 0) frame_number[t] = mfi2[t] * 16 + mfi1[t];
        else if ((frame_number[t] & 4095) != mfi2[t] * 16 + mfi1[t])
          decoder_fail($sformatf("slot %0d MFI %0d in frame %0d", t, mfi2[t] * 16 + mfi1[t], frame_number[t]));
      end
      if (mfi1[t] == 7 && mfi_locked[t] && h4_count[t] > 16) begin
        crc = 8'h00;
        for (int i = 0; i < 14; i++) crc = crc8_nibble(crc, packet[t][(i + 8) % 16]);
        if (crc != {packet[t][6], packet[t][7]}) decoder_fail($sformatf("slot %0d control packet CRC %h, sent %h%h", t, crc, packet[t][6], packet[t][7]));
        if (sq_slot[t] >= 0 && {packet[t][14], packet[t][15]} != 8'(sq_slot[t]))
          decoder_fail($sformatf("slot %0d SQ %0d, provisioned %0d", t, {packet[t][14], packet[t][15]}, sq_slot[t]));
      end
    end else if (vc_column != 0 && frame_number[t] >= 0 && sq_slot[t] >= 0) begin
      position = frame_number[t] * C4_BYTES + vc_row * 260 + vc_column - 1;
      if (written[t] >= 0 && position != written[t] + 1) decoder_fail($sformatf("slot %0d position %0d after %0d", t, position, written[t]));
      store[position & 8191][sq_slot[t]] = value;
      written[t] = position;
    end
    phase[t] = (phase[t] + 1) % VC4_BYTES;
  endfunction

  // one byte of the descrambled line at row r, column c
  function automatic void line_byte(int r, int c, logic [7:0] value);
    int t;
    int j;
    int offset;
    int word;
    if (c < SOH_COLUMNS) begin
      if (r == 0) begin
        if (c < 192 && value != 8'hF6) decoder_fail("A1 missing");
        if (c >= 192 && c < 384 && value != 8'h28) decoder_fail("A2 missing");
        return;
      end
      if (r != 3) return;
      if (c < 64) pointer_seen[c] = value << 8;
      else if (c >= 192 && c < 256) begin
        t = c - 192;
        word = pointer_seen[t] | value;
        justify[t] = 0;
        if (word[15:12] != 4'b0110 || word[11:10] != 2'b10) decoder_fail($sformatf("slot %0d pointer word %h", t, word));
        else if (pointer[t] < 0) pointer[t] = word[9:0];
        else if (word[9:0] == pointer[t]) ;
        else if ((word[9:0] ^ pointer[t]) == 10'b1010101010) begin
          justify[t] = 1;
          pointer[t] = (pointer[t] + 1) % 783;
        end else if ((word[9:0] ^ pointer[t]) == 10'b0101010101) begin
          justify[t] = -1;
          pointer[t] = (pointer[t] + 782) % 783;
        end else decoder_fail($sformatf("slot %0d pointer %0d after %0d", t, word[9:0], pointer[t]));
      end else if (c >= 384) begin
        t = (c - 384) % 64;
        if (justify[t] < 0 && phase[t] >= 0) vc4_byte(t, value);
      end
      return;
    end
    t = (c - SOH_COLUMNS) % 64;
    j = (c - SOH_COLUMNS) / 64;
    if (pointer[t] < 0) return;
    if (r == 3 && j < 3 && justify[t] > 0) return;
    offset = (r >= 3) ? (r - 3) * VC4_COLUMNS + j : (r + 6) * VC4_COLUMNS + j;
    if (offset == 3 * pointer[t]) begin
      if (phase[t] > 0) decoder_fail($sformatf("slot %0d J1 at phase %0d", t, phase[t]));
      phase[t] = 0;
    end
    if (phase[t] >= 0) vc4_byte(t, value);
  endfunction

  always @(posedge rx_clk) begin
    logic [7:0] value;
    logic [7:0] mask;
    if (enable) begin
      if (rx_fs) begin
        if (row >= 0 && !(row == 8 && column == ROW_BYTES)) decoder_fail($sformatf("frame start at row %0d column %0d", row, column));
        row = 0;
        column = 0;
        members = 0;
        for (int t = 0; t < 64; t++) begin
          sq_slot[t] = -1;
          if (member_used[LANE * 64 + t] && member_group[LANE * 64 + t] == group) begin
            sq_slot[t] = member_sq_old[LANE * 64 + t];
            members++;
          end
        end
      end else if (column == ROW_BYTES) begin
        column = 0;
        row++;
      end
      if (row >= 0) begin
        for (int i = 0; i < 4; i++) begin
          if (row == 0 && column + i == SOH_COLUMNS) descrambler = 7'h7F;
          value = rx_data[31 - 8 * i -: 8];
          if (!(row == 0 && column + i < SOH_COLUMNS)) begin
            for (int b = 7; b >= 0; b--) begin
              mask[b] = descrambler[6];
              descrambler = {descrambler[5:0], descrambler[6] ^ descrambler[5]};
            end
            value = value ^ mask;
          end
          line_byte(row, column + i, value);
        end
        column += 4;
        reassemble();
      end
    end
  end

endmodule
