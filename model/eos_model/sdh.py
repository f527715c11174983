import struct
from bisect import bisect_left
from functools import lru_cache

from .checks import crc8_nibbles, frame_scrambler_sequence

A1 = 0xF6
A2 = 0x28
ROWS = 9
AU_COLUMNS = 270
SOH_COLUMNS = 9
VC4_COLUMNS = 261
VC4_BYTES = ROWS * VC4_COLUMNS
C4_BYTES = 2340
POINTER_OFFSETS = 783
H4_INDEX = 5 * VC4_COLUMNS
MULTIFRAMES = 4096

POINTER_NORM = 0
POINTER_AIS = 1
POINTER_LOP = 2

I_BITS = 0x2AA
D_BITS = 0x155


def frame_size(aus):
    return ROWS * AU_COLUMNS * aus


def words_to_bytes(words):
    return b"".join((word & 0xFFFFFFFF).to_bytes(4, "big") for word in words)


def bytes_to_words(data):
    return [int.from_bytes(data[index:index + 4], "big") for index in range(0, len(data) - 3, 4)]


@lru_cache(maxsize=4)
def _scrambler_word(length):
    return int.from_bytes(frame_scrambler_sequence(length), "big")


class Framer:
    """rx side of one lane from its rx reset: search, frame checks and descrambling

    push takes words and, for each, whether rx_fs marks it. Words count from 0, the
    first word taken after the rx reset."""

    SEARCH = 0
    PRESYNC = 1
    IN_FRAME = 2

    def __init__(self, aus=64):
        if aus % 4:
            raise ValueError("the framer takes whole words of the first A1 bytes")
        self.aus = aus
        self.frame_bytes = frame_size(aus)
        self.frame_words = self.frame_bytes // 4
        self.hint_words = 3 * aus // 4
        self.pattern = bytes([A1] * 4 + [A2] * 4)
        self.clear_bytes = SOH_COLUMNS * aus
        self.sequence = _scrambler_word(self.frame_bytes - self.clear_bytes)
        self.lof_seen = False
        self.reset()

    def reset(self):
        self.buffer = bytearray()
        self.base = 0
        self.words = 0
        self.marks = []
        self.state = self.SEARCH
        self.in_frame = False
        self.search_start = self.hint_words
        self.scan = 0
        self.place = None
        self.offset = 0
        self.misses = 0
        self.pending = None
        self.changes = []

    def descramble(self, frame):
        body = int.from_bytes(frame[self.clear_bytes:], "big") ^ self.sequence
        return bytes(frame[:self.clear_bytes]) + body.to_bytes(len(frame) - self.clear_bytes, "big")

    def _end(self):
        return self.base + len(self.buffer)

    def _bytes(self, start, length):
        return self.buffer[start - self.base:start - self.base + length]

    def _pattern_at(self, word, offset):
        start = 4 * word + offset - 4
        return start >= self.base and self._bytes(start, 8) == self.pattern

    def predicted(self, place):
        """a mark 48 words before the place, with none in the 49 words after the mark"""
        mark = place - self.hint_words
        index = bisect_left(self.marks, mark)
        if index == len(self.marks) or self.marks[index] != mark:
            return False
        return index + 1 == len(self.marks) or self.marks[index + 1] > place + 1

    def taken(self, place):
        if self.predicted(place):
            return True
        if place < self.hint_words:
            return True
        return place - self.search_start + 1 >= self.frame_words

    def push(self, words, marks=None):
        """returns a list of descrambled frames, and None where the lane went out of frame"""
        marks = marks or [False] * len(words)
        for word, mark in zip(words, marks):
            if mark:
                self.marks.append(self.words)
            self.words += 1
        self.buffer += struct.pack(f">{len(words)}I", *(word & 0xFFFFFFFF for word in words))
        frames = []
        while self._step(frames):
            pass
        self._trim()
        return frames

    def _step(self, frames):
        if self.pending is not None:
            if self._end() < self.pending + self.frame_bytes:
                return False
            frames.append(self.descramble(self._bytes(self.pending, self.frame_bytes)))
            self.pending = None
            return True
        if self.state == self.SEARCH:
            return self._search()
        check = self.place + self.frame_words
        if self._end() < 4 * check + self.offset + 4:
            return False
        found = self._pattern_at(check, self.offset)
        self.place = check
        if self.state == self.PRESYNC:
            if found:
                self.state = self.IN_FRAME
                self.in_frame = True
                self.misses = 0
                self.changes.append((self._last_word(check), True))
            else:
                self._search_after(check)
                return True
        elif found:
            self.misses = 0
        else:
            self.misses += 1
            if self.misses == 4:
                self.in_frame = False
                self.lof_seen = True
                self.changes.append((self._last_word(check), False))
                frames.append(None)
                self._search_after(check)
                return True
        self.pending = 4 * check + self.offset - 3 * self.aus
        return True

    def _last_word(self, place):
        return place + (self.offset + 3) // 4

    def _search_after(self, check):
        self.state = self.SEARCH
        self.search_start = check + 1
        self.scan = 4 * self.search_start - 4

    def _search(self):
        while True:
            found = self.buffer.find(self.pattern, max(self.scan - self.base, 0))
            if found < 0:
                self.scan = max(self.scan, self._end() - len(self.pattern) + 1)
                return False
            start = self.base + found
            place, offset = divmod(start + 4, 4)
            if place + 1 >= self.words:
                self.scan = start
                return False
            self.scan = start + 1
            if self.taken(place):
                self.state = self.PRESYNC
                self.place = place
                self.offset = offset
                return True

    def _trim(self):
        if self.pending is not None:
            keep = self.pending
        elif self.state == self.SEARCH:
            keep = self.scan
        else:
            keep = 4 * (self.place + self.frame_words) + self.offset - 3 * self.aus
        keep = min(keep, self._end())
        if keep > self.base:
            del self.buffer[:keep - self.base]
            self.base = keep
        self.marks = [mark for mark in self.marks if mark > self.words - 2 * self.hint_words - 4]


def _ones(value):
    return bin(value).count("1")


class PointerInterpreter:
    def __init__(self):
        self.state = POINTER_LOP
        self.pointer = 0
        self.invalid_count = 0
        self.ais_count = 0
        self.new_value = None
        self.new_count = 0
        self.since_adjust = 3

    def step(self, h1, h2):
        """returns (action, j1 data index or None); action normal, inc, dec, new or none"""
        self.since_adjust += 1
        ndf = h1 >> 4
        value = ((h1 & 3) << 8) | h2
        old = self.pointer

        if h1 == 0xFF and h2 == 0xFF:
            self.ais_count += 1
            self.new_count = 0
            self.invalid_count = 0
            if self.ais_count >= 3:
                self.state = POINTER_AIS
            return self._keep()
        self.ais_count = 0

        ndf_enabled = _ones(ndf ^ 0b1001) <= 1
        ndf_normal = _ones(ndf ^ 0b0110) <= 1

        if self.state == POINTER_NORM and ndf_normal:
            if value == old:
                self.invalid_count = 0
                self.new_count = 0
                return ("normal", 3 * old)
            difference = value ^ old
            if self.since_adjust >= 3:
                if _ones(difference & I_BITS) >= 3 and _ones(difference & D_BITS) <= 2:
                    self._adjust((old + 1) % POINTER_OFFSETS)
                    return ("inc", 3 * old)
                if _ones(difference & D_BITS) >= 3 and _ones(difference & I_BITS) <= 2:
                    self._adjust((old - 1) % POINTER_OFFSETS)
                    return ("dec", 3 * old)

        if ndf_enabled and value < POINTER_OFFSETS and self.state != POINTER_LOP:
            self._adjust(value)
            self.state = POINTER_NORM
            return ("new", 3 * value)

        if (ndf_normal or ndf_enabled) and value < POINTER_OFFSETS:
            self.invalid_count = 0
            if value == self.new_value:
                self.new_count += 1
            else:
                self.new_value = value
                self.new_count = 1
            if self.new_count >= 3:
                self._adjust(value)
                self.state = POINTER_NORM
                return ("new", 3 * value)
            return self._keep()

        self.new_count = 0
        self.invalid_count += 1
        if self.invalid_count >= 8:
            self.state = POINTER_LOP
        return self._keep()

    def _adjust(self, value):
        self.pointer = value
        self.since_adjust = 0
        self.new_count = 0
        self.new_value = None
        self.invalid_count = 0

    def _keep(self):
        if self.state == POINTER_NORM:
            return ("normal", 3 * self.pointer)
        return ("none", None)


class ControlPacket:
    __slots__ = ("member", "ctrl", "sq", "gid", "rsack", "mst", "crc_ok", "mfi")

    def __init__(self, member, nibbles, mfi):
        self.member = member
        self.mst = (nibbles[0] << 4) | nibbles[1]
        self.rsack = nibbles[2] & 1
        self.sq = (nibbles[6] << 4) | nibbles[7]
        self.ctrl = nibbles[10]
        self.gid = nibbles[11] & 1
        crc = (nibbles[14] << 4) | nibbles[15]
        self.crc_ok = crc8_nibbles(nibbles[:14]) == crc
        self.mfi = mfi


class MemberReceiver:
    """one VC-4 member: AU-4 pointer, VC-4 extraction, H4 decode and payload positions"""

    def __init__(self, slot):
        self.slot = slot
        self.pointer = PointerInterpreter()
        self.window_index = None
        self.j1_index = None
        self.vc4_index = None
        self.vc4_mfi = None
        self.aligned = False
        self.mfi1_errors = 0
        self.last_mfi1 = None
        self.mfi2_high = 0
        self.packet = None
        self.last_h4_mfi1 = None
        self.segments = []
        self.packets = []

    @property
    def failed(self):
        return self.pointer.state != POINTER_NORM or not self.aligned

    def reset(self):
        self.__init__(self.slot)

    def process_row(self, row, data):
        """data is this member's 270 bytes of one frame row"""
        if row < 3:
            self._push(data[SOH_COLUMNS:])
            return
        if row == 3:
            action, j1 = self.pointer.step(data[0], data[3])
            if action == "none":
                self.window_index = None
                self.vc4_index = None
                return
            self.window_index = 0
            self.j1_index = j1
            payload = data[SOH_COLUMNS:]
            if action == "inc":
                payload = payload[3:]
            if action == "dec":
                payload = data[6:9] + payload
            self._push(payload)
            return
        self._push(data[SOH_COLUMNS:])

    def _push(self, chunk):
        if self.window_index is None:
            return
        offset = self.j1_index - self.window_index
        self.window_index += len(chunk)
        if 0 <= offset < len(chunk):
            self._feed(chunk[:offset])
            if self.vc4_index not in (None, VC4_BYTES):
                self.segments.append(None)
            self.vc4_index = 0
            self._feed(chunk[offset:])
        else:
            self._feed(chunk)

    def _feed(self, data):
        position = 0
        while position < len(data) and self.vc4_index is not None and self.vc4_index < VC4_BYTES:
            index = self.vc4_index
            row, column = divmod(index, VC4_COLUMNS)
            if column == 0:
                if row == 0:
                    self.vc4_mfi = (self.vc4_mfi + 1) % MULTIFRAMES if self.aligned else None
                if row == 5:
                    self._h4(data[position])
                position += 1
                self.vc4_index += 1
                continue
            count = min(VC4_COLUMNS - column, len(data) - position)
            if self.aligned:
                k = row * (VC4_COLUMNS - 1) + column - 1
                self.segments.append((self.vc4_mfi * C4_BYTES + k, bytes(data[position:position + count])))
            position += count
            self.vc4_index += count

    def _lose(self):
        self.aligned = False
        self.mfi1_errors = 0
        self.segments.append(None)

    def _h4(self, h4):
        mfi1 = h4 & 0xF
        nibble = h4 >> 4

        # multiframe alignment, the count runs on and H4 only checks it
        if self.aligned:
            if mfi1 != self.vc4_mfi & 0xF:
                self.mfi1_errors += 1
                if self.mfi1_errors >= 2:
                    self._lose()
            else:
                self.mfi1_errors = 0
                if mfi1 in (0, 1) and nibble != (self.vc4_mfi >> (8 - 4 * mfi1)) & 0xF:
                    self._lose()
        elif mfi1 == 1 and self.last_mfi1 == 0:
            self.aligned = True
            self.mfi1_errors = 0
            self.vc4_mfi = (((self.mfi2_high << 4) | nibble) << 4) | 1
            self.packet = None
        if mfi1 == 0:
            self.mfi2_high = nibble
        self.last_mfi1 = mfi1

        # control packet, MFI1 8..15 then 0..7
        if not self.aligned:
            self.packet = None
            return
        if mfi1 == 8:
            self.packet = [nibble]
        elif self.packet is not None and mfi1 == (self.last_h4_mfi1 + 1) % 16:
            self.packet.append(nibble)
        else:
            self.packet = None
        self.last_h4_mfi1 = mfi1
        if self.packet is not None and len(self.packet) == 16:
            self.packets.append(ControlPacket(self.slot, self.packet, self.vc4_mfi))
            self.packet = None
