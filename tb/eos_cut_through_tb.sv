`timescale 1ns/1ps

// The top-level testbench with the cut-through monitor tied to the nets
// inside the design. It stands outside the sign-off bench, which must not
// reach inside dut, and is built by scripts/bench.sh -top eos_cut_through_tb with
// -f tb/eos_cut_through_monitor.sv -f tb/eos_cut_through_tb.sv.
module eos_cut_through_tb;

  eos_tb bench ();

  logic [7:0] new_source;
  logic [31:0] new_address;
  logic [31:0] macro_address;

  always_comb
    for (int m = 0; m < 4; m++) begin
      new_source[2*m +: 2] = bench.dut.u_fifo.new_source[m];
      new_address[8*m +: 8] = bench.dut.u_fifo.new_address[m];
      macro_address[8*m +: 8] = bench.dut.u_fifo.macro_address[m];
    end

  eos_cut_through_monitor u_monitor (
    .clock(bench.dut.core_clock),
    .served(bench.dut.u_read.served),
    .served_index(bench.dut.u_read.data_index),
    .head_index(bench.dut.u_read.ring_read),
    .refused(bench.dut.u_read.refused),
    .rd_valid(bench.dut.rd_valid),
    .rd_group(bench.dut.rd_group),
    .rd_data(bench.dut.rd_data),
    .rd_count(bench.dut.rd_count),
    .group_flush_valid(bench.dut.group_flush_valid),
    .group_flush_group(bench.dut.group_flush_group),
    .gf_valid(bench.dut.gf_valid),
    .gf_group(bench.dut.gf_group),
    .gf_sop(bench.dut.gf_sop),
    .gf_eop(bench.dut.gf_eop),
    .gf_bytes0(bench.dut.gf_bytes0),
    .gf_bytes1(bench.dut.gf_bytes1),
    .gf_data0(bench.dut.gf_data0),
    .gf_data1(bench.dut.gf_data1),
    .new_valid(bench.dut.u_fifo.new_valid),
    .new_source(new_source),
    .new_address(new_address),
    .macro_enable(bench.dut.u_fifo.macro_enable),
    .macro_write(bench.dut.u_fifo.macro_write),
    .macro_address(macro_address)
  );

endmodule
