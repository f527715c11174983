# Imbed-EOS

Imbed-EOS is the receive slice of a multiservice transport framer. It takes
four STM-64 lanes, finds the VC-4 members of each virtual concatenation group,
compensates their differential delay in sixteen 256x128 banks, puts the bytes
back in sequence order through a 64-to-1 byte crossbar, runs the LCAS sink and
GFP-F, and hands Ethernet frames to the MAC on a channelized 64-bit stream. It
is built in ASAP7 at a 1.0625 GHz core clock (941 ps) as a top level,
`eos_top`, holding four copies of one hardened partition, `eos_lane`, and 22
SRAMs.

![eos_lane after detailed routing, M1 to M6, drawn from its GDS by scripts/layout_picture.py (lane detailed route 6, RTL 39e9513, flow 9232e85)](runs/eos_lane_routed.png)

![eos_top after its repair's route, M1 to M7, the four lanes on the west edge, drawn from its first GDS by scripts/layout_picture.py (routed repair 2, route 5, flow 11bc5a3)](runs/eos_top_routed.png)

The design is not signed off. The RTL was frozen at 8b7a357, and since
then an RTL change needs a reason from a report, a review or a failing
test. It has changed five times: at 39b8aa3, on the idle power check's
report (the lane's member configuration went behind a clock gate with a
write enable), at 39e9513, which mends nine defects found by driving the
top's ports (runs/port-defects-2026-12-24.rst), at 66328c3 and 0e472e9,
which mend two more in the top's own RTL, the bank write units' line plan
and the flush of a group whose change waits when it loses every member
(runs/port-defects-2-2026-12-25.rst), and at 65a5816, where a read that a
bank write unit refuses costs the read controller one cycle instead of
five, so that four groups with justified pointers are read at their line
rate (runs/read-refusal-2026-12-27.rst). Each mend has a testbench case
that fails on the earlier RTL. The lane's RTL has not changed since
39e9513. Its layout was built again from an empty build folder with the
flow at 65a5816 (lane detailed route 7), and its final report reads the
worst slack of lane detailed route 6 (+8.15 ps). The top is being laid
out again from synthesis on the RTL of 65a5816 and of a16fed0 (the same
function), and no layout of the top
holds any of the mends since 39b8aa3: the last finished layout of the top
is of the RTL of 39b8aa3 (detailed route 12, routed repair 2, fifth
route, first GDS and top sign-off 1, flow 11bc5a3), and the top's figures
below come from it unless a row says otherwise. The function figures come
from the RTL and bench that each row names.

## Targets and results

| target (the specification's) | measured | run, commit |
| --- | --- | --- |
| setup and hold at 941 ps, both modes, slow and fast corners with OCV | lane met under `signoff` in both modes at every corner: setup +8.8 ps (func, SS), hold +4.6 ps (shift, FF), worst of all modes and corners. Top (RTL 39b8aa3), first GDS under `signoff` (timing run ended): hold met in both modes at every corner; setup missed at SS by 33.8 ps on core_clk (28 endpoints), and the scan outputs miss the functional 700 ps bound by up to 491.7 ps (SS) | lane sign-off 5, RTL 39e9513, flow 9232e85; top sign-off 1, flow 11bc5a3 |
| VCAT payload released per core cycle at least 7.95 bytes | 7.9998 bytes per cycle read by the read path in the workload drain on four ports, and 8.0006 with all groups on one port and the MAC ready 999 cycles in 1,000, each the slope of the groups' frame ends' stream positions over a window in which the packet FIFOs hold no backlog (the read controller's ceiling is 8); the sign-off fault that holds the read controller to 15 steps in 16 cycles reads 7.4999 and fails | bench under `signoff`, RTL 65a5816, bench ef9c06e (fault: RTL 39e9513, bench a8772d0) |
| bank read to packet FIFO write at most 9 core cycles | missed: 28 cycles in the banks run, 16 in lcas, 14 in groups, 12 in workload, alarms and resets, 8 in failures and rebuilds, from the granted bank read of a word's last byte to its FIFO write; every word over 9 waits for a refused byte of its own step or of an older step to be read again | own check cut_through, RTL 65a5816, bench ef9c06e |
| about 24,000 cells per lane and 18,000 of the top's own | lane 64,503 logic cells after routing (10,029 scan flops, 2 lock-up latches), top 195,818 synthesized cells (65a5816; 194,330 at 0e472e9), at GROUPS 4; the planned size is corrected to these | own checks on the routed lane of lane detailed route 6, 39e9513; top synthesis, 65a5816; sizing record |
| GROUPS 8 planned, 4 to 16 accepted | 4, nearest the planned size | sizing record, d31b246 |
| partition at 58%, top at 52% utilization | lane 59.7% after routing, top 53.6% on its first GDS (own checks, each within the band of 4 points) | own checks on the routed lane, lane detailed route 6, 39e9513, and on the top's first GDS, flow 11bc5a3 |
| plain channels between partitions at most 12 um | 10.01 um | top placement 1, d31b246 |
| SLVT at most 32% of cells | lane 2.0% of logic cells after routing; 1.2% of the 445,968 logic cells of the top with its four lanes (RTL 39b8aa3) | own checks on the routed lane, lane detailed route 6, 39e9513, and on the top's first GDS, flow 11bc5a3 |
| core_clk skew 80 ps within a partition, 100 ps across, insertion 595 ps; rx_clk skew 80 ps, insertion 350 ps | lane, routed: core_clk 305.9 ps mean insertion and 42.4 ps skew (slow), 209.7 ps and 36.2 ps (fast); rx_clk 177.0 ps and 19.0 ps (slow), 114.2 ps and 10.9 ps (fast). Top, tree 12 on placement 12 (the stage's own report, not on routed databases): core_clk mean insertion 623.2 to 661.5 ps by branch at the slow corner, over 595 ps, spread within a branch 31.3 to 75.1 ps; across the hierarchy not measured | own check on the routed lane, lane detailed route 6, 39e9513; top clock tree 12, 0e472e9 |
| Gray pointer buses under 700 ps, spread under 250 ps | 348.4 ps longest, 173.7 ps spread (10.6 ps on lane detailed route 5), routed lane with its extracted parasitics. The spread is the read pointer's bus into rx_clk: its bit 3 starts at the binary pointer's top register (u_buffer_read/read_pointer[3]), into which synthesis merged the Gray register of equal next state, 320.0 ps from the first synchronizer stage against 140.6 to 142.3 ps for bits 0 to 2 | own check on the routed lane, lane detailed route 6, 39e9513 |
| idle power at most 15% of full load | met at the lane level: the routed lane's netlist, run beside each RTL lane under the top's RTL, draws 9.396 mW in idle against 114.242 mW at full load over the four lanes, 8.2% (17.7% before the member configuration's clock gate, on the lane of 8b7a357). The top is not measured: it is not routed on this RTL | own check at the lane level, lane detailed route 6 (39e9513) under the top's RTL of 66328c3 |
| static IR drop at most 3% per rail, shared out as 1% in the lane and 2% at the top | lane 0.58% (4.09 mV, the worse rail) from 24.13 mW of workload power; the top (RTL 39b8aa3) misses: 6.12% on VSS and 3.78% on VDD against its 2%, both in the row next to a lane at the west end of a channel between two lanes, whose outermost rail had no via to the grid. The grid is mended (flow f418b2d: those rails reach the straps, M8 and M9 at 12.5 um) and not yet judged by sign-off | lane sign-off 5, 39e9513; top sign-off 1, flow 11bc5a3; runs/top-grid-2026-12-25.rst |

## What is closed and what is open

Closed: the lock of the limits, the design description checks and the
early sign-off runs (constraints, exceptions, taps) of both levels, the
floorplan and scan check of both placed levels, the reference model's tests
(33, with the framer's hint rules), the Murphi models of the LCAS sink
(`make model`), the four-state simulation of the RTL, the testbench (the
ten runs of the top, with a case for each of the twelve defects mended at
39e9513, 66328c3, 0e472e9 and 65a5816, pass under `signoff` on the RTL of
65a5816 and the bench of ef9c06e; the lane's eight runs with the lane's own
bench beside them passed on the RTL of 0e472e9 in lane sign-off 7), the
sign-off fault that caps the read path below the throughput goal, and
coverage of both levels in CI (the top's runs 99.1% of lines and 97.5% of
branches under `signoff` on the RTL of 65a5816 and again of a16fed0, with the bench of ef9c06e;
the lane's 98.7% and 98.4% in lane sign-off 7).

The lane, rebuilt on the mended RTL (39e9513, lane detailed route 6,
runs/lane-route-6-2026-12-24.rst), routes with no DRC violation in the
flow, and its routed repair leaves no setup or hold miss. Under `signoff`
(lane sign-off 5: every check of the logic, layout, decks and timing
groups, with lock and goals) it passes slack in both modes at every corner
(setup +8.8 ps, hold +4.6 ps), electrical, equivalence, rtl, LVS (traced,
the kit has no deck), crossings, clocks, constraints, structure,
placement, size, grid, routing, DRC (as `signoff` draws its windows),
power and IR, and its bench passes on the same RTL. Its own checks on the
routed database pass the scan shift simulation (32 chains, 10,029 flops),
SLVT share (2.0%), utilization (59.7%), Gray buses and its clock tree.
Lane sign-off 7, the whole run on this lane under the top's RTL of
0e472e9 and the bench of ddb51b4 (runs/lane-signoff-7-2026-12-26.txt, 4 h 4
min at -j 4), ends SIGNOFF OPEN: 25 checks pass, gatesim (16 items),
coverage and rtl among them, and mutants is open (below). The lane built
again from an empty build folder (lane detailed route 7) gives the same
figures in lane sign-off 8 (runs/top-rebuild-2026-12-27.rst): its logic,
layout, decks and timing groups pass (21 checks, setup +8.8 ps, hold +4.6
ps), and under the top's RTL of 65a5816 its design, bench, coverage (98.7%
of lines, 98.4% of branches) and gatesim (16 items) pass. Its mutants are
left to the draw that CI runs. Idle power at the lane level
passes on this lane (8.2% of full load, under the top's RTL of 66328c3).
The bench judges no output before the edge
from which the interface specification defines the ports after a reset
(Resets at the ports).

The RTL is frozen at 8b7a357, with four changes since (39b8aa3, 39e9513, 66328c3 with 0e472e9, and 65a5816, above).

Open, each with its figure in `signoff/pending`:

- The top is being laid out again from synthesis, and is not streamed to
  GDS or signed off (runs/top-rebuild-2026-12-27.rst). The machine that held
  its layout on the RTL of 0e472e9 was replaced, and that build folder was
  lost at the violations step that followed its repair's route (one
  violation left, runs/top-ports-2026-12-26.rst). On the RTL of 65a5816,
  at 8 threads: synthesis 195,818 cells, placement 13 -123.6 ps before the
  tree (GFP's delineation step, and the read controller's refusal into the
  request address at -95.3 ps), clock tree 13 (setup -0.93 ps, hold +8.56
  ps in the stage's own report), and global route 15 with no overflow
  (2,600,298 um) and its hold step: hold +4.16 ps in func, -49.9 ps in
  shift on five u_regs endpoints whose setup slack (33 ps) allowed no
  more, and setup -138.8 ps on seven of lane 2's scan outputs, which run
  150 to 200 um unbuffered from the lane's south edge to their ports until
  the routed repair buffers them. a16fed0 moves the refusal's path off the
  ring's read multiplexer, with no change of function; on it placement 13b
  (4 threads, a second build folder) reads -74.7 ps (GFP), the read
  controller -12.1 ps, clock tree 13b meets setup (hold +9.82 ps in the
  stage's own report) and global route 15b has no overflow (2,648,819
  um); its repair and hold step had not ended at this commit. Detailed route, the routed repair, the final stage, GDS,
  sign-off and the top's own checks have not run on either.
- The lane's whole `signoff` (lane sign-off 7) ends SIGNOFF OPEN on its
  mutants; its figures are in runs/signoff.csv, which the record check
  compares later runs with.
- The cut-through budget is missed: 16 cycles at worst from a bank read
  to the packet FIFO write (lcas run), 13 in the workload, alarms and
  banks runs, in steps where a byte is refused and read again
  (`make check-cut-through`, which CI runs). The top's goal
  `bench_cut_through_cycles` has no figure under `signoff`, since its
  bench may neither name nor bind the design's inner nets; the own check
  stands in (a `tool:` row).
- The mends lengthen two paths whose timing is not yet known from a
  routed top: GFP's delineation step (a 67-bit history per group and a
  second hunt from each byte offset; -123.6 ps at placement 13 and -74.7
  ps at 13b, before the tree, whose repair brought the whole top to -0.93
  ps) and the group scan's modular position compares (the lane's worst
  endpoint at its global route, met in the routed lane).
- The reference model does not descramble in GFP's HUNT state and does
  not hunt on after a failed PRESYNC, so for the GFP header defect it
  does not follow the RTL.
- The top of the RTL of 39b8aa3 was routed, finished and streamed to
  GDS, and not signed off. Detailed route 12 converged with no violation (3 h 28 min at 14
  threads, peak 47.8 GB, which this machine's 48 GB holds only with a
  swap file, see Tools). Routed repair 2 added hold buffers in both
  modes, a chain of buffers in front of each of the 132 line inputs
  (1,419 buffers, the southern lane's line ports moved beside the
  channel above it) and stronger drivers for four slow slews. Its route
  stopped three times on DRT-1231, each time at the scan-enable pin of a
  scan flop that the repair had not touched; with the wires of all 499
  scan-enable nets taken off as well, the fifth route converged with no
  violation in 76 minutes. The final stage and GDS followed (the GDS
  merge needed the lane's layout named, ADDITIONAL_GDS).
- Top sign-off 1, on that first GDS (runs/top-signoff-1-2026-12-23.txt;
  the layout and logic runs were stopped before drc and routing): hold
  is met in both modes at every corner; setup misses by 33.8 ps at SS on
  core_clk (28 endpoints, the same figure as the flow's own extraction),
  and the scan outputs miss their 700 ps functional bound by up to 491.7
  ps, since each runs unbuffered from the lane's pin to its port (142 fF,
  1.74 ns of slew). 55 pins are over the slew limit (the scan_in ports)
  and 260 ports meet a lane pin with no buffer. The lane's LEF differs
  from the one the top was built with (12 places, not read further), the
  static drop is 6.12% on VSS and 3.78% on VDD against 2% (peaks in the
  rows next to a lane at a channel's west end, whose outermost rail had
  no via; the grid is mended since f418b2d and not yet judged),
  the routing check's tiles read so far hold 581 violations (end-of-line
  and spacing on M2 and M3) where the router reported none, 152
  crossings lacked entries (entries added, not run since), and the
  rtl check finds 4,097 registers whose next state differs from the RTL
  while equiv passes (not read further). Parasitics, corners, placement,
  grid, power, structure, equiv and LVS pass.
- The routed repair now buffers every port net that meets a lane pin
  alone (the scan ports and rx resets) in its first round, before its
  route (since f418b2d). On the first GDS's layout this ran as a second
  round (the 5_5_eco.odb recipe in flow/flow.mk, flow b3cfc07 to
  69e2d42), which the flow keeps out of its chain: before its route, in
  the flow's figures on the extraction, setup was +2.04 ps at SS (scan
  outputs included) and hold +8.63 ps at FF, and its route was not run
  to the end.
- Own checks on the first GDS: utilization 53.6% and SLVT 1.2% pass.
  Flat timing (func, slow only) fails: the lanes' internal crossings show
  up to -853.2 ps of setup and -198.6 ps of hold. The check applies the
  lane's own exceptions to each lane, but it found lane 0 alone, since
  the hierarchical link gives each copy of the lane its own module name;
  lane 0's crossings were gone from the worst paths, and the check now
  finds every lane (dd0493a), not yet run to its end. 1,806 drivers of nets that cross a lane's
  edge carry no parasitics. The flat clock check stopped on ORD-2010 and
  is mended but not run again. Not yet run on the top: scan shift, idle
  power, and `make signoff` from a clean checkout.
- The top's tree gives `core_clk` 630.2 to 680.9 ps of mean insertion
  by branch at the slow corner, against 595 ps (tree 13; 425.8 to 462.0
  ps at the fast corner); trees 9 to 12 read 610 to 665 ps.
- Size: both levels are far above the planned size (the sizing record),
  and the top's synthesized netlist is above the `size` bar.
- Mutants: lane sign-off 7 caught 23 of 30 in the whole draw (2 more
  proved equivalent; 76.7% against 85%) and 15 of 20 in the control draw
  (75.0%, which passes). The pair merge of the group scan, which survived
  on earlier RTL, is caught. One survivor, engine 3's multiframe count
  with bit 0 stuck at 1 (a member in multiframe goes into LOM on one wrong
  MFI1), showed that the groups run sent single errored H4 bytes to a
  member of engine 0 alone; since 02f40ab it sends them to a member of
  each engine, and in a scratch copy with that mutant the run fails. No
  draw has judged that bench yet. The other six change no output that the
  specification defines (the record in `signoff/pending`), so the draw
  can reach at most 24 of 30, under the bar of 26. The top's draw is not
  run whole, since a surviving mutant costs about 2,200 thread-seconds of
  runs.
- Review case S2 stays open for steps with more pairs in one byte lane.
  The lcas run's group of 64 members, reordered to four per byte lane in
  every step, is read at 1.8763 bytes per cycle against 1.75 of line at
  its 2.07 ns rx period, every frame correct (bench under `signoff`, RTL
  65a5816, bench ef9c06e; 1.7503 on the RTL of 84ffe90). The
  model-checking case late_packet runs in the rebuilds run since 10c0317,
  whose line source can lengthen a member's path by whole frames during a
  failure.
- Weaknesses found while these cases were built, not resolved:
  the read controller serialises byte-lane clashes that the data path has
  not needed since 2f4662b (without it the S2 drain reached 4.37 bytes
  per cycle in a copy of the RTL). A single group drains 6.30 bytes per
  cycle in the lcas run, since reads of lines still being written are
  refused, now at one cycle each (65a5816). Refused reads also run at 8.8
  to 14.3 per N in the banks run's justify_rate case, within the 20.8 per
  N that four groups leave, but above the 8.8 that a build with 16 groups
  would leave (runs/read-refusal-2026-12-27.rst). The "no switch" part of
  sink rule 2 cannot be reached by a source that follows the protocol, so
  only the Murphi model covers it.
- Sink rule 8 is built, but how long a group can be held is not bounded by
  its window, an open question of the specification: a recovered member
  beyond the window can hold its group in loss of alignment for as long
  as it stays, while its MST reads OK.
- The locked planned size of the partition (48,000 cells) and of the top
  (36,000) are twice the requirements' 24,000 and 18,000; the size bar is
  judged against the locked figures as they stand.

## Layout of the repository

| path | content |
| --- | --- |
| `rtl/` | SystemVerilog: `common/` (package, synchronizer, reset synchronizer, clock gate and clock mux wrappers), `lane/`, `top/` with `read/` and `gfp/`, `models/` (the 128x64 SRAM model) |
| `tb/` | the self-checking top-level testbench, the lane's own testbench, and the cut-through monitor with the wrapper that ties it into the design |
| `model/` | the Python reference model with its tests, and the Murphi models of the LCAS sink |
| `doc/` | the specification, the interface specification and the design review table |
| `flow/` | SDC per level and mode, ORFS configurations and the Tcl hooks, make targets |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `checks/` | the project's own measurements and their make targets |
| `scripts/` | the CI script and the bench script |
| `designs/` | the design description of the hardened partition |
| `runs/` | the run table, run records, layout pictures and report excerpts |
| `tests/cases/` | reference vectors written by `model/gen_cases.py` |
| `tests/faults/` | the patches of the project's own sign-off faults |

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog
(four-state and scan shift simulations), Python 3 with pytest, and rumur for
`make model`. `.ci/run` installs what the machine lacks
from the package registries.

The top's detailed route peaks at about 46 GB (detailed route 11), and the
route after its repair at 47.7 GB (repair route 5). On a
machine with 48 GB it ran beside other jobs only with a 64 GB swap file
(`fallocate`, `mkswap`, `swapon`), which the flow does not set up.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: lock, model tests, `signoff run --only lock,design,bench` on both levels, the lane's mutants, coverage of both levels, the lane through placement with `signoff run --early`, the floorplan check, the scan shift simulation and the SLVT, utilization and Gray bus checks, the four-state simulation of the RTL, the cut-through check, and the top's synthesis with `signoff run --early` |
| `make bench` | the testbench on the RTL under `signoff` |
| `scripts/bench.sh RUN...` | one or more bench runs outside `signoff`, for example `scripts/bench.sh "+test=lcas +rx_ps=2070"` |
| `make model-test` | the reference model's tests |
| `make model` | the Murphi models (outside CI) |
| `make lane-synth`, `lane-floorplan`, `lane-place`, `lane-cts`, `lane-grt`, `lane-route`, `lane-eco`, `lane-final`, `lane-views` | the partition by stage, in `build/eos_lane` (`lane-eco` repairs hold in both modes, slew and setup on the extracted routed database, one session a corner and mode, and routes the changed nets again); `lane-views` writes the abstract and one timing view per corner from the routed lane |
| `make lane-views-cts` | the lane's views after its clock tree, for placing the top before the lane is routed |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-final` | the top by stage, in `build/eos_top`; `TOP_LANE_VIEWS=lane-views-cts` places it on the lane's views after its clock tree |
| `make top-units` | the placed top's failing paths, counted by pair of units |
| `make lane-check`, `top-check` | the floorplan and scan check on the placed database |
| `make checks-lane`, `checks-top`, `check-fourstate`, `check-cut-through` | the project's own measurements (scan shift, SLVT share, utilization, Gray buses, clock trees, four-state simulation, the cut-through monitor on every bench run (`check-cut-through`), and at the top flat timing of both routed levels in each mode at the slow and fast corners, and idle against full-load power of the standard cells from the bench's idle and workload runs on the gate-level netlists), each ending in `CHECK name PASS` or `FAIL` |
| `make check-idle-power CHECK_POWER_LEVEL=lane` | idle power of the routed lane's netlist, run beside each of the four RTL lanes under the top's RTL, before the top is routed (about 32 minutes at `CHECK_THREADS=2`, 9 of them for the build) |
| `make restamp` | dates each unchanged tracked file by its last commit, before make is run on a kept build folder in a fresh checkout |
| `make signoff` | every level from the sources to GDS, `signoff run` on both levels (in `build/signoff/eos_lane` and `eos_top`) and the own checks of both levels; every step runs, and the target fails if any failed. It takes many hours |

`build/` may be a link to a folder elsewhere. Every stage is rebuilt by make
from the committed files. Make judges a stage by file dates, and a fresh
checkout dates every file now, so that a kept build folder looks out of date
as a whole. `make restamp` gives each tracked file without uncommitted
changes the time of the last commit that changed it, so that a kept stage
is redone only when a later commit changed one of its inputs (it cannot
tell a checkout of an older commit from the results of a newer one).
The detailed router's result depends on its thread count (`FLOW_CORES`,
8 unless given). The top's placement 13, clock tree 13 and global route
15 (RTL 65a5816) ran at 8 threads and placement 13b (a16fed0) at 4; the
top's detailed route 14 ran at 13 threads, its routed repair at 12, and
the repair's route and violations step at 14. Each run record names the
count that made its figures.
