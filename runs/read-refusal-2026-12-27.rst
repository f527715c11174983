Refused reads at one cycle each
===============================

Four fixed groups of 17, 32, 43 and 64 members, driven at the top's ports at
the nominal rx period with every client port ready, fell behind their line
rate once the members' AU-4 pointers were justified, and group 3 overran
(``GROUP_ALARM[3]`` bit 1, its open frame ended with ``client_err``). The
banks run now holds this provisioning as its second case, justify_rate
(ef9c06e): after a core reset the lines restart with the four groups, every
member delayed by its own pointer (186 to 218), and every pointer is
justified at random for one line frame. Every frame must leave within 600
core cycles of its last byte, with no alarm and no frame lost or damaged.

On the RTL of 84ffe90 the case fails with 403 errors. Group 3's first late
frame leaves 653 cycles after its last byte at cycle 2,027,291, before any
justification, and group 3 overruns at cycle 2,194,872, then group 2.

Cause
-----

Every refusal dropped the three passes in flight, left a cycle without a
request and restarted at the oldest step, so it cost five cycles. With the
pointers spread, the banks hold many addresses, every line is a
read-modify-write, and reads meet forced writes (mostly the forced second
half of a read-modify-write that began in a free cycle) and pending lines
far more often than the four refusals per N that Read capacity budgeted.
The groups need 21 steps per N.

Counts from a probe tied to the write units' decisions (a scratch testbench
top outside the tree, banks run, stale_plan case alone):

.. csv-table::
   :header: RTL, refused passes, steps, reads refused by a forced write, of them second halves, reads refused by a pending line

   84ffe90, "11,822", "56,794", "13,194", "10,535", "4,368"
   65a5816, "18,875", "56,794", "14,507", "7,770", "4,368"

Mend (65a5816)
--------------

The refused bytes are requested again in the next cycle, ahead of the next
normal pass, and the passes in flight go on, so a refusal costs one cycle.
Each ring entry keeps its bytes read so far (``entry_got``, ``entry_data``)
and a flag that its last pass is requested (``entry_issued``, which also
marks a step without bytes), since a later step can now be complete before
the refused one. Steps still leave the ring in order.

.. csv-table::
   :header: figure, 84ffe90, 65a5816

   justify_rate, "fails, 403 errors", passes
   "refused passes per N in justify_rate, before and during the justifications", not comparable (five cycles each), "8.8 and 14.3 (at most 25 in 57 cycles)"
   workload drain (bytes per cycle), 7.9998, 7.9998
   "lcas drain before and after the reorder, at 2.07 ns", "5.69, 1.7503", "6.30, 1.8763"
   "cut-through, worst (cycles)", "16 (lcas)", "28 (banks), 16 (lcas), 14 (groups)"

The bench under ``signoff`` (lock, design, bench) passes on 65a5816 with
ef9c06e. The reordered lcas group, review case S2, is now read 7% above its
line (1.75 bytes per cycle at 2.07 ns).

What got worse, and trials not taken
------------------------------------

The cut-through budget, missed before, is missed by more: the bytes of
later steps that the passes in flight read are granted early and wait in
the ring for the older step's retry, and a retry can be refused again.
``make check-cut-through CHECK_THREADS=3`` on 3740c90 (RTL 65a5816,
bench ef9c06e) read 28 cycles in banks, 16 in lcas, 14 in groups and 12 in
workload, alarms and resets, and 8 in failures and rebuilds. Words over the
budget: banks 86,219, lcas 167,610, groups 10,044, alarms 3,856, workload
951, resets 48.

Two trials were measured and not taken. Starting a read-modify-write that is
not forced only when the next cycle has no read (``rq_read`` as it arrives)
cut the forced second halves from 10,535 to 7,770 in the stale_plan case,
but in justify_rate more lines became urgent, and the refused passes stayed
at 67,376 against 66,333. Releasing a position only once the next position is
released as well (``avail`` of two or more) cut the words over the
cut-through budget in lcas from 167,610 to 88,398 and in groups from 10,044
to 3,857, but banks stayed at 28 cycles.

Not judged: the budget of a build with 16 groups (8.8 refused passes per N)
lies at what justify_rate measured with four, so such a build must be
judged again. The top's layout on this RTL is not finished.
