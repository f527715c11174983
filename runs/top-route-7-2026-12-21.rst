eos_top clock tree 7, global route 7 and detailed route 7
=========================================================

The top of RTL 8b7a357, placed in placement 6 on views of the lane after
its tree, was taken again through its clock tree at 8 threads (c277257),
now with a buffer of its own for each SRAM clock pin, and then through
global route on the views of the routed lane (lane detailed route 3),
with the global route's repair step of 37bbd98 and then of 8e5c991. The
detailed route attempts ran on 8e5c991 and 88891ea, whose flow is the
same.

Clock tree 7
------------

Each SRAM clock pin is taken off its leaf net and given a BUFx8 beside the
pin, fed from the leaf net, its parent or its grandparent, whichever gives
the arrival nearest 15 ps ahead of the leaf's registers at the slow corner.
Nearly all SRAMs took the grandparent. The arrivals, from the stage's log
at the slow corner:

.. csv-table::
   :header: SRAMs, clock pin (ps), target (ps)

   16 bank SRAMs, 606.9 to 640.0, 607.1 to 650.8
   4 packet FIFO SRAMs, 663.1 to 691.0, 643.4 to 678.4
   LCAS RAM, 678.2, 658.7
   pointer RAM, 624.3, 652.4

At tree 6 the SRAM clock pins arrived up to 110 ps after their registers.

.. csv-table::
   :header: figure, tree 6, tree 7

   hold endpoints before repair, "4,322", "2,197"
   hold buffers, "7,729", "4,191"
   stage time, 55 min, 35 min
   "setup, hold after repair (ps)", "0.0, +7.2", "-0.41, +9.92"
   "core_clk mean insertion, slow (ps)", 739.7 to 774.4, 643.5 to 672.1
   "core_clk mean insertion, fast (ps)", 494.1 to 523.6, 433.0 to 453.8

Mean ``core_clk`` insertion by branch at the slow corner, from the
stage's report:

.. csv-table::
   :header: branch, registers, mean (ps), spread (ps)

   ungated, "2,549", 672.1, 39.9
   read gate, "14,044", 643.5, 52.3
   GFP gate, "4,471", 661.1, 71.6

The lane pins were buffered to 406.3 to 428.2 ps (one or two buffers).
The insertion is still 49 to 77 ps over the 595 ps target.

Global route 7
--------------

Pin access took 853 s and the route 415 s. There is no overflow after the
extra iterations, with 2,493,036 um of wire and 17.5% of the resources in
use (M2 25.3%, M3 24.8%, M4 20.2%, M5 12.5%, M6 18.1%, M7 2.1%).

Setup repair on the global route took 587 failing endpoints from -77.2 ps
to -0.001 ps (61 buffers, 283 cells resized). Hold was left with 1,119
failing endpoints, worst -20.7 ps. Three ways of repairing it were tried:

.. csv-table::
   :header: run, hold repair, outcome

   global route 7 (stock step), on the global route, "-20.7 ps to -5.56 ps (TNS -19.95 ps) in about 150 iterations, then 500 iterations without change on u_fifo/skid_data[1][48] SI; stopped"
   "global route 7, second run", "on the global route, at most 250 passes", "the same stall past iteration 430, since a pass covers every failing endpoint; stopped"
   "global route 7, third run", on placement parasitics, "3,085 failing endpoints (worst -56.0 ps, TNS -15.4 ns) against the global route's 1,119; 2,280 buffers by iteration 1,040; stopped"

At the tree stage the path into u_fifo/skid_data[1][48] SI met hold by
11.0 ps at the fast corner on placement parasitics, with a leaf of its
own on each side of one GFP branch. The global route's step now repairs
setup only. Hold in both modes, at both corners, goes to the routed
repair on extracted parasitics, as in the lane. The detailed route
starts from the setup-repaired route of the third run.

Detailed route 7
----------------

The detailed route started from the setup-repaired route of the third
run. Pin access took about 15 minutes at 10 threads. Each attempt was
stopped in the first pass, before the machine ran out of memory:

.. csv-table::
   :header: attempt, threads, memory at the pass's start, at 10% of the pass, when stopped
   :widths: 30 10 20 20 20

   stock allocator, 10, 6.6 GB, "15.3 GB reported, 27 GB resident", "35 GB resident, 7 GB of the machine left"
   "MALLOC_ARENA_MAX=2", 8, not reached, not reached, "pin access 3.5 times slower, stopped after 35 minutes"
   jemalloc preloaded, 8, 5.1 GB, 14.2 GB reported, "27.8 GB resident 6 minutes later, growing 1.8 GB a minute"

The first pass had 109 violations at 10%. The growth is the router's own
and not the allocator's, and it does not follow the thread count, so it
scales with the routed area. The lane's first pass, on 347,000 um of wire,
rose from 2.5 GB to 17.8 GB; the top holds 2.49 million um. A detailed
route of the top on this machine needs the first pass's memory cut by
more than half, for example by routing fewer nets at once or with a
lighter supply grid in the router's view; neither has been tried.
