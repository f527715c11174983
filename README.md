# Imbed-EOS

Imbed-EOS is the receive slice of a multiservice transport framer. It takes
four STM-64 lanes, finds the VC-4 members of each virtual concatenation group,
compensates their differential delay in sixteen 256x128 banks, puts the bytes
back in sequence order through a 64-to-1 byte crossbar, runs the LCAS sink and
GFP-F, and hands Ethernet frames to the MAC on a channelized 64-bit stream. It
is built in ASAP7 at a 1.0625 GHz core clock (941 ps) as a top level,
`eos_top`, holding four copies of one hardened partition, `eos_lane`, and 22
SRAMs.

![eos_top after placement: the four lanes in the west column, the banks in two rows, the FIFOs by the east edge](runs/eos_top_placed.png)

The design is not signed off. The figures below come from the runs that
`runs/` records, on the commits that each row names.

## Targets and results

| target (the specification's) | measured | run, commit |
| --- | --- | --- |
| setup and hold at 941 ps, both modes, slow and fast corners with OCV | not met. Placed, slow corner, ideal clocks: lane -6.1 ps setup, +36.8 ps hold; top -677.8 ps setup. No clock tree, routing or fast corner yet | lane placement 3, 232d968; top placement 1, d31b246 |
| VCAT payload released per core cycle at least 7.95 bytes | 8.06 bytes per cycle in the workload drain on four ports, 8.02 with all groups on one port and the MAC ready 999 cycles in 1,000 | bench run workload, 9cd8c7a |
| about 24,000 cells per lane and 18,000 of the top's own | lane 54,508 logic cells (9,945 flops), top 139,975 logic cells at GROUPS 8; the planned size is corrected to these | lane placement 3, 232d968; sizing record |
| GROUPS 8 planned, 4 to 16 accepted | 4, nearest the planned size | sizing record, d31b246 |
| partition at 58%, top at 52% utilization | outlines at 58.0% and 52.0%; 59.8% and 53.7% after placement | lane placement 4 and top placement 1, d31b246 |
| plain channels between partitions at most 12 um | 10.01 um | top placement 1, d31b246 |
| SLVT at most 32% of cells | 0% in the lane's placement (SLVT kept out of synthesis) | lane placement 3, 232d968 |
| core_clk skew 80 ps within a partition, 100 ps across, insertion 595 ps; rx_clk skew 80 ps, insertion 350 ps | not measured, no clock tree yet | |
| Gray pointer buses under 700 ps, spread under 250 ps | not measured | |
| idle power at most 15% of full load | not measured | |
| static IR drop at most 3% per rail | not measured | |

## What is closed and what is open

Closed: the lock of the limits, the design description checks and the
early sign-off runs (constraints, exceptions, taps) of both levels, the
floorplan and scan check of both placed levels, the reference model's tests,
and the Murphi models of the LCAS sink (`make model`).

Open, each with its figure in `signoff/pending` where a check measures it:

- Testbench: workload, groups, idle and resets pass; alarms fails (no LOP
  for out-of-range pointers sent with a normal NDF) and lcas fails (the ADD to
  EOS change is not taken at its switch position), on commit 9cd8c7a.
- Timing: the top's read path misses 941 ps by 678 ps at placement, in the
  read controller's step and the bank writers' pending and forced-write
  checks. The lane is 6 ps short.
- Size: both levels are far above the planned size (the sizing record), and
  the top's synthesized netlist is above the `size` bar.
- Not yet run: scan shift simulation, clock trees, routing, GDS, views,
  `make signoff`, and the project's own measurements (flat timing, clock
  skew and insertion across the hierarchy, Gray buses, idle power, SLVT share,
  four-state simulation).
- The testbench runs take minutes each, far beyond the 40 s that gate-level
  simulation and mutants need, so mutants and coverage are not in CI yet.
- The review table's case S2 (byte-lane conflicts after LCAS reorders a large
  group) is not built, and the hold of a group that waits for the pointer
  table is an open question of the specification.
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
| `designs/` | the design description of the hardened partition |
| `runs/` | the run table, run records, layout pictures and report excerpts |
| `tests/cases/` | reference vectors written by `model/gen_cases.py` |

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Python 3 with
pytest, and rumur for `make model`. `.ci/run` installs what the machine lacks
from the package registries.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: lock, model tests, `signoff run --only lock,design,bench` on both levels, the lane through placement with `signoff run --early` and the floorplan check, the top's synthesis with `signoff run --early` |
| `make bench` | the testbench on the RTL under `signoff` |
| `make model-test` | the reference model's tests |
| `make model` | the Murphi models (outside CI) |
| `make lane-synth`, `lane-floorplan`, `lane-place`, `lane-views` | the partition by stage, in `build/eos_lane` |
| `make top-synth`, `top-floorplan`, `top-place` | the top by stage, in `build/eos_top` |
| `make lane-check`, `top-check` | the floorplan and scan check on the placed database |

`build/` may be a link to a folder elsewhere. Every stage is rebuilt by make
from the committed files.
