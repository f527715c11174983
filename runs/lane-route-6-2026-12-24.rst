Lane detailed route 6, on the mended RTL
========================================

The lane was built again from its RTL of 39e9513, which carries the
mends of the slot engine, the group scan and the register block, with the
flow of 9232e85 (`make lane-views FLOW_CORES=8`). Every stage ran from an
empty build folder.

.. csv-table::
   :header: stage, time, result

   synthesis, 1 min 46 s, "64,503 logic cells after routing (own check)"
   placement, about 5 min, "timing-driven placement"
   clock tree, 3 min 24 s, "setup met after the stage's repair"
   global route, 6 min 29 s, "no overflow (M2 at 69.7%); setup +0.05 ps after repair, the worst endpoint u_group_scan/minimum[0][4]; hold +10.0 ps"
   detailed route, 46 min, "20,715 violations after the first pass, then 2,525, 1,807, 27, 5, 2, 1, 1 and 0"
   routed repair, about 30 min, "setup +9.04 ps (slow, func), hold +10.02 ps (fast); the first ECO route stopped on DRT-1231 at g_engine[2].u_engine/u_container_table/entry[15][32]/D, the second, with that net rerouted, ended with 0 violations"
   final stage and views, about 12 min, "worst slack +8.15 ps in the final report; abstract and one timing view per corner, each in its own session"

The worst setup endpoint at global route moved into the group scan,
whose position compares now work through a difference modulo
4096 x 2340. The routed repair left it met.

Own checks on the final database (`make checks-lane
CHECK_LANE_STAGE=6_final CHECK_LANE_SPEF=.../6_final.spef`):

.. code-block:: text

   CHECK scan_shift PASS 32 chains, 10029 of 10029 scan flops, lengths 223 to 320
   CHECK slvt_share PASS 2.0% SLVT of 64503 logic cells (limit 32%)
   CHECK utilization PASS eos_lane 59.7% (target 58%, within 4 points)
   CHECK gray_bus PASS 2 buses, longest 348.4 ps (limit 700), spread 173.7 ps (limit 250)
   CHECK clock_tree PASS slow, core_clk insertion 305.9 ps (limit 595) skew 42.4 ps (limit 80), rx_clk insertion 177.0 ps (limit 350) skew 19.0 ps (limit 80)
   CHECK clock_tree PASS fast, core_clk insertion 209.7 ps (limit 595) skew 36.2 ps (limit 80), rx_clk insertion 114.2 ps (limit 350) skew 10.9 ps (limit 80)

The Gray buses' bit-to-bit spread grew from 10.6 ps (lane detailed
route 5) to 173.7 ps, under its 250 ps limit; the cause is not read yet.

Lane sign-off 5 (`signoff run signoff/eos_lane.toml --only
lock,logic,layout,decks,timing,goals -j 6`, 1,679 s): 21 checks pass and
none fails; frozen, macros, antenna and goals have nothing to judge.

.. csv-table::
   :header: figure, value

   "setup, func SS (worst)", +8.8 ps
   "hold, shift FF (worst)", +4.6 ps
   "hold, func FF", +8.1 ps
   static drop, "0.58% (4.09 mV)"
   workload power, 24.13 mW
   utilisation, 59.7%
   cell area, "8,746 um2"

Not run on this layout: gatesim, coverage, mutants, the project group's
faults, levels, rebuilt and record, and idle power at the lane level.

The top was synthesized on the same RTL (193,545 cells) and placed on
this lane's views (top placement 9). Its failing endpoints at the slow
corner, counted by pair of units (`make top-units`):

.. code-block:: text

   worst slack max -65.86
   tns max -896.09
   UNIT u_fifo -> u_fifo                             n     30 worst    -65.9
   UNIT g_writer[0].u_writer -> u_read               n      3 worst    -46.6
   UNIT u_gfp -> u_gfp                               n      6 worst    -30.2
   UNIT g_writer[0].u_writer -> g_writer[0].u_writer n     22 worst    -21.6
   UNIT g_writer[3].u_writer -> g_writer[3].u_writer n      1 worst    -20.8
   UNIT u_read -> u_read                             n      2 worst    -18.7
   UNIT u_core_reset_sync -> u_lcas                  n      2 worst     -9.3

Top placement 8, on the RTL of 39b8aa3, read -71.2 ps. GFP's mended
delineation step gives six endpoints at up to -30.2 ps, within what the
tree and the repairs after it have met before.
