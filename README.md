# Imbed-EOS

Imbed-EOS is the receive slice of a multiservice transport framer. It takes
four STM-64 lanes, finds the VC-4 members of each virtual concatenation group,
compensates their differential delay in sixteen 256x128 banks, puts the bytes
back in sequence order through a 64-to-1 byte crossbar, runs the LCAS sink and
GFP-F, and hands Ethernet frames to the MAC on a channelized 64-bit stream. It
is built in ASAP7 at a 1.0625 GHz core clock (941 ps) as a top level,
`eos_top`, holding four copies of one hardened partition, `eos_lane`, and 22
SRAMs.

![eos_lane after detailed routing, M1 to M6, drawn from its GDS by scripts/layout_picture.py (lane detailed route 3, 8b7a357)](runs/eos_lane_routed.png)

The design is not signed off. The figures below come from the runs that
`runs/` records, on the commits that each row names, the latest 31ffaae and
1128bec. The RTL is frozen at 8b7a357: from that commit on, an RTL change
needs a reason from a report, a review or a failing test.

## Targets and results

| target (the specification's) | measured | run, commit |
| --- | --- | --- |
| setup and hold at 941 ps, both modes, slow and fast corners with OCV | lane met under `signoff` in both modes at every corner: setup +29.5 ps (func, SS), hold +9.2 ps (func, FF) and +7.3 ps (shift, FF). Top not met: no detailed route; at global route 7 setup -0.001 ps, and hold -20.7 ps on 1,119 endpoints, left to the routed repair | lane sign-off 2, RTL 8b7a357, bench fcf54f2; top global route 7, 8b7a357 |
| VCAT payload released per core cycle at least 7.95 bytes | 8.07 bytes per cycle in the workload drain on four ports (8.0699), 8.02 with all groups on one port and the MAC ready 999 cycles in 1,000 (8.0159) | bench under `signoff` on a clean clone, 51cb740 |
| about 24,000 cells per lane and 18,000 of the top's own | lane 62,800 logic cells after routing (10,028 scan flops), top 189,152 synthesized cells, at GROUPS 4; the planned size is corrected to these | own checks on the routed lane and top synthesis, 8b7a357; sizing record |
| GROUPS 8 planned, 4 to 16 accepted | 4, nearest the planned size | sizing record, d31b246 |
| partition at 58%, top at 52% utilization | outlines at 58.0% and 52.0%; the lane at 60.1% after placement and 63.5% after routing, above the check's band of 4 points, because the outline leaves out the clock tree, hold buffers and repair cells | own check on the routed lane, 8b7a357; top placement 1, d31b246 |
| plain channels between partitions at most 12 um | 10.01 um | top placement 1, d31b246 |
| SLVT at most 32% of cells | lane 1.2% of logic cells after routing | own check on the routed lane, 8b7a357 |
| core_clk skew 80 ps within a partition, 100 ps across, insertion 595 ps; rx_clk skew 80 ps, insertion 350 ps | lane, routed: core_clk 306.0 ps mean insertion and 57.6 ps skew (slow), 215.8 ps and 51.6 ps (fast); rx_clk 177.0 ps and 22.0 ps (slow). Top, tree 7 on placement 6 (the stage's own report, not on routed databases): core_clk mean insertion 643.5 to 672.1 ps by branch at the slow corner, over 595 ps, spread within a branch 39.9 to 71.6 ps; across the hierarchy not measured | own check on the routed lane, 8b7a357; top clock tree 7, 8b7a357 |
| Gray pointer buses under 700 ps, spread under 250 ps | 427.1 ps longest, 12.0 ps spread, routed lane with its extracted parasitics | own check on the routed lane, 8b7a357 |
| idle power at most 15% of full load | not met on the lane: its routed netlist, run beside each RTL lane under the top's RTL, draws 22.22 mW in idle against 125.38 mW at full load over the four lanes, 17.7%. The gated trees stop in idle, while the ungated `core_clk_regs` and `rx_clk_regs` trees keep 1,859 flops clocked. The top is not measured: it is not routed | own check at the lane level, check 1128bec, lane of 8b7a357 |
| static IR drop at most 3% per rail, shared out as 1% in the lane and 2% at the top | lane 1.0004% on VDD (7.0 mV, at a core_clk tree buffer) and 0.915% on VSS, from 27.12 mW of workload power at TT; the top not measured | lane sign-off 3 (power and ir), 8b7a357 |

## What is closed and what is open

Closed: the lock of the limits, the design description checks and the
early sign-off runs (constraints, exceptions, taps) of both levels, the
floorplan and scan check of both placed levels, the reference model's tests
(33, with the framer's hint rules), the Murphi models of the LCAS sink
(`make model`), the four-state simulation of the RTL, the testbench (nine
runs of the top, and seven of the lane with the lane's own bench beside
them, pass under `signoff` on the bench of 4ef80ff), and
coverage of both levels in CI (the top's runs 98.5% of lines and 97.0% of
branches under `signoff` on a clean clone of f19c2bd; the lane's pass in the
lane's sign-off 2).

The lane, rebuilt at 8b7a357 with the framer reading `rx_fs`, routes with
no DRC violation in the flow, and its routed repair stage leaves no hold or
slew miss at any corner in either mode. Under `signoff` it passes slack in
both modes at every corner, electrical, equivalence, LVS (traced, the kit
has no deck), crossings, clocks, constraints, placement, grid, routing,
DRC (36 of its 160 windows, as `signoff` draws them), coverage and bench
(lane sign-off 2), and power (27.12 mW from its routed netlist's workload,
lane sign-off 3). Its own checks on the routed database pass the scan
shift simulation (32 chains, 10,028 flops), SLVT share (1.2%), Gray buses
and its clock tree. The bench judges no output before the edge from which
the interface specification defines the ports after a reset (Resets at
the ports), and a whole `signoff --only gatesim` run on the bench of
e1bcead passes all 56 gate-level runs on the lane's synthesized and routed
netlists, from all ones and three random starts (9,004 s at 3 threads).

The RTL is frozen at 8b7a357.

Open, each with its figure in `signoff/pending`:

- The top has no finished detailed route. Its router needs about 43 GB at
  its peak, which this machine's 48 GB holds only with a swap file beside
  the other jobs (see Tools), and about six hours at 12 threads, more than
  a working session. The first pass takes 104 minutes and leaves 133,668
  violations (detailed routes 8 and 9). The route now writes a snapshot
  after every pass, and `make top-route-resume` goes on from the newest;
  the snapshot of the second pass (39,552 violations) is kept, and the resumed route has not run.
  Hold is left for the routed repair: at global route 7, 1,119 endpoints
  at worst -20.7 ps in func, and in shift mode down to -645.3 ps on the
  lanes' `scan_out` ports and -126.2 ps on scan-in pins fed from the
  `scan_in` ports, found by a probe that swapped Vt in place and fixed
  none of them. They need delay buffers and a reroute of their nets.
- Not yet run, for want of a routed top: `signoff` on the top, the top's
  scan shift simulation, flat timing, clock skew and insertion across the
  hierarchy, idle power and IR drop at the top, and `make signoff` from a
  clean checkout.
- The lane's whole `signoff` has not passed. IR drop misses on VDD by
  0.0004 points (lane sign-off 3): the M5 straps stand 10.8 um apart, and
  a denser grid needs the lane to be built again.
- The top's tree gives `core_clk` 644 to 672 ps of insertion at the slow
  corner, against 595 ps (tree 7, with the SRAM clock pins on buffers of
  their own).
- The routed lane fills 63.5% of its core, above the band of 58% within 4
  points. A larger outline changes the top's floorplan.
- Idle power on the lane is 17.7% of full load, against 15% (the record of
  the idle power check). The gated trees stop in idle, but the ungated
  `core_clk_regs` and `rx_clk_regs` trees keep 1,859 flops clocked.
- Size: both levels are far above the planned size (the sizing record),
  and the top's synthesized netlist is above the `size` bar.
- Mutants: on the gated lane RTL (39b8aa3) the CI run on fd1e4a5 caught
  23 of 30 in the whole draw (2 more proved equivalent; 76.7% against
  85%) and 15 of 20 in the control draw (2,218 s at 8 threads). Of the
  seven survivors of the whole draw, the pair-merge condition stuck at 1
  (group scan) failed one run of the bench of 4ef80ff when made by hand
  in a copy of the RTL, yet survives the draw, which is not explained; the
  other six change no output that the specification defines (the record
  in `signoff/pending`), so the draw can reach at most 24 of 30, under
  the bar of 26. The top's draw is not run whole, since a surviving
  mutant costs about 2,200 thread-seconds of runs.
- Review case S2 stays open: the lcas run's group of 64 members,
  reordered to four per byte lane in every step, is read at 1.69 bytes per
  cycle against 1.75 of line at its 2.07 ns rx period, every frame
  correct (bench under `signoff`, 10c0317). The model-checking case
  late_packet runs in the rebuilds run since 10c0317, whose line source
  can lengthen a member's path by whole frames during a failure.
- Weaknesses found while these cases were built, not resolved:
  the read controller serialises byte-lane clashes that the data path may
  not need (a fault copy without that serialisation drained 4.37 bytes
  per cycle with every frame good, a copy that was not kept); a single
  group without clashes drains 5.7 bytes per cycle rather than the 8 that
  the read path can carry, not yet investigated; the "no switch" part of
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
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model with its tests, and the Murphi models of the LCAS sink |
| `doc/` | the specification, the interface specification and the design review table |
| `flow/` | SDC per level and mode, ORFS configurations and the Tcl hooks, make targets |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `checks/` | the project's own measurements and their make targets |
| `scripts/` | the CI script and the bench script |
| `designs/` | the design description of the hardened partition |
| `runs/` | the run table, run records, layout pictures and report excerpts |
| `tests/cases/` | reference vectors written by `model/gen_cases.py` |

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog
(four-state and scan shift simulations), Python 3 with pytest, and rumur for
`make model`. `.ci/run` installs what the machine lacks
from the package registries.

The top's detailed route peaks at about 43 GB. On a machine with 48 GB it
ran beside other jobs only with a 64 GB swap file (`fallocate`, `mkswap`,
`swapon`), which the flow does not set up.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: lock, model tests, `signoff run --only lock,design,bench` on both levels, the lane's mutants, coverage of both levels, the lane through placement with `signoff run --early`, the floorplan check, the scan shift simulation and the SLVT, utilization and Gray bus checks, the four-state simulation of the RTL, and the top's synthesis with `signoff run --early` |
| `make bench` | the testbench on the RTL under `signoff` |
| `scripts/bench.sh RUN...` | one or more bench runs outside `signoff`, for example `scripts/bench.sh "+test=lcas +rx_ps=2070"` |
| `make model-test` | the reference model's tests |
| `make model` | the Murphi models (outside CI) |
| `make lane-synth`, `lane-floorplan`, `lane-place`, `lane-cts`, `lane-grt`, `lane-route`, `lane-eco`, `lane-final`, `lane-views` | the partition by stage, in `build/eos_lane` (`lane-eco` repairs hold in both modes, slew and setup on the extracted routed database, one session a corner and mode, and routes the changed nets again); `lane-views` writes the abstract and one timing view per corner from the routed lane |
| `make lane-views-cts` | the lane's views after its clock tree, for placing the top before the lane is routed |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-final` | the top by stage, in `build/eos_top`; `TOP_LANE_VIEWS=lane-views-cts` places it on the lane's views after its clock tree |
| `make top-route-resume` | the top's detailed route from the newest snapshot that an earlier run left after one of its passes |
| `make top-units` | the placed top's failing paths, counted by pair of units |
| `make lane-check`, `top-check` | the floorplan and scan check on the placed database |
| `make checks-lane`, `checks-top`, `check-fourstate` | the project's own measurements (scan shift, SLVT share, utilization, Gray buses, clock trees, four-state simulation, and at the top flat timing of both routed levels in each mode at the slow and fast corners, and idle against full-load power of the standard cells from the bench's idle and workload runs on the gate-level netlists), each ending in `CHECK name PASS` or `FAIL` |
| `make check-idle-power CHECK_POWER_LEVEL=lane` | idle power of the routed lane's netlist, run beside each of the four RTL lanes under the top's RTL, before the top is routed (about 32 minutes at `CHECK_THREADS=2`, 9 of them for the build) |
| `make signoff` | every level from the sources to GDS, `signoff run` on both levels (in `build/signoff/eos_lane` and `eos_top`) and the own checks of both levels; every step runs, and the target fails if any failed. It takes many hours |

`build/` may be a link to a folder elsewhere. Every stage is rebuilt by make
from the committed files.
