Runs
====

Every run that decided something, in order. WNS, TNS and hold are at the slow
corner, with ideal clocks up to placement and the built tree after it. From
the clock tree on, hold is the worst of both corners (the fast one). Overflow
needs a global route and the DRC count a detailed one. Areas are standard
cells without macros or taps. The RTL column names the commit, or the last commit
before the uncommitted RTL that the run read.

.. csv-table::
   :header: run, RTL, stage, WNS (ps), TNS (ps), hold (ps), overflow, DRC, area (um2)

   lane synthesis 1, 09c092d, synthesis, n/a, n/a, n/a, n/a, n/a, "8,232"
   lane placement 2, 09c092d, placement, -134.3, "-2,092", n/a, not run, not run, "8,112"
   lane placement 3, 232d968, placement, -6.1, -22.8, +36.8, not run, not run, "8,098"
   GROUPS trials, 232d968, synthesis, n/a, n/a, n/a, n/a, n/a, see the record
   lane placement 4, d31b246, placement, +37.9, 0, +31.9, not run, not run, "7,904"
   top placement 1, d31b246, placement, -677.8, "-771,800", -798.9, not run, not run, "19,173"
   lane clock tree 1, f9231f7, clock tree (LVT), 0.0, 0, +10.0, n/a, not run, "8,265"
   lane clock tree 2, f9231f7, clock tree (SLVT), +1.9, 0, +10.0, n/a, not run, "8,247"
   lane global route 1, f9231f7, global route, +0.13, 0, +10.0, 0, not run, "8,265"
   lane placement 5, f614a71, placement, +42.1, 0, n/a, not run, not run, n/a
   lane placement 6, a60b4fd, placement, +3.2, 0, +11.4, not run, not run, n/a
   top placement 2, 2f4662b, placement, -390.4, "-145,258", not read, not run, not run, n/a
   top placement 3, 3c77f3c, placement, -567.3, "-50,861", not read, not run, not run, n/a
   top placement A, 3c77f3c, placement, -122.5, "-22,677", not read, not run, not run, n/a
   top placement 4, edd0f27, placement, -186.5, "-83,529", not read, not run, not run, n/a
   top clock tree A, 3c77f3c, "clock tree, repair stopped", -67.2, "-40,900", not read, "259 (trial route, 3 passes)", not run, n/a
   top clock tree 4, edd0f27, "clock tree, repair stopped", -161.3, "-95,200", not read, not run, not run, n/a
   top placement 5, 528d876, placement, -23.9, -560, not read, not run, not run, n/a
   lane placement 7, 3748651, placement, -22.2, -169, +11.9, not run, not run, n/a
   lane clock tree 3, c618681, clock tree (SLVT), +3.0, 0, +9.9, n/a, not run, "8,487"
   lane global route 2, c618681, global route, +1.3, 0, +10.0, 0, not run, "8,514"
   lane detailed route 2, c618681, final report, -8.1, -8.1, +3.4, 0, "0 after 7 passes (19,342 after the first)", "8,514"
   lane routed repair, c618681, final report after one Vt swap, +10.73, 0, +3.44, 0, "0 (routing unchanged)", "8,514"
   lane sign-off 1, c618681, "sign-off, cut off before gatesim and mutants", "met (func)", 0, "-71.3 (shift, FF)", 0, "36 of 160 windows clean", "8,514"
   top clock tree 5, 528d876, "clock tree, cut off in hold repair", +0.199, 0, "-50 (repair running)", not run, not run, n/a
   lane clock tree 4, 8b7a357, clock tree (SLVT), 0.0, 0, +10.0, n/a, not run, n/a
   lane detailed route 3, 8b7a357, final report after the routed repair, +29.47, 0, +9.16, 0, "0 (0 after the repair's reroute)", n/a
   lane sign-off 2, 8b7a357, sign-off, +29.5, 0, "+7.3 (shift, FF)", 0, "drc passes (36 of 160 windows)", n/a
   top placement 6, 8b7a357, placement, -21.8, -206, not read, not run, not run, n/a
   top clock tree 6, 8b7a357, clock tree, 0.0, 0, +7.2, not run, not run, n/a
   top global route 6, 8b7a357, "global route, stopped in hold repair", -8.1, -8, -16.4, 0, not run, n/a
   lane sign-off 3, 8b7a357, "sign-off, power and ir only", n/a, n/a, n/a, n/a, n/a, n/a
   top clock tree 7, 8b7a357, clock tree, -0.41, -0.41, +9.92, not run, not run, n/a
   top global route 7, 8b7a357, "global route, setup repair only", -0.001, 0, "-20.7 (1,119 endpoints, left to the routed repair)", 0, not run, n/a
   top detailed route 8, 8b7a357, "detailed route, stopped after the first pass", not read, not read, not read, n/a, "133,668 after the first pass", n/a
   top detailed route 9, 8b7a357, "detailed route with a snapshot after each pass", not read, not read, not read, n/a, "39,552 after the second pass (snapshots of both kept)", n/a
   lane detailed route 4, 39b8aa3, final report after the routed repair, +17.16, 0, "+3.3 (sign-off)", 0, "0 (after a second reroute, DRT-1231)", "8,574"
   top placement 7, 39b8aa3, placement, -23, not read, not read, not run, not run, n/a
   top clock tree 8, 39b8aa3, clock tree, 0.0, 0, +9.79, not run, not run, n/a
   top global route 8, 39b8aa3, "global route and hold step", 0.0, 0, "-5.8 (shift, 5 endpoints)", 0, not run, n/a
   top detailed route 10, 39b8aa3, "detailed route, ended with the session", not read, not read, not read, n/a, "about 30,300 at 40% of the first pass", n/a
   lane detailed route 5, 39b8aa3 (latches 8a909bf), final report after the routed repair, +6.87, 0, +8.67, 0, "0 (after the reroute)", n/a
   lane sign-off 4, 39b8aa3 (latches 8a909bf), "sign-off but gatesim and mutants, 24 checks pass", +6.9, 0, "+7.8 (shift, FF)", 0, "drc passes", "8,572"
   top placement 8, 39b8aa3 (latches 8a909bf), placement, -71.2, not read, not read, not run, not run, n/a
   top clock tree 9, 39b8aa3 (latches 8a909bf), clock tree, -0.40, -0.40, +10.00, not run, not run, n/a
   top global route 9, 39b8aa3 (latches 8a909bf), "global route (M2 at half its tracks) and hold step", +0.29, 0, "+0.39 (shift)", 0, not run, n/a
   top detailed route 11, 39b8aa3 (latches 8a909bf), "detailed route, stopped after the first pass", not read, not read, not read, n/a, "110,176 after the first pass", n/a
   top detailed route 12, 39b8aa3 (latches 8a909bf), "detailed route, seven passes", not read, not read, not read, n/a, 0, n/a
   top routed repair 1, 39b8aa3 (latches 8a909bf), "routed repair, before its route (flow's estimate)", +2.40, 0, "-175.9 (func, 132 line inputs)", n/a, "route stopped in its first pass", n/a
   lane gatesim 2, 39b8aa3 (latches 8a909bf), "signoff --only gatesim on lane detailed route 5, 56 of 56 runs pass", n/a, n/a, n/a, n/a, n/a, n/a
   top routed repair 2, 39b8aa3 (latches 8a909bf), "routed repair with the line chains (flow a459403) and the slew drivers (one more slow func step), before its route (flow's estimate)", +2.01, 0, "+10.00 (fast; line inputs +10.43)", n/a, "route: three tries stopped on DRT-1231, the third with 324 left in its third pass", n/a
   top routed repair 2 route 5, 39b8aa3 (latches 8a909bf), "ECO route with every scan-enable net rerouted (flow b3e0416), final stage and GDS (4e1c3e3)", not read, not read, not read, n/a, "0 after seven passes (76 min)", n/a
   top sign-off 1, 39b8aa3 (latches 8a909bf), "signoff --only timing, layout, logic on the first GDS (flow 11bc5a3); layout and logic stopped before drc", "-33.8 (core_clk); scan outputs -491.7", -285, "met (all modes and corners)", n/a, not run, n/a
   lane detailed route 6, 39e9513, "final report after the routed repair (flow 9232e85)", +8.15, 0, +10.02, 0, "0 (after the reroute, DRT-1231)", n/a
   lane sign-off 5, 39e9513, "sign-off, logic, layout, decks, timing, lock and goals: 21 checks pass", +8.8, 0, "+4.6 (shift, FF)", 0, "drc passes", "8,746"
   top placement 9, 39e9513, "placement on the views of lane detailed route 6, read by make top-units", -65.9, -896, not read, not run, not run, n/a
   top clock tree 10, 39e9513, "clock tree on top placement 9, the stage's own report", -0.65, -0.65, +7.65, not run, not run, n/a
   top global route 11, 39e9513, "global route and hold step on top clock tree 10, not routed further; its database showed the rail without a via (runs/top-grid-2026-12-25.rst)", +0.004, 0, "+9.70 (func, after the hold step)", 0, not run, n/a
   top placement 10, 39e9513, "placement on the mended grid (lanes' halo 1.5 um south and north, M8 and M9 at 12.5 um, flow f418b2d)", not read, not read, not read, not run, not run, n/a
   top clock tree 11, 39e9513, "clock tree on top placement 10, the stage's own report (the figures of tree 10)", -0.65, -0.65, +7.65, not run, not run, n/a
   top global route 12, 39e9513, "global route and hold step on top clock tree 11", -0.05, -0.05, "+9.70 (func); shift -37.4 on 5 endpoints (u_fifo/ready_last, client_valid)", 0, not run, n/a
   top detailed route 13, 39e9513, "detailed route of global route 12 at 14 threads, 2 h 10 min, peak 47.4 GB", not read, not read, not read, 0, 0, n/a
   top placement 11, 66328c3, "placement, read by make top-units; stopped in its clock tree for the LCAS sink's release flag picked in the write stage (u_lcas -69.3 ps into group_dead)", -69.3, -563, not read, not run, not run, n/a
   top placement 12, 0e472e9, "placement, read by make top-units (u_read 158 endpoints, worst judge_low to avail)", -64.6, "-5,116", not read, not run, not run, n/a
   top clock tree 12, 0e472e9, "clock tree on top placement 12, the stage's own report", -0.73, -2.04, +9.87, not run, not run, n/a
   top global route 14, 0e472e9, "global route with setup repair (from -62.0 ps), then the hold step", "+0.04 after the repair; -5.66 after the hold step", -6.91, "-2.02 (func, pointer RAM address); -5.09 (shift, 5 endpoints of u_regs)", 0, not run, n/a
   top detailed route 14, 0e472e9, "detailed route of global route 14 at 13 threads, 9 passes, 2 h 11 min, peak 46.5 GiB, 2,152,777 um (runs/top-route-14-2026-12-25.rst)", not read, not read, not read, 0, 0, n/a
   top routed repair 3, 0e472e9, "routed repair on detailed route 14, six steps, before its route (flow's estimate)", +2.12, 0, "+10.00 (fast)", n/a, route not run, n/a
   top repair route 3, 0e472e9, "route of routed repair 3: first try DRT-1231 in pass 2, second stopped at pass 44 (19 to 22 left), third ended at pass 14 with its database (1 h 26 min at 11 threads, peak 46.4 GiB)", not read, not read, not read, n/a, "33, all in the 2.16 um strip west of the lanes", n/a
   top routed repair 4, 0e472e9, "steps 5 and 6 of routed repair 3 again, the input port buffers placed 30 um east of their ports (ac5988b); flow's estimate", +2.12, 0, "+29.08 (slow, step 5)", n/a, route below, n/a
   top repair route 4, 0e472e9, "route of routed repair 4 at 14 threads: first try DRT-1231 in pass 2 at the same two D pins, second ended at pass 14 (runs/top-ports-2026-12-26.rst)", not read, not read, not read, n/a, "31, in the same strip, 20 at lane 1's corner", n/a
   top routed repair 5, 0e472e9, "steps 5 and 6 again, the lanes' line and scan ports moved beside the channels below them (09c6729); flow's estimate", +2.12, 0, "+9.53 (fast)", n/a, route below, n/a
   top repair route 5, 0e472e9, "route of routed repair 5, 45 min in the router at 14 threads, peak 47.7 GB", not read, not read, not read, n/a, "2, shorts between one line chain's last wire and lane 1's pin shapes", n/a
   top violations step 1, 0e472e9, "the violations step with every scan-enable net routed again (73f9e7e), 64 passes, 46 min", not read, not read, not read, n/a, "1, the same short", n/a
   top violations step 2, 0e472e9, "the violations step with the nets on lane pins and ports within 10 um as well (738b564), stopped with the session after 21 passes", not read, not read, not read, n/a, "1 when stopped (not read)", n/a
   lane sign-off 7, 39e9513 (top RTL 0e472e9 and bench ddb51b4), "every check, -j 4, 4 h 4 min: 25 pass, mutants open (23 of 30 whole, 15 of 20 control), SIGNOFF OPEN", +8.8, 0, "+4.6 (shift, FF)", 0, "drc passes", "8,746"
   lane detailed route 7, 39e9513, "the lane built again from an empty build folder with the flow at 65a5816 (make lane-views FLOW_CORES=8), 1 h 38 min; final report after the routed repair", +8.15, 0, "+10.07 (the final report's min path)", 0, "0 (after the reroute)", n/a
   top synthesis 15, 65a5816, "synthesis, 195,818 cells (runs/read-refusal-2026-12-27.rst)", n/a, n/a, n/a, n/a, n/a, n/a
   lane sign-off 8, 39e9513 (top RTL 65a5816 and bench ef9c06e), "lane detailed route 7: lock, logic, layout, decks, timing and goals (-j 5, 21 pass); design, bench and coverage (98.7% and 98.4%); gatesim (16 items, 5,719 s); mutants not run (runs/top-rebuild-2026-12-27.rst)", +8.8, 0, "+4.6 (shift, FF)", 0, "drc passes", "8,746"
   top placement 13, 65a5816, "placement at 8 threads, read by the top_units script (u_gfp -123.6, u_read -95.3 into rq_address)", -123.6, "-7,015", not read, not run, not run, n/a
   top clock tree 13, 65a5816, "clock tree on top placement 13, the stage's own report, 7,047 hold buffers", -0.93, -3.90, +8.56, not run, not run, n/a
   top global route 15, 65a5816, "global route with setup repair, then the hold step", "-138.8 (seven of lane 2's scan outputs, unbuffered)", "-617 before the hold step", "+4.16 (func); -49.9 (shift, five u_regs endpoints)", 0, not run, n/a
   top placement 13b, a16fed0, "placement at 4 threads in a second build folder, read by the top_units script (u_gfp -74.7, u_read -12.1)", -74.7, "-2,076", not read, not run, not run, n/a
   top clock tree 13b, a16fed0, "clock tree on top placement 13b at 4 threads, the stage's own report", 0.00, 0, +9.82, not run, not run, n/a
   top global route 15b, a16fed0, "global route at 4 threads; its repair and hold step stopped with the session", not read, not read, not read, 0, not run, n/a

.. csv-table::
   :header: bench run, RTL, outcome

   kit RAM models, 09c092d, "1 of 6 runs pass (idle)"
   bench 2, b238b2c, "2 of 6 pass (idle, resets), drain 5.81 bytes per cycle"
   bench 3, 034a9f9, "3 of 6 pass (groups, idle, resets), drain 7.49 bytes per cycle"
   bench 4, 9cd8c7a, "4 of 6 pass (workload, groups, idle, resets), drain 8.06 bytes per cycle"
   bench 5, 3eb2212, "6 of 8 pass (lcas and rebuilds fail), drain 8.06 bytes per cycle, 843 s"
   bench 6, 7cedf89, "7 of 8 pass (lcas fails on other_group_early), 818 s"
   bench 7, bb2ffdb, "8 of 8 pass, drain 8.06 bytes per cycle, 865 s"
   bench 8, 528d876, "8 of 8 pass, drain 8.07 bytes per cycle, 8.02 stalled, 1,134 s; coverage 98.5% of lines, 96.8% of branches; the lane's six runs 98.9% and 97.7% of the lane (3155485)"
   bench 9, 51cb740, "9 of 9 pass (17 items), drain 8.07 bytes per cycle, 8.02 stalled, 559 s at 3 threads; the lane's seven runs pass (11 items, 333 s at 2 threads); the lane's mutants catch 21 of 30 and 16 of 20 on the bench of fcf54f2 (7,953 s at 4 threads)"
   bench 10, 10c0317 (RTL 39b8aa3), "the top's runs pass under signoff (lock, design, bench), drain 8.07 bytes per cycle, 8.02 stalled; the lcas run reads review case S2's reordered group at 1.69 bytes per cycle against 1.75 of line; late_packet runs in the rebuilds run; the lane's runs pass in lane sign-off 4"
   bench 11, a8772d0 (RTL 39e9513), "the top's nine runs pass under signoff (17 items, 485 s at 4 threads), with a case for each of the nine defects at the ports (runs/port-defects-2026-12-24.rst); the read path's own rate 7.9998 bytes per cycle, 8.0006 stalled (the client count read 8.07 with the packet FIFOs' backlog); the lane's eight runs and its own bench pass; the cut-through check fails at 16 cycles (lcas), 13 (workload, alarms)"
   bench 12, ddb51b4 (RTL 0e472e9), "the top's ten runs pass under signoff (18 items, 1,157 s of runs at 2 threads), with the cases of the two further defects (dead_group_flush in lcas, stale_plan in the new banks run; runs/port-defects-2-2026-12-25.rst); the lane's eight runs pass (12 items, 461 s at 2 threads), payload 7.9998 bytes per cycle, 8.0006 stalled; the top's coverage 99.1% of lines and 97.5% of branches (808 s at 2 threads); the cut-through check fails at 16 cycles (lcas), 13 (workload, alarms, banks)"
   bench 13, ef9c06e (RTL 65a5816), "the top's ten runs pass under signoff (lock, design, bench), with the justify_rate case in the banks run, which fails on 84ffe90 (runs/read-refusal-2026-12-27.rst); payload 7.9998 bytes per cycle, 8.0006 stalled; lcas drain 6.30, review case S2's reordered group 1.8763 against 1.75 of line"

Lane placement 4 and top placement 1 were one run of both levels, the top on
the views of that lane. The records:

- lane-place-2026-12-20: the lane's placements and the register read port
- sizing-2026-12-20: cell counts and the choice of GROUPS
- top-place-2026-12-20: the top's outline, hook faults and first placement
- lane-route-2026-12-20: the lane's clock tree, global route and shift-mode
  hold
- bench-2026-12-20: the first bench runs, the kit memory models and the
  drain rate
- read-path-2026-12-20: the read path restructure and top placement 2, and
  why the top takes the lane's views after its clock tree
- bench-2-2026-12-20: the pointer interpreter, the lcas run's fault, run
  lengths, the model-checking cases and a trial of the lane's mutants
- top-cts-2026-12-20: the top's clock tree and the congestion over the
  north bank row, on placements A and 4
- top-place-4-2026-12-20: top placements 3, A, 4 and 5, the port nets to the
  lanes, and the FIFO, LCAS sink and read controller paths that remained
- lane-route-2-2026-12-20: why the lane's first detailed route did not
  converge, and the grid, scan enable and layer changes of the second
- lane-signoff-2026-12-21: the whole sign-off on the repaired routed lane,
  its shift-mode hold and slew misses, and the repair steps they led to
- top-cts-5-2026-12-21: the top's clock tree on placement 5, cut off in
  hold repair
- lane-route-3-2026-12-21: the lane rebuilt for the frame-start hint, its
  routed repair and its sign-off
- top-grt-6-2026-12-21: the top's placement, clock tree and global route on
  that lane's views, and the hold repair that stopped converging
- top-route-7-2026-12-21: the SRAM clock buffers of the top's seventh tree,
  three ways of repairing hold at global route, and the detailed route
- lane-power-2026-12-21: the lane's power and IR drop from its routed
  netlist's workload
- top-route-8-2026-12-21: the top's detailed route with a swap file, its
  memory plateau, its first pass and the snapshots that let it go on in a
  later session
- idle-power-2026-12-21: why the idle power check's build did not finish,
  the check as it now runs, and the lane's idle and full-load power
- rebuild-2026-12-22: both levels built again on the gated RTL, twice, the
  lock-up latches at the rx chains' ends, the top's global route with M2
  held back, and its first detailed pass
- read-path-2-2026-12-23: two weaknesses of the read controller and the
  changes that would remove them, not in the RTL
- top-route-12-2026-12-23: the top of RTL 39b8aa3 from placement to its
  first GDS
- top-eco-2-2026-12-23: the top's routed repair run again, with its port
  buffers in a second round
- top-signoff-1-2026-12-23: excerpt of the top's first sign-off runs
- port-defects-2026-12-24: nine defects at the top's ports, their causes,
  mends and testbench cases
- lane-route-6-2026-12-24: the lane built again on the mended RTL
- port-defects-2-2026-12-25: two further defects at the top's ports
- lane-signoff-6-2026-12-25 and lane-signoff-7-2026-12-26: excerpts of the
  lane's whole sign-off runs on lane detailed route 6
- top-grid-2026-12-25: the top of RTL 39e9513 and the mended grid
- top-route-14-2026-12-25: the top of RTL 0e472e9 from synthesis to its
  routed repair, and why the repair's route did not converge
- top-ports-2026-12-26: the input port buffers, the lanes' ports beside the
  channels below them, and the repair route's last violations
- read-refusal-2026-12-27: four justified groups below their line rate, and
  refused reads at one cycle each
- top-rebuild-2026-12-27: both levels from an empty build folder, the lane's
  sign-off 8, and the top of RTL 65a5816 and a16fed0 to its global route

``signoff.csv`` holds the lane's main figures as ``signoff run
signoff/eos_lane.toml --record`` wrote them in lane sign-off 7 (every
check, on lane detailed route 6); the record check compares later runs
with it.

Lane placement 7 is the placed lane of a clean clone, made by the CI's
flow steps with the grid and scan enable changes of the lane's second
detailed route, and read with ``report_worst_slack`` at 4 threads.
Lane placements 5 and 6 were read with ``report_worst_slack`` on the placed
database at 4 threads; between them, 9d61f7d and 1fefad6 gave +10.7 and
+17.9 ps. Top placement 2 is read with views of the lane after its clock tree
(f9231f7); with views of the placed lane it read -574.3 ps.
