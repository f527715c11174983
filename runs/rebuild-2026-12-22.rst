Lane and top rebuilt on the gated RTL
=====================================

The lane's member configuration (1,216 flops) went behind a clock gate
with a write enable at 39b8aa3, on the reading of the idle power check
(17.7% of full load against 15%). Both levels were then built again, twice:
once in a session whose databases were lost with its machine (lane
detailed route 4, top tree 8, global route 8 and detailed route 10), and
again on a new machine (lane detailed route 5 on, below). Figures of the
first set were read from the runs' logs and reports at the time; their
databases are gone.

Lane detailed route 4
---------------------

RTL 39b8aa3, flow f6d0b67 (the outline sized on the synthesized cells with
a growth of 1.07, M5 straps at 7.2 um rather than 10.8) with the routed
repair's DRT-1231 retry (f5d0ec7).

- Outline 197.91 x 73.44 um of core, 54.2% on the synthesized cells
  without buffers; placed utilization 56.2%, floorplan check passed.
- Clock tree: setup met, hold +9.73 ps. The root gates, among them
  ``u_registers/u_config_gate``, sit beside ``core_clk``.
- Global route, 4.5 minutes, no overflow (M2 68.6%, M3 45.9%, M4 47.0%),
  452,522 um. Shift-mode hold at the fast corner from -60.06 ps to +9.86
  ps (127 buffers), +21.86 ps at the slow corner.
- Detailed route, 37 minutes, peak 20.1 GB: 20,670, 2,503, 1,610, 18, 1,
  1 and 0 violations by pass.
- Routed repair: fast shift +5.86 to +10.01 ps (179 cells), fast func
  +7.36 to +10.01 ps (9 cells), nothing at typical or slow; 376 nets
  routed again. The first reroute stopped on DRT-1231 at
  ``g_engine[0]...entry[3][10]/SE``; the second, with that net's wires
  destroyed too, ended with 0 violations. Final report: setup +17.16 ps.
- Own checks on the final database with its SPEF: scan shift PASS (32
  chains, 10,025 flops, 223 to 320 a chain), SLVT 1.2% of 62,685 cells,
  utilization PASS at 59.3%, Gray buses PASS (318.6 ps, 11.7 ps spread),
  clock tree PASS (slow: core 304.5 ps insertion, 41.9 ps skew, rx 184.0
  and 21.4; fast: core 209.1 and 36.7, rx 126.1 and 22.2).
- Idle power (``make check-idle-power CHECK_POWER_LEVEL=lane
  CHECK_THREADS=2``): PASS, 9.014 mW in idle against 112.688 mW at full
  load over the four lanes, 8.0% against 15%, 62,444 nets annotated in
  each of the 8 runs, no output mismatch (17.7% before the gate).
- ``signoff run signoff/eos_lane.toml`` of every check but gatesim and
  mutants, at 3 threads: 23 checks passed (lock, placement, size,
  structure, design, lvs, grid, equiv, crossings, parasitics, electrical,
  slack 36 of 36, corners, coverage, exceptions, constrained, clocks,
  sdc, bench, routing, drc, power, rtl). ir failed only on its stale
  pending row, with VDD at 0.63% (4.40 mV) and VSS at 0.69% (4.85 mV);
  record failed on the core and die areas, which the new outline changed.
  Figures: 63,758 synthesized cells, 8,573.7 um2 of cells, 341,340 um of
  wire, 23.926 mW, setup +17.2 ps, hold +3.3 ps, 40,750 endpoints.
- The abstract LEF of the routed lane held the same pins and obstructions
  (535 shapes) as the one written after its clock tree, which the top
  was placed on (compared by a script that was not kept).

Top tree 8, global route 8, detailed route 10
---------------------------------------------

RTL 39b8aa3, on the lane's views after its tree.

- Synthesis about 20 minutes; outline 634.66 x 332.64 um of core at
  52.0%. Placement 7 about 45 minutes, timing-driven, worst -23 ps.
- Tree 8 (4_1_cts, 1,178 s): setup met, hold +9.79 ps; 2,416 hold
  endpoints and 4,483 hold buffers; delay chains of 9, 5 and 17 buffers,
  5 cut; lane clock pins 337 to 352 ps. Mean insertion at the slow
  corner: ungated 617.0 ps (597.4 to 647.1, spread 49.7), gfp 598.2
  (577.4 to 680.5, 103.1), read 589.6 (570.3 to 618.3, 48.0), against
  595 ps (tree 7 read 643.5 to 672.1).
- Global route 8, 19 minutes: no overflow, 2,489,223 um, setup met, hold
  -14.74 ps. The hold step (``top_hold.tcl``): func 931 endpoints (worst
  -14.74 ps) to none with 975 buffers, setup still met; shift 66
  endpoints (worst -584.9 ps, the lanes' rx chains at ``scan_out``) to
  5, worst -5.8 ps, held back by their functional setup slack. That step
  ran with a 2,000 ps functional bound on ``scan_out``, which breaks the
  specification's bound of 700 ps on any set_max_delay (the early
  sign-off run failed sdc on it); the bound is 700 ps again, and the rx
  chains end on lock-up latches instead (8a909bf).
- Detailed route 10 started at 11 threads; its first pass stood at 40%
  with about 30,300 violations after 22 minutes, 38 GB in use. It ended
  with the session.
- Once, a make target of the top's routing ran synthesis and the
  floorplan again, because the lane's routed views were newer than the
  top's synthesized database; those runs now go through the flow's
  do- targets, which skip make's dependency walk.

Lane detailed route 5
---------------------

RTL 39b8aa3 on a new machine, with the lock-up latches at the ends of
the two rx_clk chains (8a909bf), at 7 threads beside the top's placement
and tree (8 and 12 threads on 15 cores).

- Synthesis to the views after the tree in about 30 minutes. The scan
  stitch put the latches ``scan_lockup_0`` and ``scan_lockup_1`` after
  the 223 flops of chains 0 and 1. Clock tree: 1,649 hold buffers, hold
  +9.99 ps.
- Global route, 9 minutes: no overflow (M2 68.4%, M3 46.0%, M4 46.5%),
  452,533 um. Shift-mode hold at the fast corner from -57.65 ps to +10.01
  ps (111 buffers).
- Detailed route, 79 minutes on the shared cores (37 at route 4), peak
  20.2 GB: 21,430, 2,547, 1,577, 14, 2, 2 and 0 violations by pass.
- Routed repair: 175 cells for fast shift-mode hold and 1 for fast func,
  nothing at the typical and slow corners; 352 nets routed again, with
  266, 94, 101 and 0 violations by pass of the reroute, which needed no
  second try.

Top placement 8, tree 9, global route 9 and the hold step
--------------------------------------------------------

RTL 39b8aa3 with the lock-up latches, on the views of the lane after its
tree (lane route 5's, before it was routed), synthesis at 4 threads,
placement at 8 and the tree and global route at 12.

- Synthesis 10 minutes; outline 634.66 x 332.64 um of core at 52.0%.
- Placement 8, 53 minutes: timing-driven placement ended at -71.2 ps
  with ideal clocks.
- Tree 9, 36 minutes: setup -0.40 ps, hold +10.00 ps after 4,484 hold
  buffers on 2,393 endpoints; delay chains of 9, 5 and 17 buffers of
  21.4 ps, 4 cut; lane clock pins at 335.7 to 351.3 ps. Mean insertion at
  the slow corner by branch: ungated 641.4 ps (627.3 to 673.2, spread
  45.9), gfp 619.5 (594.7 to 663.3, 68.6), read 609.9 (589.8 to 633.3,
  43.5), against 595 ps; tree 8 read 617.0, 598.2 and 589.6 on placement
  7, so the branch means move by 20 to 25 ps from one placement to the
  next.
- Global route 9, with M2 held to half its tracks and M3 to 65% (584706d):
  no overflow, 2,531,546 um (M2 27.6%, M3 26.7%, M4 22.9%, M5 15.4%, M6
  19.9%, M7 2.9% of what each offers). Setup repair took 502 endpoints
  to met (17 minutes); hold then read -19.92 ps.
- Hold step: func 1,086 endpoints under the 10 ps margin (worst -19.92
  ps) to 3, worst +0.65 ps, with 1,297 buffers, setup +0.29 ps; shift 59
  endpoints (worst -168.7 ps) to 6, worst +0.39 ps, with 378 buffers.
  With the lock-up latches no ``scan_out`` port is among them (global
  route 8 read -584.9 ps there); every endpoint left under the margin is
  held back by its functional setup slack.

Top detailed route 11
---------------------

Global route 9 after the hold step, at 14 threads, with the lane's
sign-off run and checks beside it. Pin access took 10 minutes and track
assignment 2. The first pass took 75 minutes (104 at detailed route 9),
peaked at 45.9 GB and ended with 110,176 violations (133,668 at detailed
route 9) on 2,147,233 um of wire and 2,624,788 vias: 51 for every mm of
wire, against 63 with the stock M2 and M3 adjustments and 46 in the lane.
M2 still carries most of them (43,179 end-of-line keep-out faults, 51,441
before):

.. csv-table::
   :header: violation, M1, M2, M3, M4, M5, M6, M7, cuts
   :widths: 20 8 8 8 8 8 8 8 10

   eolKeepOut, 0, "43,179", "3,088", "4,226", 366, 90, 21, 0
   Recheck, 47, "12,474", "8,664", "3,058", 540, 111, 6, 0
   Metal Spacing, 196, "2,116", "8,442", "1,432", 147, 64, 10, 0
   EOL, 0, "7,432", 897, 922, 74, 10, 7, 0
   Short, 0, "6,138", 870, "1,960", 554, 708, 10, 356
   cut spacing table, 0, 0, 0, 0, 0, 0, 0, "1,960"
   corner spacing, 0, 0, 0, 1, 0, 0, 0, 0

Its snapshot, drt_iter0.odb (413 MB), was written at the pass's end. The
run was then stopped, because the second pass could not end before the
session, and the lane's sign-off run needed the cores.

Scan shift check on a bad input
-------------------------------

The scan shift simulation now strobes ``scan_out`` 4 ns after the
falling edge. On a copy of the routed lane in which ``scan_lockup_0``
takes its D from the second-to-last flop of chain 0 (made by a
throw-away odb script), it fails: ``CHECK scan_shift FAIL chains hold
10024 of the 10025 scan flops in the netlist`` (3 minutes). On the routed
lane itself it passes (32 chains, 10,025 flops, 223 to 320 a chain).

Lane sign-off 4 and the lane's own checks
-----------------------------------------

``signoff run signoff/eos_lane.toml -j 3 --record`` with every check but
gatesim and mutants (``--only``), on lane detailed route 5, beside the
top's detailed route; 104 minutes, most of it the gate-level workload run
that gives the power check its activity (4,370 s on one thread).

- 24 checks pass: lock, placement, size, structure, grid, design, lvs
  (traced, the kit has no deck), crossings, equiv, electrical,
  parasitics, corners, slack (36 of 36), bench, coverage, exceptions,
  constrained, clocks, sdc, routing, drc, rtl, power and ir. Structure
  passes with the lock-up latches listed under [[allow]].
- Figures, now in ``signoff.csv``: 63,758 synthesized cells, 8,572.4 um2
  of cells, core 14,534.5 um2, die 15,125.3 um2, 341,177 um of wire,
  23.849 mW, setup +6.9 ps, hold +7.8 ps, 40,754 timed endpoints.
- IR drop, static: VDD 0.62% (4.37 mV), VSS 0.69% (4.80 mV), against 1%.
- Not run: gatesim (9,004 s at 3 threads on the lane of 8b7a357) and
  mutants (run in CI).

``make checks-lane CHECK_LANE_STAGE=6_final`` with the final SPEF: scan
shift PASS (32 chains, 10,025 of 10,025 flops, 223 to 320 a chain), SLVT
PASS (1.2% of 62,673 logic cells), utilization PASS (59.3%), Gray buses
PASS (320.2 ps, 10.6 ps spread), clock tree PASS (slow: core 304.8 ps
insertion, 43.3 ps skew, rx 192.3 and 28.5; fast: core 209.0 and 36.5,
rx 135.0 and 30.2).

``make check-idle-power CHECK_POWER_LEVEL=lane CHECK_THREADS=2``: PASS,
idle 9.023 mW against 112.330 mW at full load over the four lanes, 8.0%,
all 62,431 nets annotated in each of the 8 runs, no output mismatch.

Floorplan check and the lock-up latches
---------------------------------------

The floorplan and scan check (``make lane-check``) failed on the placed
lane with the latches (``chain 0 does not end at scan_out[0]``, and the
same for chain 1), since it followed a chain's end through buffers only.
It now also passes through a latch from D to Q and fails a latch that
is clocked outside its chain's domain. On the placed lane it passes
(chains 0 and 1: 223 flops on rx_clk). Seen to fail on two copies made by
throw-away odb scripts: the routed lane with ``scan_lockup_0`` fed from
the second-to-last flop (``chain 0 does not end at scan_out[0]``), and
the placed lane with ``scan_lockup_0`` clocked from ``core_gated_clock``
(``chain 0 ends on lock-up latch scan_lockup_0 outside its clock
domain``). With the latches, ``signoff run --early`` on the placed lane
passes (lock, placement, exceptions, constrained, sdc), as do the placed
lane's scan shift, SLVT, utilization (56.2%) and Gray bus checks that CI
runs.
