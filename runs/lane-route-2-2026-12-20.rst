eos_lane detailed route, second attempt
=======================================

The lane of the RTL at c618681 was taken from synthesis through detailed
routing with 4 threads. Three flow changes (commit
0a554d3) came from a study of the first attempt (RTL of f9231f7), whose
detailed router left 28,917 violations after a first pass of 58 minutes at
6 threads.

Cause
-----

The first attempt's violations were almost all on M2 and M3, and of the
kinds that crowded tracks give (end-of-line keep-out, spacing, shorts).
Three things crowded them.

The lane's power grid joined every M2 rail to M5 straps on a 2.16 um pitch.
Each joint is a V2 to V4 stack with a 0.10 um M3 pad and a 0.09 um M4 pad,
22,838 of them, so every strap column closed three M3 tracks over the full
height of the lane and cut the M4 tracks along the rails every 2.16 um. The
global router does not count these pads (its M3 and M4 resources were
reduced by 26.5%, which is the stock adjustment of 0.25 and little else),
and the detailed router found 2,306 M3 spacing violations.

``scan_en`` was a single net of 9,801 pins, driven straight from its port.
``buffer_ports`` passed it over, and ``repair_design`` does not repair a net
that a port drives, so it reached every scan flop with 63 ns of slew and lay
in every routing tile (DRT-0120).

The stock adjustment of 0.25 on every layer left M5 and M6 nearly empty
(3.8% and 6.1%) while M2, which also carries pin access, held 186,212 units
of demand.

The cells themselves were not the problem. In 5 um bins the placed lane is
62% dense at the median, 70% at the 95th percentile and 84% at worst, with
about 16.5 pins per um2 and no cluster to pad. Placement density and cell
padding were left alone, since the lane is already at 60% after placement
and padding would raise it further.

Fix
---

* The M5 straps stand 10.8 um apart, which leaves 4,752 stacks. At 30 mW
  the lane's own drop is estimated at about 0.3% (rails 0.35 mV, stacks
  0.2 mV, straps 0.3 mV, M5 to M6 vias 0.9 mV), against its 1.0% share.
* A root buffer is put on ``scan_en`` before the resize step, which then
  builds a tree of 230 buffers with at most 87 loads each.
* Global routing alone takes adjustments of 0.55 on M2, 0.4 on M3, 0.2 on
  M4 and 0.15 on M5 and M6, set in its pre-route hook so that the placer
  does not see them.

Global routing ended without overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              181831        131175           72.14%             0 /  0 /  0
  M3              378450        182479           48.22%             0 /  0 /  0
  M4              380739        192376           50.53%             0 /  0 /  0
  M5              411415         26082            6.34%             0 /  0 /  0
  M6              251684         48858           19.41%             0 /  0 /  0

Before and after
----------------

+--------------------------------+-----------------------+-----------------------+
|                                | f9231f7, 6 threads    | c618681, 4 threads    |
+================================+=======================+=======================+
| cells at global route          | 59,027                | 63,804                |
+--------------------------------+-----------------------+-----------------------+
| core                           | 189.05 x 70.20 um     | 190.51 x 71.01 um     |
+--------------------------------+-----------------------+-----------------------+
| V2 to V4 grid stacks           | 22,838                | 4,752                 |
+--------------------------------+-----------------------+-----------------------+
| M3 tracks before adjustment    | 596,934               | 665,704               |
+--------------------------------+-----------------------+-----------------------+
| ``scan_en``                    | one net, 9,801 pins   | 230 buffers, 87 loads |
+--------------------------------+-----------------------+-----------------------+
| M2 / M3 / M4 demand            | 186k / 178k / 108k    | 131k / 182k / 192k    |
+--------------------------------+-----------------------+-----------------------+
| M5 / M6 demand                 | 12k / 13k             | 26k / 49k             |
+--------------------------------+-----------------------+-----------------------+
| global route wire length       | 395,216 um            | 451,624 um            |
+--------------------------------+-----------------------+-----------------------+
| pin access                     | 8 min                 | 10.6 min              |
+--------------------------------+-----------------------+-----------------------+
| detailed route, pass 0         | 28,917 (58 min)       | 19,342 (39 min)       |
+--------------------------------+-----------------------+-----------------------+
| pass 1                         | not finished          | 2,314 (45 min)        |
+--------------------------------+-----------------------+-----------------------+
| pass 2                         |                       | 1,395 (36 min)        |
+--------------------------------+-----------------------+-----------------------+
| passes 3 to 6                  |                       | 23, 3, 3, 0 (17 min)  |
+--------------------------------+-----------------------+-----------------------+
| detailed route in all          | stopped               | 150 min, 0 violations |
+--------------------------------+-----------------------+-----------------------+
| routed wire length             |                       | 340,474 um,           |
|                                |                       | 657,260 vias          |
+--------------------------------+-----------------------+-----------------------+

After pass 0 the remaining violations were mostly M2 end-of-line keep-out
(7,140), and M3 spacing fell from 2,306 to 474::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
  EOL                  0    985      0     73      0     59      0      2      0
  Metal Spacing      225    352      0    474      0     89      0      2      0
  Short                0   1211     41    110      8    110      3     22      0
  eolKeepOut           0   7140      0    300      0    247      0      6      0

Timing and clock tree
---------------------

+---------------------------------+----------+-----------+------------+----------------+
| stage                           | WNS (ps) | TNS (ps)  | hold (ps)  | buffers added  |
+=================================+==========+===========+============+================+
| tree, before repair             | -36.4    | -930      | -26.4      | 531 clock      |
+---------------------------------+----------+-----------+------------+----------------+
| tree, after repair              | +3.0     | 0         | +9.9       | 1,595 hold     |
+---------------------------------+----------+-----------+------------+----------------+
| global route, before repair     | -27.8    | -823      |            |                |
+---------------------------------+----------+-----------+------------+----------------+
| global route, after repair      | +1.3     | 0         | +10.0      | 3 setup,       |
|                                 |          |           |            | 359 hold       |
+---------------------------------+----------+-----------+------------+----------------+
| shift mode hold                 |          |           | -43.6      |                |
+---------------------------------+----------+-----------+------------+----------------+
| shift mode hold, after          |          |           | +10.0      | 12 hold        |
+---------------------------------+----------+-----------+------------+----------------+

WNS and TNS are at the slow corner and hold at the fast corner, from the
flow's repair reports. The project's clock check on the tree's database,
with the placement's wire estimate, gives core_clk 362.4 ps of insertion and
92.8 ps of skew at the slow corner, over its 80 ps limit. The estimate uses
the platform's clock wire resistance of 51 ohm/um; with M5's resistance, as
the tree builder used, the same tree reads 316.0 ps and 56.7 ps (47.6 ps
fast), and rx_clk 184.3 ps and 17.1 ps. The routed figures are still to come.

Stage times at 4 threads: synthesis 4 min, floorplan 2 min, placement
11 min, tree with repair 4 min, global route with repair and shift-mode hold
17 min, pin access for detailed routing 11 min.

Sign-off items found early
--------------------------

A partial sign-off run on the globally routed database found the register
port's unused write bits (``cfg_wdata[31:19]``), its zero read bits
(``cfg_rdata[31:29]``) and ``me_mfi[3]``, which is MFI1's fixed bit, as
unread inputs and constant outputs. They are listed as allowed, with the
register map as reason. ``rx_fs`` is also unread, because the framer finds
the pattern without the hint that the specification has it use, and stays
open.

Not run or not checked
----------------------

The detailed route ended clean after seven passes, in 150 minutes with pin
access. The flow's final report, with parasitics extracted for each corner,
misses setup by 8.1 ps at the slow corner on one endpoint, the enable of the
root clock gate, which is clocked about 210 ps before the registers that
drive it. Hold is +3.4 ps::

  u_in_frame_core/data_out -> place7353..7351 -> _727_ (OR4x1) -> _729_ (OR4x1)
    -> u_core_gate_control/_17_ -> u_core_gate/u_cell/ENA   -8.11 ps (slow)
  tns max -8.11   worst slack min 3.44

No repair was run after routing. The timing views, the picture of the routed
lane, the project's own utilization and clock checks on the final database
and the whole sign-off run follow in one script and had not ended when this
record was written, so no sign-off timing, clock, DRC, LVS, IR or power
figure is given here. A gate-level
trial on the globally routed netlist was stopped after 75 minutes at one
core: its random starts seed2 and seed3 end at 0 ns on the bank writer's
overflow assertion, which checks while its reset register starts at a
random 1, and seed1 and the all-ones start passed where they ran.

Utilization is 63.25% after global routing, over the band of 54 to 62% for
the final database, because the outline is sized from the scan netlist
without the clock tree (232 um2) and the hold buffers (143 um2), while the
specification counts the clock tree in the lane's area. The outline was not
changed.

Setup repair on the routed lane
-------------------------------

The miss at the root clock gate was repaired on the routed database by a
scripted stage between detailed routing and the finish stage. It reads the
filled, routed lane, reads the constraints again with the tree built, so
that the port budgets count from the routed mean arrival, and extracts the
parasitics with the kit's rules, as the final report does. Extraction gave
the final report's figures exactly (-8.11 ps and +3.44 ps).

``repair_timing -setup`` was held to sizing (no buffering, cloning, buffer
removal or pin swap) with a 2 ps margin. It made one change, the second
OR4 on the path (``_729_``) from LVT to SLVT, and hold did not move::

  [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
  swapped _729_ OR4x1_ASAP7_75t_L -> OR4x1_ASAP7_75t_SL
  eco: 1 cells swapped in place, 0 moved, resized or added

A Vt swap keeps the cell's place and width, and the kit's LVT, RVT and
SLVT views of a cell differ only in their implant layers, so the routing
stands as it is. Legalization moved nothing. The stage stops with an error
if any cell moves, grows or is added, since no working partial reroute was
found in this OpenROAD (see below).

Two tools change the wires on the way. The repair drops the wires of the
five nets on the swapped cell, and extraction rewrites every wire without
the small patches that the detailed router added. The stage therefore
copies every signal wire back from the routed database. The repaired
database then writes a DEF whose nets are byte for byte those of the
routed lane, and whose components differ only in ``_729_``. The router's
checker (``drt::check_drc``), run in a 10 um window about the cell, finds
one violation there with either master and none on the cell's nets::

  eco: checker violations on them 0 with OR4x1_ASAP7_75t_L, 0 with OR4x1_ASAP7_75t_SL
  eco: all checker violations 1 and 1

+---------------------------------+-------------------+-------------------+
|                                 | before            | after             |
+=================================+===================+===================+
| setup, slow corner              | -8.11 ps          | +10.73 ps         |
+---------------------------------+-------------------+-------------------+
| setup TNS, slow corner          | -8.11 ps          | 0                 |
+---------------------------------+-------------------+-------------------+
| setup, fast corner              | +233.07 ps        | +233.07 ps        |
+---------------------------------+-------------------+-------------------+
| hold, fast corner               | +3.44 ps          | +3.44 ps          |
+---------------------------------+-------------------+-------------------+
| hold, slow corner               | +26.60 ps         | +26.60 ps         |
+---------------------------------+-------------------+-------------------+
| cells changed                   |                   | 1 (Vt swap)       |
+---------------------------------+-------------------+-------------------+
| routed nets                     | 0 violations      | unchanged         |
+---------------------------------+-------------------+-------------------+

Both columns are from the flow's final report, with parasitics extracted
for each corner::

  tns max 0.00
  tns min 0.00
  worst slack max 10.73
  worst slack min 3.44

The worst setup path after the repair runs from the
``me_ready`` port to ``u_event_queue/pending[14]``. Its slack is 10.73 ps
in the final report and 8.95 ps in the repair stage, which reads the
constraints again and so counts the port budget from the routed tree. The
repair stage took about 5 minutes at 4 threads and the finish stage
about 7 minutes, 6 of them in the final report.

Two ways of rerouting were tried first and failed. ``detailed_route`` on the
routed database did not keep the routing. It took 9.8 minutes for pin
access and then reworked every region, with 0 violations at 20% of its
first pass and 694,085 at 30%, at 22 GB, and was stopped at 40% after
11 minutes. Without the global router's incremental mode open, the
resizer crashed in the router's callback on its first swap (signal 11 in
``grt::GlobalRouter::addDirtyNet``), so the stage opens that mode and
leaves it open.

A partial reroute for cells that do move or grow is still to be found. No
sign-off run has been made on the repaired database.

.. image:: eos_lane_routed.png

The routed lane, layers M1 to M6, drawn from its GDS by
``scripts/layout_picture.py``.
