from .checks import CORE_HEADER_MASK, SelfSyncScrambler, crc8_nibbles, crc16, ethernet_fcs, frame_scrambler_sequence
from .sdh import (A1, A2, AU_COLUMNS, C4_BYTES, MULTIFRAMES, POINTER_OFFSETS, ROWS, SOH_COLUMNS, VC4_BYTES,
                  VC4_COLUMNS, bytes_to_words, frame_size)
from .vcat import CTRL_EOS, CTRL_FIXED, CTRL_NORM

DATA_CTRL = (CTRL_FIXED, CTRL_NORM, CTRL_EOS)
IDLE_FRAME = CORE_HEADER_MASK.to_bytes(4, "big")
SIGNAL_LABEL_GFP = 0x1B
Y_BYTE = 0x9B
AREA_IN_FRAME = 6 * VC4_COLUMNS


def gfp_frame(ethernet, scrambler):
    """one GFP-F frame (Ethernet type, no pFCS); scrambler carries the x^43+1 state"""
    type_field = (0x0001).to_bytes(2, "big")
    area = type_field + crc16(type_field).to_bytes(2, "big") + ethernet
    pli = len(area)
    header = (pli << 16) | crc16(pli.to_bytes(2, "big"))
    return (header ^ CORE_HEADER_MASK).to_bytes(4, "big") + scrambler.scramble(area)


def ethernet_frame(payload, bad_fcs=False):
    fcs = bytearray(ethernet_fcs(payload))
    if bad_fcs:
        fcs[0] ^= 0x01
    return bytes(payload) + bytes(fcs)


def control_nibbles(packet, ctrl, sq, gid=0, rsack=0, mst=0):
    """nibbles of one control packet in order MFI1 8..15, 0..7"""
    mfi2 = (packet + 1) & 0xFF
    nibbles = [mst >> 4, mst & 15, rsack & 1, 0, 0, 0, sq >> 4, sq & 15,
               mfi2 >> 4, mfi2 & 15, ctrl, gid & 1, 0, 0]
    crc = crc8_nibbles(nibbles)
    return nibbles + [crc >> 4, crc & 15]


def packet_of(mfi):
    return (mfi - 8) // 16


class SourceMember:
    def __init__(self, lane, slot, group, sq, pointer=0, delay=0, ctrl=CTRL_FIXED, controls=None,
                 justifications=None, bad_crc_packets=(), ais_frames=(), h4_errors=None):
        self.lane = lane
        self.slot = slot
        self.group = group
        self.sq = sq
        self.pointer = pointer
        self.delay = delay
        self.ctrl = ctrl
        self.controls = dict(controls or {})
        self.justifications = dict(justifications or {})
        self.bad_crc_packets = set(bad_crc_packets)
        self.ais_frames = set(ais_frames)
        self.h4_errors = dict(h4_errors or {})

    def control(self, packet):
        """(ctrl, sq) sent in a packet; controls maps a first packet to ctrl or (ctrl, sq)"""
        ctrl, sq = self.ctrl, self.sq
        for first in sorted(self.controls):
            if first <= packet:
                value = self.controls[first]
                if isinstance(value, tuple):
                    ctrl, sq = value
                else:
                    ctrl = value
        return ctrl, sq

    def carries(self, mfi):
        return self.control(packet_of(mfi) - 1)[0] in DATA_CTRL

    def h4(self, mfi):
        packet = packet_of(mfi)
        ctrl, sq = self.control(packet)
        nibbles = control_nibbles(packet, ctrl, sq)
        if packet in self.bad_crc_packets:
            nibbles[15] ^= 1
        return ((nibbles[(mfi - 8) % 16] << 4) | (mfi & 15)) ^ self.h4_errors.get(mfi, 0)


class SourceGroup:
    def __init__(self, index, ethernet_frames, data_start_mfi, idle_gap=0):
        self.index = index
        self.ethernet_frames = list(ethernet_frames)
        self.data_start_mfi = data_start_mfi
        self.idle_gap = idle_gap
        self.members = []
        self.stream = b""
        self.bases = {}


class Stm64Source:
    """builds lane words from Ethernet frames: GFP-F, VCAT, VC-4 with H4, AU-4 pointers, scrambling"""

    def __init__(self, aus=64, lanes=4, mfi_start=12):
        self.aus = aus
        self.lane_count = lanes
        self.mfi_start = mfi_start
        self.members = []
        self.groups = {}

    def add_group(self, index, ethernet_frames, data_start_mfi=None, idle_gap=0):
        if data_start_mfi is None:
            data_start_mfi = self.mfi_start + 8
        self.groups[index] = SourceGroup(index, ethernet_frames, data_start_mfi, idle_gap)
        return self.groups[index]

    def add_member(self, **fields):
        member = SourceMember(**fields)
        self.members.append(member)
        self.groups[member.group].members.append(member)
        return member

    def _active(self, group, mfi):
        chosen = [member for member in group.members if member.carries(mfi)]
        return sorted(chosen, key=lambda member: member.control(packet_of(mfi) - 1)[1])

    def _group_stream(self, group, first_mfi, last_mfi):
        total = 0
        start_offset = None
        for mfi in range(first_mfi, last_mfi):
            group.bases[mfi] = total
            if mfi == group.data_start_mfi:
                start_offset = total
            total += C4_BYTES * len(self._active(group, mfi))
        if start_offset is None:
            start_offset = total
        scrambler = SelfSyncScrambler()
        stream = bytearray()
        stream += IDLE_FRAME * ((start_offset + 3) // 4)
        for ethernet in group.ethernet_frames:
            stream += gfp_frame(ethernet, scrambler)
            stream += IDLE_FRAME * group.idle_gap
        if len(stream) < total:
            stream += IDLE_FRAME * ((total - len(stream) + 3) // 4)
        group.stream = bytes(stream)

    def _container(self, member, mfi):
        group = self.groups[member.group]
        c4 = bytes(C4_BYTES)
        active = self._active(group, mfi)
        if member in active and mfi in group.bases:
            count = len(active)
            base = group.bases[mfi] + active.index(member)
            c4 = group.stream[base:base + count * C4_BYTES:count]
        poh = [0, 0, SIGNAL_LABEL_GFP, 0, 0, member.h4(mfi % MULTIFRAMES), 0, 0, 0]
        vc4 = bytearray()
        for row in range(ROWS):
            vc4.append(poh[row])
            vc4 += c4[row * (VC4_COLUMNS - 1):(row + 1) * (VC4_COLUMNS - 1)]
        return bytes(vc4)

    def _member_rows(self, member, frame_count):
        """per frame, the member's nine AU-4 rows of 270 bytes"""
        cache = {}

        def stream(first, last):
            out = bytearray()
            position = first
            while position < last:
                mfi, index = divmod(position, VC4_BYTES)
                if mfi not in cache:
                    cache[mfi] = self._container(member, mfi)
                take = min(VC4_BYTES - index, last - position)
                out += cache[mfi][index:index + take]
                position += take
            return out

        start = self.mfi_start * VC4_BYTES - 3 * member.pointer - member.delay
        start -= VC4_BYTES
        areas = []
        for frame in range(-1, frame_count):
            justification = member.justifications.get(frame, 0)
            length = VC4_BYTES - 3 * justification
            first_j1 = (-start) % VC4_BYTES
            data = stream(start, start + length)
            start += length
            h3 = bytes(3)
            if justification > 0:
                area = bytes(3) + data
            elif justification < 0:
                h3 = bytes(data[:3])
                area = data[3:]
            else:
                area = data
            value = (first_j1 // 3) % POINTER_OFFSETS
            if justification > 0:
                value ^= 0x2AA
            if justification < 0:
                value ^= 0x155
            h1 = (0b0110 << 4) | (0b10 << 2) | (value >> 8)
            pointer_bytes = bytes([h1, Y_BYTE, Y_BYTE, value & 0xFF, 0xFF, 0xFF]) + h3
            areas.append((pointer_bytes, area))

        frames = []
        for frame in range(frame_count):
            previous = areas[frame][1]
            pointer_bytes, area = areas[frame + 1]
            rows = []
            for row in range(3):
                tail = previous[AREA_IN_FRAME + row * VC4_COLUMNS:AREA_IN_FRAME + (row + 1) * VC4_COLUMNS]
                rows.append(bytes(SOH_COLUMNS) + tail)
            rows.append(pointer_bytes + area[:VC4_COLUMNS])
            for row in range(1, 6):
                rows.append(bytes(SOH_COLUMNS) + area[row * VC4_COLUMNS:(row + 1) * VC4_COLUMNS])
            if frame in member.ais_frames:
                rows = [bytes(SOH_COLUMNS) + bytes([0xFF]) * VC4_COLUMNS] * ROWS
                rows[3] = bytes([0xFF, Y_BYTE, Y_BYTE, 0xFF, 0xFF, 0xFF]) + bytes([0xFF]) * (3 + VC4_COLUMNS)
            frames.append(rows)
        return frames

    def build(self, frame_count, lane_offsets=None):
        """returns one list of 32-bit words per lane; marks then holds, for each lane and word,
        rx_fs, high on the word that holds a frame's first A1 byte"""
        last_mfi = self.mfi_start + frame_count + 2 + max((m.delay // VC4_BYTES for m in self.members), default=0)
        first_mfi = self.mfi_start - 2 - max((m.delay // VC4_BYTES + 1 for m in self.members), default=0)
        for group in self.groups.values():
            self._group_stream(group, first_mfi, last_mfi)

        size = frame_size(self.aus)
        row_bytes = AU_COLUMNS * self.aus
        clear = SOH_COLUMNS * self.aus
        sequence = int.from_bytes(frame_scrambler_sequence(size - clear), "big")
        spare_pointer = bytes([0x68, Y_BYTE, Y_BYTE, 0x00, 0xFF, 0xFF, 0, 0, 0])
        spare_rows = [bytes(AU_COLUMNS)] * 3 + [spare_pointer + bytes(VC4_COLUMNS)] + [bytes(AU_COLUMNS)] * 5

        lanes = []
        self.marks = []
        for lane in range(self.lane_count):
            members = {m.slot: self._member_rows(m, frame_count) for m in self.members if m.lane == lane}
            offset = (lane_offsets or {}).get(lane, 0)
            data = bytearray(bytes(offset))
            for frame in range(frame_count):
                body = bytearray(size)
                for slot in range(self.aus):
                    rows = members[slot][frame] if slot in members else spare_rows
                    for row in range(ROWS):
                        body[row * row_bytes + slot:(row + 1) * row_bytes:self.aus] = rows[row]
                body[0:3 * self.aus] = bytes([A1]) * (3 * self.aus)
                body[3 * self.aus:6 * self.aus] = bytes([A2]) * (3 * self.aus)
                scrambled = int.from_bytes(body[clear:], "big") ^ sequence
                data += body[:clear] + scrambled.to_bytes(size - clear, "big")
            data += bytes(-len(data) % 4)
            lanes.append(bytes_to_words(data))
            starts = {(offset + frame * size) // 4 for frame in range(frame_count)}
            self.marks.append([index in starts for index in range(len(lanes[-1]))])
        return lanes
