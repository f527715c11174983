Nine defects at the ports, mended in the RTL
============================================

Nine defects were found by driving the ports of ``eos_top`` as the
documents allow. Each has a case in the testbench that fails on the RTL
of 88808ec and passes on the RTL of 39e9513, in the run named below. The
failing messages are those printed by ``scripts/bench.sh`` on the earlier
RTL.

.. csv-table::
   :header: defect, cause, mend, bench run, message on the earlier RTL

   "an NDF that moves J1 later costs the member its multiframe", "a VC-4 also started when the old count wrapped, so the MFI counted twice", "a VC-4 starts at the pointed J1 only, and the count waits at its last row until then (20d70b4)", groups, "item 1, NDF moving J1 later: group 0 delivered a frame of 140 bytes (err 1) that was never sent"
   "LOM needed three wrong MFI1, MFI2 was never checked", "LOM at the third wrong value; the MFI was reloaded from an unchecked H4", "LOM at the second wrong MFI1 and at a wrong MFI2; in multiframe the MFI only counts (0e99973)", groups, "not in LOM at frame 4088; member 48 reads MFI 516, the source sent 4"
   "positions across the MFI wrap compared without the modulo", "plain unsigned compares in the group scan; the position after MFI 4095 was 9,584,640", "compares through the signed difference modulo 4096 x 2340, and the position wraps to 0 (70c7d1a)", groups, "item 3, MFI wrap: group 2 delivered a frame of 226 bytes (err 1) that was never sent"
   "GFP lost the first frame after an uncorrectable core header", "no byte descrambled in HUNT; the hunt stopped in the step of the errored header", "the x^43+1 history runs on in HUNT, and the hunt goes on at later offsets of the step (8d17070)", groups, "item 4: group 0 lost frame 938"
   "a frame open when every lane goes out of frame was never closed", "the read path's root gate closed with the flush still in the read controller's ring", "the gate waits for the read controller's and the LCAS sink's busy (e6b3f3f)", alarms, "item 5: a frame of group 3 still open 20000 cycles after every lane went out of frame"
   "a flush could write an end word without a start word", "the end word took its start flag from a context that the previous frame had cleared", "a frame accepted without words is ended by one word with sop, eop and err (ab3abe1)", resets, "item 6, flush outside a frame: group 0 word outside a frame (sop 0 eop 1 err 1)"
   "a MEMBER_CONFIG write with a group of GROUPS or above was dropped", "the lane and the top refused the write", "the write is taken and the member counts as not enabled (21f1675)", groups, "register 1c20 reads 00001046, expected 00001059"
   "reg_rdata and cfg_rdata held read data after the acknowledge", "the registers were loaded with the acknowledge and never cleared", "cleared in every cycle without the acknowledge (8e75c46)", "idle, and the lane's own testbench", "item 8: reg_rdata 454f5301 without reg_ack"
   "GROUP_FRAMES counted frames with a bad FCS", "the frame event was raised at every frame end", "raised only for a good FCS (6a66658)", groups, "GROUP_FRAMES of group 1 went up by 43 while the MAC received 13 frames without client_err"

The groups run now starts at frame 4075, so that it crosses the MFI wrap,
and takes about 2.2 million cycles (0.75 million before). With LOM at the
second wrong MFI1, the failure cases of the lcas, rebuilds and failures
runs send two wrong values ending at the chosen frame, which keeps each
loss of multiframe at the frame that the case was built around.

Runs on the RTL of 39e9513 (bench of a8772d0):

.. csv-table::
   :header: run, result

   "``signoff run signoff/eos_top.toml --only lock,design,bench -j 4``", "PASS, 17 of 17 bench items, 485 s; payload 7.9998 bytes per cycle, 8.0006 stalled"
   "``signoff run signoff/eos_lane.toml --only lock,design,bench -j 3``", PASS
   "``python3 -m pytest -q model/tests``", 37 passed

Weaknesses left:

- The group scan's modular compare lengthens the path into each group's
  minimum and maximum. The lane's global route put its worst setup
  endpoint there (u_group_scan/minimum[0][4], +0.05 ps after repair).
- GFP's delineation step gained a history of 67 bits per group and a
  second hunt from each byte offset. In a synthesis of ``eos_gfp`` alone
  (RVT, slow corner, no placement) its worst path went from -84 to
  -132 ps. The top has not been laid out on this RTL.
- The reference model does not descramble in HUNT and does not hunt on
  after a failed PRESYNC, so for defect 4 it does not follow the RTL.
- The read path's root gate stays open while the LCAS sink waits for a
  switch position that the read controller cannot reach because every
  lane is out of frame. No data is lost, only idle power.
- The alarms run's case for defect 5 needs a frame to be open when the
  last lane goes out of frame. The stimulus does not force one, so the
  case fails when none is open. With the run's fixed seeds group 3's frame
  is open.
