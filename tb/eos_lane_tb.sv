`timescale 1ns/1ps

module eos_lane_tb;

  import eos_pkg::LANE_CHAINS;

  // clocks and resets
  logic core_clk = 0;
  logic rx_clk = 0;
  logic core_rst_n = 0;
  logic rx_rst_n = 0;

  // ports of the lane
  logic [3:0] pw_valid;
  logic [31:0] pw_data;
  logic [23:0] pw_position;
  logic [31:0] pw_address;
  logic gp_valid;
  logic [3:0] gp_group;
  logic gp_present;
  logic [23:0] gp_min;
  logic [23:0] gp_max;
  logic me_valid;
  logic [5:0] me_member;
  logic [3:0] me_ctrl;
  logic [7:0] me_sq;
  logic me_gid;
  logic me_crc_ok;
  logic [11:0] me_mfi;
  logic cfg_req = 0;
  logic cfg_we = 0;
  logic [9:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic st_in_frame;
  logic [63:0] st_member_fail;
  logic [LANE_CHAINS-1:0] scan_out;

  // The line carries no frame, so the lane stays out of frame throughout.
  eos_lane dut (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .rx_data(32'h0),
    .rx_fs(1'b0),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pw_valid(pw_valid),
    .pw_data(pw_data),
    .pw_position(pw_position),
    .pw_address(pw_address),
    .gp_valid(gp_valid),
    .gp_group(gp_group),
    .gp_present(gp_present),
    .gp_min(gp_min),
    .gp_max(gp_max),
    .me_valid(me_valid),
    .me_member(me_member),
    .me_ctrl(me_ctrl),
    .me_sq(me_sq),
    .me_gid(me_gid),
    .me_crc_ok(me_crc_ok),
    .me_mfi(me_mfi),
    .me_ready(1'b1),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_release(64'h0),
    .st_in_frame(st_in_frame),
    .st_member_fail(st_member_fail),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  string test_name = "resets";
  real core_period_ns = 0.941;
  real rx_period_ns = 3.2149;
  longint core_cycle = 0;
  int errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    if (first_error == "") first_error = message;
    $display("BENCH ERROR at core cycle %0d: %s", core_cycle, message);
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
    fork
      run_clock(core_clk, core_period_ns, 0.0);
      run_clock(rx_clk, rx_period_ns, 0.3);
    join_none
  end

  always @(posedge core_clk) core_cycle++;

  // The outputs show the reset state from the first core_clk edge after core_rst_n falls,
  // and from the second after power-up. A sample taken at that edge still holds the value
  // from before it, so judging starts one edge later.
  int undefined_edges = 2;
  bit ports_judged = 0;
  always @(negedge core_rst_n) begin
    ports_judged = 0;
    if (undefined_edges < 1) undefined_edges = 1;
  end
  always @(posedge core_clk) begin
    if (undefined_edges > 0) undefined_edges--;
    ports_judged <= undefined_edges == 0;
  end

  // A request is taken from the first cycle after the reset, which begins at the second
  // edge after the pin rises, and one taken before a reset is never acknowledged.
  int released_edges = 0;
  bit outstanding = 0;
  always @(negedge core_rst_n) outstanding = 0;
  always @(posedge core_clk) begin
    if (!core_rst_n) released_edges = 0;
    else if (released_edges < 3) released_edges++;
    if (ports_judged) begin
      if (!core_rst_n && (pw_valid != 0 || gp_valid || me_valid || cfg_ack))
        fail($sformatf("output active in core reset (pw_valid %h gp_valid %0d me_valid %0d cfg_ack %0d)", pw_valid, gp_valid, me_valid, cfg_ack));
      if (pw_valid != 0 || me_valid) fail($sformatf("pw_valid %h or me_valid %0d with the lane out of frame", pw_valid, me_valid));
      if (cfg_ack && !outstanding) fail("cfg_ack without a request");
      if (cfg_ack) outstanding = 0;
    end
    if (cfg_req && released_edges >= 3) outstanding = 1;
  end

  // read data only with the acknowledge
  int rdata_held = 0;
  always @(posedge core_clk) begin
    if (ports_judged && !cfg_ack && cfg_rdata != 0) begin
      if (rdata_held == 0) fail($sformatf("item 8: cfg_rdata %h without cfg_ack", cfg_rdata));
      rdata_held++;
    end
  end

  // watchdog
  always @(posedge core_clk) begin
    if (core_cycle > 20000) begin
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, core_cycle));
      finish_run();
    end
  end

  function automatic void finish_run();
    $display("run %s: simulated %0.1f ns, %0d core cycles", test_name, $realtime, core_cycle);
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish(0);
  endfunction

  // cfg_ port, inputs driven just after the edge as the top's registers do
  task automatic present(input bit we, input logic [9:0] address, input logic [31:0] data);
    #0.05;
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = address;
    cfg_wdata = data;
    @(posedge core_clk);
    #0.05;
    cfg_req = 1'b0;
  endtask

  // until the acknowledge, or false after the given cycles
  task automatic wait_ack(input int cycles, output bit acked, output logic [31:0] read_data);
    int waited;
    waited = 0;
    while (!cfg_ack && waited < cycles) begin
      @(posedge core_clk);
      waited++;
    end
    acked = cfg_ack;
    read_data = cfg_rdata;
  endtask

  task automatic cfg_access(input bit we, input logic [9:0] address, input logic [31:0] data, output logic [31:0] read_data);
    bit acked;
    @(posedge core_clk);
    present(we, address, data);
    wait_ack(8, acked, read_data);
    if (!acked) fail($sformatf("no cfg_ack within 8 cycles for %s of address %h", we ? "write" : "read", address));
    @(posedge core_clk);
  endtask

  task automatic expect_register(logic [9:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    cfg_access(1'b0, address, 32'h0, data);
    if (data != value) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  task automatic core_reset_fall();
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    repeat (10) @(posedge core_clk);
  endtask

  // pin raised just after an edge, so the reset ends at the second edge after it
  task automatic core_reset_rise();
    @(posedge core_clk);
    #0.05;
    core_rst_n = 1'b1;
    @(posedge core_clk);
  endtask

  localparam logic [9:0] CONFIG_5 = 10'h005;
  localparam logic [9:0] STATUS_5 = 10'h045;
  localparam logic [9:0] LANE_STATUS = 10'h080;
  localparam logic [31:0] CONFIG_VALUE = {13'h0, 8'h5A, 6'd37, 4'd2, 1'b1};

  // Core resets with a request inside each, in its last cycle and in the first cycle after
  // it, and an rx reset. The lane stays out of frame.
  task automatic test_resets();
    logic [31:0] data;
    bit acked;
    int waited;

    #40.13;
    rx_rst_n = 1'b1;
    #3.3;
    core_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    cfg_access(1'b1, CONFIG_5, CONFIG_VALUE, data);
    expect_register(CONFIG_5, CONFIG_VALUE, "member configuration read back");
    expect_register(LANE_STATUS, 32'h0, "lane status out of frame");
    expect_register(STATUS_5, 32'h08000006, "member status out of frame");

    // a request inside the reset and one in its last cycle, which begins at the first edge
    // after the pin rises, are both ignored
    core_reset_fall();
    present(1'b0, CONFIG_5, 32'h0);
    wait_ack(30, acked, data);
    if (acked) fail("cfg_ req acknowledged inside a core reset");
    core_reset_rise();
    present(1'b0, CONFIG_5, 32'h0);
    wait_ack(30, acked, data);
    if (acked) fail("cfg_ req in the last cycle of a core reset acknowledged");
    expect_register(CONFIG_5, 32'h0, "member configuration after a core reset");

    // a request in the first cycle after the reset is served
    cfg_access(1'b1, CONFIG_5, CONFIG_VALUE, data);
    core_reset_fall();
    core_reset_rise();
    @(posedge core_clk);
    present(1'b0, CONFIG_5, 32'h0);
    wait_ack(8, acked, data);
    if (!acked) fail("cfg_ req in the first cycle after a core reset not acknowledged");
    else if (data != 32'h0) fail($sformatf("member configuration reads %h in the first cycle after a core reset", data));
    @(posedge core_clk);

    // rx reset: the port is served, and the lane status follows the reset through a
    // synchronizer within four core cycles and two rx edges
    cfg_access(1'b1, CONFIG_5, CONFIG_VALUE, data);
    @(posedge rx_clk);
    #0.4;
    rx_rst_n = 1'b0;
    repeat (4) @(posedge rx_clk);
    expect_register(LANE_STATUS, 32'h2, "lane status in rx reset");
    expect_register(STATUS_5, 32'h08000006, "member status in rx reset");
    expect_register(CONFIG_5, CONFIG_VALUE, "member configuration kept through an rx reset");
    @(posedge rx_clk);
    #0.4;
    rx_rst_n = 1'b1;
    repeat (2) @(posedge rx_clk);
    repeat (4) @(posedge core_clk);
    expect_register(LANE_STATUS, 32'h0, "lane status after rx reset");
    repeat (20) @(posedge core_clk);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "resets": test_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
