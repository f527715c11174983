`timescale 1ns/1ps

module eos_tb;

  import eos_tb_pkg::*;
  import eos_pkg::GROUPS;

  // clocks and resets
  logic core_clk = 0;
  logic rx_clk0 = 0;
  logic rx_clk1 = 0;
  logic rx_clk2 = 0;
  logic rx_clk3 = 0;
  logic core_rst_n = 0;
  logic rx_rst_n0 = 0;
  logic rx_rst_n1 = 0;
  logic rx_rst_n2 = 0;
  logic rx_rst_n3 = 0;

  // lanes
  logic [31:0] rx_data0;
  logic [31:0] rx_data1;
  logic [31:0] rx_data2;
  logic [31:0] rx_data3;
  logic rx_fs0;
  logic rx_fs1;
  logic rx_fs2;
  logic rx_fs3;

  // client, lcas_ and register ports
  logic [63:0] client_data;
  logic client_valid;
  logic [3:0] client_ready;
  logic [1:0] client_port;
  logic [3:0] client_group;
  logic client_sop;
  logic client_eop;
  logic [2:0] client_bytes;
  logic client_err;
  logic lcas_valid;
  logic [3:0] lcas_group;
  logic [7:0] lcas_sq;
  logic lcas_mst;
  logic lcas_rsack;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [127:0] scan_out;

  eos_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clk0(rx_clk0),
    .rx_clk1(rx_clk1),
    .rx_clk2(rx_clk2),
    .rx_clk3(rx_clk3),
    .rx_rst_n0(rx_rst_n0),
    .rx_rst_n1(rx_rst_n1),
    .rx_rst_n2(rx_rst_n2),
    .rx_rst_n3(rx_rst_n3),
    .rx_data0(rx_data0),
    .rx_data1(rx_data1),
    .rx_data2(rx_data2),
    .rx_data3(rx_data3),
    .rx_fs0(rx_fs0),
    .rx_fs1(rx_fs1),
    .rx_fs2(rx_fs2),
    .rx_fs3(rx_fs3),
    .client_data(client_data),
    .client_valid(client_valid),
    .client_ready(client_ready),
    .client_port(client_port),
    .client_group(client_group),
    .client_sop(client_sop),
    .client_eop(client_eop),
    .client_bytes(client_bytes),
    .client_err(client_err),
    .lcas_valid(lcas_valid),
    .lcas_group(lcas_group),
    .lcas_sq(lcas_sq),
    .lcas_mst(lcas_mst),
    .lcas_rsack(lcas_rsack),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(128'h0),
    .scan_out(scan_out)
  );

  eos_line_source #(.LANE(0)) u_source0 (.rx_clk(rx_clk0), .rx_data(rx_data0), .rx_fs(rx_fs0));
  eos_line_source #(.LANE(1)) u_source1 (.rx_clk(rx_clk1), .rx_data(rx_data1), .rx_fs(rx_fs1));
  eos_line_source #(.LANE(2)) u_source2 (.rx_clk(rx_clk2), .rx_data(rx_data2), .rx_fs(rx_fs2));
  eos_line_source #(.LANE(3)) u_source3 (.rx_clk(rx_clk3), .rx_data(rx_data3), .rx_fs(rx_fs3));

  bit decoder_enable = 0;

  eos_line_decoder #(.LANE(0)) u_decoder (.rx_clk(rx_clk0), .enable(decoder_enable), .rx_data(rx_data0), .rx_fs(rx_fs0));

  eos_mac_model u_mac (
    .core_clk(core_clk),
    .client_data(client_data),
    .client_valid(client_valid),
    .client_port(client_port),
    .client_group(client_group),
    .client_sop(client_sop),
    .client_eop(client_eop),
    .client_bytes(client_bytes),
    .client_err(client_err),
    .client_ready(client_ready)
  );

  eos_lcas_monitor u_lcas (
    .core_clk(core_clk),
    .lcas_valid(lcas_valid),
    .lcas_group(lcas_group),
    .lcas_sq(lcas_sq),
    .lcas_mst(lcas_mst),
    .lcas_rsack(lcas_rsack)
  );

  // run settings
  string test_name = "workload";
  real core_period_ns = 0.941;
  real rx_period_ns = 3.2149;
  longint watchdog_cycles = 4000000;

  // recovered clocks: lane offsets of 0, +20, -20 and +10 ppm
  real rx_ppm [4] = '{0.0, 20.0, -20.0, 10.0};

  // core cycles per line frame of 38,880 words
  function automatic longint frame_cycles();
    return longint'(38880.0 * rx_period_ns / core_period_ns);
  endfunction

  // core cycles per C-4 position, one payload byte of each member
  function automatic int position_cycles();
    return int'(38880.0 * rx_period_ns / core_period_ns / real'(C4_BYTES));
  endfunction

  task automatic run_clock(ref logic clock, input real period, input real phase);
    real edge_time;
    edge_time = phase;
    forever begin
      edge_time += period / 2.0;
      #(edge_time - $realtime);
      clock = ~clock;
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    if ($value$plusargs("rx_ps=%f", rx_period_ns)) rx_period_ns = rx_period_ns / 1000.0;
    void'($value$plusargs("start_frame=%d", start_frame));
    fork
      run_clock(core_clk, core_period_ns, 0.0);
      run_clock(rx_clk0, rx_period_ns * (1.0 + rx_ppm[0] * 1.0e-6), 0.3);
      run_clock(rx_clk1, rx_period_ns * (1.0 + rx_ppm[1] * 1.0e-6), 1.1);
      run_clock(rx_clk2, rx_period_ns * (1.0 + rx_ppm[2] * 1.0e-6), 0.7);
      run_clock(rx_clk3, rx_period_ns * (1.0 + rx_ppm[3] * 1.0e-6), 2.3);
    join_none
  end

  always @(posedge core_clk) core_cycle++;

  // The outputs show the reset state from the first core_clk edge after core_rst_n falls,
  // and from the second after power-up, when the pin has no falling edge. A monitor
  // samples at an edge the value from before it, so judging starts one edge later. The
  // flag changes after the edge, so every monitor sees the same value at that edge.
  int undefined_edges = 2;
  always @(negedge core_rst_n) begin
    ports_judged = 0;
    if (undefined_edges < 1) undefined_edges = 1;
  end
  always @(posedge core_clk) begin
    if (undefined_edges > 0) undefined_edges--;
    ports_judged <= undefined_edges == 0;
  end

  // No port is active while the core is in reset. A request is taken from the first cycle
  // after the reset, which begins at the second edge after the pin rises, and one taken
  // before a reset is never acknowledged.
  int released_edges = 0;
  bit outstanding = 0;
  always @(negedge core_rst_n) outstanding = 0;
  always @(posedge core_clk) begin
    if (!core_rst_n) released_edges = 0;
    else if (released_edges < 3) released_edges++;
    if (ports_judged) begin
      if (!core_rst_n && (client_valid || lcas_valid || reg_ack))
        fail($sformatf("output active in core reset (client_valid %0d lcas_valid %0d reg_ack %0d)", client_valid, lcas_valid, reg_ack));
      if (reg_ack && !outstanding) fail("reg_ack without a request");
      if (reg_ack) outstanding = 0;
    end
    if (reg_req && released_edges >= 3) outstanding = 1;
  end

  // read data only with the acknowledge
  bit rdata_check = 0;
  int rdata_held = 0;
  always @(posedge core_clk) begin
    if (rdata_check && ports_judged && !reg_ack && reg_rdata != 0) begin
      if (rdata_held == 0) fail($sformatf("item 8: reg_rdata %h without reg_ack", reg_rdata));
      rdata_held++;
    end
  end

  // watchdog
  always @(posedge core_clk) begin
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, core_cycle));
      finish_run();
    end
  end

  bit finished = 0;

  function automatic void finish_run();
    if (finished) return;
    $display("run %s: simulated %0.1f ns, %0d core cycles", test_name, $realtime, core_cycle);
    $display("lcas_ updates: %0d, %0d repeating the last one, %0d with MST OK for a group not enabled",
             lcas_updates, lcas_repeats, lcas_disabled_ok);
    for (int g = 0; g < GROUP_IDS; g++)
      if (group_used[g])
        $display("group %0d: %0d frames good, %0d with FCS error, %0d cut or errored while resynchronizing, last seq %0d",
                 g, frames_good[g], frames_fcs[g], frames_tolerated[g], last_seq[g]);
    if (latency_max > 0) $display("line to client latency of a frame's last byte: %0d to %0d core cycles", latency_min, latency_max);
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    finished = 1;
    quiet = 1;
    $finish(0);
  endfunction

  // register port
  task automatic reg_access(input bit we, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int waited;

    // The inputs change just after the edge, because the design's clock passes the scan
    // clock mux and an input changed at the edge itself may reach some flops in that cycle.
    @(posedge core_clk);
    #0.05;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = address;
    reg_wdata = data;
    @(posedge core_clk);
    #0.05;
    reg_req = 1'b0;
    waited = 0;
    while (!reg_ack && waited < 64) begin
      @(posedge core_clk);
      waited++;
    end
    if (!reg_ack) fail($sformatf("no reg_ack for %s of address %h", we ? "write" : "read", address));
    read_data = reg_rdata;
    if (reg_ack && we && reg_rdata != 0) fail($sformatf("reg_rdata %h on a write ack", reg_rdata));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, data, data);
  endtask

  function automatic logic [15:0] lane_address(int lane, int address);
    return 16'(32'h1000 + 32'h400 * lane + address);
  endfunction

  // provisioning
  int provisioned [$];
  int member_bank_position [MEMBERS];
  int group_mode [GROUP_IDS];

  function automatic int aug_slot(int index);
    return 16 * (index % 4) + 4 * ((index / 4) % 4) + index / 16;
  endfunction

  function automatic void add_member(int lane, int slot, int group, int position, int sq, int delay, logic [3:0] ctrl);
    int m;
    m = lane * 64 + slot;
    member_used[m] = 1;
    member_group[m] = group;
    member_delay[m] = delay;
    member_sq_old[m] = 8'(sq);
    member_sq_new[m] = 8'(sq);
    member_ctrl_old[m] = ctrl;
    member_ctrl_new[m] = ctrl;
    member_change_frame[m] = 64'h7FFFFFFFFFFF;
    member_bank_position[m] = position;
    provisioned.push_back(m);
  endfunction

  function automatic void add_group(int group, int port, bit lcas_mode, int length_min, int length_max, int idle_max);
    group_used[group] = 1;
    group_port[group] = port;
    group_mode[group] = lcas_mode;
    group_length_min[group] = length_min;
    group_length_max[group] = length_max;
    group_idle_max[group] = idle_max;
    add_epoch(group, start_frame);
  endfunction

  task automatic provision_members();
    int m;
    lcas_quiet_from = core_cycle + 4 * provisioned.size() + 20000;
    for (int i = 0; i < provisioned.size(); i++) begin
      m = provisioned[i];
      reg_write(lane_address(m / 64, m % 64),
                {13'h0, member_sq_old[m], 6'(member_bank_position[m]), 4'(member_group[m]), 1'b1});
    end
    m = provisioned[provisioned.size() - 1];
    expect_register(lane_address(m / 64, m % 64), 32'hFFFFFFFF,
                    {13'h0, member_sq_old[m], 6'(member_bank_position[m]), 4'(member_group[m]), 1'b1}, "MEMBER_CONFIG read back");
  endtask

  task automatic enable_groups();
    logic [31:0] value;
    lcas_quiet_from = core_cycle + 20000;
    for (int g = 0; g < GROUP_IDS; g++)
      if (group_used[g]) begin
        value = {28'h0, 1'(group_mode[g]), 2'(group_port[g]), 1'b1};
        group_enabled[g] = 1;
        reg_write(16'h0010 + 16'(g), value);
        expect_register(16'h0010 + 16'(g), 32'hFFFFFFFF, value, "GROUP_CONFIG read back");
      end
  endtask

  // until no provisioned member of the given lanes is failed
  task automatic wait_members(int lanes, int frames);
    longint limit;
    bit done;
    int m;
    int failed;
    logic [31:0] data;
    limit = core_cycle + longint'(frames) * frame_cycles();
    done = 0;
    while (!done && core_cycle < limit) begin
      wait_cycles(2000);
      done = 1;
      failed = 0;
      for (int i = 0; i < provisioned.size(); i++) begin
        m = provisioned[i];
        if (lanes[m / 64]) begin
          reg_read(lane_address(m / 64, 16'h040 + m % 64), data);
          if (data[27]) begin
            done = 0;
            failed++;
            break;
          end
        end
      end
    end
    if (!done) begin
      fail($sformatf("provisioned members still failed after %0d frames", frames));
      finish_run();
      wait (0);
    end
    $display("members in multiframe at %0.1f ns, cycle %0d", $realtime, core_cycle);
    $fflush();
  endtask

  // members first, groups once the members are found, so fixed groups need no control packet
  task automatic provision(int lanes = 'hF);
    provision_members();
    wait_members(lanes, 20);
    enable_groups();
  endtask

  // resets
  task automatic power_up();
    core_rst_n = 0;
    rx_rst_n0 = 0;
    rx_rst_n1 = 0;
    rx_rst_n2 = 0;
    rx_rst_n3 = 0;
    #40.13;
    rx_rst_n0 = 1;
    rx_rst_n1 = 1;
    rx_rst_n2 = 1;
    rx_rst_n3 = 1;
    #3.3;
    core_rst_n = 1;
    repeat (8) @(posedge core_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic report_groups();
    logic [31:0] status;
    logic [31:0] alarm;
    for (int g = 0; g < GROUP_IDS; g++)
      if (group_used[g]) begin
        reg_read(16'h0020 + 16'(g), status);
        reg_read(16'h0030 + 16'(g), alarm);
        $display("group %0d: GROUP_STATUS %h (released %0d, LOA %0d, in sync %0d, K %0d), GROUP_ALARM %h, %0d client words",
                 g, status, status[0], status[1], status[2], status[12:4], alarm, words_seen[g]);
      end
  endtask

  // until every listed group has delivered a checked frame
  task automatic wait_flowing(int groups, int frames);
    longint limit;
    bit done;
    void'($value$plusargs("flow_frames=%d", frames));
    limit = core_cycle + longint'(frames) * frame_cycles();
    done = 0;
    while (!done && core_cycle < limit) begin
      wait_cycles(1000);
      done = 1;
      for (int g = 0; g < GROUP_IDS; g++) if (groups[g] && frames_good[g] == 0) done = 0;
    end
    if (!done) begin
      fail($sformatf("groups did not start delivering within %0d frames", frames));
      report_groups();
      finish_run();
      wait (0);
    end
    $display("groups flowing at %0.1f ns, cycle %0d", $realtime, core_cycle);
    $fflush();
  endtask

  task automatic wait_frames(int group, int count, int frames);
    longint limit;
    int target;
    limit = core_cycle + longint'(frames) * frame_cycles();
    target = frames_good[group] + count;
    while (frames_good[group] < target && core_cycle < limit) wait_cycles(500);
    if (frames_good[group] < target) fail($sformatf("group %0d delivered %0d of %0d frames in time", group, frames_good[group] - target + count, count));
  endtask

  task automatic wait_source_frame(int member, longint frame);
    while (member_frame[member] < frame) wait_cycles(1000);
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != value) fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic clear_alarms();
    for (int g = 0; g < GROUP_IDS; g++) if (group_used[g]) reg_write(16'h0030 + 16'(g), 32'hF);
    for (int l = 0; l < 4; l++) reg_write(lane_address(l, 16'h081), 32'h3);
  endtask

  task automatic check_group_alarms(int group, logic [31:0] mask, logic [31:0] value, string what);
    expect_register(16'h0030 + 16'(group), mask, value, what);
  endtask

  // Drain of the read path. While the ports are held, the groups send long runs of idle
  // frames, so that once released the MAC takes about two words in three and the packet
  // FIFOs empty in about 2,500 cycles while the banks are still backlogged. The rate comes
  // from the stream positions of the frame ends in the window, since client bytes would
  // also count the words that the FIFOs held at the release. Each group's rate is the
  // least-squares slope of its frame ends, because a group is read in steps some cycles
  // apart and a single frame end can be late by as many.
  task automatic measure_drain(int hold, int window, string figure, int release_mode);
    int idle_max [GROUP_IDS];
    real start_ns;
    real rate;
    real slope;
    real n;
    for (int g = 0; g < GROUP_IDS; g++) begin
      idle_max[g] = group_idle_max[g];
      if (group_used[g]) group_idle_max[g] = 200;
    end
    for (int p = 0; p < 4; p++) ready_mode[p] = 1;
    wait_cycles(hold);
    for (int p = 0; p < 4; p++) ready_mode[p] = release_mode;
    wait_cycles(2500);
    start_ns = $realtime;
    for (int g = 0; g < GROUP_IDS; g++) begin
      drain_frames[g] = 0;
      drain_sums[g] = '{5{0.0}};
    end
    measure_bytes = 0;
    measure_cycles = 0;
    measure = 1;
    wait_cycles(window);
    measure = 0;
    group_idle_max = idle_max;

    rate = 0.0;
    for (int g = 0; g < GROUP_IDS; g++)
      if (group_used[g]) begin
        n = real'(drain_frames[g]);
        if (drain_frames[g] < 3) begin
          fail($sformatf("group %0d ended %0d frames in the drain window", g, drain_frames[g]));
        end else begin
          slope = (n * drain_sums[g][3] - drain_sums[g][0] * drain_sums[g][1])
                  / (n * drain_sums[g][2] - drain_sums[g][0] * drain_sums[g][0]);
          rate += slope;
          $display("drain of group %0d: %0d frame ends over %0.0f core cycles, %0.4f bytes per cycle",
                   g, drain_frames[g], drain_sums[g][4], slope);
        end
      end
    $display("FIGURE drain_start_ns %0.1f", start_ns);
    $display("FIGURE drain_end_ns %0.1f", $realtime);
    $display("FIGURE %s %0.4f", figure, rate);
    $display("drain window: %0d VCAT payload bytes at the client port in %0d core cycles", measure_bytes, measure_cycles);
    if (rate < 7.95) fail($sformatf("%s %0.4f is below 7.95", figure, rate));
    for (int p = 0; p < 4; p++) ready_mode[p] = 0;
  endtask

  // drain of one group: its port held for the given positions, then released, and the
  // group's VCAT payload bytes counted over a window while its backlog lasts
  task automatic measure_group_drain(int group, int hold, int window, string figure, output real rate);
    ready_mode[group_port[group]] = 1;
    wait_cycles(hold * position_cycles());
    ready_mode[group_port[group]] = 0;
    wait_cycles(300);
    measure_group = group;
    measure_bytes = 0;
    measure_cycles = 0;
    measure = 1;
    wait_cycles(window);
    measure = 0;
    measure_group = -1;
    rate = real'(measure_bytes) / real'(measure_cycles);
    $display("FIGURE %s %0.4f", figure, rate);
    $display("drain of group %0d: %0d VCAT payload bytes in %0d core cycles", group, measure_bytes, measure_cycles);
  endtask

  // schedules a control word change for the packet that follows the source's current one
  function automatic longint next_packet(int group);
    longint latest;
    latest = 0;
    for (int m = 0; m < MEMBERS; m++)
      if (member_used[m] && member_group[m] == group && member_frame[m] > latest) latest = member_frame[m];
    return packet_start(latest) + 16;
  endfunction

  // A change that the source has not reached yet would be lost, so it is an error. The SQ
  // stays unless a new one is given.
  function automatic void change_member(int member, logic [3:0] ctrl, longint packet, int sq = -1);
    if (member_change_frame[member] != 64'h7FFFFFFFFFFF && packet_start(member_frame[member]) < member_change_frame[member])
      fail($sformatf("member %0d changed for the packet of frame %0d before the source sent the change for frame %0d", member, packet, member_change_frame[member]));
    if (packet_start(member_frame[member]) >= member_change_frame[member]) begin
      member_ctrl_old[member] = member_ctrl_new[member];
      member_sq_old[member] = member_sq_new[member];
    end
    member_ctrl_new[member] = ctrl;
    if (sq >= 0) member_sq_new[member] = 8'(sq);
    member_change_frame[member] = packet;
  endfunction

  // Every provisioned member of the given lanes in NORM, in multiframe and not failed, with
  // the MFI of the last H4 byte that the source sent or of the one before, which may still
  // be on its way through the elastic buffer.
  task automatic check_member_status(int lanes, string what);
    logic [31:0] data;
    logic [11:0] mfi;
    int m;
    for (int i = 0; i < provisioned.size(); i++) begin
      m = provisioned[i];
      if (lanes[m / 64]) begin
        reg_read(lane_address(m / 64, 16'h040 + m % 64), data);
        mfi = 12'(h4_frame[m]);
        if (data[2:0] != 3'd0 || data[28:27] != 2'd0)
          fail($sformatf("%s: MEMBER_STATUS of lane %0d member %0d reads %h", what, m / 64, m % 64, data));
        else if (data[14:3] != mfi && data[14:3] != mfi - 12'd1)
          fail($sformatf("%s: lane %0d member %0d reads MFI %0d, the source sent %0d", what, m / 64, m % 64, data[14:3], mfi));
      end
    end
  endtask

  // Once the given lanes are in frame, every member, provisioned or not, is still in LOP,
  // LOM and failed, because a pointer is accepted only at its third equal value. Members
  // keep no state from before the lane last went out of frame.
  task automatic check_members_hunting(int lanes);
    logic [31:0] data;
    longint limit;
    limit = core_cycle + 3 * frame_cycles();
    data = 0;
    while ((data[3:0] & 4'(lanes)) != 4'(lanes) && core_cycle < limit) begin
      wait_cycles(1000);
      reg_read(16'h0002, data);
    end
    for (int l = 0; l < 4; l++)
      if (lanes[l])
        for (int m = 0; m < 64; m++)
          expect_register(lane_address(l, 16'h040 + m), 32'h0800_0007, 32'h0800_0006, "member status before its pointer is found");
  endtask

  // no loss of frame, elastic buffer overflow or bad control packet since the alarms were cleared
  task automatic check_lane_alarms(int lanes, string what);
    for (int l = 0; l < 4; l++)
      if (lanes[l]) begin
        expect_register(lane_address(l, 16'h081), 32'h3, 32'h0, what);
        expect_register(lane_address(l, 16'h082), 32'hFFFF, 32'h0, what);
      end
  endtask

  task automatic check_active(int group, int count, string what);
    expect_register(16'h0020 + 16'(group), 32'h1FF0, 32'(count) << 4, what);
  endtask

  task automatic wait_mst(int group, int sq, int value, int frames, string what);
    longint limit;
    limit = core_cycle + longint'(frames) * frame_cycles();
    while (mst[group][sq] != value && core_cycle < limit) wait_cycles(500);
    if (mst[group][sq] != value) fail($sformatf("%s: MST of group %0d SQ %0d is %0d, expected %0d", what, group, sq, mst[group][sq], value));
  endtask

  // until the MST is as expected or the member has sent the given position
  task automatic wait_mst_until(int group, int sq, int value, int member, longint position, string what);
    while (mst[group][sq] != value && member_position[member] < position) wait_cycles(500);
    if (mst[group][sq] != value)
      fail($sformatf("%s: MST of group %0d SQ %0d is %0d at position %0d, expected %0d", what, group, sq, mst[group][sq], position, value));
  endtask

  // until every member of the group has sent the given position
  task automatic wait_group_position(int group, longint position);
    bit behind;
    behind = 1;
    while (behind) begin
      wait_cycles(200);
      behind = 0;
      for (int m = 0; m < MEMBERS; m++)
        if (member_used[m] && member_group[m] == group && member_position[m] < position) behind = 1;
    end
  endtask

  // until no word of the listed groups has been sent for 200 cycles
  task automatic wait_quiet(int groups);
    int total;
    int previous;
    total = 0;
    previous = -1;
    while (total != previous) begin
      previous = total;
      wait_cycles(200);
      total = 0;
      for (int g = 0; g < GROUP_IDS; g++) if (groups[g]) total += words_seen[g];
    end
  endtask

  // until the group has delivered a frame that began after its fault cleared
  task automatic wait_recovered(int group, int frames);
    longint limit;
    limit = core_cycle + longint'(frames) * frame_cycles();
    while (lenient[group] && core_cycle < limit) wait_cycles(500);
    if (lenient[group]) fail($sformatf("group %0d delivered no frame begun after its fault within %0d frames", group, frames));
  endtask

  // the test program
  initial begin
    reset_source();
    build_tables();
    build_scrambler();
    check_crcs();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("start_frame=%d", start_frame));
    $display("run %s: core period %0.4f ns, rx period %0.4f ns, %0.2f core cycles per rx word",
             test_name, core_period_ns, rx_period_ns, rx_period_ns / core_period_ns);
    // design review findings by run: R1 (the four VC-4-64v), R3 and R4 workload, R2 groups
    // and workload, R5 lcas and groups, R6 idle, alarms and resets, R7 alarms, R8 groups,
    // R9 every run under eos_cut_through_tb, R10 workload (every member table entry in use; the lane outline itself is
    // checked by synthesis), S1 alarms, S2 lcas, S5 groups. The ten VC-4-7v and the VC-4-3v
    // of R5 need 11 groups and are not run while GROUPS is below 11.
    case (test_name)
      "workload": test_workload();
      "groups": test_groups();
      "alarms": test_alarms();
      "lcas": test_lcas();
      "rebuilds": test_rebuilds();
      "failures": test_failures();
      "idle": test_idle();
      "resets": test_resets();
      "packets": test_packets();
      "source": test_source();
      "hint": test_hint();
      "banks": test_banks();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Four fixed groups at the nominal period, lane 0 carrying 49 members in shuffled time
  // slots: group 0 with 12 members on lane 0 and 21 on lane 2, group 1 with 7 on lane 3,
  // group 2 with 9 over lanes 0, 1 and 3 and delays spread over 24 bytes, and group 3 with
  // 33 on lane 0 in positions 16 to 48 and delays spread over 18 bytes.
  // stale_plan: in bank 1 of lane 0 the line at address 0 is written in the cycle in which
  // one more byte of that address lands, with no other byte of the bank pending. The write
  // unit must not keep the written byte's slot planned, or the bank stays idle for a sweep
  // and a slot is refilled before its byte is written.
  // The run then provisions the lanes afresh for justify_rate (banks_justify_rate).
  task automatic test_banks();
    int common;
    int slot [49] = '{62, 54, 34, 51, 18, 6, 49, 28, 19, 40, 37, 44, 55, 63, 2, 8,
                      50, 13, 29, 15, 20, 5, 60, 4, 42, 9, 24, 1, 56, 30, 7, 11,
                      36, 25, 23, 43, 46, 57, 52, 3, 45, 31, 26, 22, 35, 14, 0, 53, 59};
    int delay [49] = '{12, 12, 12, 12, 12, 12, 12, 12, 12, 12, 12, 12, 9, 6, 18, 12,
                       9, 12, 6, 0, 9, 12, 9, 0, 9, 9, 9, 9, 12, 0, 9, 0,
                       0, 18, 9, 0, 18, 18, 18, 9, 18, 6, 9, 6, 9, 6, 18, 18, 18};
    int group2_delay [5] = '{24, 0, 0, 24, 18};
    watchdog_cycles = 12 * frame_cycles();

    // The common delay and the start at MFI 27 put the case in row 6 of line frame 8,
    // soon after the groups start.
    common = 201;
    start_frame = 27;

    for (int p = 0; p < 12; p++) add_member(0, slot[p], 0, p, p, common + delay[p], CTRL_FIXED);
    for (int s = 0; s < 21; s++) add_member(2, aug_slot(s), 0, s, 12 + s, common + 12, CTRL_FIXED);
    add_group(0, 0, 0, 64, 1518, 1);
    for (int s = 0; s < 7; s++) add_member(3, aug_slot(s), 1, s, s, common + 18, CTRL_FIXED);
    add_group(1, 1, 0, 64, 1518, 1);
    for (int p = 12; p < 16; p++) add_member(0, slot[p], 2, p, p - 12, common + delay[p], CTRL_FIXED);
    add_member(1, aug_slot(0), 2, 0, 4, common + group2_delay[0], CTRL_FIXED);
    for (int s = 5; s < 9; s++) add_member(3, aug_slot(2 + s), 2, 2 + s, s, common + group2_delay[s - 4], CTRL_FIXED);
    add_group(2, 2, 0, 64, 1518, 1);
    for (int p = 16; p < 49; p++) add_member(0, slot[p], 3, p, p - 16, common + delay[p], CTRL_FIXED);
    add_group(3, 3, 0, 64, 1518, 1);
    power_up();
    provision();
    wait_flowing('hF, 2);
    clear_alarms();

    while (u_source0.frame_count < 9) wait_cycles(1000);
    expect_register(16'h0003, 32'hF, 32'h0, "stale_plan: no bank write unit lost a byte");
    for (int g = 0; g < 4; g++) begin
      check_group_alarms(g, 32'hF, 32'h0, "stale_plan: no alarm");
      wait_frames(g, 2, 1);
    end
    check_lane_alarms('hF, "stale_plan: no lane alarm");

    banks_justify_rate();
  endtask

  // members of one group on one lane at consecutive positions, each delayed by its AU-4
  // pointer, which counts in steps of three VC-4 bytes
  function automatic void add_pointer_run(int lane, int group, int position, int member [$], int sq [$], int pointer [$]);
    if (sq.size() != member.size() || pointer.size() != member.size())
      fail($sformatf("group %0d on lane %0d: %0d members, %0d SQs and %0d pointers", group, lane, member.size(), sq.size(), pointer.size()));
    for (int i = 0; i < member.size(); i++) begin
      if (member_used[lane * 64 + member[i]]) fail($sformatf("lane %0d member %0d provisioned twice", lane, member[i]));
      add_member(lane, member[i], group, position + i, sq[i], 3 * pointer[i], CTRL_FIXED);
    end
  endfunction

  // next line frame whose start a source is still to take, or -1 in the rx cycle in which
  // it has counted a frame but not yet taken its start
  function automatic longint next_line_frame(int lane);
    case (lane)
      0: return (u_source0.row == 0 && u_source0.column == 0) ? -1 : u_source0.frame_count + 1;
      1: return (u_source1.row == 0 && u_source1.column == 0) ? -1 : u_source1.frame_count + 1;
      2: return (u_source2.row == 0 && u_source2.column == 0) ? -1 : u_source2.frame_count + 1;
      default: return (u_source3.row == 0 && u_source3.column == 0) ? -1 : u_source3.frame_count + 1;
    endcase
  endfunction

  // Pointer justifications of every provisioned member over the next given line frames of
  // each lane, as G.707 allows them: in a frame at least four frames after the member's
  // last one, with a chance of one in five, an increment or a decrement at random, the net
  // count kept within three. A frame's requests are set during the frame before, because
  // the source takes them at the frame start, and the task returns once every lane has
  // sent the last of these frames.
  task automatic justify_members(int frames, output int increments, output int decrements);
    longint planned [4];
    longint final_frame [4];
    longint last [MEMBERS];
    int net [MEMBERS];
    longint frame;
    bit done;
    int m;
    int step;
    logic [31:0] h;
    increments = 0;
    decrements = 0;
    for (int i = 0; i < MEMBERS; i++) begin
      last[i] = -100;
      net[i] = 0;
    end
    for (int l = 0; l < 4; l++) begin
      while (next_line_frame(l) < 0) wait_cycles(1);
      planned[l] = next_line_frame(l) - 1;
      final_frame[l] = planned[l] + frames;
    end

    done = 0;
    while (!done) begin
      done = 1;
      for (int l = 0; l < 4; l++) begin
        frame = next_line_frame(l);
        if (frame > planned[l] && frame <= final_frame[l]) begin
          planned[l] = frame;
          for (int i = 0; i < provisioned.size(); i++) begin
            m = provisioned[i];
            h = mix(m, 32'(frame), 13);
            if (m / 64 == l && frame - last[m] >= 4 && h[15:0] % 5 == 0) begin
              step = h[16] ? 1 : -1;
              if (net[m] + step > 3 || net[m] + step < -3) step = -step;
              member_justify[m] = step;
              net[m] += step;
              last[m] = frame;
              if (step > 0) increments++;
              else decrements++;
            end
          end
        end
        if (frame <= final_frame[l] + 1) done = 0;
      end
      if (!done) wait_cycles(1000);
    end
  endtask

  // justify_rate: four fixed groups of 17, 32, 43 and 64 members over the four lanes, every
  // member starting at one MFI and delayed by its own AU-4 pointer (186 to 218). Once the
  // groups deliver, the pointers of all members are justified at random for one line
  // frame. Every group must be read at its line rate, each frame leaving within
  // latency_limit of its last byte, with no alarm and no frame lost or damaged.
  task automatic banks_justify_rate();
    int increments;
    int decrements;
    int active [4] = '{17, 32, 43, 64};

    // The core is reset near the end of a line frame, and every line restarts at the next
    // frame start with the new members. The lanes stay in frame and count rows from that
    // start, so a start at MFI 13 puts MFI1 = 15 in the first H4 byte that they read.
    while (u_source0.row != 7) wait_cycles(1000);
    watchdog_cycles = core_cycle + 10 * frame_cycles();
    @(posedge core_clk);
    #0.3;
    core_rst_n = 0;
    reset_source();
    provisioned.delete();
    start_frame = 13;

    add_pointer_run(1, 0, 0, '{56, 5, 2, 22, 36, 9, 52, 33, 0, 25}, '{0, 1, 2, 4, 5, 9, 10, 11, 14, 16},
                    '{195, 195, 197, 200, 195, 209, 209, 195, 197, 195});
    add_pointer_run(2, 0, 0, '{13, 15, 43, 63, 37, 11, 57}, '{3, 6, 7, 8, 12, 13, 15}, '{197, 197, 209, 195, 195, 200, 200});
    add_group(0, 3, 0, 64, 1518, 1);

    add_pointer_run(1, 1, 10, '{14, 35, 30, 49, 27, 48, 28, 61, 57, 23, 12}, '{0, 2, 8, 11, 14, 15, 18, 21, 26, 28, 29}, '{11{200}});
    add_pointer_run(2, 1, 7, '{32, 12, 54, 61, 35, 24, 44, 59, 55, 58}, '{1, 4, 7, 10, 12, 19, 22, 23, 24, 30}, '{10{200}});
    add_pointer_run(3, 1, 0, '{62, 52, 5, 40, 54, 49, 6, 51, 1, 23, 31}, '{3, 5, 6, 9, 13, 16, 17, 20, 25, 27, 31}, '{11{200}});
    add_group(1, 1, 0, 64, 1518, 1);

    add_pointer_run(1, 2, 21, '{24, 19, 60, 4, 6, 11, 45, 43, 10, 62, 29, 21, 32, 8, 7, 15, 13, 20, 47, 53, 31, 1,
                                38, 54, 17, 63, 46, 34, 37, 39, 26, 51, 50, 55, 40, 3, 16, 18, 44, 59, 42, 41, 58},
                    '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21,
                      22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 32, 33, 34, 35, 36, 37, 38, 39, 40, 41, 42},
                    '{199, 214, 199, 214, 192, 192, 199, 192, 214, 186, 192, 186, 214, 192, 192, 192, 199, 192, 199, 214, 214, 199,
                      186, 186, 186, 214, 214, 214, 199, 214, 186, 192, 186, 214, 214, 186, 186, 214, 199, 192, 192, 199, 199});
    add_group(2, 3, 0, 64, 1518, 1);

    add_pointer_run(0, 3, 0, '{32, 12, 16, 44, 37, 3, 18, 43, 40, 14, 57, 31, 22, 47, 24, 55, 20, 53},
                    '{12, 13, 17, 18, 20, 23, 25, 28, 32, 37, 38, 46, 49, 51, 52, 56, 58, 60},
                    '{200, 199, 200, 195, 200, 200, 195, 200, 200, 200, 195, 199, 199, 195, 218, 199, 218, 200});
    add_pointer_run(2, 3, 17, '{46, 0, 31, 5, 33, 14, 2, 30, 48, 6, 60, 26, 62, 1, 4, 19, 53, 34, 52, 18, 28, 20, 10, 22, 47, 36},
                    '{1, 3, 8, 10, 14, 15, 19, 24, 26, 27, 29, 34, 35, 36, 39, 40, 41, 43, 44, 45, 47, 48, 55, 57, 62, 63},
                    '{199, 218, 218, 200, 218, 195, 200, 200, 200, 218, 218, 199, 199, 218, 218, 200, 199, 200, 199, 218, 199, 218,
                      200, 200, 199, 218});
    add_pointer_run(3, 3, 11, '{45, 56, 15, 44, 46, 20, 11, 30, 10, 43, 22, 36, 21, 16, 61, 53, 47, 0, 17, 59},
                    '{0, 2, 4, 5, 6, 7, 9, 11, 16, 21, 22, 30, 31, 33, 42, 50, 53, 54, 59, 61},
                    '{200, 200, 200, 199, 200, 195, 195, 199, 200, 200, 200, 199, 218, 200, 200, 199, 200, 218, 199, 200});
    add_group(3, 1, 0, 64, 1518, 1);

    for (int l = 0; l < 4; l++) lane_restart[l] = 1;
    wait_cycles(20);
    #0.05;
    core_rst_n = 1;
    repeat (8) @(posedge core_clk);
    provision();
    wait_flowing('hF, 2);
    clear_alarms();

    // justifications with every frame timed
    latency_check = 1;
    justify_members(1, increments, decrements);
    $display("justify_rate: %0d increments and %0d decrements in one line frame, sent by cycle %0d", increments, decrements, core_cycle);
    if (increments == 0 || decrements == 0) fail("justify_rate: the pointers were not justified both ways");
    expect_register(16'h0003, 32'hF, 32'h0, "justify_rate: no bank write unit lost a byte");
    for (int g = 0; g < 4; g++) begin
      expect_register(16'h0020 + 16'(g), 32'h1FF7, (32'(active[g]) << 4) | 32'h5, "justify_rate: group released, in sync and whole");
      check_group_alarms(g, 32'hF, 32'h0, "justify_rate: no alarm");
      wait_frames(g, 2, 1);
    end
    check_lane_alarms('hF, "justify_rate: no lane alarm");
    for (int i = 0; i < provisioned.size(); i++) check_member_mfi(provisioned[i], "justify_rate: member after the justifications");
  endtask

  // Four VC-4-64v in the AUG numbering, SQ rotating over the lanes. Each group fills bank g
  // of every lane, and the 16 members of one bank word share one delay, so every line is
  // written whole. The delay differs between lanes and groups by up to 30 bytes, which
  // builds the backlog. The first drain runs on four ports with the MAC ready. The groups
  // are then moved to port 0 and drain again with its ready low one cycle in a thousand.
  task automatic test_workload();
    int lane;
    int index;
    watchdog_cycles = 8 * frame_cycles();
    for (int g = 0; g < 4; g++) begin
      for (int s = 0; s < 64; s++) begin
        lane = s % 4;
        index = 16 * g + s / 4;
        add_member(lane, aug_slot(index), g, index, s, 3 * ((7 * lane + 3 * g) % 11), CTRL_FIXED);
      end
      add_group(g, g, 0, 64, 1518, 1);
    end
    power_up();
    provision_members();
    check_members_hunting('hF);
    wait_members('hF, 20);
    enable_groups();
    wait_flowing('hF, 2);
    clear_alarms();
    check_member_status('hF, "members in multiframe");
    wait_cycles(3000);

    measure_drain(9000, 7000, "payload_bytes_per_cycle", 0);

    // the rest of the backlog drains in about 3,000 cycles
    wait_cycles(4000);
    for (int g = 0; g < 4; g++) begin
      check_group_alarms(g, 32'hF, 32'h0, "no alarm after the drain");
      check_active(g, 64, "active members");
    end

    // all groups on port 0, once the words left in the FIFOs have gone out
    for (int g = 0; g < 4; g++) begin
      reg_write(16'h0010 + 16'(g), 32'h0);
      start_fault(g);
    end
    wait_quiet('hF);
    for (int g = 0; g < 4; g++) begin
      group_port[g] = 0;
      reg_write(16'h0010 + 16'(g), 32'h1);
      end_fault(g);
    end
    lcas_quiet_from = core_cycle + 20000;
    for (int g = 0; g < 4; g++) wait_recovered(g, 1);
    for (int g = 0; g < 4; g++) wait_frames(g, 2, 1);
    clear_alarms();
    measure_drain(9000, 7000, "stall_payload_bytes_per_cycle", 2);
    wait_cycles(6000);
    for (int g = 0; g < 4; g++) begin
      check_group_alarms(g, 32'hF, 32'h0, "no alarm after the drain on one port");
      wait_frames(g, 4, 1);
    end
    check_lane_alarms('hF, "no lane alarm in the workload");
  endtask

  function automatic void inject(int group, int seq, int kind);
    inject_seq[group].push_back(seq);
    inject_kind[group].push_back(kind);
  endfunction

  // Up to eight groups, as many as GROUPS allows, each a VC-4-7v but the last, a VC-4-3v.
  // Two groups share each client port. Short frames with up to three idle frames between
  // them, pointer justifications on lanes 0 and 1, header, tHEC and FCS errors on group 0,
  // and the last port stalled while the others flow.
  // group 0 spread over the four slot engines of lane 0, the others in the first
  function automatic int group_slot(int group, int index);
    return (group == 0) ? aug_slot(16 * (index % 4) + index / 4) : aug_slot(index);
  endfunction

  task automatic test_groups();
    int groups;
    int lane;
    int base;
    int count;
    int stalled;
    int sharing [4];
    int previous [GROUP_IDS];
    longint line_frame [2];
    logic [31:0] fcs_before;
    logic [31:0] fcs_after;
    logic [31:0] frames_register;
    groups = (GROUPS < 8) ? GROUPS : 8;
    watchdog_cycles = 9 * frame_cycles();

    // With four groups the run goes on through the MFI wrap at line frame 4096, and the
    // source starts 21 frames before it, the latest start that finds multiframe first.
    if (groups == 4) begin
      start_frame = 4075;
      watchdog_cycles = 30 * frame_cycles();
    end
    for (int p = 0; p < 4; p++) sharing[p] = 0;
    for (int g = 0; g < groups; g++) begin
      lane = g % 4;
      base = (g < 4) ? 0 : 16;
      count = (g == groups - 1) ? 3 : 7;
      for (int s = 0; s < count; s++)
        add_member(lane, group_slot(g, base + s), g, base + s, (g == 1) ? 32 + s : s, 3 * ((s * 5 + g) % 7), CTRL_FIXED);
      add_group(g, g / 2, 0, 64, 300, 3);
      sharing[g / 2]++;
    end
    power_up();
    provision();
    wait_flowing((1 << groups) - 1, 2);
    clear_alarms();
    latency_check = 1;
    reg_read(16'h0050, fcs_before);

    // one increment and one decrement, at the next line frame
    member_justify[0 * 64 + group_slot(0, 1)] = 1;
    member_justify[1 * 64 + aug_slot(4)] = -1;
    line_frame[0] = u_source0.frame_count;
    line_frame[1] = u_source1.frame_count;

    // errors on group 0, the next error four frames after the resynchronization
    base = next_seq[0];
    inject(0, base + 1, KIND_HEADER_ONE);
    inject(0, base + 3, KIND_FCS);
    inject(0, base + 5, KIND_TYPE);
    inject(0, base + 9, KIND_HEADER_TWO);
    inject(0, base + 15, KIND_FCS);
    inject(0, base + 17, KIND_HEADER_ONE);
    inject(0, base + 19, KIND_THEC);
    while (last_seq[0] < base + 7) wait_cycles(1000);
    check_group_alarms(0, 32'hC, 32'h8, "FCS error and no header error yet");
    while (last_seq[0] < base + 21) wait_cycles(1000);
    check_group_alarms(0, 32'hC, 32'hC, "header and FCS errors");
    reg_read(16'h0050, fcs_after);
    if (fcs_after - fcs_before != 2) fail($sformatf("GROUP_FCS_ERRORS counted %0d, expected 2", fcs_after - fcs_before));
    if (frames_fcs[0] != 2) fail($sformatf("%0d frames with client_err, expected 2", frames_fcs[0]));
    reg_read(16'h0041, frames_register);
    if (frames_register < frames_good[1] || frames_register > frames_good[1] + 8)
      fail($sformatf("GROUP_FRAMES of group 1 reads %0d, the MAC received %0d", frames_register, frames_good[1]));

    // last port stalled for 88 positions, a third of the window at any rx period
    stalled = (groups - 1) / 2;
    for (int g = 0; g < groups; g++) previous[g] = words_seen[g];
    ready_mode[stalled] = 1;
    wait_cycles(88 * position_cycles());
    for (int g = 0; g < groups; g++) begin
      if (g / 2 == stalled && words_seen[g] != previous[g]) fail($sformatf("group %0d moved on a stalled port", g));
      if (g / 2 != stalled && words_seen[g] == previous[g]) fail($sformatf("group %0d stopped while another port was stalled", g));
    end
    ready_mode[stalled] = 0;
    wait_cycles(2000);
    for (int g = 0; g < groups; g++) begin
      check_group_alarms(g, (g == 0) ? 32'h3 : 32'hF, 32'h0, "no alarm");
      check_active(g, (g == groups - 1) ? 3 : 7, "active members");
      wait_frames(g, 3, 1);
    end

    // frames after both justifications
    while (u_source0.frame_count <= line_frame[0] || u_source0.row < 4) wait_cycles(1000);
    while (u_source1.frame_count <= line_frame[1] || u_source1.row < 4) wait_cycles(1000);
    wait_frames(0, 2, 1);
    wait_frames(1, 2, 1);
    for (int p = 0; p < 4; p++) begin
      $display("port %0d: %0d words of one group between two words of another group's open frame", p, interleaves[p]);
      if (sharing[p] > 1 && interleaves[p] == 0) fail($sformatf("the frames of two groups never interleaved on port %0d", p));
    end
    if (groups == 4) groups_wrap_cases();
  endtask

  // A member in NORM, in multiframe and not failed, with the MFI of the last H4 byte that
  // the source sent or of the one before, or the MFI of the VC-4 it is sending, which the
  // lane takes at J1, five rows ahead of the H4 byte.
  task automatic check_member_mfi(int member, string what);
    logic [31:0] data;
    logic [11:0] mfi;
    logic [11:0] sending;
    reg_read(lane_address(member / 64, 16'h040 + member % 64), data);
    mfi = 12'(h4_frame[member]);
    sending = 12'(member_frame[member]);
    if (data[2:0] != 3'd0 || data[27])
      fail($sformatf("%s: MEMBER_STATUS of lane %0d member %0d reads %h", what, member / 64, member % 64, data));
    else if (data[14:3] != mfi && data[14:3] != mfi - 12'd1 && data[14:3] != sending)
      fail($sformatf("%s: lane %0d member %0d reads MFI %0d, the source sent %0d in its last H4 byte", what, member / 64, member % 64, data[14:3], mfi));
  endtask

  // until the member shows LOM, or the source has sent the H4 byte of the given frame
  task automatic wait_lom(int member, longint frame, string what);
    logic [31:0] data;
    data = 0;
    while (!data[2] && h4_frame[member] < frame) begin
      wait_cycles(2000);
      reg_read(lane_address(member / 64, 16'h040 + member % 64), data);
    end
    if (!data[2]) fail($sformatf("%s: lane %0d member %0d not in LOM at frame %0d, MEMBER_STATUS %h", what, member / 64, member % 64, frame, data));
  endtask

  // Cases of the groups run from line frame 4085 on, while the MFI wraps from 4095 to 0 at
  // line frame 4096. Group 0 gets uncorrectable core headers and then an NDF, group 1 FCS
  // errors and then errored H4 bytes, and a member of group 3 is moved to group 12. Group
  // 2 is left alone and must cross the wrap with no alarm and no damaged frame.
  task automatic groups_wrap_cases();
    int base [2];
    int lost;
    int good_before;
    int fcs_seen_before;
    int ndf_member;
    int lom_member;
    int mfi2_member;
    int single_member;
    int engine_member [3];
    longint engine_multiframe [3];
    int moved;
    longint frame;
    longint lom_frame;
    longint multiframe;
    logic [31:0] frames_before;
    logic [31:0] fcs_before;
    logic [31:0] frames_after;
    logic [31:0] fcs_after;
    logic [31:0] value;
    logic [31:0] data;
    $display("wrap cases from VC-4 frame %0d at cycle %0d", member_frame[group_slot(0, 0)], core_cycle);

    // FCS errors on 30 frames of group 1, counted by GROUP_FCS_ERRORS only
    group_case[1] = "item 9, GROUP_FRAMES with bad FCS: ";
    reg_read(16'h0041, frames_before);
    reg_read(16'h0051, fcs_before);
    good_before = frames_good[1];
    fcs_seen_before = frames_fcs[1];
    base[1] = next_seq[1];
    for (int i = 0; i < 30; i++) inject(1, base[1] + 2 + i, KIND_FCS);

    // Group 0: a data frame with two cHEC errors and one idle frame after it, then at each
    // of the eight byte offsets an idle frame with two cHEC errors followed by a good one.
    // The frame after each bad header must be delivered.
    group_case[0] = "item 4, GFP frame after an uncorrectable core header: ";
    lost = frames_lost[0];
    base[0] = next_seq[0];
    inject(0, base[0] + 2, KIND_CHEC_TWO);
    for (int k = 0; k < 8; k++) begin
      inject(0, base[0] + 6 + 4 * k, KIND_ALIGN + k);
      inject(0, base[0] + 7 + 4 * k, KIND_IDLE_ERRORED);
    end
    while (last_seq[0] < base[0] + 40 || last_seq[1] < base[1] + 40) wait_cycles(1000);
    if (frames_lost[0] != lost)
      fail($sformatf("item 4: group 0 lost %0d frames that followed an uncorrectable core header and an idle frame", frames_lost[0] - lost));
    reg_read(16'h0041, frames_after);
    reg_read(16'h0051, fcs_after);
    $display("item 9: GROUP_FRAMES of group 1 went up by %0d and GROUP_FCS_ERRORS by %0d, the MAC received %0d good frames and %0d with client_err",
             frames_after - frames_before, fcs_after - fcs_before, frames_good[1] - good_before, frames_fcs[1] - fcs_seen_before);
    if (frames_fcs[1] - fcs_seen_before != 30) fail($sformatf("item 9: the MAC received %0d frames of group 1 with client_err, 30 were sent", frames_fcs[1] - fcs_seen_before));
    if (fcs_after - fcs_before != 30) fail($sformatf("item 9: GROUP_FCS_ERRORS of group 1 went up by %0d, 30 frames had a bad FCS", fcs_after - fcs_before));
    if (int'(frames_after - frames_before) > frames_good[1] - good_before + 8 || int'(frames_after - frames_before) < frames_good[1] - good_before - 8)
      fail($sformatf("item 9: GROUP_FRAMES of group 1 went up by %0d while the MAC received %0d frames without client_err (and 30 with a bad FCS)",
                     frames_after - frames_before, frames_good[1] - good_before));
    group_case[0] = "";
    group_case[1] = "";

    // an NDF that moves J1 of a member of group 0 by 30 bytes
    group_case[0] = "item 1, NDF moving J1 later: ";
    ndf_member = group_slot(0, 2);
    member_ndf[ndf_member] = 30;
    while (member_ndf[ndf_member] != 0) wait_cycles(100);
    frame = h4_frame[ndf_member];
    $display("item 1: NDF sent on lane 0 member %0d near frame %0d", ndf_member, frame);

    // Group 1: MFI1 5 and 9 too high in two consecutive frames on one member, MFI2 one too
    // high from the next multiframe on another, and on a third MFI1 too high only at MFI1 = 0
    // and MFI1 = 2 of that multiframe. Its SQ of 0x23 differs from MFI2 in the high nibble.
    group_case[1] = "item 2, H4 decode: ";
    start_fault(1);
    lom_member = 64 + aug_slot(1);
    mfi2_member = 64 + aug_slot(2);
    single_member = 64 + aug_slot(3);
    lom_frame = h4_frame[lom_member] + 2;
    h4_error_member.push_back(lom_member);
    h4_error_frame.push_back(lom_frame);
    h4_error_step.push_back(5);
    h4_error_member.push_back(lom_member);
    h4_error_frame.push_back(lom_frame + 1);
    h4_error_step.push_back(9);
    multiframe = (h4_frame[single_member] / 16 + 1) * 16;
    if (h4_frame[single_member] % 16 > 13) multiframe += 16;
    member_mfi2_from[mfi2_member] = multiframe;
    member_mfi2_step[mfi2_member] = 1;
    h4_error_member.push_back(single_member);
    h4_error_frame.push_back(multiframe);
    h4_error_step.push_back(3);
    h4_error_member.push_back(single_member);
    h4_error_frame.push_back(multiframe + 2);
    h4_error_step.push_back(3);

    // The same single errors on a member of group 0 in each of the slot engines that the
    // member above does not use (the engine is the member's index modulo 4).
    foreach (engine_member[e]) begin
      engine_member[e] = group_slot(0, (e == 2) ? 6 : 2 * e + 1);
      engine_multiframe[e] = (h4_frame[engine_member[e]] / 16 + 1) * 16;
      if (h4_frame[engine_member[e]] % 16 > 13) engine_multiframe[e] += 16;
      h4_error_member.push_back(engine_member[e]);
      h4_error_frame.push_back(engine_multiframe[e]);
      h4_error_step.push_back(3);
      h4_error_member.push_back(engine_member[e]);
      h4_error_frame.push_back(engine_multiframe[e] + 2);
      h4_error_step.push_back(3);
    end

    // A member of group 3 is disabled and then given group 12 with its enable set. It must
    // read back as written and count in no group, group 0 included.
    group_case[3] = "item 7, MEMBER_CONFIG with group 12: ";
    start_fault(3);
    moved = 3 * 64 + aug_slot(2);
    reg_write(lane_address(3, aug_slot(2)), {13'h0, 8'd2, 6'd2, 4'd3, 1'b0});
    wait_mst(3, 2, 1, 1, "item 7: member disabled");
    reg_read(16'h0020, data);
    value = {13'h0, 8'd2, 6'd2, 4'd12, 1'b1};
    reg_write(lane_address(3, aug_slot(2)), value);
    expect_register(lane_address(3, aug_slot(2)), 32'hFFFFFFFF, value, "item 7: MEMBER_CONFIG written with group 12");
    wait_cycles(5000);
    check_active(3, 2, "item 7: group 3 after its member was given group 12");
    check_active(0, int'(data[12:4]), "item 7: group 0 after a member of lane 3 was given group 12");
    if (mst[3][2] != 1) fail("item 7: member given group 12 reported OK in group 3");

    wait_lom(lom_member, lom_frame + 3, "item 2: MFI1 wrong in two consecutive frames");
    while (h4_frame[ndf_member] < frame + 4) wait_cycles(1000);
    check_member_mfi(ndf_member, "item 1: member four frames after an NDF moved its J1 30 bytes later");
    if (mst[0][2] != 0) fail("item 1: member reported FAIL after an NDF");

    // group 2 and group 0 across the wrap
    group_case[2] = "item 3, MFI wrap: ";
    wait_source_frame(2 * 64 + aug_slot(0), 4098);
    check_group_alarms(2, 32'h3, 32'h0, "item 3: group 2 across the MFI wrap");
    check_group_alarms(0, 32'h3, 32'h0, "item 3 (or item 1): group 0 across the MFI wrap");
    for (int s = 0; s < 7; s++) check_member_mfi(2 * 64 + group_slot(2, s), "item 3: lane 2 after the MFI wrap");
    wait_frames(2, 3, 1);

    wait_lom(mfi2_member, multiframe + 3, "item 2: MFI2 one higher than the previous value plus one");
    data = 0;
    while (h4_frame[single_member] < multiframe + 4 && !data[2]) begin
      wait_cycles(2000);
      reg_read(lane_address(1, 16'h040 + single_member % 64), data);
    end
    if (data[2]) fail($sformatf("item 2: single errored H4 bytes put the member in LOM, MEMBER_STATUS %h", data));
    check_member_mfi(single_member, "item 2: member after single errored H4 bytes at MFI1 = 0 and 2");
    foreach (engine_member[e]) begin
      data = 0;
      while (h4_frame[engine_member[e]] < engine_multiframe[e] + 4 && !data[2]) begin
        wait_cycles(2000);
        reg_read(lane_address(0, 16'h040 + engine_member[e]), data);
      end
      if (data[2]) fail($sformatf("item 2: single errored H4 bytes put lane 0 member %0d (slot engine %0d) in LOM, MEMBER_STATUS %h",
                                  engine_member[e], engine_member[e] % 4, data));
      check_member_mfi(engine_member[e], $sformatf("item 2: lane 0 member %0d after single errored H4 bytes at MFI1 = 0 and 2", engine_member[e]));
    end
    for (int g = 0; g < 4; g++) group_case[g] = "";
  endtask

  // Group 1 has one member 1,128 VC-4 bytes late (about 1,124 positions), beside a member
  // that is not enabled but names group 1. Port 0 is then held until both of its groups
  // overrun. Then lane 0 loses frame and one member each of lanes 1 to 3, all in group 2,
  // goes into AIS, LOP and loss of multiframe, while group 3 on lane 3 stays healthy
  // throughout.
  // members of group 0 in the alarms run, over the four slot engines (engine = slot mod 4)
  function automatic int alarm_slot(int member);
    case (member)
      1: return aug_slot(48);
      2: return aug_slot(4);
      3: return aug_slot(52);
      4: return aug_slot(8);
      5: return aug_slot(56);
      6: return aug_slot(16);
      7: return aug_slot(32);
      default: return aug_slot(0);
    endcase
  endfunction

  task automatic test_alarms();
    int ais_member;
    int lop_member;
    int lom_member;
    bit done;
    longint limit;
    logic [31:0] data;
    watchdog_cycles = 25 * frame_cycles();

    // Group 0 on lane 0, spread over the four slot engines, with its AIS member in the
    // second engine and its LOM members in the third and fourth. Group 1 with its late
    // member, group 2 on lanes 1 to 3, group 3 healthy.
    for (int s = 0; s < 8; s++) add_member(0, alarm_slot(s), 0, s, s, 3 * s, CTRL_FIXED);
    add_group(0, 0, 0, 64, 512, 2);
    for (int s = 0; s < 8; s++) add_member(2, aug_slot(16 + s), 1, 16 + s, s, (s == 5) ? 1128 : 3 * s, CTRL_FIXED);
    add_group(1, 1, 0, 64, 512, 2);
    for (int l = 1; l < 4; l++)
      for (int s = 0; s < 3; s++) add_member(l, aug_slot(s), 2, s, 3 * (l - 1) + s, 3 * s, CTRL_FIXED);
    add_group(2, 3, 0, 64, 512, 2);
    for (int s = 0; s < 8; s++) add_member(3, aug_slot(16 + s), 3, 16 + s, s, 0, CTRL_FIXED);
    add_group(3, 0, 0, 64, 512, 2);
    ais_member = 1 * 64 + aug_slot(2);
    lop_member = 2 * 64 + aug_slot(1);
    lom_member = 3 * 64 + aug_slot(0);
    power_up();

    // A member that is not enabled counts in no group, though its configuration names
    // group 1. It takes the byte lane before group 1's late member in their word.
    reg_write(lane_address(2, aug_slot(5)), {13'h0, 8'h00, 6'd40, 4'd1, 1'b0});
    provision();
    wait_flowing('hD, 2);

    // loss of alignment
    wait_cycles(1000);
    if (words_seen[1] != 0) fail($sformatf("group 1 released %0d words with one member beyond the window", words_seen[1]));
    expect_register(16'h0021, 32'h3, 32'h2, "group 1 in loss of alignment");
    check_group_alarms(1, 32'h1, 32'h1, "group 1 LOA alarm");
    clear_alarms();

    // Port 0 held past the window. The port's 192 words hold 96 positions of its two
    // groups, which then overrun within 256 more, so 460 positions are enough.
    ready_mode[0] = 1;
    start_fault(0);
    start_fault(3);
    limit = core_cycle + 460 * position_cycles();
    done = 0;
    while (!done && core_cycle < limit) begin
      wait_cycles(500);
      reg_read(16'h0030, data);
      done = data[1];
      reg_read(16'h0033, data);
      done &= data[1];
    end
    ready_mode[0] = 0;
    end_fault(0);
    end_fault(3);
    $display("port 0 released at %0.1f ns, cycle %0d", $realtime, core_cycle);
    check_group_alarms(0, 32'h2, 32'h2, "overrun of group 0 behind a stalled port");
    check_group_alarms(3, 32'h2, 32'h2, "overrun of group 3 behind a stalled port");
    check_group_alarms(2, 32'hF, 32'h0, "group on another port");
    wait_recovered(0, 1);
    wait_recovered(3, 1);
    wait_frames(0, 3, 1);
    wait_frames(3, 3, 1);

    // Line alarms, LOP the last to be declared after eight frames. Three members of lane 0
    // go into AIS and LOM before the lane loses frame.
    clear_alarms();
    start_fault(0);
    start_fault(2);
    member_ais[alarm_slot(6)] = 1;
    member_lom[alarm_slot(7)] = 1;
    member_lom[alarm_slot(3)] = 1;
    member_ais[ais_member] = 1;
    member_lop[lop_member] = 1;
    member_lom[lom_member] = 1;
    limit = core_cycle + 9 * frame_cycles();
    done = 0;
    while (!done && core_cycle < limit) begin
      wait_cycles(5000);
      reg_read(lane_address(0, 16'h040 + alarm_slot(6)), data);
      done = data[1:0] == 2'd1;
      reg_read(lane_address(0, 16'h040 + alarm_slot(7)), data);
      done &= data[2];
      reg_read(lane_address(0, 16'h040 + alarm_slot(3)), data);
      done &= data[2];
    end
    expect_register(lane_address(0, 16'h040 + alarm_slot(6)), 32'h0800_0003, 32'h0800_0001, "lane 0 AIS member status");
    expect_register(lane_address(0, 16'h040 + alarm_slot(7)), 32'h0800_0007, 32'h0800_0004, "lane 0 LOM member status");
    expect_register(lane_address(0, 16'h040 + alarm_slot(3)), 32'h0800_0007, 32'h0800_0004, "lane 0 second LOM member status");
    expect_register(lane_address(0, 16'h040 + alarm_slot(5)), 32'h0800_0007, 32'h0000_0000, "lane 0 healthy member status");
    wait_mst(0, 6, 1, 1, "lane 0 AIS member");
    wait_mst(0, 7, 1, 1, "lane 0 LOM member");
    wait_mst(0, 3, 1, 1, "lane 0 second LOM member");
    if (mst[0][5] != 0) fail("healthy member of lane 0 reported FAIL");
    lane_mode[0] = LANE_RANDOM;
    done = 0;
    while (!done && core_cycle < limit) begin
      wait_cycles(5000);
      done = 1;
      reg_read(16'h0002, data);
      if (data[3:0] != 4'b1110) done = 0;
      reg_read(lane_address(1, 16'h040 + ais_member % 64), data);
      if (data[1:0] != 2'd1 || !data[27]) done = 0;
      reg_read(lane_address(2, 16'h040 + lop_member % 64), data);
      if (data[1:0] != 2'd2 || !data[27]) done = 0;
      reg_read(lane_address(3, 16'h040 + lom_member % 64), data);
      if (!data[2] || !data[27]) done = 0;
      for (int s = 0; s < 8; s++) if (mst[0][s] != 1) done = 0;
      if (mst[2][2] != 1 || mst[2][4] != 1 || mst[2][6] != 1) done = 0;
    end
    $display("line alarms raised at %0.1f ns, cycle %0d", $realtime, core_cycle);
    expect_register(16'h0002, 32'hF, 32'hE, "lane 0 out of frame");
    expect_register(lane_address(0, 16'h080), 32'h1, 32'h0, "lane 0 status");
    expect_register(lane_address(0, 16'h081), 32'h1, 32'h1, "lane 0 LOF seen");
    expect_register(lane_address(0, 16'h040 + alarm_slot(0)), 32'hFFFFFFFF, 32'h08000006, "lane 0 member status out of frame");
    expect_register(lane_address(1, 16'h040 + ais_member % 64), 32'h0800_0003, 32'h0800_0001, "AIS member status");
    expect_register(lane_address(2, 16'h040 + lop_member % 64), 32'h0800_0003, 32'h0800_0002, "LOP member status");
    expect_register(lane_address(3, 16'h040 + lom_member % 64), 32'h0800_0004, 32'h0800_0004, "LOM member status");
    for (int s = 0; s < 8; s++) if (mst[0][s] != 1) fail($sformatf("lane 0 out of frame, MST of SQ %0d is %0d", s, mst[0][s]));
    if (mst[2][2] != 1) fail("AIS member not reported FAIL");
    if (mst[2][4] != 1) fail("LOP member not reported FAIL");
    if (mst[2][6] != 1) fail("LOM member not reported FAIL");
    for (int s = 0; s < 9; s++)
      if (s != 2 && s != 4 && s != 6 && mst[2][s] != 0) fail($sformatf("healthy member SQ %0d of group 2 has MST %0d", s, mst[2][s]));
    check_active(0, 0, "group 0 with its lane out of frame");
    expect_register(16'h0022, 32'h1FF1, 32'h61, "group 2 released with six members");
    for (int s = 0; s < 8; s++) if (mst[3][s] != 0) fail($sformatf("healthy member SQ %0d of group 3 has MST %0d", s, mst[3][s]));
    check_group_alarms(3, 32'hF, 32'h0, "healthy group");
    wait_frames(3, 3, 1);
    if (words_seen[1] != 0) fail("group 1 released words");

    // Long frames on groups 2 and 3, then A1 and A2 corrupted on lanes 1 to 3 while lane 0
    // is already out of frame. A frame left open must end with client_err.
    group_case[2] = "item 5, frame open when every lane goes out of frame: ";
    group_case[3] = group_case[2];
    for (int g = 2; g < 4; g++) begin
      group_length_min[g] = 1000;
      group_length_max[g] = 1500;
      group_idle_max[g] = 0;
    end
    wait_frames(3, 2, 1);
    while (!u_mac.open[3]) wait_cycles(10);
    for (int l = 1; l < 4; l++) lane_framing_bad[l] = 1;
    start_fault(2);
    start_fault(3);
    limit = core_cycle + 6 * frame_cycles();
    data = 32'hF;
    while (data[3:0] != 0 && core_cycle < limit) begin
      wait_cycles(500);
      reg_read(16'h0002, data);
    end
    if (data[3:0] != 0) fail($sformatf("item 5: lanes still in frame with A1 and A2 corrupted, STATUS %h", data));
    $display("item 5: every lane out of frame at cycle %0d, group 2 frame open %0d, group 3 frame open %0d",
             core_cycle, u_mac.open[2], u_mac.open[3]);
    if (!u_mac.open[2] && !u_mac.open[3]) fail("item 5: no frame open when every lane went out of frame, so the case did not arise");
    wait_cycles(20000);
    for (int g = 2; g < 4; g++)
      if (u_mac.open[g]) fail($sformatf("item 5: a frame of group %0d still open 20000 cycles after every lane went out of frame", g));
  endtask

  // SQ of the member at position p of lane 0 in review case S2. Step s then holds byte lanes
  // 2s and 2s + 1 of all four banks, four members in each byte lane.
  function automatic int conflict_sq(int position);
    return 8 * (position % 16 / 2) + 4 * (position % 2) + position / 16;
  endfunction

  // LCAS on 64 members of lane 0 and one of lane 1. The first packet after multiframe
  // carries the new member in ADD. Once MST is OK, the next packet moves it to EOS (64 to
  // 65 members) and the one after that takes it out with IDLE and puts SQ 10 in DNU (65 to
  // 63). Group 1 adds a member 200 bytes behind its others in the same packets. In the
  // third packet two members of group 2, 750 bytes behind group 0, lose multiframe: the
  // first two frames before group 0's change, while group 3 is in loss of alignment and
  // not read, and the second while group 0's change waits for its switch position. The
  // fourth packet gives the 64 members of lane 0 new SQs, so that every step of group 0 holds
  // four members in one byte lane (review case S2), and its drain is measured before and
  // after. The same packet takes group 1's late member out, and lane 2 goes into rx reset
  // 400 positions before that switch position (dead_group_flush).
  task automatic test_lcas();
    int joining;
    int late_joining;
    int first_failing;
    int second_failing;
    int toggles;
    int late_toggles;
    int tolerated;
    int lost;
    longint failed_position;
    longint packet;
    longint reorder_packet;
    real line_rate;
    real drain_rate;
    real reordered_rate;
    watchdog_cycles = 84 * frame_cycles();
    for (int s = 0; s < 64; s++) add_member(0, aug_slot(s), 0, s, s, 0, (s == 63) ? CTRL_EOS : CTRL_NORM);
    add_member(1, aug_slot(0), 0, 0, 64, 0, CTRL_ADD);
    joining = 1 * 64 + aug_slot(0);
    add_group(0, 0, 1, 64, 1518, 1);
    for (int s = 0; s < 4; s++) add_member(2, aug_slot(s), 1, s, s, 0, (s == 3) ? CTRL_EOS : CTRL_NORM);
    add_member(2, aug_slot(4), 1, 4, 4, 201, CTRL_ADD);
    late_joining = 2 * 64 + aug_slot(4);
    add_group(1, 1, 1, 64, 600, 1);
    for (int s = 0; s < 3; s++) add_member(3, aug_slot(s), 2, s, s, 750, (s == 2) ? CTRL_EOS : CTRL_NORM);
    first_failing = 3 * 64 + aug_slot(0);
    second_failing = 3 * 64 + aug_slot(1);
    add_group(2, 2, 1, 64, 600, 1);
    add_member(1, aug_slot(16), 3, 16, 0, 0, CTRL_FIXED);
    add_member(1, aug_slot(17), 3, 17, 1, 1128, CTRL_FIXED);
    add_group(3, 3, 0, 64, 600, 1);
    power_up();
    provision();

    // The lane takes the first packet that begins after multiframe was found, and MST
    // follows its last H4 byte in row 5 of the packet's last frame.
    packet = next_packet(0);
    wait_mst_until(0, 64, 0, joining, (packet + 15) * C4_BYTES + 6 * 260, "member in ADD");
    wait_mst_until(1, 4, 0, late_joining, (packet + 15) * C4_BYTES + 6 * 260, "member in ADD 200 bytes behind");
    $display("MST OK for the ADD of the packet of frame %0d at %0.1f ns, cycle %0d", packet, $realtime, core_cycle);

    // ADD to EOS in the next packet, whose control word is sent in its eleventh frame
    packet = next_packet(0);
    if (member_frame[joining] >= packet + 10) fail($sformatf("EOS decided after the control word of the packet of frame %0d", packet));
    change_member(joining, CTRL_EOS, packet);
    change_member(aug_slot(63), CTRL_NORM, packet);
    add_epoch(0, packet);
    change_member(late_joining, CTRL_EOS, packet);
    change_member(2 * 64 + aug_slot(3), CTRL_NORM, packet);
    add_epoch(1, packet);
    $display("ADD to EOS in the packet of frame %0d", packet);
    wait_flowing('h7, 2);
    check_active(0, 64, "first packet");
    check_active(1, 4, "group 1 before its member 200 bytes behind is added");
    check_active(2, 3, "group 2 after the first packet");
    for (int s = 0; s < 65; s++) if (mst[0][s] != 0) fail($sformatf("MST of SQ %0d is %0d with the member healthy", s, mst[0][s]));
    for (int s = 0; s < 5; s++) if (mst[1][s] != 0) fail($sformatf("MST of group 1 SQ %0d is %0d with the member healthy", s, mst[1][s]));
    toggles = rsack_toggles[0];
    late_toggles = rsack_toggles[1];

    // IDLE and DNU in the packet after that, once the source has sent the EOS
    wait_group_position(0, longint'(packet) * C4_BYTES);
    packet += 16;
    change_member(joining, CTRL_IDLE, packet);
    change_member(aug_slot(63), CTRL_EOS, packet);
    change_member(aug_slot(10), CTRL_DNU, packet);
    add_epoch(0, packet);
    $display("IDLE and DNU in the packet of frame %0d", packet);

    // group 2 loses multiframe at MFI1 = 5 and 7 of that packet
    member_lom_first[first_failing] = packet + 12;
    member_lom_last[first_failing] = packet + 13;
    member_lom_first[second_failing] = packet + 14;
    member_lom_last[second_failing] = packet + 15;

    // each change is read 16 bytes after its switch position
    wait_group_position(0, longint'(packet) * C4_BYTES + 16);
    check_active(0, 65, "65 members");
    if (rsack_toggles[0] == toggles) fail("RS-Ack did not toggle after the member was added");
    toggles = rsack_toggles[0];
    wait_group_position(1, longint'(packet) * C4_BYTES + 16);
    check_active(1, 5, "add_not_counted: group 1 with its member 200 bytes behind");
    if (rsack_toggles[1] == late_toggles) fail("add_not_counted: RS-Ack of group 1 did not toggle after the member 200 bytes behind was added");
    wait_frames(1, 2, 1);

    // S2: the reorder of the fourth packet, with SQ 10 back from DNU
    reorder_packet = packet + 16;
    for (int p = 0; p < 64; p++) change_member(aug_slot(p), (conflict_sq(p) == 63) ? CTRL_EOS : CTRL_NORM, reorder_packet, conflict_sq(p));
    add_epoch(0, reorder_packet);
    $display("S2: lane 0 reordered in the packet of frame %0d", reorder_packet);

    // dead_group_flush: group 1 takes its late member out in the same packet
    change_member(late_joining, CTRL_IDLE, reorder_packet);
    change_member(2 * 64 + aug_slot(3), CTRL_EOS, reorder_packet);
    add_epoch(1, reorder_packet);
    group_length_min[1] = 1000;
    group_length_max[1] = 1500;
    group_idle_max[1] = 0;
    fork
      lcas_dead_group(late_joining, reorder_packet);
    join_none

    // idle_group_deadlock: a failure while group 3 is not read
    wait_source_frame(first_failing, packet + 12);
    start_fault(2);
    wait_mst(2, 0, 1, 2, "idle_group_deadlock: first failing member of group 2");
    expect_register(16'h0023, 32'h3, 32'h2, "idle_group_deadlock: group 3 in loss of alignment");

    // other_group_early: group 0 must not switch before its members have sent its switch
    // position, although a member of group 2 fails while its change waits. Damaged frames
    // of group 0 are counted over the window and reported as this case.
    wait_group_position(0, longint'(packet + 15) * C4_BYTES + 5 * 260 + 1);
    start_fault(0);
    tolerated = frames_tolerated[0];
    lost = frames_lost[0];
    wait_mst(2, 1, 1, 1, "other_group_early: second failing member of group 2");
    $display("second member of group 2 failed at cycle %0d, %0d positions after group 0's event", core_cycle,
             member_position[aug_slot(0)] - (longint'(packet + 15) * C4_BYTES + 5 * 260));
    failed_position = member_position[second_failing];
    // The read position reaches the switch position once byte P - 1 of every member is in,
    // which can be before the slowest member has sent byte P, so the check stops 16 short.
    wait_group_position(0, longint'(packet + 16) * C4_BYTES - 16);
    if (rsack_toggles[0] != toggles)
      fail("other_group_early: RS-Ack of group 0 toggled 16 positions or more before its switch position, after a member of group 2 failed (sink rule 5)");
    wait_group_position(0, longint'(packet + 16) * C4_BYTES + 16);
    check_active(0, 63, "63 members");
    if (mst[0][64] != 1) fail("member in IDLE not reported FAIL");
    if (rsack_toggles[0] == toggles) fail("RS-Ack did not toggle after the member was removed");
    wait_group_position(0, longint'(packet + 16) * C4_BYTES + 600);
    end_fault(0);
    wait_recovered(0, 1);
    tolerated = frames_tolerated[0] - tolerated;
    lost = frames_lost[0] - lost;
    if (tolerated != 0 || lost != 0)
      fail($sformatf("other_group_early: group 0 delivered %0d errored frames and lost %0d around its switch position, after a member of group 2 failed while its change waited (sink rule 5)",
                     tolerated, lost));

    // failure_switch_deadlock: group 2 goes on reading, so it raises no overrun or loss of
    // alignment in the 300 positions after its failure
    clear_alarms();
    wait_group_position(2, failed_position + 300);
    expect_register(16'h0022, 32'h1FF3, 32'h11, "failure_switch_deadlock: group 2 released with one member left");
    check_group_alarms(2, 32'h3, 32'h0, "failure_switch_deadlock: group 2 reading after its second member failed");
    wait_frames(0, 3, 1);
    wait_frames(1, 2, 1);
    expect_register(16'h0023, 32'h3, 32'h2, "group 3 still in loss of alignment");
    if (words_seen[3] != 0) fail($sformatf("group 3 in loss of alignment delivered %0d words", words_seen[3]));

    // S2: drain of group 0 in provisioned order, 63 members without byte lane conflicts
    line_rate = 64.0 * real'(C4_BYTES) / real'(frame_cycles());
    clear_alarms();
    measure_group_drain(0, 200, 800, "lcas_drain_bytes_per_cycle", drain_rate);
    wait_cycles(3000);
    check_group_alarms(0, 32'h3, 32'h0, "S2: no loss of alignment or overrun of group 0 after its drain in provisioned order");

    // Every frame stays good through the reorder, K is 64 and RS-Ack toggles at the switch.
    toggles = rsack_toggles[0];
    wait_group_position(0, longint'(reorder_packet + 16) * C4_BYTES + 16);
    check_active(0, 64, "S2: group 0 after the reorder");
    if (rsack_toggles[0] == toggles) fail("S2: RS-Ack of group 0 did not toggle at the reorder");
    wait_group_position(0, longint'(reorder_packet + 16) * C4_BYTES + 300);
    check_group_alarms(0, 32'h3, 32'h0, "S2: group 0 keeps up after the reorder");

    // The same drain with four members in one byte lane in every step. The read rate is
    // reported against the group's payload rate on the line.
    measure_group_drain(0, 150, 3000, "lcas_reordered_drain_bytes_per_cycle", reordered_rate);
    $display("S2: group 0 reads %0.3f bytes per cycle with every step in conflict and %0.3f before the reorder, its line carries %0.3f",
             reordered_rate, drain_rate, line_rate);
    wait_cycles(300 * position_cycles());
    check_group_alarms(0, 32'h3, 32'h0, "S2: no loss of alignment or overrun of group 0 after its drain");
    check_active(0, 64, "S2: group 0 after its drain");
    wait_frames(0, 3, 1);
    wait (dead_group_checked);
  endtask

  // dead_group_flush. Lane 2, which carries every member of group 1, is held in rx reset
  // from 400 positions before the switch position of the group's change, with a frame of
  // the group open. The group can no longer read up to that position, so its change must
  // not hold back the rebuild without its failed members. The group must be flushed, its
  // open frame ended with client_err and K read 0, while group 0 on lane 0 goes on.
  bit dead_group_checked = 0;

  task automatic lcas_dead_group(int leaving, longint packet);
    longint position;
    longint reset_cycle;
    longint closed_cycle;
    int tolerated;
    int good;
    logic [31:0] data;
    position = longint'(packet + 16) * C4_BYTES;
    wait_group_position(1, position - 400);
    if (mst[1][member_sq_new[leaving]] != 1) fail("dead_group_flush: member of group 1 in IDLE not reported FAIL before the rx reset");
    while (!u_mac.open[1] && member_position[leaving] < position - 300) wait_cycles(1);
    if (!u_mac.open[1]) fail("dead_group_flush: no frame of group 1 open before its switch position, so the case did not arise");
    start_fault(1);
    tolerated = frames_tolerated[1];
    good = frames_good[0];
    @(posedge rx_clk2);
    #0.4;
    rx_rst_n2 = 0;
    reset_cycle = core_cycle;
    $display("dead_group_flush: lane 2 in rx reset at cycle %0d, %0d positions before group 1's switch position, group 1 frame open %0d",
             reset_cycle, position - member_position[leaving], u_mac.open[1]);

    // the end word and K, polled for 25,000 cycles
    closed_cycle = -1;
    data = 32'h1FF0;
    while ((closed_cycle < 0 || data[12:4] != 0) && core_cycle < reset_cycle + 25000) begin
      wait_cycles(100);
      if (closed_cycle < 0 && !u_mac.open[1]) closed_cycle = core_cycle;
      reg_read(16'h0021, data);
    end
    if (closed_cycle < 0)
      fail($sformatf("dead_group_flush: the frame of group 1 still open %0d cycles after lane 2 went into rx reset with every member of the group, GROUP_STATUS %h",
                     core_cycle - reset_cycle, data));
    else if (frames_tolerated[1] == tolerated)
      fail("dead_group_flush: the open frame of group 1 did not end with client_err");
    else
      $display("dead_group_flush: group 1's open frame ended with client_err %0d cycles after the rx reset", closed_cycle - reset_cycle);
    if (data[12:4] != 0)
      fail($sformatf("dead_group_flush: GROUP_STATUS of group 1 reads %h, K %0d, %0d cycles after every member failed", data, data[12:4], core_cycle - reset_cycle));
    if (frames_good[0] == good) fail("dead_group_flush: group 0 on lane 0 stopped while lane 2 was in rx reset");
    dead_group_checked = 1;
  endtask

  // late_packet: the member of group 0 that the source keeps in IDLE loses multiframe, and
  // while it is failed its path grows by one VC-4 frame. The lane must recover it on the
  // longer path at the next MFI1 = 1.
  task automatic change_late_path(int member, longint last_wrong);
    logic [31:0] data;
    longint limit;
    while (h4_frame[member] < last_wrong) wait_cycles(100);
    limit = core_cycle + frame_cycles();
    data = 0;
    while (!(data[27] && data[2]) && core_cycle < limit) begin
      wait_cycles(500);
      reg_read(lane_address(member / 64, 16'h040 + member % 64), data);
    end
    if (!data[27] || !data[2]) fail($sformatf("late_packet: member not failed in loss of multiframe, MEMBER_STATUS %h", data));
    member_lom_first[member] = -1;
    member_lom_last[member] = -2;
    member_delay_step[member] = VC4_BYTES;
    while (member_delay_step[member] != 0) wait_cycles(100);
    $display("late_packet: path one VC-4 frame longer at cycle %0d, the member's line at frame %0d", core_cycle, member_frame[member]);
    limit = core_cycle + 5 * frame_cycles();
    while (data[27] && core_cycle < limit) begin
      wait_cycles(500);
      reg_read(lane_address(member / 64, 16'h040 + member % 64), data);
    end
    if (data[27]) fail($sformatf("late_packet: member not recovered on its longer path, MEMBER_STATUS %h", data));
    else $display("late_packet: member recovered at cycle %0d, its line at frame %0d and the group's at frame %0d",
                  core_cycle, member_frame[member], member_frame[aug_slot(0)]);
  endtask

  // second_rebuild_late. Groups 1 and 2 change in the same packet. Group 1's change comes
  // from a member on time, but its slowest member is 240 bytes behind, so it reaches the
  // switch position last. A member of fixed group 3, 21 bytes behind, loses multiframe
  // just after group 1's event, so the sink rebuilds at once while group 1's change waits.
  // Group 2, 162 bytes behind, changes after that rebuild and reaches its switch position
  // while group 1 still waits for its own. In the same packet the late member of group 0
  // sends its ADD one VC-4 frame behind the group, after the group has read the packet's
  // switch position (late_packet).
  task automatic test_rebuilds();
    int failing;
    int changing;
    int late;
    int tolerated;
    int lost;
    int fcs;
    int toggles;
    longint packet;
    longint position;
    longint ahead;
    longint limit;
    logic [31:0] data;
    watchdog_cycles = 52 * frame_cycles();
    for (int s = 0; s < 3; s++) add_member(0, aug_slot(s), 0, s, s, 0, (s == 2) ? CTRL_IDLE : (s == 1) ? CTRL_EOS : CTRL_NORM);
    late = aug_slot(2);
    add_group(0, 0, 1, 64, 600, 1);
    for (int s = 0; s < 4; s++) add_member(1, aug_slot(s), 1, s, s, (s == 3) ? 240 : 0, (s == 3) ? CTRL_EOS : CTRL_NORM);
    add_group(1, 1, 1, 64, 600, 1);
    for (int s = 0; s < 3; s++) add_member(2, aug_slot(s), 2, s, s, 162, (s == 2) ? CTRL_EOS : CTRL_NORM);
    changing = 2 * 64 + aug_slot(1);
    add_group(2, 2, 1, 64, 600, 1);
    for (int s = 0; s < 2; s++) add_member(3, aug_slot(s), 3, s, s, 21, CTRL_FIXED);
    failing = 3 * 64 + aug_slot(0);
    add_group(3, 3, 0, 64, 600, 1);
    power_up();
    provision();

    // SQ 1 of groups 1 and 2 in DNU in the second packet after multiframe, and the ADD of
    // group 0's late member, which loses multiframe at MFI1 = 14 of the packet before
    packet = next_packet(1) + 16;
    change_member(1 * 64 + aug_slot(1), CTRL_DNU, packet);
    add_epoch(1, packet);
    change_member(changing, CTRL_DNU, packet);
    add_epoch(2, packet);
    member_lom_first[failing] = packet + 14;
    member_lom_last[failing] = packet + 15;
    change_member(late, CTRL_ADD, packet);
    member_lom_first[late] = packet - 11;
    member_lom_last[late] = packet - 10;
    $display("groups 1 and 2 change in the packet of frame %0d", packet);
    fork
      wait_flowing('hF, 28);
      change_late_path(late, packet - 10);
    join
    clear_alarms();
    check_active(1, 4, "group 1 before its change");
    check_active(2, 3, "group 2 before its change");

    // group 3 fails between the two events
    wait_source_frame(failing, packet + 14);
    start_fault(3);
    wait_mst(3, 0, 1, 2, "member of group 3 that loses multiframe");
    while (h4_frame[changing] != packet + 15) wait_cycles(100);
    if (mst_cycle[3][0] >= h4_cycle[changing])
      fail("second_rebuild_late: the failure in group 3 did not reach the lcas_ bus before group 2's member sent its event");
    $display("member of group 3 failed at cycle %0d, %0d cycles before group 2's event left the source",
             mst_cycle[3][0], h4_cycle[changing] - mst_cycle[3][0]);

    // window around group 2's switch position
    position = longint'(packet + 16) * C4_BYTES;
    wait_group_position(2, position - 700);
    start_fault(2);
    tolerated = frames_tolerated[2];
    lost = frames_lost[2];
    reg_read(16'h0052, data);
    fcs = data;
    word_gap_max[2] = 0;
    wait_group_position(2, position + 600);
    end_fault(2);
    tolerated = frames_tolerated[2] - tolerated;
    lost = frames_lost[2] - lost;
    reg_read(16'h0052, data);
    fcs = data - fcs;
    reg_read(16'h0032, data);
    $display("second_rebuild_late: longest pause of group 2 around its switch position %0d positions, overrun alarm %0d, %0d frames with client_err (%0d FCS errors), %0d lost",
             word_gap_max[2] / position_cycles(), data[1], tolerated, fcs, lost);
    if (tolerated != 0 || lost != 0)
      fail($sformatf("second_rebuild_late: group 2 read its switch position %0d with its old member set while its rebuild waited for group 1's switch (sink rule 8), %0d frames errored and %0d lost",
                     position, tolerated, lost));
    wait_group_position(1, position + 16);
    check_active(1, 3, "group 1 after its change");
    check_active(2, 2, "group 2 after its change");
    if (rsack_toggles[1] == 0) fail("RS-Ack of group 1 did not toggle");
    if (rsack_toggles[2] == 0) fail("RS-Ack of group 2 did not toggle");

    // late_packet: the member that is not counted holds no group back
    expect_register(16'h0020, 32'h1FF3, 32'h21, "late_packet: group 0 released with two members while its IDLE member is a frame behind");
    check_group_alarms(0, 32'h3, 32'h0, "late_packet: group 0 before the late ADD");
    if (mst[0][2] == 0) fail("late_packet: member in IDLE reported OK before its ADD");
    toggles = rsack_toggles[0];
    start_fault(0);

    // Its ADD reaches the sink after the group has read the switch position, so it changes
    // MST only (sink rule 2) and sets no switch.
    while (h4_frame[late] < packet + 15) wait_cycles(100);
    if (h4_frame[late] != packet + 15) fail($sformatf("late_packet: the bench missed the ADD packet's last H4 byte, at frame %0d", h4_frame[late]));
    ahead = member_position[aug_slot(0)] - position;
    $display("late_packet: the ADD left the source at cycle %0d, %0d positions after group 0's members had passed the switch position",
             h4_cycle[late], ahead);
    if (ahead <= 256) fail($sformatf("late_packet: group 0 was only %0d positions past the switch position at the ADD", ahead));
    wait_mst(0, 2, 0, 1, "late_packet: ADD taken after its switch position");
    if (mst[0][2] == 0) $display("late_packet: MST OK %0d cycles after the ADD left the source", mst_cycle[0][2] - h4_cycle[late]);
    check_active(0, 2, "late_packet: group 0 after the late ADD");
    if (rsack_toggles[0] != toggles) fail("late_packet: RS-Ack of group 0 toggled for an ADD taken after its switch position");

    // Counted from its ADD on (sink rule 3), the member is a VC-4 frame behind the others,
    // beyond the window, so the group stops in loss of alignment.
    limit = core_cycle + 50 * position_cycles();
    data = 0;
    while (!data[1] && core_cycle < limit) reg_read(16'h0020, data);
    if (!data[1]) fail($sformatf("late_packet: group 0 not in loss of alignment with its added member a frame behind, GROUP_STATUS %h", data));
    else $display("late_packet: group 0 in loss of alignment %0d cycles after the ADD left the source", core_cycle - h4_cycle[late]);
    check_group_alarms(0, 32'h1, 32'h1, "late_packet: loss of alignment alarm");

    // disabled, the member leaves the count and the group realigns
    reg_write(lane_address(0, late), {13'h0, 8'd2, 6'd2, 4'd0, 1'b0});
    wait_mst(0, 2, 1, 1, "late_packet: disabled member");
    limit = core_cycle + 50 * position_cycles();
    data = 0;
    while (data[1:0] != 2'b01 && core_cycle < limit) reg_read(16'h0020, data);
    if (data[1:0] != 2'b01) fail($sformatf("late_packet: group 0 not released after its late member was disabled, GROUP_STATUS %h", data));
    else $display("late_packet: group 0 released again at cycle %0d", core_cycle);
    check_active(0, 2, "late_packet: group 0 after its late member was disabled");
    if (rsack_toggles[0] != toggles) fail("late_packet: RS-Ack of group 0 toggled");
    end_fault(0);
    wait_recovered(0, 1);
    wait_frames(0, 2, 1);

    wait_recovered(2, 1);
    wait_frames(1, 3, 1);
    wait_frames(2, 3, 1);

    // group 3 goes on reading without its failed member
    expect_register(16'h0023, 32'h1FF3, 32'h11, "group 3 released with one member left");
    check_group_alarms(3, 32'h3, 32'h0, "group 3 reading after its member failed");
  endtask

  // Failures of LCAS members. In group 0 on lane 0 the EOS member loses multiframe while
  // the IDLE packet that removes it is on the line, and recovers before the packet's end
  // (stale_record). Groups 1 to 3 each have three members on lane 0 and one on lane k,
  // 12 bytes behind. The rx reset of lane k is raised within a few cycles of that member's
  // first control packet reaching the sink, at a different offset on each lane, and the
  // next packet takes the member out with IDLE while the lane is still recovering
  // (lost_update and queued_event). The offsets come from the delay from the source to
  // the lcas_ bus, measured just before on the first member of lane 0 in the row, whose
  // event waits behind no other.
  task automatic test_failures();
    int stale;
    int calibration;
    int member [4];
    int offset [4];
    longint latency;
    longint target;
    longint reset_cycle [4];
    longint packet;
    logic [31:0] data;
    watchdog_cycles = 60 * frame_cycles();
    offset = '{0, -4, -1, 2};
    for (int s = 0; s < 5; s++) add_member(0, aug_slot(s), 0, s, s, 0, (s == 4) ? CTRL_EOS : CTRL_NORM);
    stale = aug_slot(4);
    add_group(0, 0, 1, 64, 600, 1);
    for (int g = 1; g < 4; g++) begin
      for (int s = 0; s < 3; s++) add_member(0, aug_slot(8 * g + s), g, 8 * g + s, s, 0, CTRL_NORM);
      add_member(g, aug_slot(0), g, 0, 3, 12, CTRL_EOS);
      member[g] = g * 64 + aug_slot(0);
      add_group(g, g, 1, 64, 600, 1);
    end
    calibration = aug_slot(0);
    power_up();
    provision();

    // changes of the second packet
    packet = next_packet(0) + 16;
    change_member(stale, CTRL_IDLE, packet);
    change_member(aug_slot(3), CTRL_EOS, packet);
    add_epoch(0, packet);
    member_lom_first[stale] = packet + 5;
    member_lom_last[stale] = packet + 6;
    for (int g = 1; g < 4; g++) begin
      change_member(member[g], CTRL_IDLE, packet);
      change_member(aug_slot(8 * g + 2), CTRL_EOS, packet);
      add_epoch(g, packet);
    end

    // delay from the source's H4 byte to the lcas_ update of the first packet
    while (h4_frame[calibration] != packet - 1) wait_cycles(100);
    target = h4_cycle[calibration];
    while (mst[0][0] != 0 && core_cycle < target + 5000) wait_cycles(1);
    if (mst[0][0] != 0) fail("MST of group 0 SQ 0 did not turn OK after its first control packet");
    latency = mst_cycle[0][0] - target;
    $display("first control packet: lcas_ update %0d core cycles after its last H4 byte left the source", latency);

    // rx resets around the members' first control packets
    fork
      begin
        while (h4_frame[member[1]] != packet - 1) wait_cycles(1);
        reset_cycle[1] = h4_cycle[member[1]] + latency + offset[1];
        if (core_cycle > reset_cycle[1]) fail("lane 1 rx reset planned for a cycle already past");
        while (core_cycle < reset_cycle[1]) wait_cycles(1);
        reset_cycle[1] = core_cycle;
        start_fault(1);
        rx_rst_n1 = 0;
        repeat (8) @(posedge rx_clk1);
        rx_rst_n1 = 1;
      end
      begin
        while (h4_frame[member[2]] != packet - 1) wait_cycles(1);
        reset_cycle[2] = h4_cycle[member[2]] + latency + offset[2];
        if (core_cycle > reset_cycle[2]) fail("lane 2 rx reset planned for a cycle already past");
        while (core_cycle < reset_cycle[2]) wait_cycles(1);
        reset_cycle[2] = core_cycle;
        start_fault(2);
        rx_rst_n2 = 0;
        repeat (8) @(posedge rx_clk2);
        rx_rst_n2 = 1;
      end
      begin
        while (h4_frame[member[3]] != packet - 1) wait_cycles(1);
        reset_cycle[3] = h4_cycle[member[3]] + latency + offset[3];
        if (core_cycle > reset_cycle[3]) fail("lane 3 rx reset planned for a cycle already past");
        while (core_cycle < reset_cycle[3]) wait_cycles(1);
        reset_cycle[3] = core_cycle;
        start_fault(3);
        rx_rst_n3 = 0;
        repeat (8) @(posedge rx_clk3);
        rx_rst_n3 = 1;
      end
    join
    wait_cycles(2000);
    for (int g = 1; g < 4; g++) begin
      if (mst_ok_cycle[g][3] > 0)
        $display("lane %0d: rx reset %0d cycles after the member's control packet left the source, MST OK sent %0d cycles after the reset",
                 g, reset_cycle[g] - h4_cycle[member[g]], mst_ok_cycle[g][3] - reset_cycle[g]);
      else
        $display("lane %0d: rx reset %0d cycles after the member's control packet left the source, before the packet was taken",
                 g, reset_cycle[g] - h4_cycle[member[g]]);
      if (mst[g][3] != 1) fail($sformatf("lost_update: member of lane %0d not reported FAIL after its rx reset", g));
    end

    // lost_update: out at once and while failed
    wait_cycles(20000);
    for (int g = 1; g < 4; g++) check_active(g, 3, "lost_update: group without its failed member");
    wait_group_position(0, longint'(packet) * C4_BYTES + 400);
    for (int g = 1; g < 4; g++) begin
      reg_read(lane_address(g, 16'h040 + aug_slot(0)), data);
      if (!data[27]) fail($sformatf("lane %0d member recovered before the check of lost_update", g));
      expect_register(16'h0020 + 16'(g), 32'h1FF1, 32'h31, "lost_update: group released without its failed member");
    end
    clear_alarms();

    // stale_record: the member must not rejoin after it recovers
    wait_source_frame(stale, packet + 5);
    start_fault(0);
    wait_mst(0, 4, 1, 2, "stale_record: member that lost multiframe");
    wait_mst(0, 4, 0, 6, "stale_record: member recovered with its received CTRL set to DNU");
    wait_cycles(5000);
    check_active(0, 4, "stale_record: group 0 after its member recovered");

    // queued_event: the members of lanes 1 to 3 recover and stay out
    for (int g = 1; g < 4; g++) begin
      longint limit;
      limit = core_cycle + 6 * frame_cycles();
      data = 32'h08000000;
      while (data[27] && core_cycle < limit) begin
        wait_cycles(5000);
        reg_read(lane_address(g, 16'h040 + aug_slot(0)), data);
      end
      if (data[27]) fail($sformatf("queued_event: member of lane %0d did not recover", g));
    end
    wait_cycles(5000);
    for (int g = 1; g < 4; g++) check_active(g, 3, "queued_event: group after its member recovered");

    // After the second packet's switch position every group delivers good frames. A false
    // header found in the damaged bytes of groups 1 to 3 can hold PRESYNC for up to 65,539
    // bytes, 9.3 frames of a group of three members, so they get ten frames.
    wait_group_position(0, longint'(packet + 16) * C4_BYTES);
    report_groups();
    for (int g = 0; g < 4; g++) end_fault(g);
    wait_recovered(0, 1);
    for (int g = 1; g < 4; g++) wait_recovered(g, 10);
    report_groups();
    for (int g = 0; g < 4; g++) begin
      check_active(g, (g == 0) ? 4 : 3, "after the second packet");
      check_group_alarms(g, 32'h3, 32'h0, "no loss of alignment or overrun");
      wait_frames(g, 2, 1);
    end
  endtask

  // the bench's own decoder checks lane 0 of the source, with justifications both ways
  task automatic test_source();
    watchdog_cycles = 12 * frame_cycles();
    for (int s = 0; s < 8; s++) add_member(0, aug_slot(s), 0, s, s, 3 * ((s * 5) % 8), CTRL_FIXED);
    add_group(0, 0, 0, 64, 600, 3);
    decoder_enable = 1;
    power_up();
    wait_cycles(8 * frame_cycles() + 60000);
    member_justify[aug_slot(1)] = 1;
    member_justify[aug_slot(6)] = -1;
    wait_cycles(2 * frame_cycles());
    $display("source self-check: %0d frames decoded, last seq %0d", decoded_frames, decoded_last);
    if (decoded_frames < 100) fail($sformatf("source self-check decoded only %0d frames", decoded_frames));
  endtask

  // clocks running, no lane in frame, then an rx reset alone while out of frame
  task automatic test_idle();
    logic [31:0] data;
    watchdog_cycles = 200000;
    for (int l = 0; l < 4; l++) lane_mode[l] = LANE_RANDOM;
    for (int s = 0; s < 8; s++) add_member(0, aug_slot(s), 0, s, s, 0, CTRL_FIXED);
    add_group(0, 0, 0, 64, 512, 0);
    power_up();
    provision_members();
    enable_groups();
    lcas_quiet_from = core_cycle + 20000;
    reg_write(16'h0001, 32'h1);
    wait_cycles(5000);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_cycles(30000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    expect_register(16'h0000, 32'hFFFFFFFF, 32'h454F5301, "ID");

    // read data outside the acknowledge, after a read of the top and of a lane
    rdata_check = 1;
    expect_register(16'h0000, 32'hFFFFFFFF, 32'h454F5301, "item 8: ID");
    wait_cycles(4);
    expect_register(lane_address(0, aug_slot(1)), 32'hFFFFFFFF, {13'h0, 8'd1, 6'd1, 4'd0, 1'b1}, "item 8: MEMBER_CONFIG");
    wait_cycles(4);
    rdata_check = 0;
    expect_register(16'h0002, 32'hF, 32'h0, "no lane in frame");
    expect_register(16'h0020, 32'h1, 32'h0, "group not released");
    for (int s = 0; s < 8; s++) if (mst[0][s] != 1) fail($sformatf("out of frame, MST of SQ %0d is %0d", s, mst[0][s]));

    // rx reset of lane 0 alone, with a register access in the first cycle after it
    @(posedge rx_clk0);
    rx_rst_n0 = 0;
    repeat (10) @(posedge rx_clk0);
    first_cycle_access(0);
    wait_cycles(3000);
    expect_register(lane_address(0, 16'h080), 32'h3, 32'h0, "lane 0 after its reset");
    if (words_seen[0] != 0) fail("client words with no lane in frame");
  endtask

  // An LCAS group of 63 members of lane 0, over all four slot engines, through its first
  // control packet, and a fixed member of the same lane whose packets fail their CRC-8.
  // Every member of the group must be reported OK on the lcas_ bus and show the SQ and CTRL
  // of its packet, and the bad packet is counted once.
  task automatic test_packets();
    int bad_member;
    int m;
    longint packet;
    logic [31:0] data;
    watchdog_cycles = 34 * frame_cycles();
    for (int s = 0; s < 63; s++) add_member(0, aug_slot(s), 0, s, s, 3 * (s % 4), (s == 62) ? CTRL_EOS : CTRL_NORM);
    add_group(0, 0, 1, 64, 1518, 1);
    bad_member = aug_slot(63);
    add_member(0, bad_member, 1, 63, 0, 0, CTRL_FIXED);
    add_group(1, 1, 0, 64, 600, 1);
    member_crc_bad[bad_member] = 1;
    for (int l = 1; l < 4; l++) lane_mode[l] = LANE_RANDOM;
    power_up();
    provision('h1);

    packet = next_packet(0);
    for (int s = 0; s < 63; s++) wait_mst_until(0, s, 0, aug_slot(s), (packet + 15) * C4_BYTES + 6 * 260, "member after the first packet");
    wait_flowing('h3, 2);
    check_active(0, 63, "group after its first packet");

    for (int s = 0; s < 63; s++) begin
      m = aug_slot(s);
      reg_read(lane_address(0, 16'h040 + m), data);
      if (data[28:27] != 2'd0 || data[2:0] != 3'd0 || data[22:15] != 8'(s) || data[26:23] != ((s == 62) ? CTRL_EOS : CTRL_NORM))
        fail($sformatf("member %0d with SQ %0d: MEMBER_STATUS reads %h", m, s, data));
    end
    expect_register(lane_address(0, 16'h040 + bad_member), 32'h1800_0007, 32'h0, "fixed member with bad packets");
    expect_register(lane_address(0, 16'h082), 32'hFFFF, 32'h1, "one bad packet");
  endtask

  // Releases a reset just after an edge of its clock and presents a register read in the
  // first cycle after it, which begins at the second edge of that clock.
  task automatic first_cycle_access(int lane);
    int waited;
    logic [15:0] address;
    address = (lane < 0) ? 16'h0000 : lane_address(lane, 16'h080);
    case (lane)
      -1: @(posedge core_clk);
      0: @(posedge rx_clk0);
      1: @(posedge rx_clk1);
      2: @(posedge rx_clk2);
      default: @(posedge rx_clk3);
    endcase
    #0.05;
    case (lane)
      -1: core_rst_n = 1;
      0: rx_rst_n0 = 1;
      1: rx_rst_n1 = 1;
      2: rx_rst_n2 = 1;
      default: rx_rst_n3 = 1;
    endcase
    case (lane)
      -1: repeat (2) @(posedge core_clk);
      0: repeat (2) @(posedge rx_clk0);
      1: repeat (2) @(posedge rx_clk1);
      2: repeat (2) @(posedge rx_clk2);
      default: repeat (2) @(posedge rx_clk3);
    endcase
    if (lane >= 0) @(posedge core_clk);
    #0.05;
    reg_req = 1;
    reg_we = 0;
    reg_addr = address;
    @(posedge core_clk);
    #0.05;
    reg_req = 0;
    waited = 0;
    while (!reg_ack && waited < 64) begin
      @(posedge core_clk);
      waited++;
    end
    if (reg_ack) begin
      $display("access in the first cycle after reset: acknowledged after %0d cycles, data %h", waited + 1, reg_rdata);
      if (lane < 0 && reg_rdata != 32'h454F5301) fail($sformatf("ID read in the first cycle after core reset returned %h", reg_rdata));
    end else fail($sformatf("register read in the first cycle after the %s reset not acknowledged", (lane < 0) ? "core" : "rx"));
    wait_cycles(2);
  endtask

  // An rx reset of lane 0 alone in mid-traffic, then a core reset alone while lane 0 is
  // still hunting for frame. The line of lane 0 comes back one byte later in the word, as
  // after a new lock of the clock recovery. After the core reset the members are provisioned again and
  // must find their pointers, which is as far as the run goes, because multiframe is found
  // again only at the next MFI1 = 1.
  task automatic test_resets();
    int previous [GROUP_IDS];
    int waited;
    int flushes;
    logic [31:0] data;
    logic [31:0] lane_status;
    longint limit;
    longint released;
    longint in_frame_cycle;
    watchdog_cycles = 20 * frame_cycles();
    for (int g = 0; g < 3; g++) begin
      for (int s = 0; s < 8; s++) add_member(g, aug_slot(s), g, s, s, 3 * s, CTRL_FIXED);
      add_group(g, g, 0, 64, 512, 1);
    end
    power_up();
    provision();
    wait_flowing('h7, 2);
    wait_cycles(3000);

    // Group 0 flushed 250 times with short frames back to back, enabled again 1,100 to
    // 1,300 cycles later. Frames can be cut, but every word must belong to a frame.
    group_case[0] = "item 6, flush outside a frame: ";
    group_length_min[0] = 60;
    group_length_max[0] = 68;
    group_idle_max[0] = 0;
    wait_frames(0, 20, 1);
    start_fault(0);
    strict_framing[0] = 1;
    flushes = 0;
    while (flushes < 250 && errors == 0) begin
      logic [31:0] h;
      h = mix(flushes, 20, 6);
      wait_cycles(400 + int'(h[15:0]) % 1001);
      reg_write(16'h0010, 32'h0);
      flushes++;
      wait_cycles(1100 + int'(h[31:16]) % 201);
      reg_write(16'h0010, 32'h1);
    end
    $display("item 6: %0d flushes of group 0 by cycle %0d", flushes, core_cycle);
    strict_framing[0] = 0;
    group_length_min[0] = 64;
    group_length_max[0] = 512;
    group_idle_max[0] = 1;
    end_fault(0);
    wait_recovered(0, 1);
    group_case[0] = "";

    // rx reset of lane 0
    start_fault(0);
    for (int g = 0; g < 3; g++) previous[g] = frames_good[g];
    @(posedge rx_clk0);
    #0.4;
    rx_rst_n0 = 0;
    lane_shift[0] = 1;
    repeat (20) @(posedge rx_clk0);
    expect_register(lane_address(0, 16'h080), 32'hFFFFFFFF, 32'h2, "lane 0 status in rx reset");
    expect_register(lane_address(0, 16'h040 + aug_slot(0)), 32'hFFFFFFFF, 32'h08000006, "lane 0 member status in rx reset");
    first_cycle_access(0);
    end_fault(0);
    released = core_cycle;
    limit = core_cycle + frame_cycles();
    while ((frames_good[1] == previous[1] || frames_good[2] == previous[2]) && core_cycle < limit) wait_cycles(1000);
    for (int s = 0; s < 8; s++) if (mst[0][s] != 1) fail($sformatf("lane 0 reset, MST of SQ %0d is %0d", s, mst[0][s]));
    if (frames_good[1] == previous[1] || frames_good[2] == previous[2]) fail("groups of other lanes stopped during the rx reset of lane 0");
    for (int g = 1; g < 3; g++) wait_frames(g, 3, 1);

    // core reset, with a request inside it that must stay unanswered, and every member of
    // lane 0 disabled with all other fields set, which it must clear
    for (int g = 0; g < 3; g++) start_fault(g);
    for (int m = 0; m < 64; m++) reg_write(lane_address(0, 16'h000 + m), {13'h0, 8'hA5, 6'h2A, 4'h3, 1'b0});
    @(posedge core_clk);
    #0.3;
    core_rst_n = 0;
    for (int g = 0; g < GROUP_IDS; g++) group_enabled[g] = 0;
    wait_cycles(10);
    #0.05;
    reg_req = 1;
    reg_we = 0;
    reg_addr = 16'h0000;
    @(posedge core_clk);
    #0.05;
    reg_req = 0;
    waited = 0;
    while (!reg_ack && waited < 30) begin
      @(posedge core_clk);
      waited++;
    end
    if (reg_ack) fail("register request acknowledged during core reset");
    first_cycle_access(-1);
    for (int g = 0; g < 3; g++) previous[g] = words_seen[g];
    expect_register(16'h0010, 32'hF, 32'h0, "group configuration after core reset");
    expect_register(lane_address(1, 16'h000 + aug_slot(0)), 32'hFFFFFFFF, 32'h0, "member configuration after core reset");
    expect_register(16'h0002, 32'hF, 32'hE, "lanes 1 to 3 still in frame and lane 0 hunting after core reset");
    for (int m = 0; m < 64; m++) expect_register(lane_address(0, 16'h000 + m), 32'hFFFFFFFF, 32'h0, "lane 0 member configuration after core reset");

    // Member state is reset too. The pointers of lanes 1 to 3 are found again only at their
    // third equal value, so every member still reads its reset value.
    for (int l = 1; l < 4; l++)
      for (int m = 0; m < 64; m++)
        expect_register(lane_address(l, 16'h040 + m), 32'hFFFFFFFF, 32'h08000006, "member status after core reset");
    provision_members();
    enable_groups();

    // the pointer leaves LOP after three equal values, and lane 0 frames meanwhile
    limit = core_cycle + 4 * frame_cycles();
    in_frame_cycle = -1;
    data = 32'h3;
    while ((data[1:0] != 2'd0 || in_frame_cycle < 0) && core_cycle < limit) begin
      wait_cycles(5000);
      reg_read(lane_address(1, 16'h040 + aug_slot(0)), data);
      reg_read(lane_address(0, 16'h080), lane_status);
      if (lane_status[0] && in_frame_cycle < 0) in_frame_cycle = core_cycle;
    end
    if (data[1:0] != 2'd0) fail($sformatf("pointer not found again after core reset, member status %h", data));
    if (in_frame_cycle < 0 || in_frame_cycle - released > 3 * frame_cycles()) fail("lane 0 not back in frame three frames after its reset");
    else $display("lane 0 back in frame %0d core cycles after its reset", in_frame_cycle - released);
    wait_cycles(20000);
    for (int g = 0; g < 3; g++)
      if (words_seen[g] != previous[g]) fail($sformatf("group %0d delivered %0d words after core reset with no member in multiframe", g, words_seen[g] - previous[g]));
  endtask

  // Word of the line, counted from the source's first word, that holds the last byte of the
  // pattern whose check puts the lane in frame, under the Framer section's rules, or -1 if
  // the lane never goes in frame. first_taken is the first word the framer takes after its
  // rx reset. A pattern is taken when its first A2 byte lies at the place a mark predicts,
  // in the first 48 words taken, or in search word 38,880 or later, and the check one frame
  // later always finds it on this line.
  function automatic longint hint_check_word(int lane, longint first_taken);
    longint frame_words;
    longint first_a1;
    longint place;
    longint mark;
    longint search_word;
    bit predicted;
    frame_words = 38880;
    if (lane_mode[lane] == LANE_RANDOM) return -1;
    for (longint k = first_taken / frame_words; k < first_taken / frame_words + 4; k++) begin
      first_a1 = k * frame_words + (188 + lane_shift[lane]) / 4;
      place = k * frame_words + (192 + lane_shift[lane]) / 4;
      if (first_a1 < first_taken) continue;
      case (lane_hint[lane])
        HINT_FRAME: mark = k * frame_words;
        HINT_WORD: mark = k * frame_words + lane_hint_word[lane];
        default: mark = -1;
      endcase
      predicted = mark >= first_taken && mark + 48 == place;
      search_word = place - (first_taken + 48) + 1;
      if (predicted || place < first_taken + 48 || search_word >= frame_words)
        return (k + 1) * frame_words + (195 + lane_shift[lane]) / 4;
    end
    return -1;
  endfunction

  // The source had sent words up to released - 1 when the rx reset pin rose, and the reset
  // ends two rx edges later, so the first word taken is the next but one, or one later if
  // the pin missed the first edge. The window holds for both: from the word after the
  // checked pattern's last word to 24 words later for the framer's pipeline, the in-frame
  // synchronizer and two STATUS reads of up to 18 core cycles each.
  function automatic void hint_window(int lane, longint released, output longint earliest, output longint latest);
    longint check_word;
    earliest = -1;
    latest = -1;
    for (longint first_taken = released + 1; first_taken <= released + 2; first_taken++) begin
      check_word = hint_check_word(lane, first_taken);
      if (check_word >= 0 && (earliest < 0 || check_word + 2 < earliest)) earliest = check_word + 2;
      if (check_word >= 0 && check_word + 26 > latest) latest = check_word + 26;
    end
  endfunction

  // Frame-start hint. Lane 0 gets a correct hint on a line shifted by three bytes, lane 1
  // none, lane 2 a hint one word late in every frame, and lane 3 a random line with a
  // hint once a frame. The rx resets are released 200 words into the first frame, past
  // its A1 and A2 bytes, so the mark of the first frame is lost. Lane 0 takes the pattern
  // its next mark predicts, and lanes 1 and 2 search a whole frame first and take the
  // pattern after it. Each lane must go in frame within its window.
  task automatic test_hint();
    longint frame_words;
    longint release_word;
    longint released [4];
    longint restart;
    longint earliest [4];
    longint latest [4];
    longint framed [4];
    bit seen [4];
    bit waiting;
    longint limit;
    logic [2:0] failed;
    logic [31:0] member_status [3];
    logic [31:0] data;
    string hint_name [4];
    watchdog_cycles = 12 * frame_cycles();
    frame_words = 38880;
    release_word = 200;
    hint_name = '{"correct hint", "hint held low", "hint one word late", "random line"};

    // Lanes 1 and 2 frame one frame later than in the other runs, so the source starts two
    // frames earlier in the multiframe, which puts MFI1 = 0 in frame 7.
    start_frame = 9;
    lane_shift[0] = 3;
    lane_hint[1] = HINT_LOW;
    lane_hint[2] = HINT_WORD;
    lane_hint_word[2] = 1;
    lane_mode[3] = LANE_RANDOM;
    lane_hint[3] = HINT_WORD;
    for (int l = 0; l < 3; l++) add_member(l, aug_slot(0), l, 0, 0, 0, CTRL_FIXED);

    // core first, then the four rx resets together
    #43.43;
    core_rst_n = 1;
    wait_cycles(8);
    provision_members();
    while (lane_words[0] < release_word || lane_words[1] < release_word || lane_words[2] < release_word || lane_words[3] < release_word)
      wait_cycles(1);
    #0.3;
    rx_rst_n0 = 1;
    rx_rst_n1 = 1;
    rx_rst_n2 = 1;
    rx_rst_n3 = 1;
    for (int l = 0; l < 4; l++) begin
      released[l] = lane_words[l];
      if (released[l] > release_word + 8) fail($sformatf("rx reset of lane %0d released late, at word %0d", l, released[l]));
    end

    for (int l = 0; l < 4; l++) begin
      hint_window(l, released[l], earliest[l], latest[l]);
      if (l < 3 && earliest[l] < 0) fail($sformatf("lane %0d with %s has no framing word", l, hint_name[l]));
    end
    wait_cycles(20);
    clear_alarms();

    // first in-frame status of each lane, in words sent by its source
    for (int l = 0; l < 4; l++) seen[l] = 0;
    waiting = 1;
    while (waiting) begin
      reg_read(16'h0002, data);
      waiting = 0;
      for (int l = 0; l < 4; l++) begin
        if (data[l] && !seen[l]) begin
          seen[l] = 1;
          framed[l] = lane_words[l];
        end
        if (l < 3 && !seen[l] && lane_words[l] <= latest[l]) waiting = 1;
      end
    end
    for (int l = 0; l < 3; l++) begin
      if (!seen[l]) fail($sformatf("lane %0d with %s not in frame at word %0d, window %0d to %0d", l, hint_name[l], lane_words[l], earliest[l], latest[l]));
      else if (framed[l] < earliest[l]) fail($sformatf("lane %0d with %s in frame at word %0d, before its window %0d to %0d", l, hint_name[l], framed[l], earliest[l], latest[l]));
      else if (framed[l] > latest[l]) fail($sformatf("lane %0d with %s in frame at word %0d, after its window %0d to %0d", l, hint_name[l], framed[l], earliest[l], latest[l]));
      else $display("lane %0d with %s: in frame at word %0d, window %0d to %0d", l, hint_name[l], framed[l], earliest[l], latest[l]);
    end
    if (seen[3]) fail($sformatf("lane 3 with a random line and a hint in frame at word %0d", framed[3]));

    // framed at the right place: pointers, H4 bytes and MFI as the source sent them
    limit = core_cycle + 8 * frame_cycles();
    failed = 3'h7;
    while (failed != 0 && core_cycle < limit) begin
      wait_cycles(2000);
      for (int l = 0; l < 3; l++)
        if (failed[l]) begin
          reg_read(lane_address(l, 16'h040 + aug_slot(0)), member_status[l]);
          failed[l] = member_status[l][27];
        end
    end
    for (int l = 0; l < 3; l++)
      if (failed[l]) fail($sformatf("member of lane %0d with %s still failed 8 frames after framing, MEMBER_STATUS %h", l, hint_name[l], member_status[l]));
    if (failed == 0) $display("members in multiframe at %0.1f ns, cycle %0d", $realtime, core_cycle);
    check_member_status(~failed & 3'h7, "member after framing");

    // lane 3 watched for three frames at least, and no lane lost frame
    while (lane_words[3] < release_word + 3 * frame_words) wait_cycles(1000);
    reg_read(16'h0002, data);
    if (data[2:0] != 3'h7) fail($sformatf("lanes 0 to 2 not all in frame at the end, STATUS %h", data));
    if (data[3]) fail("lane 3 with a random line and a hint in frame at the end");
    for (int l = 0; l < 4; l++) begin
      reg_read(lane_address(l, 16'h081), data);
      if (data[0] && l < 3) fail($sformatf("lane %0d with %s lost frame after it was found", l, hint_name[l]));
      if (data[0] && l == 3) fail("lane 3 with a random line and a hint went in and out of frame");
    end
    $display("lane 3 watched for %0d words after its rx reset", lane_words[3] - released[3]);

    // An rx reset of lane 0 with its member in multiframe, released one word after a frame
    // start. The mark is lost in the reset, and the pattern falls in the first 48 words
    // taken, so the lane takes it at once, and every member hunts afresh once in frame.
    restart = ((lane_words[0] + 40) / frame_words + 1) * frame_words;
    while (lane_words[0] < restart - 20) wait_cycles(1);
    @(posedge rx_clk0);
    #0.4;
    rx_rst_n0 = 0;
    do begin
      @(posedge rx_clk0);
      #0.4;
    end while (lane_words[0] < restart + 1);
    rx_rst_n0 = 1;
    released[0] = lane_words[0];
    hint_window(0, released[0], earliest[0], latest[0]);
    data = 0;
    while (!data[0] && lane_words[0] <= latest[0]) reg_read(16'h0002, data);
    if (!data[0]) fail($sformatf("lane 0 after its second rx reset not in frame at word %0d, window %0d to %0d", lane_words[0], earliest[0], latest[0]));
    else if (lane_words[0] < earliest[0]) fail($sformatf("lane 0 after its second rx reset in frame at word %0d, before its window %0d to %0d", lane_words[0], earliest[0], latest[0]));
    else $display("lane 0 after its second rx reset: in frame at word %0d, window %0d to %0d", lane_words[0], earliest[0], latest[0]);
    check_members_hunting('h1);
  endtask

endmodule

