"""Tests of the Dufftown-SCU reference model."""

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scu_model import (  # noqa: E402
    GAP_COUNT_MAX,
    LANES,
    SETS,
    WINDOW_DEPTH,
    WORD_BITS,
    DecodeError,
    Encoder,
    Gap,
    Lane,
    Marker,
    Slot,
    Vector,
    decode,
    dictionary_set,
    join_lanes,
    main,
)

KIND_ORDER = ["repeat", "gap", "data", "marker", "pad"]


def kept(data, trigger=False, timestamp=0, interval=0, accept=True):
    return Slot(valid=True, qualify=True, trigger=trigger, data=data, timestamp=timestamp,
                accept=accept, marker_interval=interval)


def lanes(*values):
    return join_lanes(list(values) + [0] * (LANES - len(values)))


def kinds(capture):
    return [record.kind for record in capture.records]


def summary(capture):
    return [(record.kind, record.slot, record.count, record.trigger) for record in capture.records]


def vectors_of(events):
    return [event for event in events if not isinstance(event, Marker)]


def expected_stream(slots):
    """Kept vectors and declared gaps, taken straight from the slot list."""
    items = []
    overflow = False
    count = 0
    trigger = False
    for index, slot in enumerate(slots):
        if slot.stop:
            overflow |= not slot.accept
            break
        if not slot.accept:
            overflow = True
            if slot.kept:
                count += 1
                trigger |= slot.trigger
            continue
        if overflow and count:
            items.append((Gap(min(count, GAP_COUNT_MAX), trigger), None))
        overflow, count, trigger = False, 0, False
        if slot.kept:
            items.append((Vector(slot.data, slot.trigger), index))
    if overflow and count:
        items.append((Gap(min(count, GAP_COUNT_MAX), trigger), None))
    return items


def check_round_trip(slots, capture, depth=WINDOW_DEPTH):
    captures = decode(capture.words, depth)
    assert len(captures) == 1
    events = captures[0]
    expected = expected_stream(slots)
    decoded = [Vector(e.data, e.trigger) if isinstance(e, Vector) else e for e in vectors_of(events)]
    assert decoded == [item for item, _ in expected]

    # markers from the slot intervals and the decoded data records
    count = 0
    position = 0
    for n, event in enumerate(events):
        if isinstance(event, Marker):
            continue
        _, index = expected[position]
        position += 1
        if not isinstance(event, Vector) or not event.coded:
            continue
        slot = slots[index]
        count = min(count + 1, 0xFFFF) if slot.marker_interval else 0
        follows = n + 1 < len(events) and isinstance(events[n + 1], Marker)
        due = bool(slot.marker_interval) and count >= slot.marker_interval
        assert follows == due, f"marker after slot {index}"
        if due:
            assert events[n + 1].timestamp == slot.timestamp
            count = 0


def check_slot_order(capture):
    by_slot = {}
    for record in capture.records:
        by_slot.setdefault(record.slot, []).append(record.kind)
    for slot, found in by_slot.items():
        assert found == sorted(found, key=KIND_ORDER.index), f"slot {slot}: {found}"
        assert len(set(found)) == len(found), f"slot {slot}: {found}"
        assert not {"repeat", "gap"} <= set(found), f"slot {slot}: {found}"
    assert capture.records[-1].kind == "pad"
    assert sum(record.length for record in capture.records) == WORD_BITS * len(capture.words)


# Random streams

def make_pools(rng):
    pools = []
    for _ in range(LANES):
        pool = []
        for set_index in rng.sample(range(SETS), 24):
            for high in rng.sample(range(1, 256), rng.choice([2, 3])):
                pool.append(high << 8 | (high ^ set_index))
        pools.append(pool)
    return pools


def random_slots(rng, length, stop_in_overflow=False):
    pools = make_pools(rng)
    values = [0] * LANES
    data = 0
    interval = rng.choice([0, 1, 2, 3, 7])
    accept = True
    slots = []
    for _ in range(length):
        if rng.random() < 0.3:
            pass
        else:
            for lane in range(LANES):
                draw = rng.random()
                if draw < 0.45:
                    continue
                if draw < 0.92:
                    values[lane] = rng.choice(pools[lane])
                elif draw < 0.97:
                    values[lane] = rng.getrandbits(16)
                else:
                    values[lane] = rng.randrange(WINDOW_DEPTH)
            data = join_lanes(values)

        if accept and rng.random() < 0.02:
            accept = False
        elif not accept and rng.random() < 0.25:
            accept = True
        if rng.random() < 0.01:
            interval = rng.choice([0, 1, 2, 3, 7])

        slots.append(Slot(valid=rng.random() < 0.9, qualify=rng.random() < 0.85,
                          trigger=rng.random() < 0.03, data=data,
                          timestamp=rng.getrandbits(48), accept=accept,
                          marker_interval=interval))

    if stop_in_overflow:
        late = [slot for slot in slots[length // 2:] if not slot.accept]
        if late:
            rng.choice(late).stop = True
    elif rng.random() < 0.7:
        slots[rng.randrange(length // 2, length)].stop = True
    return slots


def test_round_trip_random_streams():
    seen_codes = set()
    seen_ways = set()
    seen_kinds = set()
    seen_gap_triggers = set()
    stops_in_overflow = 0
    for seed in range(40):
        rng = random.Random(seed)
        slots = random_slots(rng, 1500, stop_in_overflow=seed % 8 == 0)
        capture = Encoder().capture(slots)
        check_slot_order(capture)
        check_round_trip(slots, capture)

        for record in capture.records:
            seen_kinds.add(record.kind)
            if record.kind == "gap":
                seen_gap_triggers.add(record.trigger)
            for code, payload in record.codes:
                seen_codes.add(code)
                if code == 2:
                    seen_ways.add(payload >> 8)
        stop = next((slot for slot in slots if slot.stop), None)
        stops_in_overflow += bool(stop and not stop.accept)

    assert seen_codes == {0, 1, 2, 3}
    assert seen_ways == {0, 1}
    assert seen_kinds == set(KIND_ORDER)
    assert seen_gap_triggers == {False, True}
    assert stops_in_overflow


@pytest.mark.parametrize("depth", [16, 64])
def test_round_trip_other_depths(depth):
    rng = random.Random(depth)
    slots = random_slots(rng, 1500)
    capture = Encoder(depth).capture(slots)
    check_slot_order(capture)
    check_round_trip(slots, capture, depth)


@pytest.mark.parametrize("words", [
    [0x12_3400_0031 | 1 << 100],
    [0x5 | 1 << 3],
    [0x1 | 0x5 << 24],
    [0x7 | 0x3 << 28],
    [0x1 | 1 << 4 | 0 << 24],
    [0x1 | 2 << 4 | 5 << 24],
    [0x1 | 2 << 4 | 0x100 << 24],
    [0x1 | 3 << 4 | 0x0003 << 24],
    [(1 << WORD_BITS) - 1],
], ids=["ones after pad", "repeat first", "repeat of 0", "marker after gap",
        "window index", "dictionary set", "way 1 for way 0", "literal that hits", "truncated"])
def test_decoder_rejects_bad_stream(words):
    with pytest.raises(DecodeError):
        decode(words)


# Hand-computed examples

def test_one_vector_capture():
    assert Encoder().capture([kept(0), Slot(stop=True)]).words == [0x1]
    capture = Encoder().capture([kept(0, trigger=True), Slot(stop=True)])
    assert capture.words == [0x9]
    assert [(r.kind, r.length) for r in capture.records] == [("data", 24), ("pad", 104)]


def test_literal():
    capture = Encoder().capture([kept(lanes(0x1234)), Slot(stop=True)])
    assert capture.records[0].length == 40
    assert capture.words == [0x12_3400_0031]


def test_window_index():
    capture = Encoder().capture([kept(lanes(0, 0, 0, 5)), Slot(stop=True)])
    assert capture.records[0].length == 30
    assert capture.words == [0x500_0401]


def test_payloads_in_lane_order():
    capture = Encoder().capture([kept(lanes(0, 0xBEEF, 0, 0, 47)), Slot(stop=True)])
    assert capture.records[0].length == 46
    assert capture.words == [0x2F_BEEF_0010C1]


def test_dictionary_way1_hit_after_two_misses():
    first, second = 0x0102, 0x0201
    assert dictionary_set(first) == dictionary_set(second) == 3
    fillers = [0x4000 | (0x80 + n) for n in range(WINDOW_DEPTH - 1)]
    slots = [kept(lanes(value)) for value in [first, second] + fillers + [first, second]]
    capture = Encoder().capture(slots + [Slot(stop=True)])
    data = [record for record in capture.records if record.kind == "data"]

    assert data[0].codes[0] == (3, first)
    assert data[1].codes[0] == (3, second)
    assert (data[-2].value, data[-2].length) == (0x1_0300_0021, 33)
    assert (data[-1].value, data[-1].length) == (0x300_0021, 33)
    check_round_trip(slots, capture)


def test_repeat_of_five():
    capture = Encoder().capture([kept(0)] * 6 + [Slot(stop=True)])
    assert summary(capture)[:2] == [("data", 0, 0, False), ("repeat", 5, 5, False)]
    assert capture.records[1].value == 0x2D
    assert capture.words == [0x2D00_0001]


# R1: pad in the last bits of a word

def test_r1_word_126_bits_full():
    values = [0x1000 + n for n in range(6)] + [7, 0, 0, 0]
    slots = [kept(join_lanes(values)), Slot(stop=True)]
    capture = Encoder().capture(slots)
    assert [(r.kind, r.length) for r in capture.records] == [("data", 126), ("pad", 2)]
    assert len(capture.words) == 1
    assert capture.words[0] >> 126 == 0
    check_round_trip(slots, capture)


def test_r1_word_127_bits_full():
    slots = [kept(0), kept(0), kept(join_lanes(range(1, 11))), Slot(stop=True)]
    capture = Encoder().capture(slots)
    assert [(r.kind, r.length) for r in capture.records] == [
        ("data", 24), ("repeat", 19), ("data", 84), ("pad", 1)]
    assert len(capture.words) == 1
    assert capture.words[0] >> 127 == 0
    check_round_trip(slots, capture)


def test_r1_word_exactly_full():
    values = [0x1000 + n for n in range(5)] + [1, 2, 3, 4, 0]
    slots = [kept(join_lanes(values)), Slot(stop=True)]
    capture = Encoder().capture(slots)
    assert [(r.kind, r.length) for r in capture.records] == [("data", 128), ("pad", 128)]
    assert len(capture.words) == 2
    assert capture.words[1] == 0
    check_round_trip(slots, capture)


# R2: a trigger never folds

X = lanes(0x1111, 0x2222)
Y = lanes(0x3333)


@pytest.mark.parametrize("position, expected", [
    (0, [("data", 0, 0, True), ("repeat", 3, 2, False), ("data", 3, 0, False)]),
    (2, [("data", 0, 0, False), ("repeat", 2, 1, False), ("data", 2, 0, True),
         ("repeat", 5, 2, False), ("data", 5, 0, False)]),
    (4, [("data", 0, 0, False), ("repeat", 4, 3, False), ("data", 4, 0, True),
         ("data", 5, 0, False)]),
])
def test_r2_trigger_in_run(position, expected):
    copies = 3 if position == 0 else 5
    slots = [kept(X, trigger=(n == position)) for n in range(copies)]
    slots += [kept(Y), Slot(stop=True)]
    capture = Encoder().capture(slots)
    assert summary(capture)[:-1] == expected
    events = decode(capture.words)[0]
    assert [event.trigger for event in events] == [n == position for n in range(copies + 1)]
    check_round_trip(slots, capture)


# R3: overflow inside a run

def test_r3_overflow_inside_run_ends_on_copy():
    a, b, c, d = lanes(0xA000), lanes(0xB000), lanes(0xC000), lanes(0xD000)
    slots = [kept(a), kept(a), kept(c, accept=False), kept(d, accept=False), kept(a), kept(b),
             Slot(stop=True)]
    capture = Encoder().capture(slots)
    assert summary(capture) == [
        ("data", 0, 0, False), ("repeat", 2, 1, False), ("gap", 4, 2, False),
        ("data", 4, 0, False), ("data", 5, 0, False), ("pad", 6, 0, False)]
    assert capture.records[3].length == 24
    assert decode(capture.words)[0] == [
        Vector(a, False), Vector(a, False, coded=False), Gap(2, False), Vector(a, False),
        Vector(b, False)]


# R4: runs close after four slots

def test_r4_run_closes_at_four_slots():
    capture = Encoder().capture([kept(X)] * 16 + [Slot(stop=True)])
    assert summary(capture) == [
        ("data", 0, 0, False), ("repeat", 5, 5, False), ("repeat", 10, 5, False),
        ("repeat", 15, 5, False), ("pad", 16, 0, False)]


def test_r4_run_closed_by_stop_and_by_age_alone():
    capture = Encoder().capture([kept(X)] * 13 + [Slot(stop=True)])
    assert summary(capture)[-2:] == [("repeat", 13, 2, False), ("pad", 13, 0, False)]

    capture = Encoder().capture([kept(X), kept(X)] + [Slot()] * 6 + [Slot(stop=True)])
    assert summary(capture)[1] == ("repeat", 5, 1, False)


# R5: every capture decodes from reset

def test_r5_two_captures_on_same_data():
    a, b = lanes(0xA000, 0x0123), lanes(0xB000, 0x0456)
    slots = [kept(a), kept(b), kept(a), kept(a), Slot(stop=True)]
    encoder = Encoder()
    first = encoder.capture(slots)
    second = encoder.capture(slots)
    assert second.words == first.words
    assert second.records[0].kind == "data"
    assert [code for code, _ in second.records[0].codes[:2]] == [3, 3]

    captures = decode(first.words + second.words)
    assert len(captures) == 2
    assert captures[0] == captures[1]
    assert [event.data for event in captures[1]] == [a, b, a, a]


# M1, M2

def test_m1_interval_of_one():
    rng = random.Random(7)
    slots = random_slots(rng, 1500)
    for slot in slots:
        slot.marker_interval = 1
    capture = Encoder().capture(slots)
    records = capture.records
    for n, record in enumerate(records):
        if record.kind == "data":
            marker = records[n + 1]
            assert marker.kind == "marker" and marker.slot == record.slot
            assert marker.timestamp == slots[record.slot].timestamp
    markers = [record.slot for record in records if record.kind == "marker"]
    assert len(markers) == len(set(markers))
    assert len(markers) == kinds(capture).count("data")
    check_round_trip(slots, capture)


def test_marker_counts_data_records_only():
    a, b, c = lanes(0xA000), lanes(0xB000), lanes(0xC000)
    slots = [kept(v, timestamp=n, interval=3) for n, v in enumerate([a, b, b, b, c, a, b, c, c])]
    capture = Encoder().capture(slots + [Slot(stop=True)])
    markers = [(r.slot, r.timestamp) for r in capture.records if r.kind == "marker"]
    assert markers == [(4, 4), (7, 7)]


def test_marker_interval_change_keeps_count():
    a, b = lanes(0xA000), lanes(0xB000)
    slots = [kept(a, interval=5), kept(b, interval=5), kept(a, interval=5), kept(b, interval=2),
             kept(a, interval=2), kept(b, interval=2)]
    capture = Encoder().capture(slots + [Slot(stop=True)])
    assert [r.slot for r in capture.records if r.kind == "marker"] == [3, 5]


@pytest.mark.parametrize("depth", [16, 48, 64])
def test_m2_initial_window_distinct(depth):
    lane = Lane(depth)
    assert lane.window == list(range(depth))
    assert len(set(lane.window)) == depth
    assert Lane(depth).code(depth - 1) == (1, depth - 1)
    assert Lane(depth).code(depth) == (3, depth)
    assert Lane(depth).code(0) == (0, 0)


# Overflow and gaps

def test_trigger_dropped_during_overflow():
    a, b = lanes(0xA000), lanes(0xB000)
    slots = [kept(a), kept(b, trigger=True, accept=False), kept(b), Slot(stop=True)]
    capture = Encoder().capture(slots)
    gap = capture.records[1]
    assert (gap.kind, gap.slot, gap.count, gap.trigger) == ("gap", 2, 1, True)
    assert (gap.value, gap.length) == (0x1F, 28)
    check_round_trip(slots, capture)

    slots[1].trigger = False
    gap = Encoder().capture(slots).records[1]
    assert (gap.value, gap.trigger) == (0x17, False)


def test_stop_during_overflow():
    a, c = lanes(0xA000), lanes(0xC000)
    stop = Slot(valid=True, qualify=True, data=c, accept=False, stop=True)
    slots = [kept(a), kept(c, accept=False), stop, kept(c, accept=False), kept(a), kept(a)]
    capture = Encoder().capture(slots)
    assert summary(capture) == [
        ("data", 0, 0, False), ("gap", 4, 1, False), ("pad", 4, 0, False)]
    check_round_trip(slots, capture)


def test_stop_as_overflow_ends():
    a, c = lanes(0xA000), lanes(0xC000)
    stop = Slot(valid=True, qualify=True, data=c, stop=True)
    slots = [kept(a), kept(a), kept(c, accept=False), stop]
    capture = Encoder().capture(slots)
    assert summary(capture) == [
        ("data", 0, 0, False), ("repeat", 2, 1, False), ("gap", 3, 1, False),
        ("pad", 3, 0, False)]
    check_round_trip(slots, capture)


def test_gap_count_saturates():
    encoder = Encoder()
    encoder.step(kept(X))
    encoder.step(kept(X, accept=False))
    encoder.drop_count = GAP_COUNT_MAX - 2
    for _ in range(5):
        encoder.step(kept(X, accept=False))
    records = encoder.step(kept(Y))
    gap = records[0]
    assert (gap.kind, gap.count) == ("gap", 16_777_215)
    assert gap.value == 0x7 | 0xFF_FFFF << 4
    encoder.finish()
    events = decode(encoder.writer.words())[0]
    assert events[1:] == [Gap(16_777_215, False), Vector(Y, False)]


def test_gap_data_marker_is_largest_slot():
    literal = join_lanes([0x1000 + n for n in range(LANES)])
    slots = [kept(X, interval=1), kept(X, accept=False), kept(literal, timestamp=0xABC, interval=1),
             Slot(stop=True)]
    capture = Encoder().capture(slots)
    in_slot = [record for record in capture.records if record.slot == 2]
    assert [(r.kind, r.length) for r in in_slot] == [("gap", 28), ("data", 184), ("marker", 51)]
    assert sum(record.length for record in in_slot) == 263
    check_round_trip(slots, capture)


def test_demo_runs(capsys):
    assert main(["--demo"]) == 0
    assert "word 0" in capsys.readouterr().out
