Two more defects at the ports, mended in the RTL
=================================================

Two defects were found by driving the ports of ``eos_top`` as the
documents allow, after the nine of the earlier record. Both lie in the
top's own RTL, so the lane is not rebuilt and the top is laid out again
from synthesis. Each has a case in the testbench, in the run named below,
and the messages are those printed by ``scripts/bench.sh`` on the RTL of
2cbef4c, before the mends.

.. csv-table::
   :header: defect, cause, mend, bench run, message on the earlier RTL

   "a bank write unit lost a byte at the rated line rate", "a byte that arrived for a line in the cycle in which that line was written was written and planned again; its empty slot stayed planned, ranked as urgent and held the bank for about 50 cycles, until a slot was refilled before its line was written", "the plan keeps only slots that are pending in the next cycle, whichever choice is taken, with a simulation assertion that every planned slot is pending (66328c3)", banks (new), "Assertion failed in eos_tb.dut.g_writer[0].u_writer (eos_bank_writer.sv:590, no slot is overwritten) at 1,094,661 ns; with +verilator+noassert: group 3 delivered a frame of 1490 bytes (err 1) that was never sent, and ALARM reads 00000001"
   "a group whose change waits for its switch position was never flushed when it lost every member", "the rebuild without the failed members waited for the pending switch, and the group's read position could no longer reach the switch position", "the sweep marks a group with no enabled, unfailed member counted in gp_ over a whole pass as dead, and a dead group's pending switch is taken at once (66328c3, with the release flag picked in the read stage at 0e472e9)", lcas, "dead_group_flush: the frame of group 1 still open 25063 cycles after lane 2 went into rx reset with every member of the group, GROUP_STATUS 00000045"

The banks run is new, the twelfth. The case needs its own provisioning
from power-up (49 members on lane 0 in shuffled time slots, delays of 0
to 18 bytes in bank 1), which the workload run cannot take without giving
up its whole-bank-word layout and its throughput figure. A phase appended
to the workload run that regrouped its members into the four groups of
the failing input passed on the earlier RTL as well and was not kept. In
the banks run, the line of bank 1 at address 0 is written in the cycle in
which one more byte of that address arrives at byte lane 13, with no
other byte of the bank pending. Group 3's members 18 bytes behind sit only
in positions 32 to 48, so no refused read of bank 1 breaks the stall, and
the start at MFI 27 with a common delay of 201 bytes puts the case in row
6 of line frame 8. On the mended RTL the run passes (1,217,606 cycles,
about 50 s), and a scratch probe in a copy of that RTL printed the case
once, in ``g_writer[0]``, bank 1, line 0, at 1,094,609 ns, so the case
arises there too.

On the mended RTL the lcas run's case reads ``dead_group_flush: group 1's
open frame ended with client_err 10083 cycles after the rx reset``, and
GROUP_STATUS[1] then reads K = 0. The lcas run simulates 6,647,079 cycles
before and after the case was added, since the case runs beside the
run's reorder checks.

The case uses group 1 of the lcas run (five LCAS members on lane 2, one
of them 201 bytes behind) instead of a group of eight on lane 0, so that
the rx reset of lane 2 leaves the run's 64-member group 0 and its
reorder checks running.

The mend of the second defect first picked the member's release flag in
the write stage, through a 256-to-1 multiplexer from the write stage's
member register. Top placement 11 read -69.3 ps on that path into
``group_dead`` and was stopped in its clock tree; the flag is now picked
in the read stage through the one-hot member selects, as the fail and
valid flags are (top placement 12: that path no longer among the failing
ones).

Runs on the mended RTL with ``scripts/bench.sh``: lcas, failures,
resets, alarms, workload, groups and banks pass. ``signoff run
signoff/eos_top.toml --only lock,design,bench -j 2`` with both cases
passed its 18 bench items (the ten runs of the top took 1,157 s in all).
The issue's second failing input for the first defect (2.07 ns, three
groups of different delays in one bank) was not built.

Weaknesses left:

- The banks case depends on one phase of the rx words against
  ``core_clk`` at address 0. A change of the lane's ``pw_`` timing or of
  the write unit's scheduling can move it, and the run would then pass
  without reaching the case, which the ports cannot show. The line source
  moves J1 in steps of three bytes, so every delay is a multiple of 3.
- The banks run takes about 50 s of wall time, above the 40 s that keeps
  gatesim and mutants quick.

- The dead-group mark lags by up to one pass of the sweep. A member that
  recovers and is not yet swept in the pass under way does not stop the
  forced switch, which can then give its group the new set before its
  switch position. A recovered member rejoins only through a control
  packet, so no payload of it is lost, but the group's switch comes early.
- A pass with a configuration write judges no group, so a group that keeps
  being reconfigured is never found dead.
- The Murphi model of the sink's pipeline advances every group's line
  whether or not its members have failed, so it cannot show the second
  defect or its mend, and it has not been changed.
