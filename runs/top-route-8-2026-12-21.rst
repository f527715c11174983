eos_top detailed route 8 and 9
==============================

The top of RTL 8b7a357 (tree 7, global route 7, setup repaired on the
global route) was routed in detail on the views of the routed lane, at 12
threads with the stock allocator, on a machine with 48 GB of RAM and a
64 GB swap file. Detailed route 8 ran the flow of e1bcead. Detailed route
9 ran the same flow with a step before the router that makes it write its
database after every pass (flow/scripts/top_detail_route.tcl).

Memory
------

Detailed route 7 was stopped three times at about 35 GB resident, on the
reading that the first pass grew without bound. Detailed route 8 shows
that it does not: the router keeps the work of a whole batch of regions
until the batch ends, so the first pass rises to a plateau and stays
there.

.. csv-table::
   :header: point, reported (GB), resident (GB)

   start of the first pass, 6.8, n/a
   10% of the pass, 15.7, 37
   20%, 36.2, 35.5
   50%, 40.3, n/a
   end of the pass, 42.7, 43.1
   peak, 44.6, n/a

The machine's RAM was then short by a few GB, with the gate-level runs
and other jobs beside the router; the swap file took up to 12 GB, and the
router kept about 9.8 of its 12 threads busy. The lane's first pass shows
the same plateau (17.8 GB from 30% of its pass on).

First pass
----------

Pin access took 11 minutes and track assignment 2. The first pass took
104 minutes (16 h 49 min of CPU) and ended with 133,668 violations, on
2,128,032 um of wire and 2,716,460 vias:

.. csv-table::
   :header: violation, M1, M2, M3, M4, M5, M6, M7, cuts
   :widths: 20 8 8 8 8 8 8 8 10

   eolKeepOut, 0, "51,441", "5,612", "4,714", 273, 102, 42, 0
   Short, 0, "11,991", "1,901", "1,972", 503, 574, 16, 563
   Recheck, 33, "11,595", "7,934", "2,374", 379, 98, 6, 0
   EOL, 0, "10,351", "1,701", 980, 49, 16, 14, 0
   Metal Spacing, 228, "3,525", "10,812", "1,333", 202, 51, 15, 0
   cut spacing table, 0, 0, 0, 0, 0, 0, 0, "2,266"
   corner spacing, 0, 1, 1, 0, 0, 0, 0, 0

At 63 violations for every 1,000 um of wire the top is close to the
lane's first pass (56). The lane needed four more full passes and about
3.5 times its first pass's time in all; at that rate the top needs about
six hours at 12 threads, more than a working session holds. Detailed
route 8 was stopped at the start of its second pass, and detailed route 9
started again with snapshots, so that a later run goes on from the last
pass (make top-route-resume).

Detailed route 9
----------------

Detailed route 9 repeated detailed route 8 pass for pass: the same
violation counts at every tenth of the first pass, and the same 133,668
violations, wire length and via count at its end (pin access 14 minutes,
first pass 103.7 minutes, peak 42.4 GB reported). Its snapshot of the
first pass, drt_iter0.odb (404 MB), was written within a minute of the
pass's end. Read back in a session of its own, it holds all 194,069 signal
nets with their wires and their global route guides, which is what make
top-route-resume needs. With wires on every net, the resumed router keeps
them in its first three passes and repairs the remaining violations from
its fourth on; that resumed run has not been made yet.

The second pass took 104.6 minutes (peak 46.3 GB reported) and left
39,552 violations. Its snapshot, drt_iter1.odb (402 MB), is kept too. The
third pass had started when the run was stopped with the session.
