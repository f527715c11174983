eos_lane rebuilt for the frame-start hint
=========================================

The lane of the RTL at 8b7a357, whose framer reads ``rx_fs``, was taken
from synthesis to its views with ``make lane-views`` at 8 threads, with the
shift-mode hold step and the routed repair stage that the lane's first
sign-off led to (the record of that sign-off). Sign-off then ran on the
repaired database with the bench of fcf54f2.

Flow
----

.. csv-table::
   :header: stage, time, result

   synthesis to the views after the tree, 28 min 44 s, "setup met, hold +10.0 ps after the tree"
   global route, 17 min 34 s, "no overflow (M2 72.4%, M3 48.2%, M4 51.4%), 350 hold buffers"
   shift-mode hold at the fast corner, in the above, "-97.8 ps on 39 endpoints to +9.9 ps, 130 buffers"
   shift-mode hold at the slow corner, in the above, "+16.7 ps, nothing to repair"
   detailed route, 93 min (peak 19.5 GB), "19,361, 2,118, 1,448, 25, 1, 1 and 0 violations"
   routed repair, 70 min, "433 nets rerouted, 457, 97, 90 and 0 violations"
   finish and views, 11 min 48 s, "final report: setup +29.47 ps, hold +9.16 ps"

The routed repair stage read the extracted parasitics one session a corner
and mode:

.. csv-table::
   :header: session, before, after, cells added

   "fast, shift", hold -9.69 ps, hold +10.0 ps, 173 hold buffers
   "fast, func", hold +4.04 ps and 3 slew nets, hold +10.0 ps, "3 slew buffers, 39 hold buffers"
   "typical, shift and func", "hold +15.2 and +17.0 ps", unchanged, 0
   "slow, shift", hold +19.8 ps, unchanged, 0
   "slow, func", setup +1.60 ps, setup +29.78 ps, "2, and Vt swaps in place"

Its detailed route of the changed nets took about 45 minutes, 10 of them
for pin access, because the router visits the whole lane in every pass.

Sign-off
--------

Sign-off's slack item passes in both modes at every corner:

.. csv-table::
   :header: mode, corner, setup (ps), hold (ps)

   func, SS, +29.5, +24.2
   func, FF, +223.8, +9.2
   func, TT, +161.6, +16.9
   shift, SS, +681.0, +20.4
   shift, FF, +692.0, +7.3
   shift, TT, +689.4, +16.2

The electrical item, which failed on slew at the lane's first sign-off,
passes. The structure item finds ``rx_fs`` read. Both items failed only on
their stale pending rows, which are removed. The whole run (all checks but
mutants, which ran on their own at the same bench) ended::

  SIGNOFF FAIL eos_lane (not signed off): 20 passed; failed: structure, power, ir, slack, record; open: gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults; not run: mutants

.. csv-table::
   :header: item, verdict, note

   "lock, placement, size, design, equiv, lvs, crossings, parasitics, electrical, corners, grid", PASS, "equivalence with scan_en at 0; LVS traced, the kit has no deck"
   "exceptions, clocks, constrained, sdc, bench, routing, coverage, rtl", PASS,
   drc, PASS, "36 of 160 windows; 10,454 markers in 15 rules that stock blocks break too, not judged"
   "structure, slack", FAIL, "only on their stale pending rows"
   gatesim, OPEN, "every seed1 run passes; every all-ones, seed2 and seed3 start fails in the first two core cycles of the initial reset"
   "power, ir", ERROR, "the gate-level workload run for the activity had no verdict after 40 minutes"
   record, FAIL, "12 figures not yet in runs/signoff.csv"
   mutants, OPEN, "21 of 30 (whole draw, 70% against 85%), 16 of 20 (control, passes), run on its own in 7,953 s at 4 threads"

The random starts fail because the bench checks the ports from the first
core cycle of the initial reset, while the registers behind them are
cleared by synchronous resets only at the edges that follow. The interface
specification does not say from which edge the ports are quiet. From the
error times the netlist looks correct and the specification and the bench
at fault, but this has not been checked against the netlist's reset paths,
and neither has been changed yet.
The power and IR time-out fell on a machine that was also compiling a
gate-level simulation for the idle power check; the lane's configuration
now has ``patience = 3``, not yet run.

Own checks on the routed lane
-----------------------------

``make checks-lane CHECK_LANE_STAGE=6_final`` with the routed parasitics:

::

  CHECK scan_shift PASS 32 chains, 10028 of 10028 scan flops, lengths 223 to 320
  CHECK slvt_share PASS 1.2% SLVT of 62800 logic cells (limit 32%)
  CHECK utilization FAIL eos_lane 63.5% (target 58%, within 4 points)
  CHECK gray_bus PASS 2 buses, longest 427.1 ps (limit 700), spread 12.0 ps (limit 250)
  CHECK clock_tree PASS slow, core_clk insertion 306.0 ps (limit 595) skew 57.6 ps (limit 80), rx_clk insertion 177.0 ps (limit 350) skew 22.0 ps (limit 80)
  CHECK clock_tree PASS fast, core_clk insertion 215.8 ps (limit 595) skew 51.6 ps (limit 80), rx_clk insertion 122.9 ps (limit 350) skew 21.4 ps (limit 80)

Utilization stays above its band, because the outline was sized without
the clock tree, the hold buffers and the repair's cells. A larger outline
changes the lane's abstract and therefore the top's floorplan.
