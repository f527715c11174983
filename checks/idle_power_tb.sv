`timescale 1ns/1ps

module idle_power_tb;

  eos_tb bench ();

  string dump_file = "activity.vcd";
  real from_ns = 0.0;
  real start_ns;
  int cycles = 3000;

`ifdef EOS_SHADOW
  // The routed lane's netlist runs beside the RTL lane that +shadow_lane
  // names, on the same inputs, and must give the same outputs in every
  // judged core cycle. The RTL lane keeps driving the top, so the netlist
  // sees what it would see in that lane's place.
  typedef struct packed {
    logic [3:0]  pw_valid;
    logic [31:0] pw_data;
    logic [23:0] pw_position;
    logic [31:0] pw_address;
    logic        gp_valid;
    logic [3:0]  gp_group;
    logic        gp_present;
    logic [23:0] gp_min;
    logic [23:0] gp_max;
    logic        me_valid;
    logic [5:0]  me_member;
    logic [3:0]  me_ctrl;
    logic [7:0]  me_sq;
    logic        me_gid;
    logic        me_crc_ok;
    logic [11:0] me_mfi;
    logic        cfg_ack;
    logic [31:0] cfg_rdata;
    logic        st_in_frame;
    logic [63:0] st_member_fail;
  } lane_outputs;

  // Each input is selected on its own, since a reset input in a wider
  // signal would put all of that signal's logic among the clock logic.
  int lane = 0;
  logic [3:0] rx_clk_lanes;
  logic [3:0] rx_rst_n_lanes;
  logic [3:0][31:0] rx_data_lanes;
  logic [3:0] rx_fs_lanes;
  logic [3:0] core_rst_n_lanes;
  logic [3:0] me_ready_lanes;
  logic [3:0] cfg_req_lanes;
  logic [3:0] cfg_we_lanes;
  logic [3:0][9:0] cfg_addr_lanes;
  logic [3:0][31:0] cfg_wdata_lanes;
  logic [3:0][63:0] cfg_release_lanes;
  logic [3:0] scan_mode_lanes;
  logic [3:0] scan_en_lanes;
  logic [3:0][31:0] scan_in_lanes;
  lane_outputs expected [4];

  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign rx_clk_lanes[k] = bench.dut.g_lane[k].u_lane.rx_clk;
    assign rx_rst_n_lanes[k] = bench.dut.g_lane[k].u_lane.rx_rst_n;
    assign rx_data_lanes[k] = bench.dut.g_lane[k].u_lane.rx_data;
    assign rx_fs_lanes[k] = bench.dut.g_lane[k].u_lane.rx_fs;
    assign core_rst_n_lanes[k] = bench.dut.g_lane[k].u_lane.core_rst_n;
    assign me_ready_lanes[k] = bench.dut.g_lane[k].u_lane.me_ready;
    assign cfg_req_lanes[k] = bench.dut.g_lane[k].u_lane.cfg_req;
    assign cfg_we_lanes[k] = bench.dut.g_lane[k].u_lane.cfg_we;
    assign cfg_addr_lanes[k] = bench.dut.g_lane[k].u_lane.cfg_addr;
    assign cfg_wdata_lanes[k] = bench.dut.g_lane[k].u_lane.cfg_wdata;
    assign cfg_release_lanes[k] = bench.dut.g_lane[k].u_lane.cfg_release;
    assign scan_mode_lanes[k] = bench.dut.g_lane[k].u_lane.scan_mode;
    assign scan_en_lanes[k] = bench.dut.g_lane[k].u_lane.scan_en;
    assign scan_in_lanes[k] = bench.dut.g_lane[k].u_lane.scan_in;
    assign expected[k] = '{
      pw_valid: bench.dut.g_lane[k].u_lane.pw_valid,
      pw_data: bench.dut.g_lane[k].u_lane.pw_data,
      pw_position: bench.dut.g_lane[k].u_lane.pw_position,
      pw_address: bench.dut.g_lane[k].u_lane.pw_address,
      gp_valid: bench.dut.g_lane[k].u_lane.gp_valid,
      gp_group: bench.dut.g_lane[k].u_lane.gp_group,
      gp_present: bench.dut.g_lane[k].u_lane.gp_present,
      gp_min: bench.dut.g_lane[k].u_lane.gp_min,
      gp_max: bench.dut.g_lane[k].u_lane.gp_max,
      me_valid: bench.dut.g_lane[k].u_lane.me_valid,
      me_member: bench.dut.g_lane[k].u_lane.me_member,
      me_ctrl: bench.dut.g_lane[k].u_lane.me_ctrl,
      me_sq: bench.dut.g_lane[k].u_lane.me_sq,
      me_gid: bench.dut.g_lane[k].u_lane.me_gid,
      me_crc_ok: bench.dut.g_lane[k].u_lane.me_crc_ok,
      me_mfi: bench.dut.g_lane[k].u_lane.me_mfi,
      cfg_ack: bench.dut.g_lane[k].u_lane.cfg_ack,
      cfg_rdata: bench.dut.g_lane[k].u_lane.cfg_rdata,
      st_in_frame: bench.dut.g_lane[k].u_lane.st_in_frame,
      st_member_fail: bench.dut.g_lane[k].u_lane.st_member_fail
    };
  end

  lane_outputs actual;
  logic core_clock;
  logic [31:0] scan_out;

  assign core_clock = bench.dut.g_lane[0].u_lane.core_clk;

  eos_lane_netlist shadow (
    .rx_clk(rx_clk_lanes[lane]),
    .rx_rst_n(rx_rst_n_lanes[lane]),
    .rx_data(rx_data_lanes[lane]),
    .rx_fs(rx_fs_lanes[lane]),
    .core_clk(core_clock),
    .core_rst_n(core_rst_n_lanes[lane]),
    .pw_valid(actual.pw_valid),
    .pw_data(actual.pw_data),
    .pw_position(actual.pw_position),
    .pw_address(actual.pw_address),
    .gp_valid(actual.gp_valid),
    .gp_group(actual.gp_group),
    .gp_present(actual.gp_present),
    .gp_min(actual.gp_min),
    .gp_max(actual.gp_max),
    .me_valid(actual.me_valid),
    .me_member(actual.me_member),
    .me_ctrl(actual.me_ctrl),
    .me_sq(actual.me_sq),
    .me_gid(actual.me_gid),
    .me_crc_ok(actual.me_crc_ok),
    .me_mfi(actual.me_mfi),
    .me_ready(me_ready_lanes[lane]),
    .cfg_req(cfg_req_lanes[lane]),
    .cfg_we(cfg_we_lanes[lane]),
    .cfg_addr(cfg_addr_lanes[lane]),
    .cfg_wdata(cfg_wdata_lanes[lane]),
    .cfg_ack(actual.cfg_ack),
    .cfg_rdata(actual.cfg_rdata),
    .cfg_release(cfg_release_lanes[lane]),
    .st_in_frame(actual.st_in_frame),
    .st_member_fail(actual.st_member_fail),
    .scan_mode(scan_mode_lanes[lane]),
    .scan_en(scan_en_lanes[lane]),
    .scan_in(scan_in_lanes[lane]),
    .scan_out(scan_out)
  );

  // output comparison, from the edge where the bench starts judging ports
  int compared = 0;
  int mismatches = 0;

  always @(posedge core_clock) begin
    if (eos_tb_pkg::ports_judged) begin
      compared++;
      if (actual != expected[lane]) begin
        mismatches++;
        if (mismatches <= 5)
          $display("SHADOW mismatch at %0.3f ns: netlist %h, RTL %h", $realtime, actual, expected[lane]);
      end
    end
  end
`endif

  // The dump lasts from $dumpvars to the end of the run, whatever its
  // scope, so the run ends with the window. In the workload the window
  // opens with the drain measurement, when every port takes data.
  initial begin
    void'($value$plusargs("dump_file=%s", dump_file));
    void'($value$plusargs("window_from_ns=%f", from_ns));
    void'($value$plusargs("window_cycles=%d", cycles));
`ifdef EOS_SHADOW
    void'($value$plusargs("shadow_lane=%d", lane));
`endif
    if ($test$plusargs("window_at_drain"))
      wait (eos_tb_pkg::measure);
    else
      #(from_ns);
    @(posedge bench.core_clk);
    start_ns = $realtime;
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    repeat (cycles) @(posedge bench.core_clk);
`ifdef EOS_SHADOW
    $display("SHADOW lane %0d: %0d mismatches in %0d judged core cycles", lane, mismatches, compared);
`endif
    $display("POWER window %0.3f to %0.3f ns, %0d core cycles, %0d bench errors",
             start_ns, $realtime, cycles, eos_tb_pkg::errors);
    $dumpflush;
    $finish;
  end

endmodule
