`timescale 1ns/1ps

// The monitor delineates each group's GFP stream from the read controller's
// steps to learn which byte ends each word, and pairs every frame that reaches
// the FIFO with the next stream frame of its length and sequence number, since
// the GFP drops frames that the stream still holds.
module eos_cut_through_monitor #(
  parameter int LIMIT = 9
) (
  input logic clock,

  // read controller: bytes served from the registered grants, and steps
  input logic [7:0] served,
  input logic [2:0] served_index,
  input logic [2:0] head_index,
  input logic refused,
  input logic rd_valid,
  input logic [3:0] rd_group,
  input logic [63:0] rd_data,
  input logic [3:0] rd_count,
  input logic group_flush_valid,
  input logic [3:0] group_flush_group,

  // GFP words into the packet FIFO
  input logic [1:0] gf_valid,
  input logic [3:0] gf_group,
  input logic [1:0] gf_sop,
  input logic [1:0] gf_eop,
  input logic [2:0] gf_bytes0,
  input logic [2:0] gf_bytes1,
  input logic [63:0] gf_data0,
  input logic [63:0] gf_data1,

  // FIFO macro writes: the new words' macros, and each macro's access
  input logic [3:0] new_valid,
  input logic [7:0] new_source,
  input logic [31:0] new_address,
  input logic [3:0] macro_enable,
  input logic [3:0] macro_write,
  input logic [31:0] macro_address
);

  import eos_tb_pkg::*;

  localparam int HUNT = 0;
  localparam int HEADER = 1;
  localparam int PAYLOAD_HEADER = 2;
  localparam int CLIENT = 3;

  longint now = 0;
  longint grant_cycle [8][8];
  int last_head = 0;
  longint refused_passes = 0;
  longint steps = 0;

  // stream parser of each group
  int state [GROUP_IDS];
  logic [31:0] window [GROUP_IDS];
  int fill [GROUP_IDS];
  int length [GROUP_IDS];
  int index [GROUP_IDS];
  logic [42:0] history [GROUP_IDS];
  logic [31:0] seq [GROUP_IDS];
  logic [31:0] parsed_seq [GROUP_IDS][$];
  logic [31:0] open_seq [GROUP_IDS];
  logic [31:0] closed_seq [GROUP_IDS][$];
  longint frame_words [GROUP_IDS][$];
  int parsed_length [GROUP_IDS][$];
  longint parsed_word [GROUP_IDS][$];

  // words on their way into the FIFO, and the frame each group is writing
  int pending_macro [$];
  logic [7:0] pending_address [$];
  int pending_group [$];
  longint pending_word [$];
  longint pending_since [$];
  longint written [GROUP_IDS][$];
  longint written_base [GROUP_IDS];
  int open_words [GROUP_IDS];
  int open_bytes [GROUP_IDS];
  longint word_count [GROUP_IDS];
  int closed_length [GROUP_IDS][$];
  int closed_words [GROUP_IDS][$];

  int worst = 0;

  // printed again whenever the worst grows, and the last line counts
  initial $display("FIGURE cut_through_cycles 0");

  initial
    for (int g = 0; g < GROUP_IDS; g++) begin
      state[g] = HUNT;
      fill[g] = 0;
      open_words[g] = 0;
      open_bytes[g] = 0;
      word_count[g] = 0;
      written_base[g] = 0;
    end

  function automatic bit header_ok(logic [31:0] header);
    logic [15:0] crc;
    crc = crc16_update(crc16_update(16'h0, header[31:24]), header[23:16]);
    return crc == header[15:0];
  endfunction

  // core header after descrambling, corrected in one bit where that helps
  function automatic int header_length(logic [31:0] raw, bit correct);
    logic [31:0] header;
    header = raw ^ 32'hB6AB31E0;
    if (header_ok(header)) return int'(header[31:16]);
    if (correct)
      for (int b = 0; b < 32; b++)
        if (header_ok(header ^ (32'd1 << b))) return int'((header ^ (32'd1 << b)) >> 16);
    return -1;
  endfunction

  function automatic void start_frame(int group, int pli);
    if (pli == 0) begin
      state[group] = HEADER;
    end else if (pli < 4 || pli > MAX_FRAME + 4) begin
      state[group] = HUNT;
    end else begin
      state[group] = PAYLOAD_HEADER;
      length[group] = pli - 4;
      index[group] = 0;
      frame_words[group].delete();
    end
    fill[group] = 0;
  endfunction

  function automatic void parse(int group, logic [7:0] value, longint granted);
    case (state[group])
      HUNT: begin
        window[group] = {window[group][23:0], value};
        if (fill[group] < 4) fill[group]++;
        if (fill[group] == 4 && header_length(window[group], 0) >= 0)
          start_frame(group, header_length(window[group], 0));
      end
      HEADER: begin
        window[group] = {window[group][23:0], value};
        fill[group]++;
        if (fill[group] == 4) begin
          if (header_length(window[group], 1) >= 0) start_frame(group, header_length(window[group], 1));
          else begin
            state[group] = HUNT;
            fill[group] = 0;
          end
        end
      end
      PAYLOAD_HEADER: begin
        history[group] = {history[group][34:0], value};
        fill[group]++;
        if (fill[group] == 4) state[group] = CLIENT;
      end
      default: begin
        if (index[group] >= 15 && index[group] <= 18) seq[group] = {seq[group][23:0], value ^ history[group][42:35]};
        history[group] = {history[group][34:0], value};
        if (index[group] % 8 == 7 || index[group] == length[group] - 1) frame_words[group].push_back(granted);
        index[group]++;
        if (index[group] == length[group]) begin
          parsed_length[group].push_back(length[group]);
          parsed_seq[group].push_back(length[group] >= 19 ? seq[group] : '1);
          foreach (frame_words[group][i]) parsed_word[group].push_back(frame_words[group][i]);
          state[group] = HEADER;
          fill[group] = 0;
        end
      end
    endcase
  endfunction

  // a word leaving the GFP, written by its macro in this cycle or the next
  function automatic void gfp_word(int group, bit sop, bit eop, int bytes, int source, logic [63:0] data);
    bit placed;
    placed = 0;
    for (int m = 0; m < 4; m++)
      if (new_valid[m] && new_source[2*m +: 2] == 2'(source)) begin
        pending_macro.push_back(m);
        pending_address.push_back(new_address[8*m +: 8]);
        pending_group.push_back(group);
        pending_word.push_back(word_count[group]);
        pending_since.push_back(now);
        placed = 1;
      end
    if (!placed) fail($sformatf("group %0d word into the packet FIFO with no macro write", group));
    written[group].push_back(placed ? -1 : now);
    word_count[group]++;
    // words left open by a frame cut short are judged as a frame of no length
    if (sop) begin
      if (open_words[group] > 0) begin
        closed_length[group].push_back(-1);
        closed_words[group].push_back(open_words[group]);
        closed_seq[group].push_back('1);
      end
      open_words[group] = 0;
      open_bytes[group] = 0;
    end
    if (open_words[group] == 1) open_seq[group] = {data[63:56], 24'h0};
    if (open_words[group] == 2) open_seq[group] = {open_seq[group][31:24], data[7:0], data[15:8], data[23:16]};
    open_words[group]++;
    open_bytes[group] += (eop && bytes != 0) ? bytes : 8;
    if (eop) begin
      closed_length[group].push_back(open_bytes[group]);
      closed_words[group].push_back(open_words[group]);
      closed_seq[group].push_back(open_bytes[group] >= 19 ? open_seq[group] : '1);
      open_words[group] = 0;
    end
  endfunction

  // a frame is judged once its words are written
  function automatic void judge(int group);
    int found;
    int words;
    int first;
    int latency;
    bit done;
    while (closed_words[group].size() > 0) begin
      words = closed_words[group][0];
      if (written[group].size() < words) return;
      done = 1;
      for (int i = 0; i < words; i++) if (written[group][i] < 0) done = 0;
      if (!done) return;
      found = -1;
      first = 0;
      for (int f = 0; f < parsed_length[group].size() && found < 0; f++) begin
        if (parsed_length[group][f] == closed_length[group][0] && parsed_seq[group][f] == closed_seq[group][0]) found = f;
        else first += (parsed_length[group][f] + 7) / 8;
      end
      // a frame cut short, or one the stream lost, is not paired
      if (found >= 0 && words == (closed_length[group][0] + 7) / 8) begin
        for (int f = 0; f <= found; f++) void'(parsed_length[group].pop_front());
        for (int f = 0; f <= found; f++) void'(parsed_seq[group].pop_front());
        for (int i = 0; i < first; i++) void'(parsed_word[group].pop_front());
        for (int i = 0; i < words; i++) begin
          latency = int'(written[group][i] - parsed_word[group][i]);
          if (latency > worst) begin
            worst = latency;
            $display("FIGURE cut_through_cycles %0d", worst);
          end
          if (latency > LIMIT)
            fail($sformatf("group %0d word %0d of a %0d-byte frame written %0d core cycles after the bank read of its last byte",
                           group, i, closed_length[group][0], latency));
        end
        for (int i = 0; i < words; i++) void'(parsed_word[group].pop_front());
      end
      for (int i = 0; i < words; i++) void'(written[group].pop_front());
      written_base[group] += words;
      void'(closed_length[group].pop_front());
      void'(closed_words[group].pop_front());
      void'(closed_seq[group].pop_front());
    end
  endfunction

  always @(posedge clock) begin
    // steps, with the grants of their bytes
    if (rd_valid)
      for (int i = 0; i < int'(rd_count); i++) parse(int'(rd_group), rd_data[8*i +: 8], grant_cycle[last_head][i]);
    for (int i = 0; i < 8; i++) if (served[i]) grant_cycle[served_index][i] = now - 1;
    last_head = int'(head_index);
    if (refused) refused_passes++;
    if (rd_valid) steps++;
    if (now % 65536 == 65535) $display("FIGURE refused_passes %0d of %0d steps at cycle %0d", refused_passes, steps, now);
    if (group_flush_valid) begin
      state[group_flush_group] = HUNT;
      fill[group_flush_group] = 0;
    end

    if (gf_valid[0]) gfp_word(int'(gf_group), gf_sop[0], gf_eop[0], int'(gf_bytes0), 0, gf_data0);
    if (gf_valid[1]) gfp_word(int'(gf_group), gf_sop[1], gf_eop[1], int'(gf_bytes1), 1, gf_data1);

    // macro writes of the words pending, direct or from a skid register
    for (int m = 0; m < 4; m++)
      if (macro_enable[m] && macro_write[m])
        for (int k = 0; k < pending_macro.size(); k++)
          if (pending_macro[k] == m && pending_address[k] == macro_address[8*m +: 8]) begin
            if (pending_word[k] >= written_base[pending_group[k]])
              written[pending_group[k]][pending_word[k] - written_base[pending_group[k]]] = now;
            pending_macro.delete(k);
            pending_address.delete(k);
            pending_group.delete(k);
            pending_word.delete(k);
            pending_since.delete(k);
            break;
          end

    // a skid register holds a word for one cycle at most
    for (int k = pending_macro.size() - 1; k >= 0; k--)
      if (now - pending_since[k] > 2) begin
        fail($sformatf("group %0d word not written by macro %0d within two cycles", pending_group[k], pending_macro[k]));
        if (pending_word[k] >= written_base[pending_group[k]])
          written[pending_group[k]][pending_word[k] - written_base[pending_group[k]]] = now;
        pending_macro.delete(k);
        pending_address.delete(k);
        pending_group.delete(k);
        pending_word.delete(k);
        pending_since.delete(k);
      end

    for (int g = 0; g < GROUP_IDS; g++) judge(g);
    now++;
  end

endmodule
