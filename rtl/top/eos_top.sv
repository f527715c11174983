module eos_top
  import eos_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        rx_clk0,
  input  logic        rx_rst_n0,
  input  logic [31:0] rx_data0,
  input  logic        rx_fs0,
  input  logic        rx_clk1,
  input  logic        rx_rst_n1,
  input  logic [31:0] rx_data1,
  input  logic        rx_fs1,
  input  logic        rx_clk2,
  input  logic        rx_rst_n2,
  input  logic [31:0] rx_data2,
  input  logic        rx_fs2,
  input  logic        rx_clk3,
  input  logic        rx_rst_n3,
  input  logic [31:0] rx_data3,
  input  logic        rx_fs3,

  output logic [63:0] client_data,
  output logic        client_valid,
  input  logic [3:0]  client_ready,
  output logic [1:0]  client_port,
  output logic [3:0]  client_group,
  output logic        client_sop,
  output logic        client_eop,
  output logic [2:0]  client_bytes,
  output logic        client_err,

  output logic        lcas_valid,
  output logic [3:0]  lcas_group,
  output logic [7:0]  lcas_sq,
  output logic        lcas_mst,
  output logic        lcas_rsack,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic                   scan_clk,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // clock roots
  logic                  core_clock;
  logic [LANES-1:0]      rx_clock;
  logic [LANES-1:0]      rx_clock_pin;
  logic [LANES-1:0]      rx_reset_pin_n;
  logic [LANES-1:0][31:0] rx_data_pin;
  logic [LANES-1:0]      rx_frame_start_pin;

  assign rx_clock_pin = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_reset_pin_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign rx_data_pin = {rx_data3, rx_data2, rx_data1, rx_data0};
  assign rx_frame_start_pin = {rx_fs3, rx_fs2, rx_fs1, rx_fs0};

  eos_clock_mux u_core_clock_mux (
    .clock_function(core_clk),
    .clock_scan(scan_clk),
    .scan_mode(scan_mode),
    .clock_out(core_clock)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_rx_clock
    eos_clock_mux u_rx_clock_mux (
      .clock_function(rx_clock_pin[k]),
      .clock_scan(scan_clk),
      .scan_mode(scan_mode),
      .clock_out(rx_clock[k])
    );
  end

  // core reset
  logic core_reset_n;

  eos_reset_sync u_core_reset_sync (
    .clock(core_clock),
    .reset_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .reset_n(core_reset_n)
  );

  // lanes
  logic [LANES-1:0][3:0]         pw_valid;
  logic [LANES-1:0][31:0]        pw_data;
  logic [LANES-1:0][23:0]        pw_position;
  logic [LANES-1:0][31:0]        pw_address;
  logic [LANES-1:0]              gp_valid;
  logic [LANES-1:0][3:0]         gp_group;
  logic [LANES-1:0]              gp_present;
  logic [LANES-1:0][23:0]        gp_min;
  logic [LANES-1:0][23:0]        gp_max;
  logic [LANES-1:0]              me_valid;
  logic [LANES-1:0][5:0]         me_member;
  logic [LANES-1:0][3:0]         me_ctrl;
  logic [LANES-1:0][7:0]         me_sq;
  logic [LANES-1:0]              me_crc_ok;
  logic [LANES-1:0][11:0]        me_mfi;
  logic [LANES-1:0]              me_ready;
  logic [LANES-1:0]              cfg_req;
  logic                          cfg_we;
  logic [9:0]                    cfg_addr;
  logic [31:0]                   cfg_wdata;
  logic [LANES-1:0]              cfg_ack;
  logic [LANES-1:0][31:0]        cfg_rdata;
  logic [LANES-1:0][MEMBERS-1:0] cfg_release;
  logic [LANES-1:0]              st_in_frame;
  logic [LANES-1:0][MEMBERS-1:0] st_member_fail;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    eos_lane u_lane (
      .rx_clk(rx_clock[k]),
      .rx_rst_n(rx_reset_pin_n[k]),
      .rx_data(rx_data_pin[k]),
      .rx_fs(rx_frame_start_pin[k]),
      .core_clk(core_clock),
      .core_rst_n(core_rst_n),
      .pw_valid(pw_valid[k]),
      .pw_data(pw_data[k]),
      .pw_position(pw_position[k]),
      .pw_address(pw_address[k]),
      .gp_valid(gp_valid[k]),
      .gp_group(gp_group[k]),
      .gp_present(gp_present[k]),
      .gp_min(gp_min[k]),
      .gp_max(gp_max[k]),
      .me_valid(me_valid[k]),
      .me_member(me_member[k]),
      .me_ctrl(me_ctrl[k]),
      .me_sq(me_sq[k]),
      .me_gid(),
      .me_crc_ok(me_crc_ok[k]),
      .me_mfi(me_mfi[k]),
      .me_ready(me_ready[k]),
      .cfg_req(cfg_req[k]),
      .cfg_we(cfg_we),
      .cfg_addr(cfg_addr),
      .cfg_wdata(cfg_wdata),
      .cfg_ack(cfg_ack[k]),
      .cfg_rdata(cfg_rdata[k]),
      .cfg_release(cfg_release[k]),
      .st_in_frame(st_in_frame[k]),
      .st_member_fail(st_member_fail[k]),
      .scan_mode(scan_mode),
      .scan_en(scan_en),
      .scan_in(scan_in[LANE_CHAINS*k +: LANE_CHAINS]),
      .scan_out(scan_out[LANE_CHAINS*k +: LANE_CHAINS])
    );
  end

  assign scan_out[SCAN_CHAINS-1:LANES*LANE_CHAINS] = '0;

  // root clock gates
  logic       read_clock;
  logic       gfp_clock;
  logic [2:0] reset_hold;
  logic       any_in_frame;
  logic       read_path_idle;
  logic       gfp_path_idle;
  logic       lcas_busy;
  logic       read_busy;
  logic       read_gate_enable;
  logic       gfp_gate_enable;

  assign any_in_frame = st_in_frame != '0;

  // the enables are registered, so a gated branch sees one more edge after it
  // reports idle and its event pulses return to zero before the clock stops,
  // and the reset itself opens the gates at once, before the first edge in reset
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      reset_hold <= 3'd4;
      read_gate_enable <= 1'b1;
      gfp_gate_enable <= 1'b1;
    end else begin
      if (reset_hold != 3'd0) begin
        reset_hold <= reset_hold - 3'd1;
      end
      read_gate_enable <= reset_hold != 3'd0 || any_in_frame || lcas_busy || !read_path_idle;
      gfp_gate_enable <= reset_hold != 3'd0 || any_in_frame || !read_path_idle || !gfp_path_idle;
    end
  end

  // Both registered enables are 1 whenever the core reset is released, so
  // the release does not change either gate's enable. The constraints take
  // the path from the reset synchronizer to the gates as false on this
  // ground. Simulation only: synthesis removes the check and its register,
  // and the check starts once a reset has been seen, since a random start
  // may leave core_reset_n at 1 without one.
  logic core_reset_n_q;
  logic core_reset_seen = 1'b0;

  always_ff @(posedge core_clock) begin
    core_reset_n_q <= core_reset_n;
    if (!core_reset_n) begin
      core_reset_seen <= 1'b1;
    end
    if (core_reset_seen && core_reset_n && !core_reset_n_q) begin
      assert (read_gate_enable && gfp_gate_enable)
        else $error("a root clock gate's enable is 0 as the core reset is released");
    end
  end

  eos_clock_gate u_read_gate (
    .clock(core_clock),
    .enable(read_gate_enable || !core_reset_n),
    .test_enable(scan_en),
    .gated_clock(read_clock)
  );

  eos_clock_gate u_gfp_gate (
    .clock(core_clock),
    .enable(gfp_gate_enable || !core_reset_n),
    .test_enable(scan_en),
    .gated_clock(gfp_clock)
  );

  // registers
  logic                          member_config_valid;
  logic [7:0]                    member_config_index;
  logic [18:0]                   member_config_value;
  logic [LANES-1:0][MEMBERS-1:0] position_used;
  logic [GROUPS-1:0]             group_enable;
  logic [GROUPS-1:0][1:0]        group_port;
  logic [GROUPS-1:0]             group_lcas;
  logic                          lcas_refresh;
  logic [GROUPS-1:0]             group_released;
  logic [GROUPS-1:0]             group_loa;
  logic [GROUPS-1:0]             gfp_in_sync;
  logic [GROUPS-1:0][8:0]        group_active_count;
  logic [GROUPS-1:0]             loa_event;
  logic [GROUPS-1:0]             overrun_event;
  logic [GROUPS-1:0]             header_error_event;
  logic [GROUPS-1:0]             fcs_error_event;
  logic [GROUPS-1:0]             frame_event;
  logic [LANES-1:0]              writer_overflow_event;

  eos_regs u_regs (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .member_config_valid(member_config_valid),
    .member_config_index(member_config_index),
    .member_config_value(member_config_value),
    .position_used(position_used),
    .group_enable(group_enable),
    .group_port(group_port),
    .group_lcas(group_lcas),
    .lcas_refresh(lcas_refresh),
    .lane_in_frame(st_in_frame),
    .group_released(group_released),
    .group_loa(group_loa),
    .gfp_in_sync(gfp_in_sync),
    .group_active_count(group_active_count),
    .loa_event(loa_event),
    .overrun_event(overrun_event),
    .header_error_event(header_error_event),
    .fcs_error_event(fcs_error_event),
    .frame_event(frame_event),
    .writer_overflow_event(writer_overflow_event)
  );

  // lcas sink
  logic [GROUPS-1:0][23:0] read_position;
  logic                    table_write_valid;
  logic [6:0]              table_write_address;
  logic [63:0]             table_write_data;
  logic                    sw_valid;
  logic [3:0]              sw_group;
  logic                    sw_half;
  logic [5:0]              sw_base;
  logic [8:0]              sw_count;
  logic [23:0]             sw_position;
  logic                    sw_now;
  logic [GROUPS-1:0]       group_hold;

  eos_lcas_sink u_lcas (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .me_valid(me_valid),
    .me_member(me_member),
    .me_ctrl(me_ctrl),
    .me_sq(me_sq),
    .me_crc_ok(me_crc_ok),
    .me_mfi(me_mfi),
    .me_ready(me_ready),
    .member_fail(st_member_fail),
    .member_config_valid(member_config_valid),
    .member_config_index(member_config_index),
    .member_config_value(member_config_value),
    .group_enable(group_enable),
    .group_lcas(group_lcas),
    .refresh(lcas_refresh),
    .read_position(read_position),
    .group_released(group_released),
    .table_write_valid(table_write_valid),
    .table_write_address(table_write_address),
    .table_write_data(table_write_data),
    .sw_valid(sw_valid),
    .sw_group(sw_group),
    .sw_half(sw_half),
    .sw_base(sw_base),
    .sw_count(sw_count),
    .sw_position(sw_position),
    .sw_now(sw_now),
    .group_hold(group_hold),
    .cfg_release(cfg_release),
    .group_active_count(group_active_count),
    .busy(lcas_busy),
    .lcas_valid(lcas_valid),
    .lcas_group(lcas_group),
    .lcas_sq(lcas_sq),
    .lcas_mst(lcas_mst),
    .lcas_rsack(lcas_rsack)
  );

  // bank writers, each with its four banks
  logic [LANES-1:0][3:0]        rq_read;
  logic [LANES-1:0][7:0]        rq_address;
  logic [LANES-1:0][3:0]        rc_grant;
  logic [LANES-1:0][47:0]       rq_select;
  logic [LANES-1:0][63:0]       rc_data;

  for (genvar k = 0; k < LANES; k++) begin : g_writer
    eos_bank_writer u_writer (
      .clock(read_clock),
      .reset_n(core_reset_n),
      .pw_valid(pw_valid[k]),
      .pw_data(pw_data[k]),
      .pw_position(pw_position[k]),
      .pw_address(pw_address[k]),
      .position_used(position_used[k]),
      .rq_read(rq_read[k]),
      .rq_address(rq_address[k]),
      .rq_select(rq_select[k]),
      .rc_grant(rc_grant[k]),
      .rc_data(rc_data[k]),
      .overflow_event(writer_overflow_event[k])
    );
  end

  // read controller and pointer table
  logic        pointer_enable;
  logic        pointer_write;
  logic [6:0]  pointer_address;
  logic [63:0] pointer_write_data;
  logic [63:0] pointer_read_data;
  logic [3:0]  fifo_almost_full;
  logic        rd_valid;
  logic [3:0]  rd_group;
  logic [63:0] rd_data;
  logic [3:0]  rd_count;
  logic [1:0]  rd_port;
  logic [23:0] rd_position;
  logic        group_flush_valid;
  logic [3:0]  group_flush_group;

  eos_read_ctrl u_read (
    .clock(read_clock),
    .reset_n(core_reset_n),
    .gp_valid(gp_valid),
    .gp_group(gp_group),
    .gp_present(gp_present),
    .gp_min(gp_min),
    .gp_max(gp_max),
    .rq_read(rq_read),
    .rq_address(rq_address),
    .rq_select(rq_select),
    .rc_grant(rc_grant),
    .rc_data(rc_data),
    .pointer_enable(pointer_enable),
    .pointer_write(pointer_write),
    .pointer_address(pointer_address),
    .pointer_write_data(pointer_write_data),
    .pointer_read_data(pointer_read_data),
    .group_enable(group_enable),
    .group_port(group_port),
    .fifo_almost_full(fifo_almost_full),
    .sw_valid(sw_valid),
    .sw_group(sw_group),
    .sw_half(sw_half),
    .sw_base(sw_base),
    .sw_count(sw_count),
    .sw_position(sw_position),
    .sw_now(sw_now),
    .group_hold(group_hold),
    .table_write(table_write_valid),
    .table_address(table_write_address),
    .table_data(table_write_data),
    .rd_valid(rd_valid),
    .rd_group(rd_group),
    .rd_data(rd_data),
    .rd_count(rd_count),
    .rd_port(rd_port),
    .rd_position(rd_position),
    .group_flush_valid(group_flush_valid),
    .group_flush_group(group_flush_group),
    .read_position(read_position),
    .group_released(group_released),
    .group_loa(group_loa),
    .loa_event(loa_event),
    .overrun_event(overrun_event),
    .busy(read_busy)
  );

  eos_pointer_ram u_pointer_ram (
    .clock(read_clock),
    .chip_enable(pointer_enable),
    .write_enable(pointer_write),
    .address(pointer_address),
    .write_data(pointer_write_data),
    .read_data(pointer_read_data)
  );

  // The read path is drained when the read controller is not busy and no
  // payload word, figure, step or flush has been seen for 64 cycles, longer
  // than the writers take to force out their last line (FORCE_AGE + 10).
  logic [5:0] read_drain_count;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      read_drain_count <= '1;
    end else if (pw_valid != '0 || gp_valid != '0 || rd_valid || group_flush_valid) begin
      read_drain_count <= '1;
    end else if (read_drain_count != 6'd0) begin
      read_drain_count <= read_drain_count - 6'd1;
    end
  end

  assign read_path_idle = read_drain_count == 6'd0 && !read_busy;

  // gfp and packet fifo
  logic [1:0]  gf_valid;
  logic [3:0]  gf_group;
  logic [1:0]  gf_port;
  logic [63:0] gf_data0;
  logic [63:0] gf_data1;
  logic [1:0]  gf_sop;
  logic [1:0]  gf_eop;
  logic [2:0]  gf_bytes0;
  logic [2:0]  gf_bytes1;
  logic [1:0]  gf_err;
  logic        gfp_drained;
  logic        fifo_drained;

  eos_gfp u_gfp (
    .clock(gfp_clock),
    .reset_n(core_reset_n),
    .rd_valid(rd_valid),
    .rd_group(rd_group),
    .rd_data(rd_data),
    .rd_count(rd_count),
    .rd_port(rd_port),
    .rd_position(rd_position),
    .group_flush_valid(group_flush_valid),
    .group_flush_group(group_flush_group),
    .gf_valid(gf_valid),
    .gf_group(gf_group),
    .gf_port(gf_port),
    .gf_data0(gf_data0),
    .gf_data1(gf_data1),
    .gf_sop(gf_sop),
    .gf_eop(gf_eop),
    .gf_bytes0(gf_bytes0),
    .gf_bytes1(gf_bytes1),
    .gf_err(gf_err),
    .gfp_in_sync(gfp_in_sync),
    .header_error_event(header_error_event),
    .fcs_error_event(fcs_error_event),
    .frame_event(frame_event),
    .gfp_drained(gfp_drained)
  );

  eos_packet_fifo u_fifo (
    .clock(gfp_clock),
    .reset_n(core_reset_n),
    .gf_valid(gf_valid),
    .gf_group(gf_group),
    .gf_port(gf_port),
    .gf_data0(gf_data0),
    .gf_data1(gf_data1),
    .gf_sop(gf_sop),
    .gf_eop(gf_eop),
    .gf_bytes0(gf_bytes0),
    .gf_bytes1(gf_bytes1),
    .gf_err(gf_err),
    .fifo_almost_full(fifo_almost_full),
    .fifo_drained(fifo_drained),
    .client_data(client_data),
    .client_valid(client_valid),
    .client_ready(client_ready),
    .client_port(client_port),
    .client_group(client_group),
    .client_sop(client_sop),
    .client_eop(client_eop),
    .client_bytes(client_bytes),
    .client_err(client_err)
  );

  assign gfp_path_idle = gfp_drained && fifo_drained;

endmodule
