module eos_lane_event_queue (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [3:0]  event_set,
  input  logic [15:0] event_index,
  input  logic        port_free,
  input  logic        me_ready,
  output logic [3:0]  port_slot,
  input  logic [47:0] port_mfi,
  input  logic [31:0] port_sq,
  input  logic [15:0] port_ctrl,
  input  logic [3:0]  port_gid,
  input  logic [3:0]  port_crc_ok,
  output logic        busy,
  output logic        me_valid,
  output logic [5:0]  me_member,
  output logic [3:0]  me_ctrl,
  output logic [7:0]  me_sq,
  output logic        me_gid,
  output logic        me_crc_ok,
  output logic [11:0] me_mfi
);

  logic [63:0] pending;
  logic        selected;
  logic [5:0]  scan_member;
  logic [1:0]  engine;
  logic        port_read;
  logic [5:0]  port_member;

  assign engine = port_member[1:0];
  assign port_slot = port_member[5:2];
  assign port_read = selected && port_free && me_ready;

  // member m is slot m div 4 of engine m mod 4
  always_ff @(posedge clock) begin
    for (int m = 0; m < 64; m++) begin
      if (!reset_n) begin
        pending[m] <= 1'b0;
      end else if (event_set[m % 4] && event_index[4 * (m % 4) +: 4] == 4'(m / 4)) begin
        pending[m] <= 1'b1;
      end else if (port_read && port_member == 6'(m)) begin
        pending[m] <= 1'b0;
      end
    end
  end

  // scan one member per cycle, then read its table when the port is free
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      selected <= 1'b0;
      port_member <= '0;
      scan_member <= '0;
    end else if (port_read) begin
      selected <= 1'b0;
    end else if (!selected && pending != 64'd0) begin
      scan_member <= scan_member + 6'd1;
      if (pending[scan_member]) begin
        selected <= 1'b1;
        port_member <= scan_member;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      me_valid <= 1'b0;
      me_member <= '0;
      me_ctrl <= '0;
      me_sq <= '0;
      me_gid <= 1'b0;
      me_crc_ok <= 1'b0;
      me_mfi <= '0;
    end else begin
      me_valid <= port_read;
      if (port_read) begin
        me_member <= port_member;
        me_ctrl <= port_ctrl[4 * engine +: 4];
        me_sq <= port_sq[8 * engine +: 8];
        me_gid <= port_gid[engine];
        me_crc_ok <= port_crc_ok[engine];
        me_mfi <= {port_mfi[12 * engine + 4 +: 8], 4'd7};
      end
    end
  end

  assign busy = selected || pending != 64'd0 || me_valid;

endmodule
