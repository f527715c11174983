eos_top detailed route 12 and routed repair 1
=============================================

The top of RTL 39b8aa3 (lock-up latches 8a909bf, flow 584706d), from
global route 9 and its hold step, was routed in detail at 14 threads on
a machine that had kept the last session's databases. Nothing else heavy
ran beside the router until its fourth pass, when the lane's gate-level
runs started at three threads under nice.

Resumed route
-------------

`make top-route-resume` was run first, from the snapshot of detailed
route 11's first pass (drt_iter0.odb). The router did not keep the
snapshot's wires. Its first pass counted the same violations at each
tenth as a fresh run (8 at 10%, against 7), so it was routing every net
again, and ten minutes in it stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_regs/group_fcs_errors\[31\]$_SDFF_PN0_/SI does not have access point
   [ERROR DRT-1231] Pin g_writer\[2\].u_writer/g_bank\[1\].slot_age\[67\]$_SDFFE_PP0N_/D does not have access point
   Error: top_route_resume.tcl, 32 DRT-1231

A snapshot therefore saves no pass, and the record of detailed routes 8
and 9, which expected the resumed router to keep the wires for three
passes, was wrong on that point. The target and its script were removed.
The route still writes a snapshot after every pass for reading a pass's
violations.

Detailed route 12
-----------------

Pin access took 10 minutes. The route converged in seven passes with no
violation left (5_2_route.log):

.. csv-table::
   :header: pass, minutes, violations after it, memory reported (GB)

   0, 48.5, "110,176", 43.4 (peak 47.8)
   1, 62.6, "28,078", 40.4
   2, 47.5, "25,047", 38.7
   3, 28.8, "1,678", 36.3
   4, 6.3, 127, 35.3
   5, 2.2, 8, 34.9
   6, 0.2, 0, 34.8

The whole step took 12,498 s (3 h 28 min, 38 h 20 min of CPU) and ended
with 2,142,425 um of wire and 2,578,419 vias. The first pass repeated
detailed route 11 exactly (110,176 violations) in 48.5 minutes against 75
there, where the lane's jobs shared the cores. check_antennas found no
violation, since the kit has no antenna rules.

Routed repair 1
---------------

The routed repair (flow/flow.mk's top-eco recipe, run stage by stage)
extracted the filled database in 5 minutes and then repaired one corner
and mode a session, on the lane's routed views:

.. csv-table::
   :header: step, minutes, hold before (ps), setup before (ps), cells added, hold after (ps), setup after (ps)

   fast shift, 11, -34.73 (636 endpoints under the margin), n/a, "484 hold buffers", +10.00, n/a
   fast func, 10, -142.84 (132 failing), +205.08, "3 hold, 3 slew buffers", -142.95, +205.03
   slow shift, 7, +20.10, +443.90, 0, +20.10, +443.90
   slow func, 11, -175.90 (132 failing), -60.08, "15 buffers, 126 cells resized (110 to another Vt)", -175.92, +2.40

Two faults came out of it.

Every line input misses hold at its lane pin: 132 endpoints, rx_data and
rx_fs of all four lanes, down to -142.8 ps at the fast corner and
-175.9 ps at the slow one. The locked port budget lets the line's data
change at its clock edge (input 0 to 1.45 ns), the port sits 1 ps of
wire from the lane's pin, and the lane's fast view asks for the data
58 to 67 ps after the clock at that pin, which itself arrives 41 to 69
ps after the port through the rx clock mux:

.. code-block:: text

   0.00    0.00 v input external delay
   1.18    1.18 v rx_data0[28] (in)
   ...
  16.22   41.23 ^ g_lane[0].u_lane/rx_clk (eos_lane)
   8.00   49.23   clock uncertainty
  67.33  116.56   library hold time
                -115.37   slack (VIOLATED)

repair_timing leaves nets driven by a port alone (RSZ-0064), so the
inputs need about 150 ps of delay each from a chain of buffers beside
the lane pins, which the setup budget allows (1,745 ps of setup slack at
the slow corner). A step that puts buffers one at a time in front of
each lane pin (insert_buffer -load_pins) was tried on a copy of the
repaired database at the fast corner, and stopped at its first buffer:

.. code-block:: text

   [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin 'g_lane\[0\].u_lane/rx_data[31]'

The step was taken out again. The chain's first buffer has to be made
by editing the database (a new instance after each port), after which
insert_buffer can extend it. The hold step on the global route
did not show these misses, because it read the lane's views after its
clock tree; the routed views ask for more.

The scan_mode net had no buffer. Both modes hold scan_mode by case
analysis, so the port buffering and repair_design passed it by, and its
port drove 15 pins across the die: slews of 0.7 to 2.0 ns at the clock
muxes, the reset synchronizer and the lanes. The functional step now
lifts the case analysis for its repair_design (flow/scripts/routed_eco.tcl);
in the slow func step that inserted 15 buffers in 12 nets, and only four
slews of 325 to 343 ps on placement buffers' outputs were left.

Not run
-------

The routed repair's route started at 01:43 and was stopped with the
session during its first pass (21 violations at 10% of it). The final
stage, sign-off of the top, its own checks and the GDS did not run.

Lane gate-level runs
--------------------

`signoff run signoff/eos_lane.toml -j 3 --only gatesim` on lane detailed
route 5 (RTL 39b8aa3 with the lock-up latches) passed all 56 runs, 28 on
the synthesized netlist and 28 on the final one, from 00:11 to 02:22
beside the router and the repair.
