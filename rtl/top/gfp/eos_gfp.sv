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

  // outcome of the headers of a step from a given header or byte on
  typedef struct packed {
    logic [1:0] state;
    logic candidate;
    logic fresh;
    logic [16:0] gap;
    logic [2:0] header_left;
    logic [2:0] ph_low;
    logic [2:0] ph_count;
    logic ph_done;
    logic [7:0] area;
  } search_t;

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
  // payload area history with three bytes more, so that a header found in HUNT can take back its
  // bytes of the previous step, and the number of the stream's last bytes that are in it (0 to 3)
  logic [66:0] history_table [GROUPS];
  logic [1:0] recent_table [GROUPS];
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
  logic [7:0] s1_hits;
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
      s1_hits <= '0;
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
      for (int j = 0; j < 8; j++) begin
        s1_hits[j] <= rd_valid && candidate_exact[j] && 4'(j) < rd_count;
      end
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
  logic [7:0] in_step;
  logic [7:0] big;
  logic [7:0] fixable;
  logic [5:0] gap_low [8];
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
  logic [7:0] later_hits [9];
  logic [2:0] later_first [9];
  logic [7:0] retry_hits [8];
  logic [2:0] retry_first [8];
  search_t chain [8];
  search_t hunt [9];
  search_t hunt_after [8];
  search_t hunt_second [4];
  search_t accepted [8];
  logic [7:0] second_error;

  always_comb begin
    count = s1_count;
    for (int j = 0; j < 8; j++) begin
      hits[j] = s1_hits[j];
      in_step[j] = 4'(j) < count;
    end

    // header accepted at end byte j
    for (int j = 0; j < 8; j++) begin
      big[j] = s1_length[j] >= 16'd8;
      fixable[j] = s1_exact[j] | s1_single[j];
      // the count only reaches the low four bits, and the upper bits are chosen by their carry
      gap_low[j] = 6'(s1_length[j][3:0]) + 6'(j + 4) - 6'(count);
      if (gap_low[j][5]) begin
        gap_after[j] = {{1'b0, s1_length[j][15:4]} - 13'd1, gap_low[j][3:0]};
      end else if (gap_low[j][4]) begin
        gap_after[j] = {{1'b0, s1_length[j][15:4]} + 13'd1, gap_low[j][3:0]};
      end else begin
        gap_after[j] = {1'b0, s1_length[j][15:4], gap_low[j][3:0]};
      end
      second_sum[j] = 4'(j + 4) + {2'b00, s1_length[j][1:0]};
      second_found[j] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (s1_length[j] == 16'(k) && j + 4 + k < 8) begin
          second_found[j] = in_step[j + 4 + k];
        end
      end
      second_end[j] = second_sum[j][2:0];
      left_after[j] = (count - 4'(j) - 4'd1 >= 4'd4) ? 3'd0 : 3'd4 - 3'(count - 4'(j) - 4'd1);
      room_after[j] = (j + 5 < 8) ? in_step[(j + 5) % 8] : 1'b0;
      eth_after[j] = count - 4'(j) - 4'd5;
      ph_after[j] = (count - 4'(j) - 4'd1 > 4'd4) ? 3'd4 : 3'(count - 4'(j) - 4'd1);
      ph_done_after[j] = (j + 4 < 8) ? in_step[(j + 4) % 8] : 1'b0;
      for (int i = 0; i < 8; i++) begin
        area_after[j][i] = in_step[i] && i > j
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

    // a hunt whose first correct header ends at byte j: the header after it when it is an idle or
    // control frame, and the search going on after that header when it is wrong
    for (int j = 0; j < 8; j++) begin
      retry_hits[j] = hits & 8'(9'h1fe << second_end[j]);
      retry_first[j] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (retry_hits[j][i]) begin
          retry_first[j] = 3'(i);
        end
      end
      chain[j].state = PRESYNC;
      chain[j].candidate = 1'b0;
      chain[j].fresh = 1'b1;
      chain[j].gap = gap_after[j];
      chain[j].header_left = left_after[j];
      chain[j].ph_low = 3'(j) + 3'd1;
      chain[j].ph_count = ph_after[j];
      chain[j].ph_done = 1'b0;
      chain[j].area = area_after[j];
      if (j < 4 && second_found[j] && second_exact[j]) begin
        chain[j].state = SYNC;
        chain[j].candidate = second_big[j];
        chain[j].gap = second_gap[j];
        chain[j].header_left = second_left[j];
        chain[j].ph_low = second_end[j] + 3'd1;
        chain[j].ph_count = second_ph[j];
        chain[j].area = area_after[j] | second_area[j];
      end else if (j < 4 && second_found[j]) begin
        chain[j].state = (retry_hits[j] != 8'h00) ? PRESYNC : HUNT;
        chain[j].gap = gap_after[retry_first[j]];
        chain[j].header_left = left_after[retry_first[j]];
        for (int i = 0; i < 8; i++) begin
          chain[j].area[i] = area_after[j][i]
                           || (3'(i) > second_end[j] && in_step[i]
                               && (retry_hits[j] == 8'h00 || 4'(i) + 4'd3 < {1'b0, retry_first[j]}));
        end
        if (retry_hits[j] != 8'h00) begin
          chain[j].area = chain[j].area | area_after[retry_first[j]];
        end
      end
    end

    // a hunt from byte s on, s = 8 being an empty one; the bytes before the header found go into
    // the descrambler history
    for (int s = 0; s < 9; s++) begin
      later_hits[s] = hits & 8'(9'h1ff << s);
      later_first[s] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (later_hits[s][i]) begin
          later_first[s] = 3'(i);
        end
      end
      hunt[s] = chain[later_first[s]];
      if (later_hits[s] == 8'h00) begin
        hunt[s].state = HUNT;
        hunt[s].candidate = 1'b0;
      end
      for (int i = 0; i < 8; i++) begin
        hunt[s].area[i] = i >= s && in_step[i]
                        && (later_hits[s] == 8'h00 || 4'(i) + 4'd3 < {1'b0, later_first[s]});
      end
      if (later_hits[s] != 8'h00) begin
        hunt[s].area = hunt[s].area | chain[later_first[s]].area;
      end
    end

    // the hunt after a wrong header at byte j, or after a wrong header that follows the idle or
    // control frame ending at byte j, which can only be one of bytes 0 to 3
    for (int j = 0; j < 8; j++) begin
      hunt_after[j] = hunt[j + 1];
    end
    for (int j = 0; j < 4; j++) begin
      hunt_second[j] = hunt[8];
      for (int k = 5; k < 8; k++) begin
        if (second_end[j] == 3'(j + k - 1) && j + k < 9) begin
          hunt_second[j] = hunt[j + k];
        end
      end
    end

    // the context's header at byte j accepted, in SYNC from then on, with the header after it
    // when it is an idle or control frame
    for (int j = 0; j < 8; j++) begin
      second_error[j] = second_found[j] && !second_fixable[j];
      accepted[j].state = SYNC;
      accepted[j].candidate = big[j];
      accepted[j].fresh = !(big[j] && room_after[j]);
      accepted[j].gap = gap_after[j];
      accepted[j].header_left = left_after[j];
      accepted[j].ph_low = 3'(j) + 3'd1;
      accepted[j].ph_count = ph_after[j];
      accepted[j].ph_done = ph_done_after[j];
      accepted[j].area = area_after[j];
      if (j < 4 && second_found[j]) begin
        if (second_fixable[j]) begin
          accepted[j].candidate = second_big[j];
          accepted[j].fresh = 1'b1;
          accepted[j].gap = second_gap[j];
          accepted[j].header_left = second_left[j];
          accepted[j].ph_low = second_end[j] + 3'd1;
          accepted[j].ph_count = second_ph[j];
          accepted[j].ph_done = 1'b0;
          accepted[j].area = second_area[j];
        end else begin
          accepted[j] = hunt_second[j % 4];
        end
        accepted[j].area = accepted[j].area | area_after[j];
      end
    end
  end

  delineation_t entry;
  logic hunting;
  logic found1;
  logic [2:0] end1;
  logic accept1;
  logic headed;
  search_t outcome;
  logic [1:0] drop;
  logic header_error;
  logic [7:0] payload;
  logic current;
  logic [7:0] current_area;
  logic [3:0] region_end;
  logic [3:0] eth_current;
  logic eop_current;
  logic candidate1;
  logic [2:0] eth_low;
  logic [3:0] eth_count;
  logic eth_sop;
  logic eth_eop;
  logic [2:0] ph_low;
  logic [2:0] ph_count;
  logic [2:0] ph_current;
  logic [1:0] ph_first;
  logic ph_done;
  logic gap_high;
  logic [4:0] gap_borrow;
  logic [16:0] gap_remaining;

  always_comb begin
    entry = s1_flush ? '0 : s1_context;
    hunting = entry.state == HUNT;
    gap_high = entry.gap[16:3] != 14'd0;

    // header the context expects in the step, exact in PRESYNC and corrected in SYNC
    found1 = !hunting && !gap_high && {1'b0, entry.gap[2:0]} < count;
    end1 = entry.gap[2:0];
    accept1 = found1 && (entry.state == PRESYNC ? s1_exact[end1] : fixable[end1]);
    header_error = found1 && ((entry.state == SYNC && !fixable[end1]) || (accept1 && second_error[end1]));

    // a wrong header does not end the step's search, which goes on at the later byte offsets
    headed = hunting || found1;
    if (hunting) begin
      outcome = hunt[0];
    end else if (accept1) begin
      outcome = accepted[end1];
    end else begin
      outcome = hunt_after[end1];
    end

    // bytes of a header that began in an earlier step of the hunt leave the history again
    drop = (hunting && later_hits[0] != 8'h00 && later_first[0] < 3'd3) ? 2'(3'd3 - later_first[0]) : 2'd0;

    // payload area bytes, the descrambler input
    for (int i = 0; i < 8; i++) begin
      current_area[i] = (4'(i) < count) && !hunting
                      && (entry.gap[16:4] != 13'd0 || 4'(i) + 4'd3 < entry.gap[3:0]);
    end
    payload = current_area | (headed ? outcome.area : 8'h00);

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

    candidate1 = accept1 && big[end1];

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
    ph_current = (4'(entry.header_left) < count) ? entry.header_left : count[2:0];
    if (current && entry.header_left != 3'd0) begin
      ph_count = ph_current;
      ph_first = 2'(3'd4 - entry.header_left);
      ph_done = 4'(entry.header_left) <= count;
    end else if (headed && outcome.candidate) begin
      ph_low = outcome.ph_low;
      ph_count = outcome.ph_count;
      ph_done = outcome.ph_done;
    end

    // context after the step
    gap_borrow = {1'b0, entry.gap[3:0]} - {1'b0, count};
    gap_remaining = {gap_borrow[4] ? entry.gap[16:4] - 13'd1 : entry.gap[16:4], gap_borrow[3:0]};
    delineation_next = entry;
    if (headed) begin
      delineation_next.state = outcome.state;
      delineation_next.gap = outcome.gap;
      delineation_next.candidate = outcome.candidate;
      delineation_next.fresh = outcome.fresh;
      delineation_next.header_left = outcome.header_left;
    end else begin
      delineation_next.gap = gap_remaining;
      delineation_next.candidate = current && !eop_current;
      delineation_next.fresh = entry.fresh && !(current && eth_current != 4'd0);
      delineation_next.header_left = (current && entry.header_left != 3'd0)
                                   ? entry.header_left - ph_current : entry.header_left;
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
  logic [3:0] s2_count;
  logic [1:0] s2_drop;
  logic [66:0] s2_history;
  logic [1:0] s2_recent;
  logic s2_active;

  assign s2_active = s2_valid | s2_flush;

  logic [66:0] history_next;
  logic [1:0] recent_next;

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
      s2_count <= '0;
      s2_drop <= '0;
      s2_history <= '0;
      s2_recent <= '0;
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
      s2_count <= count;
      s2_drop <= drop;
      // descrambler history read a cycle early, with a bypass when the group follows itself
      if (s2_active && s2_group == s1_group) begin
        s2_history <= history_next;
        s2_recent <= recent_next;
      end else begin
        s2_history <= history_table[s1_group[INDEX_BITS-1:0]];
        s2_recent <= recent_table[s1_group[INDEX_BITS-1:0]];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        history_table[g] <= '0;
        recent_table[g] <= '0;
      end
    end else if (s2_active) begin
      history_table[s2_group[INDEX_BITS-1:0]] <= history_next;
      recent_table[s2_group[INDEX_BITS-1:0]] <= recent_next;
    end
  end

  // descrambling
  logic [2:0] prefix [9];
  logic [7:0] slot [8];
  logic [1:0] recent;
  logic [1:0] taken_back;
  logic [66:0] kept;
  logic [130:0] stream;
  logic [2:0] last_in;
  logic [3:0] trailing;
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
    recent = s2_flush ? 2'd0 : s2_recent;
    taken_back = (s2_drop < recent) ? s2_drop : recent;
    kept = s2_history >> (8 * taken_back);
    stream = {kept, slot[0], slot[1], slot[2], slot[3], slot[4], slot[5], slot[6], slot[7]};
    clear = stream[63:0] ^ stream[106:43];
    for (int i = 0; i < 8; i++) begin
      plain[i] = clear[63 - 8 * i -: 8];
    end
    if (s2_payload == 8'hff) begin
      history_next = stream[66:0];
    end else begin
      history_next = stream[(8'd64 - 8'(8 * int'(prefix[8]))) +: 67];
    end

    // the stream's last bytes that went into the history
    for (int k = 0; k < 3; k++) begin
      last_in[k] = s2_count > 4'(k) && s2_payload[3'(s2_count - 4'(k + 1))];
    end
    if (s2_payload == 8'(9'h0ff >> (4'd8 - s2_count))) begin
      trailing = 4'(recent) + s2_count;
    end else if (last_in == 3'b111) begin
      trailing = 4'd3;
    end else if (last_in[1:0] == 2'b11) begin
      trailing = 4'd2;
    end else begin
      trailing = {3'b000, last_in[0]};
    end
    recent_next = (trailing > 4'd3) ? 2'd3 : trailing[1:0];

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
