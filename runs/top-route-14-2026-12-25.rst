The top laid out again on the RTL of 0e472e9
============================================

The two further mends of the port defects (runs/port-defects-2-2026-12-25.rst)
change the bank write units and the LCAS sink, which lie in the top, so the
lane keeps its layout (lane detailed route 6, RTL 39e9513) and the top is
laid out again from synthesis. The earlier top on the RTL of 39e9513
(detailed route 13 and its routed repair, runs/top-grid-2026-12-25.rst) is
superseded, and its repair's route was never finished. Every stage ran with
the flow of this commit's line at 10 threads up to the hold step and 13 in
the detailed route, with the lane's views of its detailed route 6
(``TOP_LANE_VIEWS`` empty, so that a new checkout's file dates do not start
the lane again).

Synthesis gives 194,330 cells (193,545 on the RTL of 39e9513).

Placement 11 (66328c3) and the cause of its stop
-------------------------------------------------

``make top-units`` on placement 11 read -69.3 ps, the worst path inside the
LCAS sink::

  UNIT u_lcas -> u_lcas  n 8 worst -69.3
    u_lcas/candidate_member[1]$_SDFF_PN0_/QN -> u_lcas/group_dead[3]$_SDFFE_PN0P_/D

Synthesis had merged the sorter's member register with the write stage's
(both hold the update stage's member), and the first form of the dead-group
mark picked the member's release flag from all 256 through a multiplexer
behind that register. The run was stopped in its clock tree. At 0e472e9 the
flag is picked in the read stage through the one-hot member selects, as the
fail and valid flags are, and registered with the job.

Placement 12 to detailed route 14 (0e472e9)
--------------------------------------------

.. csv-table::
   :header: stage, setup WNS (ps), setup TNS (ps), hold (ps), notes

   placement 12 (top-units), -64.6, "-5,116", not read, "158 endpoints in u_read (judge_low to avail), GFP -44.8, bank SRAM to rd_data -37.3; u_lcas no longer listed"
   clock tree 12 (stage report), -0.73, -2.04, +9.87, 23 min 43 s
   global route 14 (repair), +0.04, 0, -37.37 before the hold step, "no overflow, 2,553,043 um; the repair started at -62.0 ps on 1,087 endpoints"
   hold step (func), -5.66, -6.91, -2.02, "chains before 3 endpoints, 1,249 buffers; four pointer RAM address pins left (-2.0 to +4.2 ps) where setup allowed no more"
   hold step (shift), n/a, 0, -5.09, "five endpoints of u_regs left (-5.09 to -2.14 ps)"
   detailed route 14, not read, not read, not read, "9 passes, 0 violations (110,779 after the first), 2 h 10 min 56 s at 13 threads, peak 46.5 GiB, 2,152,777 um, 2,669,478 vias"

The tree's mean insertion of ``core_clk`` at the slow corner is 661.5 ps on
the ungated branch, 623.2 ps behind the GFP gate and 626.1 ps behind the
read gate (spreads 40.5, 31.3 and 75.1 ps), and 420.7 to 449.2 ps at the
fast corner, against 595 ps: the same as trees 9 to 11.

Routed repair
-------------

The repair's six steps ran on the extraction of detailed route 14 at 13
threads, from 17:15 to 17:50. Its driver swap now also takes inverters,
since the last repair left one INVx1 in the LCAS sink at 338.65 ps against
the 320 ps slew limit. In the flow's own figures on that extraction:

.. csv-table::
   :header: step, before, after, cells added

   fast shift, "hold -35.84 ps (88 endpoints)", hold +10.00 ps, 846
   fast func, "hold -149.51 ps (132 endpoints, the line inputs)", hold +10.00 ps, "1,419 (the line chains)"
   slow shift, "hold +26.27 ps", unchanged, 0
   slow func, "setup -49.18 ps; 38 slews over 320 ps, the worst 477.3 ps at u_core_clock_mux/_4_/A2, then INVx1 drivers in the LCAS sink up to 411.8 ps", "setup +2.12 ps, no slew listed; 22 drivers swapped (BUFx3 to BUFx6f, INVx1 to INVx2)", 2
   slow outputs, "setup -27.40 ps (bank writer match flops, on the estimate of the changed nets)", setup +2.12 ps, "260 (port buffers)"
   fast outputs, hold +10.00 ps, hold +10.00 ps, 0

The INVx1 drivers that the swap took are those of the LCAS sink's one-hot
member selects, which drive the fail, valid and now the release flag
planes. The slews at the core clock mux were not read further; none is
listed after the slow func step.

Repair route
------------

The route takes off the wires of the 3,874 nets that the repair changed and
of the 506 scan-enable nets, and routes them again around the rest. Three
tries ran on 2026-12-25 and 26, at 11 threads beside lane sign-off 7:

.. csv-table::
   :header: try, passes, violations after each pass, end

   1, 3, "18,321, 1,919, then DRT-1231 in pass 2", "two D pins without access (g_writer[1] early_valid[0], u_gfp s1_data[31]), listed for the next try"
   2, 44, "18,335, 1,926, 960, 121, 85, 84, 84, 56, 56, 53, 53, 35, 35, 33 ... 19 from pass 34, 22 in pass 42", "stopped: each stubborn pass slower, and at pass 64 the script would have raised its error before writing the database"
   3, 15 (``EOS_ECO_END_ITER`` 14), "the same as try 2 to pass 14: 33", "database and DRC report written with the violations, 1 h 26 min, peak 46.4 GiB"

Try 3 repeats try 2 pass for pass, as the router does at a fixed thread
count. All 33 violations of its report lie west of the lanes, between the
die's edge (x = 0) and the lanes' west edges (x = 2.16 um), at the line and
scan ports of lanes 0, 1 and 2 (y near 89 to 92, 174 to 181 and 261 to
263 um)::

  violation type: Short
  	srcs: net:eco_port_scan_in_32__net net:eco_port_scan_in_51__net
  	bbox = (1.8000, 175.0270) - (1.8180, 175.1330) on Layer M3
  violation type: Metal Spacing
  	srcs: inst:g_lane\[1\].u_lane net:rx_data1[3]
  	bbox = (2.1470, 175.0560) - (2.1600, 175.0800) on Layer M4

By kind: 18 spacing, 11 shorts and 4 end-of-line, on M2 to M6, 17 of them
against a lane's pins or edge. Every net named is a port net of a lane:
the new port buffers (``eco_port_scan_in_*``), the line chains'
(``eco_line_fast_*``), and rx_data and scan_out nets that pass them. Before
this repair each such port met its lane pin straight across the 2.16 um
strip; with a buffer placed in the channel between two lanes, each now runs
along the strip, and the strip holds more wires than its tracks. Detailed
route 14, which had no port buffers, routed clean in 9 passes. Room for
these wires needs the lanes further from the die's edge (a new floorplan)
or the port buffers outside the strip's run.

The violations step took off 29 nets (those named, and those on standard
cells within 1 um of a violation, the lanes' own pins left out). Each of its
first three runs stopped on DRT-1231 in its first pass, at the SE pin of a
scan flop that no change touched (g_writer[2] slot_address[55], then u_read
early_min[81]); the second had reached 108 violations at 40% of that pass,
as the unrouted nets were laid in. The route step avoids this by routing
every scan-enable net again, which here would make the step as long as the
route. The fourth run was stopped with the session. The top therefore has
no clean routed database on this RTL, and no final stage, GDS, sign-off or
own checks.
