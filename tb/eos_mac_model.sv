`timescale 1ns/1ps

module eos_mac_model (
  input  logic core_clk,
  input  logic [63:0] client_data,
  input  logic client_valid,
  input  logic [1:0] client_port,
  input  logic [3:0] client_group,
  input  logic client_sop,
  input  logic client_eop,
  input  logic [2:0] client_bytes,
  input  logic client_err,
  output logic [3:0] client_ready
);

  import eos_tb_pkg::*;

  byte unsigned frame [GROUP_IDS][2048];
  int count [GROUP_IDS];
  bit open [GROUP_IDS];
  int port_group [4];
  logic [31:0] random_state = 32'h2545F491;

  initial begin
    client_ready = 4'h0;
    for (int g = 0; g < GROUP_IDS; g++) begin
      count[g] = 0;
      open[g] = 0;
    end
    for (int p = 0; p < 4; p++) port_group[p] = -1;
  end

  // a lost frame is allowed only right after an uncorrectable header
  function automatic bit may_lose(int group, int seq);
    int slot;
    slot = seq % RECORDS;
    if (seq > 0 && record_seq[group][slot] == seq && record_kind[group][slot] == KIND_CHEC_TWO) return 1;
    for (int s = seq - 3; s <= seq; s++) begin
      slot = s % RECORDS;
      if (s > 0 && record_seq[group][slot] == s && record_kind[group][slot] == KIND_HEADER_TWO) return 1;
    end
    return 0;
  endfunction

  // stream index just past the row of N that holds the given index
  function automatic longint row_end(int group, longint index);
    int e;
    e = epoch_count[group] - 1;
    while (e > 0 && index < epoch_base[group][e]) e--;
    if (e < 0 || epoch_members[group][e] == 0) return index + 1;
    return epoch_base[group][e] + ((index - epoch_base[group][e]) / epoch_members[group][e] + 1) * epoch_members[group][e];
  endfunction

  // The last byte is released only when every member has sent its N, so the whole row counts.
  function automatic int completion_cycle(int group, int slot);
    longint first;
    longint last;
    int latest;
    int stamp;
    first = record_start[group][slot];
    last = row_end(group, first + 8 + record_length[group][slot] - 1);
    latest = -1;
    if (produced[group] - first > RING || last > produced[group]) return -1;
    for (longint i = first; i < last; i++) begin
      stamp = ring_time[group][i & (RING - 1)];
      if (stamp < 0) return -1;
      if (stamp > latest) latest = stamp;
    end
    return latest;
  endfunction

  function automatic longint frame_began(int group, int slot);
    if (produced[group] - record_start[group][slot] > RING) return -1;
    return longint'(ring_time[group][record_start[group][slot] & (RING - 1)]);
  endfunction

  function automatic void finish_frame(int group, bit error);
    byte unsigned expected [MAX_FRAME];
    int length;
    int seq;
    int slot;
    int kind;
    bit match;
    int done;
    longint began;
    real x;
    real y;
    length = count[group];
    seq = -1;
    if (length >= 19 && frame[group][14] == 8'(group))
      seq = {frame[group][15], frame[group][16], frame[group][17], frame[group][18]};
    slot = (seq < 0) ? 0 : seq % RECORDS;
    match = (seq > 0 && record_seq[group][slot] == seq && record_length[group][slot] == length);
    if (match) begin
      kind = record_kind[group][slot];
      build_frame(group, seq, length, kind, expected);
      for (int i = 0; i < length; i++) if (frame[group][i] != expected[i]) match = 0;
    end

    if (!match) begin
      if (error && (lenient[group] || may_lose(group, last_seq[group] + 1))) begin
        frames_tolerated[group]++;
        return;
      end
      fail($sformatf("%sgroup %0d delivered a frame of %0d bytes (err %0d) that was never sent, seq field %0d", group_case[group], group, length, error, seq));
      return;
    end

    if (kind == KIND_TYPE) fail($sformatf("%sgroup %0d delivered frame %0d of a non-Ethernet type", group_case[group], group, seq));
    if (kind == KIND_THEC) fail($sformatf("%sgroup %0d delivered frame %0d with a wrong tHEC", group_case[group], group, seq));
    if (error != (kind == KIND_FCS)) fail($sformatf("%sgroup %0d frame %0d client_err %0d, expected %0d", group_case[group], group, seq, error, kind == KIND_FCS));
    if (seq <= last_seq[group]) fail($sformatf("%sgroup %0d frame %0d after frame %0d", group_case[group], group, seq, last_seq[group]));
    for (int s = last_seq[group] + 1; s < seq; s++)
      if (record_kind[group][s % RECORDS] != KIND_TYPE && record_kind[group][s % RECORDS] != KIND_THEC && !may_lose(group, s)) begin
        if (!lenient[group]) fail($sformatf("%sgroup %0d lost frame %0d", group_case[group], group, s));
        frames_lost[group]++;
      end
    began = frame_began(group, slot);
    if (began >= 0 && began >= fault_clear[group]) lenient[group] = 0;
    last_seq[group] = seq;
    if (kind == KIND_FCS) frames_fcs[group]++;
    else frames_good[group]++;
    if (measure && (measure_group < 0 || measure_group == group)) begin
      measure_bytes += 8 + 4 * record_idles[group][slot];

      // stream position just past the frame, against the cycle
      if (drain_frames[group] == 0) begin
        drain_first_cycle[group] = core_cycle;
        drain_first_end[group] = record_start[group][slot] + 8 + length;
      end
      x = real'(core_cycle - drain_first_cycle[group]);
      y = real'(record_start[group][slot] + 8 + length - drain_first_end[group]);
      drain_frames[group]++;
      drain_sums[group][0] += x;
      drain_sums[group][1] += y;
      drain_sums[group][2] += x * x;
      drain_sums[group][3] += x * y;
      drain_sums[group][4] = x;
    end

    // line to client latency of the frame's last byte
    done = completion_cycle(group, slot);
    if (done >= 0) begin
      int latency;
      latency = int'(core_cycle) - done;
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      if (latency_check && core_cycle - port_quiet_since[group_port[group]] > 4000 && latency > latency_limit)
        fail($sformatf("%sgroup %0d frame %0d left %0d core cycles after its last byte was sent", group_case[group], group, seq, latency));
    end
  endfunction

  always @(posedge core_clk) begin
    int group;
    int bytes;
    logic [3:0] ready;
    if (measure) measure_cycles++;
    if (ports_judged && client_valid && client_ready[client_port]) begin
      group = int'(client_group);
      bytes = client_eop ? ((client_bytes == 0) ? 8 : int'(client_bytes)) : 8;
      words_seen[group]++;
      if (core_cycle - last_word_cycle[group] > word_gap_max[group]) word_gap_max[group] = core_cycle - last_word_cycle[group];
      last_word_cycle[group] = core_cycle;
      if (!group_used[group]) fail($sformatf("word of unprovisioned group %0d", group));
      else if (group_port[group] != int'(client_port)) fail($sformatf("%sgroup %0d word on port %0d, provisioned on %0d", group_case[group], group, client_port, group_port[group]));
      if (!client_eop && client_bytes != 0) fail("client_bytes set on a word that is not the last");
      if (!client_eop && client_err) fail("client_err set on a word that is not the last");

      // two groups of one port mid-frame
      if (port_group[client_port] >= 0 && port_group[client_port] != group && open[port_group[client_port]])
        interleaves[client_port]++;
      port_group[client_port] = group;

      if (client_sop) begin
        if (open[group] && !lenient[group]) fail($sformatf("group %0d start of frame inside an open frame", group));
        open[group] = 1;
        count[group] = 0;
      end
      if (!open[group]) begin
        if (!lenient[group] || strict_framing[group])
          fail($sformatf("%sgroup %0d word outside a frame (sop %0d eop %0d err %0d)", group_case[group], group, client_sop, client_eop, client_err));
      end else begin
        for (int i = 0; i < bytes; i++) begin
          if (count[group] < 2048) frame[group][count[group]] = client_data[8 * i +: 8];
          count[group]++;
        end
        if (count[group] > 1518 + 8) begin
          fail($sformatf("group %0d frame longer than 1518 bytes", group));
          open[group] = 0;
        end
        if (measure && (measure_group < 0 || measure_group == group)) measure_bytes += bytes;
        if (client_eop) begin
          open[group] = 0;
          finish_frame(group, client_err);
        end
      end
    end

    // ready pattern per port
    for (int p = 0; p < 4; p++) begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      case (ready_mode[p])
        0: ready[p] = 1'b1;
        1: ready[p] = 1'b0;
        default: ready[p] = (random_state % 1000) != 0;
      endcase
      if (ready_mode[p] == 1) port_quiet_since[p] = core_cycle;
    end

    // driven just after the edge, because the design's clock passes the scan clock mux
    client_ready <= #0.05 ready;
  end

endmodule
