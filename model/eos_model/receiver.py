from .sdh import AU_COLUMNS, Framer, MemberReceiver, POINTER_AIS, POINTER_LOP
from .vcat import Group, LcasSink, Member

LANES = 4
MEMBERS = 64
GROUPS = 8

REGISTER_ID = 0x0000
REGISTER_CONTROL = 0x0001
REGISTER_STATUS = 0x0002
GROUP_CONFIG = 0x0010
GROUP_STATUS = 0x0020
GROUP_ALARM = 0x0030
GROUP_FRAMES = 0x0040
GROUP_FCS_ERRORS = 0x0050
LANE_BASE = 0x1000
LANE_SPAN = 0x400
MEMBER_CONFIG = 0x000
MEMBER_STATUS = 0x040
LANE_STATUS = 0x080
LANE_CRC_ERRORS = 0x082


class Lane:
    def __init__(self, index, aus):
        self.index = index
        self.aus = aus
        self.framer = Framer(aus)
        self.receivers = {}
        self.in_frame = False


class EosModel:
    """receive slice: lanes in, client frames, alarms and lcas_ updates out"""

    def __init__(self, aus=64, lanes=LANES, groups=GROUPS):
        self.aus = aus
        self.lanes = [Lane(index, aus) for index in range(lanes)]
        self.member_config = {}
        self.group_config = [0] * groups
        self.frames = []
        self.updates = []
        self.events = []
        self.groups = []
        self.members = {}
        self.sink = None
        self.started = False

    def write_register(self, address, value):
        if address >= LANE_BASE:
            lane, offset = divmod(address - LANE_BASE, LANE_SPAN)
            if offset < MEMBERS:
                self.member_config[(lane, offset)] = value
        elif GROUP_CONFIG <= address < GROUP_CONFIG + len(self.group_config):
            self.group_config[address - GROUP_CONFIG] = value
        elif address == REGISTER_CONTROL and value & 1 and self.sink:
            self.sink.refresh()

    def provision_member(self, lane, slot, group, position, expected_sq, enable=True):
        value = int(enable) | (group << 1) | (position << 5) | (expected_sq << 11)
        self.write_register(LANE_BASE + LANE_SPAN * lane + MEMBER_CONFIG + slot, value)

    def provision_group(self, group, port=0, lcas=False, enable=True):
        self.write_register(GROUP_CONFIG + group, int(enable) | (port << 1) | (int(lcas) << 3))

    def _start(self):
        self.groups = []
        for index, value in enumerate(self.group_config):
            self.groups.append(Group(index, bool(value & 1), (value >> 1) & 3, bool(value >> 3 & 1)))
        for (lane, slot), value in sorted(self.member_config.items()):
            group = (value >> 1) & 0xF
            if not value & 1 or group >= len(self.groups) or slot >= self.aus:
                continue
            member = Member(lane, slot, group, (value >> 5) & 0x3F, (value >> 11) & 0xFF)
            self.members[member.index] = member
            self.groups[group].members.append(member)
            self.lanes[lane].receivers[slot] = MemberReceiver(slot)
        self.sink = LcasSink(self.groups, self.members, self.updates, self.frames)
        self.sink.refresh()
        self.started = True

    def push(self, lane_words, lane_marks=None):
        """lane_words: one list of 32-bit words per lane, first byte in the MSBs; lane_marks:
        for each lane, rx_fs of each word"""
        if not self.started:
            self._start()
        lane_marks = lane_marks or [None] * len(lane_words)
        framed = []
        for lane, words, marks in zip(self.lanes, lane_words, lane_marks):
            framed.append(lane.framer.push(words, marks))
        for index in range(max((len(frames) for frames in framed), default=0)):
            frames = [frames[index] if index < len(frames) else None for frames in framed]
            self._frame(frames)

    def _frame(self, frames):
        row_bytes = AU_COLUMNS * self.aus
        for row in range(9):
            for lane, frame in zip(self.lanes, frames):
                in_frame = frame is not None
                if in_frame != lane.in_frame:
                    lane.in_frame = in_frame
                    self.events.append(("in_frame", lane.index, in_frame))
                if not in_frame:
                    for receiver in lane.receivers.values():
                        receiver.reset()
                    continue
                line = frame[row * row_bytes:(row + 1) * row_bytes]
                for slot, receiver in lane.receivers.items():
                    receiver.process_row(row, line[slot::self.aus])
            self._row_end()

    def _row_end(self):
        for member in self.members.values():
            lane = self.lanes[member.lane]
            receiver = lane.receivers[member.slot]
            for segment in receiver.segments:
                if segment is None:
                    member.store.reset()
                else:
                    member.store.append(*segment)
            receiver.segments.clear()
            self._member_alarms(member, receiver, lane.in_frame)
            failed = not lane.in_frame or receiver.failed
            if failed != member.failed:
                self.sink.member_failure(member, failed)
                if failed:
                    member.store.reset()
        for member in self.members.values():
            receiver = self.lanes[member.lane].receivers[member.slot]
            for packet in receiver.packets:
                self.sink.control_packet(member, packet)
            receiver.packets.clear()
        for group in self.groups:
            was_loa = group.loa
            self.sink.step(group)
            if group.loa != was_loa:
                self.events.append(("loa", group.index, group.loa))

    def _member_alarms(self, member, receiver, in_frame):
        state = receiver.pointer.state
        current = (state == POINTER_AIS, state == POINTER_LOP, not receiver.aligned)
        previous = getattr(member, "alarms", (False, True, True))
        for name, before, after in zip(("ais", "lop", "lom"), previous, current):
            if before != after and in_frame:
                self.events.append((name, member.lane, member.slot, after))
        member.alarms = current

    def member_alarms(self, lane, slot):
        receiver = self.lanes[lane].receivers[slot]
        state = receiver.pointer.state
        return {"ais": state == POINTER_AIS, "lop": state == POINTER_LOP, "lom": not receiver.aligned}

    def group_alarms(self, group):
        entry = self.groups[group]
        return {
            "loa": entry.loa,
            "loa_events": entry.loa_events,
            "header_errors": entry.gfp.header_errors,
            "fcs_errors": entry.gfp.fcs_errors,
            "frames": entry.frames,
            "gfp_state": entry.gfp.state,
            "released": entry.state == "RUN",
            "active": len(entry.table) if entry.lcas else len(entry.members),
        }

    def read_register(self, address):
        if address == REGISTER_ID:
            return 0x454F5301
        if address == REGISTER_STATUS:
            return sum(int(lane.in_frame) << lane.index for lane in self.lanes)
        if address >= LANE_BASE:
            lane_index, offset = divmod(address - LANE_BASE, LANE_SPAN)
            lane = self.lanes[lane_index]
            if offset < MEMBERS:
                return self.member_config.get((lane_index, offset), 0)
            if offset < 2 * MEMBERS:
                return self._member_status(lane_index, offset - MEMBERS)
            if offset == LANE_STATUS:
                return int(lane.in_frame)
            if offset == LANE_CRC_ERRORS:
                return min(self.sink.crc_errors.get(lane_index, 0), 0xFFFF) if self.sink else 0
            return 0
        for base in (GROUP_CONFIG, GROUP_STATUS, GROUP_ALARM, GROUP_FRAMES, GROUP_FCS_ERRORS):
            if base <= address < base + len(self.group_config):
                return self._group_register(base, address - base)
        return 0

    def _member_status(self, lane, slot):
        receiver = self.lanes[lane].receivers.get(slot)
        member = self.members.get(lane * 64 + slot)
        if receiver is None or member is None:
            return 0
        mfi = receiver.vc4_mfi or 0
        ctrl = member.ctrl if member.ctrl is not None else 0
        sq = member.received_sq if member.received_sq is not None else 0
        mismatch = member.received_sq is not None and member.received_sq != member.expected_sq
        return (receiver.pointer.state | (int(not receiver.aligned) << 2) | (mfi << 3) | (sq << 15)
                | (ctrl << 23) | (int(member.failed) << 27) | (int(mismatch) << 28))

    def _group_register(self, base, index):
        if base == GROUP_CONFIG:
            return self.group_config[index]
        if not self.groups:
            return 0
        group = self.groups[index]
        if base == GROUP_STATUS:
            active = len(group.table) if group.lcas else len(group.members)
            return (int(group.state == "RUN") | (int(group.loa) << 1)
                    | (int(group.gfp.state == "SYNC") << 2) | (active << 4))
        if base == GROUP_ALARM:
            return (int(group.loa_events > 0) | (int(group.gfp.header_errors > 0) << 2)
                    | (int(group.gfp.fcs_errors > 0) << 3))
        if base == GROUP_FRAMES:
            return group.frames & 0xFFFFFFFF
        return group.gfp.fcs_errors & 0xFFFFFFFF
