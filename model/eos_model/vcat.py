from .gfp import ClientFrame, GfpReceiver
from .sdh import C4_BYTES, MULTIFRAMES

CTRL_FIXED = 0x0
CTRL_ADD = 0x1
CTRL_NORM = 0x2
CTRL_EOS = 0x3
CTRL_IDLE = 0x5
CTRL_DNU = 0xF

WINDOW = 256
POSITIONS = MULTIFRAMES * C4_BYTES
STORE_LIMIT = 3 * C4_BYTES
DATA_CTRL = (CTRL_FIXED, CTRL_NORM, CTRL_EOS)
RELEASE_CTRL = (CTRL_FIXED, CTRL_ADD, CTRL_NORM, CTRL_EOS, CTRL_DNU)

IDLE = "IDLE"
RUN = "RUN"
LOA = "LOA"


def ahead(position, reference):
    """position minus reference modulo the position cycle, read as signed"""
    return (position - reference + POSITIONS // 2) % POSITIONS - POSITIONS // 2


class MemberStore:
    def __init__(self):
        self.start = None
        self.data = bytearray()

    @property
    def next_write(self):
        if self.start is None:
            return None
        return (self.start + len(self.data)) % POSITIONS

    def append(self, position, chunk):
        if self.start is None or position != self.next_write:
            self.start = position
            self.data = bytearray(chunk)
        else:
            self.data += chunk
        if len(self.data) > 2 * STORE_LIMIT:
            self.trim((self.next_write - STORE_LIMIT) % POSITIONS)

    def reset(self):
        self.start = None
        self.data = bytearray()

    def covers(self, first, last):
        return self.start is not None and ahead(first, self.start) >= 0 and ahead(last, self.next_write) <= 0

    def slice(self, first, last):
        offset = ahead(first, self.start)
        return self.data[offset:offset + ahead(last, first)]

    def trim(self, position):
        if self.start is not None and ahead(position, self.start) > 0:
            cut = min(ahead(position, self.start), len(self.data))
            del self.data[:cut]
            self.start = (self.start + cut) % POSITIONS


class Member:
    def __init__(self, lane, slot, group, position, expected_sq):
        self.lane = lane
        self.slot = slot
        self.index = lane * 64 + slot
        self.group = group
        self.position = position
        self.expected_sq = expected_sq
        self.ctrl = None
        self.sq = expected_sq
        self.gid = None
        self.received_sq = None
        self.failed = True
        self.mst = 1
        self.store = MemberStore()

    def __repr__(self):
        return f"Member(lane={self.lane}, slot={self.slot}, sq={self.sq})"


class Switch:
    __slots__ = ("position", "members", "control")

    def __init__(self, position, members, control):
        self.position = position
        self.members = members
        self.control = control


class Group:
    def __init__(self, index, enabled, port, lcas):
        self.index = index
        self.enabled = enabled
        self.port = port
        self.lcas = lcas
        self.members = []
        self.state = IDLE
        self.read_position = None
        self.table = []
        self.pending = []
        self.rsack = 0
        self.gfp = GfpReceiver()
        self.loa = False
        self.loa_events = 0
        self.frames = 0
        self.fcs_errors = 0

    def data_set(self):
        if not self.lcas:
            return sorted(self.members, key=lambda member: (member.expected_sq, member.index))
        chosen = [member for member in self.members if member.ctrl in DATA_CTRL and not member.failed]
        return sorted(chosen, key=lambda member: (member.sq, member.index))

    def target(self):
        if self.pending:
            return self.pending[-1].members
        return self.table

    def release_set(self):
        if not self.lcas:
            return list(self.members)
        chosen = {member.index: member for member in self.table}
        for switch in self.pending:
            chosen.update((member.index, member) for member in switch.members)
        for member in self.members:
            if member.ctrl in RELEASE_CTRL:
                chosen[member.index] = member
        return [member for member in chosen.values() if not member.failed]

    def schedule(self, position, members, control):
        for switch in self.pending:
            if switch.position == position:
                switch.members = members
                switch.control = switch.control or control
                return
        self.pending.append(Switch(position, members, control))
        reference = self.read_position if self.read_position is not None else position
        self.pending.sort(key=lambda switch: ahead(switch.position, reference))

    def remove_now(self, member):
        self.table = [other for other in self.table if other is not member]
        for switch in self.pending:
            switch.members = [other for other in switch.members if other is not member]


class LcasSink:
    """member state, active sets, table switches, MST and RS-Ack"""

    def __init__(self, groups, members, updates, frames):
        self.groups = groups
        self.members = members
        self.updates = updates
        self.frames = frames
        self.crc_errors = {}

    def mst_of(self, member):
        if member.failed:
            return 1
        if self.groups[member.group].lcas and member.ctrl not in RELEASE_CTRL:
            return 1
        return 0

    def report(self, member, force=False):
        mst = self.mst_of(member)
        if force or mst != member.mst:
            member.mst = mst
            group = self.groups[member.group]
            self.updates.append((member.group, member.sq, mst, group.rsack))

    def refresh(self):
        for member in sorted(self.members.values(), key=lambda member: member.index):
            if self.groups[member.group].enabled:
                self.report(member, force=True)

    def member_failure(self, member, failed):
        member.failed = failed
        group = self.groups[member.group]
        if failed:
            if group.lcas:
                # the member rejoins only through a packet received after it recovers
                if member.ctrl in DATA_CTRL:
                    member.ctrl = CTRL_DNU
                group.remove_now(member)
            else:
                self.stop(group)
        self.report(member)

    def control_packet(self, member, packet):
        if not packet.crc_ok:
            self.crc_errors[member.lane] = self.crc_errors.get(member.lane, 0) + 1
            return
        member.received_sq = packet.sq
        group = self.groups[member.group]
        if not group.lcas or member.failed:
            return
        member.ctrl = packet.ctrl
        member.sq = packet.sq
        member.gid = packet.gid
        self.report(member)
        chosen = group.data_set()
        position = (packet.mfi + 1) * C4_BYTES % POSITIONS
        if group.state == RUN and ahead(position, group.read_position) < 0:
            return
        if chosen != group.target():
            group.schedule(position, chosen, True)

    def stop(self, group):
        if group.state == RUN:
            group.gfp.flush()
            self.collect(group)
        group.state = IDLE

    def collect(self, group):
        for data, error, cut in group.gfp.frames:
            self.frames.append(ClientFrame(group.index, group.port, data, error, cut))
            if not error:
                group.frames += 1
        group.fcs_errors = group.gfp.fcs_errors
        group.gfp.frames.clear()

    def step(self, group):
        if not group.enabled:
            return
        if not group.lcas and any(member.failed for member in group.members):
            self.stop(group)
            return
        chosen = group.release_set()
        if not chosen or any(member.store.start is None for member in chosen):
            return
        writes = [member.store.next_write for member in chosen]
        low = min(writes, key=lambda position: ahead(position, writes[0]))
        high = max(writes, key=lambda position: ahead(position, writes[0]))

        if ahead(high, low) > WINDOW:
            if group.state == RUN:
                group.gfp.flush()
                self.collect(group)
            if not group.loa:
                group.loa_events += 1
            group.state = LOA
            group.loa = True
            return
        if group.state != RUN:
            group.read_position = low
            group.state = RUN
            group.loa = False
            if not group.lcas:
                group.table = group.data_set()
            return

        self.release(group, low)
        for member in chosen:
            member.store.trim(group.read_position)

    def release(self, group, limit):
        while True:
            while group.pending and ahead(group.pending[0].position, group.read_position) <= 0:
                switch = group.pending.pop(0)
                group.table = switch.members
                if not group.table:
                    group.gfp.flush()
                    self.collect(group)
                if switch.control:
                    self.toggle(group)
            if ahead(group.read_position, limit) >= 0:
                break
            end = limit
            if group.pending and ahead(group.pending[0].position, end) < 0:
                end = group.pending[0].position
            first = group.read_position
            count = len(group.table)
            if count:
                if not all(member.store.covers(first, end) for member in group.table):
                    group.state = LOA
                    group.loa = True
                    group.loa_events += 1
                    group.gfp.flush()
                    self.collect(group)
                    return
                out = bytearray(count * ahead(end, first))
                for order, member in enumerate(group.table):
                    out[order::count] = member.store.slice(first, end)
                group.gfp.push(out)
                self.collect(group)
            group.read_position = end

    def toggle(self, group):
        group.rsack ^= 1
        if group.table:
            first = group.table[0]
        else:
            first = min(group.members, key=lambda member: (member.sq, member.index))
        self.updates.append((group.index, first.sq, self.mst_of(first), group.rsack))
