=================================
Imbed-EOS interface specification
=================================

``eos_top`` meets the chip at the four lane inputs on its west edge, the
client stream to the Ethernet MAC on its east edge, and the ``lcas_`` bus and
register port on its north edge. Each of its four ``eos_lane`` partitions
talks to the top through its ``pw_``, ``gp_``, ``me_``, ``cfg_`` and ``st_``
ports, which are given here for verification at partition level. The function
behind the ports is described in the specification.

Signals are active high except the resets. Ports are synchronous to
``core_clk`` unless their table says otherwise. Inputs other than the clocks,
resets and scan signals are registered at the boundary before any logic, so the
block acts on an input one cycle after the cycle in which it is presented.
Outputs are driven from flops. A transfer is one cycle in which the
port's valid signal is high (and, on the client stream, the port's ready is
high).

Ports of eos_top
================

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 56

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 941 ps
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core domain reset, active low
   * - ``rx_clk0`` to ``rx_clk3``
     - in
     - 1
     -
     - recovered clock of lane N, 311.04 MHz
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - in
     - 1
     - asynchronous
     - rx domain reset of lane N, active low
   * - ``rx_data0`` to ``rx_data3``
     - in
     - 32
     - ``rx_clkN``
     - line data of lane N, first received byte in bits 31 to 24
   * - ``rx_fs0`` to ``rx_fs3``
     - in
     - 1
     - ``rx_clkN``
     - frame-start hint, high with the word that holds the first A1
   * - ``client_data``
     - out
     - 64
     -
     - frame data, first byte of the frame in bits 7 to 0
   * - ``client_valid``
     - out
     - 1
     -
     - a word is offered
   * - ``client_ready``
     - in
     - 4
     -
     - bit p: client port p can take a word
   * - ``client_port``
     - out
     - 2
     -
     - client port of the offered word
   * - ``client_group``
     - out
     - 4
     -
     - group of the offered word
   * - ``client_sop``
     - out
     - 1
     -
     - first word of a frame
   * - ``client_eop``
     - out
     - 1
     -
     - last word of a frame
   * - ``client_bytes``
     - out
     - 3
     -
     - on the last word, valid bytes mod 8 (0 means 8), else 0
   * - ``client_err``
     - out
     - 1
     -
     - on the last word, FCS error or frame cut short, else 0
   * - ``lcas_valid``
     - out
     - 1
     -
     - a member update is sent
   * - ``lcas_group``
     - out
     - 4
     -
     - group of the member
   * - ``lcas_sq``
     - out
     - 8
     -
     - sequence number of the member
   * - ``lcas_mst``
     - out
     - 1
     -
     - member status, 1 for FAIL and 0 for OK
   * - ``lcas_rsack``
     - out
     - 1
     -
     - current RS-Ack bit of the group
   * - ``reg_req``
     - in
     - 1
     -
     - register request
   * - ``reg_we``
     - in
     - 1
     -
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     -
     - word address
   * - ``reg_wdata``
     - in
     - 32
     -
     - write data
   * - ``reg_ack``
     - out
     - 1
     -
     - request done
   * - ``reg_rdata``
     - out
     - 32
     -
     - read data with the acknowledge, 0 otherwise
   * - ``scan_clk``
     - in
     - 1
     -
     - scan clock, 10 ns, shift mode only
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` on all trees and holds resets released
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable, also opens all clock gates
   * - ``scan_in``
     - in
     - 176
     - ``scan_clk``
     - bit 32k + i: chain i of lane k (k from 0 to 3, i below 32), bit 128 + j:
       top chain j
   * - ``scan_out``
     - out
     - 176
     - ``scan_clk``
     - same mapping as ``scan_in``, bits 32k and 32k + 1 (the ``rx_clk``
       chains of lane k) change after the falling edge of ``scan_clk``

Client stream
-------------

A word is transferred in a cycle in which ``client_valid`` is high and
``client_ready[client_port]`` is high. The block decides which word to offer
from the ready inputs of earlier cycles. A word can be offered to a port up
to three cycles after the port drops its ready. Such a word is not
transferred. The block may offer it again in a later cycle or offer another
port's word instead, so a refused word can be withdrawn. Other ports go on while one port is stopped.

The words of one group are sent in order, each frame from its start word to
its end word. Words of different groups can interleave, also on one port, and
``client_group`` tells them apart. A frame that fits in one word has
``client_sop`` and ``client_eop`` in the same word. ``client_err`` on the last
word means that the FCS was wrong or that the group stopped in mid-frame. A
frame cut short ends with a word that carries whatever bytes were left, or
eight bytes of no meaning, and the MAC discards the whole frame.

A delivered frame is an Ethernet frame from the destination address to the
FCS included. All words but the last carry eight bytes.

From the granted bank read of a word's last byte to the word being offered at
the client port, or written into its FIFO, there are at most nine core
cycles.

lcas\_ bus
----------

One member update is sent in each cycle with ``lcas_valid`` high. There is no
flow control. An update is sent:

* when a member's MST changes,
* for a member when it is provisioned,
* for every provisioned member after a refresh request (``CONTROL`` bit 0),
* for a group's lowest active SQ when the group's RS-Ack toggles.

The LCAS sink samples each member's MST once per sweep over its 256 members,
one member every four cycles while no member event is waiting, so an update
follows a change of MST within about 1,100 cycles. A change that is undone
within that time may go unreported.

An update carries the member's current MST and its group's current RS-Ack.
``lcas_sq`` is the member's received SQ in an LCAS group and its expected SQ
in a fixed group. MST is FAIL for a member that is failed, not provisioned or
in a disabled group. A member written with a group from ``GROUPS`` up reports
its MST FAIL for the group that it leaves, with its SQ in that group. In an LCAS group it is also FAIL from provisioning until
the member's first good control packet other than IDLE, and again after a
good IDLE packet, so that MST turns OK only after an ADD has arrived. MST is
OK otherwise. A member whose sink state is OK reports OK as soon as it
recovers from a failure, but it carries payload again only after a NORM or
EOS packet received after its recovery. Control packets that a member receives while it is failed are
ignored.

RS-Ack toggles when the group switches to a new active set announced by
control packets, in the cycle in which its read position reaches the switch
position, and not after a failure. A packet that leaves the active set and
its order unchanged toggles nothing. A packet that arrives after its group has
read its switch position changes MST only, and its change is taken, and
acknowledged, at the switch position of the group's next control packet.
When several updates are due at once they are sent one per cycle, in an order
that is free.

Register port
-------------

A request is one cycle with ``reg_req`` high, with ``reg_we``, ``reg_addr`` and
``reg_wdata`` valid in that cycle. The block answers with one cycle of
``reg_ack``, 1 to 16 cycles after the request, and with ``reg_rdata`` valid in
that cycle for a read and 0 for a write. The master sends no new request
before the acknowledge. A write to an unmapped address or to a read-only
register is dropped and acknowledged, and a read of an unmapped address
returns 0. Addresses 0x1000 to 0x1FFF are forwarded to a lane's ``cfg_``
port and answered within the same 16 cycles.

A write to a sticky alarm register clears the bits written with 1. When an
alarm event and a clearing write meet in one cycle, the event wins and the
bit stays set. A read of a counter in the cycle in which it changes returns
the old or the new value, in an order that is free.

Registers of eos_top
====================

Registers are 32 bits wide, and bits not listed read 0. Reset values are
0 except where given. g is a group number below ``GROUPS``, and the registers
of groups from ``GROUPS`` to 15 are unmapped.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 54

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x454F5301
   * - 0x0001
     - ``CONTROL``
     - WO
     - [0] LCAS refresh, write 1 to request, reads 0
   * - 0x0002
     - ``STATUS``
     - RO
     - [3:0] lane k in frame
   * - 0x0003
     - ``ALARM``
     - W1C
     - [3:0] the bank write unit of lane k lost a byte (write queue overflow)
   * - 0x0010 + g
     - ``GROUP_CONFIG[g]``
     - RW
     - [0] enable, [2:1] client port, [3] LCAS mode (1 LCAS, 0 fixed)
   * - 0x0020 + g
     - ``GROUP_STATUS[g]``
     - RO
     - [0] released (aligned and reading), [1] LOA, [2] GFP in sync,
       [12:4] active members K (0 to 256)
   * - 0x0030 + g
     - ``GROUP_ALARM[g]``
     - W1C
     - sticky: [0] loss of alignment, [1] overrun, [2] GFP header error
       (uncorrectable core header or wrong tHEC), [3] FCS error
   * - 0x0040 + g
     - ``GROUP_FRAMES[g]``
     - RO
     - frames delivered without ``client_err``, wrapping 32-bit count
   * - 0x0050 + g
     - ``GROUP_FCS_ERRORS[g]``
     - RO
     - frames delivered with a bad FCS, wrapping 32-bit count
   * - 0x1000 + 0x400 k + a
     - lane k register a
     - lane
     - forwarded to lane k's ``cfg_`` port with ``cfg_addr`` = a

``GROUP_STATUS`` bit 1 is set while the group is stopped in LOA. Bit 0 of
``GROUP_ALARM`` records a stop by a spread of the members beyond 256 bytes
(loss of alignment), and bit 1 a stop by the fastest member running more than
256 bytes ahead of the read position (overrun).

A frame cut short by a flush is counted in neither ``GROUP_FRAMES`` nor
``GROUP_FCS_ERRORS``.

Changing ``GROUP_CONFIG`` of an enabled group is allowed only for bit 0.
Clearing the enable flushes the group, so an open frame ends with
``client_err``. The client port and the mode must be written while the group
is disabled. A port change on an enabled group takes effect for steps read
after the write, and a frame can then be split between two ports.

Ports of eos_lane
=================

The lane's core-side ports are synchronous to its ``core_clk`` port, and its
rx-side ports to its ``rx_clk`` port.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 56

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``rx_clk``
     - in
     - 1
     -
     - recovered clock
   * - ``rx_rst_n``
     - in
     - 1
     - asynchronous
     - raw rx reset, synchronized inside the lane
   * - ``rx_data``
     - in
     - 32
     - ``rx_clk``
     - line data, first received byte in bits 31 to 24
   * - ``rx_fs``
     - in
     - 1
     - ``rx_clk``
     - frame-start hint
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - raw core reset, synchronized inside the lane
   * - ``pw_valid``
     - out
     - 4
     -
     - bit b: byte lane b carries a payload byte
   * - ``pw_data``
     - out
     - 32
     -
     - byte of byte lane b in bits 8b + 7 to 8b
   * - ``pw_position``
     - out
     - 24
     -
     - 6 bits per byte lane (bits 6b + 5 to 6b): bank [5:4], byte lane
       [3:0] of the member's provisioned position
   * - ``pw_address``
     - out
     - 32
     -
     - 8 bits per byte lane (bits 8b + 7 to 8b): N mod 256
   * - ``gp_valid``
     - out
     - 1
     -
     - a group's figures are sent
   * - ``gp_group``
     - out
     - 4
     -
     - group
   * - ``gp_present``
     - out
     - 1
     -
     - the group has counted members on this lane
   * - ``gp_min``
     - out
     - 24
     -
     - smallest next-write position over the counted members
   * - ``gp_max``
     - out
     - 24
     -
     - largest next-write position over the counted members
   * - ``me_valid``
     - out
     - 1
     -
     - a member event is sent
   * - ``me_member``
     - out
     - 6
     -
     - member (time slot 0 to 63)
   * - ``me_ctrl``
     - out
     - 4
     -
     - received CTRL
   * - ``me_sq``
     - out
     - 8
     -
     - received SQ
   * - ``me_gid``
     - out
     - 1
     -
     - received GID bit
   * - ``me_crc_ok``
     - out
     - 1
     -
     - CRC-8 of the control packet correct
   * - ``me_mfi``
     - out
     - 12
     -
     - MFI of the packet's last frame (MFI1 = 7)
   * - ``me_ready``
     - in
     - 1
     -
     - the top can take an event; while it is low the lane holds its events
   * - ``cfg_req``
     - in
     - 1
     -
     - register request
   * - ``cfg_we``
     - in
     - 1
     -
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 10
     -
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     -
     - write data
   * - ``cfg_ack``
     - out
     - 1
     -
     - request done
   * - ``cfg_rdata``
     - out
     - 32
     -
     - read data with the acknowledge, 0 otherwise
   * - ``cfg_release``
     - in
     - 64
     -
     - bit m: member m may be counted in ``gp_``, set by the LCAS sink
   * - ``st_in_frame``
     - out
     - 1
     -
     - the lane is in frame, from ungated logic
   * - ``st_member_fail``
     - out
     - 64
     -
     - bit m: member m failed, from ungated logic
   * - ``scan_mode``
     - in
     - 1
     - static
     - scan mode
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable
   * - ``scan_in``
     - in
     - 32
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 32
     - ``scan_clk``
     - chain outputs, bits 0 and 1 (the ``rx_clk`` chains) change after the
       falling edge of ``scan_clk``

pw\_ stream
-----------

Byte lane b of a ``pw_`` word carries time slot t = 4i + b, where i is the
word's index within its 16-word sweep, so it carries member t. Only C-4
payload bytes of enabled members are sent. A member in AIS or LOP has no
payload to send. At most one word is sent per cycle. There is no flow
control, and the receiver must take every word. N is the byte's position
MFI x 2340 + k.

gp\_ stream
-----------

The lane sends the figures of each group below ``GROUPS`` at least once per
16-word sweep, one group per valid cycle. A member is counted when it is
enabled, in that group, has its ``cfg_release`` bit set and is not failed. Its
next-write position is the N of its next C-4 byte, so all positions below
``gp_min`` have been sent on ``pw_`` for each counted member. A figure is
never sent before the ``pw_`` words that it covers. ``gp_present`` is 0 when
the group has no counted member on the lane, and ``gp_min`` and ``gp_max`` are
then of no meaning. A change of ``cfg_release`` or ``st_member_fail`` is
reflected in the next figures sent for that group.

me\_ stream
-----------

The lane sends one event per member for each control packet that the member
receives, after the H4 byte of the packet's last frame. Events leave at most one per cycle and in
the order in which the packets end. An event may wait in the lane while other
events are sent, and it reaches the top within one sweep. Events with
``me_crc_ok`` low carry the received fields but must not be acted on.

st\_ signals
------------

``st_in_frame`` is the framer's state seen through a synchronizer.
``st_member_fail[m]`` is high when the lane is out of frame, the rx reset is
active, or member m is in AIS, LOP or LOM. Both come from logic that is never
clock gated, so they change within a few cycles even when the lane's core gate
is closed.

cfg\_ port
----------

The ``cfg_`` port follows the protocol of the register port. The lane
acknowledges a request 1 to 8 cycles after it. Its registers are outside
the lane's core gate and answer while the lane is out of frame.

Registers of eos_lane
=====================

m is a member number from 0 to 63. Reset values are 0 except where given.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 54

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000 + m
     - ``MEMBER_CONFIG[m]``
     - RW
     - [0] enable, [4:1] group, [10:5] position (bank [10:9], byte lane
       [8:5]), [18:11] expected SQ
   * - 0x040 + m
     - ``MEMBER_STATUS[m]``
     - RO
     - [1:0] pointer state (0 NORM, 1 AIS, 2 LOP), [2] LOM, [14:3] MFI,
       [22:15] received SQ, [26:23] received CTRL, [27] fail, [28] SQ
       mismatch. Reset value 0x08000006.
   * - 0x080
     - ``LANE_STATUS``
     - RO
     - [0] in frame, [1] rx reset active (synchronized). Reset value 0x2
       while the rx reset is active, 0x0 otherwise.
   * - 0x081
     - ``LANE_ALARM``
     - W1C
     - sticky: [0] loss of frame seen (set when the lane goes out of frame),
       [1] elastic buffer overflow
   * - 0x082
     - ``LANE_CRC_ERRORS``
     - RO
     - [15:0] control packets with a bad CRC-8, saturating at 0xFFFF

``MEMBER_STATUS`` shows the reset value while the lane is out of frame. The
received SQ and CTRL come from the last control packet with a good CRC. The SQ
mismatch bit is set in a fixed group when the received SQ differs from the
expected one.

A member whose group is ``GROUPS`` or above is treated as not enabled.

Resets at the ports
===================

No port accepts a transfer while the logic behind it is in reset. The outputs
of a domain show the reset state given below from the first rising edge of its
clock after its reset pin falls, because the reset synchronizer asserts its
output at once. A pin that is low from power-up has no falling edge, so the
synchronizer is cleared by the first rising edge and the outputs show the
reset state from the second. Before that edge the outputs are undefined, and a
receiver must take no transfer from them. A fall counts before an edge when it
reaches the flops behind the outputs, through the synchronizer, within their
setup time to that edge. Every output of the top and of the lane but
``scan_out`` is on ``core_clk``, so these edges are ``core_clk`` edges after
``core_rst_n``. An rx reset reaches the outputs only through synchronizers, as
the table and the notes after it give.

A domain's reset ends at the second rising edge of its clock after its reset
pin rises, because the release passes through a two-flop synchronizer. The pin
counts as risen before the first of these edges when it meets the flops' setup
time to that edge. The first cycle after a reset is the cycle that begins at
the second edge, and a transfer presented in it is accepted.

``core_rst_n`` must be low for at least three periods of every ``rx_clkN``
(9.7 ns at 311.04 MHz). The lanes' rx sides see the core reset only through a
synchronizer on ``rx_clk``, and a shorter pulse can pass there unseen, so that
the elastic buffer is not held empty.

.. list-table::
   :header-rows: 1
   :widths: 20 27 27 26

   * - Port
     - During ``core_rst_n``
     - During ``rx_rst_nN``
     - First cycle after the reset
   * - ``rx_dataN``, ``rx_fsN``
     - taken by the framer, the elastic buffer held empty
     - ignored
     - taken, the framer starts to hunt
   * - client stream
     - ``client_valid`` low, ``client_ready`` ignored, open frames end
       without an end word
     - goes on for the other groups, groups with no member left are
       flushed
     - works normally, FIFOs empty
   * - ``lcas_`` bus
     - ``lcas_valid`` low, no update is queued
     - MST FAIL sent for every provisioned member of lane N that was OK
     - works normally, nothing is provisioned after a core reset
   * - register port
     - requests ignored and not acknowledged, including a request taken
       before the reset
     - served, lane N's rx status reads give the reset state
     - a request in this cycle is served normally
   * - lane ``pw_``, ``gp_``, ``me_``
     - valid low
     - ``pw_`` and ``me_`` valid low, ``gp_`` goes on without lane N's
       members
     - as in operation
   * - lane ``cfg_`` port
     - requests ignored and not acknowledged
     - served, ``LANE_STATUS`` reads 0x2 and ``MEMBER_STATUS`` reads
       0x08000006
     - a request in this cycle is served normally

``LANE_STATUS`` bit 1 follows the rx reset through a synchronizer, so it rises
and falls up to four core cycles after the reset. After an rx reset the lane
is out of frame until the framer has found two frames, and the members fail
until their pointers and multiframes are found again.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - bank read and a line write or read-modify-write on one bank in one
       cycle
     - The read is served and the write waits. A forced write (section Bank
       write units of the specification) takes the bank instead, and the
       read is refused and made again four cycles later. The two halves of
       a read-modify-write are separate bank cycles, and a read can come
       between them unless the write is forced.
   * - bank read of an address with a pending write, merging or queued
     - The read is refused and the bank is read all the same as the first
       half of the pending line's read-modify-write, which is written in the
       next cycle. The read is made again four cycles after the refused one
       and returns the written data.
   * - two bytes with equal bank and address in one sweep
     - They are merged into one line.
   * - two bytes of one step in one byte lane of one lane
     - One is read in the cycle and the other in the next. The order is free.
   * - position, group or expected SQ of a member written while it carries
       traffic
     - The rule is that software disables the member first. Bytes received
       after the write use the new value. The pointer table keeps the old
       position until the LCAS sink rebuilds the group, so bytes of the old
       position still in the banks are read from it only while the table
       has not been rebuilt, and bytes stored at the new position are read
       only after it. The group's frames around the change are damaged and
       marked by the FCS check. Clearing the enable removes the member at
       once, as a failure does, and the new configuration is written after
       the group has been rebuilt without it (``GROUP_STATUS`` shows the
       smaller K when the member was active).
   * - LCAS shadow-table write and the read controller's table read
     - The LCAS write takes the table, and the step starts one cycle
       later.
   * - switch position already reached when the switch arrives
     - The group switches at once.
   * - second table rebuild while a group still uses the other half
     - The rebuild waits until all groups use the same half. A group whose
       change waits meanwhile is not read at its switch position until it
       has switched, and it can overrun its window while it waits.
   * - two events of one member within the LCAS sink's read-modify-write
     - The second waits until the first has been written. They take effect
       in the order in which they arrived.
   * - failure of a member and its control packet close together
     - A packet handled after the failure is ignored, and an event still
       queued at the failure is dropped. The member rejoins only through a
       packet received after it has recovered.
   * - control packet whose switch position the group has already read
     - MST is updated and no switch is set. The change is taken at the next
       control packet's switch position.
   * - FIFO write and read on one macro in one cycle
     - The read is served and the write waits one cycle in a skid register.
   * - two words of one port written in one cycle
     - Consecutive words lie in different macros and are written together.
   * - two groups on one client port
     - Their words interleave, tagged by ``client_group``, in order within
       each group.
   * - words of several ports ready in one cycle
     - One word per cycle, round robin over the ports.
   * - ``client_ready`` dropped in mid-frame
     - The offered word is not transferred and may be withdrawn. The other
       ports go on, and the port's frame continues when its ready returns.
   * - member events of several lanes in one cycle
     - Queued and handled one by one. The order between lanes is free,
       and events of one lane keep their order.
   * - several MST changes in one cycle
     - Sent one per cycle on the ``lcas_`` bus. The order is free.
   * - alarm event and a clearing write in one cycle
     - The bit stays set.
   * - counter read while it changes
     - The old or the new value. The order is free.
   * - register request during ``core_rst_n``
     - Ignored and never acknowledged.
   * - lane status read during ``rx_rst_nN``
     - Returns the reset state.
   * - register request in the first cycle after a reset
     - Served normally.
