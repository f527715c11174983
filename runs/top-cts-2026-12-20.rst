eos_top clock tree and global route at 941 ps
=============================================

The top was taken through clock tree synthesis and global routing on two
placed databases, each on views of the lane after its clock tree: placement
A (RTL of 3c77f3c), to build and debug the stages, and placement 4 (RTL of
edd0f27). Every stage ran at 2 threads.

Clock tree
----------

The scan clock mux that drives ``core_clock`` and both root gates
(``u_read_gate``, ``u_gfp_gate``) are moved under the ``core_clk`` pin
before the tree is built, so that the ungated branch, both gated branches
and the four lane pins grow from one point. The SRAM clock pins are taken
off the clock nets first and joined afterwards to the leaf net of the
register nearest to each, so that they hang on the register tree and not on
a macro tree of their own. The tree uses SLVT BUFx24 and estimates clock
wires at M5's resistance, as in the lane.

The builder made four trees from the mux. On placement 4 they are:

+-----------------------+--------+--------------+---------------+--------+
| tree                  | sinks  | leaf buffers | clock buffers | levels |
+=======================+========+==============+===============+========+
| ``core_clock`` macros | 6      | 0            | 3             | 2      |
+-----------------------+--------+--------------+---------------+--------+
| ungated registers     | 2,517  | 144          | 175           | 5 to 6 |
+-----------------------+--------+--------------+---------------+--------+
| ``read_clock``        | 13,976 | 814          | 947           | 9 to 10|
+-----------------------+--------+--------------+---------------+--------+
| ``gfp_clock``         | 4,207  | 207          | 236           | 5 to 6 |
+-----------------------+--------+--------------+---------------+--------+

Sinks are the registers before the builder's balancing loads (1,076 dummy
inverters on leaf nets), and the tree took 165 s.

The macro tree holds the four lane pins and the two gates. The ``rx_clk``
ports reach the lanes through their scan clock muxes only, 62 ps at the
slow corner (120 ps for lane 3, whose mux stands further from its pin).

The first tree was about 100 ps longer than it needed to be. The clock path of a
read register on placement A, at the slow corner::

   60.9   60.9 ^ core_clk (in)
   29.4   90.3 ^ u_core_clock_mux/wire50943/Y (BUFx12f_ASAP7_75t_SL)
   62.8  153.1 ^ u_core_clock_mux/_4_/Y (AO21x2_ASAP7_75t_L)
   ...           two tree buffers, six delay buffers, one wire buffer
   59.0  437.8 ^ u_read_gate/u_cell/GCLK (ICGx2_ASAP7_75t_R)
   ...           ten levels of BUFx24
    0.8  765.4 ^ g_writer[0].u_writer/g_bank[3].slot_data[24]$_DFF_P_/CLK

The builder balances each lane's pin against the latest register of the
lane's view (``max_clock_tree_path``, 342 ps rise and 380 ps fall, where the
view's mean is 296 ps), and it then delays every top branch to match. On
placement 4 the chains it placed in front of the root gates and the ungated
registers held 6, 10 and 18 buffers of 21.4 ps, so that at least six of
them in each branch only added insertion. After the tree, the common part
of the chains is cut back as far as the latest lane's registers stay within
50 ps of the top's mean, half the skew allowed across the hierarchy. A lane
whose registers are still ahead of the top's mean gets buffers in front of
its pin. Each lane's registers are taken to sit midway between the earliest
and latest register of its view.

Insertion at the slow corner, from ``top_clock_report.tcl``: each register's
active edge, midway between early and late, with the placement's wire
estimate. Lanes are their pin's arrival, and their registers sit about
296 ps behind it.

+--------------------------+---------------------+---------------------+
| branch (ps)              | A, first tree       | 4, chains cut       |
+==========================+=====================+=====================+
| ungated (mean, min, max) | 734.3, 720.9, 762.6 | 633.7, 601.8, 668.3 |
+--------------------------+---------------------+---------------------+
| ``read_clock``           | 716.8, 690.3, 760.1 | 626.4, 603.7, 668.2 |
+--------------------------+---------------------+---------------------+
| ``gfp_clock``            | 704.7, 690.3, 802.2 | 611.1, 592.4, 675.1 |
+--------------------------+---------------------+---------------------+
| top mean                 | 717.0               | 624.2               |
+--------------------------+---------------------+---------------------+
| lane pins                | 336.3 to 353.1      | 336.7 to 356.0      |
+--------------------------+---------------------+---------------------+
| SRAM clock pins          | 719.3 to 801.0      | 614.8 to 691.5      |
+--------------------------+---------------------+---------------------+

On placement 4 five buffers of each chain were cut (``delay chains of 10 6
18 buffers, 21.4 ps each, top mean 728.1 ps, latest lane 652.1 ps: 5
cut``), which took the top's mean from 728.1 to 624.2 ps, 29 ps over the
595 ps target. The lanes' registers then sit 9 to 28 ps after the top's mean
(mean to mean), so no lane needed buffers in front of its pin. The top's
spread is 82.7 ps in the gfp branch, 64.5 ps in the read branch and 66.5 ps
in the ungated one, against 80 ps within a partition. Taking each lane's
registers between its view's earliest and latest (250 and 342 ps after the
pin), the whole core tree spans 587 to 698 ps, against 100 ps across the
hierarchy. The rest of the insertion lies ahead of the tree: 153 ps from
the port through the driving cell's model, a wire buffer and the scan clock
mux, and 59 ps in each root gate. At the fast corner the top's branches lie
at 416.9 to 428.4 ps (mean) and the lane pins at 231.1 to 271.5 ps.

Placement 4's first tree, before the cut, put the top's mean at 728.1 ps
and the lane pins at 299.1 to 356.0 ps. That run was stopped once the cut
was written.

Timing after the tree
---------------------

On placement A the SDC was read again after the tree, and repair started
from -365.3 ps (TNS -55.3 ns, 1,686 endpoints). After 90 passes and 30
minutes it stood at -67.2 ps (TNS -40.9 ns) and was stopped. The worst path
ends at the read gate's enable::

  801.9 ^ u_core_reset_sync/second$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_L)
  911.7 v u_core_reset_sync/_5_/Y (NAND2x2_ASAP7_75t_L)
         four reset buffers
 1448.7 ^ _100_/Y (NAND2x1_ASAP7_75t_R)
 1521.4 ^ u_read_gate/u_cell/ENA (ICGx2_ASAP7_75t_R)
 1287.3 ^ u_read_gate/u_cell/CLK, required 1156.1, slack -365.3

A root gate sees its clock some 450 ps before the registers do, so its
enable loses the whole tree below the gate. The term that fails is the
reset (``!core_reset_n``), which opens the gates at once on reset. The
registered enables are already high for four cycles after the release, so
the release edge need not reach the gate in one cycle. This wants either an
exception on that term in the functional constraints or the synchronizer's
output flop clocked ahead of the tree; neither is part of this work.

Congestion
----------

Global routing of placement A for two passes, with the platform's 25%
reserve on every layer, left 4,237 units of overflow in 3,081 gcells, and
96% of them are horizontal, over the north bank row (0.57 um gcells)::

  M2   3298231   777390   23.57%   2 / 0 / 869
  M4   3124528   602189   19.27%   5 / 0 / 2752
  M6   2336132   579836   24.82%   3 / 0 / 389
  ('Horizontal', 'bank') 2965 gcells, overflow 3599

The banks block M1 to M4, so over them M6 is the only horizontal layer (6
tracks a gcell with the reserve), and the north row reaches the core's top
edge, so a wire cannot pass above it. The north writers did not stay between
their banks: writer 0 had 4,683 cells west of its first bank, beside lane 0,
and 2,828 in the spine, and writer 1 had 6,078 in the spine and 4,572 east of
its last bank. The writers' own nets then crossed the end banks, about 1,000
nets for each. The writers' nets made 88% of the nets through congested
gcells and top-level nets 11%. The read clock was among them four times and
the crossbar never. The south row's address pins face the read channel, and
its writers sit there. Cells fill the pair channels at 38 to 42% where they
are most crowded, so neither density nor cell padding is the cause.

.. image:: eos_top_congestion.png

Placement A (top) and placement B (below) with their overflowed gcells in
red, the lanes green and the SRAMs orange.

Two fixes were made:

- Global routing gives M6 its whole track count and M7 90%, in place of
  the 75% that the platform gives every layer. Neither layer has a pin over
  the banks or the lanes, where each is the only layer in its direction.
- Global placement keeps cells out of the north row's ends: none west of
  the first bank and east of the last, and at most 30% in the spine beside
  it. Placement B is placement A's floorplan placed again with these
  blockages.

+----------------------------------+-------------+-------------+----------------+
| placement, routing reserve       | overflow    | gcells over | over banks     |
+==================================+=============+=============+================+
| A, 25% on M2 to M7               | 4,237       | 3,081       | 2,966          |
+----------------------------------+-------------+-------------+----------------+
| A, M6 0%, M7 10%                 | 474         | 90          | 79             |
+----------------------------------+-------------+-------------+----------------+
| B, 25% on M2 to M7               | 634         | 132         | 102            |
+----------------------------------+-------------+-------------+----------------+
| B, M6 0%, M7 10%                 | 285         | 11          | 0              |
+----------------------------------+-------------+-------------+----------------+

Each row is two passes of ``global_route`` on the placed database without a
clock tree. The last eleven gcells lie along the lanes' east edge, where
only M7 runs upright over the lanes' pins. Global placement's own figure
did not tell the placements apart (23.42% of tiles over capacity for A,
22.68% for B, 23.01% for placement 4), and it barely moved in any of the
routability passes, so experiments are judged by a global route. Global
placement estimated the same worst slack for both (-104.9 and -104.3 ps).
Placement B took 36 minutes of global placement.

Global route
------------

The stock global route step runs pin access first, and at the top that took
more than 15 minutes at 2 threads before it was stopped. The flow's step was
therefore not run to its end. Instead, placement A's database after its
first tree, with trial buffers in front of the lane pins and without timing
repair, was routed
by ``global_route`` alone with the new layer settings and three passes to
remove overflow, in 4.5 minutes::

  M2   3297494   734499   22.27%   0 / 0 / 0
  M4   3124528   571995   18.31%   4 / 0 / 141
  M5   3054865   435900   14.27%   0 / 4 / 66
  M6   3444952   689241   20.01%   1 / 0 / 7
  M7   3168907    89338    2.82%   0 / 3 / 44
  Total                              5 / 8 / 259
  Total wirelength: 2378352 um

Its congestion report lists four gcells over capacity, three of them over
north banks, which placement A still has writer cells around. With the
global-route parasitics and no repair since the tree, this database reads
-417.1 ps (TNS -148.4 ns) at the slow corner and -194.1 ps of hold in the
functional mode, and -52.8 ps of hold in shift mode. Placement 4
was placed before the blockages existed, and no placement has yet had both
fixes and a clock tree.

Shift mode
----------

The shift-mode hold step (``top_shift_hold.tcl``, target ``top-grt``) follows
the lane's: it reads the global-routed database with ``eos_top.shift.sdc``,
repairs hold at both corners within an incremental global route and writes
the database back. It was written but has not run, since no global-routed
database of the top exists yet.

Figures
-------

+-------------------------------+-----------+----------+------------+--------------------------+
| run                           | WNS (ps)  | TNS (ns) | wall time  | other                    |
+===============================+===========+==========+============+==========================+
| A, placed, ideal clocks       | -122.5    |          |            |                          |
+-------------------------------+-----------+----------+------------+--------------------------+
| A, tree, before repair        | -365.3    | -55.3    | 3 min tree | 1,686 failing endpoints  |
+-------------------------------+-----------+----------+------------+--------------------------+
| A, tree, repair stopped       | -67.2     | -40.9    | 30 min     | 90 passes                |
+-------------------------------+-----------+----------+------------+--------------------------+
| 4, placed, ideal clocks       | -186.5    | -83.5    |            | 650 in ``u_fifo``        |
+-------------------------------+-----------+----------+------------+--------------------------+
| 4, chains cut, before repair  | -528.3    | -112.8   | 3 min tree | 1,018 failing endpoints  |
+-------------------------------+-----------+----------+------------+--------------------------+
| 4, repair stopped             | -161.3    | -95.2    | 15 min     | 120 passes               |
+-------------------------------+-----------+----------+------------+--------------------------+
| B, global placement           | -104.3    |          | 36 min     | GPL estimate, A: -104.9  |
+-------------------------------+-----------+----------+------------+--------------------------+

All at the slow corner. The repair's TNS is its own endpoint total
(``EnTNS``). No hold figure at the fast corner was reached, since no repair
ran to its end, and hold repair follows setup repair in the same step. The
post-tree step itself, before repair, takes about 20 minutes on the top:
reading the SDC with the mean arrivals takes 4 to 8 minutes, the cut and the
insertion report a few minutes each.

Not run or not checked
----------------------

Timing repair after the tree did not end on either placement, so there is
no post-tree hold figure at the fast corner and no database for the global
route step. The flow's global route step with its pin access, its repair
and the shift-mode hold step were not run on the top, and no top has yet
been placed with the north-row blockages and then given a tree. Timing at
global route, which the goal puts within 5% of the period, is therefore not
known. No detailed route was started.

The enable paths of both root gates fail by up to 528 ps after the tree
(see above) and need a change in the constraints or the RTL. Placement 4
already missed 941 ps by 186.5 ps in ``u_fifo`` with ideal clocks.

Density and cell padding were not tried, since the overflow sat over the
banks and not among the cells. The M6 and M7 settings give the detailed
router no reserve on those layers, which is safe over the macros but not
proven elsewhere. The picture was drawn from the placed databases and the
congestion reports by a script outside the flow, which is not in the
repository.
