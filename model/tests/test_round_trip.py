from eos_model import CTRL_ADD, CTRL_EOS, CTRL_IDLE, CTRL_NORM, Stm64Source

from helpers import client_frames, run


def received(model, group=0):
    return [frame for frame in model.frames if frame.group == group]


def test_stm64_lane_at_byte_offset():
    frames = client_frames(1, (64, 300, 1518, 64, 200))
    source = Stm64Source(aus=64, lanes=1, mfi_start=12)
    source.add_group(0, frames, data_start_mfi=20, idle_gap=2)
    for sq, (slot, pointer) in enumerate(((0, 0), (17, 40), (63, 70))):
        source.add_member(lane=0, slot=slot, group=0, sq=sq, pointer=pointer)
    model = run(source, 15, {0: (False, 0)}, lane_offsets={0: 2})
    assert [frame.data for frame in received(model)] == frames
    assert not any(frame.error for frame in model.frames)
    assert ("in_frame", 0, True) in model.events
    assert model.read_register(0x0002) & 1


def test_two_lanes_two_groups_idle_and_bad_fcs():
    first = client_frames(2, (64, 128, 1000, 64, 500), bad=(2,))
    second = client_frames(3, (80, 80, 80))
    source = Stm64Source(aus=4, lanes=2, mfi_start=12)
    source.add_group(0, first, data_start_mfi=20, idle_gap=9)
    source.add_group(1, second, data_start_mfi=21)
    source.add_member(lane=0, slot=1, group=0, sq=0, pointer=10)
    source.add_member(lane=1, slot=0, group=0, sq=1, pointer=60)
    source.add_member(lane=1, slot=3, group=0, sq=2, pointer=0)
    source.add_member(lane=0, slot=2, group=1, sq=0, pointer=700)
    model = run(source, 14, {0: (False, 0), 1: (False, 3)})
    group0 = received(model, 0)
    assert [frame.data for frame in group0] == first
    assert [frame.error for frame in group0] == [False, False, True, False, False]
    assert [frame.data for frame in received(model, 1)] == second
    assert {frame.port for frame in received(model, 1)} == {3}
    assert model.group_alarms(0)["fcs_errors"] == 1
    assert model.read_register(0x0050) == 1
    assert model.read_register(0x0041) == 3


def test_member_delay_within_window():
    frames = client_frames(4, (64, 700, 64, 1200))
    source = Stm64Source(aus=4, lanes=1, mfi_start=12)
    source.add_group(0, frames, data_start_mfi=21)
    source.add_member(lane=0, slot=0, group=0, sq=0, pointer=30)
    source.add_member(lane=0, slot=1, group=0, sq=1, pointer=30, delay=243)
    model = run(source, 14, {0: (False, 0)})
    assert [frame.data for frame in received(model)] == frames
    assert model.group_alarms(0)["loa_events"] == 0


def test_member_delay_beyond_window_raises_loa():
    frames = client_frames(5, (64, 64, 64))
    source = Stm64Source(aus=4, lanes=1, mfi_start=12)
    source.add_group(0, frames, data_start_mfi=21)
    source.add_member(lane=0, slot=0, group=0, sq=0, pointer=30)
    source.add_member(lane=0, slot=1, group=0, sq=1, pointer=30, delay=1125)
    model = run(source, 14, {0: (False, 0)})
    assert model.frames == []
    assert model.group_alarms(0)["loa"]
    assert model.read_register(0x0020) & 2


def test_pointer_justification_is_hitless():
    frames = client_frames(6, (1500, 1500, 1500, 64))
    source = Stm64Source(aus=4, lanes=1, mfi_start=12)
    source.add_group(0, frames, data_start_mfi=20)
    source.add_member(lane=0, slot=0, group=0, sq=0, pointer=100, justifications={9: 1, 13: 1})
    source.add_member(lane=0, slot=3, group=0, sq=1, pointer=120, justifications={10: -1})
    model = run(source, 16, {0: (False, 0)})
    assert [frame.data for frame in received(model)] == frames
    assert model.lanes[0].receivers[0].pointer.pointer == 102
    assert model.lanes[0].receivers[3].pointer.pointer == 119


def test_lcas_add_member():
    frames = client_frames(7, [1500] * 24 + [64])
    source = Stm64Source(aus=4, lanes=2, mfi_start=28)
    source.add_group(0, frames, data_start_mfi=58, idle_gap=1)
    source.add_member(lane=0, slot=0, group=0, sq=0, ctrl=CTRL_NORM)
    source.add_member(lane=1, slot=2, group=0, sq=1, ctrl=CTRL_EOS, controls={4: CTRL_NORM})
    source.add_member(lane=0, slot=3, group=0, sq=2, ctrl=CTRL_IDLE, controls={3: CTRL_ADD, 4: CTRL_EOS},
                      bad_crc_packets=(2,))
    model = run(source, 78, {0: (True, 1)})
    group = received(model)
    assert [frame.data for frame in group] == frames
    assert not any(frame.error for frame in group)
    assert [member.slot for member in model.groups[0].table] == [0, 2, 3]
    updates = model.updates
    assert sorted(updates[:3]) == [(0, 0, 1, 0), (0, 1, 1, 0), (0, 2, 1, 0)]
    # first packets make sq 0 and 1 OK and switch the group on, toggling RS-Ack
    assert (0, 0, 0, 0) in updates and (0, 1, 0, 0) in updates
    assert updates.index((0, 0, 0, 1)) > updates.index((0, 1, 0, 0))
    # ADD gives MST OK for the new member, and its EOS switch toggles RS-Ack back
    assert updates.index((0, 2, 0, 1)) < updates.index((0, 0, 0, 0), 4)
    assert model.read_register(0x1082) == 1
    assert model.sink.crc_errors == {0: 1}


def test_lcas_member_failure_removes_member_at_once():
    frames = client_frames(8, [1500] * 6)
    source = Stm64Source(aus=4, lanes=1, mfi_start=28)
    source.add_group(0, frames, data_start_mfi=58)
    source.add_member(lane=0, slot=0, group=0, sq=0, ctrl=CTRL_NORM)
    source.add_member(lane=0, slot=1, group=0, sq=1, ctrl=CTRL_NORM)
    source.add_member(lane=0, slot=2, group=0, sq=2, ctrl=CTRL_EOS, ais_frames=range(36, 40))
    model = run(source, 40, {0: (True, 0)})
    assert ("ais", 0, 2, True) in model.events
    assert (0, 2, 1, 1) in model.updates
    assert [member.slot for member in model.groups[0].table] == [0, 1]
    assert model.member_alarms(0, 2)["ais"]


def test_loss_of_frame_fails_every_member():
    frames = client_frames(9, (64, 64))
    source = Stm64Source(aus=4, lanes=1, mfi_start=12)
    source.add_group(0, frames, data_start_mfi=20)
    source.add_member(lane=0, slot=0, group=0, sq=0)
    source.add_member(lane=0, slot=1, group=0, sq=1)
    words = source.build(18)
    frame_words = 9 * 270 * 4 // 4
    for frame in range(8, 12):
        words[0][frame * frame_words:frame * frame_words + 6] = [0] * 6
    from eos_model import EosModel
    model = EosModel(aus=4, lanes=1)
    model.provision_group(0)
    model.provision_member(0, 0, 0, 0, 0)
    model.provision_member(0, 1, 0, 1, 1)
    model.push(words)
    assert [event for event in model.events if event[0] == "in_frame"] == [
        ("in_frame", 0, True), ("in_frame", 0, False), ("in_frame", 0, True)]
    assert model.lanes[0].framer.lof_seen
    assert model.updates[-2:] == [(0, 0, 1, 0), (0, 1, 1, 0)]


def test_lcas_member_recovers_through_a_new_packet():
    frames = client_frames(10, [1500] * 290)
    source = Stm64Source(aus=4, lanes=1, mfi_start=28)
    source.add_group(0, frames, data_start_mfi=58)
    source.add_member(lane=0, slot=0, group=0, sq=0, ctrl=CTRL_NORM)
    source.add_member(lane=0, slot=1, group=0, sq=1, ctrl=CTRL_NORM)
    source.add_member(lane=0, slot=2, group=0, sq=2, ctrl=CTRL_EOS, ais_frames=range(36, 40))
    model = run(source, 92, {0: (True, 0)})
    assert [member.slot for member in model.groups[0].table] == [0, 1, 2]
    assert (0, 2, 1, 1) in model.updates
    assert model.updates[-1][2] == 0
    delivered = [frame.data for frame in model.frames if not frame.error]
    assert frames[:20] == delivered[:20]
    assert frames[250:280] == delivered[-len(delivered) + delivered.index(frames[250]):][:30]
