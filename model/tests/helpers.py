import random

from eos_model import EosModel, Stm64Source, ethernet_frame


def payloads(seed, sizes):
    generator = random.Random(seed)
    return [generator.randbytes(size) for size in sizes]


def client_frames(seed, sizes, bad=()):
    return [ethernet_frame(payload, bad_fcs=index in bad) for index, payload in enumerate(payloads(seed, sizes))]


def run(source, frame_count, groups, lane_offsets=None):
    """groups: {group: (lcas, port)}; members are provisioned from the source's own list"""
    words = source.build(frame_count, lane_offsets)
    model = EosModel(aus=source.aus, lanes=source.lane_count)
    for group, (lcas, port) in groups.items():
        model.provision_group(group, port=port, lcas=lcas)
    for position, member in enumerate(source.members):
        model.provision_member(member.lane, member.slot, member.group, position, member.sq)
    model.push(words, source.marks)
    return model
