`timescale 1ns/1ps

module eos_lcas_monitor (
  input  logic core_clk,
  input  logic lcas_valid,
  input  logic [3:0] lcas_group,
  input  logic [7:0] lcas_sq,
  input  logic lcas_mst,
  input  logic lcas_rsack
);

  import eos_tb_pkg::*;

  always @(posedge core_clk) begin
    int group;
    if (ports_judged && lcas_valid) begin
      group = int'(lcas_group);

      // an update that changes nothing is due only to provisioning or a refresh
      if (core_cycle > lcas_quiet_from && mst[group][lcas_sq] == int'(lcas_mst) && rsack[group] == int'(lcas_rsack)) begin
        if (lcas_repeats == 0)
          fail($sformatf("lcas_ update of group %0d SQ %0d repeats MST %0d and RS-Ack %0d", group, lcas_sq, lcas_mst, lcas_rsack));
        lcas_repeats++;
      end
      if (!lcas_mst && !group_enabled[group]) begin
        if (lcas_disabled_ok == 0)
          fail($sformatf("lcas_ reports MST OK for SQ %0d of group %0d, which is not enabled", lcas_sq, group));
        lcas_disabled_ok++;
      end
      if (rsack[group] >= 0 && rsack[group] != int'(lcas_rsack)) rsack_toggles[group]++;
      rsack[group] = int'(lcas_rsack);
      if (mst[group][lcas_sq] != int'(lcas_mst)) mst_cycle[group][lcas_sq] = core_cycle;
      if (!lcas_mst) mst_ok_cycle[group][lcas_sq] = core_cycle;
      mst[group][lcas_sq] = int'(lcas_mst);
      lcas_updates++;
    end
  end

endmodule
