from .checks import CORE_HEADER_MASK, SelfSyncScrambler, crc16, fcs_good

HUNT = "HUNT"
PRESYNC = "PRESYNC"
SYNC = "SYNC"
ETHERNET_TYPE = 0x0001


def _single_bit_syndromes():
    syndromes = {}
    for bit in range(32):
        header = 1 << bit
        pli = header >> 16
        chec = header & 0xFFFF
        syndromes[crc16(pli.to_bytes(2, "big")) ^ chec] = bit
    return syndromes


SYNDROMES = _single_bit_syndromes()


class ClientFrame:
    __slots__ = ("group", "port", "data", "error", "cut")

    def __init__(self, group, port, data, error, cut=False):
        self.group = group
        self.port = port
        self.data = data
        self.error = error
        self.cut = cut

    def __repr__(self):
        return f"ClientFrame(group={self.group}, bytes={len(self.data)}, error={self.error}, cut={self.cut})"


class GfpReceiver:
    def __init__(self):
        self.state = HUNT
        self.buffer = bytearray()
        self.descrambler = SelfSyncScrambler()
        self.frames = []
        self.header_errors = 0
        self.fcs_errors = 0
        self.type_errors = 0
        self.payload_header_errors = 0

    def _header(self, index):
        value = int.from_bytes(self.buffer[index:index + 4], "big") ^ CORE_HEADER_MASK
        return value >> 16, value & 0xFFFF

    def _header_good(self, index):
        pli, chec = self._header(index)
        return crc16(pli.to_bytes(2, "big")) == chec

    def flush(self):
        """group stopped: a frame in progress ends with an error, delineation restarts"""
        if self.state == SYNC and len(self.buffer) >= 4:
            pli, chec = self._header(0)
            length = len(self.buffer) - 4
            if pli >= 4 and crc16(pli.to_bytes(2, "big")) == chec and length > 4:
                area = self.descrambler.descramble(bytes(self.buffer[4:]))
                if int.from_bytes(area[:2], "big") == ETHERNET_TYPE and crc16(area[:2]) == int.from_bytes(area[2:4], "big"):
                    self.frames.append((bytes(area[4:]), True, True))
        self.state = HUNT
        self.buffer.clear()

    def push(self, data):
        self.buffer += data
        while True:
            if self.state == HUNT:
                if not self._hunt():
                    return
            elif self.state == PRESYNC:
                if not self._presync():
                    return
            elif not self._sync():
                return

    def _hunt(self):
        limit = len(self.buffer) - 3
        index = 0
        while index < limit:
            if self._header_good(index):
                del self.buffer[:index]
                self.state = PRESYNC
                return True
            index += 1
        del self.buffer[:max(0, limit)]
        return False

    def _presync(self):
        pli, _ = self._header(0)
        if len(self.buffer) < 8 + pli:
            return False
        if self._header_good(4 + pli):
            self.descrambler.descramble(bytes(self.buffer[4:4 + pli]))
            del self.buffer[:4 + pli]
            self.state = SYNC
        else:
            del self.buffer[:1]
            self.state = HUNT
        return True

    def _sync(self):
        if len(self.buffer) < 4:
            return False
        pli, chec = self._header(0)
        syndrome = crc16(pli.to_bytes(2, "big")) ^ chec
        if syndrome:
            bit = SYNDROMES.get(syndrome)
            if bit is None:
                self.header_errors += 1
                del self.buffer[:1]
                self.state = HUNT
                return True
            pli = ((pli << 16 | chec) ^ (1 << bit)) >> 16
        if len(self.buffer) < 4 + pli:
            return False
        area = self.descrambler.descramble(bytes(self.buffer[4:4 + pli]))
        del self.buffer[:4 + pli]
        if pli >= 4:
            self._deliver(area)
        return True

    def _deliver(self, area):
        frame_type = int.from_bytes(area[:2], "big")
        if crc16(area[:2]) != int.from_bytes(area[2:4], "big"):
            self.payload_header_errors += 1
            return
        if frame_type != ETHERNET_TYPE:
            self.type_errors += 1
            return
        ethernet = bytes(area[4:])
        good = fcs_good(ethernet)
        if not good:
            self.fcs_errors += 1
        self.frames.append((ethernet, not good, False))
