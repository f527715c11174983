from eos_model import Stm64Source

from helpers import client_frames, run


def lom_events(model, slot):
    return [event[3] for event in model.events if event[:3] == ("lom", 0, slot)]


def two_member_source(seed, errors):
    frames = client_frames(seed, [1500] * 20 + [64])
    source = Stm64Source(aus=4, lanes=1, mfi_start=12)
    source.add_group(0, frames, data_start_mfi=20)
    source.add_member(lane=0, slot=0, group=0, sq=0, pointer=30)
    source.add_member(lane=0, slot=1, group=0, sq=1, pointer=40, h4_errors=errors)
    return source, frames


def test_single_h4_errors_change_nothing():
    # MFI1 wrong at MFI 32 and 34, the first where MFI2 high is sent
    source, frames = two_member_source(31, {32: 0x05, 34: 0x09})
    model = run(source, 26, {0: (False, 0)})
    assert lom_events(model, 1) == [False]
    assert [frame.data for frame in model.frames] == frames
    assert not any(frame.error for frame in model.frames)
    assert model.lanes[0].receivers[1].vc4_mfi == model.lanes[0].receivers[0].vc4_mfi


def test_lom_at_second_wrong_mfi1():
    source, _ = two_member_source(32, {28: 0x05, 29: 0x09})
    model = run(source, 20, {0: (False, 0)})
    assert lom_events(model, 1) == [False, True]
    assert lom_events(model, 0) == [False]


def test_lom_at_wrong_mfi2():
    # MFI2 low nibble one too high at MFI 33 (MFI1 = 1)
    source, _ = two_member_source(33, {33: 0x10 ^ 0x20})
    model = run(source, 26, {0: (False, 0)})
    assert lom_events(model, 1) == [False, True]


def test_positions_across_the_mfi_wrap():
    frames = client_frames(34, [1500] * 110 + [64])
    source = Stm64Source(aus=4, lanes=1, mfi_start=4075)
    source.add_group(0, frames, data_start_mfi=4084)
    for sq, pointer in enumerate((0, 20, 40, 60)):
        source.add_member(lane=0, slot=sq, group=0, sq=sq, pointer=pointer)
    model = run(source, 28, {0: (False, 0)})
    assert [frame.data for frame in model.frames] == frames
    assert model.group_alarms(0)["loa_events"] == 0
    assert model.lanes[0].receivers[0].vc4_mfi < 16
