"""Checks of the reference model on hand-worked frames."""

import random
import struct

from rdec_model import Decoder, InputBeat, OutputBeat, int_to_double, int_to_single, single_to_double

MARKER = bytes(range(0xA0, 0xB0))
INT, LONG, FLOAT, DOUBLE, STRING, BYTES, BOOLEAN = 2, 3, 4, 5, 6, 7, 1
ALL_SLOTS = (1 << 64) - 1


def frame_beats(data, tid=0, config=False):
    beats = []
    for start in range(0, len(data), 32):
        chunk = data[start:start + 32]
        last = start + 32 >= len(data)
        beats.append(InputBeat(chunk.ljust(32, b"\0"), (1 << len(chunk)) - 1, tid, last, int(config and start == 0), 0))
    return beats


def word(writer, slot, reader=None, nullable=0, null_branch=0, skip=0):
    reader = writer if reader is None else reader
    return writer | nullable << 3 | null_branch << 4 | skip << 5 | slot << 6 | reader << 12


def header_beat(slot, fields=0, slots=0, load=0, active=1, set_marker=1, null_mask=0, marker=MARKER):
    control = slot | fields << 8 | slots << 16 | load << 24 | active << 25 | set_marker << 26 | null_mask << 64
    return control.to_bytes(16, "little") + marker


def load_frame(slot, words, slots, defaults=(), null_mask=0, fields=None, tid=0, beats=25, active=1):
    fields = len(words) if fields is None else fields
    program = list(words) + [0] * (64 - len(words))
    table = list(defaults) + [0] * (64 - len(defaults))
    data = header_beat(slot, fields, slots, 1, active, 1, null_mask)
    data += b"".join(value.to_bytes(4, "little") for value in program)
    data += b"".join(value.to_bytes(8, "little") for value in table)
    data = data[:32 * beats].ljust(32 * beats, b"\0")
    return frame_beats(data, tid, config=True)


def varint(value, long=False):
    bits = 64 if long else 32
    number = (value << 1) ^ (value >> (bits - 1))
    number &= (1 << bits) - 1
    encoded = bytearray()
    while number >= 0x80:
        encoded.append(number & 0x7F | 0x80)
        number >>= 7
    encoded.append(number)
    return bytes(encoded)


def block(count, records, marker=MARKER):
    return bytes([count << 1]) + varint(len(records)) + records + marker


def run(*frames):
    decoder = Decoder()
    for frame in frames:
        decoder.decode(frame)
    return decoder.outputs


def column(program_word, encoded_values, long=False):
    records = b"".join(encoded_values)
    outputs = run(load_frame(0, [program_word], 1), frame_beats(block(len(encoded_values), records)))
    values = []
    for beat in outputs[0]:
        for slot in range(8):
            if beat.keep >> (8 * slot) & 1:
                values.append(beat.data >> (64 * slot) & ALL_SLOTS)
    assert outputs[0][-1].user >> 48 == 0
    return values


def test_two_record_block():
    program = [word(INT, 0), word(STRING, 1), word(BOOLEAN, 2)]
    records = bytes([0x02, 0x04, 0x61, 0x62, 0x01, 0x05, 0x00, 0xFE])
    frame = bytes([0x04, 0x10]) + records + MARKER
    outputs = run(load_frame(0, program, 4, defaults=[0, 0, 0, 0x1234]), frame_beats(frame))

    slots = [1, 2 << 32 | 4, 1, 0x1234, ALL_SLOTS - 2, 9, 0, 0x1234]
    data = sum(value << (64 * index) for index, value in enumerate(slots))
    assert outputs == {0: [OutputBeat(data, ALL_SLOTS, 0x11 << 32, True)]}


def test_defaults_null_defaults_and_duplicate_writes():
    program = [word(INT, 1, nullable=1), word(LONG, 1), word(DOUBLE, 0, skip=1),
               word(INT, 0, nullable=1, null_branch=1)]
    records = bytes([0x02, 0x08, 0x0A]) + bytes(8) + bytes([0x02])
    records += bytes([0x00, 0x0A]) + bytes(8) + bytes([0x00, 0x0E])
    outputs = run(load_frame(0, program, 3, defaults=[7, 8, 9], null_mask=0b101), frame_beats(block(2, records)))

    # record 0: slot 1 gets 4 then 5, slot 0 the null branch; record 1: slot 1 gets null then 5
    slots = [0, 5, 0, 7, 5, 0]
    data = sum(value << (64 * index) for index, value in enumerate(slots))
    keep = (1 << 48) - 1
    user = 0b001001 << 32 | 0b100101 << 40
    assert outputs[0] == [OutputBeat(data, keep, user, True)]


def test_int_to_float_rounds_to_nearest_even():
    values = [0, 1, -1, 16777217, 16777218, 16777219, -16777217, 33554435, 2147483647, -2147483648]
    expected = [0, 0x3F800000, 0xBF800000, 0x4B800000, 0x4B800001, 0x4B800002, 0xCB800000, 0x4C000001,
                0x4F000000, 0xCF000000]
    assert column(word(INT, 0, FLOAT), [varint(value) for value in values]) == expected


def test_long_to_float_rounds_once():
    values = [(1 << 54) + (1 << 30) + 1, (1 << 63) - 1, -(1 << 63), (1 << 40) + (1 << 16), (1 << 40) + 3 * (1 << 16)]
    expected = [0x5A800001, 0x5F000000, 0xDF000000, 0x53800000, 0x53800002]
    assert column(word(LONG, 0, FLOAT), [varint(value, True) for value in values]) == expected


def test_long_and_int_to_double():
    values = [(1 << 53) + 1, (1 << 53) + 3, (1 << 63) - 1, -(1 << 63), -((1 << 53) + 1), (1 << 60) + (1 << 7) + 1]
    expected = [0x4340000000000000, 0x4340000000000002, 0x43E0000000000000, 0xC3E0000000000000,
                0xC340000000000000, 0x43B0000000000001]
    assert column(word(LONG, 0, DOUBLE), [varint(value, True) for value in values]) == expected

    values = [-2147483648, 2147483647, -1]
    expected = [0xC1E0000000000000, 0x41DFFFFFFFC00000, 0xBFF0000000000000]
    assert column(word(INT, 0, DOUBLE), [varint(value) for value in values]) == expected


def test_int_and_long_sign_extension():
    encoded = [bytes([0xFF, 0xFF, 0xFF, 0xFF, 0x0F]), bytes([0x80, 0x80, 0x00])]
    assert column(word(INT, 0, LONG), encoded) == [0xFFFFFFFF80000000, 0]

    encoded = [bytes([0xFF] * 9 + [0x01]), varint(1 << 40, True)]
    assert column(word(LONG, 0, INT), encoded) == [0x8000000000000000, 1 << 40]


def test_float_to_double():
    singles = [0x00000000, 0x80000000, 0x00000001, 0x007FFFFF, 0x80000003, 0x00800000, 0x3F800000, 0x7F7FFFFF,
               0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001, 0xFFC12345]
    expected = [0, 0x8000000000000000, 0x36A0000000000000, 0x380FFFFFC0000000, 0xB6B8000000000000,
                0x3810000000000000, 0x3FF0000000000000, 0x47EFFFFFE0000000, 0x7FF0000000000000,
                0xFFF0000000000000, 0x7FF8000000000000, 0x7FF0000020000000, 0xFFF82468A0000000]
    encoded = [value.to_bytes(4, "little") for value in singles]
    assert column(word(FLOAT, 0, DOUBLE), encoded) == expected
    assert column(word(FLOAT, 0), encoded) == singles


def test_conversions_against_host_floats():
    rng = random.Random(7)
    for _ in range(20000):
        value = rng.randrange(-1 << 31, 1 << 31) >> rng.randrange(32)
        assert int_to_single(value) == struct.unpack("<I", struct.pack("<f", value))[0]
        value = rng.randrange(-1 << 63, 1 << 63) >> rng.randrange(64)
        assert int_to_double(value) == struct.unpack("<Q", struct.pack("<d", value))[0]
        bits = rng.getrandbits(32)
        if bits >> 23 & 0xFF != 0xFF:
            single = struct.unpack("<f", bits.to_bytes(4, "little"))[0]
            assert single_to_double(bits) == struct.unpack("<Q", struct.pack("<d", single))[0]


def test_string_and_bytes_swap_and_other_pairs():
    program = [word(STRING, 0, BYTES), word(BYTES, 1, STRING), word(FLOAT, 2, INT), word(BOOLEAN, 3, DOUBLE)]
    records = bytes([0x06]) + b"abc" + bytes([0x00]) + bytes([0x00, 0x00, 0xC0, 0x7F]) + bytes([0x03])
    outputs = run(load_frame(0, program, 4), frame_beats(block(1, records)))
    slots = [3 << 32 | 3, 0 << 32 | 7, 0x7FC00000, 1]
    data = sum(value << (64 * index) for index, value in enumerate(slots))
    assert outputs[0] == [OutputBeat(data, (1 << 32) - 1, 1 << 32, True)]


def error_beat(sequence, flag, rows=0):
    return OutputBeat(0, 0, sequence | rows << 16 | flag << 48, True)


def test_ingress_flags():
    config = load_frame(0, [word(INT, 0)], 1)
    frames = [
        bytes([0x80, 0x80, 0x80, 0x01, 0x00]) + MARKER,
        bytes([0x02, 0x80]),
        bytes([0x01, 0x00]) + MARKER,
        bytes([0x02, 0x04, 0x02]) + MARKER,
        bytes([0x02, 0x02, 0x02, 0x00]) + MARKER,
        bytes([0x02, 0x02, 0x02]) + MARKER[:15] + b"\0",
        bytes([0x02, 0xFC, 0x1F]) + bytes(2046) + MARKER,
    ]
    outputs = run(config, *[frame_beats(frame) for frame in frames])
    flags = [0x01, 0x01, 0x10, 0x04, 0x04, 0x08, 0x10]
    assert outputs == {index: [error_beat(index, flag)] for index, flag in enumerate(flags)}


def test_invalid_slot_and_dropped_frame():
    data = frame_beats(bytes([0x02, 0x02, 0x02]) + MARKER)
    outputs = run(data)
    assert outputs == {0: [error_beat(0, 0x20)]}

    # a configuration frame opened while a block frame is open writes nothing
    decoder = Decoder()
    decoder.decode(load_frame(0, [word(INT, 0)], 1))
    first = frame_beats(bytes([0x3E, 0x3E, 0x02]) + bytes(30) + MARKER, tid=0)
    dropped = load_frame(0, [word(INT, 0, FLOAT)], 1, tid=1)
    decoder.decode([first[0]] + dropped + first[1:] + frame_beats(bytes([0x02, 0x02, 0x04]) + MARKER))
    assert decoder.outputs[1] == [error_beat(1, 0x40)]
    assert decoder.outputs[0][-1].user >> 48 == 0
    assert decoder.outputs[2] == [OutputBeat(2, 0xFF, 2 | 1 << 32, True)]


def test_loading_frames():
    decoder = Decoder()
    decoder.decode(load_frame(0, [word(INT, 0)], 1))
    valid = frame_beats(bytes([0x02, 0x02, 0x02]) + MARKER)

    # a block opened during a load of the active slot, then malformed loads
    load = load_frame(0, [word(INT, 0)], 1, tid=1)
    decoder.decode(load[:3] + valid + load[3:] + valid)
    decoder.decode(load_frame(1, [word(INT, 0)], 1, beats=24) + valid)
    decoder.decode(load_frame(1, [word(INT, 0)], 1, active=0) + valid)
    decoder.decode(load_frame(0, [word(INT, 0)], 65, active=0) + valid)
    decoder.decode(load_frame(0, [word(INT, 0)], 1, fields=0, active=0) + valid)

    flags = [decoder.outputs[sequence][-1].user >> 48 for sequence in range(6)]
    assert flags == [0x20, 0, 0, 0, 0x20, 0x20]


def test_parse_errors_keep_complete_rows():
    int_word = word(INT, 0)
    cases = [
        (int_word, 3, bytes([0x02, 0x04, 0x80, 0x80, 0x80, 0x80, 0x80, 0x01]), 0x01, 2),
        (int_word, 2, bytes([0x02, 0x80, 0x80, 0x80, 0x80, 0x10]), 0x01, 1),
        (word(LONG, 0), 2, bytes([0x02] + [0x80] * 10 + [0x01]), 0x01, 1),
        (word(LONG, 0), 2, bytes([0x02] + [0x80] * 9 + [0x02]), 0x01, 1),
        (word(INT, 0, nullable=1), 3, bytes([0x02, 0x02, 0x00, 0x04, 0x02]), 0x01, 2),
        (word(STRING, 0), 2, bytes([0x02, 0x61, 0x01]), 0x01, 1),
        (word(STRING, 0), 2, bytes([0x02, 0x61, 0x06, 0x61, 0x62]), 0x02, 1),
        (word(DOUBLE, 0), 2, bytes(8) + bytes(7), 0x02, 1),
        (int_word, 2, bytes([0x02, 0x80]), 0x02, 1),
        (int_word, 2, bytes([0x02, 0x04, 0x06]), 0x04, 2),
        (int_word, 0, bytes([0x02]), 0x04, 0),
    ]
    for program_word, count, records, flag, rows in cases:
        outputs = run(load_frame(0, [program_word], 1), frame_beats(block(count, records)))
        beats = outputs[0]
        assert len(beats) == 1
        assert beats[0].user >> 48 == flag
        assert beats[0].keep == (1 << (8 * rows)) - 1
        assert beats[0].user >> 32 & 0xFF == (1 << rows) - 1


def test_packing_across_beats():
    # rows of three slots: 17 rows fill six beats and leave three slots in the seventh
    program = [word(INT, 0), word(INT, 2)]
    records = bytes([0x02, 0x04]) * 17
    outputs = run(load_frame(0, program, 3, defaults=[0, 0x55, 0], null_mask=0), frame_beats(block(17, records)))
    beats = outputs[0]
    assert len(beats) == 7
    assert [beat.user >> 16 & 0xFFFF for beat in beats] == [0, 2, 5, 8, 10, 13, 16]
    assert [beat.user >> 32 & 0xFF for beat in beats] == [0x49, 0x92, 0x24, 0x49, 0x92, 0x24, 0x49 & 0x07]
    assert [beat.last for beat in beats] == [False] * 6 + [True]
    assert beats[-1].keep == (1 << 24) - 1
    assert beats[0].data >> 64 & ALL_SLOTS == 0x55
    assert beats[1].data & ALL_SLOTS == 2


def test_interleaved_frames_and_reset():
    decoder = Decoder()
    decoder.decode(load_frame(0, [word(INT, 0)], 1))
    long_block = frame_beats(bytes([0x24, 0x24]) + bytes([0x02] * 18) + MARKER, tid=3)
    short_block = frame_beats(bytes([0x02, 0x02, 0x06]) + MARKER, tid=5)
    decoder.decode([long_block[0]] + short_block + long_block[1:])
    assert len(decoder.outputs[0]) == 3
    assert decoder.outputs[0][-1].user >> 48 == 0
    assert decoder.outputs[1] == [OutputBeat(3, 0xFF, 1 | 1 << 32, True)]

    decoder.reset()
    decoder.decode(short_block)
    assert decoder.outputs == {0: [error_beat(0, 0x20)]}


if __name__ == "__main__":
    for name, test in sorted(globals().items()):
        if name.startswith("test_"):
            test()
            print("passed", name)
