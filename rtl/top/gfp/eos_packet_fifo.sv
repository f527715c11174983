module eos_packet_fifo
  import eos_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  input  logic [1:0] gf_valid,
  input  logic [3:0] gf_group,
  input  logic [1:0] gf_port,
  input  logic [63:0] gf_data0,
  input  logic [63:0] gf_data1,
  input  logic [1:0] gf_sop,
  input  logic [1:0] gf_eop,
  input  logic [2:0] gf_bytes0,
  input  logic [2:0] gf_bytes1,
  input  logic [1:0] gf_err,

  output logic [3:0] fifo_almost_full,
  output logic fifo_drained,

  output logic [63:0] client_data,
  output logic client_valid,
  input  logic [3:0] client_ready,
  output logic [1:0] client_port,
  output logic [3:0] client_group,
  output logic client_sop,
  output logic client_eop,
  output logic [2:0] client_bytes,
  output logic client_err
);

  localparam int PORTS = 4;
  localparam int MACROS = 4;
  localparam int WORDS = 192;

  // 16 cycles of two words in flight after the flag
  localparam int ALMOST_FULL = WORDS - 32;

  typedef struct packed {
    logic [5:0] row;
    logic [1:0] slot;
  } place_t;

  function automatic place_t advance(input place_t place);
    place_t next;
    if (place.slot == 2'd2) begin
      next.row = place.row + 6'd1;
      next.slot = 2'd0;
    end else begin
      next.row = place.row;
      next.slot = place.slot + 2'd1;
    end
    return next;
  endfunction

  // data words use the three macros other than the row's tag macro, in increasing order
  function automatic logic [1:0] data_macro(input place_t place);
    return (place.slot < place.row[1:0]) ? place.slot : place.slot + 2'd1;
  endfunction

  // per port state
  place_t write_place [PORTS];
  logic [35:0] row_tags [PORTS];
  logic [PORTS-1:0] tag_pending;
  logic [35:0] pending_tags [PORTS];
  place_t read_place [PORTS];
  place_t issue_place [PORTS];
  logic [1:0] issue_macro [PORTS];
  logic [7:0] stored [PORTS];
  logic [7:0] unissued [PORTS];
  logic [3:0] ready_last;
  logic [1:0] last_served;

  // per macro skid register
  logic [MACROS-1:0] skid_valid;
  logic [7:0] skid_address [MACROS];
  logic [63:0] skid_data [MACROS];

  logic [MACROS-1:0] macro_enable;
  logic [MACROS-1:0] macro_write;
  logic [7:0] macro_address [MACROS];
  logic [63:0] macro_write_data [MACROS];
  logic [63:0] macro_read_data [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_ram
    eos_fifo_ram u_fifo_ram (
      .clock(clock),
      .reset_n(reset_n),
      .chip_enable(macro_enable[m]),
      .write_enable(macro_write[m]),
      .address(macro_address[m]),
      .write_data(macro_write_data[m]),
      .read_data(macro_read_data[m])
    );
  end

  // write side
  // every port's write is prepared from its own pointer, and the word's port only picks one
  // at the end
  logic [1:0] write_port;
  place_t place1;
  logic [11:0] tag0;
  logic [11:0] tag1;
  logic [35:0] tags_with0;
  logic defer;
  logic [35:0] row_tags_next;
  logic flush_pending_tag;
  logic [MACROS-1:0] new_valid;
  logic [7:0] new_address [MACROS];
  logic [63:0] new_data [MACROS];
  logic [1:0] new_source [MACROS];
  logic [35:0] tag_word;

  place_t port_place1 [PORTS];
  logic [35:0] port_with0 [PORTS];
  logic [35:0] port_with1 [PORTS];
  logic [PORTS-1:0] port_defer;
  logic [PORTS-1:0] port_complete;
  logic [PORTS-1:0] port_flush_tag;
  logic [35:0] port_row_tags [PORTS];
  logic [35:0] port_tag_word [PORTS];
  logic [MACROS-1:0] port_valid [PORTS];
  logic [7:0] port_address [PORTS][MACROS];
  logic [1:0] port_source [PORTS][MACROS];

  localparam logic [1:0] FROM_DATA0 = 2'd0;
  localparam logic [1:0] FROM_DATA1 = 2'd1;
  localparam logic [1:0] FROM_TAG = 2'd2;
  localparam logic [1:0] FROM_PENDING = 2'd3;

  assign write_port = gf_port;
  assign tag0 = {1'b0, 1'b1, gf_err[0], gf_bytes0, gf_eop[0], gf_sop[0], gf_group};
  assign tag1 = {1'b0, 1'b1, gf_err[1], gf_bytes1, gf_eop[1], gf_sop[1], gf_group};

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      place_t here;
      place_t after;
      logic [1:0] macro0;
      logic [1:0] macro1;
      logic [1:0] tag_macro;
      logic [1:0] pending_macro;
      logic complete0;
      logic complete1;
      logic tag_write;
      here = write_place[p];
      after = advance(here);
      macro0 = data_macro(here);
      macro1 = data_macro(after);
      tag_macro = here.row[1:0];
      pending_macro = 2'(here.row[1:0] - 2'd1);
      port_place1[p] = after;

      // the tag goes in at a constant offset for each slot, because Yosys writes a part-select
      // at a variable offset as a select with a negative base, which Verilator reads as zero
      port_with0[p] = row_tags[p];
      for (int s = 0; s < 3; s++) begin
        if (here.slot == 2'(s)) begin
          port_with0[p][12 * s +: 12] = tag0;
        end
      end
      port_with1[p] = port_with0[p];
      for (int s = 0; s < 3; s++) begin
        if (after.slot == 2'(s)) begin
          port_with1[p][12 * s +: 12] = tag1;
        end
      end

      // a tag word is written when its row is complete
      complete0 = gf_valid[0] && here.slot == 2'd2;
      complete1 = gf_valid[1] && after.slot == 2'd2;
      port_complete[p] = complete0 || complete1;
      port_defer[p] = complete0 && gf_valid[1] && here.row[1:0] == 2'd0;
      tag_write = (complete0 && !port_defer[p]) || complete1;
      port_tag_word[p] = complete1 ? port_with1[p] : port_with0[p];
      if (complete0) begin
        port_row_tags[p] = gf_valid[1] ? {24'h000000, tag1} : '0;
      end else if (complete1) begin
        port_row_tags[p] = '0;
      end else if (gf_valid[1]) begin
        port_row_tags[p] = port_with1[p];
      end else begin
        port_row_tags[p] = port_with0[p];
      end

      // the next row's first data word shares macro 0 with a completed row-0-mod-4 tag word, so that
      // tag word is held and written with the port's next write, which never uses macro 0
      port_flush_tag[p] = gf_valid[0] && tag_pending[p];

      port_valid[p] = '0;
      for (int m = 0; m < MACROS; m++) begin
        port_address[p][m] = {2'(p), here.row};
        port_source[p][m] = FROM_DATA0;
      end
      if (gf_valid[0]) begin
        port_valid[p][macro0] = 1'b1;
      end
      if (gf_valid[1]) begin
        port_valid[p][macro1] = 1'b1;
        port_address[p][macro1] = {2'(p), after.row};
        port_source[p][macro1] = FROM_DATA1;
      end
      if (tag_write) begin
        port_valid[p][tag_macro] = 1'b1;
        port_address[p][tag_macro] = {2'(p), here.row};
        port_source[p][tag_macro] = FROM_TAG;
      end
      if (port_flush_tag[p]) begin
        port_valid[p][pending_macro] = 1'b1;
        port_address[p][pending_macro] = {2'(p), here.row - 6'd1};
        port_source[p][pending_macro] = FROM_PENDING;
      end
    end

    place1 = port_place1[write_port];
    tags_with0 = port_with0[write_port];
    defer = port_defer[write_port];
    row_tags_next = port_row_tags[write_port];
    flush_pending_tag = port_flush_tag[write_port];
    tag_word = port_tag_word[write_port];
    new_valid = port_valid[write_port];
    for (int m = 0; m < MACROS; m++) begin
      new_address[m] = port_address[write_port][m];
      new_source[m] = port_source[write_port][m];
      case (new_source[m])
        FROM_DATA0: new_data[m] = gf_data0;
        FROM_DATA1: new_data[m] = gf_data1;
        FROM_TAG: new_data[m] = {28'h0000000, tag_word};
        default: new_data[m] = {28'h0000000, pending_tags[write_port]};
      endcase
    end
  end


  // tag words on the read side
  // each port holds the tag words of its issue row and the three rows after it, so a tag word is read
  // from its macro once per row and well ahead of the word that needs it
  localparam int HELD = 4;
  localparam int DUE = 2;

  // tag words of the two rows before the issue row, for a return of the issue pointer
  localparam int PASSED = 2;

  // the tag words stay in place, at their row modulo eight, and only the valid flags follow the
  // issue row, so that the late issue decision reaches no tag word register
  localparam int SPAN = 8;

  logic [35:0] held_tags [PORTS][SPAN];
  logic [HELD-1:0] held_valid [PORTS];
  // rows of the held tag words and of the row after them
  logic [5:0] held_rows [PORTS][HELD+1];
  logic [PASSED-1:0] passed_valid [PORTS];
  logic [PORTS-1:0] fetch_sent;
  logic [5:0] fetch_sent_row [PORTS];
  logic [PORTS-1:0] fetch_busy;
  logic [5:0] fetch_row [PORTS];

  logic [PORTS-1:0] fetch_want;
  logic [PORTS-1:0] fetch_due;
  logic [5:0] fetch_target [PORTS];
  logic [1:0] fetch_macro [PORTS];
  logic [PORTS-1:0] fetch_request;
  logic [HELD-1:0] missing [PORTS];
  logic [HELD-1:0] preferred [PORTS];
  logic [HELD-1:0] pending_hit [PORTS];
  logic [HELD-1:0] local_hit [PORTS];
  logic [HELD-1:0] remote [PORTS];
  logic [HELD-1:0] fetch_pick [PORTS];
  logic [HELD-1:0] local_write [PORTS];
  logic [35:0] local_tags [PORTS][HELD];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      place_t place;
      logic [7:0] available;
      logic [1:0] index;
      logic [HELD-1:0] rows_stored;
      place = issue_place[p];
      available = unissued[p];

      // the nearest missing tag word whose row the write pointer has left, preferring one whose
      // macro is not taken by a skid drain or by the port's own next word
      // the skid registers are picked with constant indices, which keeps Yosys from sharing one
      // read of them between the held rows under the late fetch choice
      // rows fully written from the issue row on, with the slot only picking a constant compare
      for (int k = 0; k < HELD; k++) begin
        case (place.slot)
          2'd0: rows_stored[k] = available >= 8'(3 * (k + 1));
          2'd1: rows_stored[k] = available >= 8'(3 * (k + 1) - 1);
          default: rows_stored[k] = available >= 8'(3 * (k + 1) - 2);
        endcase
      end

      for (int k = 0; k < HELD; k++) begin
        logic [1:0] macro;
        logic skid_busy;
        logic skid_hit;
        macro = held_rows[p][k][1:0];
        pending_hit[p][k] = tag_pending[p] && held_rows[p][k + 1] == write_place[p].row;
        skid_busy = 1'b0;
        skid_hit = 1'b0;
        local_tags[p][k] = pending_tags[p];
        for (int m = 0; m < MACROS; m++) begin
          if (macro == 2'(m)) begin
            skid_busy = skid_valid[m];
            skid_hit = skid_valid[m] && skid_address[m] == {2'(p), held_rows[p][k]};
            if (!pending_hit[p][k]) begin
              local_tags[p][k] = skid_data[m][35:0];
            end
          end
        end
        missing[p][k] = !held_valid[p][k]
                      && !(fetch_sent[p] && fetch_sent_row[p] == held_rows[p][k])
                      && !(fetch_busy[p] && fetch_row[p] == held_rows[p][k])
                      && rows_stored[k];
        preferred[p][k] = missing[p][k] && !skid_busy && macro != issue_macro[p];
        local_hit[p][k] = pending_hit[p][k] || skid_hit;
        remote[p][k] = !pending_hit[p][k] && !skid_busy;
      end

      // one-hot choice, the lowest preferred row or else the lowest missing row
      fetch_want[p] = |missing[p];
      for (int k = 0; k < HELD; k++) begin
        if (|preferred[p]) begin
          fetch_pick[p][k] = preferred[p][k] && (preferred[p] & HELD'((1 << k) - 1)) == '0;
        end else begin
          fetch_pick[p][k] = missing[p][k] && (missing[p] & HELD'((1 << k) - 1)) == '0;
        end
      end
      index = 2'd0;
      for (int k = 0; k < HELD; k++) begin
        if (fetch_pick[p][k]) begin
          index = 2'(k);
        end
      end
      fetch_due[p] = index < 2'(DUE);
      fetch_target[p] = held_rows[p][3'(index)];
      fetch_macro[p] = fetch_target[p][1:0];

      // a tag word still held in the deferred register or in a skid register is copied from there
      local_write[p] = fetch_pick[p] & local_hit[p];
      fetch_request[p] = |(fetch_pick[p] & remote[p]);
    end
  end

  // tag reads, lowest port first on each macro
  // a tag read that is not yet due gives way to a new write, so that it does not fill a skid register
  logic [MACROS-1:0] fetch_any;
  logic [MACROS-1:0] fetch_first;
  logic [7:0] fetch_address [MACROS];
  logic [PORTS-1:0] fetch_winner;

  logic [MACROS-1:0] fetch_hit [PORTS];
  logic [MACROS-1:0] fetch_wins [PORTS];

  // winners are found first and merged with and-or terms, which keeps the address select shallow
  always_comb begin
    fetch_any = '0;
    fetch_first = '0;
    for (int m = 0; m < MACROS; m++) begin
      fetch_address[m] = 8'h00;
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int m = 0; m < MACROS; m++) begin
        fetch_hit[p][m] = fetch_request[p] && fetch_macro[p] == 2'(m);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      fetch_wins[p] = fetch_hit[p];
      for (int q = 0; q < p; q++) begin
        fetch_wins[p] = fetch_wins[p] & ~fetch_hit[q];
      end
      fetch_winner[p] = |fetch_wins[p];
      for (int m = 0; m < MACROS; m++) begin
        fetch_any[m] = fetch_any[m] | fetch_hit[p][m];
        fetch_first[m] = fetch_first[m] | (fetch_wins[p][m] & fetch_due[p]);
        fetch_address[m] = fetch_address[m] | ({8{fetch_wins[p][m]}} & {2'(p), fetch_target[p]});
      end
    end
  end

  // word candidates, one per port
  // no read is issued to a macro whose skid register is full, so every skid drains in the next cycle
  logic [PORTS-1:0] eligible;
  logic [PORTS-1:0] bypass;
  logic [PORTS-1:0] data_skid;
  logic [PORTS-1:0] data_memory;
  logic [PORTS-1:0] row_open;
  logic [PORTS-1:0] empty;
  logic [PORTS-1:0] memory_ready;
  logic [MACROS-1:0] port_request [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      place_t place;
      place_t written;
      logic [1:0] data_index;
      place = issue_place[p];
      written = write_place[p];
      data_index = issue_macro[p];
      empty[p] = unissued[p] == 8'd0;
      bypass[p] = empty[p] && gf_valid[0] && gf_port == 2'(p);
      data_skid[p] = skid_valid[data_index] && skid_address[data_index] == {2'(p), place.row};
      data_memory[p] = !bypass[p] && !data_skid[p];
      row_open[p] = place.row == written.row && place.slot < written.slot;

      // the memory side of the choice does not wait for the incoming word, since a port that
      // can take the bypass is empty and reads no macro
      memory_ready[p] = !empty[p]
                      && (row_open[p] || held_valid[p][0])
                      && (data_skid[p] || !skid_valid[data_index]);
      eligible[p] = ready_last[p] && (bypass[p] || memory_ready[p]);
      port_request[p] = '0;
      if (!empty[p] && !data_skid[p]) begin
        port_request[p][data_index] = 1'b1;
      end
    end
  end

  // round robin after the port served last
  logic issue;
  logic [1:0] chosen;
  logic [PORTS-1:0] grant;
  logic [PORTS-1:0] ahead [PORTS];

  always_comb begin
    issue = 1'b0;
    chosen = last_served;
    for (int k = 4; k >= 1; k--) begin
      if (eligible[2'(last_served + 2'(k))]) begin
        issue = 1'b1;
        chosen = 2'(last_served + 2'(k));
      end
    end

    // one-hot form of the same choice for the macro controls
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        ahead[p][q] = 2'(q - 32'(last_served) - 1) < 2'(p - 32'(last_served) - 1);
      end
      grant[p] = eligible[p] && (eligible & ahead[p]) == '0;
    end
  end

  // source of the chosen word
  logic [1:0] chosen_slot;
  logic [1:0] chosen_data_macro;
  logic [63:0] forward_data;
  logic [9:0] forward_tag;
  logic [35:0] issue_tags [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      issue_tags[p] = held_tags[p][issue_place[p].row[2:0]];
    end
    chosen_slot = issue_place[chosen].slot;
    chosen_data_macro = issue_macro[chosen];
    if (bypass[chosen]) begin
      forward_data = gf_data0;
      forward_tag = tag0[9:0];
    end else begin
      forward_data = skid_data[chosen_data_macro];
      if (row_open[chosen]) begin
        forward_tag = row_tags[chosen][12 * chosen_slot +: 10];
      end else begin
        forward_tag = issue_tags[chosen][12 * chosen_slot +: 10];
      end
    end
  end

  // macro access order is skid drain, word read, due tag read, new write, other tag read
  // a new write that meets any of the first three waits in the skid register for one cycle
  logic [MACROS-1:0] read_request;
  logic [7:0] read_address [MACROS];
  logic [MACROS-1:0] macro_busy;
  logic [MACROS-1:0] fetch_read;

  always_comb begin
    read_request = '0;
    for (int m = 0; m < MACROS; m++) begin
      read_address[m] = 8'h00;
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int m = 0; m < MACROS; m++) begin
        // grant is one-hot, so the terms are merged without priority
        read_request[m] = read_request[m] | (grant[p] & port_request[p][m]);
        read_address[m] = read_address[m] | ({8{grant[p] & port_request[p][m]}} & {2'(p), issue_place[p].row});
      end
    end
    for (int m = 0; m < MACROS; m++) begin
      // a tag read never meets a full skid register, and the word read wins over it
      macro_busy[m] = skid_valid[m] || read_request[m] || (fetch_any[m] && fetch_first[m]);
      fetch_read[m] = fetch_any[m] && !read_request[m] && (fetch_first[m] || !new_valid[m]);
      macro_enable[m] = macro_busy[m] || fetch_any[m] || new_valid[m];
      macro_write[m] = skid_valid[m] || (!macro_busy[m] && new_valid[m]);
      macro_write_data[m] = skid_valid[m] ? skid_data[m] : new_data[m];
      if (read_request[m]) begin
        macro_address[m] = read_address[m];
      end else if (skid_valid[m]) begin
        macro_address[m] = skid_address[m];
      end else if (fetch_any[m] && (fetch_first[m] || !new_valid[m])) begin
        macro_address[m] = fetch_address[m];
      end else begin
        macro_address[m] = new_address[m];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      skid_valid <= '0;
      for (int m = 0; m < MACROS; m++) begin
        skid_address[m] <= '0;
        skid_data[m] <= '0;
      end
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        skid_valid[m] <= new_valid[m] && macro_busy[m];
        if (new_valid[m]) begin
          skid_address[m] <= new_address[m];
          skid_data[m] <= new_data[m];
        end
      end
    end
  end

  // offer and refusal
  // client_ready reaches only the ready register and the client_valid register, so the outcome of
  // an offer is applied to the pointers and counts one cycle later
  logic offer_valid;
  logic [1:0] offer_port;
  logic taken;
  logic refused;
  logic access_valid;
  logic access_live;
  logic [1:0] access_port;
  logic access_data_memory;
  logic [1:0] access_data_macro;
  logic [63:0] access_data;
  logic [9:0] access_tag;
  logic [1:0] read_stage_port;
  logic read_stage_valid;
  logic read_stage_live;
  logic read_stage_follows;
  logic read_stage_data_memory;
  logic [1:0] read_stage_data_macro;
  logic [63:0] read_stage_data;
  logic [9:0] read_stage_tag;
  logic [63:0] word_data;

  assign taken = offer_valid && ready_last[offer_port];
  assign refused = offer_valid && !ready_last[offer_port];
  assign access_live = access_valid && !(refused && access_port == offer_port);
  assign read_stage_live = read_stage_valid && !(refused && read_stage_port == offer_port);
  assign read_stage_follows = client_valid && read_stage_port == client_port;
  assign word_data = read_stage_data_memory ? macro_read_data[read_stage_data_macro] : read_stage_data;

  // access stage, while the word is read from its macro
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      access_valid <= 1'b0;
      access_port <= 2'd0;
      access_data_memory <= 1'b0;
      access_data_macro <= 2'd0;
      access_data <= '0;
      access_tag <= '0;
      last_served <= 2'd0;
    end else begin
      access_valid <= issue;
      if (issue) begin
        access_port <= chosen;
        access_data_memory <= data_memory[chosen];
        access_data_macro <= chosen_data_macro;
        access_data <= forward_data;
        access_tag <= forward_tag;
        last_served <= chosen;
      end
    end
  end

  // read stage, with the macro's word
  // a word of a port refused in this cycle is dropped in both stages, since the port's issue
  // pointer goes back to the refused word
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_stage_valid <= 1'b0;
      read_stage_port <= 2'd0;
      read_stage_data_memory <= 1'b0;
      read_stage_data_macro <= 2'd0;
      read_stage_data <= '0;
      read_stage_tag <= '0;
    end else begin
      read_stage_valid <= access_live;
      if (access_valid) begin
        read_stage_port <= access_port;
        read_stage_data_memory <= access_data_memory;
        read_stage_data_macro <= access_data_macro;
        read_stage_data <= access_data;
        read_stage_tag <= access_tag;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      client_valid <= 1'b0;
      offer_valid <= 1'b0;
      offer_port <= 2'd0;
      client_data <= '0;
      client_port <= 2'd0;
      client_group <= 4'h0;
      client_sop <= 1'b0;
      client_eop <= 1'b0;
      client_bytes <= 3'd0;
      client_err <= 1'b0;
    end else begin
      offer_valid <= client_valid;
      offer_port <= client_port;

      // a word behind a refused word of its own port is dropped
      client_valid <= read_stage_live && (!read_stage_follows || client_ready[client_port]);
      if (read_stage_valid) begin
        client_data <= word_data;
        client_port <= read_stage_port;
        client_group <= read_stage_tag[3:0];
        client_sop <= read_stage_tag[4];
        client_eop <= read_stage_tag[5];
        client_bytes <= read_stage_tag[8:6];
        client_err <= read_stage_tag[9];
      end
    end
  end

  // pointers and counts
  logic [7:0] stored_next [PORTS];
  logic [7:0] unissued_next [PORTS];
  logic [PORTS-1:0] arriving;
  logic [PORTS-1:0] leaving;
  logic [PORTS-1:0] issued;
  logic [PORTS-1:0] almost_full_next;
  logic [PORTS-1:0] empty_next;
  logic [5:0] rows_back [PORTS];
  logic [PORTS-1:0] rewind;
  logic [PORTS-1:0] advance_row;
  logic [5:0] issue_row_next [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic stored_up2;
      logic stored_up1;
      logic stored_down1;
      logic unissued_up2;
      logic unissued_up1;
      logic unissued_down1;
      arriving[p] = gf_valid[0] && write_port == 2'(p);
      leaving[p] = taken && offer_port == 2'(p);
      issued[p] = grant[p];
      rewind[p] = refused && offer_port == 2'(p);

      // the sums and comparisons are formed from the registers, and the late arrival and issue
      // only pick one of them
      stored_up2 = arriving[p] && gf_valid[1] && !leaving[p];
      stored_up1 = arriving[p] && gf_valid[1] == leaving[p];
      stored_down1 = !arriving[p] && leaving[p];
      if (stored_up2) begin
        stored_next[p] = stored[p] + 8'd2;
        almost_full_next[p] = stored[p] > 8'(ALMOST_FULL - 2);
      end else if (stored_up1) begin
        stored_next[p] = stored[p] + 8'd1;
        almost_full_next[p] = stored[p] > 8'(ALMOST_FULL - 1);
      end else if (stored_down1) begin
        stored_next[p] = stored[p] - 8'd1;
        almost_full_next[p] = stored[p] > 8'(ALMOST_FULL + 1);
      end else begin
        stored_next[p] = stored[p];
        almost_full_next[p] = stored[p] > 8'(ALMOST_FULL);
      end
      empty_next[p] = stored_down1 ? stored[p] == 8'd1 : !(stored_up1 || stored_up2) && stored[p] == 8'd0;

      // words stored and not issued, kept as a count of its own so that the arbiter compares
      // no counts
      unissued_up2 = arriving[p] && gf_valid[1] && !issued[p];
      unissued_up1 = arriving[p] && gf_valid[1] == issued[p];
      unissued_down1 = !arriving[p] && issued[p];
      if (rewind[p]) begin
        unissued_next[p] = stored_next[p];
      end else if (unissued_up2) begin
        unissued_next[p] = unissued[p] + 8'd2;
      end else if (unissued_up1) begin
        unissued_next[p] = unissued[p] + 8'd1;
      end else if (unissued_down1) begin
        unissued_next[p] = unissued[p] - 8'd1;
      end else begin
        unissued_next[p] = unissued[p];
      end

      rows_back[p] = issue_place[p].row - read_place[p].row;
      advance_row[p] = !rewind[p] && issued[p] && issue_place[p].slot == 2'd2;
      if (rewind[p]) begin
        issue_row_next[p] = read_place[p].row;
      end else if (advance_row[p]) begin
        issue_row_next[p] = issue_place[p].row + 6'd1;
      end else begin
        issue_row_next[p] = issue_place[p].row;
      end
    end
  end

  // tag words follow the issue row
  // a tag word arrives from a tag read sent two cycles before, from a register copy, or from the
  // write side as its row completes, and is kept only if its row is one of the rows held
  logic [35:0] held_tags_next [PORTS][SPAN];
  logic [HELD-1:0] held_valid_next [PORTS];
  logic [PASSED-1:0] passed_valid_next [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic write_here;
      logic [HELD:0] fetch_at;
      logic [HELD:0] write_at;
      logic fetch_store;
      logic write_store;
      logic [HELD-1:0] set_stay;
      logic [HELD-1:0] set_advance;
      logic [HELD-1:0] set_rewind;
      logic [HELD-1:0] rewind_valid;

      // rows of the arriving tag words, matched against the held rows
      // a word arriving from a tag read or from the write side is never for a row before the issue
      // row, so after a return of the issue pointer its offset is its match plus the rows returned
      write_here = port_complete[p] && write_port == 2'(p);
      for (int k = 0; k <= HELD; k++) begin
        fetch_at[k] = fetch_busy[p] && fetch_row[p] == held_rows[p][k];
        write_at[k] = write_here && write_place[p].row == held_rows[p][k];
      end

      // valid flags for each outcome of the issue, chosen by it at the end
      for (int k = 0; k < HELD; k++) begin
        set_stay[k] = fetch_at[k] || local_write[p][k] || write_at[k];
        set_advance[k] = fetch_at[k + 1] || write_at[k + 1];
        if (k + 1 < HELD) begin
          set_advance[k] = set_advance[k] || local_write[p][k + 1];
        end
        set_rewind[k] = 1'b0;
        for (int j = 0; j <= k; j++) begin
          set_rewind[k] = set_rewind[k]
                        || ((fetch_at[j] || local_write[p][j] || write_at[j]) && rows_back[p] == 6'(k - j));
        end
      end

      // up to four words can be issued past a refused word, so the issue row can be two rows
      // ahead of the read row, and the rows in between come back from the passed tag words
      rewind_valid = '0;
      if (rows_back[p] == 6'd0) begin
        rewind_valid = held_valid[p];
      end
      for (int shift = 1; shift <= PASSED; shift++) begin
        if (rows_back[p] == 6'(shift)) begin
          for (int k = 0; k < HELD; k++) begin
            if (k >= shift) begin
              rewind_valid[k] = held_valid[p][k - shift];
            end else begin
              rewind_valid[k] = passed_valid[p][shift - 1 - k];
            end
          end
        end
      end

      if (advance_row[p]) begin
        held_valid_next[p] = {1'b0, held_valid[p][HELD-1:1]} | set_advance;
        passed_valid_next[p] = {passed_valid[p][PASSED-2:0], held_valid[p][0]};
      end else if (rewind[p]) begin
        held_valid_next[p] = rewind_valid | set_rewind;
        passed_valid_next[p] = rows_back[p] == 6'd0 ? passed_valid[p] : '0;
      end else begin
        held_valid_next[p] = held_valid[p] | set_stay;
        passed_valid_next[p] = passed_valid[p];
      end

      // a tag word is stored whenever its row can be held in the next cycle, whatever the issue
      // does, because the places it can reach beyond the rows held next hold nothing that is used
      // a word for the issue row itself is not stored over a valid one, which may have become a
      // passed tag word in this cycle
      fetch_store = |fetch_at[HELD:1] || (fetch_at[0] && !held_valid[p][0]);
      write_store = |write_at[HELD:1] || (write_at[0] && !held_valid[p][0]);

      // a copy is stored for every missing held row that has one, whether or not the fetch
      // choice takes it, because it is that row's tag word and only the valid flag needs the
      // choice
      for (int q = 0; q < SPAN; q++) begin
        logic [35:0] local_word;
        logic local_enable;
        local_word = '0;
        local_enable = 1'b0;
        for (int k = 0; k < HELD; k++) begin
          if (held_rows[p][k][2:0] == 3'(q)) begin
            local_word = local_word | local_tags[p][k];
            local_enable = local_enable | (local_hit[p][k] && !held_valid[p][k]);
          end
        end
        if (write_store && write_place[p].row[2:0] == 3'(q)) begin
          held_tags_next[p][q] = port_tag_word[p];
        end else if (local_enable) begin
          held_tags_next[p][q] = local_word;
        end else if (fetch_store && fetch_row[p][2:0] == 3'(q)) begin
          held_tags_next[p][q] = macro_read_data[fetch_row[p][1:0]][35:0];
        end else begin
          held_tags_next[p][q] = held_tags[p][q];
        end
      end
    end
  end

  // tag words used only under their own valid flags take no reset
  always_ff @(posedge clock) begin
    for (int p = 0; p < PORTS; p++) begin
      if (gf_valid[0] && write_port == 2'(p) && defer) begin
        pending_tags[p] <= tags_with0;
      end
      for (int q = 0; q < SPAN; q++) begin
        held_tags[p][q] <= held_tags_next[p][q];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int p = 0; p < PORTS; p++) begin
        write_place[p] <= '0;
        row_tags[p] <= '0;
        read_place[p] <= '0;
        issue_place[p] <= '0;
        issue_macro[p] <= data_macro('0);
        stored[p] <= '0;
        unissued[p] <= '0;
        held_valid[p] <= '0;
        for (int k = 0; k <= HELD; k++) begin
          held_rows[p][k] <= 6'(k);
        end
        passed_valid[p] <= '0;
        fetch_sent_row[p] <= '0;
        fetch_row[p] <= '0;
      end
      tag_pending <= '0;
      fetch_sent <= '0;
      fetch_busy <= '0;
      ready_last <= '0;
      fifo_almost_full <= '0;
      fifo_drained <= 1'b1;
    end else begin
      ready_last <= client_ready;
      fifo_drained <= &empty_next;
      fifo_almost_full <= almost_full_next;
      for (int p = 0; p < PORTS; p++) begin
        stored[p] <= stored_next[p];
        unissued[p] <= unissued_next[p];

        if (gf_valid[0] && write_port == 2'(p)) begin
          write_place[p] <= gf_valid[1] ? advance(place1) : place1;
          row_tags[p] <= row_tags_next;
          if (defer) begin
            tag_pending[p] <= 1'b1;
          end else if (flush_pending_tag) begin
            tag_pending[p] <= 1'b0;
          end
        end

        if (rewind[p]) begin
          issue_place[p] <= read_place[p];
          issue_macro[p] <= data_macro(read_place[p]);
        end else begin
          if (issued[p]) begin
            issue_place[p] <= advance(issue_place[p]);
            // data macro of the next word kept with the pointer, off the arbitration path
            issue_macro[p] <= data_macro(advance(issue_place[p]));
          end
        end
        if (taken && offer_port == 2'(p)) begin
          read_place[p] <= advance(read_place[p]);
        end

        held_valid[p] <= held_valid_next[p];

        // rows of the held tag words kept as registers, off the tag read selection
        for (int k = 0; k <= HELD; k++) begin
          if (rewind[p]) begin
            held_rows[p][k] <= read_place[p].row + 6'(k);
          end else if (advance_row[p]) begin
            held_rows[p][k] <= held_rows[p][k] + 6'd1;
          end
        end
        passed_valid[p] <= passed_valid_next[p];

        // a tag read reaches its macro a cycle after it is sent, and its word returns a cycle later
        fetch_sent[p] <= fetch_winner[p] && fetch_read[fetch_macro[p]];
        if (fetch_want[p]) begin
          fetch_sent_row[p] <= fetch_target[p];
        end
        fetch_busy[p] <= fetch_sent[p];
        fetch_row[p] <= fetch_sent_row[p];
      end
    end
  end

endmodule
