eos_lane sign-off on the repaired routed lane
=============================================

The whole ``signoff`` on the routed lane of the RTL at c618681, after the
routed repair stage (one Vt swap in place), read with the func and shift
modes at the slow, fast and typical corners. The run was cut off with the
machine before gatesim, mutants, coverage, power, ir, rtl and levels had
given a verdict, so those items have none from it. The lane has since been
rebuilt for the frame-start hint (1db975e), so every figure below belongs to
a database that no longer stands.

Results
-------

.. csv-table::
   :header: item, verdict, figure

   "lock, placement, size, design, equiv, grid, crossings, parasitics, corners", PASS,
   "exceptions, clocks, constrained, sdc, routing", PASS,
   lvs, PASS, "no deck for the kit, traced"
   bench, PASS, "10 of 10 runs, 426 s"
   drc, PASS, "36 of 160 windows read"
   structure, OPEN, "rx_fs read by nothing"
   electrical, FAIL, "slew over 0.32 ns on 5 pins at SS (worst u_member_flags/place6412/A, 0.397 ns) and 12 at FF (0.322 ns), both modes"
   "slack, func", PASS, "setup and hold met at every corner"
   "slack, hold in shift", OPEN, "-71.3 ps FF, -61.5 ps SS, -63.9 ps TT, 22 to 23 of 20,058 endpoints"
   "slack, output hold in shift", OPEN, "scan_out[0] -9.9 ps TT, -20.6 ps FF"

Cause
-----

The shift-mode misses are all from ``u_buffer_write/write_gray[k]`` to
``g_write_gray_core[k].u_sync/first``. In shift mode both clock pins carry
``scan_clk``, and the rx tree reaches its flops about 120 ps ahead of the
core tree, so the write pointer's Gray bits launch early into the core
side. The flow's shift-mode hold step after global routing saw only 3
endpoints, because the kit's clock gate times CLK to GCLK only under a
condition on ENA and SE, and with SE held at 1 in shift mode OpenSTA passes
no edge through it. Every register behind a gate went untimed in that
step, while sign-off times them.

The slew misses are on long extracted wires that the global route's
estimate did not show, so ``repair_design`` left them.

Fix
---

The shift-mode hold step now reads run-time copies of the clock-gate views
without that condition, one session a corner (it then sees the Gray
crossings at -79.5 ps at the fast corner, on 134 endpoints). The routed
repair stage now repairs hold in both modes and slew at each corner, one
session a corner and mode on the extracted parasitics, and reroutes the
nets it changed.
