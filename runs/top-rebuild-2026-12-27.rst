Both levels from an empty build folder, the top on the RTL of 65a5816
=====================================================================

The machine was replaced, and the build folder with every result of both
levels was lost, the top's layout on the RTL of 0e472e9 among them (detailed
route 14, the routed repair and the violations step at one violation). The
lane was built again from its RTL of 39e9513, and the top from synthesis on
the RTL of 65a5816, which mends the line-rate defect of
runs/read-refusal-2026-12-27.rst.

The lane
--------

``make lane-views FLOW_CORES=8`` (flow at 65a5816) took 1 h 38 min from an
empty folder: lane detailed route 7. Its final report reads a worst slack of
+8.15 ps, as lane detailed route 6 did, and ``signoff run
signoff/eos_lane.toml --only lock,logic,layout,decks,timing,goals -j 5``
(lane sign-off 8, its physical parts) passes 21 checks with the figures of
lane sign-off 5:

.. csv-table::
   :header: figure, lane sign-off 8

   "setup, func SS", +8.8 ps
   "hold, shift FF", +4.6 ps
   wire length, "358,276 um"
   "static drop", "0.58% (4.09 mV)"
   workload power, 24.13 mW
   cell area, "8,746 um2"
   utilisation, 59.7%

Under the top's RTL of 65a5816 and the bench of ef9c06e, ``--only
design,bench,coverage -j 3`` passes (coverage 98.7% of lines and 98.4% of
branches) and ``--only gatesim -j 5`` passes 16 of 16 items in 5,719 s.
Mutants were not run: the draw that CI runs stands for them.

The top
-------

Synthesis 15 (65a5816) gives 195,818 cells. The place stage first stopped in
io placement: ``top_pins.tcl`` had been tried at the global level, and the
hook's procedure scope hid ``lane_box`` from ``against_die`` (mended in
0de7300). The ports then stand as 09c6729 meant: lane 0's line and scan
ports at y = 251 to 259 um in the channel below it (lane 1 ends at 250.8
um), lane 1's at 165 to 173 um, and the line ports of lanes 2 and 3 in the
channel between them (85.3 and 78.5 um).

Placement 13 ran at 8 threads. ``make top-units`` (the ORFS run target on
3_place.odb, slow corner, ideal clocks)::

  worst slack max -123.65
  tns max -7015.40
  UNIT u_gfp -> u_gfp                 n   5 worst -123.6  u_gfp/s4_taken[1] -> u_gfp/frame_event[0]
  UNIT u_read -> u_read               n 128 worst  -95.3  u_read/data_grant[7] -> u_read/rq_address[0]
  UNIT g_writer[0].u_writer -> u_read n 114 worst  -60.0  u_bank3 rd_out[27] -> u_read/entry_data[6][59]
  UNIT g_writer[1].u_writer -> u_read n  15 worst  -49.4
  UNIT g_writer[3].u_writer -> g_writer[3].u_writer n 32 worst -19.4

The read controller's path ran from the registered grants through the
refusal and the ring's read multiplexer into the request address. At
a16fed0 a retry takes its lanes and address from copies kept in the data
stage, with no change of function. The GFP path is 22 levels of mostly LVT
cells before the tree (the GFP RTL is that of 0e472e9, whose placement 12
read -44.8 ps there).

Clock tree 13 on placement 13 (the stage's own report): setup -0.93 ps, TNS
-3.90 ps, hold +8.56 ps, 7,047 hold buffers, 38 min 45 s. Mean insertion of
``core_clk`` at the slow corner by branch: 680.9 ps ungated, 635.0 ps behind
the GFP gate, 630.2 ps behind the read gate (spreads 41.0, 32.9 and 55.8
ps), against 595 ps, as in trees 9 to 12.

Global route 15: no overflow after 15 extra iterations, 2,600,298 um, 13 min
22 s in the router. Its setup repair ended at -138.76 ps with 7 endpoints
(RSZ-0062), all scan outputs of lane 2::

  scan_out[85] (output)   700.00  838.76 -138.76 (VIOLATED)
  scan_out[83] (output)   700.00  832.08 -132.08 (VIOLATED)
  scan_out[91] (output)   700.00  807.49 -107.49 (VIOLATED)

Each runs unbuffered from the lane's pin on its south edge (x = 150 to 200
um) to its port at x = 0 (91.7 fF, 1,055 ps of slew). The routed repair's
first round buffers every port net that meets a lane pin alone, so these
are left to it. The hold step then left func hold at +4.16 ps (9 endpoints
under the 10 ps margin, in GFP and u_regs) and shift hold at -49.9 ps on
five ``u_regs/request_data`` endpoints whose setup slack (about 33 ps)
allowed no more delay; global route 14 left -5.09 ps on the same five.

The top on the RTL of a16fed0 (placement 13b)
---------------------------------------------

The same flow in a second build folder at 4 threads, from synthesis on
a16fed0 (``make top-place FLOW_BUILD=... FLOW_CORES=4 TOP_LANE_VIEWS=``, the
lane's folder linked in)::

  worst slack max -74.74
  tns max -2076.00
  UNIT u_gfp -> u_gfp                 n  5 worst -74.7
  UNIT g_writer[0].u_writer -> u_read n 35 worst -67.9  u_bank3 rd_out[103] -> u_read/rd_data[63]
  UNIT u_fifo -> u_fifo               n  1 worst -24.7
  UNIT u_read -> u_read               n 39 worst -12.1

Clock tree 13b (4 threads, the stage's own report): setup met (0.00 ps, TNS
0), hold +9.82 ps, 29 min 17 s; mean insertion of ``core_clk`` at the slow
corner 664.2 ps ungated, 639.4 ps behind the GFP gate and 638.6 ps behind
the read gate. Global route 15b: no overflow, 2,648,819 um, 12 min 46 s in
the router. Its setup repair and hold step were running when the session
ended, so their figures are not known.

Not run on either top: detailed route, routed repair, final stage, GDS,
sign-off and the top's own checks. The top of a16fed0 (placement 13b and
on) is the one to carry on, being on the RTL of the tree and better before
the tree.
