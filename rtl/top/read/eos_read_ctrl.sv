module eos_read_ctrl
  import eos_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  input  logic [LANES-1:0] gp_valid,
  input  logic [GROUP_BITS*LANES-1:0] gp_group,
  input  logic [LANES-1:0] gp_present,
  input  logic [POSITION_BITS*LANES-1:0] gp_min,
  input  logic [POSITION_BITS*LANES-1:0] gp_max,

  input  logic [GROUPS-1:0] group_enable,
  input  logic [2*GROUPS-1:0] group_port,
  input  logic [3:0] fifo_almost_full,

  input  logic sw_valid,
  input  logic [GROUP_BITS-1:0] sw_group,
  input  logic sw_half,
  input  logic [5:0] sw_base,
  input  logic [8:0] sw_count,
  input  logic [POSITION_BITS-1:0] sw_position,
  input  logic sw_now,

  input  logic table_write,
  input  logic [6:0] table_address,
  input  logic [63:0] table_data,

  output logic pointer_enable,
  output logic pointer_write,
  output logic [6:0] pointer_address,
  output logic [63:0] pointer_write_data,
  input  logic [63:0] pointer_read_data,

  output logic [4*LANES-1:0] rc_read,
  output logic [7:0] rc_address,
  input  logic [4*LANES-1:0] rc_grant,
  input  logic [512*LANES-1:0] bank_data,

  output logic rd_valid,
  output logic [GROUP_BITS-1:0] rd_group,
  output logic [63:0] rd_data,
  output logic [3:0] rd_count,
  output logic [1:0] rd_port,
  output logic [POSITION_BITS-1:0] rd_position,
  output logic group_flush_valid,
  output logic [GROUP_BITS-1:0] group_flush_group,

  output logic [POSITION_BITS*GROUPS-1:0] read_position,
  output logic [GROUPS-1:0] group_released,
  output logic [GROUPS-1:0] group_loa,
  output logic [GROUPS-1:0] loa_event,
  output logic [GROUPS-1:0] overrun_event
);

  localparam int GROUP_INDEX = $clog2(GROUPS);
  localparam int STEP_BITS = 5;
  localparam int AVAIL_BITS = 9;
  localparam int STEP_BYTES = 8;
  localparam int LANE_BYTES = 16;
  localparam int BANKS = 4;
  localparam int SPREAD_BITS = 9;

  // N runs from 0 to 4096 x 2340 - 1 and then wraps
  localparam logic [POSITION_BITS-1:0] POSITION_LAST = 24'd9584639;
  localparam logic signed [POSITION_BITS:0] MODULUS = 25'sd9584640;
  localparam logic signed [POSITION_BITS:0] HALF = 25'sd4792320;
  localparam logic signed [POSITION_BITS:0] WINDOW_LIMIT = 25'sd256;
  localparam logic signed [POSITION_BITS:0] AVAIL_LIMIT = 25'sd511;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ALIGN = 2'd1;
  localparam logic [1:0] STATE_RUN = 2'd2;

  // sign of later - earlier - bound, one adder per bound to keep the checks shallow
  function automatic logic below(
    input logic [POSITION_BITS-1:0] later,
    input logic [POSITION_BITS-1:0] earlier,
    input logic signed [POSITION_BITS+1:0] bound
  );
    logic signed [POSITION_BITS+1:0] value;
    value = $signed({2'b00, later}) - $signed({2'b00, earlier}) - bound;
    return value[POSITION_BITS+1];
  endfunction

  // modular order and distance of two positions
  function automatic logic at_or_past(
    input logic [POSITION_BITS-1:0] later,
    input logic [POSITION_BITS-1:0] earlier
  );
    return (!below(later, earlier, '0) && below(later, earlier, (POSITION_BITS+2)'(HALF)))
           || below(later, earlier, -(POSITION_BITS+2)'(HALF));
  endfunction

  function automatic logic distance_at_most(
    input logic [POSITION_BITS-1:0] later,
    input logic [POSITION_BITS-1:0] earlier,
    input logic signed [POSITION_BITS:0] limit
  );
    return (!below(later, earlier, '0) && below(later, earlier, (POSITION_BITS+2)'(limit) + 1))
           || (below(later, earlier, '0) && below(later, earlier, (POSITION_BITS+2)'(limit - MODULUS) + 1));
  endfunction

  // lane reports, lane k group g at index GROUPS x k + g
  logic [LANES*GROUPS-1:0] lane_present;
  logic [POSITION_BITS*LANES*GROUPS-1:0] lane_min;
  logic [SPREAD_BITS*LANES*GROUPS-1:0] lane_spread;

  // the maximum is kept as its distance above the minimum, and a distance
  // past the window saturates at 257, which still fails the spread check
  logic [SPREAD_BITS*LANES-1:0] report_spread;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [SPREAD_BITS-1:0] delta;
      delta = gp_max[POSITION_BITS*k +: SPREAD_BITS] - gp_min[POSITION_BITS*k +: SPREAD_BITS];
      if (distance_at_most(gp_max[POSITION_BITS*k +: POSITION_BITS], gp_min[POSITION_BITS*k +: POSITION_BITS], WINDOW_LIMIT)) begin
        report_spread[SPREAD_BITS*k +: SPREAD_BITS] = delta;
      end else begin
        report_spread[SPREAD_BITS*k +: SPREAD_BITS] = SPREAD_BITS'(WINDOW_LIMIT + 1);
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int k = 0; k < LANES; k++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (!reset_n) begin
          lane_present[GROUPS*k+g] <= 1'b0;
        end else if (gp_valid[k] && gp_group[GROUP_BITS*k +: GROUP_BITS] == GROUP_BITS'(g)) begin
          lane_present[GROUPS*k+g] <= gp_present[k];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int k = 0; k < LANES; k++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (gp_valid[k] && gp_group[GROUP_BITS*k +: GROUP_BITS] == GROUP_BITS'(g)) begin
          lane_min[POSITION_BITS*(GROUPS*k+g) +: POSITION_BITS] <= gp_min[POSITION_BITS*k +: POSITION_BITS];
          lane_spread[SPREAD_BITS*(GROUPS*k+g) +: SPREAD_BITS] <= report_spread[SPREAD_BITS*k +: SPREAD_BITS];
        end
      end
    end
  end

  // group state, gathered from the group blocks below
  logic [POSITION_BITS*GROUPS-1:0] position_all;
  logic [POSITION_BITS*GROUPS-1:0] position_plus_all;
  logic [GROUPS-1:0] advance_all;
  logic [GROUPS-1:0] flush_pending;
  logic [GROUPS-1:0] eligible;

  // alignment check, one group per cycle in three stages
  logic [GROUP_INDEX-1:0] check_group;
  logic check_valid;
  logic [GROUP_INDEX-1:0] check_group_selected;
  logic [LANES-1:0] check_present;
  logic [POSITION_BITS*LANES-1:0] check_min;
  logic [POSITION_BITS*LANES-1:0] check_max;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      check_group <= '0;
      check_valid <= 1'b0;
    end else begin
      check_group <= (check_group == GROUP_INDEX'(GROUPS - 1)) ? '0 : check_group + 1'b1;
      check_valid <= 1'b1;
    end
  end

  // reports selected a cycle early, as the lane registers will then hold them
  logic [GROUP_INDEX-1:0] check_next;
  logic [LANES-1:0] early_present;
  logic [POSITION_BITS*LANES-1:0] early_min;
  logic [SPREAD_BITS*LANES-1:0] early_spread;

  assign check_next = (!reset_n || check_group == GROUP_INDEX'(GROUPS - 1)) ? '0 : check_group + 1'b1;

  always_ff @(posedge clock) begin
    for (int k = 0; k < LANES; k++) begin
      if (gp_valid[k] && gp_group[GROUP_BITS*k +: GROUP_BITS] == GROUP_BITS'(check_next)) begin
        early_present[k] <= reset_n && gp_present[k];
        early_min[POSITION_BITS*k +: POSITION_BITS] <= gp_min[POSITION_BITS*k +: POSITION_BITS];
        early_spread[SPREAD_BITS*k +: SPREAD_BITS] <= report_spread[SPREAD_BITS*k +: SPREAD_BITS];
      end else begin
        early_present[k] <= reset_n && lane_present[GROUPS*k + int'(check_next)];
        early_min[POSITION_BITS*k +: POSITION_BITS] <= lane_min[POSITION_BITS*(GROUPS*k + int'(check_next)) +: POSITION_BITS];
        early_spread[SPREAD_BITS*k +: SPREAD_BITS] <= lane_spread[SPREAD_BITS*(GROUPS*k + int'(check_next)) +: SPREAD_BITS];
      end
    end
  end

  // maximum rebuilt from the minimum, N wraps at 4096 x 2340
  logic [POSITION_BITS*LANES-1:0] select_min;
  logic [POSITION_BITS*LANES-1:0] select_max;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [POSITION_BITS-1:0] sum;
      logic [POSITION_BITS+1:0] wrapped;
      select_min[POSITION_BITS*k +: POSITION_BITS] = early_min[POSITION_BITS*k +: POSITION_BITS];
      sum = select_min[POSITION_BITS*k +: POSITION_BITS] + POSITION_BITS'(early_spread[SPREAD_BITS*k +: SPREAD_BITS]);
      // wrapped sum, if not negative
      wrapped = {2'b00, select_min[POSITION_BITS*k +: POSITION_BITS]}
                + (POSITION_BITS+2)'(early_spread[SPREAD_BITS*k +: SPREAD_BITS]) - (POSITION_BITS+2)'(MODULUS);
      if (!wrapped[POSITION_BITS+1]) begin
        select_max[POSITION_BITS*k +: POSITION_BITS] = wrapped[POSITION_BITS-1:0];
      end else begin
        select_max[POSITION_BITS*k +: POSITION_BITS] = sum;
      end
    end
  end

  always_ff @(posedge clock) begin
    check_group_selected <= check_group;
    check_present <= early_present;
    check_min <= select_min;
    check_max <= select_max;
  end

  // earliest minimum and latest maximum over present lanes
  logic [1:0] pair_present;
  logic [2*POSITION_BITS-1:0] pair_low;
  logic [2*POSITION_BITS-1:0] pair_high;
  logic span_present;
  logic [POSITION_BITS-1:0] span_low;
  logic [POSITION_BITS-1:0] span_high;
  logic [POSITION_BITS-1:0] first_min;
  logic [POSITION_BITS-1:0] second_min;
  logic [POSITION_BITS-1:0] first_max;
  logic [POSITION_BITS-1:0] second_max;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      first_min = check_min[POSITION_BITS*(2*h) +: POSITION_BITS];
      second_min = check_min[POSITION_BITS*(2*h+1) +: POSITION_BITS];
      first_max = check_max[POSITION_BITS*(2*h) +: POSITION_BITS];
      second_max = check_max[POSITION_BITS*(2*h+1) +: POSITION_BITS];
      pair_present[h] = check_present[2*h] || check_present[2*h+1];
      if (!check_present[2*h]) begin
        pair_low[POSITION_BITS*h +: POSITION_BITS] = second_min;
        pair_high[POSITION_BITS*h +: POSITION_BITS] = second_max;
      end else if (!check_present[2*h+1]) begin
        pair_low[POSITION_BITS*h +: POSITION_BITS] = first_min;
        pair_high[POSITION_BITS*h +: POSITION_BITS] = first_max;
      end else begin
        pair_low[POSITION_BITS*h +: POSITION_BITS] = at_or_past(second_min, first_min) ? first_min : second_min;
        pair_high[POSITION_BITS*h +: POSITION_BITS] = at_or_past(first_max, second_max) ? first_max : second_max;
      end
    end
    span_present = |pair_present;
    if (!pair_present[0]) begin
      span_low = pair_low[POSITION_BITS +: POSITION_BITS];
      span_high = pair_high[POSITION_BITS +: POSITION_BITS];
    end else if (!pair_present[1]) begin
      span_low = pair_low[0 +: POSITION_BITS];
      span_high = pair_high[0 +: POSITION_BITS];
    end else begin
      span_low = at_or_past(pair_low[POSITION_BITS +: POSITION_BITS], pair_low[0 +: POSITION_BITS])
                 ? pair_low[0 +: POSITION_BITS] : pair_low[POSITION_BITS +: POSITION_BITS];
      span_high = at_or_past(pair_high[0 +: POSITION_BITS], pair_high[POSITION_BITS +: POSITION_BITS])
                  ? pair_high[0 +: POSITION_BITS] : pair_high[POSITION_BITS +: POSITION_BITS];
    end
  end

  logic judge_valid;
  logic [GROUP_INDEX-1:0] judge_group;
  logic judge_present;
  logic [POSITION_BITS-1:0] judge_low;
  logic [POSITION_BITS-1:0] judge_high;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      judge_valid <= 1'b0;
    end else begin
      judge_valid <= check_valid;
    end
  end

  always_ff @(posedge clock) begin
    judge_group <= check_group_selected;
    judge_present <= span_present;
    judge_low <= span_low;
    judge_high <= span_high;
  end

  // the judged group's read position is registered a cycle early, with that
  // cycle's advance. The group judged in that cycle is always another one, so
  // no alignment can move this position in between.
  logic [POSITION_BITS-1:0] judge_position;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      judge_position <= '0;
    end else if (advance_all[check_group_selected]) begin
      judge_position <= position_plus_all[POSITION_BITS*check_group_selected +: POSITION_BITS];
    end else begin
      judge_position <= position_all[POSITION_BITS*check_group_selected +: POSITION_BITS];
    end
  end

  // window checks against the group's read position
  logic [AVAIL_BITS-1:0] lead_delta;
  logic lead_past;
  logic lead_near;
  logic [AVAIL_BITS-1:0] lead_less_low;
  logic spread_over;
  logic ahead_over;
  logic [AVAIL_BITS-1:0] lead;
  logic [AVAIL_BITS-1:0] lead_less;

  always_comb begin
    lead_delta = judge_low[AVAIL_BITS-1:0] - judge_position[AVAIL_BITS-1:0];
    lead_past = at_or_past(judge_low, judge_position);
    lead_near = distance_at_most(judge_low, judge_position, AVAIL_LIMIT);
    lead_less_low = judge_low[AVAIL_BITS-1:0] + ~judge_position[AVAIL_BITS-1:0];
    spread_over = !distance_at_most(judge_high, judge_low, WINDOW_LIMIT);
    ahead_over = at_or_past(judge_high, judge_position) && !distance_at_most(judge_high, judge_position, WINDOW_LIMIT);
    if (!judge_present || !lead_past) begin
      lead = '0;
    end else if (lead_near) begin
      lead = lead_delta;
    end else begin
      lead = '1;
    end
    // lead less one, floored at zero
    if (!judge_present || !lead_past || judge_low == judge_position) begin
      lead_less = '0;
    end else if (lead_near) begin
      lead_less = lead_less_low;
    end else begin
      lead_less = AVAIL_BITS'(AVAIL_LIMIT - 1);
    end
  end

  // holdback by client port
  logic [3:0] almost_full;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      almost_full <= '0;
    end else begin
      almost_full <= fifo_almost_full;
    end
  end

  // step scheduling
  logic [GROUP_INDEX-1:0] last_served;
  logic chosen_valid;
  logic [GROUP_INDEX-1:0] chosen;
  logic flush_any;
  logic [GROUP_INDEX-1:0] flush_chosen;
  logic room;
  logic issue_step;
  logic issue_flush;
  logic [GROUPS-1:0] pick;
  logic [4*GROUPS-1:0] step_count_all;
  logic [7*GROUPS-1:0] step_address_all;
  logic [3:0] step_count;
  logic [POSITION_BITS-1:0] chosen_position;
  logic [6:0] step_address;

  logic transfer_valid;
  logic transfer_read;
  logic [GROUP_INDEX-1:0] transfer_group;
  logic [1:0] transfer_port;
  logic [POSITION_BITS-1:0] transfer_position;
  logic [3:0] transfer_count;
  logic transfer_flush;

  logic [1:0] queue_count;

  // round robin from the group after the last one served, one-hot
  logic [GROUPS-1:0] eligible_after;
  logic [GROUPS-1:0] below_any;
  logic [GROUPS-1:0] below_after;
  logic seen_any;
  logic seen_after;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      eligible_after[g] = eligible[g] && GROUP_INDEX'(g) > last_served;
    end
    seen_any = 1'b0;
    seen_after = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      below_any[g] = seen_any;
      below_after[g] = seen_after;
      seen_any = seen_any || eligible[g];
      seen_after = seen_after || eligible_after[g];
    end
    chosen_valid = |eligible;
    pick = (|eligible_after) ? eligible_after & ~below_after : eligible & ~below_any;
    chosen = '0;
    for (int g = 0; g < GROUPS; g++) begin
      chosen = chosen | (pick[g] ? GROUP_INDEX'(g) : '0);
    end
    flush_any = |flush_pending;
    flush_chosen = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (flush_pending[g]) begin
        flush_chosen = GROUP_INDEX'(g);
      end
    end
  end

  // at most two entries may wait behind the step in progress
  assign room = queue_count == 2'd0 || (queue_count == 2'd1 && !transfer_valid);
  assign issue_flush = room && flush_any;
  assign issue_step = room && !flush_any && chosen_valid && !table_write;

  always_comb begin
    step_count = '0;
    step_address = '0;
    chosen_position = '0;
    for (int g = 0; g < GROUPS; g++) begin
      step_count = step_count | (pick[g] ? step_count_all[4*g +: 4] : '0);
      step_address = step_address | (pick[g] ? step_address_all[7*g +: 7] : '0);
      chosen_position = chosen_position | (pick[g] ? position_all[POSITION_BITS*g +: POSITION_BITS] : '0);
    end
  end

  // pointer table port, table writes first
  assign pointer_enable = table_write || issue_step;
  assign pointer_write = table_write;
  assign pointer_address = table_write ? table_address : step_address;
  assign pointer_write_data = table_data;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      last_served <= '0;
    end else if (issue_step) begin
      last_served <= chosen;
    end
  end

  // per group state
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [1:0] state;
    logic [POSITION_BITS-1:0] position;
    logic [STEP_BITS-1:0] step;
    logic [AVAIL_BITS-1:0] avail;
    logic table_half;
    logic [5:0] table_base;
    logic [8:0] member_count;
    logic switch_valid;
    logic switch_now;
    logic switch_half;
    logic [5:0] switch_base;
    logic [8:0] switch_count;
    logic [POSITION_BITS-1:0] switch_position;
    logic [STEP_BITS-1:0] last_step;
    logic switch_due;
    logic at_switch;
    logic align_now;
    logic [POSITION_BITS-1:0] switch_position_next;
    logic judged;
    logic issued;
    logic advance;
    logic judged_run;
    logic [AVAIL_BITS-1:0] avail_less;
    logic spread_reported;

    // the increment is kept as its own net so that synthesis leaves the
    // issue decision as the last select rather than the carry input
    (* keep *) logic [POSITION_BITS-1:0] position_plus;

    assign position_plus = (position == POSITION_LAST) ? '0 : position + 1'b1;

    assign last_step = STEP_BITS'((member_count - 9'd1) >> 3);
    assign switch_due = switch_valid && step == '0 && (switch_now || at_switch);

    // position == switch_position, from both next values
    assign align_now = state == STATE_ALIGN && group_enable[g] && member_count != '0
                       && judged && judge_present && !spread_over;
    assign switch_position_next = (sw_valid && sw_group == GROUP_BITS'(g)) ? sw_position : switch_position;

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        at_switch <= switch_position_next == '0;
      end else if (align_now) begin
        at_switch <= switch_position_next == judge_low;
      end else if (advance) begin
        at_switch <= switch_position_next == position_plus;
      end else begin
        at_switch <= switch_position_next == position;
      end
    end
    assign eligible[g] = state == STATE_RUN && group_enable[g] && avail != '0 && member_count != '0
                         && !switch_due && !flush_pending[g] && !almost_full[group_port[2*g +: 2]];
    assign judged = judge_valid && judge_group == GROUP_INDEX'(g);
    assign issued = issue_step && pick[g];
    assign advance = issued && step == last_step;
    assign judged_run = judged && state == STATE_RUN;
    assign avail_less = (avail == '0) ? '0 : avail - 1'b1;

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        state <= STATE_IDLE;
        position <= '0;
        step <= '0;
        avail <= '0;
        flush_pending[g] <= 1'b0;
        loa_event[g] <= 1'b0;
        overrun_event[g] <= 1'b0;
        table_half <= 1'b0;
        table_base <= '0;
        member_count <= '0;
        switch_valid <= 1'b0;
        switch_now <= 1'b0;
        spread_reported <= 1'b0;
      end else begin
        loa_event[g] <= 1'b0;
        overrun_event[g] <= 1'b0;

        // step issue
        if (issued) begin
          step <= advance ? '0 : step + 1'b1;
        end
        if (advance) begin
          position <= position_plus;
        end
        if (advance) begin
          avail <= judged_run ? lead_less : avail_less;
        end else begin
          avail <= judged_run ? lead : avail;
        end

        if (issue_flush && flush_chosen == GROUP_INDEX'(g)) begin
          flush_pending[g] <= 1'b0;
        end

        // alignment
        case (state)
          STATE_IDLE: begin
            spread_reported <= 1'b0;
            if (group_enable[g] && member_count != '0) begin
              state <= STATE_ALIGN;
            end
          end
          // a group whose members are spread beyond the window before it has
          // ever run raises the alarm once as well
          STATE_ALIGN: begin
            if (!group_enable[g] || member_count == '0) begin
              state <= STATE_IDLE;
            end else if (judged && judge_present && !spread_over) begin
              state <= STATE_RUN;
              position <= judge_low;
              step <= '0;
              avail <= '0;
              switch_now <= 1'b1;
              spread_reported <= 1'b0;
            end else if (judged && judge_present && !spread_reported) begin
              loa_event[g] <= 1'b1;
              spread_reported <= 1'b1;
            end
          end
          STATE_RUN: begin
            if (!group_enable[g] || member_count == '0) begin
              state <= STATE_IDLE;
              step <= '0;
              flush_pending[g] <= 1'b1;
            end else if (judged && judge_present && (spread_over || ahead_over)) begin
              state <= STATE_ALIGN;
              step <= '0;
              flush_pending[g] <= 1'b1;
              loa_event[g] <= spread_over;
              overrun_event[g] <= !spread_over;
              spread_reported <= spread_over;
            end
          end
          default: begin
            state <= STATE_IDLE;
          end
        endcase

        // table switch
        if (switch_due) begin
          table_half <= switch_half;
          table_base <= switch_base;
          member_count <= switch_count;
          switch_valid <= 1'b0;
        end
        if (sw_valid && sw_group == GROUP_BITS'(g)) begin
          switch_valid <= 1'b1;
          switch_now <= sw_now;
        end
      end
    end

    always_ff @(posedge clock) begin
      if (sw_valid && sw_group == GROUP_BITS'(g)) begin
        switch_half <= sw_half;
        switch_base <= sw_base;
        switch_count <= sw_count;
        switch_position <= sw_position;
      end
    end

    assign position_all[POSITION_BITS*g +: POSITION_BITS] = position;
    assign position_plus_all[POSITION_BITS*g +: POSITION_BITS] = position_plus;
    assign advance_all[g] = advance;
    assign step_count_all[4*g +: 4] = (step == last_step && member_count[2:0] != 3'd0) ? {1'b0, member_count[2:0]} : 4'd8;
    assign step_address_all[7*g +: 7] = {table_half, table_base + 6'(step)};

    assign read_position[POSITION_BITS*g +: POSITION_BITS] = position;
    assign group_released[g] = state == STATE_RUN;
    assign group_loa[g] = state == STATE_ALIGN;
  end

  // table read in flight
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      transfer_valid <= 1'b0;
      transfer_read <= 1'b0;
    end else begin
      transfer_valid <= issue_step || issue_flush;
      transfer_read <= issue_step;
    end
  end

  always_ff @(posedge clock) begin
    transfer_group <= issue_flush ? flush_chosen : chosen;
    transfer_port <= group_port[2*chosen +: 2];
    transfer_position <= chosen_position;
    transfer_count <= issue_flush ? 4'd0 : step_count;
    transfer_flush <= issue_flush;
  end

  // steps in a ring of three entries, the one in progress and up to two
  // behind it; a step's grant moves only the read index, never the entries
  typedef struct packed {
    logic [63:0] entry;
    logic [GROUP_INDEX-1:0] group;
    logic [1:0] port;
    logic [POSITION_BITS-1:0] position;
    logic [3:0] count;
    logic flush;
  } step_t;

  localparam int RING = 3;

  step_t transfer_step;
  step_t ring [RING];
  logic [STEP_BYTES*STEP_BYTES-1:0] transfer_conflict;
  logic [STEP_BYTES*STEP_BYTES-1:0] ring_conflict [RING];
  logic [1:0] ring_read;
  logic [1:0] ring_write;
  logic [1:0] ring_next;
  logic [1:0] ring_count;

  assign transfer_step.entry = transfer_read ? pointer_read_data : '0;
  assign transfer_step.group = transfer_group;
  assign transfer_step.port = transfer_port;
  assign transfer_step.position = transfer_position;
  assign transfer_step.count = transfer_count;
  assign transfer_step.flush = transfer_flush;

  // two bytes on one lane and byte lane: the lower one goes first, and the
  // pairs are found on arrival to keep them out of the grant loop
  always_comb begin
    for (int i = 0; i < STEP_BYTES; i++) begin
      for (int p = 0; p < STEP_BYTES; p++) begin
        transfer_conflict[STEP_BYTES*i+p] = p < i
          && transfer_step.entry[8*p+6 +: 2] == transfer_step.entry[8*i+6 +: 2]
          && transfer_step.entry[8*p +: 4] == transfer_step.entry[8*i +: 4];
      end
    end
  end

  logic step_valid;
  logic step_done;
  logic step_load;
  logic head_stored;
  logic head_valid;
  logic [63:0] head_entry;
  logic [STEP_BYTES*STEP_BYTES-1:0] head_conflict;
  logic [3:0] head_count;
  logic [7:0] head_address;
  logic [7:0] step_bank_address;

  assign step_valid = ring_count != 2'd0;
  assign ring_next = (ring_read == 2'(RING - 1)) ? 2'd0 : ring_read + 2'd1;
  assign head_stored = ring_count > 2'(step_valid);
  assign head_entry = head_stored ? ring[ring_next].entry : transfer_step.entry;
  assign head_conflict = head_stored ? ring_conflict[ring_next] : transfer_conflict;
  assign head_count = head_stored ? ring[ring_next].count : transfer_step.count;
  assign head_address = head_stored ? ring[ring_next].position[7:0] : transfer_step.position[7:0];
  assign head_valid = head_stored || transfer_valid;
  assign queue_count = step_valid ? ring_count - 2'd1 : 2'd0;
  assign step_load = !step_valid || step_done;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ring_read <= '0;
      ring_write <= '0;
      ring_count <= '0;
    end else begin
      if (transfer_valid) begin
        ring_write <= (ring_write == 2'(RING - 1)) ? 2'd0 : ring_write + 2'd1;
      end
      if (step_done) begin
        ring_read <= ring_next;
      end
      ring_count <= ring_count + 2'(transfer_valid) - 2'(step_done);
    end
  end

  always_ff @(posedge clock) begin
    if (transfer_valid) begin
      ring[ring_write] <= transfer_step;
      ring_conflict[ring_write] <= transfer_conflict;
    end
  end

  // step in progress, byte i from lane [8i+7:8i+6], bank [8i+5:8i+4], byte lane [8i+3:8i]
  logic [63:0] step_entry;
  logic [GROUP_INDEX-1:0] step_group;
  logic [1:0] step_port;
  logic [POSITION_BITS-1:0] step_position;
  logic [3:0] step_total;
  logic step_flush;
  logic [STEP_BYTES*STEP_BYTES-1:0] step_conflict;
  logic [STEP_BYTES-1:0] remaining;
  logic [STEP_BYTES-1:0] winner;
  logic [STEP_BYTES-1:0] served;
  logic [4*LANES*STEP_BYTES-1:0] byte_bank;

  assign step_entry = ring[ring_read].entry;
  assign step_group = ring[ring_read].group;
  assign step_port = ring[ring_read].port;
  assign step_position = ring[ring_read].position;
  assign step_total = ring[ring_read].count;
  assign step_flush = ring[ring_read].flush;

  // The step's decoded banks and conflicts are kept in two copies that take
  // turns. The idle copy follows the next step every cycle and a new step only
  // flips the copy in use, so the grant reaches one flop instead of several hundred.
  logic copy_active;
  logic [STEP_BYTES*STEP_BYTES-1:0] copy_conflict [2];
  logic [4*LANES*STEP_BYTES-1:0] copy_bank [2];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      copy_active <= 1'b0;
    end else if (step_load) begin
      copy_active <= !copy_active;
    end
  end

  always_ff @(posedge clock) begin
    copy_conflict[!copy_active] <= head_conflict;
    for (int i = 0; i < STEP_BYTES; i++) begin
      copy_bank[!copy_active][4*LANES*i +: 4*LANES] <= (4*LANES)'(1) << head_entry[8*i+4 +: 4];
    end
  end

  assign step_conflict = copy_conflict[copy_active];
  assign byte_bank = copy_bank[copy_active];

  always_comb begin
    for (int i = 0; i < STEP_BYTES; i++) begin
      winner[i] = remaining[i] && !(|(remaining & step_conflict[STEP_BYTES*i +: STEP_BYTES]));
    end
    for (int r = 0; r < 4 * LANES; r++) begin
      rc_read[r] = 1'b0;
      for (int i = 0; i < STEP_BYTES; i++) begin
        if (winner[i] && byte_bank[4*LANES*i + r]) begin
          rc_read[r] = 1'b1;
        end
      end
    end
    for (int i = 0; i < STEP_BYTES; i++) begin
      served[i] = winner[i] && |(rc_grant & byte_bank[4*LANES*i +: 4*LANES]);
    end
  end

  // done when every byte left is a winner and every bank asked for is granted
  assign rc_address = step_bank_address;
  assign step_done = step_valid && remaining == winner && (rc_read & ~rc_grant) == '0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      remaining <= '0;
    end else if (step_load) begin
      remaining <= head_valid ? STEP_BYTES'((9'd1 << head_count) - 9'd1) : '0;
    end else begin
      remaining <= remaining & ~served;
    end
  end

  // own copy of the step's address, because it fans out to every bank
  always_ff @(posedge clock) begin
    if (step_load) begin
      step_bank_address <= head_address;
    end
  end

  logic data_valid;
  logic data_done;
  logic [STEP_BYTES-1:0] data_served;
  logic [LANES*STEP_BYTES-1:0] data_lane_select;
  logic [LANE_BYTES*STEP_BYTES-1:0] data_slot_select;
  logic [2*STEP_BYTES-1:0] data_byte_bank;
  logic [GROUP_INDEX-1:0] data_group;
  logic [1:0] data_port;
  logic [POSITION_BITS-1:0] data_position;
  logic [3:0] data_count;
  logic data_flush;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= step_valid;
    end
  end

  always_ff @(posedge clock) begin
    data_done <= step_done;
    data_served <= served;
    for (int i = 0; i < STEP_BYTES; i++) begin
      data_lane_select[LANES*i +: LANES] <= LANES'(1) << step_entry[8*i+6 +: 2];
      data_slot_select[LANE_BYTES*i +: LANE_BYTES] <= LANE_BYTES'(1) << step_entry[8*i +: 4];
      data_byte_bank[2*i +: 2] <= step_entry[8*i+4 +: 2];
    end
    data_group <= step_group;
    data_port <= step_port;
    data_position <= step_position;
    data_count <= step_total;
    data_flush <= step_flush;
  end

  // byte lane select and crossbar, lane word byte s = 16 x lane + byte lane;
  // the selects settle from flops while the banks are still reading
  logic [2*LANES*LANE_BYTES-1:0] data_bank_select;
  logic [8*LANES*LANE_BYTES-1:0] lane_word;
  logic [8*STEP_BYTES-1:0] crossbar;

  always_comb begin
    for (int s = 0; s < LANES * LANE_BYTES; s++) begin
      data_bank_select[2*s +: 2] = '0;
      for (int i = 0; i < STEP_BYTES; i++) begin
        if (data_served[i] && data_lane_select[LANES*i + s / LANE_BYTES] && data_slot_select[LANE_BYTES*i + s % LANE_BYTES]) begin
          data_bank_select[2*s +: 2] = data_bank_select[2*s +: 2] | data_byte_bank[2*i +: 2];
        end
      end
    end
    for (int s = 0; s < LANES * LANE_BYTES; s++) begin
      lane_word[8*s +: 8] = '0;
      for (int j = 0; j < BANKS; j++) begin
        if (data_bank_select[2*s +: 2] == 2'(j)) begin
          lane_word[8*s +: 8] = lane_word[8*s +: 8]
                                | bank_data[128*(BANKS*(s / LANE_BYTES) + j) + 8*(s % LANE_BYTES) +: 8];
        end
      end
    end
    for (int i = 0; i < STEP_BYTES; i++) begin
      crossbar[8*i +: 8] = '0;
      for (int s = 0; s < LANES * LANE_BYTES; s++) begin
        if (data_lane_select[LANES*i + s / LANE_BYTES] && data_slot_select[LANE_BYTES*i + s % LANE_BYTES]) begin
          crossbar[8*i +: 8] = crossbar[8*i +: 8] | lane_word[8*s +: 8];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < STEP_BYTES; i++) begin
      if (data_valid && data_served[i]) begin
        rd_data[8*i +: 8] <= crossbar[8*i +: 8];
      end
    end
  end

  // output to GFP
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      rd_valid <= 1'b0;
      group_flush_valid <= 1'b0;
    end else begin
      rd_valid <= data_valid && data_done && !data_flush;
      group_flush_valid <= data_valid && data_flush;
    end
  end

  always_ff @(posedge clock) begin
    rd_group <= GROUP_BITS'(data_group);
    rd_port <= data_port;
    rd_count <= data_count;
    rd_position <= data_position;
    group_flush_group <= GROUP_BITS'(data_group);
  end

endmodule
