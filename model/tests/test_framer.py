import random

from eos_model import Framer, bytes_to_words
from eos_model.sdh import A1, A2, frame_size

AUS = 64
FRAME_BYTES = frame_size(AUS)
FRAME_WORDS = FRAME_BYTES // 4
HINT_WORDS = 48
PLACE = 3 * AUS // 4


def line(frames, shift=0, lead=0, broken=(), missing=(), seed=1):
    """words of a line: lead random words, shift random bytes, then frames of random bytes
    behind their A1 and A2 bytes; broken bytes of every frame and the first A2 of missing
    frames are cleared"""
    generator = random.Random(seed)
    data = bytearray(generator.randbytes(4 * lead + shift))
    for frame in range(frames):
        body = bytearray(generator.randbytes(FRAME_BYTES))
        body[:3 * AUS] = bytes([A1]) * (3 * AUS)
        body[3 * AUS:6 * AUS] = bytes([A2]) * (3 * AUS)
        for index in broken:
            body[index] = 0
        if frame in missing:
            body[3 * AUS] = 0
        data += body
    data += bytes(-len(data) % 4)
    return bytes_to_words(data)


def marks_at(count, words):
    marks = [False] * count
    for word in words:
        if 0 <= word < count:
            marks[word] = True
    return marks


def frame_starts(frames, lead=0, shift=0, late=0):
    return [lead + (shift + frame * FRAME_BYTES) // 4 + late for frame in range(frames)]


def framed(words, marks=None, start=0):
    """the framer's changes of state, from an rx reset before word start"""
    framer = Framer(AUS)
    framer.push(words[start:], marks[start:] if marks else None)
    return framer.changes


def test_predicted_pattern_taken_at_once():
    words = line(4, shift=3)
    marks = marks_at(len(words), frame_starts(4, shift=3))
    start = 200
    # the mark of frame 0 is lost in the reset, and frame 1's mark predicts its pattern
    assert framed(words, marks, start) == [(2 * FRAME_WORDS + PLACE + 1 - start, True)]
    assert framed(words, None, start) == [(3 * FRAME_WORDS + PLACE + 1 - start, True)]


def test_hint_one_word_late_or_stuck_delays_framing_one_frame():
    words = line(4)
    start = 200
    late = marks_at(len(words), frame_starts(4, late=1))
    stuck = [True] * len(words)
    assert framed(words, late, start) == [(3 * FRAME_WORDS + PLACE - start, True)]
    assert framed(words, stuck, start) == [(3 * FRAME_WORDS + PLACE - start, True)]


def test_later_mark_replaces_earlier_one():
    words = line(4)
    start = 200
    first = frame_starts(4)[1]
    replaced = marks_at(len(words), [first, first + HINT_WORDS + 1])
    kept = marks_at(len(words), [first, first + HINT_WORDS + 2])
    assert framed(words, replaced, start) == [(3 * FRAME_WORDS + PLACE - start, True)]
    assert framed(words, kept, start) == [(2 * FRAME_WORDS + PLACE - start, True)]


def test_pattern_in_first_48_words_after_reset_taken_at_once():
    words = line(3)
    # place at word 47 after the reset, then at word 48, the first word of the search
    assert framed(words, None, 1) == [(FRAME_WORDS + PLACE - 1, True)]
    assert framed(words, None, 0) == [(2 * FRAME_WORDS + PLACE, True)]


def test_pattern_taken_from_search_word_38880():
    # the first pattern falls in search word lead + 1
    taken = FRAME_WORDS - 1
    words = line(2, lead=taken)
    assert framed(words) == [(taken + FRAME_WORDS + PLACE, True)]
    early = FRAME_WORDS - 2
    words = line(3, lead=early)
    assert framed(words) == [(early + 2 * FRAME_WORDS + PLACE, True)]


def test_hint_never_frames_a_random_line():
    words = bytes_to_words(random.Random(5).randbytes(4 * 3 * FRAME_WORDS))
    marks = marks_at(len(words), frame_starts(3))
    assert framed(words, marks) == []


def test_four_a1_and_four_a2_bytes():
    first_a2 = 3 * AUS
    for byte, frames in ((first_a2 - 4, False), (first_a2 + 3, False), (first_a2 - 5, True), (first_a2 + 4, True)):
        words = line(3, broken=[byte])
        marks = marks_at(len(words), frame_starts(3))
        assert bool(framed(words, marks)) == frames, byte


def test_every_byte_offset_frames_and_aligns():
    for shift in range(4):
        words = line(3, shift=shift, seed=shift)
        marks = marks_at(len(words), frame_starts(3, shift=shift))
        framer = Framer(AUS)
        frames = framer.push(words, marks)
        assert framer.changes == [(FRAME_WORDS + PLACE + (shift + 3) // 4, True)]
        data = b"".join(word.to_bytes(4, "big") for word in words)
        sent = data[shift + FRAME_BYTES:shift + 2 * FRAME_BYTES]
        assert frames[0] == framer.descramble(sent)
        assert frames[0][:6 * AUS] == bytes([A1]) * (3 * AUS) + bytes([A2]) * (3 * AUS)


def test_failed_check_searches_from_the_next_word():
    # frame 1's mark takes its pattern, frame 2 has none, and the search that follows takes
    # frame 3's pattern in its word 38,880
    words = line(5, missing=[2])
    marks = marks_at(len(words), frame_starts(2))
    assert framed(words, marks, 200) == [(4 * FRAME_WORDS + PLACE - 200, True)]


def test_out_of_frame_after_four_missed_checks():
    words = line(12, missing=[3, 4, 5, 7, 8, 9, 10])
    marks = marks_at(len(words), frame_starts(12))
    framer = Framer(AUS)
    frames = framer.push(words, marks)
    assert framer.changes == [(FRAME_WORDS + PLACE, True), (10 * FRAME_WORDS + PLACE, False)]
    assert framer.lof_seen
    assert frames[-1] is None
    assert len(frames) == 10


def test_pushed_in_pieces():
    words = line(5, shift=2, missing=[2])
    marks = marks_at(len(words), frame_starts(5, shift=2))
    whole = Framer(AUS)
    frames = whole.push(words, marks)
    pieces = Framer(AUS)
    parts = []
    for begin in range(0, len(words), 9973):
        parts += pieces.push(words[begin:begin + 9973], marks[begin:begin + 9973])
    assert pieces.changes == whole.changes
    assert parts == frames
