First runs of the top-level testbench
=====================================

The testbench was built with Verilator on the whole design and run with its
six runs: workload, groups, alarms, lcas, idle and resets.

Kit memory models
-----------------

In the first builds outside ``signoff`` only ``idle`` passed. No group ever
formed an active set, and the ``lcas_`` bus repeated 335,541 of 341,054
updates. The cause was the build, not the RTL: the kit's fakeram models OR
each write into the old word, so the LCAS member RAM never cleared a member's
fail bit, every sweep saw the member recover again, and every table rebuild
was aborted. ``signoff`` corrects these models, so builds of the project's
own must use plain-overwrite copies as well.

RTL faults found
----------------

With corrected models the runs found seven faults, fixed in commit b238b2c:
MST ignored the member's and the group's enable, a recovered member rejoined
without a new control packet, the release set left out joining members, the
client port was looked up at FIFO write time instead of at the step, no LOA
alarm was raised for a group that never aligned, MEMBER_STATUS did not read
its reset value out of frame, and bit 28 was set before any SQ had arrived.
One bench check expected MST OK for an IDLE member, against the interface
specification, and was corrected.

+-----------+---------------------------+-------------+-------------------------------+
| run       | 06:43 RTL, kit models     | b238b2c     | remaining miss                |
+===========+===========================+=============+===============================+
| workload  | fail                      | fail, 159 s | drain 5.81 bytes per cycle    |
+-----------+---------------------------+-------------+-------------------------------+
| groups    | fail                      | fail, 170 s | latency 637 cycles, two err   |
|           |                           |             | frames after a decrement      |
+-----------+---------------------------+-------------+-------------------------------+
| alarms    | fail                      | fail, 317 s | bench leniency after a stop   |
+-----------+---------------------------+-------------+-------------------------------+
| lcas      | fail                      | fail, 691 s | ADD member's MST wait         |
+-----------+---------------------------+-------------+-------------------------------+
| idle      | pass                      | pass, 2 s   |                               |
+-----------+---------------------------+-------------+-------------------------------+
| resets    | fail                      | pass, 233 s |                               |
+-----------+---------------------------+-------------+-------------------------------+

Drain rate
----------

The workload drained at 5.81 bytes per cycle against the 7.95 that the
specification requires. A probe in a scratch copy of the bench showed two
causes. The bench gave each member its own delay, so no bank line was ever
whole and every byte needed a read-modify-write, and the bank writers refused
35% of the read controller's steps. With equal delays within each bank word,
as the specification's workload has it, refusals fell to 2% and the drain
rose to 7.42, now limited by the packet FIFO, which delivered a word in only
92% of cycles because every word read both a data macro and a tag macro.

The design simulates at about 7 us of simulated time per wall second. A
profile gave half of the time to the four bank writers, a quarter to the
lanes' engines, and very little to the bench.

Workload in whole bank words, and the FIFO's tag words
------------------------------------------------------

The bench was brought to the specification's workload (each bank word's
members with one delay, the delays differing between lanes and groups), its
runs were re-planned for GROUPS 4, the source's NDF was corrected to normal,
and its waits were tied to the events they wait for (commit 034a9f9). The
drain then reached 7.49 bytes per cycle, limited by the packet FIFO. The FIFO
now holds each port's next three tag words in registers (commit 9cd8c7a).
Under ``signoff`` on that commit::

  FIGURE payload_bytes_per_cycle 8.0589
  FIGURE stall_payload_bytes_per_cycle 8.0190
  fail run/test=alarms: LOP member status: register 1850 reads 080000ec,
       expected 08000002 under mask 08000003
  fail run/test=lcas,rx_ps=2070: group 0 delivered a frame of 1102 bytes
       (err 1) that was never sent, seq field 8918

+-----------+-------------+-------+
| run       | result      | wall  |
+===========+=============+=======+
| workload  | pass        | 109 s |
+-----------+-------------+-------+
| groups    | pass        | 109 s |
+-----------+-------------+-------+
| alarms    | fail        | 263 s |
+-----------+-------------+-------+
| lcas      | fail        | 569 s |
+-----------+-------------+-------+
| idle      | pass        | 1 s   |
+-----------+-------------+-------+
| resets    | pass        | 167 s |
+-----------+-------------+-------+

The lane's slot engine was checked with decrements and increments at every
slot, including 0 to 782, in its unit bench: every byte, address and position
was exact, so the two errored frames seen in an earlier groups run after a
decrement did not come from the lane and did not recur once the source's NDF
was corrected.
