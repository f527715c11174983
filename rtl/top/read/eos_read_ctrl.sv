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

  // lcas hold before a switch position
  input  logic [GROUPS-1:0] group_hold,

  input  logic table_write,
  input  logic [6:0] table_address,
  input  logic [63:0] table_data,

  output logic pointer_enable,
  output logic pointer_write,
  output logic [6:0] pointer_address,
  output logic [63:0] pointer_write_data,
  input  logic [63:0] pointer_read_data,

  output logic [4*LANES-1:0] rq_read,
  output logic [8*LANES-1:0] rq_address,
  output logic [48*LANES-1:0] rq_select,
  input  logic [4*LANES-1:0] rc_grant,
  input  logic [64*LANES-1:0] rc_data,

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
  output logic [GROUPS-1:0] overrun_event,

  // clock gating
  output logic busy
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

  // lane figures, registered as they arrive because the lanes are far away
  logic [LANES-1:0] figure_valid;
  logic [GROUP_BITS*LANES-1:0] figure_group;
  logic [LANES-1:0] figure_present;
  logic [POSITION_BITS*LANES-1:0] figure_min;
  logic [POSITION_BITS*LANES-1:0] figure_max;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      figure_valid <= '0;
    end else begin
      figure_valid <= gp_valid;
    end
  end

  always_ff @(posedge clock) begin
    figure_group <= gp_group;
    figure_present <= gp_present;
    figure_min <= gp_min;
    figure_max <= gp_max;
  end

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
      delta = figure_max[POSITION_BITS*k +: SPREAD_BITS] - figure_min[POSITION_BITS*k +: SPREAD_BITS];
      if (distance_at_most(figure_max[POSITION_BITS*k +: POSITION_BITS], figure_min[POSITION_BITS*k +: POSITION_BITS], WINDOW_LIMIT)) begin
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
        end else if (figure_valid[k] && figure_group[GROUP_BITS*k +: GROUP_BITS] == GROUP_BITS'(g)) begin
          lane_present[GROUPS*k+g] <= figure_present[k];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int k = 0; k < LANES; k++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (figure_valid[k] && figure_group[GROUP_BITS*k +: GROUP_BITS] == GROUP_BITS'(g)) begin
          lane_min[POSITION_BITS*(GROUPS*k+g) +: POSITION_BITS] <= figure_min[POSITION_BITS*k +: POSITION_BITS];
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
  logic [GROUPS-1:0] group_busy;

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
      if (figure_valid[k] && figure_group[GROUP_BITS*k +: GROUP_BITS] == GROUP_BITS'(check_next)) begin
        early_present[k] <= reset_n && figure_present[k];
        early_min[POSITION_BITS*k +: POSITION_BITS] <= figure_min[POSITION_BITS*k +: POSITION_BITS];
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
  end

  // pairs registered, one comparison per stage
  logic pair_valid;
  logic [GROUP_INDEX-1:0] pair_group;
  logic [1:0] pair_present_q;
  logic [2*POSITION_BITS-1:0] pair_low_q;
  logic [2*POSITION_BITS-1:0] pair_high_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= check_valid;
    end
  end

  always_ff @(posedge clock) begin
    pair_group <= check_group_selected;
    pair_present_q <= pair_present;
    pair_low_q <= pair_low;
    pair_high_q <= pair_high;
  end

  always_comb begin
    span_present = |pair_present_q;
    if (!pair_present_q[0]) begin
      span_low = pair_low_q[POSITION_BITS +: POSITION_BITS];
      span_high = pair_high_q[POSITION_BITS +: POSITION_BITS];
    end else if (!pair_present_q[1]) begin
      span_low = pair_low_q[0 +: POSITION_BITS];
      span_high = pair_high_q[0 +: POSITION_BITS];
    end else begin
      span_low = at_or_past(pair_low_q[POSITION_BITS +: POSITION_BITS], pair_low_q[0 +: POSITION_BITS])
                 ? pair_low_q[0 +: POSITION_BITS] : pair_low_q[POSITION_BITS +: POSITION_BITS];
      span_high = at_or_past(pair_high_q[0 +: POSITION_BITS], pair_high_q[POSITION_BITS +: POSITION_BITS])
                  ? pair_high_q[0 +: POSITION_BITS] : pair_high_q[POSITION_BITS +: POSITION_BITS];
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
      judge_valid <= pair_valid;
    end
  end

  always_ff @(posedge clock) begin
    judge_group <= pair_group;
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
    end else if (advance_all[pair_group]) begin
      judge_position <= position_plus_all[POSITION_BITS*pair_group +: POSITION_BITS];
    end else begin
      judge_position <= position_all[POSITION_BITS*pair_group +: POSITION_BITS];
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

    // Both comparisons are registered and the advance picks between them
    // after the flops, because synthesis otherwise folds the late advance
    // into the comparators. A realigned group compares again in the next
    // cycle, before it can be released.
    logic at_plus;
    logic at_same;
    logic moved;
    logic stayed;

    always_ff @(posedge clock) begin
      at_plus <= switch_position_next == position_plus;
      at_same <= switch_position_next == position;
    end

    always_ff @(posedge clock) begin
      if (!reset_n || align_now) begin
        moved <= 1'b0;
        stayed <= 1'b0;
      end else begin
        moved <= advance;
        stayed <= !advance;
      end
    end

    assign at_switch = (moved && at_plus) || (stayed && at_same);
    assign eligible[g] = state == STATE_RUN && group_enable[g] && avail != '0 && member_count != '0
                         && !switch_due && !flush_pending[g] && !almost_full[group_port[2*g +: 2]]
                         && !group_hold[g];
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
    assign group_busy[g] = state != STATE_IDLE || member_count != '0 || switch_valid;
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

  // Steps wait in a ring of seven entries until all their bytes have been
  // read. A request reaches the writers' own registers a cycle later, the
  // banks are read in the cycle after, and the grants come back with the
  // data, so a step is requested while the three before it are still open.
  typedef struct packed {
    logic [63:0] entry;
    logic [STEP_BYTES*STEP_BYTES-1:0] conflict;
    logic [GROUP_INDEX-1:0] group;
    logic [1:0] port;
    logic [POSITION_BITS-1:0] position;
    logic [3:0] count;
    logic [LANES-1:0] lanes;
    logic flush;
  } step_t;

  localparam int RING = 7;
  localparam int RING_BITS = 3;

  step_t transfer_step;
  step_t ring [RING];
  logic [RING_BITS-1:0] ring_read;
  logic [RING_BITS-1:0] ring_write;
  logic [RING_BITS-1:0] ring_count;

  // two bytes on one lane and byte lane: the lower one goes first, and the
  // pairs are found on arrival to keep them out of the request loop
  always_comb begin
    transfer_step.entry = transfer_read ? pointer_read_data : '0;
    transfer_step.group = transfer_group;
    transfer_step.port = transfer_port;
    transfer_step.position = transfer_position;
    transfer_step.count = transfer_count;
    transfer_step.flush = transfer_flush;
    transfer_step.lanes = '0;
    for (int i = 0; i < STEP_BYTES; i++) begin
      if (i < transfer_count) begin
        transfer_step.lanes[transfer_step.entry[8*i+6 +: 2]] = 1'b1;
      end
    end
    for (int i = 0; i < STEP_BYTES; i++) begin
      for (int p = 0; p < STEP_BYTES; p++) begin
        transfer_step.conflict[STEP_BYTES*i+p] = p < i
          && transfer_step.entry[8*p+6 +: 2] == transfer_step.entry[8*i+6 +: 2]
          && transfer_step.entry[8*p +: 4] == transfer_step.entry[8*i +: 4];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (transfer_valid) begin
      ring[ring_write] <= transfer_step;
    end
  end

  function automatic logic [RING_BITS-1:0] ring_after(input logic [RING_BITS-1:0] index);
    return (index == RING_BITS'(RING - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [STEP_BYTES-1:0] count_mask(input logic [3:0] count);
    return STEP_BYTES'((9'd1 << count) - 9'd1);
  endfunction

  // the ring takes a new step while it holds fewer than seven, counting the
  // one in the table read
  assign room = 4'(ring_count) + 4'(transfer_valid) < 4'(RING);

  // request pipeline: a request is registered in the first stage and at the
  // writers in the second, the banks are read in the third and the grants
  // are registered with the fourth
  logic [4*LANES-1:0] request_read;
  logic [8*LANES-1:0] request_address;
  logic request_valid;
  logic [RING_BITS-1:0] request_index;
  logic [STEP_BYTES-1:0] request_bytes;
  logic transit_valid;
  logic [RING_BITS-1:0] transit_index;
  logic [STEP_BYTES-1:0] transit_bytes;
  logic bank_valid;
  logic [RING_BITS-1:0] bank_index;
  logic [STEP_BYTES-1:0] bank_bytes;
  logic data_valid;
  logic [RING_BITS-1:0] data_index;
  logic [STEP_BYTES-1:0] data_bytes;
  logic [63:0] data_entry;
  logic [LANES-1:0] data_lanes;
  logic [7:0] data_address;
  logic [4*LANES-1:0] data_grant;

  // grants of the reads made in the previous cycle
  logic [STEP_BYTES-1:0] served;
  logic refused;
  logic [STEP_BYTES-1:0] retry_bytes;
  logic [4*LANES-1:0] retry_read;

  always_comb begin
    for (int i = 0; i < STEP_BYTES; i++) begin
      served[i] = data_valid && data_bytes[i] && data_grant[data_entry[8*i+4 +: 4]];
    end
    retry_bytes = data_valid ? data_bytes & ~served : '0;
    retry_read = '0;
    for (int i = 0; i < STEP_BYTES; i++) begin
      if (retry_bytes[i]) begin
        retry_read[data_entry[8*i+4 +: 4]] = 1'b1;
      end
    end
  end

  assign refused = retry_bytes != '0;

  // Each entry keeps the bytes read so far, because the passes after a
  // refused one go on and can complete later steps before it. An entry is
  // issued once its last pass is requested, which marks a step without bytes.
  logic [STEP_BYTES-1:0] entry_got [RING];
  logic [63:0] entry_data [RING];
  logic [RING-1:0] entry_issued;

  // head of the ring
  logic [STEP_BYTES-1:0] head_got;
  logic head_done;
  logic [8*STEP_BYTES-1:0] crossbar;

  assign head_got = entry_got[ring_read] | ((data_index == ring_read) ? served : '0);
  assign head_done = ring_count != '0 && entry_issued[ring_read]
                     && head_got == count_mask(ring[ring_read].count);

  // step being requested, and the steps after it
  logic [RING_BITS-1:0] issue_index;
  logic [RING_BITS-1:0] issue_index_next;
  logic [STEP_BYTES-1:0] issue_remaining;
  logic issue_fresh;
  logic [RING_BITS-1:0] issue_count;

  // the slot after issue_index is registered beside it, so that no increment
  // stands in front of the ring read for the next step's fields
  logic [RING_BITS-1:0] issue_after;

  // next pass of the step being requested
  logic normal_valid;
  logic [STEP_BYTES-1:0] normal_open;
  logic [STEP_BYTES-1:0] normal_winner;
  logic [4*LANES-1:0] normal_read;
  logic [STEP_BYTES-1:0] normal_left;
  logic normal_go;
  logic normal_last;

  // Byte mask, conflicts and bank of every byte of the step at issue_index
  // are held in their own registers, loaded whenever issue_index moves or its
  // slot is written, to keep the ring read out of the request loop. The
  // slot at issue_index is written only while issue_count is zero.
  logic [STEP_BYTES-1:0] issue_mask;
  logic [STEP_BYTES*STEP_BYTES-1:0] issue_conflict;
  logic [4*STEP_BYTES-1:0] issue_bank;

  assign normal_valid = issue_count != '0;
  assign normal_open = issue_fresh ? issue_mask : issue_remaining;

  always_comb begin
    for (int i = 0; i < STEP_BYTES; i++) begin
      normal_winner[i] = normal_open[i]
                         && !(|(normal_open & issue_conflict[STEP_BYTES*i +: STEP_BYTES]));
    end
    normal_read = '0;
    for (int i = 0; i < STEP_BYTES; i++) begin
      if (normal_valid && normal_winner[i]) begin
        normal_read[issue_bank[4*i +: 4]] = 1'b1;
      end
    end
  end

  assign normal_left = normal_open & ~normal_winner;

  // A refusal costs one cycle: the refused bytes are requested again at
  // once, ahead of the next normal pass, and the passes in flight go on.
  assign normal_go = normal_valid && !refused;
  assign normal_last = normal_go && normal_left == '0;

  logic source_valid;
  logic [RING_BITS-1:0] source_index;
  logic [STEP_BYTES-1:0] source_bytes;
  logic [4*LANES-1:0] source_read;

  assign source_valid = refused || normal_valid;
  assign source_index = refused ? data_index : issue_index;
  assign source_bytes = refused ? retry_bytes : normal_winner;
  assign source_read = refused ? retry_read : normal_read;

  // a retry takes its lanes and address from the data stage's own copies,
  // so that the ring's read multiplexer stays ahead of the refusal
  logic [LANES-1:0] source_lanes;
  logic [7:0] source_address;

  assign source_lanes = refused ? data_lanes : ring[issue_index].lanes;
  assign source_address = refused ? data_address : ring[issue_index].position[7:0];

  assign issue_index_next = normal_last ? issue_after : issue_index;

  // ring pointers
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ring_read <= '0;
      ring_write <= '0;
      ring_count <= '0;
      issue_index <= '0;
      issue_after <= RING_BITS'(1);
      issue_remaining <= '0;
      issue_fresh <= 1'b1;
      issue_count <= '0;
    end else begin
      if (transfer_valid) begin
        ring_write <= ring_after(ring_write);
      end
      if (head_done) begin
        ring_read <= ring_after(ring_read);
      end
      ring_count <= ring_count + RING_BITS'(transfer_valid) - RING_BITS'(head_done);

      issue_index <= issue_index_next;
      issue_after <= ring_after(issue_index_next);
      if (!normal_go) begin
        issue_count <= issue_count + RING_BITS'(transfer_valid);
      end else if (normal_last) begin
        issue_fresh <= 1'b1;
        issue_count <= issue_count - 1'b1 + RING_BITS'(transfer_valid);
      end else begin
        issue_fresh <= 1'b0;
        issue_remaining <= normal_left;
        issue_count <= issue_count + RING_BITS'(transfer_valid);
      end
    end
  end

  // bytes read per entry
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      entry_issued <= '0;
    end else begin
      for (int e = 0; e < RING; e++) begin
        if (transfer_valid && ring_write == RING_BITS'(e)) begin
          entry_issued[e] <= 1'b0;
        end else if (normal_last && issue_index == RING_BITS'(e)) begin
          entry_issued[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int e = 0; e < RING; e++) begin
      if (transfer_valid && ring_write == RING_BITS'(e)) begin
        entry_got[e] <= '0;
      end else if (data_index == RING_BITS'(e)) begin
        entry_got[e] <= entry_got[e] | served;
      end
      for (int i = 0; i < STEP_BYTES; i++) begin
        if (served[i] && data_index == RING_BITS'(e)) begin
          entry_data[e][8*i +: 8] <= crossbar[8*i +: 8];
        end
      end
    end
  end

  // step fields for the next issue_index
  step_t after_step;
  step_t load_step;
  logic load_issue;

  assign after_step = (transfer_valid && ring_write == issue_after) ? transfer_step : ring[issue_after];

  always_comb begin
    load_issue = 1'b1;
    load_step = transfer_step;
    if (!normal_go) begin
      load_issue = !normal_valid && transfer_valid && ring_write == issue_index;
    end else if (normal_last) begin
      load_step = after_step;
    end else begin
      load_issue = 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (load_issue) begin
      issue_mask <= count_mask(load_step.count);
      issue_conflict <= load_step.conflict;
      for (int i = 0; i < STEP_BYTES; i++) begin
        issue_bank[4*i +: 4] <= load_step.entry[8*i+4 +: 4];
      end
    end
  end

  // one copy of the request per lane, because the writers are far apart

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      transit_valid <= 1'b0;
      bank_valid <= 1'b0;
      data_valid <= 1'b0;
      request_read <= '0;
      data_grant <= '0;
    end else begin
      request_valid <= source_valid;
      transit_valid <= request_valid;
      bank_valid <= transit_valid;
      data_valid <= bank_valid;
      request_read <= source_read;
      data_grant <= rc_grant;
    end
  end

  always_ff @(posedge clock) begin
    request_index <= source_index;
    request_bytes <= source_bytes;
    // A lane's copy of the address loads only when the step has bytes on
    // that lane. The writers look at it only with a read, and the enable is
    // kept off the byte choice.
    for (int k = 0; k < LANES; k++) begin
      if (source_lanes[k]) begin
        request_address[8*k +: 8] <= source_address;
      end
    end
    transit_index <= request_index;
    transit_bytes <= request_bytes;
    bank_index <= transit_index;
    bank_bytes <= transit_bytes;
    data_index <= bank_index;
    data_bytes <= bank_bytes;
    data_entry <= ring[bank_index].entry;
    data_lanes <= ring[bank_index].lanes;
    data_address <= ring[bank_index].position[7:0];
  end

  assign rq_read = request_read;
  assign rq_address = request_address;

  // Each write unit selects the pass's bytes of its own lane, bank and byte
  // lane, from selects sent with the bank read, and the controller takes
  // each byte from its lane. Lane k's copy carries only the bytes on lane k.
  logic [48*LANES-1:0] select_copy;
  logic [LANES-1:0] lane_select [STEP_BYTES];

  always_ff @(posedge clock) begin
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < STEP_BYTES; i++) begin
        if (ring[transit_index].entry[8*i+6 +: 2] == 2'(k)) begin
          select_copy[48*k+6*i +: 6] <= ring[transit_index].entry[8*i +: 6];
        end else begin
          select_copy[48*k+6*i +: 6] <= '0;
        end
      end
    end
    for (int i = 0; i < STEP_BYTES; i++) begin
      lane_select[i] <= LANES'(1) << ring[bank_index].entry[8*i+6 +: 2];
    end
  end

  assign rq_select = select_copy;

  always_comb begin
    for (int i = 0; i < STEP_BYTES; i++) begin
      crossbar[8*i +: 8] = '0;
      for (int k = 0; k < LANES; k++) begin
        if (lane_select[i][k]) begin
          crossbar[8*i +: 8] = crossbar[8*i +: 8] | rc_data[64*k+8*i +: 8];
        end
      end
    end
  end

  // the head's word, with the bytes that complete it in this cycle
  always_ff @(posedge clock) begin
    for (int i = 0; i < STEP_BYTES; i++) begin
      if (served[i] && data_index == ring_read) begin
        rd_data[8*i +: 8] <= crossbar[8*i +: 8];
      end else begin
        rd_data[8*i +: 8] <= entry_data[ring_read][8*i +: 8];
      end
    end
  end

  // Busy while a group holds members or a switch, or a flush or step is on
  // its way to GFP. The root gate stays open until then, because a flush
  // held in the ring would leave the group's frame open at GFP.
  assign busy = group_busy != '0 || flush_pending != '0 || transfer_valid || ring_count != '0;

  // output to GFP
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      rd_valid <= 1'b0;
      group_flush_valid <= 1'b0;
    end else begin
      rd_valid <= head_done && !ring[ring_read].flush;
      group_flush_valid <= head_done && ring[ring_read].flush;
    end
  end

  always_ff @(posedge clock) begin
    rd_group <= GROUP_BITS'(ring[ring_read].group);
    rd_port <= ring[ring_read].port;
    rd_count <= ring[ring_read].count;
    rd_position <= ring[ring_read].position;
    group_flush_group <= GROUP_BITS'(ring[ring_read].group);
  end

endmodule
