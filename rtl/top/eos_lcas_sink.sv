module eos_lcas_sink
  import eos_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  // member events of the lanes
  input  logic [LANES-1:0]              me_valid,
  input  logic [LANES-1:0][5:0]         me_member,
  input  logic [LANES-1:0][3:0]         me_ctrl,
  input  logic [LANES-1:0][7:0]         me_sq,
  input  logic [LANES-1:0]              me_crc_ok,
  input  logic [LANES-1:0][11:0]        me_mfi,
  output logic [LANES-1:0]              me_ready,
  input  logic [LANES-1:0][MEMBERS-1:0] member_fail,

  // configuration
  input  logic              member_config_valid,
  input  logic [7:0]        member_config_index,
  input  logic [18:0]       member_config_value,
  input  logic [GROUPS-1:0] group_enable,
  input  logic [GROUPS-1:0] group_lcas,
  input  logic              refresh,

  // read controller
  input  logic [GROUPS-1:0][23:0] read_position,
  input  logic [GROUPS-1:0]       group_released,
  output logic                    table_write_valid,
  output logic [6:0]              table_write_address,
  output logic [63:0]             table_write_data,
  output logic                    sw_valid,
  output logic [3:0]              sw_group,
  output logic                    sw_half,
  output logic [5:0]              sw_base,
  output logic [8:0]              sw_count,
  output logic [23:0]             sw_position,
  output logic                    sw_now,
  output logic [GROUPS-1:0]       group_hold,

  // lanes, registers and clock gating
  output logic [LANES-1:0][MEMBERS-1:0] cfg_release,
  output logic [GROUPS-1:0][8:0]        group_active_count,
  output logic                          busy,

  // transmit mapper
  output logic       lcas_valid,
  output logic [3:0] lcas_group,
  output logic [7:0] lcas_sq,
  output logic       lcas_mst,
  output logic       lcas_rsack
);

  localparam int SLOT_BITS = $clog2(GROUPS);
  localparam int SETTLE_BITS = 14;

  // A held group is stopped this many positions ahead of its switch
  // position: one round of checks, with a switch round in it, and the four
  // cycles from the read position's sample to the hold at the read controller.
  localparam logic [23:0] HOLD_DISTANCE = 24'(2 * GROUPS + 2);
  localparam logic [23:0] WRAP_GAP = 24'(32'h1000000 - 4096 * C4_BYTES);

  typedef enum logic [2:0] {
    STATE_IDLE = 3'd0,
    STATE_ADD = 3'd1,
    STATE_NORM = 3'd2,
    STATE_EOS = 3'd3,
    STATE_DNU = 3'd4,
    STATE_FIXED = 3'd5
  } sink_state_t;

  typedef enum logic [1:0] {
    JOB_CONFIG = 2'd0,
    JOB_EVENT = 2'd1,
    JOB_RSACK = 2'd2,
    JOB_SWEEP = 2'd3
  } job_kind_t;

  typedef enum logic [2:0] {
    REBUILD_IDLE = 3'd0,
    REBUILD_GROUP = 3'd1,
    REBUILD_SCAN = 3'd2,
    REBUILD_ENTRY = 3'd3,
    REBUILD_SWITCH = 3'd4
  } rebuild_state_t;

  // mst holds the status last sent for the member
  typedef struct packed {
    logic        fail;
    logic        mst;
    sink_state_t state;
    logic [7:0]  received_sq;
    logic [7:0]  expected_sq;
    logic [5:0]  position;
    logic [3:0]  group;
    logic        enable;
  } member_word_t;

  typedef struct packed {
    logic [5:0]  member;
    logic [3:0]  ctrl;
    logic [7:0]  sq;
    logic        crc_ok;
    logic [11:0] mfi;
  } member_event_t;

  // the argument carries the configuration value, the member event or the
  // rs-ack group, depending on the kind
  typedef struct packed {
    logic        valid;
    job_kind_t   kind;
    logic [7:0]  member;
    logic [24:0] argument;
  } job_t;

  function automatic sink_state_t decode_ctrl(input logic [3:0] ctrl, input sink_state_t current);
    case (ctrl)
      CTRL_FIXED: decode_ctrl = STATE_FIXED;
      CTRL_ADD: decode_ctrl = STATE_ADD;
      CTRL_NORM: decode_ctrl = STATE_NORM;
      CTRL_EOS: decode_ctrl = STATE_EOS;
      CTRL_IDLE: decode_ctrl = STATE_IDLE;
      CTRL_DNU: decode_ctrl = STATE_DNU;
      default: decode_ctrl = current;
    endcase
  endfunction

  function automatic logic carries_payload(input sink_state_t state);
    carries_payload = state == STATE_NORM || state == STATE_EOS || state == STATE_FIXED;
  endfunction

  // event queues, two entries per lane
  logic [LANES-1:0]          queue_valid;
  member_event_t [LANES-1:0] queue_head;
  logic [LANES-1:0]          queue_pop;

  for (genvar k = 0; k < LANES; k++) begin : g_queue
    member_event_t entry [2];
    logic          write_pointer;
    logic          read_pointer;
    logic [1:0]    fill;
    logic          push;

    // ready leaves room for the two events that a lane can have under way,
    // and an event that still finds the queue full is dropped
    assign push = me_valid[k] && fill != 2'd2;
    assign me_ready[k] = fill == 2'd0;
    assign queue_valid[k] = fill != 2'd0;
    assign queue_head[k] = entry[read_pointer];

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        entry[0] <= '0;
        entry[1] <= '0;
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
        fill <= 2'd0;
      end else begin
        if (push) begin
          entry[write_pointer] <= {me_member[k], me_ctrl[k], me_sq[k], me_crc_ok[k], me_mfi[k]};
          write_pointer <= !write_pointer;
        end
        if (queue_pop[k]) begin
          read_pointer <= !read_pointer;
        end
        fill <= fill + 2'(push) - 2'(queue_pop[k]);
      end
    end
  end

  // pipeline registers
  job_t         read_job;
  job_t         update_job;
  member_word_t update_word;
  logic         update_fail;
  logic         update_released;
  logic         update_valid;
  logic [11:0]  update_frame;
  logic         write_back;
  logic [7:0]   write_member;
  member_word_t write_word;
  member_word_t new_word;
  logic         word_write;

  // job candidates
  logic          config_candidate_valid;
  logic [7:0]    config_candidate_member;
  logic [18:0]   config_candidate_value;
  logic          event_candidate_valid;
  logic [1:0]    event_candidate_lane;
  member_event_t event_candidate;
  logic          rsack_candidate_valid;
  logic [3:0]    rsack_candidate_group;
  logic [7:0]    rsack_candidate_member;
  logic          rsack_candidate_empty;
  logic [7:0]    sweep_pointer;
  logic [1:0]    sweep_tick;
  rebuild_state_t rebuild_state;

  // issue, one read per cycle when no write holds the port
  logic config_issue;
  logic event_issue;
  logic rsack_issue;
  logic sweep_issue;
  job_t job_issue;

  always_comb begin
    config_issue = 1'b0;
    event_issue = 1'b0;
    rsack_issue = 1'b0;
    sweep_issue = 1'b0;
    job_issue = '0;

    if (!write_back) begin
      if (config_candidate_valid) begin
        config_issue = 1'b1;
        job_issue.valid = 1'b1;
        job_issue.kind = JOB_CONFIG;
        job_issue.member = config_candidate_member;
        job_issue.argument = 25'(config_candidate_value);
      end else if (event_candidate_valid) begin
        event_issue = 1'b1;
        job_issue.valid = 1'b1;
        job_issue.kind = JOB_EVENT;
        job_issue.member = {event_candidate_lane, event_candidate.member};
        job_issue.argument = {event_candidate.ctrl, event_candidate.sq, event_candidate.crc_ok, event_candidate.mfi};
      end else if (rsack_candidate_valid) begin
        rsack_issue = 1'b1;
        job_issue.valid = 1'b1;
        job_issue.kind = JOB_RSACK;
        job_issue.member = rsack_candidate_member;
        job_issue.argument = 25'({rsack_candidate_empty, rsack_candidate_group});
      end else if (sweep_tick == 2'd0 || rebuild_state == REBUILD_SCAN) begin
        sweep_issue = 1'b1;
        job_issue.valid = 1'b1;
        job_issue.kind = JOB_SWEEP;
        job_issue.member = sweep_pointer;
      end
    end
  end

  // member state memory
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_read_data;

  assign ram_enable = job_issue.valid || write_back;
  assign ram_write = write_back;
  assign ram_address = write_back ? write_member : job_issue.member;

  eos_lcas_ram u_lcas_ram (
    .clock(clock),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(write_word),
    .read_data(ram_read_data)
  );

  // configuration candidate
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      config_candidate_valid <= 1'b0;
      config_candidate_member <= '0;
      config_candidate_value <= '0;
    end else begin
      if (member_config_valid) begin
        config_candidate_valid <= 1'b1;
        config_candidate_member <= member_config_index;
        config_candidate_value <= member_config_value;
      end else if (config_issue) begin
        config_candidate_valid <= 1'b0;
      end
    end
  end

  // event candidate, round robin over the lane queues
  logic [1:0] event_turn;
  logic       event_pick_valid;
  logic [1:0] event_pick_lane;

  always_comb begin
    event_pick_valid = 1'b0;
    event_pick_lane = event_turn;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (queue_valid[2'(event_turn + 2'(i))]) begin
        event_pick_valid = 1'b1;
        event_pick_lane = 2'(event_turn + 2'(i));
      end
    end
  end

  always_comb begin
    queue_pop = '0;
    if ((!event_candidate_valid || event_issue) && event_pick_valid) begin
      queue_pop[event_pick_lane] = 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      event_candidate_valid <= 1'b0;
      event_candidate_lane <= 2'd0;
      event_candidate <= '0;
      event_turn <= 2'd0;
    end else begin
      if (!event_candidate_valid || event_issue) begin
        event_candidate_valid <= event_pick_valid;
        if (event_pick_valid) begin
          event_candidate_lane <= event_pick_lane;
          event_candidate <= queue_head[event_pick_lane];
          event_turn <= event_pick_lane + 2'd1;
        end
      end
    end
  end

  // sweep over every member for fail edges, release and rebuild scans, at full
  // rate while scanning and one member in four cycles otherwise to save power
  logic [8:0] refresh_count;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sweep_pointer <= '0;
      sweep_tick <= '0;
    end else begin
      sweep_tick <= sweep_tick + 2'd1;
      if (sweep_issue) begin
        sweep_pointer <= sweep_pointer + 8'd1;
      end
    end
  end

  // word valid flags stand in for a clear of the memory after reset
  logic [255:0] word_valid;
  logic [255:0] fail_now;
  logic [255:0] release_flags;

  assign fail_now = member_fail;

  // read stage: memory read, with the words still on their way to the memory
  // forwarded, since a member can be read again before its write lands; a job
  // in the update stage that writes nothing leaves its word as it found it, so it is
  // forwarded all the same
  logic forward_update;
  logic forward_write;

  assign forward_update = update_job.valid && update_job.member == read_job.member;
  assign forward_write = write_back && write_member == read_job.member;

  // The member of the read job is also kept as two one-hot nibbles, loaded
  // with the job, so that the fail and valid flags are picked without a wide
  // fan-out of the member bits.
  logic [15:0] read_low_select;
  logic [15:0] read_high_select;
  logic        read_fail;
  logic        read_word_valid;
  logic        read_released;

  always_comb begin
    read_fail = 1'b0;
    read_word_valid = 1'b0;
    read_released = 1'b0;
    for (int high = 0; high < 16; high++) begin
      read_fail = read_fail
                  || (read_high_select[high] && |(fail_now[16*high +: 16] & read_low_select));
      read_word_valid = read_word_valid
                        || (read_high_select[high] && |(word_valid[16*high +: 16] & read_low_select));
      read_released = read_released
                      || (read_high_select[high] && |(release_flags[16*high +: 16] & read_low_select));
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_low_select <= 16'd1;
      read_high_select <= 16'd1;
    end else begin
      read_low_select <= 16'd1 << job_issue.member[3:0];
      read_high_select <= 16'd1 << job_issue.member[7:4];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_job <= '0;
      update_job <= '0;
      update_word <= '0;
      update_fail <= 1'b0;
      update_released <= 1'b0;
      update_valid <= 1'b0;
      update_frame <= '0;
    end else begin
      read_job <= job_issue;
      update_job <= read_job;
      if (forward_update) begin
        update_word <= new_word;
      end else if (forward_write) begin
        update_word <= write_word;
      end else begin
        update_word <= member_word_t'(ram_read_data);
      end
      update_valid <= forward_update || forward_write || read_word_valid;
      update_fail <= read_fail;
      update_released <= read_released;
      update_frame <= read_job.argument[11:0] + 12'd1;
    end
  end

  // update stage: member update
  member_word_t old_word;
  logic         old_group_on;
  logic         new_group_on;
  logic         old_group_lcas;
  logic         new_group_lcas;
  logic         old_active;
  logic         new_active;
  logic         new_mst;
  logic         new_counted;
  logic [7:0]   old_key;
  logic [7:0]   new_key;
  logic         send_update;

  assign old_word = update_valid ? update_word : '0;

  assign old_group_on = 32'(old_word.group) < GROUPS && group_enable[old_word.group[SLOT_BITS-1:0]];
  assign old_group_lcas = 32'(old_word.group) < GROUPS && group_lcas[old_word.group[SLOT_BITS-1:0]];

  // a failure ends the member's part in an enabled group, and a member in an
  // lcas group that was idle stays idle so that its mst stays fail
  logic fail_rise;
  logic packet_taken;

  assign fail_rise = update_fail && !old_word.fail && old_group_on
                     && !(old_group_lcas && old_word.state == STATE_IDLE);
  assign packet_taken = update_job.argument[12] && !update_fail && !old_word.fail;

  always_comb begin
    new_word = old_word;
    case (update_job.kind)
      JOB_CONFIG: begin
        new_word.enable = update_job.argument[0];
        new_word.group = update_job.argument[4:1];
        new_word.position = update_job.argument[10:5];
        new_word.expected_sq = update_job.argument[18:11];
        if (!old_word.enable || old_word.group != update_job.argument[4:1]) begin
          new_word.state = STATE_IDLE;
          new_word.received_sq = update_job.argument[18:11];
        end
      end
      JOB_EVENT: begin
        if (packet_taken) begin
          new_word.received_sq = update_job.argument[20:13];
          if (old_group_lcas) begin
            new_word.state = decode_ctrl(update_job.argument[24:21], old_word.state);
          end else begin
            new_word.state = STATE_FIXED;
          end
        end
      end
      default: new_word = old_word;
    endcase
    new_word.fail = update_fail;
    if (update_job.kind != JOB_CONFIG && fail_rise) begin
      new_word.state = STATE_DNU;
    end
    if (update_job.kind != JOB_CONFIG && !old_word.enable) begin
      new_word = old_word;
    end

    new_group_on = 32'(new_word.group) < GROUPS && group_enable[new_word.group[SLOT_BITS-1:0]];
    new_group_lcas = 32'(new_word.group) < GROUPS && group_lcas[new_word.group[SLOT_BITS-1:0]];
    new_mst = !new_word.enable || !new_group_on || new_word.fail
              || (new_group_lcas && new_word.state == STATE_IDLE);
    if (update_job.kind == JOB_CONFIG || old_word.enable) begin
      new_word.mst = new_mst;
    end
  end

  // a fixed group drops a member that failed until its next good packet
  assign old_active = old_word.enable && old_group_on && !old_word.fail
                      && (old_group_lcas ? carries_payload(old_word.state) : old_word.state != STATE_DNU);
  assign new_active = new_word.enable && new_group_on && !new_word.fail
                      && (new_group_lcas ? carries_payload(new_word.state) : new_word.state != STATE_DNU);
  assign old_key = old_group_lcas ? old_word.received_sq : old_word.expected_sq;
  assign new_key = new_group_lcas ? new_word.received_sq : new_word.expected_sq;

  // counted in gp_ while active, and in an lcas group from its add packet on
  assign new_counted = new_word.enable && new_group_on && !new_word.fail
                       && (new_active || !new_group_lcas || new_word.state != STATE_IDLE);

  assign word_write = update_job.valid && (update_job.kind == JOB_CONFIG || new_word != old_word);

  always_comb begin
    send_update = 1'b0;
    if (update_job.valid) begin
      case (update_job.kind)
        JOB_CONFIG: send_update = new_word.enable || (old_word.enable && new_word.mst != old_word.mst);
        JOB_RSACK: send_update = 1'b1;
        JOB_SWEEP: send_update = new_word.enable && (new_word.mst != old_word.mst || refresh_count != 9'd0);
        default: send_update = new_word.enable && new_word.mst != old_word.mst;
      endcase
    end
  end

  // write stage: write back, update and change report, whose groups are worked out
  // in this stage and registered at its end
  logic [GROUPS-1:0]  rsack;
  logic               write_job;
  logic               write_event;
  logic               write_sweep;
  logic               write_config;
  logic               write_alive;
  logic               write_old_active;
  logic               write_new_active;
  logic               write_order_differs;
  logic [3:0]         write_old_group;
  logic [3:0]         write_new_group;
  logic [23:0]        write_position;
  logic               member_change;
  logic [GROUPS-1:0]  write_change_mask;
  logic               change_valid;
  logic [GROUPS-1:0]  change_mask;
  logic               change_lcas;
  logic [23:0]        change_position;
  logic [3:0]         update_group;
  logic               update_old;

  // a member moved to a group from GROUPS up is no longer enabled, so its MST
  // FAIL is reported in the group that it leaves, under its old SQ
  assign update_old = update_job.kind == JOB_CONFIG && 32'(new_word.group) >= GROUPS;

  always_comb begin
    if (update_job.kind == JOB_RSACK) begin
      update_group = update_job.argument[3:0];
    end else if (update_old) begin
      update_group = old_word.group;
    end else begin
      update_group = new_word.group;
    end
  end

  assign member_change = write_job && (write_old_active != write_new_active || (write_new_active && write_order_differs));

  always_comb begin
    write_change_mask = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (member_change && write_old_active && write_old_group == 4'(g)) begin
        write_change_mask[g] = 1'b1;
      end
      if (member_change && write_new_active && write_new_group == 4'(g)) begin
        write_change_mask[g] = 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_back <= 1'b0;
      write_member <= '0;
      write_word <= '0;
      write_job <= 1'b0;
      write_event <= 1'b0;
      write_sweep <= 1'b0;
      write_config <= 1'b0;
      write_alive <= 1'b0;
      write_old_active <= 1'b0;
      write_new_active <= 1'b0;
      write_order_differs <= 1'b0;
      write_old_group <= '0;
      write_new_group <= '0;
      write_position <= '0;
      word_valid <= '0;
      refresh_count <= '0;
      change_valid <= 1'b0;
      change_mask <= '0;
      change_lcas <= 1'b0;
      change_position <= '0;
      lcas_valid <= 1'b0;
      lcas_group <= '0;
      lcas_sq <= '0;
      lcas_mst <= 1'b0;
      lcas_rsack <= 1'b0;
    end else begin
      write_back <= word_write;
      write_member <= update_job.member;
      write_word <= new_word;
      write_job <= update_job.valid;
      write_event <= update_job.kind == JOB_EVENT;
      write_sweep <= update_job.valid && update_job.kind == JOB_SWEEP;
      write_config <= update_job.valid && update_job.kind == JOB_CONFIG;
      write_alive <= new_word.enable && !new_word.fail && new_group_on && (new_counted || update_released);
      write_old_active <= old_active;
      write_new_active <= new_active;
      write_order_differs <= old_key != new_key || old_word.position != new_word.position
                         || old_word.group != new_word.group;
      write_old_group <= old_word.group;
      write_new_group <= new_word.group;
      write_position <= 24'(update_frame) * 24'(C4_BYTES);
      if (update_job.valid && update_job.kind == JOB_CONFIG) begin
        word_valid[update_job.member] <= 1'b1;
      end

      // a refresh reports every member on the next full pass of the sweep
      if (refresh) begin
        refresh_count <= 9'd256;
      end else if (update_job.valid && update_job.kind == JOB_SWEEP && refresh_count != 9'd0) begin
        refresh_count <= refresh_count - 9'd1;
      end

      change_valid <= member_change && write_change_mask != '0;
      change_mask <= write_change_mask;
      change_lcas <= write_event;
      change_position <= write_position;

      lcas_valid <= send_update;
      if (send_update) begin
        lcas_group <= update_group;
        if (update_job.kind == JOB_RSACK && update_job.argument[4]) begin
          lcas_sq <= 8'd0;
          lcas_mst <= 1'b1;
        end else begin
          lcas_sq <= update_old ? old_key : new_key;
          lcas_mst <= new_word.mst;
        end
        lcas_rsack <= 32'(update_group) < GROUPS && rsack[update_group[SLOT_BITS-1:0]];
      end
    end
  end

  // group configuration changes
  logic [GROUPS-1:0] group_enable_seen;
  logic [GROUPS-1:0] group_lcas_seen;
  logic [GROUPS-1:0] group_config_change;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      group_enable_seen <= '0;
      group_lcas_seen <= '0;
      group_config_change <= '0;
    end else begin
      group_enable_seen <= group_enable;
      group_lcas_seen <= group_lcas;
      group_config_change <= (group_enable ^ group_enable_seen) | (group_lcas ^ group_lcas_seen);
    end
  end

  // rebuild sorter, the eight smallest keys above the threshold
  logic [SLOT_BITS:0] rebuild_group;
  logic [7:0]         slot_valid;
  logic [7:0][7:0]    slot_key;
  logic [7:0][7:0]    slot_byte;
  logic [7:0]         slot_first_member;
  logic [3:0]         candidate_count;
  logic [7:0]         scan_result_count;
  logic [7:0]         threshold;
  logic               threshold_valid;
  logic               scan_result;
  logic               scan_candidate;
  logic [7:0]         candidate_key;
  logic [7:0]         candidate_byte;
  logic [7:0]         candidate_member;
  logic [7:0]         slot_below;
  logic [7:0]         slot_take;
  logic [7:0]         slot_shift;

  // any 256 consecutive sweep results cover every member once, and the sorter
  // works one cycle behind the update stage
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      scan_result <= 1'b0;
      scan_candidate <= 1'b0;
      candidate_key <= '0;
      candidate_byte <= '0;
      candidate_member <= '0;
    end else begin
      scan_result <= update_job.valid && update_job.kind == JOB_SWEEP && rebuild_state == REBUILD_SCAN;
      scan_candidate <= update_job.valid && update_job.kind == JOB_SWEEP && rebuild_state == REBUILD_SCAN
                        && new_active && new_word.group == 4'(rebuild_group)
                        && (!threshold_valid || new_key > threshold);
      candidate_key <= new_key;
      candidate_byte <= {update_job.member[7:6], new_word.position};
      candidate_member <= update_job.member;
    end
  end

  logic scan_take;

  assign scan_take = scan_candidate && rebuild_state == REBUILD_SCAN;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      slot_below[i] = slot_valid[i] && slot_key[i] <= candidate_key;
    end
    slot_take[0] = scan_take && !slot_below[0];
    slot_shift[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      slot_take[i] = scan_take && !slot_below[i] && slot_below[i-1];
      slot_shift[i] = scan_take && !slot_below[i] && !slot_below[i-1];
    end
  end

  // rebuild control
  logic [GROUPS-1:0]       dirty_lcas;
  logic [GROUPS-1:0]       dirty_now;
  logic [GROUPS-1:0][23:0] group_position;
  logic [GROUPS-1:0]       switch_lcas;
  logic [GROUPS-1:0]       switch_now;
  logic [GROUPS-1:0]       pending;
  logic [GROUPS-1:0]       pending_lcas;
  logic [GROUPS-1:0]       held;
  logic [GROUPS-1:0]       hold_near;
  logic                    sw_release;
  logic [GROUPS-1:0][5:0]  group_base;
  logic [GROUPS-1:0][7:0]  group_first_member;
  logic [6:0]              entry_pointer;
  logic [8:0]              emitted;
  logic                    current_half;
  logic [SLOT_BITS:0]      switch_index;
  logic [SETTLE_BITS-1:0]  settle_count;
  logic                    settle_done;
  logic                    rebuild_start;
  logic                    rebuild_abort;
  logic                    switch_entry;
  logic                    scan_complete;
  logic                    quiet;
  logic [GROUPS-1:0]       rsack_toggle;
  logic [GROUPS-1:0]       live_seen;
  logic                    pass_config;
  logic [GROUPS-1:0]       group_dead;
  logic                    write_live;
  logic                    compare_dead;

  assign settle_done = &settle_count;
  assign rebuild_start = rebuild_state == REBUILD_IDLE && pending == '0
                         && (dirty_now != '0 || (dirty_lcas != '0 && settle_done));
  assign rebuild_abort = (change_valid || group_config_change != '0)
                         && (rebuild_state == REBUILD_GROUP || rebuild_state == REBUILD_SCAN
                             || rebuild_state == REBUILD_ENTRY);
  assign switch_entry = rebuild_state == REBUILD_GROUP && 32'(rebuild_group) == GROUPS && !rebuild_abort;
  assign scan_complete = scan_result && rebuild_state == REBUILD_SCAN && scan_result_count == 8'd255;

  // the table in use matches the member states only when nothing is dirty or under way
  assign quiet = rebuild_state == REBUILD_IDLE && pending == '0 && dirty_lcas == '0 && dirty_now == '0
                 && !member_change && !change_valid && group_config_change == '0;

  // position compare, two stages: select a group, then subtract its read position
  // from its change position, for the switch commands, the pending checks and
  // the holds
  logic [SLOT_BITS-1:0] check_index;
  logic                 compare_feed;
  logic                 compare_switch_feed;
  logic [SLOT_BITS-1:0] compare_feed_slot;
  logic                 select_valid;
  logic                 select_switch;
  logic [SLOT_BITS-1:0] select_slot;
  logic [23:0]          select_position;
  logic [23:0]          select_read;
  logic                 select_released;
  logic                 compare_valid;
  logic                 compare_switch;
  logic [SLOT_BITS-1:0] compare_slot;
  logic [23:0]          compare_distance;
  logic                 compare_released;
  logic                 compare_passed;
  logic                 compare_near;
  logic                 switch_at_position;

  assign compare_switch_feed = rebuild_state == REBUILD_SWITCH && 32'(switch_index) < GROUPS;
  assign compare_feed = compare_switch_feed || (rebuild_state == REBUILD_IDLE && pending != '0) || held != '0;
  assign compare_feed_slot = compare_switch_feed ? switch_index[SLOT_BITS-1:0] : check_index;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      check_index <= '0;
      select_valid <= 1'b0;
      select_switch <= 1'b0;
      select_slot <= '0;
      select_position <= '0;
      select_read <= '0;
      select_released <= 1'b0;
      compare_valid <= 1'b0;
      compare_switch <= 1'b0;
      compare_slot <= '0;
      compare_distance <= '0;
      compare_released <= 1'b0;
    end else begin
      if (compare_feed && !compare_switch_feed) begin
        check_index <= (32'(check_index) == GROUPS - 1) ? '0 : check_index + 1'b1;
      end
      select_valid <= compare_feed;
      select_switch <= compare_switch_feed;
      select_slot <= compare_feed_slot;
      select_position <= group_position[compare_feed_slot];
      select_read <= read_position[compare_feed_slot];
      select_released <= group_released[compare_feed_slot];
      compare_valid <= select_valid;
      compare_switch <= select_switch;
      compare_slot <= select_slot;
      compare_distance <= select_position - select_read;
      compare_released <= select_released;
    end
  end

  // reached, or within the hold distance ahead, also across the wrap of N
  assign compare_passed = compare_distance[23] || compare_distance == 24'd0;
  assign compare_near = compare_distance <= HOLD_DISTANCE
                        || (compare_distance >= WRAP_GAP && compare_distance <= WRAP_GAP + HOLD_DISTANCE);
  assign switch_at_position = switch_lcas[compare_slot] && !switch_now[compare_slot] && compare_released
                              && !compare_passed;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      dirty_lcas <= '0;
      dirty_now <= '0;
      group_position <= '0;
      switch_lcas <= '0;
      switch_now <= '0;
      settle_count <= '1;
    end else begin
      if (switch_entry) begin
        switch_lcas <= dirty_lcas;
        switch_now <= dirty_now;
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (change_valid && change_mask[g] && change_lcas) begin
          dirty_lcas[g] <= 1'b1;
          group_position[g] <= change_position;
        end else if (switch_entry) begin
          dirty_lcas[g] <= 1'b0;
        end
        if ((change_valid && change_mask[g] && !change_lcas) || group_config_change[g]) begin
          dirty_now[g] <= 1'b1;
        end else if (switch_entry) begin
          dirty_now[g] <= 1'b0;
        end
      end

      // members of one change reach the sink up to a window apart, so wait for the last
      if (change_valid && change_lcas) begin
        settle_count <= '0;
      end else if (!settle_done) begin
        settle_count <= settle_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      rebuild_state <= REBUILD_IDLE;
      rebuild_group <= '0;
      scan_result_count <= '0;
      slot_valid <= '0;
      slot_key <= '0;
      slot_byte <= '0;
      slot_first_member <= '0;
      candidate_count <= '0;
      threshold <= '0;
      threshold_valid <= 1'b0;
      entry_pointer <= '0;
      emitted <= '0;
      group_base <= '0;
      group_active_count <= '0;
      group_first_member <= '0;
      current_half <= 1'b0;
      switch_index <= '0;
      pending <= '0;
      pending_lcas <= '0;
      table_write_valid <= 1'b0;
      table_write_address <= '0;
      table_write_data <= '0;
      sw_valid <= 1'b0;
      sw_group <= '0;
      sw_half <= 1'b0;
      sw_base <= '0;
      sw_count <= '0;
      sw_position <= '0;
      sw_now <= 1'b0;
      sw_release <= 1'b0;
      rsack_toggle <= '0;
    end else begin
      table_write_valid <= 1'b0;
      sw_valid <= 1'b0;
      rsack_toggle <= '0;

      // sorter
      if (scan_result && rebuild_state == REBUILD_SCAN) begin
        scan_result_count <= scan_result_count + 8'd1;
      end
      if (scan_take) begin
        if (candidate_count != 4'd9) begin
          candidate_count <= candidate_count + 4'd1;
        end
        if (slot_take[0]) begin
          slot_first_member <= candidate_member;
        end
        for (int i = 0; i < 8; i++) begin
          if (slot_take[i]) begin
            slot_valid[i] <= 1'b1;
            slot_key[i] <= candidate_key;
            slot_byte[i] <= candidate_byte;
          end
        end
        for (int i = 1; i < 8; i++) begin
          if (slot_shift[i]) begin
            slot_valid[i] <= slot_valid[i-1];
            slot_key[i] <= slot_key[i-1];
            slot_byte[i] <= slot_byte[i-1];
          end
        end
      end

      case (rebuild_state)
        REBUILD_IDLE: begin
          if (rebuild_start) begin
            rebuild_state <= REBUILD_GROUP;
            rebuild_group <= '0;
            entry_pointer <= '0;
          end
        end

        REBUILD_GROUP: begin
          if (rebuild_abort) begin
            rebuild_state <= REBUILD_IDLE;
          end else if (switch_entry) begin
            rebuild_state <= REBUILD_SWITCH;
            switch_index <= '0;
          end else begin
            group_base[rebuild_group[SLOT_BITS-1:0]] <= entry_pointer[5:0];
            emitted <= '0;
            threshold_valid <= 1'b0;
            slot_valid <= '0;
            candidate_count <= '0;
            scan_result_count <= '0;
            if (group_enable[rebuild_group[SLOT_BITS-1:0]]) begin
              rebuild_state <= REBUILD_SCAN;
            end else begin
              group_active_count[rebuild_group[SLOT_BITS-1:0]] <= '0;
              rebuild_group <= rebuild_group + 1'b1;
            end
          end
        end

        REBUILD_SCAN: begin
          if (rebuild_abort) begin
            rebuild_state <= REBUILD_IDLE;
          end else if (scan_complete) begin
            rebuild_state <= REBUILD_ENTRY;
          end
        end

        REBUILD_ENTRY: begin
          if (rebuild_abort) begin
            rebuild_state <= REBUILD_IDLE;
          end else begin
            if (candidate_count != 4'd0) begin
              table_write_valid <= 1'b1;
              table_write_address <= {!current_half, entry_pointer[5:0]};
              for (int i = 0; i < 8; i++) begin
                table_write_data[8*i +: 8] <= slot_valid[i] ? slot_byte[i] : 8'd0;
              end
              entry_pointer <= entry_pointer + 7'd1;
              if (emitted == 9'd0) begin
                group_first_member[rebuild_group[SLOT_BITS-1:0]] <= slot_first_member;
              end
            end
            slot_valid <= '0;
            candidate_count <= '0;
            scan_result_count <= '0;
            if (candidate_count == 4'd9) begin
              rebuild_state <= REBUILD_SCAN;
              emitted <= emitted + 9'd8;
              threshold <= slot_key[7];
              threshold_valid <= 1'b1;
            end else begin
              rebuild_state <= REBUILD_GROUP;
              group_active_count[rebuild_group[SLOT_BITS-1:0]] <= emitted + 9'(candidate_count);
              rebuild_group <= rebuild_group + 1'b1;
            end
          end
        end

        REBUILD_SWITCH: begin
          switch_index <= switch_index + 1'b1;
          if (32'(switch_index) == GROUPS + 1) begin
            rebuild_state <= REBUILD_IDLE;
            current_half <= !current_half;
          end
        end

        default: rebuild_state <= REBUILD_IDLE;
      endcase

      // switch commands, at the change position or at once
      if (compare_valid && compare_switch) begin
        sw_valid <= 1'b1;
        sw_group <= 4'(compare_slot);
        sw_half <= !current_half;
        sw_base <= group_base[compare_slot];
        sw_count <= group_active_count[compare_slot];
        sw_position <= group_position[compare_slot];
        sw_now <= !switch_at_position;
        sw_release <= 1'b1;
        pending[compare_slot] <= switch_at_position;
        pending_lcas[compare_slot] <= switch_at_position && switch_lcas[compare_slot];
        if (!switch_at_position && switch_lcas[compare_slot] && group_lcas[compare_slot]) begin
          rsack_toggle[compare_slot] <= 1'b1;
        end
      end

      // pending switches: taken by the read controller, or at once for a group not
      // read or for a group that has no member left to read (group_dead). Another
      // failure forces none of them, since that would give the group its new set
      // before its switch position, so the failure's rebuild waits for them.
      if (compare_valid && !compare_switch && pending[compare_slot]) begin
        if (compare_passed || !compare_released || compare_dead) begin
          pending[compare_slot] <= 1'b0;
          pending_lcas[compare_slot] <= 1'b0;
          if (pending_lcas[compare_slot] && group_lcas[compare_slot]) begin
            rsack_toggle[compare_slot] <= 1'b1;
          end
        end
        if (!compare_passed && (!compare_released || compare_dead)) begin
          sw_valid <= 1'b1;
          sw_group <= 4'(compare_slot);
          sw_half <= current_half;
          sw_base <= group_base[compare_slot];
          sw_count <= group_active_count[compare_slot];
          sw_position <= group_position[compare_slot];
          sw_now <= 1'b1;
          sw_release <= 1'b0;
        end
      end
    end
  end

  // Holds, set when a change is accepted and cleared in the cycle after its
  // switch has reached the read controller, so that the switch is in place
  // before the group can read on. A group whose own earlier switch is still
  // pending is not held, so that no hold can stop a pending switch.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      held <= '0;
      hold_near <= '0;
      group_hold <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (change_valid && change_mask[g] && change_lcas) begin
          held[g] <= 1'b1;
        end else if (sw_valid && sw_release && sw_group == 4'(g) && !dirty_lcas[g]) begin
          held[g] <= 1'b0;
        end
        if (change_valid && change_mask[g] && change_lcas) begin
          hold_near[g] <= 1'b0;
        end else if (compare_valid && compare_slot == SLOT_BITS'(g)) begin
          hold_near[g] <= compare_near;
        end
      end
      group_hold <= held & hold_near & ~pending;
    end
  end

  // release toward the lanes' gp_ reports: an active member joins at once and an
  // inactive one leaves only when the table in use no longer holds it
  logic         release_set;
  logic         release_clear;

  assign cfg_release = release_flags;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      release_set <= 1'b0;
      release_clear <= 1'b0;
      release_flags <= '0;
    end else begin
      release_set <= update_job.valid && update_job.kind == JOB_SWEEP && new_counted;
      release_clear <= update_job.valid && update_job.kind == JOB_SWEEP && !new_counted && quiet
                       && old_word.fail == update_fail;
      if (release_set) begin
        release_flags[write_member] <= 1'b1;
      end else if (release_clear) begin
        release_flags[write_member] <= 1'b0;
      end
    end
  end

  // A group reads on only while one of its members is counted in the lanes'
  // gp_ and not failed. The sweep visits every member once in 256 sweep jobs;
  // a group of which no such member was seen in a whole pass, and none in the
  // pass under way, reads no further, so its pending switch cannot be reached
  // and is taken at once (above). Its failure's rebuild then follows, and a
  // group left with no active member is flushed by the read controller. A pass
  // with a configuration write judges no group.
  assign write_live = write_sweep && write_alive;
  assign compare_dead = group_dead[compare_slot] && !live_seen[compare_slot];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      live_seen <= '0;
      pass_config <= 1'b0;
      group_dead <= '0;
    end else begin
      if (write_sweep && write_member == 8'hff) begin
        for (int g = 0; g < GROUPS; g++) begin
          group_dead[g] <= !pass_config && !write_config && !live_seen[g]
                           && !(write_live && write_new_group == 4'(g));
        end
        live_seen <= '0;
        pass_config <= 1'b0;
      end else begin
        for (int g = 0; g < GROUPS; g++) begin
          if (write_live && write_new_group == 4'(g)) begin
            live_seen[g] <= 1'b1;
          end
        end
        if (write_config) begin
          pass_config <= 1'b1;
        end
      end
    end
  end

  // rs-ack per group and its update
  logic [GROUPS-1:0]    rsack_pending;
  logic                 rsack_pick_valid;
  logic [SLOT_BITS-1:0] rsack_pick;

  always_comb begin
    rsack_pick_valid = 1'b0;
    rsack_pick = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (rsack_pending[g]) begin
        rsack_pick_valid = 1'b1;
        rsack_pick = SLOT_BITS'(g);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      rsack <= '0;
      rsack_pending <= '0;
      rsack_candidate_valid <= 1'b0;
      rsack_candidate_group <= '0;
      rsack_candidate_member <= '0;
      rsack_candidate_empty <= 1'b0;
    end else begin
      rsack <= rsack ^ rsack_toggle;
      if (!rsack_candidate_valid || rsack_issue) begin
        rsack_candidate_valid <= rsack_pick_valid;
        rsack_candidate_group <= 4'(rsack_pick);
        rsack_candidate_member <= group_first_member[rsack_pick];
        rsack_candidate_empty <= group_active_count[rsack_pick] == 9'd0;
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (rsack_toggle[g]) begin
          rsack_pending[g] <= 1'b1;
        end else if ((!rsack_candidate_valid || rsack_issue) && rsack_pick_valid && rsack_pick == SLOT_BITS'(g)) begin
          rsack_pending[g] <= 1'b0;
        end
      end
    end
  end

  // busy until the table in use matches the member states and the last
  // switch has left
  assign busy = !quiet || sw_valid;

endmodule
