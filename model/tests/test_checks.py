import os

from eos_model import SelfSyncScrambler, crc8_nibbles, crc16, ethernet_fcs, fcs_good, frame_scrambler_sequence
from eos_model.checks import CORE_HEADER_MASK
from eos_model.source import control_nibbles, gfp_frame


def test_crc8_check_value():
    nibbles = []
    for byte in b"123456789":
        nibbles += [byte >> 4, byte & 15]
    assert crc8_nibbles(nibbles) == 0xF4


def test_crc16_check_value():
    assert crc16(b"123456789") == 0x31C3


def test_ethernet_fcs_residue():
    frame = b"123456789"
    assert ethernet_fcs(frame) == (0xCBF43926).to_bytes(4, "little")
    assert fcs_good(frame + ethernet_fcs(frame))
    assert not fcs_good(frame + bytes(4))


def test_frame_scrambler_start():
    assert frame_scrambler_sequence(8).hex() == "fe041851e459d4fa"
    assert frame_scrambler_sequence(127 + 16)[127:] == frame_scrambler_sequence(16)


def test_payload_scrambler_round_trip():
    data = os.urandom(997)
    sent = SelfSyncScrambler().scramble(data)
    receiver = SelfSyncScrambler()
    assert receiver.descramble(sent[:50]) + receiver.descramble(sent[50:]) == data


def test_payload_scrambler_recovers_after_43_bits():
    data = os.urandom(64)
    sent = SelfSyncScrambler(history=0x12345).scramble(data)
    assert SelfSyncScrambler().descramble(sent)[6:] == data[6:]


def test_control_packet_crc():
    nibbles = control_nibbles(5, 0x2, 0x13, gid=1)
    assert len(nibbles) == 16
    assert crc8_nibbles(nibbles[:14]) == (nibbles[14] << 4) | nibbles[15]
    assert nibbles[10] == 0x2
    assert (nibbles[6] << 4) | nibbles[7] == 0x13


def test_idle_frame_and_core_header():
    frame = gfp_frame(b"\x00" * 60, SelfSyncScrambler())
    header = int.from_bytes(frame[:4], "big") ^ CORE_HEADER_MASK
    assert header >> 16 == 64
    assert crc16((64).to_bytes(2, "big")) == header & 0xFFFF
    assert CORE_HEADER_MASK.to_bytes(4, "big").hex() == "b6ab31e0"
