`timescale 1ns/1ps

package eos_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // line format
  localparam int ROW_BYTES = 17280;
  localparam int FRAME_BYTES = 155520;
  localparam int SOH_COLUMNS = 576;
  localparam int VC4_BYTES = 2349;
  localparam int VC4_COLUMNS = 261;
  localparam int C4_BYTES = 2340;
  localparam int AREA_BYTES_BEFORE_H1 = 783;

  // sizes of the bench
  localparam int MEMBERS = 256;
  localparam int GROUP_IDS = 16;
  localparam int EPOCHS = 8;
  localparam int RING = 65536;
  localparam int RECORDS = 1024;
  localparam int MAX_FRAME = 1600;

  // LCAS control words
  localparam logic [3:0] CTRL_FIXED = 4'h0;
  localparam logic [3:0] CTRL_ADD = 4'h1;
  localparam logic [3:0] CTRL_NORM = 4'h2;
  localparam logic [3:0] CTRL_EOS = 4'h3;
  localparam logic [3:0] CTRL_IDLE = 4'h5;
  localparam logic [3:0] CTRL_DNU = 4'hf;

  // frame kinds in the source stream
  localparam int KIND_GOOD = 0;
  localparam int KIND_FCS = 1;
  localparam int KIND_TYPE = 2;
  localparam int KIND_HEADER_ONE = 3;
  localparam int KIND_HEADER_TWO = 4;
  localparam int KIND_THEC = 5;
  localparam int KIND_CHEC_TWO = 6;
  localparam int KIND_IDLE_ERRORED = 7;
  localparam int KIND_ALIGN = 8;

  // lane modes
  localparam int LANE_FRAMED = 0;
  localparam int LANE_RANDOM = 1;

  // bench state shared by the source, the checkers and the test program
  int errors = 0;
  string first_error = "";
  longint core_cycle = 0;

  // set once the ports show the reset state, cleared by a falling core_rst_n
  bit ports_judged = 0;

  // Multiframe is found at MFI1 = 1 after MFI1 = 0. The lane sees its first H4 about five
  // frames after the source starts (framing, then the pointer out of LOP), so the source
  // starts five frames before MFI1 = 0. One frame later it would miss MFI1 = 0.
  int start_frame = 11;
  int lane_mode [4];
  int lane_base_pointer [4];
  int lane_shift [4];

  // frame-start hint: with the first A1 of a framed line, held low, or on one word of
  // every frame whatever the line carries
  localparam int HINT_FRAME = 0;
  localparam int HINT_LOW = 1;
  localparam int HINT_WORD = 2;
  int lane_hint [4];
  int lane_hint_word [4];
  longint lane_words [4];

  // set to restart a line at its next frame start, with the members' delays and start_frame
  // as they are then
  bit lane_restart [4];

  // source members, index lane * 64 + slot
  bit member_used [MEMBERS];
  int member_group [MEMBERS];
  int member_delay [MEMBERS];
  logic [7:0] member_sq_old [MEMBERS];
  logic [7:0] member_sq_new [MEMBERS];
  logic [3:0] member_ctrl_old [MEMBERS];
  logic [3:0] member_ctrl_new [MEMBERS];
  longint member_change_frame [MEMBERS];
  bit member_ais [MEMBERS];
  bit member_lop [MEMBERS];
  bit member_lom [MEMBERS];
  longint member_lom_first [MEMBERS];
  longint member_lom_last [MEMBERS];
  bit member_crc_bad [MEMBERS];
  int member_justify [MEMBERS];
  int member_delay_step [MEMBERS];
  longint member_frame [MEMBERS];
  longint member_position [MEMBERS];
  longint h4_frame [MEMBERS];
  longint h4_cycle [MEMBERS];
  int member_ndf [MEMBERS];
  int member_mfi2_step [MEMBERS];
  longint member_mfi2_from [MEMBERS];
  bit lane_framing_bad [4];

  // single H4 errors: MFI1 of one member's frame raised by a step
  int h4_error_member [$];
  longint h4_error_frame [$];
  int h4_error_step [$];

  // group streams
  bit group_used [GROUP_IDS];
  int group_length_min [GROUP_IDS];
  int group_length_max [GROUP_IDS];
  int group_idle_max [GROUP_IDS];
  byte unsigned ring [GROUP_IDS][RING];
  int ring_time [GROUP_IDS][RING];
  longint produced [GROUP_IDS];
  int next_seq [GROUP_IDS];
  logic [42:0] scrambler_history [GROUP_IDS];
  int inject_seq [GROUP_IDS][$];
  int inject_kind [GROUP_IDS][$];

  // name of the case a group's checks belong to, and strict framing while flushed
  string group_case [GROUP_IDS];
  bit strict_framing [GROUP_IDS];

  // frame records, by seq mod RECORDS
  int record_seq [GROUP_IDS][RECORDS];
  int record_length [GROUP_IDS][RECORDS];
  int record_kind [GROUP_IDS][RECORDS];
  int record_idles [GROUP_IDS][RECORDS];
  longint record_start [GROUP_IDS][RECORDS];

  // distribution epochs of each group
  int epoch_count [GROUP_IDS];
  longint epoch_position [GROUP_IDS][EPOCHS];
  longint epoch_base [GROUP_IDS][EPOCHS];
  int epoch_members [GROUP_IDS][EPOCHS];
  int epoch_rank [GROUP_IDS][EPOCHS][MEMBERS];

  // client side checking
  int group_port [GROUP_IDS];
  int ready_mode [4];
  bit lenient [GROUP_IDS];
  longint fault_clear [GROUP_IDS];
  int last_seq [GROUP_IDS];
  int frames_good [GROUP_IDS];
  int frames_fcs [GROUP_IDS];
  int frames_tolerated [GROUP_IDS];
  int frames_lost [GROUP_IDS];
  longint last_word_cycle [GROUP_IDS];
  longint word_gap_max [GROUP_IDS];
  int words_seen [GROUP_IDS];
  int interleaves [4];
  bit measure = 0;
  int measure_group = -1;
  longint measure_bytes = 0;
  longint measure_cycles = 0;
  longint drain_first_end [GROUP_IDS];
  longint drain_first_cycle [GROUP_IDS];
  int drain_frames [GROUP_IDS];
  real drain_sums [GROUP_IDS][5];
  bit latency_check = 0;
  int latency_limit = 600;
  int latency_min = 1 << 30;
  int latency_max = 0;
  longint port_quiet_since [4];

  // source self-check
  int decoded_frames = 0;
  int decoded_errors = 0;
  int decoded_skipped = 0;
  int decoded_last = -1;

  // lcas_ bus
  int mst [GROUP_IDS][256];
  int rsack [GROUP_IDS];
  int rsack_toggles [GROUP_IDS];
  longint mst_cycle [GROUP_IDS][256];
  longint mst_ok_cycle [GROUP_IDS][256];
  bit group_enabled [GROUP_IDS];
  int lcas_updates = 0;
  int lcas_repeats = 0;
  int lcas_disabled_ok = 0;
  longint lcas_quiet_from = 0;

  // frame-synchronous scrambler, from the first byte after row 1's overhead
  byte unsigned frame_scrambler [FRAME_BYTES];

  bit quiet = 0;

  function automatic void fail(string message);
    if (quiet) return;
    errors++;
    if (first_error == "") first_error = message;
    $display("BENCH ERROR at core cycle %0d: %s", core_cycle, message);
  endfunction

  function automatic logic [31:0] mix(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    logic [31:0] h;
    h = a * 32'h9E3779B1 ^ b * 32'h85EBCA77 ^ c * 32'hC2B2AE3D;
    h ^= h >> 15;
    h *= 32'h2C1B3C6D;
    h ^= h >> 12;
    h *= 32'h297A2D39;
    h ^= h >> 15;
    return h;
  endfunction

  // byte-wise CRC tables, filled by build_tables
  logic [15:0] crc16_table [256];
  logic [31:0] crc32_table [256];

  function automatic void build_tables();
    logic [15:0] value16;
    logic [31:0] value32;
    for (int n = 0; n < 256; n++) begin
      value16 = 16'(n) << 8;
      value32 = 32'(n);
      for (int i = 0; i < 8; i++) begin
        value16 = value16[15] ? {value16[14:0], 1'b0} ^ 16'h1021 : {value16[14:0], 1'b0};
        value32 = value32[0] ? (value32 >> 1) ^ 32'hEDB88320 : value32 >> 1;
      end
      crc16_table[n] = value16;
      crc32_table[n] = value32;
    end
  endfunction

  function automatic logic [15:0] crc16_update(logic [15:0] crc, logic [7:0] data);
    return {crc[7:0], 8'h00} ^ crc16_table[crc[15:8] ^ data];
  endfunction

  function automatic logic [31:0] crc32_update(logic [31:0] crc, logic [7:0] data);
    return (crc >> 8) ^ crc32_table[crc[7:0] ^ data];
  endfunction

  function automatic logic [7:0] crc8_nibble(logic [7:0] crc, logic [3:0] nibble);
    logic [7:0] value;
    logic feedback;
    value = crc;
    for (int i = 3; i >= 0; i--) begin
      feedback = value[7] ^ nibble[i];
      value = {value[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return value;
  endfunction

  // known answers of the three CRCs
  function automatic void check_crcs();
    logic [15:0] c16;
    logic [31:0] c32;
    string text;
    text = "123456789";
    c16 = 16'h0;
    c32 = 32'hFFFFFFFF;
    for (int i = 0; i < 9; i++) begin
      c16 = crc16_update(c16, text[i]);
      c32 = crc32_update(c32, text[i]);
    end
    if (c16 != 16'h31C3) fail($sformatf("crc16 self-check gives %h", c16));
    if (~c32 != 32'hCBF43926) fail($sformatf("crc32 self-check gives %h", ~c32));
  endfunction

  function automatic void build_scrambler();
    logic [6:0] state;
    logic [7:0] value;
    for (int i = 0; i < SOH_COLUMNS; i++) frame_scrambler[i] = 8'h00;
    state = 7'h7F;
    for (int i = SOH_COLUMNS; i < FRAME_BYTES; i++) begin
      for (int b = 7; b >= 0; b--) begin
        value[b] = state[6];
        state = {state[5:0], state[6] ^ state[5]};
      end
      frame_scrambler[i] = value;
    end
  endfunction

  // Ethernet frame of one group and seq, FCS included
  function automatic void build_frame(int group, int seq, int length, int kind, ref byte unsigned data [MAX_FRAME]);
    logic [31:0] crc;
    logic [31:0] h;
    for (int i = 0; i < 6; i++) data[i] = (i == 0) ? 8'h02 : (i == 5) ? 8'(group) : 8'h00;
    for (int i = 6; i < 12; i++) data[i] = (i == 6) ? 8'h02 : (i == 10) ? 8'h01 : (i == 11) ? 8'(group) : 8'h00;
    data[12] = 8'h88;
    data[13] = 8'hB5;
    data[14] = 8'(group);
    data[15] = 8'(seq >> 24);
    data[16] = 8'(seq >> 16);
    data[17] = 8'(seq >> 8);
    data[18] = 8'(seq);
    for (int i = 19; i < length - 4; i++) begin
      if ((i & 3) == 3 || i == 19) h = mix(group, seq, i);
      data[i] = h[7:0];
      h = h >> 8;
    end
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < length - 4; i++) crc = crc32_update(crc, data[i]);
    crc = ~crc;
    data[length - 4] = crc[7:0];
    data[length - 3] = crc[15:8];
    data[length - 2] = crc[23:16];
    data[length - 1] = crc[31:24];
    if (kind == KIND_FCS) data[length - 1] ^= 8'h10;
  endfunction

  function automatic void push_byte(int group, logic [7:0] value);
    ring[group][produced[group] & (RING - 1)] = value;
    ring_time[group][produced[group] & (RING - 1)] = -1;
    produced[group]++;
  endfunction

  function automatic void push_scrambled(int group, logic [7:0] value);
    logic [7:0] out;
    out = value ^ scrambler_history[group][42:35];
    scrambler_history[group] = {scrambler_history[group][34:0], out};
    push_byte(group, out);
  endfunction

  function automatic int injected(int group, int seq);
    int kind;
    kind = KIND_GOOD;
    for (int i = 0; i < inject_seq[group].size(); i++) if (inject_seq[group][i] == seq) kind = inject_kind[group][i];
    return kind;
  endfunction

  // one GFP unit: idle frames, then one client frame
  function automatic void produce(int group);
    byte unsigned data [MAX_FRAME];
    logic [31:0] h;
    logic [15:0] pli;
    logic [15:0] chec;
    logic [15:0] thec;
    logic [31:0] header;
    logic [15:0] type_field;
    int seq;
    int length;
    int kind;
    int idles;
    int slot;
    seq = next_seq[group];
    h = mix(group + 100, seq, 7);
    length = group_length_min[group] + int'(h[15:0]) % (group_length_max[group] - group_length_min[group] + 1);
    idles = (group_idle_max[group] == 0) ? 0 : int'(h[23:16]) % (group_idle_max[group] + 1);
    kind = injected(group, seq);
    if (injected(group, seq - 1) == KIND_CHEC_TWO) idles = 1;
    if (kind == KIND_IDLE_ERRORED) idles = 2;

    // a frame that puts the next unit's first byte at a given offset modulo 8
    if (kind >= KIND_ALIGN) begin
      length += (kind - KIND_ALIGN - int'((produced[group] + 4 * idles + 8 + length) % 8) + 8) % 8;
      if (length > group_length_max[group]) length -= 8;
      kind = KIND_GOOD;
    end

    // idle frames
    for (int i = 0; i < idles; i++) begin
      push_byte(group, 8'hB6);
      push_byte(group, 8'hAB);
      push_byte(group, (kind == KIND_IDLE_ERRORED && i == 0) ? 8'h33 : 8'h31);
      push_byte(group, (kind == KIND_IDLE_ERRORED && i == 0) ? 8'hE1 : 8'hE0);
    end

    // core header
    slot = seq % RECORDS;
    record_seq[group][slot] = seq;
    record_length[group][slot] = length;
    record_kind[group][slot] = kind;
    record_idles[group][slot] = idles;
    record_start[group][slot] = produced[group];
    pli = 16'(length + 4);
    chec = crc16_update(crc16_update(16'h0, pli[15:8]), pli[7:0]);
    header = {pli, chec} ^ 32'hB6AB31E0;
    if (kind == KIND_HEADER_ONE) header[h[28:24]] ^= 1'b1;
    if (kind == KIND_HEADER_TWO) header = header ^ 32'h00100200;
    if (kind == KIND_CHEC_TWO) header = header ^ 32'h00000201;
    push_byte(group, header[31:24]);
    push_byte(group, header[23:16]);
    push_byte(group, header[15:8]);
    push_byte(group, header[7:0]);

    // payload header and client frame, scrambled
    type_field = (kind == KIND_TYPE) ? 16'h0002 : 16'h0001;
    thec = crc16_update(crc16_update(16'h0, type_field[15:8]), type_field[7:0]);
    if (kind == KIND_THEC) thec ^= 16'h0100;
    push_scrambled(group, type_field[15:8]);
    push_scrambled(group, type_field[7:0]);
    push_scrambled(group, thec[15:8]);
    push_scrambled(group, thec[7:0]);
    build_frame(group, seq, length, kind, data);
    for (int i = 0; i < length; i++) push_scrambled(group, data[i]);
    next_seq[group]++;
  endfunction

  function automatic logic [7:0] stream_byte(int group, longint index);
    while (produced[group] <= index) produce(group);
    if (index < produced[group] - RING) begin
      fail($sformatf("source ring of group %0d overrun at index %0d", group, index));
      return 8'h00;
    end
    ring_time[group][index & (RING - 1)] = int'(core_cycle);
    return ring[group][index & (RING - 1)];
  endfunction

  // control word and SQ of a member in the packet that holds frame F
  function automatic longint packet_start(longint frame);
    return frame - ((frame - 8) & 15);
  endfunction

  function automatic logic [3:0] ctrl_at(int member, longint frame);
    return (packet_start(frame) >= member_change_frame[member]) ? member_ctrl_new[member] : member_ctrl_old[member];
  endfunction

  function automatic logic [7:0] sq_at(int member, longint frame);
    return (packet_start(frame) >= member_change_frame[member]) ? member_sq_new[member] : member_sq_old[member];
  endfunction

  function automatic logic [3:0] h4_upper(int member, longint frame);
    logic [7:0] mfi2;
    logic [7:0] sq;
    mfi2 = 8'(frame >> 4);
    if (frame >= member_mfi2_from[member]) mfi2 += 8'(member_mfi2_step[member]);
    sq = sq_at(member, frame);
    case (frame & 15)
      0: return mfi2[7:4];
      1: return mfi2[3:0];
      2: return ctrl_at(member, frame);
      14: return sq[7:4];
      15: return sq[3:0];
      default: return 4'h0;
    endcase
  endfunction

  function automatic logic [7:0] h4_byte(int member, longint frame);
    logic [7:0] crc;
    logic [3:0] upper;
    logic [3:0] mfi1;
    longint start;
    mfi1 = 4'(frame);
    upper = h4_upper(member, frame);
    if (mfi1 == 6 || mfi1 == 7) begin
      start = packet_start(frame);
      crc = 8'h00;
      for (int i = 0; i < 14; i++) crc = crc8_nibble(crc, h4_upper(member, start + i));
      if (member_crc_bad[member]) crc ^= 8'h01;
      upper = (mfi1 == 6) ? crc[7:4] : crc[3:0];
    end
    if (member_lom[member] || (frame >= member_lom_first[member] && frame <= member_lom_last[member])) begin
      logic [31:0] h;
      h = mix(member, 32'(frame), 99);
      mfi1 = mfi1 ^ (h[3:0] | 4'h1);
    end
    for (int i = 0; i < h4_error_member.size(); i++)
      if (h4_error_member[i] == member && h4_error_frame[i] == frame) mfi1 += 4'(h4_error_step[i]);
    return {upper, mfi1};
  endfunction

  // payload byte of a member at C-4 position N
  function automatic logic [7:0] payload_byte(int member, longint position);
    int group;
    int e;
    int rank;
    longint index;
    if (!member_used[member]) return 8'(position) ^ 8'h5A;
    group = member_group[member];
    e = epoch_count[group] - 1;
    while (e > 0 && position < epoch_position[group][e]) e--;
    if (e < 0 || position < epoch_position[group][e]) return 8'h00;
    rank = epoch_rank[group][e][member];
    if (rank < 0) return 8'h00;
    index = epoch_base[group][e] + (position - epoch_position[group][e]) * epoch_members[group][e] + rank;
    return stream_byte(group, index);
  endfunction

  // active set of a group in the packet that starts at frame F, in SQ order
  function automatic void add_epoch(int group, longint packet);
    int e;
    int count;
    int order [MEMBERS];
    logic [3:0] ctrl;
    longint position;
    e = epoch_count[group];
    if (e >= EPOCHS) begin
      fail("too many epochs in one group");
      return;
    end
    position = (packet + 16) * C4_BYTES;
    if (e == 0) position = (longint'(start_frame) - 3) * C4_BYTES;
    count = 0;
    for (int m = 0; m < MEMBERS; m++) begin
      epoch_rank[group][e][m] = -1;
      if (member_used[m] && member_group[m] == group) begin
        ctrl = ctrl_at(m, packet);
        if (ctrl == CTRL_FIXED || ctrl == CTRL_NORM || ctrl == CTRL_EOS) begin
          order[count] = m;
          count++;
        end
      end
    end
    for (int i = 0; i < count; i++)
      for (int j = i + 1; j < count; j++)
        if (sq_at(order[j], packet) < sq_at(order[i], packet)) begin
          int swap;
          swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end
    for (int i = 0; i < count; i++) epoch_rank[group][e][order[i]] = i;
    epoch_position[group][e] = position;
    epoch_members[group][e] = count;
    if (e == 0) epoch_base[group][e] = 0;
    else epoch_base[group][e] = epoch_base[group][e - 1] + (position - epoch_position[group][e - 1]) * epoch_members[group][e - 1];
    epoch_count[group] = e + 1;
  endfunction

  // A group is lenient from a fault until it delivers a frame that began after the fault
  // cleared, because frames queued before it still come out first.
  function automatic void start_fault(int group);
    lenient[group] = 1;
    fault_clear[group] = 64'h7FFFFFFFFFFFFFFF;
  endfunction

  function automatic void end_fault(int group);
    fault_clear[group] = core_cycle;
  endfunction

  function automatic void reset_source();
    for (int l = 0; l < 4; l++) begin
      lane_mode[l] = LANE_FRAMED;
      lane_base_pointer[l] = 0;
      lane_shift[l] = 0;
      lane_hint[l] = HINT_FRAME;
      lane_hint_word[l] = 0;
      lane_framing_bad[l] = 0;
      lane_restart[l] = 0;
    end
    for (int m = 0; m < MEMBERS; m++) begin
      member_used[m] = 0;
      member_group[m] = 0;
      member_delay[m] = 0;
      member_sq_old[m] = 8'h00;
      member_sq_new[m] = 8'h00;
      member_ctrl_old[m] = CTRL_IDLE;
      member_ctrl_new[m] = CTRL_IDLE;
      member_change_frame[m] = 0;
      member_ais[m] = 0;
      member_lop[m] = 0;
      member_lom[m] = 0;
      member_lom_first[m] = -1;
      member_lom_last[m] = -2;
      h4_frame[m] = -1;
      h4_cycle[m] = 0;
      member_ndf[m] = 0;
      member_mfi2_step[m] = 0;
      member_mfi2_from[m] = 64'h7FFFFFFFFFFFFFFF;
      member_crc_bad[m] = 0;
      member_justify[m] = 0;
      member_delay_step[m] = 0;
      member_frame[m] = 0;
    end
    for (int g = 0; g < GROUP_IDS; g++) begin
      group_used[g] = 0;
      group_length_min[g] = 64;
      group_length_max[g] = 1518;
      group_idle_max[g] = 0;
      produced[g] = 0;
      next_seq[g] = 1;
      scrambler_history[g] = 43'h0;
      epoch_count[g] = 0;
      group_port[g] = -1;
      lenient[g] = 1;
      fault_clear[g] = 0;
      last_seq[g] = 0;
      frames_good[g] = 0;
      frames_fcs[g] = 0;
      frames_tolerated[g] = 0;
      frames_lost[g] = 0;
      last_word_cycle[g] = 0;
      word_gap_max[g] = 0;
      words_seen[g] = 0;
      rsack[g] = -1;
      group_enabled[g] = 0;
      rsack_toggles[g] = 0;
      group_case[g] = "";
      strict_framing[g] = 0;
      for (int s = 0; s < 256; s++) begin
        mst[g][s] = -1;
        mst_cycle[g][s] = 0;
        mst_ok_cycle[g][s] = 0;
      end
    end
    for (int p = 0; p < 4; p++) begin
      ready_mode[p] = 0;
      interleaves[p] = 0;
      port_quiet_since[p] = 0;
    end
  endfunction

endpackage
