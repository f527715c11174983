module eos_lane_registers
  import eos_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        in_frame,
  input  logic        rx_reset_active,
  input  logic        frame_lost,
  input  logic        overflow,
  input  logic        me_valid,
  input  logic        me_crc_ok,
  input  logic [5:0]  me_member,
  output logic        status_request,
  output logic [5:0]  status_member,
  input  logic        status_grant,
  input  logic        status_done,
  input  logic [1:0]  status_state,
  input  logic        status_lom,
  input  logic        status_fail,
  input  logic [11:0] status_mfi,
  input  logic [7:0]  status_sq,
  input  logic [3:0]  status_ctrl,
  output logic [63:0]  member_enable,
  output logic [255:0] member_group,
  output logic [383:0] member_position
);

  localparam logic [3:0] PAGE_CONFIG = 4'h0;
  localparam logic [3:0] PAGE_STATUS = 4'h1;
  localparam logic [9:0] LANE_STATUS = 10'h080;
  localparam logic [9:0] LANE_ALARM = 10'h081;
  localparam logic [9:0] LANE_CRC_ERRORS = 10'h082;

  logic        request;
  logic        write;
  logic [9:0]  address;
  logic [18:0] write_data;
  logic [63:0] enable_table;
  logic [3:0]  group_table [64];
  logic [5:0]  position_table [64];
  logic [7:0]  expected_sq [64];
  logic [7:0]  status_expected;
  logic        status_enable;
  logic        status_received;
  logic [63:0] sq_received;
  logic [1:0]  alarm;
  logic [15:0] crc_errors;
  logic        config_page;
  logic        status_page;
  logic [5:0]  member;
  logic [31:0] read_value;
  logic        config_write;
  logic        config_enable;
  logic        config_clock;

  // request capture
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request <= 1'b0;
      write <= 1'b0;
      address <= '0;
      write_data <= '0;
    end else begin
      request <= cfg_req;
      if (cfg_req) begin
        write <= cfg_we;
        address <= cfg_addr;
        write_data <= cfg_wdata[18:0];
      end
    end
  end

  assign config_page = address[9:6] == PAGE_CONFIG;
  assign status_page = address[9:6] == PAGE_STATUS;
  assign member = address[5:0];

  // member configuration
  // Only a register write changes these 1,216 flops, so they take a clock
  // gate of their own on the ungated branch. Like every gate, it is open
  // while reset is asserted and for four cycles after, and in shift mode.
  // The idle power check found them the largest clocked load in idle.
  assign config_write = request && write && config_page;

  eos_lane_gate_control u_config_gate_control (
    .clock(clock),
    .reset_n(reset_n),
    .request(config_write),
    .enable(config_enable)
  );

  eos_clock_gate u_config_gate (
    .clock(clock),
    .enable(config_enable),
    .test_enable(test_enable),
    .gated_clock(config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (!reset_n) begin
      enable_table <= '0;
      for (int m = 0; m < 64; m++) begin
        group_table[m] <= '0;
        position_table[m] <= '0;
        expected_sq[m] <= '0;
      end
    end else if (config_write) begin
      enable_table[member] <= write_data[0];
      group_table[member] <= write_data[4:1];
      position_table[member] <= write_data[10:5];
      expected_sq[member] <= write_data[18:11];
    end
  end

  // Tables rather than part-selects at a variable offset. Yosys writes
  // those as selects from a negative base, and the bench failed on that
  // copy in the mutant flow's simulation. A member of a group from GROUPS up
  // counts as not enabled.
  always_comb begin
    for (int m = 0; m < 64; m++) begin
      member_enable[m] = enable_table[m] && 5'(group_table[m]) < 5'(GROUPS);
      member_group[4 * m +: 4] = group_table[m];
      member_position[6 * m +: 6] = position_table[m];
    end
  end

  // alarms and counters
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      alarm <= '0;
      crc_errors <= '0;
    end else begin
      if (request && write && address == LANE_ALARM) begin
        alarm <= alarm & ~write_data[1:0];
      end
      if (frame_lost) begin
        alarm[0] <= 1'b1;
      end
      if (overflow) begin
        alarm[1] <= 1'b1;
      end
      if (me_valid && !me_crc_ok && crc_errors != 16'hffff) begin
        crc_errors <= crc_errors + 16'd1;
      end
    end
  end

  // a member has no received sq until its first good packet
  always_ff @(posedge clock) begin
    if (!reset_n || !in_frame) begin
      sq_received <= '0;
    end else begin
      if (request && write && config_page) begin
        sq_received[member] <= 1'b0;
      end
      if (me_valid && me_crc_ok) begin
        sq_received[me_member] <= 1'b1;
      end
    end
  end

  always_comb begin
    read_value = '0;
    if (config_page) begin
      read_value[0] = enable_table[member];
      read_value[4:1] = group_table[member];
      read_value[10:5] = position_table[member];
      read_value[18:11] = expected_sq[member];
    end else if (address == LANE_STATUS) begin
      read_value[1:0] = {rx_reset_active, in_frame};
    end else if (address == LANE_ALARM) begin
      read_value[1:0] = alarm;
    end else if (address == LANE_CRC_ERRORS) begin
      read_value[15:0] = crc_errors;
    end
  end

  // member status waits for a free table port
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      status_request <= 1'b0;
      status_member <= '0;
      status_expected <= '0;
      status_enable <= 1'b0;
      status_received <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
      if (request && !write && status_page) begin
        status_request <= 1'b1;
        status_member <= member;
        status_expected <= expected_sq[member];
        status_enable <= member_enable[member];
        status_received <= sq_received[member];
      end else if (request) begin
        cfg_ack <= 1'b1;
        cfg_rdata <= write ? 32'd0 : read_value;
      end else if (status_request && status_grant) begin
        status_request <= 1'b0;
      end else if (status_done && !in_frame) begin
        cfg_ack <= 1'b1;
        cfg_rdata <= 32'h0800_0006;
      end else if (status_done) begin
        cfg_ack <= 1'b1;
        cfg_rdata <= {3'd0, status_enable && status_received && !status_fail && status_sq != status_expected,
                      status_fail, status_ctrl, status_sq, status_mfi, status_lom, status_state};
      end
    end
  end

endmodule
