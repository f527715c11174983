module eos_lane
  import eos_pkg::*;
(
  input  logic                   rx_clk,
  input  logic                   rx_rst_n,
  input  logic [31:0]            rx_data,
  input  logic                   rx_fs,
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  output logic [3:0]             pw_valid,
  output logic [31:0]            pw_data,
  output logic [23:0]            pw_position,
  output logic [31:0]            pw_address,
  output logic                   gp_valid,
  output logic [3:0]             gp_group,
  output logic                   gp_present,
  output logic [23:0]            gp_min,
  output logic [23:0]            gp_max,
  output logic                   me_valid,
  output logic [5:0]             me_member,
  output logic [3:0]             me_ctrl,
  output logic [7:0]             me_sq,
  output logic                   me_gid,
  output logic                   me_crc_ok,
  output logic [11:0]            me_mfi,
  input  logic                   me_ready,
  input  logic                   cfg_req,
  input  logic                   cfg_we,
  input  logic [9:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata,
  input  logic [63:0]            cfg_release,
  output logic                   st_in_frame,
  output logic [63:0]            st_member_fail,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out
);

  logic        rx_reset_n;
  logic        rx_gate_enable;
  logic        rx_gated_clock;
  logic        core_active_rx;
  logic [31:0] framer_current;
  logic [31:0] framer_previous;
  logic [1:0]  framer_offset;
  logic [15:0] framer_index;
  logic        framer_in_frame;
  logic [31:0] descrambled_data;
  logic        descrambled_start;
  logic        descrambled_valid;
  logic [3:0]  read_gray_rx;
  logic [32:0] buffer_data;
  logic [3:0]  write_gray;
  logic        overflow_toggle;

  logic        core_reset_n;
  logic        core_gate_enable;
  logic        core_gated_clock;
  logic        rx_active_core;
  logic [3:0]  write_gray_core;
  logic        in_frame;
  logic        in_frame_last;
  logic        overflow_sync;
  logic        overflow_last;
  logic        buffer_allow;
  logic        buffer_read;
  logic        buffer_not_empty;
  logic [2:0]  buffer_address;
  logic [3:0]  read_gray;
  logic        read_last;
  logic        core_busy;

  logic        sweep_busy;
  logic        early_valid;
  logic [3:0]  early_slot;
  logic        word_valid;
  logic [31:0] word_data;
  logic [3:0]  word_slot;
  logic        word_h1;
  logic        word_h2;
  logic        word_h3;
  logic        word_stuff;
  logic        word_payload;
  logic [11:0] word_area;
  logic [63:0] release_member;

  logic [7:0]  flags_read_state;
  logic [3:0]  flags_read_lom;
  logic [3:0]  flags_write;
  logic [15:0] flags_index;
  logic [7:0]  flags_state;
  logic [3:0]  flags_lom;

  logic        port_status;
  logic        port_event;
  logic [3:0]  port_index;
  logic [1:0]  port_engine;
  logic [47:0] port_mfi;
  logic [31:0] port_sq;
  logic [15:0] port_ctrl;
  logic [3:0]  port_gid;
  logic [3:0]  port_crc_ok;
  logic        read_status;
  logic        read_event;
  logic [11:0] read_mfi;
  logic [7:0]  read_sq;
  logic [3:0]  read_ctrl;
  logic        read_gid;
  logic        read_crc_ok;
  logic [1:0]  read_state;
  logic        read_lom;
  logic        read_fail;
  logic [3:0]  event_set;
  logic [15:0] event_index;
  logic        event_request;
  logic [5:0]  event_member;
  logic        event_read;
  logic        event_busy;

  logic [3:0]  engine_busy;
  logic [3:0]  engine_gp_valid;
  logic [3:0]  engine_counted;
  logic [15:0] engine_slot;
  logic [15:0] engine_group;
  logic [95:0] engine_position;
  logic        group_busy;

  logic        status_request;
  logic [5:0]  status_member;
  logic        status_grant;
  logic [1:0]  status_state;
  logic        status_lom;
  logic        status_fail;
  logic [63:0]  member_enable;
  logic [255:0] member_group;
  logic [383:0] member_position;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // rx domain

  eos_reset_sync u_rx_reset (
    .clock(rx_clk),
    .reset_in_n(rx_rst_n),
    .scan_mode(scan_mode),
    .reset_n(rx_reset_n)
  );

  eos_sync u_core_active_rx (
    .clock(rx_clk),
    .reset_n(rx_reset_n),
    .data_in(core_reset_n),
    .data_out(core_active_rx)
  );

  for (genvar i = 0; i < 4; i++) begin : g_read_gray_rx
    eos_sync u_sync (
      .clock(rx_clk),
      .reset_n(rx_reset_n),
      .data_in(read_gray[i]),
      .data_out(read_gray_rx[i])
    );
  end

  eos_lane_framer u_framer (
    .clock(rx_clk),
    .reset_n(rx_reset_n),
    .rx_data(rx_data),
    .rx_fs(rx_fs),
    .current_word(framer_current),
    .previous_word(framer_previous),
    .offset(framer_offset),
    .word_index(framer_index),
    .in_frame(framer_in_frame)
  );

  // rx gate stays open one word after frame loss to flush the last word
  eos_lane_gate_control u_rx_gate_control (
    .clock(rx_clk),
    .reset_n(rx_reset_n),
    .request(framer_in_frame || descrambled_valid || !core_active_rx),
    .enable(rx_gate_enable)
  );

  eos_clock_gate u_rx_gate (
    .clock(rx_clk),
    .enable(rx_gate_enable),
    .test_enable(scan_en),
    .gated_clock(rx_gated_clock)
  );

  eos_lane_descrambler u_descrambler (
    .clock(rx_gated_clock),
    .reset_n(rx_reset_n),
    .current_word(framer_current),
    .previous_word(framer_previous),
    .offset(framer_offset),
    .word_index(framer_index),
    .in_frame(framer_in_frame),
    .data(descrambled_data),
    .frame_start(descrambled_start),
    .valid(descrambled_valid)
  );

  eos_lane_buffer_write u_buffer_write (
    .clock(rx_gated_clock),
    .reset_n(rx_reset_n),
    .peer_active(core_active_rx),
    .valid(descrambled_valid),
    .data(descrambled_data),
    .frame_start(descrambled_start),
    .read_gray(read_gray_rx),
    .read_address(buffer_address),
    .read_data(buffer_data),
    .write_gray(write_gray),
    .overflow_toggle(overflow_toggle)
  );

  // core domain, ungated branch

  eos_reset_sync u_core_reset (
    .clock(core_clk),
    .reset_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .reset_n(core_reset_n)
  );

  eos_sync u_rx_active_core (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .data_in(rx_reset_n),
    .data_out(rx_active_core)
  );

  eos_sync u_in_frame_core (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .data_in(framer_in_frame),
    .data_out(in_frame)
  );

  eos_sync u_overflow_core (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .data_in(overflow_toggle),
    .data_out(overflow_sync)
  );

  for (genvar i = 0; i < 4; i++) begin : g_write_gray_core
    eos_sync u_sync (
      .clock(core_clk),
      .reset_n(core_reset_n),
      .data_in(write_gray[i]),
      .data_out(write_gray_core[i])
    );
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      in_frame_last <= 1'b0;
      overflow_last <= 1'b0;
      read_last <= 1'b0;
    end else begin
      in_frame_last <= in_frame;
      overflow_last <= overflow_sync;
      read_last <= buffer_read;
    end
  end

  assign st_in_frame = in_frame;

  // One word every other cycle at most, so engines have two cycles per word.
  // A word in the buffer keeps the core gate open, so the read needs no term
  // from the gate, and the engines' busy flags stay off this path.
  assign buffer_allow = !read_last;

  eos_lane_buffer_read u_buffer_read (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .peer_active(rx_active_core),
    .write_gray(write_gray_core),
    .allow(buffer_allow),
    .read(buffer_read),
    .not_empty(buffer_not_empty),
    .read_address(buffer_address),
    .read_gray(read_gray)
  );

  assign core_busy = in_frame || in_frame_last || buffer_not_empty || sweep_busy
                   || engine_busy != 4'd0 || event_busy || group_busy;

  eos_lane_gate_control u_core_gate_control (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .request(core_busy),
    .enable(core_gate_enable)
  );

  eos_clock_gate u_core_gate (
    .clock(core_clk),
    .enable(core_gate_enable),
    .test_enable(scan_en),
    .gated_clock(core_gated_clock)
  );

  eos_lane_member_flags u_member_flags (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .in_frame(in_frame),
    .write(flags_write),
    .write_index(flags_index),
    .write_state(flags_state),
    .write_lom(flags_lom),
    .read_slot(word_slot),
    .read_state(flags_read_state),
    .read_lom(flags_read_lom),
    .status_member(status_member),
    .status_state(status_state),
    .status_lom(status_lom),
    .status_fail(status_fail),
    .member_fail(st_member_fail)
  );

  // register and event reads use table cycles without a word
  assign port_index = status_request ? status_member[5:2] : event_member[5:2];

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      port_status <= 1'b0;
      port_event <= 1'b0;
      port_engine <= '0;
    end else begin
      port_status <= status_request;
      port_event <= event_request && !status_request;
      port_engine <= status_request ? status_member[1:0] : event_member[1:0];
    end
  end

  // the port index is a cycle old, so a reader waits one cycle for its own index
  assign status_grant = status_request && port_status && !word_valid;

  // selected table entry
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      read_status <= 1'b0;
      read_event <= 1'b0;
      read_mfi <= '0;
      read_sq <= '0;
      read_ctrl <= '0;
      read_gid <= 1'b0;
      read_crc_ok <= 1'b0;
      read_state <= '0;
      read_lom <= 1'b0;
      read_fail <= 1'b0;
    end else begin
      read_status <= status_grant;
      read_event <= event_read;
      if (!word_valid) begin
        read_mfi <= port_mfi[12 * port_engine +: 12];
        read_sq <= port_sq[8 * port_engine +: 8];
        read_ctrl <= port_ctrl[4 * port_engine +: 4];
        read_gid <= port_gid[port_engine];
        read_crc_ok <= port_crc_ok[port_engine];
        read_state <= status_state;
        read_lom <= status_lom;
        read_fail <= status_fail;
      end
    end
  end

  eos_lane_registers u_registers (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .in_frame(in_frame),
    .rx_reset_active(!rx_active_core),
    .frame_lost(in_frame_last && !in_frame),
    .overflow(overflow_sync != overflow_last),
    .me_valid(me_valid),
    .me_crc_ok(me_crc_ok),
    .me_member(me_member),
    .status_request(status_request),
    .status_member(status_member),
    .status_grant(status_grant),
    .status_done(read_status),
    .status_state(read_state),
    .status_lom(read_lom),
    .status_fail(read_fail),
    .status_mfi(read_mfi),
    .status_sq(read_sq),
    .status_ctrl(read_ctrl),
    .member_enable(member_enable),
    .member_group(member_group),
    .member_position(member_position)
  );

  // core domain, gated branch

  always_ff @(posedge core_gated_clock) begin
    if (!core_reset_n) begin
      release_member <= '0;
    end else begin
      release_member <= cfg_release;
    end
  end

  eos_lane_sweep u_sweep (
    .clock(core_gated_clock),
    .reset_n(core_reset_n),
    .in_frame(in_frame),
    .read(buffer_read),
    .read_data(buffer_data),
    .busy(sweep_busy),
    .early_valid(early_valid),
    .early_slot(early_slot),
    .valid(word_valid),
    .data(word_data),
    .slot_index(word_slot),
    .pointer_h1(word_h1),
    .pointer_h2(word_h2),
    .pointer_h3(word_h3),
    .stuff_place(word_stuff),
    .payload_area(word_payload),
    .area_index(word_area)
  );

  for (genvar b = 0; b < 4; b++) begin : g_engine
    eos_lane_slot_engine #(
      .ENGINE(b)
    ) u_engine (
      .clock(core_gated_clock),
      .ungated_clock(core_clk),
      .reset_n(core_reset_n),
      .in_frame(in_frame),
      .early_valid(early_valid),
      .early_slot(early_slot),
      .early_port_index(port_index),
      .data(word_data[31 - 8 * b -: 8]),
      .pointer_h1(word_h1),
      .pointer_h2(word_h2),
      .pointer_h3(word_h3),
      .stuff_place(word_stuff),
      .payload_area(word_payload),
      .area_index(word_area),
      .read_state(flags_read_state[2 * b +: 2]),
      .read_lom(flags_read_lom[b]),
      .member_enable(member_enable),
      .member_group(member_group),
      .member_position(member_position),
      .member_release(release_member),
      .member_fail(st_member_fail),
      .port_mfi(port_mfi[12 * b +: 12]),
      .port_sq(port_sq[8 * b +: 8]),
      .port_ctrl(port_ctrl[4 * b +: 4]),
      .port_gid(port_gid[b]),
      .port_crc_ok(port_crc_ok[b]),
      .flags_write(flags_write[b]),
      .flags_index(flags_index[4 * b +: 4]),
      .flags_state(flags_state[2 * b +: 2]),
      .flags_lom(flags_lom[b]),
      .event_set(event_set[b]),
      .event_index(event_index[4 * b +: 4]),
      .busy(engine_busy[b]),
      .pw_valid(pw_valid[b]),
      .pw_data(pw_data[8 * b +: 8]),
      .pw_position(pw_position[6 * b +: 6]),
      .pw_address(pw_address[8 * b +: 8]),
      .gp_valid(engine_gp_valid[b]),
      .gp_counted(engine_counted[b]),
      .gp_slot(engine_slot[4 * b +: 4]),
      .gp_group(engine_group[4 * b +: 4]),
      .gp_position(engine_position[24 * b +: 24])
    );
  end

  eos_lane_event_queue u_event_queue (
    .clock(core_gated_clock),
    .reset_n(core_reset_n),
    .event_set(event_set),
    .event_index(event_index),
    .port_free(port_event && !word_valid),
    .me_ready(me_ready),
    .port_request(event_request),
    .port_member(event_member),
    .port_read(event_read),
    .read_valid(read_event),
    .read_mfi2(read_mfi[11:4]),
    .read_sq(read_sq),
    .read_ctrl(read_ctrl),
    .read_gid(read_gid),
    .read_crc_ok(read_crc_ok),
    .busy(event_busy),
    .me_valid(me_valid),
    .me_member(me_member),
    .me_ctrl(me_ctrl),
    .me_sq(me_sq),
    .me_gid(me_gid),
    .me_crc_ok(me_crc_ok),
    .me_mfi(me_mfi)
  );

  eos_lane_group_scan u_group_scan (
    .clock(core_gated_clock),
    .reset_n(core_reset_n),
    .in_frame(in_frame),
    .in_frame_last(in_frame_last),
    .valid(engine_gp_valid[0]),
    .slot_index(engine_slot[3:0]),
    .counted(engine_counted),
    .group(engine_group),
    .position(engine_position),
    .busy(group_busy),
    .gp_valid(gp_valid),
    .gp_group(gp_group),
    .gp_present(gp_present),
    .gp_min(gp_min),
    .gp_max(gp_max)
  );

endmodule
