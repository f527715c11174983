module eos_bank_writer
  import eos_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic [3:0] pw_valid,
  input  logic [31:0] pw_data,
  input  logic [23:0] pw_position,
  input  logic [31:0] pw_address,
  input  logic [63:0] position_used,
  input  logic [3:0] rq_read,
  input  logic [7:0] rq_address,
  input  logic [47:0] rq_select,
  output logic [3:0] rc_grant,
  output logic [63:0] rc_data,
  output logic overflow_event
);

  localparam int BANKS = 4;
  localparam int BYTES = 4;
  localparam int BYTE_LANES = 16;
  localparam int AGE_BITS = 5;

  // a member's next byte reaches its slot one sweep (54.7 cycles) after the
  // last one, and bytes of sixteen addresses, due at 16 cycles and taking the
  // bank from 20 cycles at two cycles each, have all landed within 52 cycles
  localparam int FORCE_AGE = 16;
  localparam int URGENT_AGE = 18;

  // Five input registers, so that the slot that a byte fills is known five
  // cycles ahead, in time to choose the slot's old line, plan it and write it.
  logic [BYTES-1:0] entry_valid;
  logic [31:0] entry_data;
  logic [23:0] entry_position;
  logic [31:0] entry_address;
  logic [BYTES-1:0] early_valid;
  logic [31:0] early_data;
  logic [23:0] early_position;
  logic [31:0] early_address;
  logic [BYTES-1:0] middle_valid;
  logic [31:0] middle_data;
  logic [23:0] middle_position;
  logic [31:0] middle_address;
  logic [BYTES-1:0] ahead_valid;
  logic [31:0] ahead_data;
  logic [23:0] ahead_position;
  logic [31:0] ahead_address;
  logic [BYTES-1:0] in_valid;
  logic [31:0] in_data;
  logic [23:0] in_position;
  logic [31:0] in_address;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      entry_valid <= '0;
      early_valid <= '0;
      middle_valid <= '0;
      ahead_valid <= '0;
      in_valid <= '0;
    end else begin
      entry_valid <= pw_valid;
      early_valid <= entry_valid;
      middle_valid <= early_valid;
      ahead_valid <= middle_valid;
      in_valid <= ahead_valid;
    end
  end

  always_ff @(posedge clock) begin
    entry_data <= pw_data;
    entry_position <= pw_position;
    entry_address <= pw_address;
    early_data <= entry_data;
    early_position <= entry_position;
    early_address <= entry_address;
    middle_data <= early_data;
    middle_position <= early_position;
    middle_address <= early_address;
    ahead_data <= middle_data;
    ahead_position <= middle_position;
    ahead_address <= middle_address;
    in_data <= ahead_data;
    in_position <= ahead_position;
    in_address <= ahead_address;
  end

  // The request is registered here first, so that the decision below starts
  // from local flops and not from the end of the wire. Each bank keeps its
  // own copy of the address, which loads only with a read of that bank, the
  // only case in which the bank looks at it, to split the fan-out.
  logic [3:0] request_read;
  logic [BANKS-1:0][7:0] request_copy;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request_read <= '0;
    end else begin
      request_read <= rq_read;
    end
  end

  always_ff @(posedge clock) begin
    for (int j = 0; j < BANKS; j++) begin
      if (rq_read[j]) begin
        request_copy[j] <= rq_address;
      end
    end
  end

  // The address comparisons of a read are made as the request arrives and
  // registered with it, against the bytes that will then be in the last two
  // input registers and in the slots. They are used only in a cycle with a
  // read of the bank, when the bank's copy of the address is this one.
  logic [BYTES-1:0] ahead_match;
  logic [BYTES-1:0] in_match;
  logic [BYTES-1:0] in_equal;

  always_comb begin
    for (int b = 0; b < BYTES; b++) begin
      in_equal[b] = in_address[8*b +: 8] == rq_address;
    end
  end

  always_ff @(posedge clock) begin
    for (int b = 0; b < BYTES; b++) begin
      ahead_match[b] <= middle_valid[b] && middle_address[8*b +: 8] == rq_address;
      in_match[b] <= ahead_valid[b] && ahead_address[8*b +: 8] == rq_address;
    end
  end

  logic [511:0] bank_data;

  // used byte lanes change only with provisioning
  logic [63:0] used_lanes;

  always_ff @(posedge clock) begin
    used_lanes <= position_used;
  end

  logic [BANKS-1:0] bank_overflow;
  logic [BANKS-1:0] chip_enable;
  logic [BANKS-1:0] write_enable;
  logic [8*BANKS-1:0] address;
  logic [128*BANKS-1:0] write_data;

  for (genvar j = 0; j < BANKS; j++) begin : g_bank
    // one pending byte per byte lane, with its own address and age
    logic [BYTE_LANES-1:0] slot_valid;
    logic [BYTE_LANES-1:0][7:0] slot_data;
    logic [BYTE_LANES-1:0][7:0] slot_address;
    logic [BYTE_LANES-1:0][AGE_BITS-1:0] slot_age;
    logic [BYTE_LANES-1:0] slot_hit;
    logic crowded;

    // line to write next, all pending slots of one address
    logic [BYTE_LANES-1:0] plan_mask;
    logic [7:0] plan_address;

    // bank operation of this cycle, decided in the cycle before
    logic op_read;
    logic op_rmw_read;
    logic op_write;
    logic op_merge;
    logic op_forced;
    logic [BYTE_LANES-1:0] op_mask;
    logic [7:0] op_address;

    logic [BYTE_LANES-1:0] used;
    logic [BYTE_LANES-1:0] written;
    logic [BYTE_LANES-1:0] live;
    logic [BYTE_LANES-1:0] refill_soon;
    logic [BYTE_LANES-1:0] refill_merge;
    logic [BYTE_LANES-1:0] refill_whole;
    logic [BYTE_LANES-1:0] match;
    logic [BYTE_LANES-1:0] old_force;
    logic [BYTE_LANES-1:0] old_urgent;
    logic [BYTE_LANES-1:0] near_force;
    logic [BYTE_LANES-1:0] near_urgent;
    logic [BYTE_LANES-1:0] urgent;
    logic [BYTE_LANES-1:0] due;
    logic pending;
    logic line_valid;
    logic full;
    logic line_urgent;
    logic line_due;
    logic force_next;
    logic candidate;
    logic grant_next;
    logic write_next;
    logic commit;
    logic rmw_next;
    logic refuse_pending;

    logic [7:0] request_address;

    assign request_address = request_copy[j];

    // slots at the next request's address, with this cycle's arrivals
    logic [BYTE_LANES-1:0] match_next;

    always_comb begin
      for (int s = 0; s < BYTE_LANES; s++) begin
        match_next[s] = slot_address[s] == rq_address;
      end
      for (int b = 0; b < BYTES; b++) begin
        if (in_valid[b] && in_position[6*b+4 +: 2] == 2'(j)) begin
          match_next[in_position[6*b +: 4]] = in_equal[b];
        end
      end
    end

    always_ff @(posedge clock) begin
      match <= match_next;
    end

    assign used = used_lanes[BYTE_LANES*j +: BYTE_LANES];
    assign written = op_mask;
    assign live = slot_valid & ~written;

    // Slots whose next byte is on its way: anywhere in the registers (for
    // the line choice), in the last three (the latest start of a
    // read-modify-write) and in the last two (the latest write of a whole
    // line). Each set is decoded a register early and kept in flops, and the
    // lane's own bytes are decoded only once they are in the entry register.
    logic [BYTE_LANES-1:0] refill_entry;
    logic [BYTE_LANES-1:0] refill_later;
    logic [BYTE_LANES-1:0] refill_later_next;
    logic [BYTE_LANES-1:0] refill_merge_next;
    logic [BYTE_LANES-1:0] refill_whole_next;

    always_comb begin
      refill_entry = '0;
      refill_later_next = '0;
      refill_merge_next = '0;
      refill_whole_next = '0;
      for (int b = 0; b < BYTES; b++) begin
        if (entry_valid[b] && entry_position[6*b+4 +: 2] == 2'(j)) begin
          refill_entry[entry_position[6*b +: 4]] = 1'b1;
          refill_later_next[entry_position[6*b +: 4]] = 1'b1;
        end
        if (early_valid[b] && early_position[6*b+4 +: 2] == 2'(j)) begin
          refill_later_next[early_position[6*b +: 4]] = 1'b1;
          refill_merge_next[early_position[6*b +: 4]] = 1'b1;
        end
        if (middle_valid[b] && middle_position[6*b+4 +: 2] == 2'(j)) begin
          refill_later_next[middle_position[6*b +: 4]] = 1'b1;
          refill_whole_next[middle_position[6*b +: 4]] = 1'b1;
        end
        if (ahead_valid[b] && ahead_position[6*b+4 +: 2] == 2'(j)) begin
          refill_later_next[ahead_position[6*b +: 4]] = 1'b1;
          refill_whole_next[ahead_position[6*b +: 4]] = 1'b1;
        end
      end
      for (int s = 0; s < BYTE_LANES; s++) begin
        old_force[s] = slot_age[s] >= AGE_BITS'(FORCE_AGE);
        old_urgent[s] = slot_age[s] >= AGE_BITS'(URGENT_AGE);
        near_force[s] = slot_age[s] >= AGE_BITS'(FORCE_AGE - 1);
        near_urgent[s] = slot_age[s] >= AGE_BITS'(URGENT_AGE - 1);
      end
    end

    assign refill_soon = refill_entry | refill_later;

    // a byte alone in its bank waits until its slot is about to refill, so
    // that the bytes of a sweep spread over all sixteen words still merge
    assign urgent = slot_valid & (slot_hit | (crowded ? old_urgent : '0));
    assign due = crowded ? slot_valid & old_force : '0;

    // pending check of the next cycle's read, also against the bytes that
    // reach the slots before it or just after it
    logic stage_hit;

    always_comb begin
      stage_hit = 1'b0;
      for (int b = 0; b < BYTES; b++) begin
        if ((ahead_match[b] && ahead_position[6*b+4 +: 2] == 2'(j))
            || (in_match[b] && in_position[6*b+4 +: 2] == 2'(j))) begin
          stage_hit = 1'b1;
        end
      end
    end

    assign pending = |(live & match) || stage_hit;

    // planned line
    assign line_valid = |plan_mask;
    assign full = &(plan_mask | ~used);
    // A line whose slot refills is forced at the last cycle that still lands
    // it in time, one cycle later for a whole line than for a read-modify-write,
    // so that it can take a free bank cycle before.
    assign line_urgent = |(plan_mask & (urgent | refill_whole | (full ? '0 : refill_merge)));
    assign line_due = |(plan_mask & due);

    // decision for the next cycle, from flops but for the request
    always_comb begin
      if (op_rmw_read) begin
        force_next = line_valid && (op_forced || line_urgent || line_due);
      end else begin
        force_next = line_urgent || (line_due && full);
      end
    end

    assign candidate = line_valid && (op_rmw_read || full || line_urgent || line_due);
    assign grant_next = request_read[j] && !force_next && !pending;
    assign write_next = candidate && (force_next || !request_read[j]);
    assign commit = write_next && (op_rmw_read || full);

    // A refused read of a pending line reads the bank all the same, as the
    // first half of that line's read-modify-write, which is then forced.
    assign refuse_pending = request_read[j] && !force_next && pending;
    assign rmw_next = (write_next && !op_rmw_read && !full) || refuse_pending;

    // bank pins from flops
    assign chip_enable[j] = op_read || op_rmw_read || op_write;
    assign write_enable[j] = op_write;
    assign address[8*j +: 8] = op_address;

    always_comb begin
      for (int s = 0; s < BYTE_LANES; s++) begin
        if (op_mask[s]) begin
          write_data[128*j+8*s +: 8] = slot_data[s];
        end else if (op_merge) begin
          write_data[128*j+8*s +: 8] = bank_data[128*j+8*s +: 8];
        end else begin
          write_data[128*j+8*s +: 8] = 8'h00;
        end
      end
    end

    // The next line is found in two steps. A slot of the best rank (hit,
    // urgent, due, then any byte) is chosen first, and in the next cycle the
    // line of that slot's address becomes the plan when it outranks the
    // planned line or the planned line is written.
    logic [BYTE_LANES-1:0] left;
    logic left_crowded;
    logic [BYTE_LANES-1:0] soon_hit;
    logic [BYTE_LANES-1:0] soon_urgent;
    logic [BYTE_LANES-1:0] soon_due;
    logic [BYTE_LANES-1:0] pick;
    logic [1:0] pick_rank;
    logic [BYTE_LANES-1:0] pick_first;
    logic [BYTE_LANES-1:0] chosen;
    logic [1:0] chosen_rank;
    logic [1:0] line_rank;
    logic [7:0] next_address;
    logic [BYTE_LANES-1:0] next_line;
    logic keep_line;
    logic replan;

    assign left = live & ~plan_mask;
    assign left_crowded = |left;
    assign soon_hit = slot_hit;
    assign soon_urgent = slot_hit | refill_soon | (left_crowded ? near_urgent : '0);
    assign soon_due = left_crowded ? near_force : '0;

    always_comb begin
      if (|(left & soon_hit)) begin
        pick_rank = 2'd3;
        pick = left & soon_hit;
      end else if (|(left & soon_urgent)) begin
        pick_rank = 2'd2;
        pick = left & soon_urgent;
      end else if (|(left & soon_due)) begin
        pick_rank = 2'd1;
        pick = left & soon_due;
      end else begin
        pick_rank = 2'd0;
        pick = left;
      end
      pick_first = pick & ~(pick - 1'b1);

      if (|(plan_mask & soon_hit)) begin
        line_rank = 2'd3;
      end else if (|(plan_mask & soon_urgent)) begin
        line_rank = 2'd2;
      end else if (|(plan_mask & soon_due)) begin
        line_rank = 2'd1;
      end else begin
        line_rank = 2'd0;
      end

      next_address = '0;
      for (int s = 0; s < BYTE_LANES; s++) begin
        next_address = next_address | (chosen[s] ? slot_address[s] : '0);
      end
      for (int s = 0; s < BYTE_LANES; s++) begin
        next_line[s] = slot_address[s] == next_address;
      end
      next_line = next_line & left;
    end

    // an unwritten line stays planned while nothing outranks it, and always
    // between the two halves of its read-modify-write
    assign keep_line = line_valid && line_rank >= chosen_rank;
    assign replan = commit || (!rmw_next && !keep_line && |(chosen & left));

    // arrivals, and those that join a line
    logic [BYTE_LANES-1:0] fill;
    logic [BYTE_LANES-1:0] fill_at_plan;
    logic [BYTE_LANES-1:0] fill_at_next;
    logic [BYTE_LANES-1:0] fill_at_request;
    logic [BYTE_LANES-1:0] fill_hit;

    always_comb begin
      fill = '0;
      fill_at_plan = '0;
      fill_at_next = '0;
      fill_at_request = '0;
      fill_hit = '0;
      for (int b = 0; b < BYTES; b++) begin
        if (in_valid[b] && in_position[6*b+4 +: 2] == 2'(j)) begin
          fill[in_position[6*b +: 4]] = 1'b1;
          fill_at_plan[in_position[6*b +: 4]] = in_address[8*b +: 8] == plan_address;
          fill_at_next[in_position[6*b +: 4]] = in_address[8*b +: 8] == next_address;
          fill_at_request[in_position[6*b +: 4]] = in_match[b];
          fill_hit[in_position[6*b +: 4]] = in_match[b] && request_read[j];
        end
      end
    end

    assign bank_overflow[j] = |(fill & live);

    // the next cycle's write, and the slots that are pending after it: those
    // that hold a byte in the next cycle and that this write does not take
    logic [BYTE_LANES-1:0] op_mask_next;
    logic [BYTE_LANES-1:0] pending_next;
    logic [BYTE_LANES-1:0] plan_choice;

    assign op_mask_next = commit ? plan_mask | fill_at_plan : '0;
    assign pending_next = (live | fill) & ~op_mask_next;

    // Simulation only: a planned slot holds a byte that is not yet written,
    // checked once a reset has acted, as below.
    logic plan_check_armed = 1'b0;

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        plan_check_armed <= 1'b1;
      end
      if (reset_n && plan_check_armed) begin
        assert (!(|(plan_mask & ~live)));
      end
    end

    always_comb begin
      if (refuse_pending) begin
        plan_choice = (live & match) | fill_at_request;
      end else if (replan) begin
        plan_choice = next_line | fill_at_next;
      end else begin
        plan_choice = plan_mask | fill_at_plan;
      end
    end

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        slot_valid <= '0;
        slot_hit <= '0;
        crowded <= 1'b0;
        plan_mask <= '0;
        chosen <= '0;
        chosen_rank <= '0;
        refill_later <= '0;
        refill_merge <= '0;
        refill_whole <= '0;
        op_read <= 1'b0;
        op_rmw_read <= 1'b0;
        op_write <= 1'b0;
        op_merge <= 1'b0;
        op_forced <= 1'b0;
        op_mask <= '0;
        rc_grant[j] <= 1'b0;
      end else begin
        slot_valid <= live | fill;
        slot_hit <= (slot_hit & live & ~fill) | (request_read[j] ? live & match : '0) | fill_hit;
        crowded <= left_crowded;

        chosen <= pick_first;
        chosen_rank <= pick_rank;
        refill_later <= refill_later_next;
        refill_merge <= refill_merge_next;
        refill_whole <= refill_whole_next;

        // the pending line is taken as the plan at once; whatever the choice,
        // the plan keeps only slots that are still pending in the next cycle,
        // so a byte that the committed line writes is never planned again
        plan_mask <= plan_choice & pending_next;

        // bank operation of the next cycle
        op_read <= grant_next;
        op_rmw_read <= rmw_next;
        op_write <= commit;
        op_merge <= commit && op_rmw_read;
        op_forced <= refuse_pending || (rmw_next && force_next);
        op_mask <= op_mask_next;
        rc_grant[j] <= grant_next;
      end
    end

    always_ff @(posedge clock) begin
      for (int b = 0; b < BYTES; b++) begin
        if (in_valid[b] && in_position[6*b+4 +: 2] == 2'(j)) begin
          slot_data[in_position[6*b +: 4]] <= in_data[8*b +: 8];
          slot_address[in_position[6*b +: 4]] <= in_address[8*b +: 8];
        end
      end

      for (int s = 0; s < BYTE_LANES; s++) begin
        if (fill[s]) begin
          slot_age[s] <= '0;
        end else if (!(&slot_age[s])) begin
          slot_age[s] <= slot_age[s] + 1'b1;
        end
      end

      if (refuse_pending) begin
        plan_address <= request_address;
      end else if (replan) begin
        plan_address <= next_address;
      end

      if (request_read[j] && !force_next) begin
        op_address <= request_address;
      end else begin
        op_address <= plan_address;
      end
    end
  end

  // banks
  eos_bank_ram u_bank0 (
    .clock(clock),
    .chip_enable(chip_enable[0]),
    .write_enable(write_enable[0]),
    .address(address[7:0]),
    .write_data(write_data[127:0]),
    .read_data(bank_data[127:0])
  );

  eos_bank_ram u_bank1 (
    .clock(clock),
    .chip_enable(chip_enable[1]),
    .write_enable(write_enable[1]),
    .address(address[15:8]),
    .write_data(write_data[255:128]),
    .read_data(bank_data[255:128])
  );

  eos_bank_ram u_bank2 (
    .clock(clock),
    .chip_enable(chip_enable[2]),
    .write_enable(write_enable[2]),
    .address(address[23:16]),
    .write_data(write_data[383:256]),
    .read_data(bank_data[383:256])
  );

  eos_bank_ram u_bank3 (
    .clock(clock),
    .chip_enable(chip_enable[3]),
    .write_enable(write_enable[3]),
    .address(address[31:24]),
    .write_data(write_data[511:384]),
    .read_data(bank_data[511:384])
  );

  // The read controller's eight output bytes are selected from the banks
  // here, next to the SRAMs, so that eight bytes cross to the controller
  // instead of four bank words. Byte i names its bank in select bits
  // [6i+5:6i+4] and its byte lane in bits [6i+3:6i], sent the cycle before.
  logic [BANKS-1:0] data_bank [8];
  logic [BYTE_LANES-1:0] data_slot [8];
  logic [127:0] data_word [8];

  always_ff @(posedge clock) begin
    for (int i = 0; i < 8; i++) begin
      data_bank[i] <= BANKS'(1) << rq_select[6*i+4 +: 2];
      data_slot[i] <= BYTE_LANES'(1) << rq_select[6*i +: 4];
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      data_word[i] = '0;
      for (int j = 0; j < BANKS; j++) begin
        if (data_bank[i][j]) begin
          data_word[i] = data_word[i] | bank_data[128*j +: 128];
        end
      end
      rc_data[8*i +: 8] = '0;
      for (int s = 0; s < BYTE_LANES; s++) begin
        if (data_slot[i][s]) begin
          rc_data[8*i +: 8] = rc_data[8*i +: 8] | data_word[i][8*s +: 8];
        end
      end
    end
  end

  // slot overwritten before its byte landed
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      overflow_event <= 1'b0;
    end else begin
      overflow_event <= |bank_overflow;
    end
  end

  // Simulation only: no slot is overwritten once a reset has acted. The
  // check starts after a reset has been seen, since a random start may
  // leave reset_n at 1 before the first reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_n && reset_seen) begin
      assert (!(|bank_overflow));
    end
  end

endmodule
