#!/usr/bin/env python3
"""Reference model of the Dufftown-SCU record coder, with its decoder."""

import argparse
import sys
from dataclasses import dataclass, field

WINDOW_DEPTH = 64
LANES = 10
LANE_BITS = 16
LANE_MASK = (1 << LANE_BITS) - 1
VECTOR_MASK = (1 << (LANES * LANE_BITS)) - 1
TIMESTAMP_MASK = (1 << 48) - 1
SETS = 256
WORD_BITS = 128

RUN_AGE = 4
GAP_COUNT_MAX = (1 << 24) - 1
MARKER_COUNT_MAX = (1 << 16) - 1

# Kind fields as read from bits 2:0
KIND_DATA = 0b001
KIND_REPEAT = 0b101
KIND_MARKER = 0b011
KIND_GAP = 0b111

DATA_HEADER_BITS = 24
REPEAT_BITS = 19
MARKER_BITS = 51
GAP_BITS = 28

CODE_SAME = 0
CODE_WINDOW = 1
CODE_DICTIONARY = 2
CODE_LITERAL = 3


class DecodeError(Exception):
    pass


def index_width(depth):
    return max(1, (depth - 1).bit_length())


def payload_width(code, depth):
    return (0, index_width(depth), 9, 16)[code]


def dictionary_set(value):
    return (value & 0xFF) ^ (value >> 8)


def lane_value(vector, lane):
    return (vector >> (LANE_BITS * lane)) & LANE_MASK


def join_lanes(values):
    vector = 0
    for lane, value in enumerate(values):
        vector |= (value & LANE_MASK) << (LANE_BITS * lane)
    return vector


class Lane:
    def __init__(self, depth=WINDOW_DEPTH):
        self.depth = depth
        self.window = list(range(depth))
        self.ways = [[0, 0] for _ in range(SETS)]

    def _push(self, value):
        self.window.pop()
        self.window.insert(0, value)

    def code(self, value):
        if value in self.window:
            position = self.window.index(value)
            del self.window[position]
            self.window.insert(0, value)
            if position == 0:
                return CODE_SAME, 0
            return CODE_WINDOW, position

        self._push(value)
        set_index = dictionary_set(value)
        ways = self.ways[set_index]
        if ways[0] == value:
            return CODE_DICTIONARY, set_index
        if ways[1] == value:
            return CODE_DICTIONARY, set_index | 1 << 8
        ways[1] = ways[0]
        ways[0] = value
        return CODE_LITERAL, value

    def decode(self, code, payload):
        if code == CODE_SAME:
            return self.window[0]

        if code == CODE_WINDOW:
            if not 1 <= payload < self.depth:
                raise DecodeError(f"window index {payload} out of range")
            value = self.window.pop(payload)
            self.window.insert(0, value)
            return value

        if code == CODE_DICTIONARY:
            set_index = payload & 0xFF
            ways = self.ways[set_index]
            value = ways[payload >> 8]
            if payload >> 8 and ways[0] == value:
                raise DecodeError(f"way 1 of set {set_index} named for a way 0 hit")
            if dictionary_set(value) != set_index:
                raise DecodeError(f"dictionary set {set_index} does not hold its own value")
            if value in self.window:
                raise DecodeError(f"dictionary hit on {value:#06x} that is still in the window")
            self._push(value)
            return value

        value = payload
        set_index = dictionary_set(value)
        ways = self.ways[set_index]
        if value in self.window or value in ways:
            raise DecodeError(f"literal {value:#06x} should have hit")
        self._push(value)
        ways[1] = ways[0]
        ways[0] = value
        return value


@dataclass
class Slot:
    valid: bool = False
    qualify: bool = False
    trigger: bool = False
    data: int = 0
    timestamp: int = 0
    accept: bool = True
    stop: bool = False
    marker_interval: int = 0

    @property
    def kept(self):
        return self.valid and (self.qualify or self.trigger)


@dataclass
class Record:
    kind: str
    slot: int
    value: int
    length: int
    trigger: bool = False
    codes: tuple = ()
    count: int = 0
    timestamp: int = 0


def data_record(slot, trigger, codes, depth):
    value = KIND_DATA | int(trigger) << 3
    for lane, (code, _) in enumerate(codes):
        value |= code << (4 + 2 * lane)
    length = DATA_HEADER_BITS
    for code, payload in codes:
        value |= payload << length
        length += payload_width(code, depth)
    return Record("data", slot, value, length, trigger=trigger, codes=tuple(codes))


def repeat_record(slot, count):
    return Record("repeat", slot, KIND_REPEAT | count << 3, REPEAT_BITS, count=count)


def marker_record(slot, timestamp):
    return Record("marker", slot, KIND_MARKER | timestamp << 3, MARKER_BITS, timestamp=timestamp)


def gap_record(slot, trigger, count):
    value = KIND_GAP | int(trigger) << 3 | count << 4
    return Record("gap", slot, value, GAP_BITS, trigger=trigger, count=count)


class WordWriter:
    def __init__(self):
        self.stream = 0
        self.position = 0

    def append(self, record):
        self.stream |= record.value << self.position
        self.position += record.length

    def pad_length(self):
        return WORD_BITS - self.position % WORD_BITS

    def words(self):
        count = -(-self.position // WORD_BITS)
        mask = (1 << WORD_BITS) - 1
        return [(self.stream >> (WORD_BITS * n)) & mask for n in range(count)]


@dataclass
class Capture:
    records: list
    words: list


class Encoder:
    def __init__(self, depth=WINDOW_DEPTH):
        self.depth = depth
        self.start()

    def start(self):
        self.lanes = [Lane(self.depth) for _ in range(LANES)]
        self.writer = WordWriter()
        self.last = None
        self.run_count = 0
        self.run_first_slot = 0
        self.overflow = False
        self.drop_count = 0
        self.drop_trigger = False
        self.marker_count = 0
        self.stopping = False
        self.stopped = False
        self.slot_index = 0

    def _emit(self, records, record):
        self.writer.append(record)
        records.append(record)

    def _close_run(self, records, index):
        if self.run_count:
            self._emit(records, repeat_record(index, self.run_count))
            self.run_count = 0

    def _end_overflow(self, records, index):
        if self.drop_count:
            self._emit(records, gap_record(index, self.drop_trigger, self.drop_count))
            self.last = None
        self.overflow = False
        self.drop_count = 0
        self.drop_trigger = False

    def _pad(self, records, index):
        self._emit(records, Record("pad", index, 0, self.writer.pad_length()))
        self.stopped = True

    def _code(self, records, index, slot, data):
        codes = [lane.code(lane_value(data, k)) for k, lane in enumerate(self.lanes)]
        self._emit(records, data_record(index, slot.trigger, codes, self.depth))
        self.last = data

        if not slot.marker_interval:
            self.marker_count = 0
            return
        self.marker_count = min(self.marker_count + 1, MARKER_COUNT_MAX)
        if self.marker_count >= slot.marker_interval:
            self._emit(records, marker_record(index, slot.timestamp & TIMESTAMP_MASK))
            self.marker_count = 0

    def step(self, slot):
        records = []
        index = self.slot_index
        self.slot_index += 1
        if self.stopped:
            return records

        # stopped during overflow, waiting for room
        if self.stopping:
            if slot.accept:
                self._end_overflow(records, index)
                self._pad(records, index)
            return records

        # The vector of the stop slot is not taken, because capture ends in
        # the slot where the stop is seen. A stop with staging full waits for
        # room like an overflow.
        if slot.stop:
            self._close_run(records, index)
            if not slot.accept:
                self.overflow = True
                self.stopping = True
                return records
            if self.overflow:
                self._end_overflow(records, index)
            self._pad(records, index)
            return records

        # overflow: close the run and count drops
        if not slot.accept:
            if not self.overflow:
                self._close_run(records, index)
                self.overflow = True
            if slot.kept:
                self.drop_count = min(self.drop_count + 1, GAP_COUNT_MAX)
                self.drop_trigger |= slot.trigger
            return records

        # overflow ends, with a gap record if anything was dropped
        if self.overflow:
            self._end_overflow(records, index)

        # fold or code
        data = slot.data & VECTOR_MASK
        if slot.kept and not slot.trigger and data == self.last:
            if not self.run_count:
                self.run_first_slot = index
            self.run_count += 1
        elif slot.kept:
            self._close_run(records, index)
            self._code(records, index, slot, data)

        if self.run_count and index - self.run_first_slot >= RUN_AGE:
            self._close_run(records, index)
        return records

    def finish(self):
        """Stop in the next slot if the input did not, and let room return."""
        records = []
        if not self.stopped and not self.stopping:
            records += self.step(Slot(stop=True))
        if self.stopping:
            records += self.step(Slot())
        return records

    def capture(self, slots):
        self.start()
        records = []
        for slot in slots:
            records += self.step(slot)
            if self.stopped:
                break
        records += self.finish()
        return Capture(records, self.writer.words())


# Decoder events
@dataclass(frozen=True)
class Vector:
    data: int
    trigger: bool
    coded: bool = True


@dataclass(frozen=True)
class Gap:
    count: int
    trigger: bool


@dataclass(frozen=True)
class Marker:
    timestamp: int


class BitReader:
    def __init__(self, words):
        self.stream = 0
        for n, word in enumerate(words):
            self.stream |= word << (WORD_BITS * n)
        self.total = WORD_BITS * len(words)
        self.position = 0

    def read(self, width):
        if self.position + width > self.total:
            raise DecodeError(f"stream ends inside a record at bit {self.position}")
        value = (self.stream >> self.position) & ((1 << width) - 1)
        self.position += width
        return value


def decode_capture(reader, depth=WINDOW_DEPTH):
    lanes = [Lane(depth) for _ in range(LANES)]
    events = []
    last = None
    previous = None

    while True:
        start = reader.position
        if not reader.read(1):
            rest = -reader.position % WORD_BITS
            if reader.read(rest):
                raise DecodeError(f"pad at bit {start} is followed by ones")
            return events

        kind = 1 | reader.read(2) << 1
        if kind == KIND_DATA:
            trigger = bool(reader.read(1))
            codes = [reader.read(2) for _ in range(LANES)]
            values = []
            for lane, code in zip(lanes, codes):
                payload = reader.read(payload_width(code, depth))
                values.append(lane.decode(code, payload))
            last = join_lanes(values)
            events.append(Vector(last, trigger))

        elif kind == KIND_REPEAT:
            count = reader.read(16)
            if last is None:
                raise DecodeError(f"repeat at bit {start} has no coded vector before it")
            if count == 0:
                raise DecodeError(f"repeat at bit {start} has a count of 0")
            events += [Vector(last, False, coded=False)] * count

        elif kind == KIND_MARKER:
            timestamp = reader.read(48)
            if previous != KIND_DATA:
                raise DecodeError(f"marker at bit {start} does not follow a data record")
            events.append(Marker(timestamp))

        else:
            trigger = bool(reader.read(1))
            events.append(Gap(reader.read(24), trigger))
            last = None

        previous = kind


def decode(words, depth=WINDOW_DEPTH):
    """Split a word stream into captures, each decoded from the reset state."""
    reader = BitReader(words)
    captures = []
    while reader.position < reader.total:
        captures.append(decode_capture(reader, depth))
    return captures


def demo_slots():
    base = join_lanes([0x1234, 0, 5, 0xBEEF, 0, 0, 7, 0, 0, 0x00C3])
    other = join_lanes([0x1234, 0, 5, 0xBEEF, 0, 0, 8, 0, 0, 0x00C3])
    slots = [Slot(valid=True, qualify=True, data=base, timestamp=100, marker_interval=2)]
    slots += [Slot(valid=True, qualify=True, data=base, timestamp=101 + n, marker_interval=2)
              for n in range(3)]
    slots.append(Slot(valid=True, qualify=True, trigger=True, data=other, timestamp=104,
                      marker_interval=2))
    slots.append(Slot(valid=True, qualify=True, data=base, timestamp=105, accept=False))
    slots.append(Slot(valid=True, qualify=True, data=other, timestamp=106, marker_interval=2))
    slots.append(Slot(stop=True))
    return slots


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--demo", action="store_true", help="code a short example and print its words")
    parser.add_argument("--depth", type=int, default=WINDOW_DEPTH, help="window depth")
    args = parser.parse_args(argv)
    if not args.demo:
        parser.print_help()
        return 1

    capture = Encoder(args.depth).capture(demo_slots())
    for record in capture.records:
        print(f"slot {record.slot:2d}  {record.kind:6s} {record.length:3d} bits")
    for n, word in enumerate(capture.words):
        print(f"word {n}  {word:032x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
