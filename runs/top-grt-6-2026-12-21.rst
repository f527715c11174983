eos_top placement 6, clock tree 6 and global route 6
=====================================================

The top of the RTL at 8b7a357 was placed on views of the rebuilt lane after
its clock tree (``TOP_LANE_VIEWS=lane-views-cts``), then taken through its
clock tree and global route at 6 threads. The global route stage was
stopped in its hold repair, which had stopped converging, so no database
of that stage was written and the top has no detailed route in this run.

Figures
-------

.. csv-table::
   :header: stage, time, result

   synthesis, 18 min 39 s (user), "189,152 cells, synthesis buffers included"
   placement 6, 65 min 55 s, "setup -21.8 ps, TNS -0.21 ns at the slow corner, ideal clocks"
   clock tree 6, 54 min 43 s, "setup met, hold +7.2 ps after 7,729 hold buffers on 4,322 endpoints"
   global route 6, stopped after about 50 min, "no overflow after extra iterations, 2,509,009 um of wire"

The placement's failing endpoints, counted by unit (``make top-units``)::

  UNIT g_writer[0].u_writer -> u_read  n  6 worst -21.8  g_writer[0].u_writer/u_bank3/u_macro/rd_out[127] -> u_read/rd_data[63]
  UNIT u_read -> u_read                n 10 worst -13.3  u_read/judge_low[3] -> u_read/g_group[3].step[2]
  UNIT u_fifo -> u_fifo                n 24 worst  -5.0  u_fifo/write_place[2][6] -> u_fifo/access_data[60]

Clock tree
----------

Mean ``core_clk`` insertion at the slow corner, from the tree stage's
report:

.. csv-table::
   :header: branch, registers, mean (ps), spread (ps)

   ungated, "2,549", 774.4, 39.9
   read gate, "14,044", 743.3, 45.3
   GFP gate, "4,471", 739.7, 71.6

The lane pins were buffered to 451 to 473 ps, against the lanes' own
insertion of 295.6 ps (mean of the views), so that the lanes' registers
lie at the top's mean. The insertion is about 150 ps over the 595 ps
target. The tree builder delays the ungated branch and the gated branches
to the slowest of them, and the delay chains ahead of the root gates (4,
0 and 20 buffers) could not be cut, since one branch has none.

Global route
------------

Setup repair took the global route's -35.1 ps (668 endpoints) to -8.1 ps,
on ``scan_out[69]`` alone. Hold repair started from -40.0 ps and -4.24 ns
on 1,875 endpoints, nearly all of them SRAM inputs of the bank writers
and the packet FIFO, and reached -16.4 ps and -50.8 ps. It then added
about 400 buffers over some 400 iterations with no change in either
figure, stuck on ``g_writer[0].u_writer/u_bank1/u_macro/ce_in``, and was
stopped::

  0   | 0 |   0 | 0 | +0.0% | -39.994 | -4240.178 | g_writer[0].u_writer/u_bank1/u_macro/ce_in
  760 | 0 | 403 | 0 | +0.1% | -16.389 |   -50.751 | g_writer[0].u_writer/u_bank1/u_macro/ce_in

The SRAMs' clock pins hang on leaf nets of the register tree, and their
arrivals at the fast corner (514 to 610 ps) lie up to 110 ps after the
mean of the registers that drive them (494 to 524 ps), so that every
SRAM input needs that much more hold than the 50 ps of the model. The
next run takes each SRAM clock pin from a point of the tree ahead of its
leaf, so that it arrives at its drivers' mean, and gives the bank's
``ce_in`` path its own repair.

Detailed routing of the top was not started. The lane's detailed route
peaked at 19.5 GB, and the top holds about 5.5 times its wire on 15 times
its area, so its memory on this machine (48 GB) is not known to suffice.

Early sign-off on the tree's database
-------------------------------------

``signoff run signoff/eos_top.toml --early`` on the database after the
tree (4_cts.odb) passed lock, placement (taps, 199,317 of 199,317 cells on
a row), exceptions, sdc (27 items) and constrained (19 items), in 16.5
minutes at 2 threads.
