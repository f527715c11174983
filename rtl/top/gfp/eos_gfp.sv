module eos_gfp
  import eos_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  input  logic rd_valid,
  input  logic [3:0] rd_group,
  input  logic [63:0] rd_data,
  input  logic [3:0] rd_count,
  input  logic [1:0] rd_port,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [23:0] rd_position,
  // verilator lint_on UNUSEDSIGNAL

  input  logic group_flush_valid,
  input  logic [3:0] group_flush_group,

  output logic [1:0] gf_valid,
  output logic [3:0] gf_group,
  output logic [1:0] gf_port,
  output logic [63:0] gf_data0,
  output logic [63:0] gf_data1,
  output logic [1:0] gf_sop,
  output logic [1:0] gf_eop,
  output logic [2:0] gf_bytes0,
  output logic [2:0] gf_bytes1,
  output logic [1:0] gf_err,

  output logic [GROUPS-1:0] gfp_in_sync,
  output logic [GROUPS-1:0] header_error_event,
  output logic [GROUPS-1:0] fcs_error_event,
  output logic [GROUPS-1:0] frame_event,
  output logic gfp_drained
);

  localparam int INDEX_BITS = $clog2(GROUPS);

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] PRESYNC = 2'd1;
  localparam logic [1:0] SYNC = 2'd2;

  // ethernet fcs residue as seen in the bit-reversed register
  localparam logic [31:0] FCS_RESIDUE = 32'hdebb20e3;

  typedef struct packed {
    logic [1:0] state;
    logic [16:0] gap;
    logic candidate;
    logic fresh;
    logic [2:0] header_left;
  } delineation_t;

  typedef struct packed {
    logic deliver;
    logic type_ok;
    logic [15:0] syndrome;
  } check_t;

  typedef struct packed {
    logic [55:0] carry;
    logic [2:0] carry_count;
    logic at_start;
  } realign_t;

  // crc rows built from the serial definitions, so that each output bit is one balanced xor
  function automatic logic [255:0] crc16_rows();
    logic [255:0] rows;
    logic [15:0] crc;
    logic feedback;
    rows = '0;
    for (int column = 0; column < 16; column++) begin
      crc = 16'h0000;
      for (int i = 15; i >= 0; i--) begin
        feedback = crc[15] ^ (i == column);
        crc = {crc[14:0], 1'b0};
        if (feedback) begin
          crc = crc ^ 16'h1021;
        end
      end
      for (int row = 0; row < 16; row++) begin
        rows[16 * row + column] = crc[row];
      end
    end
    return rows;
  endfunction

  function automatic logic [2047:0] crc32_rows();
    logic [2047:0] rows;
    logic [31:0] crc;
    logic feedback;
    rows = '0;
    for (int column = 0; column < 64; column++) begin
      crc = 32'h0000_0000;
      for (int i = 0; i < 64; i++) begin
        feedback = crc[0] ^ (i == column);
        crc = crc >> 1;
        if (feedback) begin
          crc = crc ^ 32'hedb88320;
        end
      end
      for (int row = 0; row < 32; row++) begin
        rows[64 * row + column] = crc[row];
      end
    end
    return rows;
  endfunction

  localparam logic [255:0] CRC16_ROWS = crc16_rows();
  localparam logic [2047:0] CRC32_ROWS = crc32_rows();

  function automatic logic [15:0] crc16(input logic [15:0] data);
    logic [15:0] crc;
    for (int row = 0; row < 16; row++) begin
      crc[row] = ^(data & CRC16_ROWS[16 * row +: 16]);
    end
    return crc;
  endfunction

  // eight bytes from a zero state, byte 0 first and each byte lsb first
  function automatic logic [31:0] crc32(input logic [63:0] data);
    logic [31:0] crc;
    for (int row = 0; row < 32; row++) begin
      crc[row] = ^(data & CRC32_ROWS[64 * row +: 64]);
    end
    return crc;
  endfunction

  function automatic logic [GROUPS-1:0] group_bit(input logic [3:0] group);
    return GROUPS'(1) << group;
  endfunction

  delineation_t delineation_table [GROUPS];
  logic [42:0] history_table [GROUPS];
  check_t check_table [GROUPS];
  realign_t realign_table [GROUPS];
  logic [23:0] tail_table [GROUPS];
  logic [31:0] crc_table [GROUPS];

  // flush requests wait for a free slot or the group's own next step
  logic [GROUPS-1:0] flush_pending;
  logic take_flush;
  logic [3:0] take_group;
  logic [3:0] slot_group;

  always_comb begin
    take_flush = 1'b0;
    take_group = 4'h0;
    if (rd_valid) begin
      take_group = rd_group;
      take_flush = flush_pending[rd_group[INDEX_BITS-1:0]];
    end else begin
      for (int g = GROUPS - 1; g >= 0; g--) begin
        if (flush_pending[g]) begin
          take_flush = 1'b1;
          take_group = 4'(g);
        end
      end
    end
  end

  assign slot_group = take_group;

  // client port of each group's last step, for the end word of a flush
  logic [1:0] port_table [GROUPS];
  logic [1:0] slot_port;

  assign slot_port = rd_valid ? rd_port : port_table[take_group[INDEX_BITS-1:0]];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        port_table[g] <= 2'd0;
      end
    end else if (rd_valid) begin
      port_table[rd_group[INDEX_BITS-1:0]] <= rd_port;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      flush_pending <= '0;
    end else begin
      flush_pending <= (flush_pending & ~(take_flush ? group_bit(take_group) : '0))
                     | (group_flush_valid ? group_bit(group_flush_group) : '0);
    end
  end

  // stage 1 registers
  logic s1_valid;
  logic s1_flush;
  logic [3:0] s1_group;
  logic [1:0] s1_port;
  logic [63:0] s1_data;
  logic [3:0] s1_count;
  logic [7:0] s1_exact;
  logic [7:0] s1_single;
  logic [15:0] s1_length [8];
  delineation_t s1_context;
  logic s1_active;

  assign s1_active = s1_valid | s1_flush;

  // last three bytes of the group's stream
  logic [23:0] tail_before;
  logic [87:0] window;
  logic [23:0] tail_after;

  assign tail_before = tail_table[rd_group[INDEX_BITS-1:0]];

  assign window = {rd_data, tail_before};
  assign tail_after = rd_valid ? window[8 * rd_count +: 24] : 24'h000000;

  // header candidates ending at every byte of the step
  logic [15:0] candidate_length [8];
  logic [7:0] candidate_exact;
  logic [7:0] candidate_single;

  for (genvar j = 0; j < 8; j++) begin : g_header
    eos_gfp_core_header u_header (
      .line_header({window[8 * j +: 8], window[8 * j + 8 +: 8], window[8 * j + 16 +: 8],
                    window[8 * j + 24 +: 8]}),
      .length(candidate_length[j]),
      .exact(candidate_exact[j]),
      .single(candidate_single[j])
    );
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        tail_table[g] <= '0;
      end
    end else begin
      if (rd_valid) begin
        tail_table[rd_group[INDEX_BITS-1:0]] <= tail_after;
      end
      // a step in the flush request cycle still belongs to the old stream
      if (group_flush_valid) begin
        tail_table[group_flush_group[INDEX_BITS-1:0]] <= 24'h000000;
      end
    end
  end

  delineation_t delineation_next;
  delineation_t delineation_before;

  always_comb begin
    if (s1_active && s1_group == slot_group) begin
      delineation_before = delineation_next;
    end else begin
      delineation_before = delineation_table[slot_group[INDEX_BITS-1:0]];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
      s1_flush <= 1'b0;
      s1_group <= 4'h0;
      s1_port <= 2'd0;
      s1_data <= '0;
      s1_count <= 4'h0;
      s1_exact <= '0;
      s1_single <= '0;
      s1_context <= '0;
      for (int j = 0; j < 8; j++) begin
        s1_length[j] <= '0;
      end
    end else begin
      s1_valid <= rd_valid;
      s1_flush <= take_flush;
      s1_group <= slot_group;
      s1_port <= slot_port;
      s1_data <= rd_data;
      s1_count <= rd_valid ? rd_count : 4'd0;
      s1_exact <= candidate_exact;
      s1_single <= candidate_single;
      s1_context <= delineation_before;
      for (int j = 0; j < 8; j++) begin
        s1_length[j] <= candidate_length[j];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        delineation_table[g] <= '0;
      end
    end else if (s1_active) begin
      delineation_table[s1_group[INDEX_BITS-1:0]] <= delineation_next;
    end
  end

  // delineation
  // every value that depends on where a header ends is computed for all eight end bytes ahead of
  // the context, so that the context loop only picks the header end and selects from these
  logic [3:0] count;
  logic [7:0] hits;
  logic hunt_found;
  logic [2:0] hunt_end;
  logic [7:0] big;
  logic [7:0] fixable;
  logic [16:0] gap_after [8];
  logic [3:0] second_sum [8];
  logic [2:0] second_end [8];
  logic [7:0] second_found;
  logic [7:0] second_exact;
  logic [7:0] second_fixable;
  logic [7:0] second_big;
  logic [16:0] second_gap [8];
  logic [2:0] left_after [8];
  logic [2:0] second_left [8];
  logic [7:0] room_after;
  logic [3:0] eth_after [8];
  logic [2:0] ph_after [8];
  logic [7:0] ph_done_after;
  logic [2:0] second_ph [8];
  logic [7:0] area_after [8];
  logic [7:0] second_area [8];

  always_comb begin
    count = s1_count;
    for (int j = 0; j < 8; j++) begin
      hits[j] = s1_exact[j] && (4'(j) < count);
    end
    hunt_found = |hits;
    hunt_end = 3'd0;
    for (int j = 7; j >= 0; j--) begin
      if (hits[j]) begin
        hunt_end = 3'(j);
      end
    end

    // header accepted at end byte j
    for (int j = 0; j < 8; j++) begin
      big[j] = s1_length[j] >= 16'd8;
      fixable[j] = s1_exact[j] | s1_single[j];
      gap_after[j] = 17'(j + 4) + {1'b0, s1_length[j]} - 17'(count);
      second_sum[j] = 4'(j + 4) + {2'b00, s1_length[j][1:0]};
      second_found[j] = s1_length[j] < 16'd4 && second_sum[j] < count;
      second_end[j] = second_sum[j][2:0];
      left_after[j] = (count - 4'(j) - 4'd1 >= 4'd4) ? 3'd0 : 3'd4 - 3'(count - 4'(j) - 4'd1);
      room_after[j] = 4'(j) + 4'd5 < count;
      eth_after[j] = count - 4'(j) - 4'd5;
      ph_after[j] = (count - 4'(j) - 4'd1 > 4'd4) ? 3'd4 : 3'(count - 4'(j) - 4'd1);
      ph_done_after[j] = 4'(j) + 4'd4 < count;
      for (int i = 0; i < 8; i++) begin
        area_after[j][i] = (4'(i) < count) && i > j
                         && (s1_length[j] >= 16'd7 || 3'(i - j) <= s1_length[j][2:0]);
      end
    end

    // second header after an idle or control frame at end byte j
    for (int j = 0; j < 8; j++) begin
      second_exact[j] = s1_exact[second_end[j]];
      second_fixable[j] = fixable[second_end[j]];
      second_big[j] = big[second_end[j]];
      second_gap[j] = gap_after[second_end[j]];
      second_left[j] = 3'd4 - 3'(count - {1'b0, second_end[j]} - 4'd1);
      second_ph[j] = 3'(count - {1'b0, second_end[j]} - 4'd1);
      second_area[j] = area_after[second_end[j]];
    end
  end

  delineation_t entry;
  logic hunting;
  logic found1;
  logic [2:0] end1;
  logic exact1;
  logic fixable1;
  logic [1:0] state1;
  logic accept1;
  logic found2;
  logic [2:0] end2;
  logic exact2;
  logic fixable2;
  logic [1:0] state2;
  logic accept2;
  logic header_error;
  logic [7:0] payload;
  logic current;
  logic [7:0] current_area;
  logic [3:0] region_end;
  logic [3:0] eth_current;
  logic eop_current;
  logic candidate1;
  logic candidate2;
  logic [2:0] eth_low;
  logic [3:0] eth_count;
  logic eth_sop;
  logic eth_eop;
  logic [2:0] ph_low;
  logic [2:0] ph_count;
  logic [1:0] ph_first;
  logic ph_done;
  logic gap_high;
  logic [16:0] gap_remaining;

  always_comb begin
    entry = s1_flush ? '0 : s1_context;
    hunting = entry.state == HUNT;
    gap_high = entry.gap[16:3] != 14'd0;

    // first header of the step
    if (hunting) begin
      found1 = hunt_found;
      end1 = hunt_end;
    end else begin
      found1 = !gap_high && {1'b0, entry.gap[2:0]} < count;
      end1 = entry.gap[2:0];
    end
    exact1 = s1_exact[end1];
    fixable1 = fixable[end1];
    if (!found1) begin
      state1 = entry.state;
    end else if (hunting) begin
      state1 = PRESYNC;
    end else if (entry.state == PRESYNC) begin
      state1 = exact1 ? SYNC : HUNT;
    end else begin
      state1 = fixable1 ? SYNC : HUNT;
    end
    accept1 = found1 && state1 != HUNT;

    // second header, only after an idle or control frame
    found2 = accept1 && second_found[end1];
    end2 = second_end[end1];
    exact2 = second_exact[end1];
    fixable2 = second_fixable[end1];
    if (state1 == PRESYNC) begin
      state2 = exact2 ? SYNC : HUNT;
    end else begin
      state2 = fixable2 ? SYNC : HUNT;
    end
    accept2 = found2 && state2 != HUNT;

    header_error = (found1 && entry.state == SYNC && !fixable1)
                 || (found2 && state1 == SYNC && !fixable2);

    // payload area bytes, the descrambler input
    for (int i = 0; i < 8; i++) begin
      current_area[i] = (4'(i) < count) && !hunting
                      && (entry.gap[16:4] != 13'd0 || 4'(i) + 4'd3 < entry.gap[3:0]);
    end
    payload = current_area | (accept1 ? area_after[end1] : 8'h00) | (accept2 ? second_area[end1] : 8'h00);

    // frame in progress at the start of the step
    current = entry.candidate && !hunting;
    if (!gap_high && entry.gap[2:0] < 3'd3) begin
      region_end = 4'd0;
    end else if (entry.gap[16:4] == 13'd0 && entry.gap[3:0] - 4'd3 < count) begin
      region_end = entry.gap[3:0] - 4'd3;
    end else begin
      region_end = count;
    end
    eth_current = (region_end > {1'b0, entry.header_left}) ? region_end - {1'b0, entry.header_left}
                                                            : 4'd0;
    eop_current = current && entry.gap < 17'(count) + 17'd4;

    candidate1 = accept1 && state1 == SYNC && big[end1];
    candidate2 = accept2 && state2 == SYNC && second_big[end1];

    // ethernet bytes of one frame at most
    eth_low = 3'd0;
    eth_count = 4'd0;
    eth_sop = 1'b0;
    eth_eop = 1'b0;
    if (current && eth_current != 4'd0) begin
      eth_low = entry.header_left;
      eth_count = eth_current;
      eth_sop = entry.fresh;
      eth_eop = eop_current;
    end else if (candidate1 && room_after[end1]) begin
      eth_low = end1 + 3'd5;
      eth_count = eth_after[end1];
      eth_sop = 1'b1;
    end

    // payload header bytes of one frame at most
    ph_low = 3'd0;
    ph_count = 3'd0;
    ph_first = 2'd0;
    ph_done = 1'b0;
    if (current && entry.header_left != 3'd0) begin
      ph_count = (4'(entry.header_left) < count) ? entry.header_left : count[2:0];
      ph_first = 2'(3'd4 - entry.header_left);
      ph_done = 4'(entry.header_left) <= count;
    end else if (candidate1) begin
      ph_low = end1 + 3'd1;
      ph_count = ph_after[end1];
      ph_done = ph_done_after[end1];
    end else if (candidate2) begin
      ph_low = end2 + 3'd1;
      ph_count = second_ph[end1];
    end

    // context after the step
    gap_remaining = entry.gap - 17'(count);
    delineation_next = entry;
    delineation_next.state = found2 ? state2 : state1;
    if (accept2) begin
      delineation_next.gap = second_gap[end1];
      delineation_next.candidate = candidate2;
      delineation_next.fresh = 1'b1;
      delineation_next.header_left = second_left[end1];
    end else if (accept1 && !found2) begin
      delineation_next.gap = gap_after[end1];
      delineation_next.candidate = candidate1;
      delineation_next.fresh = !(candidate1 && room_after[end1]);
      delineation_next.header_left = left_after[end1];
    end else if (!hunting && !found1) begin
      delineation_next.gap = gap_remaining;
      delineation_next.candidate = current && !eop_current;
      delineation_next.fresh = entry.fresh && !(current && eth_current != 4'd0);
      delineation_next.header_left = (current && entry.header_left != 3'd0)
                                   ? entry.header_left - ph_count : entry.header_left;
    end else begin
      delineation_next.candidate = 1'b0;
    end
    if (delineation_next.state == HUNT) begin
      delineation_next.candidate = 1'b0;
    end
  end

  // stage 2 registers
  logic s2_valid;
  logic s2_flush;
  logic [3:0] s2_group;
  logic [1:0] s2_port;
  logic [63:0] s2_data;
  logic [7:0] s2_payload;
  logic [2:0] s2_eth_low;
  logic [3:0] s2_eth_count;
  logic s2_eth_sop;
  logic s2_eth_eop;
  logic [2:0] s2_ph_low;
  logic [2:0] s2_ph_count;
  logic [1:0] s2_ph_first;
  logic s2_ph_done;
  logic s2_header_error;
  logic [42:0] s2_history;
  logic s2_active;

  assign s2_active = s2_valid | s2_flush;

  logic [42:0] history_next;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
      s2_flush <= 1'b0;
      s2_group <= 4'h0;
      s2_port <= 2'd0;
      s2_data <= '0;
      s2_payload <= '0;
      s2_eth_low <= '0;
      s2_eth_count <= '0;
      s2_eth_sop <= 1'b0;
      s2_eth_eop <= 1'b0;
      s2_ph_low <= '0;
      s2_ph_count <= '0;
      s2_ph_first <= '0;
      s2_ph_done <= 1'b0;
      s2_header_error <= 1'b0;
      s2_history <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_flush <= s1_flush;
      s2_group <= s1_group;
      s2_port <= s1_port;
      s2_data <= s1_data;
      s2_payload <= payload;
      s2_eth_low <= eth_low;
      s2_eth_count <= eth_count;
      s2_eth_sop <= eth_sop;
      s2_eth_eop <= eth_eop;
      s2_ph_low <= ph_low;
      s2_ph_count <= ph_count;
      s2_ph_first <= ph_first;
      s2_ph_done <= ph_done;
      s2_header_error <= header_error;
      // descrambler history read a cycle early, with a bypass when the group follows itself
      if (s2_active && s2_group == s1_group) begin
        s2_history <= history_next;
      end else begin
        s2_history <= history_table[s1_group[INDEX_BITS-1:0]];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        history_table[g] <= '0;
      end
    end else if (s2_active) begin
      history_table[s2_group[INDEX_BITS-1:0]] <= history_next;
    end
  end

  // descrambling
  logic [2:0] prefix [9];
  logic [7:0] slot [8];
  logic [106:0] stream;
  logic [63:0] clear;
  logic [7:0] plain [8];
  logic [2:0] eth_base;
  logic [2:0] ph_base;
  logic [63:0] eth_bytes;
  logic [3:0] ph_index [4];
  logic [3:0] ph_in;
  logic [7:0] ph_byte [4];

  always_comb begin
    // compaction of the payload area bytes
    prefix[0] = 3'd0;
    for (int j = 0; j < 8; j++) begin
      prefix[j + 1] = prefix[j] + 3'(s2_payload[j]);
    end
    for (int i = 0; i < 8; i++) begin
      slot[i] = 8'h00;
      for (int j = 0; j < 8; j++) begin
        if (s2_payload[j] && prefix[j] == 3'(i)) begin
          slot[i] = slot[i] | s2_data[8 * j +: 8];
        end
      end
    end

    // x^43+1, first bit of each byte in its msb
    stream = {s2_history, slot[0], slot[1], slot[2], slot[3], slot[4], slot[5], slot[6], slot[7]};
    clear = stream[63:0] ^ stream[106:43];
    for (int i = 0; i < 8; i++) begin
      plain[i] = clear[63 - 8 * i -: 8];
    end
    if (s2_payload == 8'hff) begin
      history_next = stream[42:0];
    end else begin
      history_next = stream[(7'd64 - 7'(8 * int'(prefix[8]))) +: 43];
    end

    // payload header bytes
    ph_base = prefix[{1'b0, s2_ph_low}];
    for (int q = 0; q < 4; q++) begin
      ph_index[q] = 4'(ph_base) + 4'(q) - 4'(s2_ph_first);
      ph_in[q] = 3'(q) >= 3'(s2_ph_first) && 3'(q) < 3'(s2_ph_first) + s2_ph_count;
      ph_byte[q] = plain[ph_index[q][2:0]];
    end

    // ethernet bytes left-aligned
    eth_base = prefix[{1'b0, s2_eth_low}];
    for (int i = 0; i < 8; i++) begin
      eth_bytes[8 * i +: 8] = (4'(i) < s2_eth_count) ? plain[3'(eth_base + 3'(i))] : 8'h00;
    end
  end

  // realignment stage registers
  logic r_active;
  logic r_flush;
  logic [3:0] r_group;
  logic [1:0] r_port;
  logic [63:0] r_eth_bytes;
  logic [3:0] r_taken;
  logic r_sop;
  logic r_eop;
  logic r_header_error;
  logic [7:0] r_ph_byte [4];
  logic [3:0] r_ph_in;
  logic r_ph_continue;
  logic r_ph_any;
  logic r_ph_done;
  check_t r_check;
  realign_t r_realign;

  check_t check_next;
  realign_t realign_next;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      r_active <= 1'b0;
      r_flush <= 1'b0;
      r_group <= 4'h0;
      r_port <= 2'd0;
      r_eth_bytes <= '0;
      r_taken <= '0;
      r_sop <= 1'b0;
      r_eop <= 1'b0;
      r_header_error <= 1'b0;
      for (int q = 0; q < 4; q++) begin
        r_ph_byte[q] <= 8'h00;
      end
      r_ph_in <= '0;
      r_ph_continue <= 1'b0;
      r_ph_any <= 1'b0;
      r_ph_done <= 1'b0;
      r_check <= '0;
      r_realign <= '0;
    end else begin
      r_active <= s2_active;
      r_flush <= s2_flush;
      r_group <= s2_group;
      r_port <= s2_port;
      r_eth_bytes <= eth_bytes;
      r_taken <= s2_eth_count;
      r_sop <= s2_eth_sop;
      r_eop <= s2_eth_eop;
      r_header_error <= s2_header_error;
      for (int q = 0; q < 4; q++) begin
        r_ph_byte[q] <= ph_byte[q];
      end
      r_ph_in <= ph_in;
      r_ph_continue <= s2_ph_first != 2'd0;
      r_ph_any <= s2_ph_count != 3'd0;
      r_ph_done <= s2_ph_done;
      // frame checks and carry read a cycle early, with a bypass when the group follows itself
      if (r_active && r_group == s2_group) begin
        r_check <= check_next;
        r_realign <= realign_next;
      end else begin
        r_check <= check_table[s2_group[INDEX_BITS-1:0]];
        r_realign <= realign_table[s2_group[INDEX_BITS-1:0]];
      end
    end
  end

  // payload header check
  // bytes of a discarded frame still pass through the carry, and only its words are dropped
  check_t work;
  logic type_ok_next;
  logic [15:0] syndrome_next;
  logic thec_error;
  logic deliver_new;
  logic deliver;

  always_comb begin
    work = r_check;
    if (r_flush) begin
      work.deliver = 1'b0;
      work.type_ok = 1'b0;
      work.syndrome = '0;
    end
    type_ok_next = (!r_ph_continue || work.type_ok)
                 && (!r_ph_in[0] || r_ph_byte[0] == 8'h00)
                 && (!r_ph_in[1] || r_ph_byte[1] == 8'h01);
    syndrome_next = (r_ph_continue ? work.syndrome : 16'h0000)
                  ^ (r_ph_in[0] ? crc16({r_ph_byte[0], 8'h00}) : 16'h0000)
                  ^ (r_ph_in[1] ? crc16({8'h00, r_ph_byte[1]}) : 16'h0000)
                  ^ (r_ph_in[2] ? {r_ph_byte[2], 8'h00} : 16'h0000)
                  ^ (r_ph_in[3] ? {8'h00, r_ph_byte[3]} : 16'h0000);
    thec_error = r_ph_done && syndrome_next != 16'h0000;
    deliver_new = !thec_error && type_ok_next;
    deliver = (r_ph_done && r_taken != 4'd0) ? deliver_new : work.deliver;

    check_next.deliver = r_ph_done ? deliver_new : (work.deliver && !(r_eop && deliver));
    check_next.type_ok = r_ph_any ? type_ok_next : work.type_ok;
    check_next.syndrome = r_ph_any ? syndrome_next : work.syndrome;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        check_table[g] <= '0;
      end
    end else if (r_active) begin
      check_table[r_group[INDEX_BITS-1:0]] <= check_next;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      header_error_event <= '0;
    end else begin
      header_error_event <= (r_active && (r_header_error || thec_error)) ? group_bit(r_group) : '0;
    end
  end

  // realignment, carry first and then the new bytes
  realign_t realign_work;
  logic end_word;
  logic at_start;
  logic [4:0] total;
  logic [127:0] joined;
  logic w0_valid;
  logic w0_eop;
  logic w1_valid;
  logic [63:0] w0_data;
  logic w0_sop;
  logic [2:0] w0_bytes;

  always_comb begin
    end_word = r_flush && r_check.deliver;
    realign_work = r_flush ? '0 : r_realign;
    at_start = r_sop || realign_work.at_start;
    total = 5'(realign_work.carry_count) + 5'(r_taken);
    joined = {72'h0, realign_work.carry} | ({64'h0, r_eth_bytes} << (8 * realign_work.carry_count));
    w0_valid = deliver && (total >= 5'd8 || (r_eop && total != 5'd0));
    w0_eop = r_eop && total <= 5'd8;
    w1_valid = deliver && r_eop && total > 5'd8;
    w0_data = joined[63:0];
    w0_sop = at_start;
    w0_bytes = w0_eop ? total[2:0] : 3'd0;

    realign_next.carry = r_eop ? '0 : (total >= 5'd8 ? joined[119:64] : joined[55:0]);
    realign_next.carry_count = r_eop ? 3'd0 : total[2:0];
    // a frame accepted before its first byte keeps its start open, so that a flush still ends it
    // with a start word
    realign_next.at_start = (at_start && !(total >= 5'd8) && !r_eop)
                          || (r_ph_done && r_taken == 4'd0 && deliver_new);

    // a flushed group closes its open frame
    if (end_word) begin
      w0_valid = 1'b1;
      w0_eop = 1'b1;
      w0_data = {8'h00, r_realign.carry};
      w0_sop = r_realign.at_start;
      w0_bytes = r_realign.carry_count;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        realign_table[g] <= '0;
      end
    end else if (r_active) begin
      realign_table[r_group[INDEX_BITS-1:0]] <= realign_next;
    end
  end

  // stage 3 registers
  logic s3_active;
  logic [3:0] s3_group;
  logic [1:0] s3_port;
  logic [1:0] s3_valid;
  logic [63:0] s3_data0;
  logic [63:0] s3_data1;
  logic s3_sop0;
  logic s3_eop0;
  logic [2:0] s3_bytes0;
  logic [2:0] s3_bytes1;
  logic s3_end_word;
  logic [63:0] s3_eth_bytes;
  logic [3:0] s3_taken;
  logic s3_start;
  logic s3_check;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      s3_active <= 1'b0;
      s3_group <= 4'h0;
      s3_port <= 2'd0;
      s3_valid <= 2'b00;
      s3_data0 <= '0;
      s3_data1 <= '0;
      s3_sop0 <= 1'b0;
      s3_eop0 <= 1'b0;
      s3_bytes0 <= '0;
      s3_bytes1 <= '0;
      s3_end_word <= 1'b0;
      s3_eth_bytes <= '0;
      s3_taken <= '0;
      s3_start <= 1'b0;
      s3_check <= 1'b0;
    end else begin
      s3_active <= r_active;
      s3_group <= r_group;
      s3_port <= r_port;
      s3_valid <= {w1_valid, w0_valid};
      s3_data0 <= w0_data;
      s3_data1 <= joined[127:64];
      s3_sop0 <= w0_sop;
      s3_eop0 <= w0_eop && w0_valid;
      s3_bytes0 <= w0_bytes;
      s3_bytes1 <= total[2:0];
      s3_end_word <= end_word;
      s3_eth_bytes <= r_eth_bytes;
      s3_taken <= r_taken;
      s3_start <= r_sop;
      s3_check <= r_eop && deliver;
    end
  end

  // stage 4 registers
  logic s4_active;
  logic [3:0] s4_group;
  logic [1:0] s4_port;
  logic [1:0] s4_valid;
  logic [63:0] s4_data0;
  logic [63:0] s4_data1;
  logic s4_sop0;
  logic s4_eop0;
  logic [2:0] s4_bytes0;
  logic [2:0] s4_bytes1;
  logic s4_end_word;
  logic [31:0] s4_crc_data;
  logic [31:0] s4_fcs_target;
  logic [3:0] s4_taken;
  logic s4_check;
  logic [31:0] s4_crc_start;
  logic [31:0] crc_next;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      s4_active <= 1'b0;
      s4_group <= 4'h0;
      s4_port <= 2'd0;
      s4_valid <= 2'b00;
      s4_data0 <= '0;
      s4_data1 <= '0;
      s4_sop0 <= 1'b0;
      s4_eop0 <= 1'b0;
      s4_bytes0 <= '0;
      s4_bytes1 <= '0;
      s4_end_word <= 1'b0;
      s4_crc_data <= '0;
      s4_fcs_target <= '0;
      s4_taken <= '0;
      s4_check <= 1'b0;
      s4_crc_start <= '0;
    end else begin
      s4_active <= s3_active;
      s4_group <= s3_group;
      s4_port <= s3_port;
      s4_valid <= s3_valid;
      s4_data0 <= s3_data0;
      s4_data1 <= s3_data1;
      s4_sop0 <= s3_sop0;
      s4_eop0 <= s3_eop0;
      s4_bytes0 <= s3_bytes0;
      s4_bytes1 <= s3_bytes1;
      s4_end_word <= s3_end_word;
      s4_crc_data <= crc32(s3_eth_bytes << (8 * (4'd8 - s3_taken)));
      s4_fcs_target <= crc32(s3_eth_bytes << (8 * (4'd8 - s3_taken))) ^ FCS_RESIDUE;
      s4_taken <= s3_taken;
      s4_check <= s3_check;
      // the group's crc is read a cycle early, with a bypass when the group follows itself
      if (s3_start) begin
        s4_crc_start <= 32'hffffffff;
      end else if (s4_active && s4_group == s3_group) begin
        s4_crc_start <= crc_next;
      end else begin
        s4_crc_start <= crc_table[s3_group[INDEX_BITS-1:0]];
      end
    end
  end

  // fcs
  logic [31:0] crc_start;
  logic [63:0] crc_placed;
  logic [31:0] crc_rest;
  logic fcs_bad;
  logic [31:0] fcs_miss_last;
  logic frame_end;
  logic [31:0] crc_state_part;

  assign crc_start = s4_crc_start;
  // the state is folded into the first bytes of the right-aligned data
  // with no bytes taken both shifts give the state unchanged, since crc32 is linear and zero in zero
  assign crc_placed = 64'({32'h0000_0000, crc_start} << (8 * (4'd8 - s4_taken)));
  assign crc_rest = (s4_taken >= 4'd4) ? 32'h0000_0000 : crc_start >> (8 * s4_taken);
  assign crc_state_part = crc32(crc_placed) ^ crc_rest;
  assign crc_next = crc_state_part ^ s4_crc_data;
  // the data part and the residue are folded together a stage early
  assign fcs_bad = crc_state_part != s4_fcs_target;

  // no reset, because a frame's first step loads the all-ones state without reading the table
  always_ff @(posedge clock) begin
    if (s4_active) begin
      crc_table[s4_group[INDEX_BITS-1:0]] <= crc_next;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      gf_valid <= 2'b00;
      gf_group <= 4'h0;
      gf_port <= 2'd0;
      gf_data0 <= '0;
      gf_data1 <= '0;
      gf_sop <= 2'b00;
      gf_eop <= 2'b00;
      gf_bytes0 <= '0;
      gf_bytes1 <= '0;
      gf_err <= 2'b00;
      frame_event <= '0;
      frame_end <= 1'b0;
      fcs_miss_last <= '0;
      fcs_error_event <= '0;
    end else begin
      gf_valid <= s4_valid;
      gf_group <= s4_group;
      gf_port <= s4_port;
      gf_data0 <= s4_data0;
      gf_data1 <= s4_data1;
      gf_sop <= {1'b0, s4_sop0};
      gf_eop <= {s4_valid[1], s4_eop0};
      gf_bytes0 <= s4_bytes0;
      gf_bytes1 <= s4_valid[1] ? s4_bytes1 : 3'd0;
      gf_err <= {s4_valid[1] && fcs_bad, s4_end_word || (s4_eop0 && fcs_bad)};
      frame_event <= (s4_check && !fcs_bad) ? group_bit(s4_group) : '0;
      frame_end <= s4_check;
      // the fcs alarm follows the frame's last word by one cycle, off the crc path, and registers the
      // differing bits so that the compare ends in the alarm's own cycle
      fcs_miss_last <= crc_state_part ^ s4_fcs_target;
      fcs_error_event <= (frame_end && (|fcs_miss_last)) ? group_bit(gf_group) : '0;
    end
  end

  // status
  logic [GROUPS-1:0] open_frames;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      gfp_in_sync[g] = delineation_table[g].state == SYNC;
      open_frames[g] = check_table[g].deliver;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      gfp_drained <= 1'b1;
    end else begin
      gfp_drained <= !(rd_valid || (|flush_pending) || s1_active || s2_active || r_active || s3_active
                       || s4_active || (|gf_valid) || (|open_frames));
    end
  end

endmodule
