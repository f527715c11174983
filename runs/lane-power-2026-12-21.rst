eos_lane power and IR drop (lane sign-off 3)
============================================

``signoff run signoff/eos_lane.toml --only power,ir -j 3`` on the routed
lane of RTL 8b7a357 (lane detailed route 3), with ``patience = 3``. The
gate-level workload run that gives the activity finished this time; in
lane sign-off 2 it had timed out after 40 minutes. Power took 2,528 s and
ir 2,673 s, on a machine shared with the top's clock tree.

.. csv-table::
   :header: item, result

   power, "PASS, 27.12 mW on test=workload, mode func, corner TT"
   annotated pins, "100% of 230,988"
   clock power, 12.91 mW
   "internal, switching, leakage", "20.86 mW, 6.17 mW, 0.09 mW"
   drop on VDD, "1.0004% (7.0 mV) at clkbuf_3_7_0_core_clk_regs (159.732, 56.43), against at most 1%: FAIL"
   drop on VSS, "0.915% (6.41 mV) at clkbuf_5_30_0_core_gated_clock (168.156, 38.88): pass"

Sign-off's note: the analysis is static, with ideal supplies over the 17
pin shapes of each net on M6, and the activity comes from a run without
cell delays, so glitch power is left out.

The worst points are buffers of the ``core_clk`` tree. The M5 straps stand
10.8 um apart, so a cell can sit 5.4 um from its strap along the M1 and M2
rails. A denser M5 grid, or straps placed over the tree's upper levels,
changes the lane's floorplan and so needs the lane to be built again.
