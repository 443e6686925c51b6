"""Reference model of the record decoder engine: input beats in, expected output beats of each block out."""

from collections import namedtuple

FLAG_BAD_VARINT = 1 << 0
FLAG_PAST_END = 1 << 1
FLAG_MISMATCH = 1 << 2
FLAG_MARKER = 1 << 3
FLAG_OVERSIZE = 1 << 4
FLAG_INVALID_SLOT = 1 << 5
FLAG_DROPPED = 1 << 6

NULL, BOOLEAN, INT, LONG, FLOAT, DOUBLE, STRING, BYTES = range(8)

SCHEMA_SLOTS = 4
MAX_FIELDS = 64
BEAT_BYTES = 32
BANK_BYTES = 2048
MARKER_BYTES = 16
LOAD_BEATS = 25
MAX_COUNT = 65535
SLOTS_PER_BEAT = 8
MASK64 = (1 << 64) - 1

InputBeat = namedtuple("InputBeat", "data keep tid last user gap")
OutputBeat = namedtuple("OutputBeat", "data keep user last")


class ParseError(Exception):
    def __init__(self, flag):
        super().__init__(flag)
        self.flag = flag


def unzigzag(value):
    return (value >> 1) ^ -(value & 1)


def int_to_ieee(value, fraction_bits, exponent_bits):
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    width = fraction_bits + 1
    length = magnitude.bit_length()
    exponent = length - 1
    if length <= width:
        mantissa = magnitude << (width - length)
    else:
        shift = length - width
        mantissa = magnitude >> shift
        remainder = magnitude - (mantissa << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and mantissa & 1):
            mantissa += 1
        if mantissa >> width:
            mantissa >>= 1
            exponent += 1

    bias = (1 << (exponent_bits - 1)) - 1
    sign_bit = fraction_bits + exponent_bits
    fraction = mantissa & ((1 << fraction_bits) - 1)
    return sign << sign_bit | (exponent + bias) << fraction_bits | fraction


def int_to_single(value):
    return int_to_ieee(value, 23, 8)


def int_to_double(value):
    return int_to_ieee(value, 52, 11)


def single_to_double(bits):
    sign = bits >> 31
    exponent = bits >> 23 & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return sign << 63 | 0x7FF << 52 | fraction << 29
    if exponent == 0 and fraction == 0:
        return sign << 63

    # subnormal: value is fraction * 2**-149
    if exponent == 0:
        length = fraction.bit_length()
        fraction = (fraction << (53 - length)) & ((1 << 52) - 1)
        return sign << 63 | (length + 873) << 52 | fraction
    return sign << 63 | (exponent - 127 + 1023) << 52 | fraction << 29


def keep_bytes(keep):
    count = 0
    while keep >> count & 1:
        count += 1
    if keep >> count:
        raise ValueError("tkeep 0x%08x is not contiguous from byte 0" % keep)
    return count


class Schema:
    def __init__(self):
        self.fields = 0
        self.slots = 0
        self.null_mask = 0
        self.program = [0] * MAX_FIELDS
        self.defaults = [0] * MAX_FIELDS

    def copy(self):
        other = Schema()
        other.fields = self.fields
        other.slots = self.slots
        other.null_mask = self.null_mask
        other.program = list(self.program)
        other.defaults = list(self.defaults)
        return other


class BlockFrame:
    def __init__(self, sequence, schema):
        self.sequence = sequence
        self.schema = schema
        self.beats = 0
        self.data = bytearray()
        self.markers = []


class DroppedFrame:
    def __init__(self, sequence):
        self.sequence = sequence
        self.beats = 0


class ConfigFrame:
    def __init__(self, header):
        word = int.from_bytes(header, "little")
        self.slot = word & 3
        self.fields = word >> 8 & 0x7F
        self.slots = word >> 16 & 0x7F
        self.load = word >> 24 & 1
        self.make_active = word >> 25 & 1
        self.set_marker = word >> 26 & 1
        self.null_mask = word >> 64 & MASK64
        self.marker = bytes(header[16:32])
        self.beats = 0

    # a one-beat frame is well formed whatever its load bit says
    def well_formed(self):
        if self.beats == 1:
            return True
        in_range = 1 <= self.fields <= MAX_FIELDS and 1 <= self.slots <= MAX_FIELDS
        return bool(self.load) and self.beats == LOAD_BEATS and in_range


class FieldReader:
    def __init__(self, data, offset, end):
        self.data = data
        self.offset = offset
        self.end = end

    def byte(self):
        if self.offset >= self.end:
            raise ParseError(FLAG_PAST_END)
        value = self.data[self.offset]
        self.offset += 1
        return value

    def take(self, count):
        if self.offset + count > self.end:
            raise ParseError(FLAG_PAST_END)
        value = self.data[self.offset:self.offset + count]
        self.offset += count
        return value

    def varint(self, max_bytes, last_limit):
        value = 0
        for index in range(max_bytes):
            byte = self.byte()
            value |= (byte & 0x7F) << (7 * index)
            if index == max_bytes - 1:
                if byte >= last_limit:
                    raise ParseError(FLAG_BAD_VARINT)
                return value
            if not byte & 0x80:
                return value

    def int_value(self):
        return unzigzag(self.varint(5, 0x10))

    def long_value(self):
        return unzigzag(self.varint(10, 0x02))


def read_field(reader, word):
    writer = word & 7
    nullable = word >> 3 & 1
    null_branch = word >> 4 & 1
    target = word >> 12 & 7

    # union index is one byte, 0x00 or 0x02
    if nullable:
        index = reader.byte()
        if index not in (0, 2):
            raise ParseError(FLAG_BAD_VARINT)
        if index >> 1 == null_branch:
            return 0, True

    if writer == NULL:
        return 0, True
    if writer == BOOLEAN:
        return reader.byte() & 1, False
    if writer in (INT, LONG):
        value = reader.int_value() if writer == INT else reader.long_value()
        if target == FLOAT:
            return int_to_single(value), False
        if target == DOUBLE:
            return int_to_double(value), False
        return value & MASK64, False
    if writer == FLOAT:
        bits = int.from_bytes(reader.take(4), "little")
        if target == DOUBLE:
            return single_to_double(bits), False
        return bits, False
    if writer == DOUBLE:
        return int.from_bytes(reader.take(8), "little"), False

    length = reader.long_value()
    if length < 0:
        raise ParseError(FLAG_BAD_VARINT)
    offset = reader.offset
    reader.take(length)
    return length << 32 | offset, False


def parse_records(data, header_length, count, size, schema):
    reader = FieldReader(data, header_length, header_length + size)
    rows = []
    try:
        for _ in range(count):
            row = []
            for slot in range(schema.slots):
                if schema.null_mask >> slot & 1:
                    row.append((0, True))
                else:
                    row.append((schema.defaults[slot], False))

            for word in schema.program[:schema.fields]:
                value = read_field(reader, word)
                slot = word >> 6 & 0x3F
                skip = word >> 5 & 1
                if not skip and slot < schema.slots:
                    row[slot] = value
            rows.append(row)
    except ParseError as error:
        return rows, error.flag

    if reader.offset != reader.end:
        return rows, FLAG_MISMATCH
    return rows, 0


def read_header(data):
    values = []
    offset = 0
    for _ in range(2):
        value = 0
        for index in range(3):
            if offset >= len(data):
                return None
            byte = data[offset]
            offset += 1
            value |= (byte & 0x7F) << (7 * index)
            if not byte & 0x80:
                break
            if index == 2:
                return None
        values.append(unzigzag(value))
    return values[0], values[1], offset


def ingress_flags(frame):
    if frame.schema is None:
        return FLAG_INVALID_SLOT, None

    header = read_header(frame.data)
    if header is None:
        return FLAG_BAD_VARINT, None
    count, size, header_length = header
    if count < 0 or count > MAX_COUNT or size < 0 or header_length + size > BANK_BYTES:
        return FLAG_OVERSIZE, None

    length = len(frame.data)
    if length != header_length + size + MARKER_BYTES:
        return FLAG_MISMATCH, None

    # each marker byte against the marker in force when its beat arrived
    for position in range(length - MARKER_BYTES, length):
        marker = frame.markers[position // BEAT_BYTES]
        if frame.data[position] != marker[position - length + MARKER_BYTES]:
            return FLAG_MARKER, None
    return 0, header


def pack(sequence, rows, flags):
    entries = []
    for index, row in enumerate(rows):
        for slot, (value, null) in enumerate(row):
            entries.append((value, null, slot == 0, index))

    if not entries:
        user = sequence | len(rows) << 16 | flags << 48
        return [OutputBeat(0, 0, user, True)]

    beats = []
    for start in range(0, len(entries), SLOTS_PER_BEAT):
        chunk = entries[start:start + SLOTS_PER_BEAT]
        last = start + SLOTS_PER_BEAT >= len(entries)
        data = 0
        keep = 0
        row_start = 0
        null_bits = 0
        for slot, (value, null, first, _) in enumerate(chunk):
            data |= (value & MASK64) << (64 * slot)
            keep |= 0xFF << (8 * slot)
            row_start |= first << slot
            null_bits |= null << slot
        user = sequence | chunk[0][3] << 16 | row_start << 32 | null_bits << 40
        if last:
            user |= flags << 48
        beats.append(OutputBeat(data, keep, user, last))
    return beats


class Decoder:
    def __init__(self):
        self.reset()

    def reset(self):
        self.sequence = 0
        self.valid = [False] * SCHEMA_SLOTS
        self.schemas = [Schema() for _ in range(SCHEMA_SLOTS)]
        self.active = 0
        self.marker = bytes(MARKER_BYTES)
        self.frames = {}
        self.accepted = 0
        self.outputs = {}
        self.origins = {}

    def take_sequence(self, index):
        sequence = self.sequence
        self.sequence = (self.sequence + 1) & 0xFFFF
        if sequence in self.origins:
            raise ValueError("more than 65536 blocks since reset")
        self.origins[sequence] = index
        return sequence

    def open_frame(self, beat, index):
        if beat.user:
            if self.frames:
                return DroppedFrame(self.take_sequence(index))
            frame = ConfigFrame(beat.data)
            if frame.load and not beat.last:
                self.valid[frame.slot] = False
            return frame

        sequence = self.take_sequence(index)
        schema = None
        if self.valid[self.active]:
            schema = self.schemas[self.active].copy()
        return BlockFrame(sequence, schema)

    def load_word(self, frame, beat):
        number = frame.beats - 1
        if not frame.load or number < 1 or number >= LOAD_BEATS:
            return
        schema = self.schemas[frame.slot]
        word = int.from_bytes(beat.data, "little")
        if number <= 8:
            for index in range(8):
                schema.program[8 * (number - 1) + index] = word >> (32 * index) & 0xFFFFFFFF
        else:
            for index in range(4):
                schema.defaults[4 * (number - 9) + index] = word >> (64 * index) & MASK64

    def close_config(self, frame):
        if not frame.well_formed():
            return
        if frame.beats == LOAD_BEATS:
            schema = self.schemas[frame.slot]
            schema.fields = frame.fields
            schema.slots = frame.slots
            schema.null_mask = frame.null_mask
            self.valid[frame.slot] = True
        if frame.make_active:
            self.active = frame.slot
        if frame.set_marker:
            self.marker = frame.marker

    def close_block(self, frame):
        flags, header = ingress_flags(frame)
        rows = []
        if header is not None:
            count, size, header_length = header
            rows, flags = parse_records(frame.data, header_length, count, size, frame.schema)
        self.outputs[frame.sequence] = pack(frame.sequence, rows, flags)

    def accept(self, beat):
        index = self.accepted
        self.accepted += 1
        frame = self.frames.get(beat.tid)
        if frame is None:
            frame = self.open_frame(beat, index)
            self.frames[beat.tid] = frame
        frame.beats += 1

        if isinstance(frame, BlockFrame):
            count = keep_bytes(beat.keep) if beat.last else BEAT_BYTES
            frame.data += beat.data[:count]
            frame.markers.append(self.marker)
        elif isinstance(frame, ConfigFrame):
            self.load_word(frame, beat)

        if not beat.last:
            return
        del self.frames[beat.tid]
        if isinstance(frame, BlockFrame):
            self.close_block(frame)
        elif isinstance(frame, DroppedFrame):
            self.outputs[frame.sequence] = pack(frame.sequence, [], FLAG_DROPPED)
        else:
            self.close_config(frame)

    def decode(self, beats):
        for beat in beats:
            self.accept(beat)
        return self.outputs
