eos_top grid mend, placement 10 to detailed route 13
====================================================

The top of RTL 39e9513 on the views of lane detailed route 6, on a machine
that had kept the last session's databases (top clock tree 10 and its
lane views).

Global route 11 and the drop in the channels
--------------------------------------------

`make top-grt FLOW_CORES=12` ran on top clock tree 10 (01:20 to 02:05 on
2026-12-25): no overflow on any layer (18.72% of the routing resources
used, 2,531,098 um), setup +0.004 ps after the stage's repair (132
buffers, 415 cells resized from -103.1 ps), hold -22.57 ps before the
hold step and +9.70 ps (func) after it. It was not routed further.

Sign-off 1 of the top had read its worst static drop at the west ends of
the 10 um channels between the lanes, on cells in the row next to a lane:
6.12% on VSS at an rx clock mux (2.997, 85.86) and 3.78% on VDD at a line
chain buffer (2.403, 171.45), against 2% at the top. An OpenROAD static
analysis of VSS on global route 11 (a scratch run, not the sign-off's:
default input activity 0.1, the kit's layer resistances as sign-off sets
them, the lanes and SRAMs without power) found the same place and the
cause:

.. code-block:: text

   PHY_EDGE_ROW_311_1_Left_4786          2.214   86.40   10.43 mV
   g_rx_clock[2].u_rx_clock_mux/_4_      3.375   86.40   10.43 mV
   TAP_TAPCELL_ROW_311_1_10897          27.162   86.40    9.33 mV
   TAP_TAPCELL_ROW_311_1_10898          52.110   86.40    8.16 mV
   TAP_TAPCELL_ROW_311_1_10899          77.058   86.40    7.01 mV

The drop falls along the row's VSS rail (y 86.40, the top rail of the
channel between lanes 3 and 2, 2.06 um below lane 2) towards the
channel's east end, so that rail had no connection in the channel. Read
from the database: the core grid's M5 straps stop at the lanes' 2 um
halo, the VSS straps at y 86.415, 15 nm past the rail's centre, and the
rail has no via stack (VIA23, VIA34, VIA45) at the straps read (x 3 to
8 um), where every other rail of the channel has one at each strap. The
channel's bottom rails had theirs (the straps start 23 nm before their
centres).

The lanes' grid now takes a 1.5 um halo south and north (flow f418b2d).
On the new floorplan each of the three channels has a via stack on both
of its outermost rails at the strap read at its west end, and pdngen still ends each strap at
its last via, so the straps stand where they stood, 2.04 um or more from
the lanes' south edges and their M5 scan pins.

The same scratch analysis with each lane drawing 24.13 mW (lane sign-off
5's workload power) and each SRAM the power that the limits state put
the worst VSS drop at the lanes' own nodes and in GFP; with the channel
rails mended it read:

.. csv-table::
   :header: M8 and M9 pitch, lanes (mV), worst standard cell, rx clock mux of lane 2 (mV), average (mV)

   25 um, 13.8, "7.0 (u_gfp, 522.4, 139.3)", 0.04, 2.1
   12.5 um, 8.5, "4.7 (u_gfp, 522.4, 139.3)", 0.04, 0.9

2% of 0.7 V is 14 mV. No signal is routed above M7, so M8 and M9 now run
at 12.5 um (flow f418b2d). These are estimates with a default activity;
the figure that counts is the sign-off's ir check on the final layout,
which has not been run on this grid.

Placement 10, clock tree 11 and global route 12
-----------------------------------------------

The grid change needed the floorplan again; `make top-grt FLOW_CORES=14`
ran from the grid step (02:33 to 03:52). The tree stage's report gives
setup -0.65 ps and hold +7.65 ps, the figures of tree 10 (the databases
themselves were not compared). The tree's mean
insertion of core_clk at the slow corner is 665.3 ps on the ungated
branch (633.2 to 708.2), 624.6 ps behind the GFP gate and 631.5 ps
behind the read gate, against 595 ps; at the fast corner 448.7, 420.2
and 427.0 ps. rx_clk reaches the lanes' pins 58.2 to 127.0 ps after its
port at the slow corner.

Global route 12: no overflow (18.72%, 2,531,117 um), setup -0.05 ps
after the stage's repair (from -103.1 ps). The hold step put 982 buffers
in chains before 857 functional endpoints (+9.70 ps after it) and 627
before 98 shift endpoints; five shift endpoints stay under the margin,
u_fifo/client_valid and u_fifo/ready_last[0] to [3] at -6.8 to -37.4 ps,
where the functional setup slack left (4.7 to 53.8 ps) allowed no more.
The routed repair's fast shift step repairs hold again on the route.

Routed repair, one round
------------------------

The routed repair of the top ran in two rounds before: the second put a
buffer on each port net that meets a lane pin alone (the scan ports and
the rx resets), on the first round's routed database, with its own
extraction and route. On a new route both go into one round: the
"outputs" steps (the port buffers with setup sizing at the slow corner,
then hold at the fast one) follow the four repair steps, and one route
serves them. The repair and the route are file stages of their own
(5_4_eco_repair.odb, 5_4_eco.odb), so a stopped route starts again from
the repaired database, and within the repair the extraction leaves a
stamp and each step its own database, so a stopped repair goes on from
its last finished step (flow 98b5e2d). The second round's recipe stays in
flow.mk out of the chain.

Detailed route 13
-----------------

`make top-route FLOW_CORES=14` from 03:52, with lane sign-off 6 beside it
at 3 threads under nice. The route converged in eight passes with no
violation left (5_2_route.log):

.. csv-table::
   :header: pass, minutes, violations after it

   pin access and setup, 5.1, n/a
   0, 31.1, "104,769"
   1, 39.5, "26,946"
   2, 29.4, "24,074"
   3, 16.7, "1,435"
   4, 3.3, 65
   5 and 6, 0.5, "13, 13"
   7, 1.7, 0

The step took 2 h 10 min (7,797 s; 22 h 25 min of CPU in the router),
peak 47.4 GB (with the swap file), and ended with 2,142,077 um of wire
(M2 336,195, M3 575,365, M4 486,458, M5 275,446, M6 420,031, M7 48,580
um) and 2,628,179 vias. Detailed route 12 took 3 h 28 min for seven
passes; its first pass counted 110,176 violations in 48.5 minutes.

The routed repair (`make top-eco FLOW_CORES=14`) started at 06:03. In the
flow's figures on its extraction (5_4_eco.spef), with the nets that a
step changed estimated from their placement:

.. csv-table::
   :header: step, hold before (ps), setup before (ps), what it did, hold after (ps), setup after (ps)

   fast shift, "69 endpoints failing", n/a, "654 cells (hold buffers)", +10.00, +576.40
   fast func, "-157.50 (133 endpoints failing, the line inputs among them)", +202.89, "1,444 chain buffers before the 132 line inputs in three rounds (132, 11, 0 pins under the margin), three buffers for slow loads", +10.00, +204.37
   slow shift, +8.57, +465.01, "nothing added", +26.84, +465.01
   slow func, +8.57, -70.91, "23 cells; three placement buffers from BUFx3 to BUFx6f", +26.84, +2.07
   slow outputs, +9.57, "-16.73 (u_gfp/s1_context[1]; the scan outputs +95.95)", "260 port buffers (128 lane outputs, 132 lane inputs: scan_in and rx_rst_n)", +9.57, +2.07
   fast outputs, -8.21 (1 endpoint), n/a, nothing added, +10.00, n/a

The slow outputs step read -16.73 ps before it where the slow functional
step had left +2.07 ps; both estimate the nets changed since the
extraction, and the cause of the difference was not read. One slew stays
over the 320 ps limit at the slow corner, at u_lcas/_17237_/Y (338.65
ps), an INVx1, which the step's driver swap leaves since it swaps
buffers only. The repair's route started at 06:43 and had not ended when
this stop came; the repaired database (5_4_eco_repair.odb) stands in the
build folder.
