module eos_lane_slot_engine #(
  parameter int ENGINE = 0
) (
  input  logic        clock,
  input  logic        ungated_clock,
  input  logic        reset_n,
  input  logic        in_frame,
  input  logic        early_valid,
  input  logic [3:0]  early_slot,
  input  logic [3:0]  early_port_index,
  input  logic [7:0]  data,
  input  logic        pointer_h1,
  input  logic        pointer_h2,
  input  logic        pointer_h3,
  input  logic        stuff_place,
  input  logic        payload_area,
  input  logic [11:0] area_index,
  input  logic [1:0]  read_state,
  input  logic        read_lom,
  input  logic [63:0]  member_enable,
  input  logic [255:0] member_group,
  input  logic [383:0] member_position,
  input  logic [63:0]  member_release,
  input  logic [63:0]  member_fail,
  output logic [11:0] port_mfi,
  output logic [7:0]  port_sq,
  output logic [3:0]  port_ctrl,
  output logic        port_gid,
  output logic        port_crc_ok,
  output logic        flags_write,
  output logic [3:0]  flags_index,
  output logic [1:0]  flags_state,
  output logic        flags_lom,
  output logic        event_set,
  output logic [3:0]  event_index,
  output logic        busy,
  output logic        pw_valid,
  output logic [7:0]  pw_data,
  output logic [5:0]  pw_position,
  output logic [7:0]  pw_address,
  output logic        gp_valid,
  output logic        gp_counted,
  output logic [3:0]  gp_slot,
  output logic [3:0]  gp_group,
  output logic [23:0] gp_position
);

  localparam logic [1:0] NORM = 2'd0;
  localparam logic [1:0] AIS = 2'd1;
  localparam logic [1:0] LOP = 2'd2;
  localparam logic [9:0] LAST_POINTER = 10'd782;
  localparam logic [9:0] AIS_VALUE = 10'h3ff;
  localparam logic [8:0] LAST_VC_COLUMN = 9'd260;
  localparam logic [3:0] H4_ROW = 4'd5;
  localparam logic [3:0] WRAP_ROW = 4'd9;

  // Two tables, each under 64 bits wide, so that simulation handles every
  // entry as one machine word.
  typedef struct packed {
    logic [9:0]  active;
    logic [9:0]  candidate;
    logic [1:0]  candidate_count;
    logic [2:0]  run_count;
    logic        run_ndf;
    logic [1:0]  justify_hold;
    logic        h1_enabled;
    logic        h1_normal;
    logic        h1_ones;
    logic [1:0]  h1_value;
    logic        increment;
    logic        decrement;
  } pointer_t;

  typedef struct packed {
    logic        aligned;
    logic [3:0]  vc_row;
    logic [8:0]  vc_column;
    logic [11:0] mfi;
    logic [1:0]  mf_count;
    logic        mfi2_seen;
    logic        packet_open;
    logic [3:0]  nibble;
    logic [7:0]  sq;
    logic [3:0]  ctrl;
    logic        gid;
    logic [7:0]  crc;
  } container_t;

  function automatic logic [7:0] crc_nibble(input logic [7:0] crc, input logic [3:0] nibble);
    logic [7:0] value;
    value = crc;
    for (int i = 3; i >= 0; i--) begin
      value = {value[6:0], 1'b0} ^ ((value[7] ^ nibble[i]) ? 8'h07 : 8'h00);
    end
    return value;
  endfunction

  function automatic logic majority(input logic [4:0] bits);
    return (bits[0] & bits[1] & (bits[2] | bits[3] | bits[4]))
         | (bits[2] & bits[3] & (bits[0] | bits[1] | bits[4]))
         | (bits[4] & (bits[0] | bits[1]) & (bits[2] | bits[3]));
  endfunction

  function automatic logic three_of_four(input logic [3:0] bits, input logic [3:0] pattern);
    logic [3:0] same;
    same = ~(bits ^ pattern);
    return (same[0] & same[1] & (same[2] | same[3])) | (same[2] & same[3] & (same[0] | same[1]));
  endfunction

  pointer_t    pointer_read;
  pointer_t    pointer_write;
  pointer_t    pointer;
  container_t  container_read;
  container_t  container_write;
  container_t  container;
  logic        valid;
  logic [3:0]  table_index;

  logic        first_valid;
  logic [7:0]  first_data;
  logic [3:0]  first_slot;
  logic        first_h1;
  logic        first_h2;
  logic        first_h3;
  logic        first_stuff;
  logic        first_payload;
  logic [11:0] first_area;
  logic [1:0]  first_state;
  logic        first_lom;

  logic [9:0]  pointer_value;
  logic [9:0]  flips;
  logic        flips_increment;
  logic        flips_decrement;
  logic [11:0] three_pointer;

  logic        second_valid;
  logic        second_ais;
  logic        second_ais_candidate;
  logic        second_in_range;
  logic        second_increment;
  logic        second_decrement;
  logic        second_equal_active;
  logic        second_equal_candidate;
  logic        second_hit;
  logic [3:0]  second_row_next;
  logic [8:0]  second_column_next;
  logic [11:0] second_mfi_next;
  logic        second_mfi1_match;
  logic        second_mfi2_wrong;
  logic [7:0]  second_crc;
  logic [9:0]  second_active_up;
  logic [9:0]  second_active_down;

  logic [1:0]  state_new;
  logic        lom_new;
  logic        norm;
  logic        data_byte;
  logic        hit_now;
  logic        aligned_data;
  logic        aligned_now;
  logic        vc_start;
  logic [3:0]  row_this;
  logic [8:0]  column_this;
  logic        poh;
  logic        h4;
  logic        c4;
  logic [3:0]  mfi1;
  logic [3:0]  upper;
  logic        expected;
  logic [11:0] mfi_this;

  logic        third_valid;
  logic        third_c4;
  logic        third_fail;
  logic [7:0]  third_data;
  logic [3:0]  third_slot;
  logic [3:0]  third_row;
  logic [8:0]  third_column;
  logic [11:0] third_mfi;
  logic [21:0] mfi_product;
  logic [11:0] position_base;

  logic        fourth_valid;
  logic        fourth_c4;
  logic        fourth_fail;
  logic [7:0]  fourth_data;
  logic [3:0]  fourth_slot;
  logic [5:0]  fourth_member;
  logic [21:0] fourth_product;
  logic [11:0] fourth_base;
  logic [23:0] next_position;
  logic [7:0]  byte_address;

  // Each engine keeps its own copy of the word strobe and table index, taken
  // a cycle early from the sweep, to keep the sweep's fan-out low. The index
  // is on the ungated clock because register reads use it while the lane's
  // gate is closed.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid <= 1'b0;
    end else begin
      valid <= early_valid;
    end
  end

  always_ff @(posedge ungated_clock) begin
    if (!reset_n) begin
      table_index <= '0;
    end else begin
      table_index <= early_valid ? early_slot : early_port_index;
    end
  end

  // Pointer entries are cleared while the lane is out of frame, so that the
  // interpreter starts afresh. Container entries are kept for events that
  // still wait to be read.
  eos_lane_member_table #(
    .WIDTH($bits(pointer_t))
  ) u_pointer_table (
    .clock(clock),
    .reset_n(reset_n && in_frame),
    .read_index(table_index),
    .read_data(pointer_read),
    .write(second_valid),
    .write_index(first_slot),
    .write_data(pointer_write)
  );

  eos_lane_member_table #(
    .WIDTH($bits(container_t))
  ) u_container_table (
    .clock(clock),
    .reset_n(reset_n),
    .read_index(table_index),
    .read_data(container_read),
    .write(second_valid),
    .write_index(first_slot),
    .write_data(container_write)
  );

  assign port_mfi = container_read.mfi;
  assign port_sq = container_read.sq;
  assign port_ctrl = container_read.ctrl;
  assign port_gid = container_read.gid;
  assign port_crc_ok = container_read.crc == 8'd0;

  // member state read
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      first_valid <= 1'b0;
      pointer <= '0;
      container <= '0;
      first_data <= '0;
      first_slot <= '0;
      first_h1 <= 1'b0;
      first_h2 <= 1'b0;
      first_h3 <= 1'b0;
      first_stuff <= 1'b0;
      first_payload <= 1'b0;
      first_area <= '0;
      first_state <= LOP;
      first_lom <= 1'b1;
    end else begin
      first_valid <= valid;
      if (valid) begin
        pointer <= pointer_read;
        container <= container_read;
        first_data <= data;
        first_slot <= table_index;
        first_h1 <= pointer_h1;
        first_h2 <= pointer_h2;
        first_h3 <= pointer_h3;
        first_stuff <= stuff_place;
        first_payload <= payload_area;
        first_area <= area_index;
        first_state <= read_state;
        first_lom <= read_lom;
      end
    end
  end

  // pointer decode and payload precompute
  assign pointer_value = {pointer.h1_value, first_data};
  assign flips = pointer_value ^ pointer.active;
  assign three_pointer = {2'b00, pointer.active} + {1'b0, pointer.active, 1'b0};
  assign flips_increment = majority({flips[9], flips[7], flips[5], flips[3], flips[1]})
                           && !majority({flips[8], flips[6], flips[4], flips[2], flips[0]});
  assign flips_decrement = majority({flips[8], flips[6], flips[4], flips[2], flips[0]})
                           && !majority({flips[9], flips[7], flips[5], flips[3], flips[1]});

  // words are at least two cycles apart, so the first stage holds for both cycles
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      second_valid <= 1'b0;
      second_ais <= 1'b0;
      second_ais_candidate <= 1'b0;
      second_in_range <= 1'b0;
      second_increment <= 1'b0;
      second_decrement <= 1'b0;
      second_equal_active <= 1'b0;
      second_equal_candidate <= 1'b0;
      second_hit <= 1'b0;
      second_row_next <= '0;
      second_column_next <= '0;
      second_mfi_next <= '0;
      second_mfi1_match <= 1'b0;
      second_mfi2_wrong <= 1'b0;
      second_crc <= '0;
      second_active_up <= '0;
      second_active_down <= '0;
    end else begin
      second_valid <= first_valid;
      if (first_valid) begin
        second_ais <= pointer.h1_ones && first_data == 8'hff;
        second_ais_candidate <= pointer.candidate == AIS_VALUE;
        second_in_range <= pointer_value <= LAST_POINTER;
        second_increment <= pointer_value <= LAST_POINTER ? flips_increment : flips == 10'h2aa;
        second_decrement <= pointer_value <= LAST_POINTER ? flips_decrement : flips == 10'h155;
        second_equal_active <= pointer_value == pointer.active;
        second_equal_candidate <= pointer_value == pointer.candidate;
        second_hit <= first_area == three_pointer;
        // past the last byte the count waits for the next J1
        if (container.vc_row == WRAP_ROW) begin
          second_row_next <= WRAP_ROW;
          second_column_next <= '0;
        end else if (container.vc_column == LAST_VC_COLUMN) begin
          second_row_next <= container.vc_row + 4'd1;
          second_column_next <= '0;
        end else begin
          second_row_next <= container.vc_row;
          second_column_next <= container.vc_column + 9'd1;
        end
        second_mfi_next <= container.mfi + 12'd1;
        second_mfi1_match <= first_data[3:0] == container.mfi[3:0];
        second_mfi2_wrong <= first_data[3:1] == 3'd0
                             && first_data[7:4] != (first_data[0] ? container.mfi[7:4] : container.mfi[11:8]);
        second_crc <= crc_nibble(first_data[3:0] == 4'd8 ? 8'd0 : container.crc, first_data[7:4]);
        second_active_up <= pointer.active == LAST_POINTER ? 10'd0 : pointer.active + 10'd1;
        second_active_down <= pointer.active == 10'd0 ? LAST_POINTER : pointer.active - 10'd1;
      end
    end
  end

  // member update
  always_comb begin
    pointer_write = pointer;
    container_write = container;
    state_new = first_state;
    lom_new = first_lom;

    // h1 kept for h2
    if (first_h1) begin
      pointer_write.h1_enabled = three_of_four(first_data[7:4], 4'b1001);
      pointer_write.h1_normal = three_of_four(first_data[7:4], 4'b0110);
      pointer_write.h1_ones = first_data == 8'hff;
      pointer_write.h1_value = first_data[1:0];
      pointer_write.increment = 1'b0;
      pointer_write.decrement = 1'b0;
    end

    // pointer interpretation
    if (first_h2) begin
      pointer_write.justify_hold = pointer.justify_hold == 2'd0 ? 2'd0 : pointer.justify_hold - 2'd1;
      pointer_write.candidate_count = '0;
      pointer_write.run_count = '0;
      if (second_ais) begin
        if (first_state != AIS) begin
          if (second_ais_candidate) begin
            pointer_write.candidate_count = pointer.candidate_count + 2'd1;
            if (pointer.candidate_count == 2'd2) begin
              state_new = AIS;
              pointer_write.candidate_count = '0;
            end
          end else begin
            pointer_write.candidate = AIS_VALUE;
            pointer_write.candidate_count = 2'd1;
          end
        end
      end else if (first_state != LOP && pointer.h1_enabled && second_in_range) begin
        // new data flag
        state_new = NORM;
        pointer_write.active = pointer_value;
        pointer_write.justify_hold = 2'd3;
        pointer_write.run_ndf = 1'b1;
        pointer_write.run_count = 3'd1;
        if (first_state == NORM && pointer.run_ndf) begin
          pointer_write.run_count = pointer.run_count + 3'd1;
          if (pointer.run_count == 3'd7) begin
            state_new = LOP;
            pointer_write.run_count = '0;
          end
        end
      end else if (first_state == NORM && pointer.h1_normal && second_equal_active) begin
        // normal pointer, runs restart
      end else if (first_state == NORM && pointer.h1_normal && pointer.justify_hold == 2'd0 && second_increment) begin
        pointer_write.active = second_active_up;
        pointer_write.increment = 1'b1;
        pointer_write.justify_hold = 2'd3;
      end else if (first_state == NORM && pointer.h1_normal && pointer.justify_hold == 2'd0 && second_decrement) begin
        pointer_write.active = second_active_down;
        pointer_write.decrement = 1'b1;
        pointer_write.justify_hold = 2'd3;
      end else begin
        // invalid pointer, a new value included
        if (first_state != LOP) begin
          pointer_write.run_ndf = 1'b0;
          pointer_write.run_count = 3'd1;
          if (!pointer.run_ndf) begin
            pointer_write.run_count = pointer.run_count + 3'd1;
            if (pointer.run_count == 3'd7) begin
              state_new = LOP;
              pointer_write.run_count = '0;
            end
          end
        end
        if (pointer.h1_normal && second_in_range) begin
          if (second_equal_candidate) begin
            pointer_write.candidate_count = pointer.candidate_count + 2'd1;
            if (pointer.candidate_count == 2'd2) begin
              state_new = NORM;
              pointer_write.active = pointer_value;
              pointer_write.candidate_count = '0;
              pointer_write.run_count = '0;
            end
          end else begin
            pointer_write.candidate = pointer_value;
            pointer_write.candidate_count = 2'd1;
          end
        end
      end
    end

    // virtual container position
    // The H2 byte carries no data, so data bytes take the state from before
    // the H2 byte and only the alignment waits for the new state. This keeps
    // the pointer interpreter out of the multiframe logic's path.
    norm = first_state == NORM;
    data_byte = norm && ((first_payload && !(first_stuff && pointer.increment))
                         || (first_h3 && pointer.decrement));
    hit_now = data_byte && second_hit;
    aligned_data = norm && (container.aligned || hit_now);
    aligned_now = first_h2 ? state_new == NORM && container.aligned : aligned_data;
    vc_start = hit_now;
    row_this = vc_start ? 4'd0 : container.vc_row;
    column_this = vc_start ? 9'd0 : container.vc_column;
    mfi_this = vc_start ? second_mfi_next : container.mfi;
    poh = column_this == 9'd0;
    h4 = data_byte && aligned_data && poh && row_this == H4_ROW;
    c4 = data_byte && aligned_data && !poh;
    container_write.aligned = aligned_now;
    container_write.mfi = mfi_this;
    if (data_byte) begin
      if (vc_start) begin
        container_write.vc_row = 4'd0;
        container_write.vc_column = 9'd1;
      end else begin
        container_write.vc_row = second_row_next;
        container_write.vc_column = second_column_next;
      end
    end

    // multiframe and control packet
    mfi1 = first_data[3:0];
    upper = first_data[7:4];
    expected = second_mfi1_match;
    event_set = 1'b0;
    if (!aligned_now) begin
      lom_new = 1'b1;
      container_write.mf_count = '0;
      container_write.mfi2_seen = 1'b0;
      container_write.packet_open = 1'b0;
    end else if (h4) begin
      if (expected && (mfi1 == 4'd0 || mfi1 == 4'd14)) begin
        container_write.nibble = upper;
      end

      if (!first_lom) begin
        // in multiframe the count runs on and H4 is only checked
        if (expected && !second_mfi2_wrong) begin
          container_write.mf_count = '0;
        end else if (expected || container.mf_count == 2'd1) begin
          lom_new = 1'b1;
          container_write.mf_count = '0;
          container_write.mfi2_seen = 1'b0;
          container_write.mfi[3:0] = mfi1;
        end else begin
          container_write.mf_count = 2'd1;
        end
      end else if (expected) begin
        // hunt, MFI2 taken at MFI1 = 1 after a checked MFI1 = 0
        if (container.mf_count != 2'd2) begin
          container_write.mf_count = container.mf_count + 2'd1;
        end
        if (mfi1 == 4'd1 && container.mf_count != 2'd0) begin
          container_write.mfi = {container.nibble, upper, mfi1};
          container_write.mfi2_seen = 1'b1;
        end
        if (container.mf_count != 2'd0 && (container.mfi2_seen || (mfi1 == 4'd1))) begin
          lom_new = 1'b0;
          container_write.mf_count = '0;
        end
      end else begin
        container_write.mfi[3:0] = mfi1;
        container_write.mf_count = '0;
      end

      if (!lom_new && expected) begin
        container_write.crc = second_crc;
        case (mfi1)
          4'd2: container_write.ctrl = upper;
          4'd3: container_write.gid = upper[0];
          4'd15: container_write.sq = {container.nibble, upper};
          default: begin
          end
        endcase
        if (mfi1 == 4'd8) begin
          container_write.packet_open = 1'b1;
        end else if (mfi1 == 4'd7) begin
          container_write.packet_open = 1'b0;
          event_set = second_valid && container.packet_open;
        end
      end else begin
        container_write.packet_open = 1'b0;
      end
    end
  end

  assign flags_write = second_valid;
  assign flags_index = first_slot;
  assign flags_state = state_new;
  assign flags_lom = lom_new;
  assign event_index = first_slot;

  // position of the member's next byte
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      third_valid <= 1'b0;
      third_c4 <= 1'b0;
      third_fail <= 1'b1;
      third_data <= '0;
      third_slot <= '0;
      third_row <= '0;
      third_column <= '0;
      third_mfi <= '0;
    end else begin
      third_valid <= second_valid;
      if (second_valid) begin
        third_c4 <= c4 && !lom_new;
        third_fail <= state_new != NORM || lom_new;
        third_data <= first_data;
        third_slot <= first_slot;
        // the position after the last byte is the next VC-4's first, 0 after MFI 4095
        if (container_write.vc_row == WRAP_ROW) begin
          third_row <= '0;
          third_mfi <= second_mfi_next;
        end else begin
          third_row <= container_write.vc_row;
          third_mfi <= container_write.mfi;
        end
        third_column <= container_write.vc_column;
      end
    end
  end

  // N = MFI x 2340 + k, with 2340 = 4 x 585 and k = row x 260 + column - 1
  assign mfi_product = {10'd0, third_mfi} + {7'd0, third_mfi, 3'd0} + {4'd0, third_mfi, 6'd0}
                     + {1'b0, third_mfi, 9'd0};
  assign position_base = {third_row, 8'd0} + {6'd0, third_row, 2'd0}
                       + (third_column == 9'd0 ? 12'd0 : {3'd0, third_column} - 12'd1);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      fourth_valid <= 1'b0;
      fourth_c4 <= 1'b0;
      fourth_fail <= 1'b1;
      fourth_data <= '0;
      fourth_slot <= '0;
      fourth_product <= '0;
      fourth_base <= '0;
    end else begin
      fourth_valid <= third_valid;
      if (third_valid) begin
        fourth_c4 <= third_c4;
        fourth_fail <= third_fail;
        fourth_data <= third_data;
        fourth_slot <= third_slot;
        fourth_product <= mfi_product;
        fourth_base <= position_base;
      end
    end
  end

  // slot i of engine b is member 4i + b
  assign fourth_member = {fourth_slot, 2'(ENGINE)};
  assign next_position = {fourth_product, 2'b00} + {12'd0, fourth_base};
  assign byte_address = {fourth_product[5:0], 2'b00} + fourth_base[7:0] - 8'd1;

  // payload bytes and group positions
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pw_valid <= 1'b0;
      pw_data <= '0;
      pw_position <= '0;
      pw_address <= '0;
      gp_valid <= 1'b0;
      gp_counted <= 1'b0;
      gp_slot <= '0;
      gp_group <= '0;
      gp_position <= '0;
    end else begin
      pw_valid <= fourth_valid && fourth_c4 && member_enable[fourth_member]
                  && !member_fail[fourth_member];
      gp_valid <= fourth_valid;
      if (fourth_valid) begin
        pw_data <= fourth_data;
        pw_position <= member_position[6 * fourth_member +: 6];
        pw_address <= byte_address;
        gp_counted <= member_enable[fourth_member] && member_release[fourth_member]
                      && !member_fail[fourth_member] && !fourth_fail;
        gp_slot <= fourth_slot;
        gp_group <= member_group[4 * fourth_member +: 4];
        gp_position <= next_position;
      end
    end
  end

  assign busy = first_valid || second_valid || third_valid || fourth_valid || pw_valid || gp_valid;

endmodule
