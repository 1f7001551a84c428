# =============================================================================
# test_sgc_ref.py : tests of the transaction-level reference model
# =============================================================================

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import sgc_ref as ref  # noqa: E402


HOST = 3
SRC_BASE = 0x10_0000
DST_BASE = 0x20_0000


def make_engine(revision="base"):
    engine = ref.Engine(revision)
    engine.table.write(1, ref.SegEntry(SRC_BASE, SRC_BASE + 0xFFFF, HOST, True, False))
    engine.table.write(2, ref.SegEntry(DST_BASE, DST_BASE + 0xFFFF, HOST, False, True))
    engine.table.write(3, ref.SegEntry(DST_BASE, DST_BASE + 0xFFFF, HOST + 1, True, True))
    engine.table.write(4, ref.SegEntry(0, (1 << 40) - 1, HOST, True, True))
    return engine


def element(src_line=SRC_BASE, dst_byte=DST_BASE * 64, length=4096, src_seg=1, dst_seg=2):
    return ref.Element(src_seg, dst_seg, src_line, dst_byte, length - 1)


# -----------------------------------------------------------------------------
# Bit maps
# -----------------------------------------------------------------------------
def test_element_bit_map():
    elem = ref.Element(0x12, 0x34, 0xAB_CDEF_0123, 0x1234_5678_9ABC, 0xFFFF)
    value = elem.pack()
    assert value & 0xFF == 0x12
    assert value >> 8 & 0xFF == 0x34
    assert value >> 16 & (1 << 40) - 1 == 0xAB_CDEF_0123
    assert value >> 56 & (1 << 46) - 1 == 0x1234_5678_9ABC
    assert value >> 102 == 0xFFFF
    assert value < 1 << 118
    assert ref.Element.unpack(value) == elem


def test_descriptor_bit_map_and_round_trip():
    rng = random.Random(5)
    for _ in range(200):
        elems = [ref.Element(rng.randrange(256), rng.randrange(256), rng.randrange(1 << 40),
                             rng.randrange(1 << 46), rng.randrange(1 << 16)) for _ in range(2)]
        desc = ref.Descriptor(rng.randrange(256), rng.randrange(256), bool(rng.randrange(2)),
                              elems[0], elems[1] if rng.randrange(2) else None)
        value = desc.pack()
        assert value < 1 << 256
        assert value >> 18 & 3 == 0
        assert value >> 17 & 1 == desc.elem1_valid
        assert value >> 20 & (1 << 118) - 1 == elems[0].pack()
        assert ref.Descriptor.unpack(value) == desc


def test_completion_and_segment_entry():
    cpl = ref.Completion(7, 0x5A, ref.ST_CHAIN_ABORT, True)
    assert cpl.pack() == 7 | 0x5A << 8 | 6 << 16 | 1 << 20
    assert ref.Completion.unpack(cpl.pack()) == cpl
    with pytest.raises(ValueError):
        ref.Completion.unpack(1 << 40)
    entry = ref.SegEntry(0x1, 0x2, 0x3, True, False)
    assert entry.pack() == 1 | 2 << 40 | 3 << 80 | 1 << 88
    assert ref.SegEntry.unpack(entry.pack()) == entry


# -----------------------------------------------------------------------------
# Segment checks
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("elem, status", [
    (element(), ref.ST_DONE),
    (element(src_line=SRC_BASE + 0xFFFF), ref.ST_SRC_FAULT),
    (element(src_line=SRC_BASE + 0xFFC0, length=65 * 64), ref.ST_SRC_FAULT),
    (element(src_line=SRC_BASE - 1), ref.ST_SRC_FAULT),
    (element(src_seg=2), ref.ST_SRC_FAULT),
    (element(src_seg=3), ref.ST_SRC_FAULT),
    (element(dst_seg=1), ref.ST_DST_FAULT),
    (element(dst_seg=3), ref.ST_DST_FAULT),
    (element(dst_byte=(DST_BASE + 0xFFFF) * 64 + 1, length=64), ref.ST_DST_FAULT),
    (element(dst_byte=(DST_BASE + 0xFFFF) * 64, length=64), ref.ST_DONE),
    (element(src_seg=4, src_line=(1 << 40) - 1, length=65), ref.ST_SRC_FAULT),
    (element(src_seg=4, dst_seg=4, dst_byte=(1 << 46) - 8, length=16), ref.ST_DST_FAULT),
    (element(src_seg=2, dst_seg=1), ref.ST_SRC_FAULT),
])
def test_segment_check(elem, status):
    engine = make_engine()
    assert engine.table.check_element(elem, HOST) == status


def test_descriptor_reports_first_failing_element():
    engine = make_engine()
    desc = ref.Descriptor(HOST, 1, False, element(dst_seg=1), element(src_seg=2))
    assert engine.table.check_descriptor(desc) == ref.ST_DST_FAULT
    desc = ref.Descriptor(HOST, 2, False, element(), element(src_seg=2))
    outcome = engine.submit(desc)
    assert outcome.status == ref.ST_SRC_FAULT
    assert outcome.writes == []


def test_unwritten_segment_is_an_error():
    engine = make_engine()
    with pytest.raises(KeyError):
        engine.table.check_element(element(src_seg=9), HOST)


# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
def test_chain_abort_after_segment_fault():
    engine = make_engine()
    other = ref.Descriptor(HOST + 1, 9, False, element(src_seg=3, dst_seg=3))
    good = element(length=64)
    statuses = [engine.submit(ref.Descriptor(HOST, 1, True, good)).status,
                engine.submit(ref.Descriptor(HOST, 2, True, element(dst_seg=3))).status,
                engine.submit(other).status,
                engine.submit(ref.Descriptor(HOST, 3, True, good)).status,
                engine.submit(ref.Descriptor(HOST, 4, False, good)).status,
                engine.submit(ref.Descriptor(HOST, 5, False, good)).status]
    assert statuses == [ref.ST_DONE, ref.ST_DST_FAULT, ref.ST_SRC_FAULT,
                        ref.ST_CHAIN_ABORT, ref.ST_CHAIN_ABORT, ref.ST_DONE]
    assert [c.chain for c in engine.completions[HOST]] == [True, True, True, False, False]
    assert engine.counters["fault"] == 2


def test_fault_at_end_of_list_aborts_nothing():
    engine = make_engine()
    engine.submit(ref.Descriptor(HOST, 1, False, element(dst_seg=3)))
    assert engine.submit(ref.Descriptor(HOST, 2, False, element())).status == ref.ST_DONE


def test_poison_does_not_abort_chain():
    engine = make_engine()
    engine.poison_lines.add(SRC_BASE + 3)
    assert engine.submit(ref.Descriptor(HOST, 1, True, element())).status == ref.ST_POISON_READ
    assert engine.submit(ref.Descriptor(HOST, 2, False, element(src_line=SRC_BASE + 64))).status \
        == ref.ST_DONE


# -----------------------------------------------------------------------------
# Copies
# -----------------------------------------------------------------------------
def test_aligned_copy():
    engine = make_engine()
    engine.submit(ref.Descriptor(HOST, 1, False, element(length=4096)))
    for line in range(64):
        assert engine.memory.read_line(DST_BASE + line) == engine.memory.read_line(SRC_BASE + line)


def test_unaligned_copy_lines_and_strobes():
    engine = make_engine()
    elem = element(dst_byte=DST_BASE * 64 + 40, length=100)
    writes = ref.line_writes(elem, engine.memory)
    assert [w[0] for w in writes] == [DST_BASE, DST_BASE + 1, DST_BASE + 2]
    assert writes[0][2] == ((1 << 24) - 1) << 40
    assert writes[1][2] == (1 << 64) - 1
    assert writes[2][2] == (1 << 12) - 1
    beats = ref.split_beats(writes[0][1], writes[0][2])
    assert beats[0][1] == 0 and beats[0][2] is False
    assert beats[1][1] == 0xFFFFFF00 and beats[1][2] is True
    before = engine.memory.read_line(DST_BASE)
    engine.submit(ref.Descriptor(HOST, 1, False, elem))
    source = engine.memory.read_bytes(SRC_BASE * 64, 100)
    assert engine.memory.read_bytes(DST_BASE * 64 + 40, 100) == source
    assert engine.memory.read_line(DST_BASE)[:40] == before[:40]


def test_one_byte_copy():
    engine = make_engine()
    writes = engine.submit(ref.Descriptor(HOST, 1, False, element(dst_byte=DST_BASE * 64 + 63,
                                                                  length=1))).writes
    assert len(writes) == 1 and writes[0][2] == 1 << 63


def test_elements_apply_in_order():
    engine = make_engine()
    first = element(length=256)
    second = ref.Element(4, 4, DST_BASE, SRC_BASE * 64 + 0x8000 * 64, 255)
    original = engine.memory.read_bytes(SRC_BASE * 64, 256)
    engine.submit(ref.Descriptor(HOST, 1, False, first, second))
    assert engine.memory.read_bytes((SRC_BASE + 0x8000) * 64, 256) == original


def test_route_port():
    assert ref.route_port(0x5, 0) == 1
    assert ref.route_port(0x4, 0) == 0
    assert ref.route_port(0x8, 3) == 1
    assert ref.route_port(1 << 39, 45) == 1


# -----------------------------------------------------------------------------
# Completions, poison and write errors
# -----------------------------------------------------------------------------
def test_completion_order_per_host():
    a0 = ref.Completion(1, 0, 0, False)
    a1 = ref.Completion(1, 1, 0, False)
    b0 = ref.Completion(2, 0, 0, False)
    expected = {1: [a0, a1], 2: [b0]}
    assert ref.completion_order_ok(expected, [b0, a0, a1])
    assert ref.completion_order_ok(expected, [a0, b0, a1])
    assert not ref.completion_order_ok(expected, [a1, a0, b0])
    assert not ref.completion_order_ok(expected, [a0, a1])


def test_poisoned_read_base_and_eco():
    base = make_engine("base")
    base.poison_lines.add(SRC_BASE + 70)
    desc = ref.Descriptor(HOST, 1, False, element(), element(src_line=SRC_BASE + 64,
                                                             dst_byte=(DST_BASE + 64) * 64))
    assert base.submit(desc).status == ref.ST_POISON_READ
    assert base.memory.undefined_mask(DST_BASE) == (1 << 64) - 1
    assert base.memory.undefined_mask(DST_BASE + 100) == (1 << 64) - 1
    assert base.counters["poison"] == 1
    eco = make_engine("eco")
    eco.poison_lines.add(SRC_BASE + 70)
    assert eco.submit(desc).status == ref.ST_POISON_DATA


def test_write_error_leaves_line_and_continues():
    engine = make_engine()
    engine.error_lines.add(DST_BASE + 2)
    before = engine.memory.read_line(DST_BASE + 2)
    outcome = engine.submit(ref.Descriptor(HOST, 1, False, element(length=512)))
    assert outcome.status == ref.ST_WRITE_ERROR
    assert engine.memory.read_line(DST_BASE + 2) == before
    assert engine.memory.read_line(DST_BASE + 5) == engine.memory.read_line(SRC_BASE + 5)
    assert engine.counters["wrerr"] == 1


# -----------------------------------------------------------------------------
# ECO revision: poisoned data
# -----------------------------------------------------------------------------
def poisoned_beats(writes):
    return {(line - DST_BASE, index)
            for line, data, strobe, poison in writes
            for index, beat in enumerate(ref.split_beats(data, strobe, poison))
            if beat[3]}


@pytest.mark.parametrize("offset, beats", [
    (0, {(5, 0), (5, 1)}),
    (16, {(5, 0), (5, 1), (6, 0)}),
    (48, {(5, 1), (6, 0), (6, 1)}),
])
def test_eco_poisoned_line_is_copied(offset, beats):
    engine = make_engine("eco")
    engine.poison_lines.add(SRC_BASE + 5)
    outcome = engine.submit(ref.Descriptor(HOST, 1, False, element(dst_byte=DST_BASE * 64 + offset)))
    assert outcome.status == ref.ST_POISON_DATA
    assert len(outcome.writes) == 64 + (offset != 0)
    assert poisoned_beats(outcome.writes) == beats
    source = engine.memory.read_bytes(SRC_BASE * 64, 4096)
    assert engine.memory.read_bytes(DST_BASE * 64 + offset, 4096) == source
    assert engine.memory.undefined_mask(DST_BASE + 5) == 0
    assert engine.counters["poison"] == 1


def test_eco_poison_in_one_element_of_two():
    engine = make_engine("eco")
    engine.poison_lines.add(SRC_BASE + 70)
    first = element(dst_byte=DST_BASE * 64 + 16, length=1024)
    second = element(src_line=SRC_BASE + 64, dst_byte=(DST_BASE + 64) * 64 + 16, length=1024)
    outcome = engine.submit(ref.Descriptor(HOST, 1, False, first, second))
    assert outcome.status == ref.ST_POISON_DATA
    assert len(outcome.writes) == 34
    assert poisoned_beats(outcome.writes) == {(70, 0), (70, 1), (71, 0)}
    for elem in (first, second):
        source = engine.memory.read_bytes(elem.src_line * 64, 1024)
        assert engine.memory.read_bytes(elem.dst_byte, 1024) == source
    assert [c.status for c in engine.completions[HOST]] == [ref.ST_POISON_DATA]


@pytest.mark.parametrize("length, beats", [
    (4096 + 40, {(64, 0), (64, 1)}),
    (4096 + 10, {(64, 0)}),
])
def test_eco_poison_on_last_line(length, beats):
    engine = make_engine("eco")
    engine.poison_lines.add(SRC_BASE + 64)
    elem = element(dst_byte=DST_BASE * 64 + 16, length=length)
    outcome = engine.submit(ref.Descriptor(HOST, 1, False, elem))
    assert outcome.status == ref.ST_POISON_DATA
    assert outcome.writes[-1][0] == DST_BASE + 64
    assert poisoned_beats(outcome.writes) == beats
    source = engine.memory.read_bytes(SRC_BASE * 64, length)
    assert engine.memory.read_bytes(DST_BASE * 64 + 16, length) == source


@pytest.mark.parametrize("revision, poison, error, status", [
    ("base", True, True, ref.ST_POISON_READ),
    ("eco", True, True, ref.ST_POISON_DATA),
    ("eco", True, False, ref.ST_POISON_DATA),
    ("eco", False, True, ref.ST_WRITE_ERROR),
    ("eco", False, False, ref.ST_DONE),
])
def test_status_precedence_over_two_elements(revision, poison, error, status):
    # the poisoned line is in element 1 and the failed write in element 0
    engine = make_engine(revision)
    if poison:
        engine.poison_lines.add(SRC_BASE + 70)
    if error:
        engine.error_lines.add(DST_BASE + 3)
    first = element(length=512)
    second = element(src_line=SRC_BASE + 64, dst_byte=(DST_BASE + 64) * 64, length=1024)
    outcome = engine.submit(ref.Descriptor(HOST, 1, False, first, second))
    assert outcome.status == status
    if revision == "base":
        assert poisoned_beats(outcome.writes) == set()


def test_base_revision_never_sets_poison():
    engine = make_engine("base")
    engine.poison_lines.add(SRC_BASE + 5)
    assert engine.submit(ref.Descriptor(HOST, 1, False, element())).writes == []
    clean = engine.submit(ref.Descriptor(HOST, 2, False, element(src_line=SRC_BASE + 64)))
    assert clean.status == ref.ST_DONE
    assert poisoned_beats(clean.writes) == set()


# -----------------------------------------------------------------------------
# Hazard check and ordering
# -----------------------------------------------------------------------------
def test_hazard_compares():
    tracker = ref.HazardTracker()
    base = element(src_line=100, dst_byte=500 * 64 + 8, length=64 * 4 - 16)
    assert tracker.try_insert(base) == 0
    raw = element(src_line=503, dst_byte=900 * 64, length=64)
    war = element(src_line=800, dst_byte=103 * 64 + 63, length=1)
    waw = element(src_line=800, dst_byte=500 * 64 + 8, length=1)
    neighbour = element(src_line=800, dst_byte=500 * 64, length=8)
    reader = element(src_line=100, dst_byte=900 * 64, length=64)
    assert tracker.conflicts(raw)
    assert tracker.conflicts(war)
    assert tracker.conflicts(waw)
    assert not tracker.conflicts(neighbour)
    assert not tracker.conflicts(reader)


def test_request_held_until_source_pointer_passes():
    tracker = ref.HazardTracker()
    index = tracker.try_insert(element(src_line=100, dst_byte=1000 * 64, length=64 * 64))
    assert tracker.request(150, 1)
    assert tracker.grantable() == []
    for _ in range(50):
        tracker.src_pulse(index)
    assert tracker.grantable() == []
    tracker.src_pulse(index)
    assert [r.line for r in tracker.grantable()] == [150]


def test_replication_stream_hold_is_bounded():
    # DR-02: copies inserted after the request wait instead of holding it
    tracker = ref.HazardTracker()
    page = [element(src_line=0x100, dst_byte=(0x1000 * (h + 1)) * 64, length=16384)
            for h in range(20)]
    first = tracker.try_insert(page[0])
    assert tracker.request(0x100 + 200, 9)
    assert tracker.try_insert(page[1]) is None
    for _ in range(201):
        tracker.src_pulse(first)
    granted = tracker.grantable()
    assert len(granted) == 1
    tracker.grant(granted[0])
    assert tracker.try_insert(page[1]) is not None


def test_grant_overtakes_except_same_line():
    tracker = ref.HazardTracker()
    index = tracker.try_insert(element(src_line=100, dst_byte=1000 * 64, length=64 * 8))
    tracker.request(104, 1)
    tracker.request(300, 2)
    tracker.request(104, 2)
    assert [(r.line, r.host) for r in tracker.grantable()] == [(300, 2)]
    for _ in range(5):
        tracker.src_pulse(index)
    assert [(r.line, r.host) for r in tracker.grantable()] == [(104, 1), (300, 2)]
    tracker.grant(tracker.grantable()[0])
    assert (104, 2) in [(r.line, r.host) for r in tracker.grantable()]


def test_held_request_limit():
    tracker = ref.HazardTracker()
    for line in range(ref.ORD_HELD):
        assert tracker.request(line, 0)
    assert not tracker.request(99, 0)


def test_pulses_carry_entry_index():
    # DR-01: P's pulses must not move Q's pointer on the same lane
    tracker = ref.HazardTracker()
    p = tracker.try_insert(element(src_line=100, dst_byte=2000 * 64, length=64 * 64), lane=1)
    q = tracker.try_insert(element(src_line=400, dst_byte=3000 * 64, length=64 * 8), lane=1)
    tracker.request(404, 5)
    for _ in range(20):
        tracker.src_pulse(p)
    assert tracker.grantable() == []
    for _ in range(5):
        tracker.src_pulse(q)
    assert len(tracker.grantable()) == 1


# -----------------------------------------------------------------------------
# Second review cases
# -----------------------------------------------------------------------------
def test_r2_01_lower_entry_frees_before_back_to_back_grants():
    chooser = ref.FreeEntryChooser()
    for index in range(ref.HAZ_ENTRIES):
        chooser.valid[index] = index not in (5, 7)
    chooser.offered = 5
    assert chooser.cycle(frees=[2]) is None
    assert chooser.offered == 5
    assert chooser.cycle(grant=True) == 5
    assert chooser.cycle(grant=True) == 2
    assert chooser.cycle(grant=True) == 7
    assert chooser.offered is None


def test_r2_01_entry_freed_in_the_grant_cycle():
    # P in entry 0 ends in the cycle where A takes entry 1, B then takes entry 2
    chooser = ref.FreeEntryChooser()
    chooser.valid[0] = True
    chooser.offered = 1
    assert chooser.cycle(frees=[0], grant=True) == 1
    assert chooser.cycle(grant=True) == 2
    assert chooser.cycle(grant=True) == 0


def test_r2_01_single_free_entry():
    chooser = ref.FreeEntryChooser()
    for index in range(ref.HAZ_ENTRIES - 1):
        chooser.valid[index] = True
    chooser.offered = ref.HAZ_ENTRIES - 1
    assert chooser.cycle(frees=[3], grant=True) == ref.HAZ_ENTRIES - 1
    assert chooser.offered is None
    with pytest.raises(RuntimeError):
        chooser.cycle(grant=True)
    assert chooser.cycle() is None
    assert chooser.cycle(grant=True) == 3


def test_r2_02_pulses_in_line_order():
    # line 201 is acknowledged before line 200
    assert ref.ordered_pulses([201, 200], 200, 2) == [[], [200, 201]]
    assert ref.pulse_schedule([201, 200], 200, 2) == [0, 1, 1]
    tracker = ref.HazardTracker()
    index = tracker.try_insert(element(src_line=10, dst_byte=200 * 64, length=128))
    for _ in range(2):
        tracker.src_pulse(index)
    tracker.request(200, 1)
    for cycle in ref.ordered_pulses([201], 200, 2):
        for _ in cycle:
            tracker.dst_pulse(index)
    assert tracker.grantable() == []


def test_r2_03_idle_counts_elements_before_the_tracker():
    view = ref.IdleView(accepted=3, completed=2, tags_out=0)
    assert not view.idle()
    view.completed = 3
    assert view.idle()
    view.tags_out = 1
    assert not view.idle()


def test_r2_04_request_and_element_in_same_cycle():
    tracker = ref.HazardTracker()
    tracker.try_insert(element(src_line=100, dst_byte=1000 * 64, length=64 * 64))
    second = element(src_line=100, dst_byte=3000 * 64, length=64 * 64)
    assert tracker.try_insert(second, arriving=150) is None
    assert tracker.try_insert(second) is not None


def test_r2_05_no_grant_in_drain_window():
    tracker = ref.HazardTracker()
    tracker.try_insert(element(src_line=10, dst_byte=200 * 64, length=64))
    tracker.request(200, 1)
    tracker.reset()
    assert tracker.requests == []
    tracker.request(200, 1)
    assert tracker.grantable() == []
    tracker.tick(ref.DRAIN_CYCLES - 1)
    assert tracker.grantable() == []
    tracker.tick()
    assert len(tracker.grantable()) == 1


def test_r2_06_cut_write_ends_with_last():
    tail = ref.cut_write_tail(200, 0x21)
    assert tail == {"addr": 200, "tag": 0x21, "strb": 0, "last": True, "poison": False}


def test_core_reset_keeps_table_and_memory():
    engine = make_engine()
    engine.submit(ref.Descriptor(HOST, 1, True, element(dst_seg=3)))
    engine.reset_core()
    assert engine.submit(ref.Descriptor(HOST, 2, False, element())).status == ref.ST_DONE
