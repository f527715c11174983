=============
Design review
=============

The plan was reviewed before any design work. Each finding came with a
concrete failing case, was fixed in the plan, and is listed here with the run
that covers it (R1 to R10). A second review, of the plan's own hazards, gave
six more cases (S1 to S6). Five were fixed and S2 stays open. No requirement
was eased.

Severity is critical when wrong data would be delivered without an alarm,
high when traffic would be lost or stalled or a target missed, and medium when
the rate falls below line rate in a corner case while the data stay correct.
The runs are those of the top-level testbench unless named otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 25 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Banks chosen by time slot put a VC-4-8v on AU-4 #1 to #8 in all four
       banks of its lane for every step (2 bytes per cycle), and four
       VC-4-64v read 2 bytes per cycle against 4.51 of line.
     - high
     - Each member has a provisioned position (bank and byte lane), a group's
       members in consecutive positions. A step is up to eight consecutive
       SQs at one N, and the crossbar selects from four lane words.
     - workload: AUG numbering, a VC-4-7v and four VC-4-64v, at least 7.95
       payload bytes per cycle, no overrun
     - workload passes (9cd8c7a); the VC-4-7v is in groups
   * - R2
     - Descrambling a word before the previous one was delineated garbles
       the 43 bits after every core header, so every frame fails.
     - high
     - Delineate first, then descramble payload-area bytes only, with the
       43-bit history in the group's context.
     - groups: back-to-back and idle frames at every byte offset, one
       group served on consecutive cycles, no ``client_err``
     - groups and workload pass (9cd8c7a)
   * - R3
     - A queued bank write is read before it lands when an 8-member group in
       one bank drains a 200-byte backlog, and data 256 positions old is
       sent.
     - critical
     - Queued writes are forced at a fixed age, and a read of an address with
       a pending write forces it and retries. Release counts committed
       writes.
     - workload: the drain case with a byte scoreboard, and the bench
       assertion that no bank read meets a pending write
     - workload passes (9cd8c7a); the assertion is in the bank writer
   * - R4
     - With writes first, one cycle of ``client_ready`` low leaves the
       single-port FIFO at half rate, and a VC-4-256v overruns within about
       15 us.
     - high
     - Reads first, holdback at almost-full, rows spread over four macros
       with skid registers.
     - workload: all groups on one port, ``client_ready`` low one cycle
       in a thousand, throughput figure, no overrun
     - workload passes, 8.02 bytes per cycle on one port (9cd8c7a)
   * - R5
     - One table entry per wrapped step needs 70 entries for ten VC-4-7v and
       255 for a 256-member group that loses one member.
     - high
     - Entries hold eight consecutive SQs, ceil(K/8) per group, at most 48
       per half.
     - lcas: ADD from 64 to 65 and DNU from 64 to 63. Murphi pipeline
       model. Ten VC-4-7v with a VC-4-3v needs at least 11 groups and is
       run when ``GROUPS`` is 11 or more.
     - groups and lcas pass (bb2ffdb); ten VC-4-7v need 11 groups, more
       than GROUPS 4
   * - R6
     - Root gates closed at power-up leave synchronously reset flops unknown,
       an rx reset out of frame leaves a stale buffer pointer, and on loss
       of frame MST keeps reporting OK.
     - high
     - Gates forced open during reset and four cycles after. In-frame and
       member fail come from ungated logic.
     - four-state simulation with all lanes out of frame, rx_reset out of
       frame, alarms: loss of frame on one lane with MST FAIL for each of
       its members
     - idle, resets and alarms pass (af87fd3)
   * - R7
     - With positions modulo 1024, a member 1,124 bytes late looks 100
       bytes late, and its group is read from data 1,024 positions old.
     - critical
     - Positions carry the full MFI, and a spread beyond the window raises
       loss of alignment.
     - alarms: one member delayed by 1,124 bytes, LOA raised and nothing
       released
     - alarms passes (af87fd3)
   * - R8
     - Two groups on one client port, both in mid-frame, mix their frames,
       and holding one until the other ends overruns its window.
     - high
     - The client stream is channelized by ``client_group``, in order per
       group, and every FIFO word keeps its tags.
     - groups: two groups on one port in mid-frame, MAC model
       reassembling per group
     - groups passes (9cd8c7a)
   * - R9
     - A frame starting at byte 3 of a step waits about 57 cycles for the
       group's next step to fill its first word.
     - high
     - Latency is counted per FIFO word from the bank read of its last byte,
       and a frame's last word leaves at its end.
     - every run of the testbench under ``eos_cut_through_tb``, whose
       monitor holds every FIFO word to 9 cycles from the granted bank read
       of its last byte to its macro write. The groups run has frames at
       all eight offsets.
     - fails: a word whose last byte is granted before a refused byte of
       its step, or of an older step, waits for the read again, 12 cycles
       in workload, alarms and resets, 14 in groups, 16 in lcas and 28 in
       banks. Failures and rebuilds take 8 cycles.
   * - R10
     - 64 members of about 82 bits need 5,300 flops, so the planned 72 x 66
       um lane is too small and four lanes do not fit the die.
     - high
     - The lane is sized from its flop count (about 88 x 65 um), and the die
       and distances are derived again from the first synthesis.
     - first synthesis of ``eos_lane`` with scan flops, flop count and area
       against the outline
     - run: first synthesis, the lane far above the plan (sizing record)
   * - S1
     - A failed member keeps its group's release check waiting, so the group
       stalls for good.
     - high
     - The failed member leaves ``gp_`` at once, and the group is rebuilt
       without it and switched at once.
     - alarms: a member of a running group fails, the group keeps releasing.
       Model-checking cases lost_update (failures), failure_switch_deadlock
       and idle_group_deadlock (lcas).
     - alarms passes, lost_update passes in failures, and
       failure_switch_deadlock and idle_group_deadlock pass in lcas
       (af87fd3)
   * - S2
     - After LCAS removes members from a group with more than 16 members on
       one lane, eight consecutive SQs can share a byte lane, and retries cut
       the read rate below line rate.
     - medium
     - Open. Positions are fixed by provisioning, and the retry keeps the
       data correct but not at line rate.
     - lcas: a reordered 64-member group, read rate reported
     - open: the lcas run reads the reordered group at 1.88 bytes per
       cycle against 1.75 of line at its 2.07 ns rx period, with every
       frame correct, since a refused read costs one cycle (65a5816).
       Steps with more pairs in one byte lane can still be read below the
       line rate
   * - S3
     - Removing the slowest member lets the reader take that member's bytes
       before they are written.
     - critical
     - The top defines the ``gp_`` member set (``cfg_release``). Joining
       members enter before the switch, and leaving members stay until it
       has been read.
     - lcas: the slowest member removed, byte scoreboard. Murphi pipeline
       model. Model-checking case add_not_counted (lcas).
     - add_not_counted passes, and the lcas run passes (bb2ffdb)
   * - S4
     - Frame ends in interleaved groups give two FIFO words in one cycle.
     - high
     - GFP and the FIFOs take two words per cycle.
     - groups: interleaved groups ending frames in the same cycle
     - workload and groups pass (9cd8c7a)
   * - S5
     - One stalled client port blocks the other three.
     - high
     - A refused word may be withdrawn and offered again later.
     - groups: one port held not ready, the others at full rate
     - workload and groups pass (9cd8c7a)
   * - S6
     - Loss of frame freezes the client stream with valid high and a frame
       left open.
     - high
     - The group's open frame ends with ``client_err``, and the gates close
       only after the logic has drained.
     - alarms: loss of frame on every lane in mid-frame, idle: gates closed
       afterwards
     - alarms passes (af87fd3)
