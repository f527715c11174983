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
  input  logic [3:0] rc_read,
  input  logic [7:0] rc_address,
  output logic [3:0] rc_grant,
  output logic [511:0] bank_data,
  output logic overflow_event
);

  localparam int BANKS = 4;
  localparam int BYTES = 4;
  localparam int BYTE_LANES = 16;
  localparam int AGE_BITS = 5;

  // a member's next byte reaches its slot one sweep (54.7 cycles) after the
  // last one, and bytes of sixteen addresses, due at 16 cycles and taking the
  // bank from 18 cycles at two cycles each, have all landed within 50 cycles
  localparam int FORCE_AGE = 16;
  localparam int URGENT_AGE = 18;

  // two input registers, so that the slots a word fills are known two
  // cycles ahead at the port and one cycle ahead from a flop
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
      ahead_valid <= '0;
      in_valid <= '0;
    end else begin
      ahead_valid <= pw_valid;
      in_valid <= ahead_valid;
    end
  end

  always_ff @(posedge clock) begin
    ahead_data <= pw_data;
    ahead_position <= pw_position;
    ahead_address <= pw_address;
    in_data <= ahead_data;
    in_position <= ahead_position;
    in_address <= ahead_address;
  end

  // input bytes at the read address
  logic [BYTES-1:0] in_match_read;
  logic [BYTES-1:0] in_hit;

  always_comb begin
    for (int b = 0; b < BYTES; b++) begin
      in_match_read[b] = in_valid[b] && in_address[8*b +: 8] == rc_address;
      in_hit[b] = in_match_read[b] && rc_read[in_position[6*b+4 +: 2]];
    end
  end

  logic [BANKS-1:0] bank_overflow;
  logic [BANKS-1:0] chip_enable;
  logic [BANKS-1:0] write_enable;
  logic [8*BANKS-1:0] address;
  logic [128*BANKS-1:0] write_data;

  for (genvar j = 0; j < BANKS; j++) begin : g_bank
    // one pending byte per byte lane, with its own address and age
    logic [BYTE_LANES-1:0] slot_valid;
    logic [8*BYTE_LANES-1:0] slot_data;
    logic [8*BYTE_LANES-1:0] slot_address;
    logic [AGE_BITS*BYTE_LANES-1:0] slot_age;
    logic [BYTE_LANES-1:0] slot_hit;
    logic rmw_active;
    logic rmw_forced;
    logic crowded;

    // line chosen in the previous cycle, kept as its set of byte lanes
    logic [BYTE_LANES-1:0] plan_mask;
    logic [7:0] plan_address;

    logic [BYTE_LANES-1:0] used;
    // slots that fill in two cycles and in the next cycle
    logic [BYTE_LANES-1:0] arriving;
    logic [BYTE_LANES-1:0] incoming;
    logic [BYTE_LANES-1:0] match_read;
    logic [BYTE_LANES-1:0] urgent;
    logic [BYTE_LANES-1:0] due;
    logic [BYTE_LANES-1:0] mask;
    logic pending_hit;
    logic line_valid;
    logic line_urgent;
    logic line_due;
    logic full;
    logic force_now;
    logic write_go;
    logic write_line;
    logic [BYTE_LANES-1:0] written;

    assign used = position_used[BYTE_LANES*j +: BYTE_LANES];

    // slot flags
    always_comb begin
      arriving = '0;
      for (int b = 0; b < BYTES; b++) begin
        if (pw_valid[b] && pw_position[6*b+4 +: 2] == 2'(j)) begin
          arriving[pw_position[6*b +: 4]] = 1'b1;
        end
      end
      for (int s = 0; s < BYTE_LANES; s++) begin
        match_read[s] = slot_valid[s] && slot_address[8*s +: 8] == rc_address;
        // a byte alone in its bank waits until its slot is about to refill, so
        // that the bytes of a sweep spread over all sixteen words still merge
        due[s] = slot_valid[s] && crowded && slot_age[AGE_BITS*s +: AGE_BITS] >= AGE_BITS'(FORCE_AGE);
        urgent[s] = slot_valid[s] && (slot_hit[s] || incoming[s]
                                      || (crowded && slot_age[AGE_BITS*s +: AGE_BITS] >= AGE_BITS'(URGENT_AGE)));
      end
    end

    // pending check
    always_comb begin
      pending_hit = |match_read;
      for (int b = 0; b < BYTES; b++) begin
        if (in_match_read[b] && in_position[6*b+4 +: 2] == 2'(j)) begin
          pending_hit = 1'b1;
        end
      end
    end

    // planned line
    assign mask = plan_mask;
    assign line_valid = |mask;
    assign full = &(mask | ~used);
    assign line_urgent = |(mask & urgent);
    assign line_due = |(mask & due);

    always_comb begin
      if (rmw_active) begin
        force_now = line_valid && (rmw_forced || line_urgent || line_due);
      end else begin
        force_now = line_urgent || (line_due && full);
      end
    end

    // a partial line is written only once due, a full one in any idle cycle
    (* keep *) logic read_free;

    assign read_free = !force_now && !pending_hit;
    assign rc_grant[j] = rc_read[j] && read_free;
    assign write_go = line_valid && (rmw_active || full || line_urgent || line_due)
                      && (force_now || !rc_read[j]);
    assign write_line = write_go && (rmw_active || full);
    assign written = write_line ? mask : '0;

    // bank pins, read request selected last
    // a forced write always has a line, so the read side needs no line check
    (* keep *) logic enable_idle;
    (* keep *) logic enable_read;
    (* keep *) logic whole_idle;
    (* keep *) logic whole_read;

    assign enable_idle = line_valid && (rmw_active || full || line_urgent || line_due);
    assign enable_read = force_now || !pending_hit;
    assign whole_idle = enable_idle && (rmw_active || full);
    assign whole_read = force_now && (rmw_active || full);
    assign chip_enable[j] = rc_read[j] ? enable_read : enable_idle;
    assign write_enable[j] = rc_read[j] ? whole_read : whole_idle;
    assign address[8*j +: 8] = (rc_read[j] && !force_now) ? rc_address : plan_address;

    always_comb begin
      for (int s = 0; s < BYTE_LANES; s++) begin
        if (mask[s]) begin
          write_data[128*j+8*s +: 8] = slot_data[8*s +: 8];
        end else if (rmw_active) begin
          write_data[128*j+8*s +: 8] = bank_data[128*j+8*s +: 8];
        end else begin
          write_data[128*j+8*s +: 8] = 8'h00;
        end
      end
    end

    // next line: hit, urgent, due, then any byte, with each flag as it will
    // stand next cycle, so that the bank pins and the grant start from flops
    logic [BYTE_LANES-1:0] left;
    logic left_crowded;
    logic [BYTE_LANES-1:0] next_hit;
    logic [BYTE_LANES-1:0] next_urgent;
    logic [BYTE_LANES-1:0] next_due;
    logic [BYTE_LANES-1:0] pick;
    logic [1:0] best_rank;
    logic [1:0] line_rank;
    logic [3:0] next_slot;
    logic [7:0] next_address;
    logic [BYTE_LANES-1:0] next_line;
    logic keep_line;
    logic rmw_start;
    logic replan;

    always_comb begin
      left = slot_valid & ~mask;
      left_crowded = |left;
      for (int s = 0; s < BYTE_LANES; s++) begin
        next_hit[s] = slot_valid[s] && slot_hit[s];
        next_urgent[s] = slot_valid[s] && (slot_hit[s] || arriving[s] || incoming[s]
                                           || (left_crowded && slot_age[AGE_BITS*s +: AGE_BITS] >= AGE_BITS'(URGENT_AGE - 1)));
        next_due[s] = slot_valid[s] && left_crowded && slot_age[AGE_BITS*s +: AGE_BITS] >= AGE_BITS'(FORCE_AGE - 1);
      end

      if (|(left & next_hit)) begin
        best_rank = 2'd3;
        pick = left & next_hit;
      end else if (|(left & next_urgent)) begin
        best_rank = 2'd2;
        pick = left & next_urgent;
      end else if (|(left & next_due)) begin
        best_rank = 2'd1;
        pick = left & next_due;
      end else begin
        best_rank = 2'd0;
        pick = left;
      end

      if (|(mask & next_hit)) begin
        line_rank = 2'd3;
      end else if (|(mask & next_urgent)) begin
        line_rank = 2'd2;
      end else if (|(mask & next_due)) begin
        line_rank = 2'd1;
      end else begin
        line_rank = 2'd0;
      end

      next_slot = '0;
      for (int s = BYTE_LANES - 1; s >= 0; s--) begin
        if (pick[s]) begin
          next_slot = 4'(s);
        end
      end
      next_address = slot_address[8*next_slot +: 8];
      for (int s = 0; s < BYTE_LANES; s++) begin
        next_line[s] = left[s] && slot_address[8*s +: 8] == next_address;
      end
    end

    // an unwritten line stays planned while nothing outranks it
    assign keep_line = line_valid && line_rank >= best_rank;
    assign rmw_start = !rmw_active && write_go && !full;
    assign replan = !rmw_start && (write_line || !keep_line);

    // arrivals, and those that join the planned or the next line
    logic [BYTE_LANES-1:0] fill;
    logic [BYTE_LANES-1:0] load;
    logic [BYTE_LANES-1:0] fill_at_plan;
    logic [BYTE_LANES-1:0] fill_at_next;
    logic [BYTE_LANES-1:0] fill_hit;
    logic [8*BYTE_LANES-1:0] fill_data;
    logic [8*BYTE_LANES-1:0] fill_address;

    always_comb begin
      bank_overflow[j] = 1'b0;
      fill = '0;
      load = '0;
      fill_at_plan = '0;
      fill_at_next = '0;
      fill_hit = '0;
      fill_data = '0;
      fill_address = '0;
      for (int b = 0; b < BYTES; b++) begin
        if (in_valid[b] && in_position[6*b+4 +: 2] == 2'(j)) begin
          if (slot_valid[in_position[6*b +: 4]] && !written[in_position[6*b +: 4]]) begin
            bank_overflow[j] = 1'b1;
          end
        end
      end
      // the byte registers load without waiting for the write decision; they
      // differ from the fill only on an overflow, which is already an error
      for (int s = 0; s < BYTE_LANES; s++) begin
        for (int b = 0; b < BYTES; b++) begin
          if (in_valid[b] && in_position[6*b+4 +: 2] == 2'(j) && in_position[6*b +: 4] == 4'(s)
              && (!slot_valid[s] || mask[s])) begin
            load[s] = 1'b1;
            fill_data[8*s +: 8] = fill_data[8*s +: 8] | in_data[8*b +: 8];
            fill_address[8*s +: 8] = fill_address[8*s +: 8] | in_address[8*b +: 8];
          end
          if (in_valid[b] && in_position[6*b+4 +: 2] == 2'(j) && in_position[6*b +: 4] == 4'(s)
              && (!slot_valid[s] || written[s])) begin
            fill[s] = 1'b1;
            fill_at_plan[s] = fill_at_plan[s] | (in_address[8*b +: 8] == plan_address);
            fill_at_next[s] = fill_at_next[s] | (in_address[8*b +: 8] == next_address);
            fill_hit[s] = fill_hit[s] | in_hit[b];
          end
        end
      end
    end

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        slot_valid <= '0;
        slot_age <= '0;
        slot_hit <= '0;
        rmw_active <= 1'b0;
        rmw_forced <= 1'b0;
        crowded <= 1'b0;
        plan_mask <= '0;
        incoming <= '0;
      end else begin
        slot_valid <= (slot_valid & ~written) | fill;
        for (int s = 0; s < BYTE_LANES; s++) begin
          if (fill[s]) begin
            slot_age[AGE_BITS*s +: AGE_BITS] <= '0;
            slot_hit[s] <= fill_hit[s];
          end else if (written[s]) begin
            slot_hit[s] <= 1'b0;
          end else begin
            if (slot_valid[s] && !(&slot_age[AGE_BITS*s +: AGE_BITS])) begin
              slot_age[AGE_BITS*s +: AGE_BITS] <= slot_age[AGE_BITS*s +: AGE_BITS] + 1'b1;
            end
            slot_hit[s] <= slot_hit[s] || (rc_read[j] && match_read[s]);
          end
        end
        // a forced read-modify-write keeps the bank for its write
        rmw_active <= rmw_start;
        rmw_forced <= !rmw_active && force_now;
        crowded <= left_crowded;
        incoming <= arriving;
        if (replan) begin
          plan_mask <= left_crowded ? next_line | fill_at_next : '0;
        end else begin
          plan_mask <= plan_mask | fill_at_plan;
        end
      end
    end

    always_ff @(posedge clock) begin
      for (int s = 0; s < BYTE_LANES; s++) begin
        if (load[s]) begin
          slot_data[8*s +: 8] <= fill_data[8*s +: 8];
          slot_address[8*s +: 8] <= fill_address[8*s +: 8];
        end
      end
      if (replan) begin
        plan_address <= next_address;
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

  // slot overwritten before its byte landed
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      overflow_event <= 1'b0;
    end else begin
      overflow_event <= |bank_overflow;
    end
  end

  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert (!(|bank_overflow));
    end
  end

endmodule
