eos_top routed repair 2: the line inputs' hold
==============================================

The routed repair of the top was run again from the filled database of
detailed route 12 (RTL 39b8aa3, lock-up latches 8a909bf, flow 584706d),
with the extracted parasitics of routed repair 1 and the lane's routed
views, at 14 threads, on a machine that had kept the last session's
databases. Its flow is that of a459403: each lane line pin that misses
hold gets a chain of buffers in front of it.

The line inputs
---------------

Routed repair 1 left all 132 line inputs (rx_data and rx_fs of every
lane) missing hold at their lane pins, by up to 142.84 ps at the fast
corner. repair_timing leaves nets driven by ports (RSZ-0064), and
insert_buffer refused the lane pin (RSZ-3017). The functional steps now
make the chains in the database (flow/scripts/routed_eco.tcl): the
endpoint's pin is taken off the port's net, the buffers
(BUFx2_ASAP7_75t_R) are made and linked one after the other in the
nearest free stretch of rows, and the chain is timed again, in up to
three rounds, with 12 ps a buffer assumed at the fast corner and 24 ps at
the slow one. The links keep the port nets' dont_touch, so no later
repair takes them off.

The lanes stand against the die's west edge with their line pins near
their south edges, 2.2 um from the ports. A chain can only stand in the
10 um channel between two lanes, and both its wires climb the 2.16 um
strip between the die's edge and the lane.

The first functional step with chains (03:53 to 04:45) put 1,419 buffers
in front of the 132 pins, in three rounds (132, then 7, then no pin
under the 10 ps margin). Its incremental global route then searched for
25 minutes and stopped:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The southern lane's pins face the die's south edge, where no row lies,
so its 33 chains stood in the channel above it and their 66 wires
climbed 70 um of the strip. Three trials on a copy of the shift step's
database placed 11 buffers for each pin, without timing, and ran the
same incremental global route with congestion allowed (2 threads each):

.. csv-table::
   :header: trial, the southern lane's chains, overflow, wire of the rerouted nets (um)

   all, "in the channel above the lane, ports beside the lane", "still searching after 15 min, stopped", n/a
   east3, "in the rows east of the lane", 0, "75,623 (the lane's wires run about 1,100 um each)"
   port3, "in the channel above the lane, its line ports moved beside that channel", 0, "61,245"

The step therefore moves the southern lane's 33 line ports 75.36 um up
the west edge, beside the channel above it, in their order and on their
M4 tracks, before its chains are made; there only each chain's last
wire climbs the strip. A rebuilt top places those ports there from the
start (flow/scripts/top_pins.tcl; on the top's floorplan database the pin
placer put rx_fs3 and rx_data3[0], the two read back, at 80.93 and
81.02 um, inside the channel's 77.90 to 87.94 um).

Steps
-----

After the fast shift step, one functional step ran without chains
(04:53 to 05:02, flow with the chains switched off) and was superseded;
the steps that make the database are:

.. csv-table::
   :header: step, run, hold before (ps), setup before (ps), what it did, hold after (ps), setup after (ps)

   fast shift, 03:41 to 03:51, -34.73 (636 endpoints under the margin), +548.20, "484 hold buffers, 684 cells in all", +10.00, +548.20
   fast func (no chains), 04:53 to 05:02, -142.84 (132 failing), +205.08, "6 slew, 4 hold buffers", -142.97, +205.05
   slow shift, 05:02 to 05:09, +24.19, +443.90, nothing, +24.19, +443.90
   fast func, 05:09 to 05:20, -142.97 (132 failing), +205.05, "33 ports moved, 1,419 chain buffers in three rounds (132, 7, 0 pins under the margin)", +10.00, +205.05
   slow func, 05:20 to 05:33, +24.19, -60.08, "6 cells, 126 resized (110 to another Vt)", +24.35, +2.62

After the fast functional step the line inputs' hold slack was +10.43 ps
at the worst (lane 0), +12.70 (lane 1), +11.75 (lane 2) and +30.54 ps
(lane 3, whose chains carry 75 um of wire back to the lane). Their setup
slack at the slow corner stays above 1,569 ps. These are the flow's
figures on the extracted route, with the new nets estimated from their
placement.

Four slews at the slow corner are left over the 320 ps limit, on
placement buffers that drive three or four lane pins along the lanes'
east edges: place45007 (343.03 ps, core_rst_n of lanes 1 to 3),
place40160 (332.01, cfg_wdata[18]), place40144 (326.17, cfg_addr[3]) and
place40157 (324.88, cfg_wdata[21]). The step's own slew repair buffers
the loads of a violating input pin, and these violate at the driver's
output, so nothing repaired them. The functional step now swaps such a
buffer for one of at least twice its drive in the same Vt. One more
slow functional step ran on the repaired database with that change
(flow 5c06250, 08:37 to 08:47, after the route's tries below): place40144, place40157
and place40160 went from BUFx3 to BUFx6f and place45007 from BUFx2 to
BUFx4 (all LVT). With the changed nets estimated from their placement,
setup read -41.72 ps before the step and +2.01 ps after it (27 cells
resized, 22 of them to another Vt), hold +24.35 ps, and no slew or
capacitance over its limit was left.

The repair's route
------------------

The route step takes the wires off the 2,954 nets that the repair
changed and routes them again with the rest of the wires in place
(detailed_route at 14 threads, about 46 GB reported in its first pass).
Pin access took 9 to 14 minutes a try. Two tries stopped on a pin
without an access point, each time on the scan-enable pin of a flop
whose net the repair had not changed and none of whose neighbours had
moved or changed master (read from the databases before and after the
repair):

.. code-block:: text

   try 1, at 10% of the first pass:
   [ERROR DRT-1231] Pin u_lcas/g_queue\[1\].entry\[0\]\[0\]$_SDFFCE_PN0P_/SE does not have access point
   try 2, between 80% and 90% of the first pass (36 minutes in):
   [ERROR DRT-1231] Pin g_writer\[0\].u_writer/g_bank\[1\].slot_data\[124\]$_DFF_P_/SE does not have access point

The step then takes the wires off each such pin's net as well and tries
again. Try 3 (from 06:39) passed both pins and was converging when a
third such pin stopped it at the end of its third pass:

.. csv-table::
   :header: pass, minutes, violations after it

   0, 36.5, "5,877"
   1, 39.7, 424
   2, 2.3 (to 90%), "324 at 90%, then DRT-1231"

.. code-block:: text

   [ERROR DRT-1231] Pin u_read/ring\[0\]\[107\]$_DFFE_PP_/SE does not have access point

All three pins are scan-enable pins of scan flops (SDFHx1), on nets of
the scan-enable buffer tree. Try 4 started at 08:12 with the three nets
taken off as well; it could not end before the session's close (pin
access and two passes alone take about 85 minutes) and was stopped in
its pin access, so the routed repair has no routed database yet.

A pin access run of its own (pin_access at 14 threads, 500 s) on the
repaired database, after the same 2,954 nets had their wires taken off,
gave every one of the 744,932 signal pins of the standard cells a
preferred access point, the three scan-enable pins included. The
router's stops therefore do not come from its pin access step alone;
what takes the access away during the passes is not found. Not tried
yet: taking off the wires of every net on the scan-enable tree before
the route, or taking off the wires of the nets near each stopped pin.

Route try 5: every scan-enable net rerouted
-------------------------------------------

Flow b3e0416 (EOS_ECO_REROUTE_SCAN_ENABLE = 1 in the top's configuration).
All three stops were at SE pins of SDFHx1, which are 21,062 of the top's
744,932 signal pins (2.8%); three of three at random is not credible, so
the route step now takes the wires off every net that reaches a scan
flop's SE pin (499 nets, 22,060 pins) besides the 2,983 nets that the
repair changed and the three listed pins' nets. The route of
5_4_eco_repair.odb (routed repair 2 with its last slow functional step)
ran at 14 threads from 10:55 to 12:24 on 2026-12-23:

.. csv-table::
   :header: pass, minutes, violations after it

   pin access, 8.6, n/a
   0, 35.3, "10,981"
   1, 31.6, 937
   2, 5.8, 440
   3, 2.7, 7
   4 to 6, 1.0, "3, 3, 0"

76.4 minutes for detailed routing, peak 47.7 GB (with the swap file),
no DRT-1231, no violation left, 441,838 filler cells. Wire 2,181,061 um,
2,591,143 vias (M2 334,237, M3 578,177, M4 490,577, M5 296,567, M6
420,972, M7 60,529 um).

Final stage and GDS
-------------------

The final stage (do-finish, 12:24 to 12:37) wrote 6_final.odb, .def,
.spef, .v and .sdc: 655,762 instances with fill, 21,064 flops, 22,488
repair buffers, 1,411 clock buffers and 1,080 clock inverters, 26
macros (22 SRAMs and four lanes). Its own timing report reads the
flow's SDC, which leaves the scan enable free and so mixes the modes: it
gives -491.74 ps on the scan outputs' 700 ps budget (both modes' paths
in one check) and +4.18 ps of hold. These are not the sign-off's
figures; `signoff` reads each mode's own SDC.

The first GDS merge stopped: the top's configuration gave the lane's LEF
but not its GDS, and the merge refused an empty eos_lane. With
ADDITIONAL_GDS set to the lane's 6_final.gds (flow 4e1c3e3) the merge
passed (12:46 to 12:48), and runs/eos_top_routed.png is drawn from
that GDS.

Sign-off 1 of the top (first GDS)
---------------------------------

`signoff run signoff/eos_top.toml --only timing` (and `--only layout`,
`--only logic,decks`, each with its own --out, -j 4 each, side by side)
on the first GDS, flow 11bc5a3, from 12:47 on 2026-12-23. The check
lines are in runs/top-signoff-1-2026-12-23.txt. The timing run ended
(4,451 s); the layout and logic runs were stopped before drc and routing.

- Hold passes in both modes at every corner.
- setup/func/SS: -33.8 ps, 28 of 45,396 endpoints, -0.285 ns in all
  (bank writer data to u_read/rd_data); the flow's own extraction of the
  same route gives -33.81 ps on the same path.
- output_setup: the scan outputs miss the functional 700 ps bound by
  491.7 ps (SS), 295.1 ps (TT) and 194.2 ps (FF). Each runs from a lane's
  pin on its south edge, along the channel and the strip beside the
  lane, to a scan_out port on the west edge, with no buffer: 142 fF and
  1.74 ns of slew at the port.
- electrical: 55 pins over the 320 ps slew limit at SS, the worst at the
  scan_in ports (523.7 ps); port_buffers: 260 ports meet a lane pin with
  nothing between (rx_rst_n0 to 3, 128 scan_in, 128 scan_out).
- macros: the lane's LEF differs from the one the layout was made with
  in 12 places (Vt implant obstructions among them). Not read further.
- ir: 6.12% on VSS and 3.78% on VDD against 2%, the peaks 2.4 to 3.0 um
  from the die's west edge, in the strip beside the lanes (rx clock
  muxes, line chains). Not read further.
- crossings: 152 crossings without an entry and the reset entry failing
  on the lanes' reset pins; entries added to signoff/eos_top.toml, not
  run since.
- rtl: 4,097 of 20,929 registers' next states and 13 macro inputs differ
  from the RTL, while equiv passes. Not read further.
- routing (the layout run's tiles, read at 15:20 before the run ended):
  581 violations in 22 tiles (354 Lef58EolKeepOut, 63 Metal Spacing, 63
  Corner Spacing, 51 Lef58SpacingEndOfLine, 50 Min Width, on M2 and M3,
  for example at 232 to 257 um east among the bank writers and the read
  controller), where the ECO route reported none. Not read further.
- Passed: parasitics, corners, placement, grid, power, structure, equiv,
  lvs; size stays open as before.

Own checks on the first GDS
---------------------------

- utilization: PASS, 53.6% (target 52%, within 4 points).
- slvt_share: PASS, 1.2% SLVT of 445,968 logic cells, with the lane's
  final database (a first run with the lane's placed database read 0.5%;
  the top's checks now name the final one).
- clock_tree (flat): stopped on ORD-2010, no figure; mended, not rerun.
- flat_timing, func slow only: FAIL, setup -853.2 ps, hold -198.6 ps,
  1,806 loaded drivers without parasitics (nets that cross a lane's edge).
  The worst paths are the lanes' own crossings. The lane exceptions that
  the check now applies reached lane 0 alone (the hierarchical link names
  each lane copy's module apart: eos_lane, eos_lane_g_lane[1].u_lane, and
  so on), and lane 0's crossings left the worst paths; the check finds
  every lane since dd0493a, and that run had not ended at this stop.

Second ECO round (5_5_eco)
--------------------------

Flow b3cfc07 and later: routed_eco.tcl's mode "outputs" on 5_4_eco.odb
with its own extraction (5_5_eco.spef): a BUFx4 on every port net that
meets a lane pin alone, at the free row place nearest the lane's pin (an
output) or the port (an input), then the parasitics set up again, setup
by sizing and the drivers of long wires at SS, and hold at FF. A first
try with only the scan outputs buffered, placed by the row under the
pin, put the southern lane's buffers in the channel above it and left
-79.8 ps on scan_out[125] in the flow's estimate; the second stopped on
EST-0104 in its setup repair, before the parasitics were set up again.
The third started at 14:52. Its slow step put in 260 cells (256 port
buffers, the rest from setup sizing and four drivers of long wires made
stronger) and its fast step 82 hold buffers; in the flow's figures on
the extraction, with the new nets estimated from placement: setup +2.04
ps at SS (the scan outputs and the 28 core_clk misses met), hold +30.34
ps at SS and +8.63 ps at FF, one slew left over the limit at SS
(u_regs/_4626_, an INVx2, 350.4 ps; the step swaps only buffers). Its
route (694 nets, 8 threads, scan-enable wires left in place) started at
15:14 and stopped at 15:36 in its first pass on DRT-1231 at
u_lcas/g_queue[1].entry[0][0]/SE, the pin that had stopped the first
round's second try too, although the first round had routed its net
afresh. A pin on a scan-enable net thus fails whenever its wires stand,
whoever routed them, so the second round now takes those nets' wires off
as well (flow.mk). That route started at 15:37 at 12 threads and could
not end before this stop.
