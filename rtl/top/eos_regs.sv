module eos_regs
  import eos_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // lane register windows
  output logic [LANES-1:0]       cfg_req,
  output logic                   cfg_we,
  output logic [9:0]             cfg_addr,
  output logic [31:0]            cfg_wdata,
  input  logic [LANES-1:0]       cfg_ack,
  input  logic [LANES-1:0][31:0] cfg_rdata,

  // member configuration snoop
  output logic                            member_config_valid,
  output logic [7:0]                      member_config_index,
  output logic [18:0]                     member_config_value,
  output logic [LANES-1:0][MEMBERS-1:0]   position_used,

  // group configuration
  output logic [GROUPS-1:0]      group_enable,
  output logic [GROUPS-1:0][1:0] group_port,
  output logic [GROUPS-1:0]      group_lcas,
  output logic                   lcas_refresh,

  // status
  input  logic [LANES-1:0]       lane_in_frame,
  input  logic [GROUPS-1:0]      group_released,
  input  logic [GROUPS-1:0]      group_loa,
  input  logic [GROUPS-1:0]      gfp_in_sync,
  input  logic [GROUPS-1:0][8:0] group_active_count,

  // alarm and counter events
  input  logic [GROUPS-1:0] loa_event,
  input  logic [GROUPS-1:0] overrun_event,
  input  logic [GROUPS-1:0] header_error_event,
  input  logic [GROUPS-1:0] fcs_error_event,
  input  logic [GROUPS-1:0] frame_event,
  input  logic [LANES-1:0]  writer_overflow_event
);

  localparam logic [31:0] ID_VALUE = 32'h454F5301;
  localparam int SLOT_BITS = $clog2(GROUPS);

  typedef enum logic [1:0] {
    PORT_IDLE = 2'd0,
    PORT_SNOOP = 2'd1,
    PORT_LANE = 2'd2
  } port_state_t;

  // boundary registers
  logic        request_valid;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      request_valid <= reg_req;
      if (reg_req) begin
        request_write <= reg_we;
        request_address <= reg_addr;
        request_data <= reg_wdata;
      end
    end
  end

  // address decode
  logic       lane_window;
  logic [1:0] lane_index;
  logic       member_config_write;
  logic       top_page;
  logic [3:0] region;
  logic [3:0] group_index;
  logic [SLOT_BITS-1:0] group_slot;
  logic       group_valid;
  logic       write_control;
  logic       write_group_config;
  logic       write_group_alarm;
  logic       write_top_alarm;

  assign lane_window = request_address[15:12] == 4'h1;
  assign lane_index = request_address[11:10];
  assign member_config_write = request_write && request_address[9:6] == 4'h0;
  assign top_page = request_address[15:8] == 8'h00;
  assign region = request_address[7:4];
  assign group_index = request_address[3:0];
  assign group_slot = group_index[SLOT_BITS-1:0];
  assign group_valid = 32'(group_index) < GROUPS;
  assign write_control = request_valid && request_write && top_page && region == 4'h0 && group_index == 4'h1;
  assign write_group_config = request_valid && request_write && top_page && region == 4'h1 && group_valid;
  assign write_group_alarm = request_valid && request_write && top_page && region == 4'h3 && group_valid;
  assign write_top_alarm = request_valid && request_write && top_page && region == 4'h0 && group_index == 4'h3;

  // event capture
  logic [GROUPS-1:0] loa_pulse;
  logic [GROUPS-1:0] overrun_pulse;
  logic [GROUPS-1:0] header_error_pulse;
  logic [GROUPS-1:0] fcs_error_pulse;
  logic [GROUPS-1:0] frame_pulse;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      loa_pulse <= '0;
      overrun_pulse <= '0;
      header_error_pulse <= '0;
      fcs_error_pulse <= '0;
      frame_pulse <= '0;
    end else begin
      loa_pulse <= loa_event;
      overrun_pulse <= overrun_event;
      header_error_pulse <= header_error_event;
      fcs_error_pulse <= fcs_error_event;
      frame_pulse <= frame_event;
    end
  end

  // write queue overflow per lane, sticky
  logic [LANES-1:0] overflow_pulse;
  logic [LANES-1:0] top_alarm;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      overflow_pulse <= '0;
      top_alarm <= '0;
    end else begin
      overflow_pulse <= writer_overflow_event;
      top_alarm <= (top_alarm & ~(write_top_alarm ? request_data[LANES-1:0] : '0)) | overflow_pulse;
    end
  end

  // group registers
  logic [GROUPS-1:0][3:0]  group_alarm;
  logic [GROUPS-1:0][31:0] group_frames;
  logic [GROUPS-1:0][31:0] group_fcs_errors;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic selected;
    logic [3:0] alarm_set;
    logic [3:0] alarm_clear;

    assign selected = group_index == 4'(g);
    assign alarm_set = {fcs_error_pulse[g], header_error_pulse[g], overrun_pulse[g], loa_pulse[g]};
    assign alarm_clear = (write_group_alarm && selected) ? request_data[3:0] : 4'h0;

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        group_enable[g] <= 1'b0;
        group_port[g] <= 2'd0;
        group_lcas[g] <= 1'b0;
        group_alarm[g] <= 4'h0;
        group_frames[g] <= '0;
        group_fcs_errors[g] <= '0;
      end else begin
        if (write_group_config && selected) begin
          group_enable[g] <= request_data[0];
          group_port[g] <= request_data[2:1];
          group_lcas[g] <= request_data[3];
        end

        // a new event wins over a clear in the same cycle
        group_alarm[g] <= (group_alarm[g] & ~alarm_clear) | alarm_set;

        group_frames[g] <= group_frames[g] + 32'(frame_pulse[g]);
        group_fcs_errors[g] <= group_fcs_errors[g] + 32'(fcs_error_pulse[g]);
      end
    end
  end

  // local read data
  logic [31:0] local_read_data;

  always_comb begin
    local_read_data = '0;
    if (top_page) begin
      case (region)
        4'h0: begin
          if (group_index == 4'h0) begin
            local_read_data = ID_VALUE;
          end else if (group_index == 4'h2) begin
            local_read_data = 32'(lane_in_frame);
          end else if (group_index == 4'h3) begin
            local_read_data = 32'(top_alarm);
          end
        end
        4'h1: begin
          if (group_valid) begin
            local_read_data = {28'd0, group_lcas[group_slot], group_port[group_slot], group_enable[group_slot]};
          end
        end
        4'h2: begin
          if (group_valid) begin
            local_read_data = {19'd0, group_active_count[group_slot], 1'b0, gfp_in_sync[group_slot],
                               group_loa[group_slot], group_released[group_slot]};
          end
        end
        4'h3: begin
          if (group_valid) begin
            local_read_data = {28'd0, group_alarm[group_slot]};
          end
        end
        4'h4: begin
          if (group_valid) begin
            local_read_data = group_frames[group_slot];
          end
        end
        4'h5: begin
          if (group_valid) begin
            local_read_data = group_fcs_errors[group_slot];
          end
        end
        default: local_read_data = '0;
      endcase
    end
  end

  // position masks of the snooped write, where a member of a group from
  // GROUPS up counts as not enabled
  logic                old_enable;
  logic [5:0]          old_position;
  logic                new_enable;
  logic [MEMBERS-1:0]  position_clear;
  logic [MEMBERS-1:0]  position_set;

  assign new_enable = request_data[0] && 32'(request_data[4:1]) < GROUPS;
  assign position_clear = old_enable ? (MEMBERS'(1) << old_position) : '0;
  assign position_set = new_enable ? (MEMBERS'(1) << request_data[10:5]) : '0;

  // access sequencer
  port_state_t state;
  logic [1:0]  lane_select;
  logic [31:0] lane_read_data;

  assign lane_read_data = cfg_rdata[lane_select];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= PORT_IDLE;
      lane_select <= 2'd0;
      cfg_req <= '0;
      cfg_we <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      lcas_refresh <= 1'b0;
      old_enable <= 1'b0;
      old_position <= '0;
      member_config_valid <= 1'b0;
      member_config_index <= '0;
      member_config_value <= '0;
      position_used <= '0;
    end else begin
      cfg_req <= '0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      lcas_refresh <= 1'b0;
      member_config_valid <= 1'b0;

      case (state)
        PORT_IDLE: begin
          if (request_valid && lane_window) begin
            lane_select <= lane_index;
            cfg_req[lane_index] <= 1'b1;
            cfg_addr <= request_address[9:0];
            cfg_wdata <= request_data;

            // read the old member configuration first, to release its position
            if (member_config_write) begin
              cfg_we <= 1'b0;
              state <= PORT_SNOOP;
            end else begin
              cfg_we <= request_write;
              state <= PORT_LANE;
            end
          end else if (request_valid) begin
            reg_ack <= 1'b1;
            reg_rdata <= request_write ? '0 : local_read_data;
            lcas_refresh <= write_control && request_data[0];
          end
        end

        PORT_SNOOP: begin
          if (cfg_ack[lane_select]) begin
            old_enable <= lane_read_data[0] && 32'(lane_read_data[4:1]) < GROUPS;
            old_position <= lane_read_data[10:5];
            cfg_req[lane_select] <= 1'b1;
            cfg_we <= 1'b1;
            state <= PORT_LANE;
          end
        end

        PORT_LANE: begin
          if (cfg_ack[lane_select]) begin
            reg_ack <= 1'b1;
            reg_rdata <= cfg_we ? '0 : lane_read_data;
            state <= PORT_IDLE;

            if (member_config_write) begin
              member_config_valid <= 1'b1;
              member_config_index <= {lane_select, request_address[5:0]};
              member_config_value <= {request_data[18:1], new_enable};
              position_used[lane_select] <= (position_used[lane_select] & ~position_clear) | position_set;
            end
          end
        end

        default: state <= PORT_IDLE;
      endcase
    end
  end

endmodule
