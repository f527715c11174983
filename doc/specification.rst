=======================
Imbed-EOS specification
=======================

Imbed-EOS is the receive slice of a multiservice transport framer. It takes
four STM-64 lanes, finds the VC-4 members in them, compensates the
differential delay of each virtual concatenation group (VCG), puts the group
payload back in sequence order, runs the LCAS sink, delineates GFP-F frames
and hands Ethernet frames to the MAC. It is built in ASAP7 with a core clock
of 1.0625 GHz (941 ps).

The design has two levels. The top level ``eos_top`` holds four copies of the
hardened partition ``eos_lane`` (instances ``g_lane[0].u_lane`` to ``g_lane[3].u_lane``, one per
line) and all 22 SRAMs. Each lane frames, descrambles and interprets its line
and reports payload bytes with their positions. The top stores the bytes in
compensation banks, releases each group when all its members have arrived,
reorders the bytes through a byte crossbar and runs GFP-F and the packet FIFOs.

The read path carries eight payload bytes per core cycle (68 Gb/s) against
4.51 bytes per cycle of VC-4 payload on four full lanes (38.3 Gb/s of C-4
payload in 40 Gb/s of line). The number of groups tracked is the package
parameter ``GROUPS``, 8 as planned and anywhere from 4 to 16 after trial
synthesis. Group identifiers are always four bits wide, and only groups below
``GROUPS`` are used. The throughput does not depend on ``GROUPS``.

The ports, registers and protocols are specified in the interface
specification.

Data flow
=========

Each lane takes 32-bit words and a frame-start hint on its recovered clock
``rx_clkN``. In the rx domain the framer finds the A1/A2 pattern at any byte
offset, the descrambler removes the frame-synchronous scrambling, and the
words enter an eight-entry elastic buffer. The buffer's Gray pointers are the
only multi-bit signals that cross between clock domains. Everything after the
buffer runs on ``core_clk``.

On ``core_clk`` four slot engines, one per byte lane of the word, interpret
the AU-4 pointers, extract the C-4 payload and decode H4 for 16 members each.
The lane sends each payload byte to the top with its member's provisioned
position and its bank address on the ``pw_`` stream. It sends each group's
lowest and highest write positions on ``gp_``, and member events from the
control packets on ``me_``.

At the top, one bank write unit per lane merges the bytes into 128-bit lines
and writes them into that lane's four compensation banks. The read controller
releases a group once all its members have written past the group's read
position, and then reads up to eight bytes of the group per cycle. The byte
pointer table tells it which bank and byte lane hold each sequence number. The
selected bytes pass through the 64-to-1 byte crossbar into an 8-byte
register, in sequence order. The LCAS sink follows the control words, keeps
the pointer table up to date and reports member status to the local transmit
mapper. GFP-F delineates the frames per group, descrambles their payload,
realigns it into 8-byte words and checks the Ethernet FCS. The words go into
four packet FIFOs, one per client port, and out on the channelized client
stream.

Positions
=========

A payload byte has the position N = MFI x 2340 + k. MFI is the 12-bit
multiframe count of the VC-4 that carries the byte (MFI2 x 16 + MFI1) and k is
the byte's index in the C-4, from 0 to 2339. Positions run modulo
4096 x 2340 = 9,584,640, a cycle of 512 ms. Positions are carried whole in 24
bits, so a member that falls a whole multiframe behind is seen as late, not
as aligned. Two positions are compared through their
difference modulo 9,584,640, read as a signed number. The cycle length is a
multiple of 256, so the bank address N mod 256 runs on without a step when N
wraps.

Each member is provisioned with a position in its lane's banks, a bank (0 to
3) and a byte lane (0 to 15), together p = 16 x bank + byte lane. The members
of a group on one lane take consecutive positions in expected-SQ order.
Because consecutive positions differ in their byte lane for up to 16 members,
any eight consecutive members of a group on one lane sit in distinct byte
lanes. A member keeps its provisioned position through LCAS changes.

Lane
====

Framer
------

The framer looks for the last four A1 bytes (0xF6) followed by the first four
A2 bytes (0x28) at each of the four byte offsets of the word. The place of a
pattern is the word that holds its first A2 byte, together with that byte's
offset in the word. A frame is 155,520 bytes (38,880 words), and the first A2
of a frame lies 192 bytes (48 words) after its first A1, at the same offset.

While the lane is out of frame, the framer searches. Taking a pattern fixes
the frame on the pattern's place, and the framer checks for the pattern at the
same place one frame later. The lane goes in frame if the pattern is there,
and otherwise the framer searches again. In frame, the place is checked once
per frame, and the lane goes out of frame after four consecutive frames
without the pattern. A search that follows a failed check starts with the word
after the checked one. Once in frame, the framer shifts the byte stream so
that the first A1 of a frame is byte 0 of a word, and byte lane b then always
carries the bytes at positions congruent to b modulo 4.

``rx_fs`` marks the word that the deserializer takes to hold the first A1 of a
frame, so a marked word predicts the place 48 words later, at any offset. A
later mark replaces it, and a marked word therefore predicts its place only if
none of the 49 words that follow it is marked. The framer follows the marks in
every state and uses them only while it searches. It takes a pattern in the
search as follows.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Pattern
     - Taken
   * - at the predicted place
     - at once
   * - with its first A2 byte in one of the first 48 words taken after an rx
       reset
     - at once
   * - at any other place
     - if its first A2 byte is in word 38,880 of the search or a later one

The words of a search are counted from 1, starting with the word after the
failed check or with the 49th word taken after an rx reset. The framer has
thus searched a whole frame before it takes a pattern that was not predicted,
and after a failed check the checked place itself qualifies again one frame
later. A mark given during an rx reset is lost, which is why a pattern in the
first 48 words after the reset is taken at once. The pattern is always
checked, so ``rx_fs`` never frames the lane by itself, and a wrong, missing or
stuck hint delays framing by one frame at most.

The framer is the only rx-domain logic that runs while the lane is out of
frame.

Descrambler
-----------

The descrambler applies the frame-synchronous x^7+x^6+1 sequence, restarted
after the first row of section overhead (576 bytes), which is not scrambled.
Four bytes are descrambled per ``rx_clk`` cycle.

Elastic buffer
--------------

The elastic buffer has eight entries of 32 data bits and a frame-start tag.
The write side runs on ``rx_clk`` and the read side on ``core_clk``. The two
4-bit Gray pointers cross through one two-flop synchronizer per bit. The read
side takes a word whenever the buffer is not empty and the core gate is open,
at most one in two core cycles (one word every 1.882 ns), so that each slot
engine has two cycles for its byte of a word. The line delivers a word
every 3.2149 ns, so the read side keeps up with 41% to spare. The depth is
derived in section Sizes and margins.

When either side is in reset, the other side sees that reset through a
synchronizer and holds its own pointer at zero, so the buffer is empty when
both sides leave reset. Words written before an rx reset are not read after
it.

Slot engines and pointer interpreter
------------------------------------

Within a row, the 64 AU-4s are byte interleaved, and the byte at offset c from
the start of the row belongs to time slot t = c mod 64. Member m of a lane is
time slot m. Byte lane b of a word thus carries slots t with
t mod 4 = b, and slot engine b serves the 16 members 4i + b (i from 0 to 15).
Each slot engine has a single-ported slice of the per-member tables and
handles at most one byte per core cycle. A word arrives every 3.4 core cycles
on average, so the engines are idle most of the time. Each engine registers
its own copies of the word strobe and the table index from the sweep's
values of the cycle before, so that no flop of the sweep drives all four
engines. The index register is on the ungated branch, because a register
read can use the table in the cycle in which the lane's gate opens.

The pointer interpreter follows the AU-4 pointer states of ITU-T G.783,
Annex C (NORM, AIS and LOP). Each frame's H1 and H2 bytes are classed as the
events below. The NDF is enabled when H1 bits 1 to 4 match 1001 in at least
three bits, and normal when they match 0110 in at least three bits. The SS
bits are not checked. The active value is the pointer accepted in NORM. The
I bits are bits 9, 7, 5, 3 and 1 of the 10-bit value, and the D bits are bits
8, 6, 4, 2 and 0.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Condition
   * - AIS
     - H1 and H2 are both 0xFF
   * - NDF
     - enabled NDF and a value from 0 to 782
   * - normal pointer
     - in NORM, normal NDF and the active value
   * - increment
     - in NORM, normal NDF, no NDF, increment or decrement in the three
       previous frames, and a value from 0 to 782 in which a majority of the I
       bits and no majority of the D bits differ from the active value, or a
       value above 782 that is the active value with exactly its I bits
       inverted
   * - decrement
     - as increment, with the I and D bits exchanged
   * - new pointer
     - normal NDF and a value from 0 to 782 that is not the active value (in
       AIS and LOP, any value from 0 to 782)
   * - invalid pointer
     - any other pair, and every new pointer

The states change as follows. Runs are of consecutive frames, and any other
event ends a run. The acceptance of a new value also ends the runs.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - State
     - Event
     - Result
   * - NORM
     - NDF
     - active value replaced
   * - NORM
     - increment or decrement
     - active value plus or minus one, modulo 783
   * - NORM, AIS, LOP
     - three equal new pointers
     - NORM with that value
   * - NORM, LOP
     - three AIS
     - AIS
   * - NORM, AIS
     - eight invalid pointers
     - LOP
   * - NORM
     - eight NDFs
     - LOP
   * - AIS
     - NDF
     - NORM with that value

An NDF in LOP changes nothing. The NDF that takes AIS to NORM is the first of
a run of NDFs. When the third of three equal new pointers is also the eighth
invalid pointer, the new value is accepted.

The standard reads a justification from the majority vote alone. A value
above 782 is taken as a justification only when it is exact, so that a stream
of out-of-range values is not read as a series of justifications and reaches
LOP after eight frames. Exact out-of-range justifications must still be
recognized, because the inverted form of an active value from 256 to 767 can
exceed 782. An errored justification of that kind counts as an invalid
pointer.

A negative justification takes the three H3 bytes as payload, and a positive
justification skips the three bytes after H3.

Payload extraction
------------------

Starting at J1, the engine counts the VC-4 bytes of its member, removes the
POH column (nine bytes per frame) and numbers the 2340 C-4 bytes k = 0 to
2339. The MFI of a VC-4 is the previous MFI plus one, checked against H4 when
H4 arrives in the sixth row of the VC-4. The C-4 bytes of each enabled member
are sent on ``pw_`` with the member's position and the address N mod 256. A
member in AIS or LOP has no payload to send.

H4 decode and CRC-8
-------------------

H4 bits 5 to 8 carry MFI1, and bits 1 to 4 carry the multiframe's control
fields in the order below (bit 1 is the most significant bit of the byte).

.. list-table::
   :header-rows: 1

   * - MFI1
     - H4 bits 1 to 4
   * - 0, 1
     - MFI2, high and low nibble
   * - 2
     - CTRL
   * - 3
     - GID in bit 4
   * - 4, 5
     - reserved
   * - 6, 7
     - CRC-8, high and low nibble
   * - 8, 9
     - MST of the return direction
   * - 10
     - RS-Ack of the return direction in bit 4
   * - 11 to 13
     - reserved
   * - 14, 15
     - SQ, high and low nibble

A control packet spans the 16 frames from MFI1 = 8 to MFI1 = 7 of the next
multiframe. The CRC-8 (x^8+x^2+x+1) covers bits 1 to 4 of the packet's first
fourteen H4 bytes and is carried in its last two. At the packet's last frame
the engine sends one member event on ``me_`` with CTRL, SQ, GID, the CRC
result and the MFI of that frame. The values of a packet apply to payload from
the frame after the packet, position (MFI + 1) x 2340. A packet with a bad
CRC is reported with its CRC flag clear and counted in ``LANE_CRC_ERRORS``,
and its values are not used. The MST and RS-Ack fields received in H4 belong
to the return direction and are not used by this slice.

A member is in multiframe once MFI1 has counted correctly through one
multiframe and MFI2 has been received. It enters loss of multiframe (LOM)
when MFI1 is wrong in two consecutive frames or when MFI2 is not the previous
value plus one.

In a fixed group the received SQ is compared with the member's expected SQ,
and a difference is shown as an SQ mismatch in ``MEMBER_STATUS``. The data
path does not act on it.

Per-member tables
-----------------

Each member has a table entry of 90 bits, 5,760 flops for the 64 members of
a lane: the active and candidate pointer values with their counts, the
justification hold, the H1 byte kept for H2, the row and column count within
the VC-4, the MFI and LOM count, the partly received control packet (MFI2,
CTRL, GID, SQ) and the running CRC-8. The tables are held in flops, in four
slices of 16 members, one per slot engine. Each slice is split into a pointer
table of 35 bits and a container table of 55 bits, which keeps every entry
within one 64-bit word in simulation. While the lane is out of frame, a
member's pointer entry is held at its reset value and the member flags hold
LOP and LOM. The container entry keeps its values, so that an event that is
still waiting is sent with its packet's fields.

Member configuration (``MEMBER_CONFIG``) holds the enable, the group, the
position and the expected SQ. It is clocked through a gate of its own
(section Clock gating).

Streams to the top
------------------

The ``pw_`` stream carries at most one word per core cycle, one byte per byte
lane. The ``gp_`` stream visits each group at least once per 16-word sweep
and gives the lowest and highest next-write position over the group's counted
members. A member is counted when it is provisioned, in the group, released
by the top's LCAS sink (``cfg_release``) and not failed. The ``me_`` stream
carries one event per member per control packet. ``st_in_frame`` and
``st_member_fail`` come from logic that is never clock gated. A member fails
when the lane is out of frame or the member is in AIS, LOP or LOM.

Top
===

Bank write units
----------------

Each lane has one bank write unit (``u_writer0`` to ``u_writer3``), which owns
the SRAM pins of that lane's four banks. It takes the ``pw_`` stream through
five registers and merges bytes with equal bank and address into one 128-bit
line over each 16-word sweep. A line that holds all used byte lanes of its
bank (a whole line) is written directly in one bank cycle. A byte lane is used
when an enabled member holds that position, and unused byte lanes are written
with any value. Any other line is written by read-modify-write, a read and a
write of the bank in consecutive cycles.

Each bank holds one pending byte per byte lane (a slot) with its address and
age. A line to write next, the plan, is chosen in two cycles: a slot of the
best rank is chosen first (hit, then urgent, then due, then any byte), and in
the next cycle all pending slots of that slot's address become the plan if it
outranks the planned line or the planned line is being written. The plan only
ever holds slots that are pending in the next cycle, so a byte that arrives
for a line in the cycle in which that line is written is written with it and
leaves the plan. The
operation of each bank cycle (read, line write, either half of a
read-modify-write, or none) is decided in the cycle before, and the bank pins
are driven from flops.

Reads of the read controller have priority at the bank, and writes go in
cycles where the bank is not read. A planned line is forced, and takes the
bank ahead of a read, in the cases below. Ages count cycles from a byte's
arrival in its slot, and a byte is due or urgent only while another line of
its bank is pending.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Planned line
     - Forced
   * - a byte has waited ``FORCE_AGE`` (16) cycles
     - when the line is whole, or in the second half of its
       read-modify-write, which starts in a free cycle
   * - a byte has waited 18 cycles, or a read of the line was refused
     - at once
   * - the next byte of one of its slots is in the last three input
       registers
     - at once if the line needs a read-modify-write
   * - the next byte of one of its slots is in the last two input registers
     - at once
   * - its read-modify-write began as a forced write or for a refused read
     - in the second half

The two cases of a refilling slot force a line at the latest cycle that still
writes it before the slot is refilled, so that a whole line can take a free
bank cycle until then.

A read request reaches the write unit a cycle before its bank cycle and is
registered there. Its address is compared on arrival with the slots and with
the bytes that the last two input registers will then hold, and the results
are registered with the request. Each bank has its own copy of the address
register, loaded only with a read of that bank. The read is refused when the bank is forced in that cycle,
or when its address matches a slot of that bank or a byte of that bank in
the last two input registers (a pending write). A read refused for a pending
write still reads the bank, as the first half of the pending line's
read-modify-write, whose second half follows in the next cycle. A byte is
therefore read only after it is in the bank. The grant is returned from a
flop in the bank cycle. The access budget is derived in section Sizes and
margins.

Compensation banks
------------------

Sixteen 256x128 banks hold member payload, four per lane (bank 4k + j is bank
j of lane k). A member's byte at position N is stored at address N mod 256 in
the byte lane of its position. All members of a group share one address for
a given N. Each member has a window of 256 bytes, 13.7 us at the C-4
rate, which covers the 12 us of differential delay required.

Read controller
---------------

The read controller keeps, for each group, the read position R, a state
(IDLE, RUN or LOA), the table half in use and the step within the current N.
It registers the ``gp_`` streams of the four lanes as they arrive, and then
into a lowest position, highest position and present flag per lane and
group. The alignment checks visit one group per cycle in five stages.

A group in RUN is released at R when each lane with the group present shows
a lowest position above R. The ``gp_`` figures cover only bytes already sent
on ``pw_``, and a read of an address with a pending write is refused, so a
released byte is always read after it has been written.

The active members of a group, numbered 0 to K - 1 in SQ order, form its
active order. The controller starts one step per cycle, round robin over the
released groups whose client port is not almost full. A step covers up to
eight members of one group that are consecutive in the active order, at one
N, and never spans two values of N. A
group of K members takes ceil(K/8) steps per N, and its last step holds
K - 8 (ceil(K/8) - 1) bytes. After the last step R advances by one.

Step s of a group reads one entry of the pointer table, which holds the
eight positions (lane and bank position) of active order 8s to 8s + 7. Each
bank that holds a byte of the step is read at address R mod 256. For each
lane, a 16-byte word is built by taking each byte lane from its own bank, and
the 64-to-1 byte crossbar selects the step's bytes from the four lane words
into an 8-byte register, byte i holding active order 8s + i. The bank read,
the byte lane select and the crossbar take one cycle, with all selects
from flops.

A step waits in a ring of seven entries from its table read until all its
bytes have been read, and steps leave the ring in order. The bytes of a step
are requested in passes, one pass per cycle, through the stages below. Each
pass is registered once per lane (``rq_read``, ``rq_address``) because the
write units are far apart. A lane's address register is loaded whenever the
step has a byte on that lane, whether or not the pass reads it, so that the
choice of the pass's bytes stays out of the address path. A write unit looks
at the address only with a read.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Pass
   * - 1
     - request registered in the read controller
   * - 2
     - request registered in the write units, forced-write and pending-write
       checks, bank operation decided
   * - 3
     - banks read, grant registered in the write units (``rc_grant``)
   * - 4
     - grant registered in the read controller, byte lane select and
       crossbar into the step's ring entry, or into the 8-byte register
       when the step is the oldest
   * - 5
     - ``rd_`` word to GFP when the step is complete

A bank conflict occurs when two bytes of a step sit in the same byte lane of
one lane, which is possible only when a group has more than 16 members on one
lane and LCAS has removed some of them. Such a step takes one pass per cycle,
the lower byte first. When a write unit refuses a read, the refused bytes
are requested again in the next cycle, ahead of the next pass, and the
passes in flight go on, so a refusal costs one cycle and the bank is read
again four cycles after the refused read. Each ring entry keeps the bytes
read so far, because a later step can then be complete before the refused
one. A step is complete when all its bytes have been read, and its word
leaves for GFP once it is the oldest step.

The byte mask, the conflict pairs and the bank of every byte of the step being
requested are copied from the ring into registers of their own. They are
loaded when the requests move to another step, or when the entry of that step
is written while no step is waiting, so the read multiplexer of the ring stays
out of the request loop.

Loss of alignment and realignment
---------------------------------

A group stops reading when its members spread by more than the window or
when its fastest member runs more than 256 bytes ahead of its read position.
Over the lanes where the group is present, the first case is
max(highest) - min(lowest) > 256 and raises the loss of alignment alarm. The
second case is max(highest) - R > 256 and raises the overrun alarm. Both put
the group in state LOA and flush it. A group in LOA is not released. When its
spread is back within the window, it realigns by setting R to the smallest
lowest position over its present lanes and returns to RUN.

A group that is enabled starts in IDLE and enters RUN through the same
realignment once it has members present. A group whose active set becomes
empty returns to IDLE and is flushed. A flush tells GFP to close an open
frame of the group with an end word marked as an error.

Pointer table halves and switching
----------------------------------

The byte pointer table is one 128x64 SRAM in two halves of 64 entries. Each
entry holds eight 8-bit positions (lane in bits 7 and 6, bank position in bits
5 to 0). A group of K active members uses ceil(K/8) consecutive entries from
its base, in active order. One half is in use while the LCAS sink writes the other
(the shadow half).

A rebuild writes the whole shadow half, all groups packed from entry 0, and
then sends a table switch for the changed group with its new base and member
count. The switch takes effect when the group's R reaches the switch position,
before R = switch position is read, or at once for a failed member. All
other groups switch at once, because their entries in the new half hold the
set that each of them reads now (sink rules 5 and 6). A new rebuild waits
until all groups use the same half.

A switch whose position the group's R has already reached takes effect at
once. The switch position of a control packet lies at least 780 bytes (rows 7
to 9 of the VC-4) after the H4 byte that ends the packet. The group's other
members can be up to 256 bytes further on, so R reaches the switch position no
sooner than 524 bytes, 28 us, after that H4 byte. The event, the rebuild
(at most 48 entry writes) and the switch fit easily in that time. When two
groups change within that time, the second rebuild waits until the first
group has switched, and the second group is held in the last 10 positions
before its switch position until its own switch has taken effect (sink rule
8). How long that hold can last is
still open, as described in section LCAS sink.

The read controller reads the table once per step. A table write by the LCAS
sink has priority, and a step whose table read was displaced starts one
cycle later.

LCAS sink
---------

The LCAS sink keeps the state of the 256 members in one 256x32 SRAM (index
lane x 64 + member): received CTRL and SQ, group, MST and sink state. It takes
the ``me_`` events of the four lanes through a small queue and the member fail
lines of the four lanes, and it updates the member's entry by read-modify-write.
The SRAM has one port, so an event takes a read cycle and then a write cycle,
and no read is made in a write cycle. The fail line and the word valid flag of
the member being read are selected by two one-hot registers, one for each
4-bit half of the member index, which are loaded when the read is issued.
Cycles left free by configuration writes, events and RS-Ack updates carry a
sweep that reads the members in turn, one every four cycles, or one per
cycle while a rebuild scans them. The sweep finds the failures, recoveries
and group enables that change a member's MST.

The sink state of a member is IDLE after provisioning and after a good IDLE
packet, and OK after any other good control packet received while the member
is not failed. In an LCAS group, the active set is the provisioned members of
the group whose last good control packet carried NORM, EOS or FIXED and that
are not failed, in order of received SQ. Members with equal SQ are taken in
order of their index. ADD, IDLE and DNU members carry no payload. When the
active set or its order changes through a control packet, the sink rebuilds
the table and the group switches at the position (MFI + 1) x 2340 of that
packet. When a member fails, the sink rebuilds without it and the group
switches at once. A packet that leaves the active set and its order unchanged
causes no rebuild.

A rebuild after a failure still waits while another group's switch waits for
its switch position, because that group reads the shadow half until then.
Forcing the waiting switch would give that group its new set early. Until the
rebuild, the group of the failed member goes on reading, since the lane has
already dropped the member from ``gp_``, and the member's bytes are read as
they are found in the banks.

A group with a waiting switch whose members have all failed reads no further,
so its read position can never reach the switch position. The sweep marks a
group as dead after a whole pass in which no member of it was enabled, not
failed and counted in ``gp_``, and in which no configuration was written. The
waiting switch of a dead group with no such member seen in the pass under way
takes effect at once, as for a group that is not read. The rebuild of the
failures then runs, the group is left with no active member (K = 0), and the
read controller flushes it. The same holds for every group with a waiting
switch when all lanes go out of frame. A pass takes at least 1,024 cycles,
so the flush comes two passes or more after the failures, once the rebuild
has ended.

Clearing a member's enable removes it from its group at once, as a failure
does. Its position, group and expected SQ are changed only while it is
disabled, as the interface specification states.

The sink also sets ``cfg_release`` for each member, which decides whether the
lane counts it in ``gp_``. A member is counted while it is in the set that its
group reads or in the set waiting to be switched, and also while its sink
state is OK and it is not failed. A joining member is therefore counted from
its ADD packet on, a leaving member stays until the read position has passed
the switch position, and a failed member leaves at once.

MST is FAIL for a member that is failed, not provisioned or in a disabled
group. In an LCAS group it is also FAIL while the member's sink state is IDLE,
so that the source sees MST turn OK only after its ADD packet has arrived.
MST is OK otherwise. An update is sent on the ``lcas_`` bus when a member's
MST changes, for every provisioned member after a refresh request, and for
a member when it is provisioned. RS-Ack of a group toggles when the group
switches to a new active set announced by control packets, that is when its
read position reaches the switch position, not when the packet arrives. The
new value is carried on the group's next update, and an update for the
group's lowest active SQ is sent when it toggles. A rebuild after a failure
does not toggle RS-Ack.

The following rules were set by model checking (section Model checking). The
failing case that each one removes is named in section Testbench runs.

1. When a member fails, its received CTRL is set to DNU and its events still
   in the queue are dropped, and its control packets are ignored while it is
   failed. The member rejoins only through a good control packet received
   after it has recovered. Without this, a packet that was in flight or queued
   at the failure lets the recovered member rejoin on a record that the
   source has since changed.
2. A control packet whose switch position its group has already read updates
   the member's entry and MST but sets no switch. The change takes effect at
   the switch position of the next control packet of the group. Such a packet
   can only come from a member that was not counted in ``gp_``, because the
   group waits for the bytes of every counted member. Without this, a switch
   is set for a position that has been read.
3. A member is counted in ``gp_`` from its ADD packet on, as stated above.
   Without this, a group that reads ahead of a slower joining member passes
   the switch position of the member's NORM or EOS packet before that packet
   has arrived, and the member's payload is never read.
4. An event of a member whose previous event has been read from the SRAM but
   not yet written back waits until that write is done. Without this, a
   control packet handled right after a failure of the same member writes the
   member back as not failed, and the failed member stays in the table.
5. A rebuild writes, for each group other than the changed one, the set that
   the group reads now, not the set held in its member entries. Without this,
   a group whose own change waits for its switch position is switched to its
   new set with the others, before that position.
6. The groups other than the changed one switch as soon as the rebuild ends,
   whether or not they are being read, and between two steps of one N as
   well. Without this, a group that is not read (idle, in LOA or held back)
   never switches, and the next rebuild waits for it for good.
7. The group of a failed member also switches as soon as its rebuild ends,
   between two steps of one N as well. When its step number is then beyond
   its new entry count, the N is complete and R advances. The position being
   read has lost the failed member's bytes in any case. Without this, a
   group that has caught up with its members waits for a step to take the
   switch, and a rebuild of another group waits for that switch, so both
   stop.
8. While a group's change waits for its switch, the group is not read at its
   switch position. The read controller holds it until its own rebuild has
   ended and its switch has arrived. Without this, a group whose change waits
   for the table, because a rebuild of another group is running or waiting
   for a switch, reads its switch position with its old set.

Rule 8 is built as a hold flag per group (``group_hold``) from the sink to the
read controller. The sink marks a group as held when it accepts a change of
the group's active set or order. It clears the mark in the cycle after the
group's switch command, from a rebuild that contains the change, has reached
the read controller. While any group is marked or a switch is pending, the
sink's position compare checks one group per cycle in turn, and
``group_hold`` is asserted for a marked group while its last check found R at
most 2 x GROUPS + 2 positions (10 at GROUPS = 4) before the switch position.
The read controller starts no step of a group with ``group_hold`` asserted,
even in the middle of an N, and goes on serving the other groups. A group whose own earlier switch is still pending is not held, so that
no hold can stop the group whose switch a rebuild waits for.

The hold distance follows from the compare. R is sampled in the first cycle,
the distance is registered at the end of the second and the result at the end
of the third, and ``group_hold`` reaches the read controller in the fifth, so
the group can still start steps in the four cycles from the sample on. Two checks
of one group are at most 2 x GROUPS - 1 cycles apart, because the switch
commands of a rebuild, one group per cycle, can fall between them. R advances
by at most one position per cycle, so a group found more than 2 x GROUPS + 2
positions before its switch position cannot start a step there before the
next check has taken effect. A switch command from the same compare reaches
the read controller in the fourth cycle, and the controller's own switch
compare holds it from the fifth. The hold is cleared only after that, so a
held group finds its switch in place when it reads on.

Every switch of a changed group is therefore sent for its switch position,
and at once only when R has already reached that position or the group is not
released. The sink no longer switches a group at once when its rebuild ends
less than 128 positions before the switch position, which gave the group its
new set early.

A held group that loses alignment and realigns moves R in one step, and it is
checked again within 2 x GROUPS - 1 cycles. Until then it can start a step at
its switch position with its old set, but its data around the realignment is
lost in any case.

Rule 8 leaves one question of the design open. A group can be held for longer
than its 256-byte window. Its members keep writing while it is held, and when
its fastest member runs 256 bytes ahead of R the group raises the overrun
alarm and is flushed. As built, changes that reach the sink less than 16,384
cycles apart are taken by one rebuild, which starts 16,384 cycles after the
last of them, and each group in it is switched at its own position. In the
lcas run the switch was sent 520 to 524 positions before its switch position,
and no group was held. A group is held only when its change is accepted after
the switch of another group has been sent and that group has not yet reached
its own switch position. When that first group reads freely, the second
change comes at least 16,384 cycles and one rebuild after the first (289
positions at the line rate), while the first group can trail its own change
by at most 256 positions, so the second switch is still sent ahead of its
position. A long hold needs the first group to be held back by its client
port. It can be held back for up to 256 positions before it overruns and its
switch is forced at once, and the held group then waits for that and for one
rebuild, which can exceed its window. How to bound this, for example by
forcing the pending switch of a group that its port holds back, is not
settled.

Fixed groups
------------

A group in fixed (non-LCAS) mode takes its provisioned members, in
expected-SQ order, as its active set from the moment it is enabled, apart
from members that are failed or wait to rejoin as described below. No
control packet is needed before data flows, and received CTRL words are
ignored. The lane still decodes H4, and a received SQ that differs from the
expected one is reported as a mismatch. A member that has not been up since
it was provisioned joins the active set as soon as it is up. A member that
fails leaves the active set at once, as in an LCAS group. A member that fails
while its group is enabled rejoins only at the switch position of its next
good control packet, also when the group is disabled and enabled again
meanwhile. Until it does, the group's frames are damaged and are marked by
the FCS check.

GFP-F
-----

GFP-F keeps one context per group: the delineation state, the remaining
payload length, a partly received header, the x^43+1 descrambler history, a
realignment carry of up to seven bytes and the CRC-32 state. It takes one step
per cycle from the read controller and works on its bytes in the context of
the step's group.

Delineation comes first:

* The core header is the two-byte PLI and its two-byte cHEC (CRC-16,
  x^16+x^12+x^5+1), XORed with 0xB6AB31E0.
* In HUNT the context tries each byte offset until four bytes hold a correct
  cHEC, without correction, and moves to PRESYNC. A wrong header that returns
  the context to HUNT does not end the search in its step, which goes on at
  the byte offsets after that header.
* In PRESYNC the next header, PLI + 4 bytes on, must be correct without
  correction. One correct header moves the context to SYNC (DELTA = 1), and a
  wrong one returns it to HUNT.
* In SYNC a single-bit header error is corrected. An uncorrectable header
  returns the context to HUNT and raises the header error alarm.
* Idle frames (PLI = 0) and control frames (PLI of 1 to 3) are skipped.

Only the payload area (the PLI bytes after a core header) is descrambled, with
the self-synchronous x^43+1 descrambler, because the descrambler must skip
every core header. The history runs on across frames of the same group. In
HUNT the bytes after the last examined header also enter the history, and the
bytes of the header that is found leave it again, up to three of them from
earlier steps. At the header that ends the hunt the history thus holds the last
payload bits sent before it, as in ITU-T G.7041, and the frame after an idle
frame that brings PRESYNC is descrambled correctly once the group has read
those bits. In the first bytes that a group reads after it is enabled or
flushed they are missing, and that frame can then fail its tHEC and raise the
header error alarm. The context keeps 67 bits
of history for this, and the number (0 to 3) of the stream's last bytes that
are in it.

The descrambled payload area starts with the payload header, a two-byte type
and its two-byte tHEC (CRC-16 over the type). A frame is delivered only when
the tHEC is correct and the type is 0x0001 (Ethernet, frame mapped, no
extension header, no payload FCS). Frames of any other type are discarded,
and a tHEC error discards the frame and raises the header error alarm. The
delivered Ethernet frame is the rest of the payload area, PLI - 4 bytes from
the destination address to the FCS included. Frames are delivered from the
header that brings the context into SYNC. The frame is realigned into 8-byte
words, first byte in bits 7 to 0. The FCS is checked over the whole frame
(CRC-32 residue 0xC704DD7B), and a bad FCS is marked on the frame's last word.
A frame with a correct FCS raises the frame event with its last word, and a
frame with a bad FCS raises the FCS error event one cycle after its last word.
A frame cut short by a flush raises neither.

A step can end one frame and start the next, and the realignment carry can
then give two words in one cycle, so GFP and the FIFOs take two words per
cycle. On a flush, GFP writes an end word with the error mark if the group has
a frame open, and returns the context to HUNT. The end word carries the bytes
left in the carry, or eight bytes of no meaning when the carry is empty. A
frame is open from the step that accepts its payload header, so a frame whose
start word has not been written yet ends in one word with both the start and
the end flag.

Packet FIFOs
------------

The four packet FIFOs, one per client port, share the four 256x64 SRAMs. Port
p uses addresses 64p to 64p + 63 of each macro, 64 rows. Row r holds its tag
word in macro r mod 4 and its data words 3r, 3r + 1 and 3r + 2 in the other
three macros in increasing macro order. A port holds 192 words
(1,536 bytes). Two consecutive data words are always in different macros. A
tag word holds the three 12-bit tags of its row (group, start, end, byte count,
error and a valid flag).

Each port holds the tag words of the row it is reading and of the three rows
after it in registers, filled ahead of the reads, so that reading a data word
takes only its own macro. A row's tag word comes from the row's write when it
completes, from a skid register that still holds it, or from one read of its
macro. Each macro serves, in this order, a skid register's write, a data word
read, a tag word read for the row being read or the next one, a new write, and
a tag word read two or three rows ahead. A write that meets a read on one
macro waits one cycle in its skid register. The macro inputs are driven from
registers beside each macro, so every access reaches its macro one cycle after
it is chosen and a read word is available two cycles after its read is chosen.
Writes and reads are delayed alike and keep their order on each macro. A port
also keeps the tag words of the two rows before its issue row, so that the
rows its issue pointer returns to after a refusal need no new tag reads. The
six tag words are kept in eight registers per port, selected by the row number
modulo 8, so a tag word stays in place while the issue row advances or
returns, and only the valid flags of the held rows follow the issue row. When
a port's FIFO is empty and the port can take a word, the word bypasses the
SRAMs. Each port raises its almost-full flag to the read controller as derived
in section Sizes and margins, and the read controller starts no step for the
groups of that port.

Client port
-----------

The client port sends one word per cycle. It serves round robin the ports that
have a word and whose ready input was high in the previous cycle. A word
refused by its port stays at the head of that port's FIFO and is offered again
later, and the other ports go on meanwhile. Words of one group stay in order.
Words of different groups, on one port as well, may interleave and are told
apart by ``client_group``.

``client_ready`` is registered at the port. Apart from that register it reaches
only the ``client_valid`` register, where a low ready drops the word that
follows a refused word of the same port. The outcome of an offer is applied
one cycle later from the registered ready. A taken word then advances its
port's read pointer and leaves its counts, and a refused word sends the port's
issue pointer back to its read pointer. The port cannot be chosen in that
cycle, because its registered ready is low, and the words that it issued in
the cycle of the refusal and the cycle before are dropped in the access and
read stages.

Registers and lcas\_ bus
------------------------

The register block (``u_regs``) serves the register port, holds the group
configuration and forwards lane register accesses on the lanes' ``cfg_``
ports. It sees each write to a lane's ``MEMBER_CONFIG`` before forwarding it
and passes it to the LCAS sink and, as the set of used positions, to the bank
write units. The ``lcas_`` bus carries one member update per valid cycle.

Memories
========

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Wrapper
     - Access
   * - Compensation banks
     - fakeram_256x128
     - 16
     - ``eos_bank_ram``
     - merged line writes and read-modify-writes, reads by the read controller
   * - Byte pointer table
     - fakeram7_128x64
     - 1
     - ``eos_pointer_ram``
     - one read per step, shadow half written by the LCAS sink
   * - LCAS member state
     - fakeram7_256x32
     - 1
     - ``eos_lcas_ram``
     - read-modify-write per member event
   * - Packet FIFOs
     - fakeram_256x64
     - 4
     - ``eos_fifo_ram``
     - GFP writes and client reads, rows of three data words and a tag word

The SRAMs are single ported. Read data is valid in the cycle after the access,
a read of an address being written returns the old content, and there is no
byte write enable. The wrappers contain no logic. The kit ships no model for
the 128x64 macro, so the project provides one. All SRAMs are at the top, and
the lanes have none. The SRAMs have a typical view only and take a 10% derate
at sign-off, so the figures that depend on them are estimates.

Clocking and resets
===================

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 941 ps (1.0625 GHz)
     - top and the core side of the lanes
   * - ``rx_clk0`` to ``rx_clk3``
     - 3214.9 ps (311.04 MHz, +20 ppm)
     - rx side of one lane each, asynchronous to all others
   * - ``scan_clk``
     - 10 ns
     - all registers, shift mode only

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. The lane
receives both its clocks through ports. In shift mode, clock multiplexers at
the top select ``scan_clk`` for the core tree and each rx tree, and the lanes'
clock ports receive the multiplexed clocks.

The core tree meets 595 ps of insertion delay, 80 ps of skew within a
partition and 100 ps across the hierarchy. Each rx tree meets 350 ps of
insertion delay from the lane's pin and 80 ps of skew. The SRAM clock pins
hang on the register tree, not on a separate tree.

Resets
------

Each domain has its own active-low reset: ``core_rst_n`` and ``rx_rst_n0`` to
``rx_rst_n3``. At each level and in each domain, a reset synchronizer asserts
its output at once and releases it on the second clock edge. All other flops
use a synchronous reset from that output, so that it can be a scan flop. The
lanes synchronize the raw reset pins themselves. In scan mode the
synchronizers hold their outputs released.

No port accepts a transfer while the logic behind it is in reset. The effect
of each reset alone is as follows.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - The top and the core side of all four lanes return to their reset
       state: configuration, group and member state, read positions, GFP
       contexts and FIFO pointers. Open frames on the client stream end
       without an end word. The register port ignores requests. The rx sides
       keep framing, and each elastic buffer is held empty because its write
       side sees the core reset through a synchronizer.
   * - ``rx_rst_nN`` alone
     - Lane N's rx side returns to its reset state and the lane goes out of
       frame. The lane's core side holds the buffer's read pointer at zero,
       takes no word from the buffer and holds its member entries at their
       reset value. All members of the lane fail, so the LCAS sink removes
       them from their groups at once and reports MST FAIL. Groups with no
       member left are flushed. The other lanes, the top and the register
       port go on. After release the lane hunts for frame again.

Clock gating
------------

Idle means the recovered clocks running with no lane in frame, and idle power
of the standard cells must be at most 15% of full load. The gates are
``eos_clock_gate`` instances. Each gate is forced open while its domain's reset is
asserted and for four cycles after release, so that synchronous resets take
effect, and also while ``scan_en`` is high.

.. list-table::
   :header-rows: 1

   * - Gate
     - Branch behind it
     - Open while
   * - lane core gate
     - slot engines, per-member state, ``pw_``, ``gp_`` and ``me_`` logic
     - the lane is in frame, or it still has data to send
   * - lane rx gate
     - descrambler and buffer write side
     - the framer is in frame
   * - lane configuration gate, on the ungated core branch
     - member configuration (``MEMBER_CONFIG``)
     - a write to ``MEMBER_CONFIG`` is taken
   * - top gate a
     - bank write units and read controller with the crossbar
     - any lane is in frame, or the branch is not drained
   * - top gate b
     - GFP and packet FIFOs
     - any lane is in frame, or the branch is not drained

The ungated branches hold the lane's buffer read side and synchronizers,
in-frame status, member fail outputs and the rest of its register block, and
at the top the register port, the LCAS sink, the reset logic and the gate
control. The lane's in-frame and member fail signals must keep working out of
frame, because they report that the lane has gone out of frame.

The lane core gate opens before the first word of a new in-frame period
reaches the slot engines.

A top branch closes only when no lane is in frame and the logic behind it has
drained: no valid word in its pipelines, the FIFOs empty and no frame open.
The read branch also stays open while the LCAS sink has a member change,
rebuild or switch under way, and while any group of the read controller holds
members, a switch, a flush or a step, so that the flush of a group whose lanes
have all gone out of frame reaches GFP.
A frame left open when the lanes go out of frame is closed by the flush of its
group, with an end word marked as an error, before the gates close. The gates
sit at equal depth on all branches near the root, so that the tree still meets
its insertion and skew targets.

Modes and scan
==============

The design has two modes. In ``func`` the clocks are ``core_clk`` and
``rx_clk0`` to ``rx_clk3``. In ``shift`` all trees run on ``scan_clk`` with
``scan_mode`` and ``scan_en`` high, and the scan ports have 4 ns of input and
output delay.

All flops are scan flops except the first stages of the synchronizers and the
reset synchronizers. ASAP7's scan flop has only an inverted output, so the
chains invert from stage to stage. The flow replaces flops and stitches the
chains by location with a database script of the project. Chains stay within one clock
domain and one level and hold at most 400 flops. Each lane has 32 chains (up
to 12,800 flops, against the 10,025 scan flops of the routed lane), and the
top has 48 of its own. A lane's ``rx_clk`` chains, chains 0 and 1, end on a
lock-up latch that is open while the clock is low, because the rx trees are
shorter than the core tree from whose mean arrival the scan ports' budgets
count. Their ``scan_out`` bits therefore change after the falling edge of
``scan_clk``. The top ports ``scan_in`` and ``scan_out`` are 176 bits
wide. Bit 32k + i is chain i of lane k, and bit 128 + j is top chain j. The
ports of a lane's chains are placed on the west edge, beside the channel
below lanes 0 and 1 and beside lanes 2 and 3 (Floorplan).

Floorplan
=========

The top is one rectangle at 52% utilization, counting standard cells, macros
and partition outlines over the core area. Each lane is at 58% standard-cell
utilization. Both figures are measured on the final database of each level,
where the clock tree and timing repair have added their cells, and a level
within 4 points of its figure meets it. Plain channels between partitions
are at most 12 um wide.
Partitions route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
power.

The lanes form the west column, lane 0 at the north, separated by 10 um
channels. Each lane has its ``rx_`` pins on the die's west edge and its
``pw_``, ``gp_``, ``me_``, ``cfg_`` and ``st_`` pins on its east edge.
The lane's line pins lie near its south edge, and the hold buffer chains in
front of them and the buffers on its scan ports stand in the channel below
it (above it for lane 3, which meets the die's south edge). The top's
``rx_dataN`` and ``rx_fsN`` ports are therefore placed beside that channel,
with the lane's scan ports and ``rx_rst_nN`` where the channel has room
(lanes 0 and 1), so that their wires do not run along the 2.16 um strip
between the die's edge and the lanes. ``rx_clkN`` stays beside its lane.
Inside a lane, the rx-domain logic and the elastic buffer sit at the west
edge, with the buffer's synchronizers beside it, and the slot engines and
tables fill the rest toward the east pins.

East of the lanes the banks form two rows of eight, lanes 0 and 1 in the north
row and lanes 2 and 3 in the south row, each lane's banks beside it. Banks
stand in pairs, one mirrored (MY) and one not, so that both pin edges face a
shared channel that holds that pair's merge and bank select logic. The read
controller, the crossbar and GFP sit in the horizontal channel between the two
rows, at the centre of the sixteen banks, so that no bank pin is more than
about 180 um (Manhattan) from the crossbar register. The 256x128 macro has its
read data pins on the lowest 37 um of its pin edge and its address and control
pins at the top, so with R0 and MY only, the north row's read data pins and
the south row's address pins face the central channel. The four packet FIFOs
stand at the east side by the ``client_`` pins. The pointer table and LCAS
SRAMs sit north of the read controller, near the ``lcas_`` and ``reg_`` pins.
Each macro has a halo, and channels between macros that carry only wires are
blocked for placement.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
   * - lane data and rx clocks and resets
     - west, beside each lane
   * - client stream
     - east
   * - ``lcas_`` bus, register port, ``core_clk``, ``core_rst_n``
     - north
   * - scan
     - south

Power grid
==========

Standard-cell rows have M1 and M2 rails. Each lane has M5 and M6 straps and
its supply pins on M6. The top has M5 and M6 straps over its own logic, a
macro grid that reaches the SRAMs' M4 pins, and M8 and M9 straps over the
whole die that drop onto the lanes' M6 pins.

Static IR drop is at most 3% per rail. The drops of the two levels add, so the
limit is shared as 2.0% at the top and 1.0% in each lane. The top's drop is
analysed from a flip-chip bump map, with each rail's bumps on a 50 um pitch,
16 um pads and the source points on the M9 straps under each pad. The SRAMs
count 3.0 mW for each 256x128 macro and 1.8 mW for each other macro.

Sizes and margins
=================

Outlines
--------

The outlines follow from the cell areas and the utilization targets. With
A_lane the lane's cell area including scan flops and clock tree, A_top the
top's own cell area and A_macro the macro area,

* lane outline = A_lane / 0.58
* top core area = (A_top + A_macro + 4 x lane outline) / 0.52

The macro area is 16 x 1,404 + 4 x 702 + 361 + 351 = 25,990 um2 (256x128 is
16.72 x 84.0 um, 256x64 is 16.72 x 42.0 um, 128x64 is 16.72 x 21.6 um and
256x32 is 8.36 x 42.0 um). The starting figures are the plan's estimates, to
be replaced by the areas of the first synthesis of each level with scan flops.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan's estimate
   * - lane flops
     - about 5,300 in the member tables (64 x 82 bits) plus framer, buffer
       and engines
   * - lane cells
     - 24,000 cells, about 3,300 um2
   * - lane outline
     - 3,300 / 0.58 = 5,690 um2, about 88 x 65 um
   * - top cells
     - 18,000 cells, about 2,100 um2
   * - top core
     - (2,100 + 25,990 + 4 x 5,700) / 0.52 = 97,900 um2, about 320 x 310 um

The lane column is 4 x 65 + 3 x 10 = 290 um tall, which fits in the 310 um
core. When the first synthesis gives other areas, the lane height, the die
and the bank-to-crossbar distance are derived again with the same formulas.

Critical loop budgets
---------------------

The loops below are budgeted at the slow corner (SS, 0.63 V, 100 C). Each
loop has 941 - 28 = 913 ps after setup uncertainty, and 833 ps once the 80 ps
of skew between its launching and capturing clock pins is taken off. OCV of
5% is applied to cells and nets, the SRAM figures carry the 10% derate, and
the setup of the capturing scan flop includes its input multiplexer.

The read controller sits apart from the four write units, so every signal
between them is registered at both ends and crosses as a bare wire, taken as
300 ps (250 ps for the selected bytes, which leave the write units late). The
logic figures come from a synthesis of the read controller and the four write
units to the slow-corner cells, and the placement replaces them.

.. list-table::
   :header-rows: 1

   * - Loop 1: bank read to the 8-byte register
     - ps
   * - bank clock to data, 218 x 1.10
     - 240
   * - bank and byte lane select in the write unit, 5 levels
     - 217
   * - wire to the read controller, 250 x 1.05
     - 263
   * - lane select and byte enable, 3 levels
     - 113
   * - scan flop setup
     - 31
   * - total, against 913 and 833
     - 864 (slack 49 and -31)

.. list-table::
   :header-rows: 1

   * - Loop 2: request in a write unit to the bank operation
     - ps
   * - request register clock to output
     - 72
   * - pending-write check of the bank's own address copy against 16 slots
       and 8 input bytes, refused read taken as the plan, 17 levels
     - 684
   * - scan flop setup
     - 30
   * - total, against 913 and 833
     - 786 (slack 127 and 47)

.. list-table::
   :header-rows: 1

   * - Other paths of the read path, with setup
     - ps
   * - grant register to its far register, wire 300 x 1.05
     - 475
   * - request register to the write unit's request register and bank
       address copies, wire 300 x 1.05
     - 553
   * - selects to the write unit's byte select registers
     - 565
   * - grant register to the ring and request registers
     - 759
   * - lane address copy in the read controller
     - 792
   * - line choice in a write unit, slot state to chosen slot
     - 827
   * - plan update in a write unit
     - 835
   * - longest path within the read controller (group position to the
       switch check)
     - 856

.. list-table::
   :header-rows: 1

   * - Loop 3: GFP per-group delineation
     - ps
   * - context register clock to output, 120 x 1.05
     - 126
   * - PLI count, boundary offset, header extraction at any byte, cHEC
       check, 510 x 1.05
     - 536
   * - scan flop setup
     - 40
   * - total, against 833
     - 702 (slack 131)

A loop that does not fit is fixed in the RTL before the floorplan work, not by
the tools.

Bank access budget
------------------

A sweep of 16 words (64 bytes, one byte per member) takes
16 x 3214.9 ps = 51.44 ns, 54.7 core cycles. In that time each bank receives
at most one byte for each of its 16 positions, because a member has at most
one payload byte per sweep. The worst provisioning gives each of the 16
members of a bank a different address, for example 16 single-member groups or
members of one group with different delays, so that no line is full.

.. list-table::
   :header-rows: 1

   * - Bank cycles per sweep
     - Worst provisioning
     - One group filling the bank, equal delays
   * - full line writes, one cycle each
     - 0
     - 1
   * - read-modify-writes, two cycles each
     - 16 x 2 = 32
     - 0
   * - reads at line rate
     - 16 (one byte each)
     - 2 (eight bytes each)
   * - total, against 54.7
     - 48 (6.7 spare, 12%)
     - 3

Other provisionings lie between these two columns.

While a backlog drains, a group can read one bank in each cycle. A whole
line then waits for a cycle without a read until its first slot is about to
refill, about one word time, and is forced only after that. Groups with a
multiple of eight members in whole bank words write full lines, one cycle per
bank per sweep, which is why the workload run uses them. In that run 30
passes were refused in 22,978 steps.

A forced write refuses the read of its cycle, and each refusal costs the read
controller one cycle, as described in section Read controller. The refused
bytes are read again four cycles later, which adds a bank read to the column
above for each refusal of that bank. With the worst provisioning, 32 forced
cycles per sweep on a bank that a draining group reads in every cycle cost
that group up to 32 cycles per sweep. At the line rate a bank is read at
most 16 times per sweep, and with up to six refusals of one bank per sweep
the column above holds.

Window margin
-------------

The window is 256 bytes per member, and a C-4 byte lasts 125 us / 2340 =
53.42 ns, so the window is 13.7 us. The required 12 us is 225 bytes. The other
31 bytes cover the burst structure of the frame (the section overhead and POH
columns of different members fall at different times, up to 10 bytes), pointer
justification (3 bytes), the age of the ``gp_`` figures and the merge sweep
(2 bytes) and client stalls (16 bytes, 0.85 us).

Read capacity
-------------

At the line rate each member delivers one value of N every 125 us / 2340 =
53.42 ns, one N every 56.77 core cycles. The read controller starts one step
per cycle. A group of K members needs ceil(K/8) steps per N.

.. list-table::
   :header-rows: 1

   * - K
     - Steps per N
     - Bytes per step
     - Share of the read cycles at line rate
     - Line rate, bytes per cycle
   * - 7
     - 1
     - 7
     - 1.8%
     - 0.12
   * - 8
     - 1
     - 8
     - 1.8%
     - 0.14
   * - 64
     - 8
     - 8
     - 14.1%
     - 1.13
   * - 65
     - 9
     - eight of 8, one of 1
     - 15.9%
     - 1.15
   * - 256
     - 32
     - 8
     - 56.4%
     - 4.51

Over all groups, the steps per N are at most sum ceil(K/8) <= 256/8 + GROUPS,
48 with 16 groups, 40 with 8 and 36 with 4. That is at most 85% of the 56.77
cycles per N. The rest covers refused passes at one cycle each, 20.8 per N
with 4 groups, 16.8 with 8 and 8.8 with 16. A read soon after its position
is released can find its line still pending, and a read of a bank that holds
many addresses often meets a forced write. The justify_rate case of the
banks run, four groups that need 21 steps per N in banks that hold up to 16
addresses, had 8.8 refused passes per N before its justifications and 14.3
per N during them, at most 25 in any 57 cycles, so it stays within the
budget of 4 groups. A build with 16 groups would fall behind with that
provisioning, and its budget must be judged again.

A K that is a multiple of eight gives eight bytes in each step. A group with
a backlog drains at up to 8 bytes per cycle, 1.8 times the rate of a full
256-member group.

Byte lane conflicts do not occur as provisioned, because any eight consecutive
members on one lane sit in distinct byte lanes. They appear only when LCAS
removes members from a group with more than 16 members on one lane, and each
costs one more pass, one cycle. With many such conflicts a large group can be read
below its line rate (see section Rules from the second review).

The lcas run measures this case. Its 64 members of lane 0 are reordered so
that every step holds four members in each of two byte lanes, four passes per
step, and the group then drains a backlog at 1.88 bytes per cycle, against
6.30 before the reorder. At the run's rx period of 2.07 ns its line carries
1.75 bytes per cycle, so the group is read 7% above its line rate. At the
nominal rx period the line carries 1.13 bytes per cycle.

Pointer table capacity
----------------------

A group uses ceil(K/8) entries, and each group wastes less than one entry, so
a half holds at most 256/8 + 16 = 48 entries for 256 members in 16 groups
(46 when counted exactly). The half has 64 entries, so a rebuild always fits.

Cut-through budget
------------------

The latency of a FIFO word is counted in core cycles from the granted bank read
of its last byte to the cycle in which the word is written into its FIFO
macro, or offered on the client port when it bypasses the SRAMs. A word cannot
leave before its last byte exists. The last word of a frame is written at the
frame's end without waiting for more data. The limit agreed with the MAC is
nine cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - bank read and crossbar into the step register
     - 1
   * - delineation and header correction
     - 2
   * - descrambling and realignment
     - 1
   * - FCS
     - 2
   * - FIFO write
     - 1
   * - SRAM input register
     - 1
   * - total
     - 8

The spare cycle covers one cycle in a skid register when a write meets a read
on its macro. No cycle is left for another pipeline stage in the GFP loop.

Packet FIFO size and almost-full threshold
------------------------------------------

Each port takes a quarter of the four 256x64 macros, 64 rows of three data
words, 192 words. The FIFO does not need to hold a whole frame, because the
path is cut-through. Its job is to absorb the words in flight when the
almost-full flag stops the read controller and to keep the client stream fed
while the read controller resumes.

From the flag's register to the FIFO write of the last word started before the
controller saw it takes at most 16 cycles (flag register, controller register,
step selection, pointer table read and entry register, the seven stages of the
cut-through budget up to the FIFO write, skid register and margin). A word is
counted when it reaches the FIFO, so the SRAM input register adds nothing to
this count. GFP gives at most two words per cycle, so 32 words
can still arrive. A refused read delays these words and adds none, because
the controller starts no step once it has seen the flag. The flag is high while the port holds more than
160 words, counting the skid registers and a word taken in the cycle before.
When the client stops, the port fills to at most 192 words. When the client
resumes, the flag falls after a few words, and the port still holds well over
100 words to give at one word per cycle while the controller restarts, far more than the 16 cycles that the
restart takes. A held group keeps filling its banks and overruns only
when its fastest member runs 256 bytes ahead of its read position.

Elastic buffer depth
--------------------

The core can read the buffer about 1.7 times as fast as the line writes it, so
the buffer holds few words. The write side sees the read pointer through two
synchronizer stages and a launch register, three ``rx_clk`` cycles late, and
takes the buffer to hold up to three words that have already been read. The
write pointer reaches the core side within three core cycles, about one
``rx_clk`` cycle, and one word is being read. The write side sees at
most 1 + 1 + 3 = 5 words, and the eight entries leave three spare. The
pointers have four bits, three for the address and one for the wrap.

Each Gray pointer bus meets its target from launch to the first synchronizer
flop (under 700 ps) and bit-to-bit arrival spread (under 250 ps) by placing
the synchronizers beside the buffer.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers. Inputs other
than clocks, resets and scan are registered at the boundary, and outputs are
driven from flops. ``client_ready`` also drives the ``client_valid`` register
through a four-way select and two gates, as described in section Client port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Time inside the block
   * - ``rx_dataN``, ``rx_fsN``
     - input 1.45 ns on ``rx_clkN``
     - 3214.9 - 96 - 1450 = 1,669 ps
   * - ``client_`` outputs and ``client_ready``
     - 470 ps
     - 941 - 28 - 470 = 443 ps
   * - ``lcas_`` bus
     - output 520 ps
     - 941 - 28 - 520 = 393 ps
   * - register port
     - 330 ps each way
     - 941 - 28 - 330 = 583 ps

Port drivers are BUFx4 and port loads 4 fF.

Rules from the second review
============================

The plan was reviewed a second time for hazards in its own rules. Five of its six
cases led to the rules below, and one remains open.

1. A failed member leaves its group at once. The lane drops it from the
   ``gp_`` figures on ``st_member_fail``, and the LCAS sink rebuilds the group
   without it and switches at once, without waiting for a multiframe boundary
   or a DNU. Without this, a failed member holds the group's release check for
   good.
2. Not built. Positions are fixed by provisioning. After LCAS removes members
   from a group with more than 16 members on one lane, two of the eight
   members of a step can fall on one byte lane of one lane, and each such pair costs a retry
   cycle. The retry keeps the data correct, but a large group with many
   conflicts can be read below its line rate. Reassigning positions at LCAS
   switches would remove the conflicts and is left open.
3. The set of members counted in ``gp_`` is decided by the top
   (``cfg_release``). A joining member enters before the switch position, a
   leaving member stays until the read position has passed the switch
   position, and a failed member leaves at once. Without this, removing the
   slowest member lets the reader take its bytes before they are written.
4. GFP and the packet FIFOs take two words per cycle, because frame ends in
   interleaved groups can give two words in one cycle.
5. A word refused by its client port may be withdrawn and offered again
   later, so that one stalled port does not block the other three.
6. When a group stops in mid-frame, GFP writes an end word with
   ``client_err`` and returns the context to HUNT, and a root clock gate
   closes only after the logic behind it has drained. Without this, loss of
   frame could freeze the client stream with valid high and a frame open.

Verification
============

The specification and a transaction-level reference model in Python come
before the RTL, and the LCAS sink is model-checked before its RTL is written.
The self-checking top-level testbench builds STM-64 lines from Ethernet frames
(GFP-F, VCAT distribution, AU-4 pointers, H4 and scrambling) and checks the
client stream, the ``lcas_`` bus and the registers. A frame is 38,880 words
per lane and 132,800 core cycles, so runs are sized in frames. The testbench
changes the design's inputs 50 ps after the clock edge. The design's clocks
pass the scan clock mux, and in a simulation of a netlist copy an input that
changed at the edge itself could reach some flops in that same cycle.

Model checking
--------------

Two Murphi models of the LCAS sink are run by ``make model`` with rumur. The
checker is compiled with -O2 -mcx16 and runs on two threads. A state from
which no rule can fire is a deadlock, and a message that a state does not
expect is an error. Fields that a state does not use are left undefined, to
keep the number of states down. Both models are sized so that the events of
two members, or of two groups, can collide.

.. list-table::
   :header-rows: 1
   :widths: 12 38 26 10 9 5

   * - Model
     - Contents
     - Size
     - States
     - Rules fired
     - Time
   * - message model
     - LCAS source and sink of one group, exchanging data and control
       packets over one delayed path per member. The sink has its event
       queue, member records, table and pending switch, and returns MST and
       RS-Ack to the source.
     - 2 members (one carries the group, one is added), 7 packet periods,
       paths 2 messages deep, 3 queued events, one ADD, one removal, one
       path failure
     - 8,739,684
     - 35,393,345
     - 70 s
   * - pipeline model
     - The sink cycle by cycle: member SRAM read-modify-write on one port,
       event queue, rebuild requests, a rebuild writing one entry per cycle
       into the shadow half, both table halves, and the read controller's
       switches, read positions and steps.
     - 2 groups, each with one fixed member and one that LCAS adds or
       removes, 6 positions, halves of 4 entries, 6 queued events and
       requests, 5 control packets, 2 failures
     - 6,352,477
     - 14,716,272
     - 36 s

The message model was also run at three members and four packet periods
(27,205,257 states, 278 s). It is kept at two members in ``make model``
because three members come close to the five-minute limit.

The message model checks that the sink reads payload only from members that
carry it, in the order in which the source sent it, and reads the payload of
every active member. It also checks that no failed member is in the table and
that no switch is set for a position already read. An ADD for an active
member and a NORM or EOS for a member in IDLE are errors. Payload lost from a
failed member is excused until the source stops using the member. The
pipeline model checks that every table entry read has been written, belongs
to the group, is the step expected and holds the member set in force at that
position, that no switch position is read before its switch is set, and
that neither queue overflows.

The message model leaves out more than one group, the GID, bad CRCs, the
table layout, the read steps and the bank window (payload behind the read
position is dropped). The sink handles an event in one step, and every event
for a switch position is handled before that position is read, which stands
for the margin of at least 524 bytes (section Pointer table halves and
switching). MST and RS-Ack reach the source as levels sampled after a delay,
so a value that changes back before it is sampled is not seen. The source
makes one change at a time and waits for RS-Ack. It puts an added member in
sequence only on an MST OK reported for the ADD packet or later, and it takes
a change as acknowledged only by a switch at or after the change's own switch
position.

The pipeline model leaves out reordering within a group (with one changing
member, a group's set is only present or absent), bank reads and data,
``gp_`` and ``cfg_release``, the window, loss of alignment and client
holdback, so it cannot show the hold of sink rule 8 outlasting the window. A
held group stops one position before its boundary, at any step, which stands
for the hold distance of the sink. A table read displaced by a table write is
modelled as no read during a rebuild. The line moves on by one position only
while the sink has no work in hand, which again stands for the margin before a
switch position. Packets of one group come a multiframe apart, so a group's
previous change has been read before its next packet arrives.

The models found nine counterexamples. Each was removed by one of the sink
rules 1 to 8 (section LCAS sink), rule 1 removing two of them, and each is a
case of a testbench run below.

Testbench runs
--------------

Each run is one test of the top-level testbench, chosen by name. There are at
most twelve runs, and new cases are added to the run that fits.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - workload
     - Four VC-4-64v in whole bank words with a differential delay between
       lanes and groups, a drain on four ports and one on a single port with
       ``client_ready`` low one cycle in a thousand,
       ``FIGURE payload_bytes_per_cycle``, activity for power
   * - groups
     - Up to eight small groups (as many as ``GROUPS``), two groups per client
       port interleaving in mid-frame, short frames at every byte offset with
       idle frames, pointer justifications, single-bit and two-bit header
       errors, a tHEC error, a foreign type and FCS errors, one port stalled
       while the others flow
   * - alarms
     - Loss of frame, AIS, LOP and loss of multiframe (AIS and loss of
       multiframe also on lane 0 before it loses frame), a member failure in
       a running group, loss of alignment for a member 1,124 bytes late
       beside a member that is not enabled but names the same group, overrun
       of a held port, alarm registers
   * - lcas
     - LCAS changes: ADD, NORM to EOS, IDLE and DNU across 64 members, MST
       and RS-Ack, and the cases below. A fourth packet gives the 64 members
       of lane 0 new SQs, so that every step holds four members in one byte
       lane, and brings the DNU member back (review case S2). Every frame
       stays good through the reorder, K goes to 64 and RS-Ack toggles at
       the switch position. The group's drain is measured with its port held
       for 200 positions before the reorder and 150 after it
       (``FIGURE lcas_drain_bytes_per_cycle`` and
       ``FIGURE lcas_reordered_drain_bytes_per_cycle``). Group 0 raises no
       overrun or loss of alignment through the drains and the reorder. The
       same packet takes a member of group 1 out with IDLE, and lane 2, which
       carries all of group 1, is held in rx reset from 400 positions before
       that switch position with a frame of the group open. Within 25,000
       cycles the frame must end with ``client_err`` and K must read 0, while
       group 0 goes on
   * - idle
     - Clocks running with no lane in frame, activity for idle power, an rx
       reset of lane 0 alone while out of frame
   * - resets
     - Each reset alone in mid-traffic, the core reset while lane 0, after
       its rx reset, is still hunting for a frame that now starts one byte
       later in the word, and an access in the first cycle after each reset.
       Every member of lane 0 is configured before the core reset and must
       read back cleared after it, and every member of lanes 1 to 3 must read
       its reset status
   * - failures
     - Failures of LCAS members around their control packets, the cases
       below
   * - rebuilds
     - Two LCAS groups changing in one frame with a failure between their
       events, and an ADD that reaches the sink after the group has read its
       switch position, the cases below
   * - packets
     - An LCAS group of 63 members of lane 0 over all four slot engines
       through its first control packet (MST, received SQ and CTRL in
       ``MEMBER_STATUS``), and a fixed member of the lane whose packets fail
       their CRC-8 (``LANE_CRC_ERRORS``). It is one of the runs of the lane's
       own sign-off, with workload, groups, alarms, resets and idle
   * - hint
     - The frame-start hint: lane 0 with a correct hint on a line shifted by
       three bytes, lane 1 with the hint held low, lane 2 with the hint one
       word late in every frame, lane 3 with a random line and a hint once a
       frame. Lanes 0 to 2 must be in frame within the bounds of the Framer
       section and carry a member to multiframe, and lane 3 must never go in
       frame. Then an rx reset of lane 0, released so that its next pattern
       falls in the first 48 words taken, must frame it again within those
       bounds with all 64 members hunting afresh. It is one of the runs of
       the lane's own sign-off
   * - banks
     - Four fixed groups at the nominal period with every port ready, lane
       0 carrying 49 members in shuffled time slots with delays spread over
       18 bytes in bank 1. The line of bank 1 at address 0 is written in the
       cycle in which one more byte of that address arrives, with no other
       byte of the bank pending (stale_plan). No write unit may lose a byte
       (``ALARM`` reads 0), and every group delivers good frames with no alarm.
       After a core reset, four fixed groups of 17, 32, 43 and 64 members over
       the four lanes, every member delayed by its own AU-4 pointer (186 to
       218), and then one line frame of random pointer justifications on
       every member, as G.707 allows them (justify_rate). Every frame must
       leave within 600 core cycles of its last byte on the line, with no
       alarm and no frame lost or damaged
   * - source
     - The testbench's own decoder checks the line source (not one of the
       design's runs)

The lane has a testbench of its own, ``eos_lane_tb``, with one run, resets,
that drives the lane's ports directly while the lane is out of frame. It gives
the lane core resets with a ``cfg_`` request inside the reset, one in its last
cycle and one in the first cycle after it, and an rx reset with the lane's
status read during and after it. The top-level testbench cannot see these
cases, because the top ignores requests until its own reset ends. Sign-off
counts this testbench for the lane's coverage and mutants, though not at a
release.

Sign-off repeats every run many times, on the netlists and for the mutants, so
a run lasts only as long as its checks need. Runs are counted in line frames.
Every run with traffic spends its first 6.9 frames reaching multiframe. The
lane goes in frame one frame after the source starts and counts rows from the
next frame start. The pointer is accepted at its third equal value (frame
4.3), and multiframe is found at the H4 byte with MFI1 = 1 that follows
MFI1 = 15 and 0, in row 8 of frame 6. The source therefore starts at MFI 11, so
that the first H4 byte that the lane reads carries MFI1 = 15. An LCAS group
takes the first control packet that starts after multiframe, seven frames
later.

The workload and idle runs keep every clock at its nominal period, so that the
throughput figure and the activity for power are those of the line rate. The
other runs give the four recovered clocks a period of 2.07 ns, which shortens
a frame from 125 us to 80.5 us. At that period only the provisionings of
these runs are shown to stay inside the design's rate limits. Any other
provisioning is rated at the nominal period alone. The loads of these runs at 2.07 ns are:

* A word arrives every 2.2 core cycles. The lane as built takes a word from its
  elastic buffer at most every second core cycle (1.882 ns), so 9% is spare.
* A sweep of 16 words lasts 35.2 core cycles. The busiest bank of these runs
  (eight members of one group with different delays) needs 17 of them for
  eight read-modify-writes and one read.
* A value of N lasts 36.6 core cycles, of which a group of 65 members reads
  in 9 steps.
* Four full lanes at this period would carry 7.0 payload bytes per core cycle,
  within the 8 of the read path.

Port stalls and time limits in these runs are given in positions (one byte of
each member) rather than in core cycles, so that they take the same share of
the window at either period. The lengths below are measured on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 66

   * - Run
     - rx period
     - Frames
     - What sets the length
   * - workload
     - 3214.9 ps
     - 7.6
     - multiframe, then two drains of 16,300 cycles with their recovery
   * - groups
     - 2070 ps
     - 7.5
     - multiframe, then the justifications of the next frame
   * - alarms
     - 2070 ps
     - 15.4
     - multiframe of the member 1,124 bytes late (7.4 frames), then LOP,
       declared after eight frames of invalid pointers and polled for at most
       nine
   * - lcas
     - 2070 ps
     - 77.7
     - multiframe, seven frames to the first packet that starts after it,
       then four packets of 16 frames (ADD, EOS, IDLE with DNU and the
       reorder of review case S2), with a drain of group 0 before and after
       the reorder
   * - idle
     - 3214.9 ps
     - 0.3
     - 35,000 core cycles with no lane in frame, then an rx reset
   * - resets
     - 2070 ps
     - 10.6
     - multiframe, then the pointers found again after the core reset (3.4
       frames)
   * - failures
     - 2070 ps
     - 47.3
     - multiframe, seven frames to the first packet, then two packets (the
       second removes the failed members)
   * - rebuilds
     - 2070 ps
     - 46.6
     - multiframe, seven frames to the first packet, then two packets (the
       changes are in the second), and the late ADD one VC-4 frame after the
       second
   * - packets
     - 2070 ps
     - 29.1
     - multiframe, seven frames to the first packet, then that packet
   * - hint
     - 2070 ps
     - 10.0
     - multiframe of the lanes that frame one frame late (the source starts
       at MFI 9 in this run), then lane 0 framed again after its rx reset
   * - banks
     - 3214.9 ps
     - 17.1
     - multiframe, then the groups' start, until row 6 of line frame 8,
       where the start at MFI 27 and a common delay of 201 bytes put the
       stale_plan case, then two frames of each group. The core reset in
       line frame 9 and the lines' restart at frame 10 give justify_rate
       its multiframe 5.2 frames later, then one frame of justifications
       and two frames of each group

The cases from model checking are built as below. Each checks the client
stream with the byte scoreboard, the ``lcas_`` bus, ``GROUP_STATUS`` and
``GROUP_ALARM``. A member fails in one of two ways. Loss of multiframe is
raised by the source at the H4 byte of a chosen frame, by sending a wrong MFI1
in that frame and the one before it, and a member's delay places that byte a
chosen number of positions after another group's H4 byte. The member recovers
at the next MFI1 = 1 that follows two good H4 bytes. While a member is failed,
the source can make its path longer by whole VC-4 frames. It then sends the
member's VC-4 bytes again from that many frames earlier, so the pointer stays
and the MFI steps back. An rx reset of the
member's lane is raised at a chosen core cycle, counted from the cycle in
which the source sent the H4 byte that ends the member's packet. The offset
is taken from the delay, measured in the same run on a member of another
lane, from that H4 byte to the ``lcas_`` update of its packet. The delay
through the sink's own pipeline cannot be seen at the ports, so the rx
resets of lanes 1 to 3 are placed at three offsets around the packet's
arrival (4 cycles before it, 1 before and 2 after) instead of at one cycle.
A group whose member has failed delivers damaged frames until the source
removes the member, and its checks over that time are that it keeps
reading (``GROUP_STATUS`` released and no overrun or loss of alignment), not
that its frames are good.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Case
     - Run
     - Rule
     - Stimulus and check
   * - stale_record
     - failures
     - 1
     - The EOS member of group 0 loses multiframe at MFI1 = 14 of the packet
       that removes it with IDLE, so that the packet is lost, and recovers
       at MFI1 = 1 of the same packet. After it recovers, MST is OK
       (received CTRL DNU), K stays at 4 and every frame after the switch
       position is good, so no byte of the member is delivered.
   * - add_not_counted
     - lcas
     - 3
     - Group 1 adds a member 201 bytes behind its other four, with ADD in
       the first packet and EOS in the second. Every frame of the group is
       good, K goes from 4 to 5 and RS-Ack toggles at the switch position.
   * - other_group_early
     - lcas
     - 5
     - A member of group 2 loses multiframe 750 positions after group 0's
       members have sent the event of the packet that takes group 0 from 65
       to 63 members, while that change waits for its switch position.
       RS-Ack of group 0 must not toggle while its members are still 16
       positions or more short of the switch position, and no frame of
       group 0 may be damaged around it. The read position reaches the
       switch position once byte P - 1 of every member is in, which can be
       before the slowest member has sent byte P, hence the 16 positions.
   * - idle_group_deadlock
     - lcas
     - 6
     - Another member of group 2 loses multiframe two frames before group
       0's change, while group 3 (fixed, one member 1,128 bytes late) is in
       loss of alignment and not read. Group 0's change must then take
       effect at its switch position (K 63, RS-Ack toggled).
   * - second_rebuild_late
     - rebuilds
     - 8
     - Groups 1 and 2 each put one member in DNU in the same packet. Group
       1's event comes first, but its slowest member is 240 bytes behind.
       A member of fixed group 3, 21 bytes behind, loses multiframe just
       after group 1's event, so the sink rebuilds at once while group 1's
       change waits. Group 2, 162 bytes behind, then changes and reaches its
       switch position before group 1. Its frames from 700 positions before
       to 600 after the switch position must all be good. The longest pause
       of its client words there and its overrun alarm are reported.
   * - queued_event
     - failures
     - 1
     - Groups 1 to 3 each have a member on lanes 1 to 3, whose lane is reset
       as its first control packet (NORM) arrives in the sink. The next
       packet takes the member out with IDLE while its lane is still
       recovering. After it recovers, K stays at 3, and every frame after
       the switch position is good.
   * - late_packet
     - rebuilds
     - 2
     - Group 0 has two members and a third that the source keeps in IDLE,
       so that it is not counted in ``gp_``. The third loses multiframe at
       MFI1 = 14 of the first packet, its path grows by one VC-4 frame
       while it is failed, and it recovers on the longer path. Its ADD in
       the second packet then reaches the sink 2,340 positions after the
       packet's last H4 byte, when the group has read more than 1,000
       positions past the switch position. MST turns OK, and K stays at 2
       with no RS-Ack toggle. Counted from its ADD on (rule 3), the member is
       beyond the window, so the group stops in loss of alignment. With the
       member disabled, the group realigns and delivers good frames, K at 2
       and RS-Ack unchanged.
   * - lost_update
     - failures
     - 4
     - The same rx resets as queued_event. The member leaves its group at
       once (K 3, MST FAIL) and stays out while its lane is still recovering
       (K 3 and the group released 400 positions into the next packet).
   * - failure_switch_deadlock
     - lcas
     - 7
     - The failure of other_group_early, with group 2 reading up to its
       members' write positions and group 0's change waiting for its switch.
       Group 0 switches at its position, and group 2 keeps reading (released,
       K 1, no overrun or loss of alignment in the 300 positions after the
       failure).
