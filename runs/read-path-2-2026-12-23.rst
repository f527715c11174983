Read path throughput, second look
=================================

Two weaknesses of the read controller (rtl/top/read/eos_read_ctrl.sv)
were traced with counters added to a copy of the RTL, in single-threaded
bench runs outside `signoff`. The repository's RTL was not changed.

Single group at 5.7 bytes per cycle
-----------------------------------

In the first drain of the lcas run (rx period 2.07 ns, group 0 with 63
members, 800 cycles) the read path delivered 5.16 bytes per cycle, and
the MAC counted 5.69 since the packet FIFO still held words. The cycles
went as follows:

.. csv-table::
   :header: where the cycles go, cycles

   group 0 steps, 525
   steps of groups 1 to 3, 45
   45 refused reads at 5 cycles each, 225

A refused read drops the three passes in flight and leaves a cycle
empty. Lane 0 refuses reads of lines still split between two writes,
which the slow rx clock makes common. The smaller groups on lanes 2 and
3 are read as soon as a position is released, while their lines are
still in the writer's slots. Requiring the next position to be released
too (avail greater than 1) took the drain to 7.23 bytes per cycle and
the refusals to 22, at the cost of one position of latency.

Byte-lane serialisation (review case S2)
----------------------------------------

The controller still serialises two bytes in one byte lane of one lane,
a rule of the data path before 2f4662b. Since then each write unit picks
every byte's bank and byte lane on its own, so such bytes can share a
pass. In the S2 drain the rule cost 2,075 extra passes in 3,000 cycles.
Without it the reordered group drained 4.37 bytes per cycle (1.69
before, line 1.75), limited by its backlog running out, and all nine
runs of the top's bench passed with both changes.

Not done
--------

The changes were made behind plusargs in the copy, not in the RTL. No
synthesis, timing, coverage or mutant run was made on them. Applying
them is an RTL change after freeze, with the review case as its reason,
and needs the top rebuilt from synthesis; the specification's read
controller and read capacity sections would change with it.
