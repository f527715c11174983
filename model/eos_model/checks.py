import zlib

CORE_HEADER_MASK = 0xB6AB31E0
FCS_RESIDUE = 0x2144DF1C


def crc8_nibbles(nibbles):
    register = 0
    for nibble in nibbles:
        for bit in range(3, -1, -1):
            feedback = ((register >> 7) & 1) ^ ((nibble >> bit) & 1)
            register = (register << 1) & 0xFF
            if feedback:
                register ^= 0x07
    return register


def _crc16_table():
    table = []
    for byte in range(256):
        register = byte << 8
        for _ in range(8):
            if register & 0x8000:
                register = ((register << 1) ^ 0x1021) & 0xFFFF
            else:
                register = (register << 1) & 0xFFFF
        table.append(register)
    return table


CRC16_TABLE = _crc16_table()


def crc16(data):
    register = 0
    for byte in data:
        register = ((register << 8) & 0xFFFF) ^ CRC16_TABLE[(register >> 8) ^ byte]
    return register


def ethernet_fcs(frame):
    return zlib.crc32(frame).to_bytes(4, "little")


def fcs_good(frame_with_fcs):
    return len(frame_with_fcs) >= 4 and zlib.crc32(frame_with_fcs) == FCS_RESIDUE


def frame_scrambler_sequence(length):
    # x^7+x^6+1, all ones at the first scrambled bit
    state = 0x7F
    out = bytearray(length)
    for index in range(length):
        byte = 0
        for _ in range(8):
            bit = (state >> 6) & 1
            byte = (byte << 1) | bit
            feedback = ((state >> 6) ^ (state >> 5)) & 1
            state = ((state << 1) | feedback) & 0x7F
        out[index] = byte
    return bytes(out)


class SelfSyncScrambler:
    """x^43+1 on an MSB-first bit stream, history carried between calls"""

    TAPS = 43
    MASK = (1 << 43) - 1

    def __init__(self, history=0):
        self.history = history

    def descramble(self, data):
        if not data:
            return b""
        bits = len(data) * 8
        received = int.from_bytes(data, "big")
        extended = (self.history << bits) | received
        plain = received ^ ((extended >> self.TAPS) & ((1 << bits) - 1))
        self.history = extended & self.MASK
        return plain.to_bytes(len(data), "big")

    def scramble(self, data):
        # five bytes at a time, since every bit of a 40-bit block depends only on earlier blocks
        out = bytearray()
        whole = len(data) - len(data) % 5
        for index in range(0, whole, 5):
            block = int.from_bytes(data[index:index + 5], "big") ^ (self.history >> 3)
            self.history = ((self.history << 40) | block) & self.MASK
            out += block.to_bytes(5, "big")
        for byte in data[whole:]:
            value = byte ^ ((self.history >> 35) & 0xFF)
            self.history = ((self.history << 8) | value) & self.MASK
            out.append(value)
        return bytes(out)
