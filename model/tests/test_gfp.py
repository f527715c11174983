from eos_model import GfpReceiver, SelfSyncScrambler, gfp_frame
from eos_model.source import IDLE_FRAME

from helpers import client_frames


def stream(frames, idle=3):
    scrambler = SelfSyncScrambler()
    out = bytearray(b"\x55" * 7 + IDLE_FRAME * 4)
    for frame in frames:
        out += gfp_frame(frame, scrambler) + IDLE_FRAME * idle
    return out


def test_delineation_in_pieces():
    frames = client_frames(3, (60, 128, 1500))
    data = stream(frames)
    receiver = GfpReceiver()
    for start in range(0, len(data), 13):
        receiver.push(data[start:start + 13])
    assert [frame for frame, _, _ in receiver.frames] == frames
    assert receiver.state == "SYNC"


def test_single_bit_header_error_corrected():
    frames = client_frames(4, (100, 100, 100))
    data = stream(frames)
    receiver = GfpReceiver()
    receiver.push(data[:40])
    offset = 7 + 16 + 4 + 108 + 12
    data[offset + 2] ^= 0x10
    receiver.push(data[40:])
    assert len(receiver.frames) == 3
    assert receiver.header_errors == 0


def test_double_bit_header_error_hunts_again():
    frames = client_frames(5, (100, 100, 100, 100))
    data = stream(frames)
    offset = 7 + 16 + 4 + 108 + 12
    data[offset] ^= 0x81
    receiver = GfpReceiver()
    receiver.push(data)
    assert receiver.header_errors == 1
    # the frame after the new sync loses its payload header, since the descrambler had no history
    assert receiver.payload_header_errors == 1
    assert [frame for frame, _, _ in receiver.frames] == [frames[0], frames[3]]


def test_bad_fcs_flagged():
    frames = client_frames(6, (64, 64), bad=(1,))
    receiver = GfpReceiver()
    receiver.push(stream(frames))
    assert [error for _, error, _ in receiver.frames] == [False, True]
    assert receiver.fcs_errors == 1
