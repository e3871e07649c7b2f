#!/usr/bin/env python3
"""Reference model self-tests"""

import os
import random
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ccs_model as model
import lfsr_poly

ALL_ONES = 0xFFFF


# Helpers

def keys_on_index(count, index=None, start=1):
    """Return count keys sharing one index, with distinct tags."""
    found = {}
    key = start
    while True:
        key_index, tag = model.signature(key)
        if index is None or key_index == index:
            found.setdefault(key_index, {}).setdefault(tag, key)
            if len(found[key_index]) == count:
                return list(found[key_index].values())
        key += 1


def keys_on_distinct_indexes(count, start=0x1000, avoid=()):
    keys = []
    used = set(avoid)
    key = start
    while len(keys) < count:
        index, _ = model.signature(key)
        if index not in used:
            used.add(index)
            keys.append(key)
        key += 1
    return keys


def sampling_top(k=16, revision="A"):
    """Return a Top in which every descriptor of depth 1 or more is sampled."""
    top = model.Top(k, revision)
    for queue in range(model.QUEUES):
        top.write(0x5100 + 4 * queue, 0)
    for band in range(model.BANDS):
        top.write(0x5040 + 4 * band, ALL_ONES)
    return top


def list_view(top):
    return [(entry.key, entry.count) for entry in top.entries]


class ReferenceList:
    """Sort by count, then by the time of the last offer (older first)."""

    def __init__(self, k):
        self.k = k
        self.entries = {}
        self.clock = 0

    def offer(self, candidate):
        self.clock += 1
        match = (candidate.pipe, candidate.index, candidate.tag)
        ordered = self.ordered()
        if match not in self.entries and len(ordered) == self.k:
            if candidate.count <= ordered[-1].count:
                return
            last = ordered[-1]
            del self.entries[(last.pipe, last.index, last.tag)]
        self.entries[match] = (candidate, self.clock)

    def ordered(self):
        values = sorted(self.entries.values(), key=lambda item: (-item[0].count, item[1]))
        return [candidate for candidate, _ in values]


def field(row, low, width):
    return row >> low & ((1 << width) - 1)


def crc_by_division(key):
    generator = (1 << model.SIG_BITS) | model.SIG_POLY
    remainder = key << model.SIG_BITS
    while remainder.bit_length() > model.SIG_BITS:
        remainder ^= generator << (remainder.bit_length() - 1 - model.SIG_BITS)
    return remainder


# Signature

def test_signature_crc():
    rng = random.Random(3)
    for _ in range(2000):
        key = rng.getrandbits(model.KEY_BITS)
        index, tag = model.signature(key)
        crc = crc_by_division(key)
        assert index == crc & 0x1FF, hex(key)
        assert tag == crc >> 9, hex(key)
        assert 0 <= tag < 1 << 32
    assert model.signature(0) == (0, 0)
    index, tag = model.signature(1)
    assert (tag << 9 | index) == model.SIG_POLY


# LFSR

def test_lfsr_taps_are_the_proved_polynomial():
    polynomial = lfsr_poly.find_polynomial()
    assert lfsr_poly.taps_from_polynomial(polynomial) == model.LFSR_TAPS
    assert model.LFSR_TAPS >> 63 & 1


def test_lfsr_seed_load():
    lfsr = model.Lfsr()
    assert lfsr.state == 1
    lfsr.load(0)
    assert lfsr.state == 1
    lfsr.load(1 << 64)
    assert lfsr.state == 1
    lfsr.load(0xFEDCBA9876543210)
    assert lfsr.state == 0xFEDCBA9876543210

    # Check draw then 64 single steps
    state = lfsr.state
    assert lfsr.draw() == state & model.DRAW_MASK
    for _ in range(64):
        state = model.lfsr_step(state)
    assert lfsr.state == state

    # Load through SEED_LO and SEED_HI; only SEED_HI loads
    pipe = model.Pipe()
    pipe.write(0x008, 0x76543210)
    assert pipe.lfsr.state == 1
    pipe.write(0x00C, 0xFEDCBA98)
    assert pipe.lfsr.state == 0xFEDCBA9876543210
    assert pipe.read(0x008) == 0x76543210 and pipe.read(0x00C) == 0xFEDCBA98
    pipe.write(0x008, 0)
    pipe.write(0x00C, 0)
    assert pipe.lfsr.state == 1


def test_lfsr_reset_sequence():
    lfsr = model.Lfsr()
    draws = [lfsr.draw() for _ in range(4)]
    state = 1
    expected = []
    for _ in range(4):
        expected.append(state & model.DRAW_MASK)
        for _ in range(64):
            state = model.lfsr_step(state)
    assert draws == expected
    assert draws[0] == 1


# Sample decision

def test_sample_decision():
    registers = model.PipeRegisters()
    registers.thresholds[5] = 1000
    registers.band_bounds = [100, 200, 1100, 1200, 1300, 1400, 1500]
    registers.rates = [10, 20, 30, 40, 50, 60, 70, 80]
    lfsr = model.Lfsr()

    # Check threshold compare; the LFSR holds when not congested
    decision = model.sample_decision(1000, 1500, 5, registers, lfsr)
    assert not decision.congested and decision.draw is None and lfsr.state == 1
    decision = model.sample_decision(1001, 1500, 5, registers, lfsr)
    assert decision.congested and decision.band == 2 and decision.rate == 30
    assert decision.draw == 1 and decision.sampled

    # Check bands at their bounds
    assert model.band_of(99, registers) == 0
    assert model.band_of(100, registers) == 1
    assert model.band_of(1500, registers) == 7
    assert model.band_of(0xFFFFF, registers) == 7

    # Check the draw compare on chosen states
    lfsr.load(0x12345)
    decision = model.sample_decision(1250, 0x12345 // 50, 5, registers, lfsr)
    assert decision.band == 4 and decision.rate == 50 and decision.draw == 0x12345
    assert not decision.sampled
    lfsr.load(0x12345)
    decision = model.sample_decision(1250, 0x12345 // 50 + 1, 5, registers, lfsr)
    assert decision.sampled

    # Check that all ones samples every draw, even length 0
    registers.rates[7] = ALL_ONES
    lfsr.load(model.DRAW_MASK)
    decision = model.sample_decision(2000, 0, 5, registers, lfsr)
    assert decision.sampled and decision.draw == model.DRAW_MASK

    # Check that the longest product misses the highest draw
    registers.rates[7] = ALL_ONES - 1
    lfsr.load(model.DRAW_MASK)
    decision = model.sample_decision(2000, (1 << 14) - 1, 5, registers, lfsr)
    assert not decision.sampled


# Vote update

def test_vote_hit_and_saturation():
    entry = model.VoteEntry(0xABCD, 1000, 9)
    result = model.vote_update(entry, 0xABCD, 500, 0)
    assert result.hit and not result.replace and not result.stale
    assert result.entry == model.VoteEntry(0xABCD, 1500, 0)
    assert result.candidate == 1500

    entry = model.VoteEntry(0xABCD, model.COUNT_MAX - 10, 3)
    result = model.vote_update(entry, 0xABCD, 100, 0)
    assert result.entry.count == model.COUNT_MAX and result.entry.age == 0
    result = model.vote_update(result.entry, 0xABCD, 16383, 0)
    assert result.entry.count == model.COUNT_MAX

    # Check the floor compare on a hit
    result = model.vote_update(model.VoteEntry(7, 100, 0), 7, 50, 150)
    assert result.candidate is None
    result = model.vote_update(model.VoteEntry(7, 100, 0), 7, 51, 150)
    assert result.candidate == 151


def test_vote_replacement():
    # Replace at count equal to length
    result = model.vote_update(model.VoteEntry(1, 1500, 4), 2, 1500, 0)
    assert not result.hit and result.replace
    assert result.entry == model.VoteEntry(2, 1500, 0) and result.candidate == 1500

    # Decrement one above the length, without a candidate
    result = model.vote_update(model.VoteEntry(1, 1501, 4), 2, 1500, 0)
    assert not result.hit and not result.replace
    assert result.entry == model.VoteEntry(1, 1, 4) and result.candidate is None

    # Replace an empty entry, whatever its stored tag
    result = model.vote_update(model.VoteEntry(2, 0, 15), 2, 64, 0)
    assert not result.hit and result.replace and not result.stale
    assert result.entry == model.VoteEntry(2, 64, 0)

    # Offer a replacement only above the floor
    assert model.vote_update(model.VoteEntry(), 3, 64, 64).candidate is None
    assert model.vote_update(model.VoteEntry(), 3, 65, 64).candidate == 65

    # Count replacements in the pipe
    top = sampling_top()
    first, second = keys_on_index(2)
    top.descriptor(0, first, 1000, 1, 0)
    top.descriptor(0, second, 999, 1, 0)
    top.descriptor(0, second, 1, 1, 0)
    counters = top.pipes[0].counters
    assert counters["MISSES"] == 3 and counters["REPLACEMENTS"] == 2
    index, tag = model.signature(second)
    assert top.pipes[0].table[index] == model.VoteEntry(tag, 1, 0)


def test_stale_miss():
    entry = model.VoteEntry(5, 10000, 0)
    for _ in range(14):
        entry = model.sweep_age(entry)
    assert entry.age == 14
    assert not model.vote_update(entry, 6, 64, 0).stale

    entry = model.sweep_age(entry)
    assert entry.age == 15 and model.sweep_age(entry).age == 15
    result = model.vote_update(entry, 6, 64, 0)
    assert result.stale and not result.replace and result.entry.age == 15
    result = model.vote_update(entry, 6, 10000, 0)
    assert result.stale and result.replace
    assert not model.vote_update(entry, 5, 64, 0).stale
    assert not model.vote_update(model.VoteEntry(5, 0, 15), 6, 64, 0).stale

    # Check a miss right after a hit on an aged entry
    top = sampling_top()
    resident, other = keys_on_index(2)
    top.descriptor(0, resident, 10000, 1, 0)
    for _ in range(20):
        top.pipes[0].sweep_pass()
    top.descriptor(0, resident, 64, 1, 0)
    top.descriptor(0, other, 64, 1, 0)
    assert top.pipes[0].counters["STALE_MISSES"] == 0
    for _ in range(15):
        top.pipes[0].sweep_pass()
    top.descriptor(0, other, 64, 1, 0)
    top.descriptor(0, other, 64, 1, 0)
    assert top.pipes[0].counters["STALE_MISSES"] == 2
    assert top.pipes[0].counters["MISSES"] == 4


def test_dr1_two_keys_on_one_index():
    top = sampling_top()
    top.write(0x0010, 100)
    flow_a, flow_b = keys_on_index(2)
    index, tag_a = model.signature(flow_a)
    _, tag_b = model.signature(flow_b)
    assert tag_a != tag_b

    # Build flow A up to 900,000 bytes
    for _ in range(60):
        top.descriptor(0, flow_a, 15000, 1, 3)
    assert list_view(top) == [(flow_a, 900000)]

    # Check that a miss by B in a running epoch offers nothing
    result = top.descriptor(0, flow_b, 64, 1, 4)
    assert result.candidate is None and not result.vote.hit and not result.vote.replace
    assert top.pipes[0].table[index] == model.VoteEntry(tag_a, 899936, 0)
    assert list_view(top) == [(flow_a, 900000)]

    # Check a miss by B at the start of an epoch (floor 0)
    top.set_time(100)
    assert top.entries == [] and top.floor == 0
    result = top.descriptor(0, flow_b, 64, 1, 4)
    assert result.candidate is None
    assert top.entries == []
    assert top.pipes[0].counters["CANDIDATES"] == 60

    # Check the history of both epochs
    row = top.history[0]
    assert field(row, 182, 1) == 1
    assert field(row, 50, 104) == flow_a and field(row, 11, 32) == tag_a
    assert field(row, 154, 28) == 900000 and field(row, 2, 9) == index
    assert field(row, 43, 7) == 3
    assert all(field(top.history[rank], 182, 1) == 0 for rank in range(1, 16))
    top.set_time(200)
    assert all(field(top.history[16 + rank], 182, 1) == 0 for rank in range(16))

    # Check that A's next hit takes its entry back into the list
    result = top.descriptor(0, flow_a, 64, 1, 3)
    assert result.vote.hit and result.candidate.count == 899936
    assert list_view(top) == [(flow_a, 899936)]


def test_dr15_long_packets_outrank_bytes():
    top = model.Top(16)
    top.write(0x1100 + 4 * 9, 0)
    rate = ALL_ONES - 1
    top.write(0x105C, rate)
    top.write(0x1008, 0x2468ACE0)
    top.write(0x100C, 0x13579BDF)
    long_flow, short_flow = keys_on_distinct_indexes(2, start=0x5000)

    # Drive 1 MB in 1,500-byte packets and 10 MB in 64-byte packets, mixed
    long_packets = 1000000 // 1500
    short_packets = 10000000 // 64
    order = [True] * long_packets + [False] * short_packets
    random.Random(15).shuffle(order)
    for is_long in order:
        if is_long:
            top.descriptor(0, long_flow, 1500, 1, 9)
        else:
            top.descriptor(0, short_flow, 64, 1, 9)

    table = top.pipes[0].table
    long_count = table[model.signature(long_flow)[0]].count
    short_count = table[model.signature(short_flow)[0]].count
    long_expected = long_packets * 1500 * 1500 * rate / (1 << 30)
    short_expected = short_packets * 64 * 64 * rate / (1 << 30)
    print(f"    1 MB at 1500 B: count {long_count} (expected {long_expected:.0f}), "
          f"10 MB at 64 B: count {short_count} (expected {short_expected:.0f})")
    assert long_count > short_count
    assert abs(long_count / long_expected - 1) < 0.3
    assert abs(short_count / short_expected - 1) < 0.3
    assert [entry.key for entry in top.entries] == [long_flow, short_flow]
    assert top.pipes[0].counters["MISSES"] == 2


def test_dr16_saturation_and_list_order():
    k = 16
    top = sampling_top(k)
    flows = keys_on_distinct_indexes(k + 1, start=0x9000)
    lengths = [16383 - 7 * number for number in range(k)]
    reference = ReferenceList(k)

    # Drive K flows to 2^28-1 in a shuffled order each round
    rng = random.Random(16)
    rounds = 0
    while len(top.entries) < k or top.entries[-1].count < model.COUNT_MAX:
        rounds += 1
        order = list(range(k))
        rng.shuffle(order)
        for number in order:
            result = top.descriptor(1, flows[number], lengths[number], 1, number)
            if result.candidate is not None:
                reference.offer(result.candidate)
        if rounds > 20000:
            break
    print(f"    saturated after {rounds} rounds")
    assert len(top.entries) == k
    assert all(entry.count == model.COUNT_MAX for entry in top.entries)
    assert top.floor == model.COUNT_MAX
    assert [entry.key for entry in top.entries] == [entry.key for entry in reference.ordered()]

    # Check that no candidate passes a saturated floor
    candidates = top.pipes[1].counters["CANDIDATES"]
    before = list(top.entries)
    for _ in range(5):
        result = top.descriptor(1, flows[k], 16383, 1, 0)
        assert result.candidate is None
        result = top.descriptor(1, flows[0], 16383, 1, 0)
        assert result.candidate is None
    assert top.pipes[1].counters["CANDIDATES"] == candidates
    assert top.entries == before

    # Check the snapshot order and a new list after the epoch
    top.end_epoch()
    assert [field(top.history[rank], 50, 104) for rank in range(k)] == [entry.key for entry in before]
    assert all(field(top.history[rank], 154, 28) == model.COUNT_MAX for rank in range(k))
    result = top.descriptor(1, flows[k], 16383, 1, 0)
    assert result.candidate is not None
    assert list_view(top) == [(flows[k], 5 * 16383 + 16383)]


def test_list_update_when_count_falls():
    top = sampling_top()
    flow_x, flow_z = keys_on_index(2)
    flow_y, flow_w = keys_on_distinct_indexes(2, start=0x7000, avoid=(model.signature(flow_x)[0],))

    # Place X first with 10,000 and Y second with 8,000
    top.descriptor(2, flow_x, 5000, 1, 1)
    top.descriptor(2, flow_x, 5000, 1, 1)
    top.descriptor(2, flow_y, 4000, 1, 2)
    top.descriptor(2, flow_y, 4000, 1, 2)
    assert list_view(top) == [(flow_x, 10000), (flow_y, 8000)]

    # Cut X's table count to 4,000 with four 1,500-byte misses
    for _ in range(4):
        result = top.descriptor(2, flow_z, 1500, 1, 3)
        assert result.candidate is None and not result.vote.replace
    index_x, tag_x = model.signature(flow_x)
    assert top.pipes[2].table[index_x] == model.VoteEntry(tag_x, 4000, 0)
    assert list_view(top) == [(flow_x, 10000), (flow_y, 8000)]

    # Check that a 100-byte hit moves X below Y
    result = top.descriptor(2, flow_x, 100, 1, 1)
    assert result.vote.hit and result.candidate.count == 4100
    assert list_view(top) == [(flow_y, 8000), (flow_x, 4100)]

    # Check that a new flow with 5,000 lands between them
    top.descriptor(2, flow_w, 5000, 1, 4)
    assert list_view(top) == [(flow_y, 8000), (flow_w, 5000), (flow_x, 4100)]
    assert top.floor == 0


def test_list_placement_rule():
    def candidate(pipe, index, count):
        return model.ListEntry(pipe, index, 0x100 + index, 0, index, count)

    # Check ties keep arrival order, and an update goes after its equals
    entries = []
    for index, count in [(1, 50), (2, 50), (3, 70), (4, 50)]:
        entries = model.list_update(entries, candidate(0, index, count), 4)
    assert [entry.index for entry in entries] == [3, 1, 2, 4]
    entries = model.list_update(entries, candidate(0, 1, 50), 4)
    assert [entry.index for entry in entries] == [3, 2, 4, 1]
    entries = model.list_update(entries, candidate(0, 3, 50), 4)
    assert [entry.index for entry in entries] == [2, 4, 1, 3]
    assert model.list_floor(entries, 4) == 50 and model.list_floor(entries, 5) == 0

    # Check insertion only above entry K, and the match on pipe, index and tag
    assert model.list_update(entries, candidate(1, 9, 50), 4) == entries
    entries = model.list_update(entries, candidate(1, 9, 51), 4)
    assert [(entry.pipe, entry.index) for entry in entries] == [(1, 9), (0, 2), (0, 4), (0, 1)]
    other_tag = candidate(1, 9, 60)._replace(tag=0x999)
    entries = model.list_update(entries, other_tag, 4)
    assert [(entry.index, entry.tag) for entry in entries][:2] == [(9, 0x999), (9, 0x109)]

    # Compare random streams with a sort by count and offer time
    rng = random.Random(5)
    for k in (8, 16, 24):
        reference = ReferenceList(k)
        entries = []
        for _ in range(4000):
            offer = model.ListEntry(rng.randrange(4), rng.randrange(12), rng.randrange(2),
                                    0, 0, rng.choice([rng.randrange(1, 40), 20]))
            entries = model.list_update(entries, offer, k)
            reference.offer(offer)
            assert entries == reference.ordered()
            assert len(entries) <= k


def test_history_row_layout():
    entry = model.ListEntry(pipe=3, index=0x1A5, tag=0xDEADBEEF, queue=0x55,
                            key=(1 << 103) | 0x123456789, count=model.COUNT_MAX)
    row = model.history_row(entry, 23, 0xBEEF, 0xCAFE)
    assert field(row, 0, 2) == 3
    assert field(row, 2, 9) == 0x1A5
    assert field(row, 11, 32) == 0xDEADBEEF
    assert field(row, 43, 7) == 0x55
    assert field(row, 50, 104) == entry.key
    assert field(row, 154, 28) == model.COUNT_MAX
    assert field(row, 182, 1) == 1
    assert field(row, 183, 5) == 23
    assert field(row, 188, 16) == 0xBEEF
    assert field(row, 204, 16) == 0xCAFE
    assert row >> 220 == 0

    empty = model.history_row(None, 4, 0x1234, 2)
    assert field(empty, 0, 182) == 0 and field(empty, 182, 1) == 0
    assert field(empty, 183, 5) == 4 and field(empty, 188, 16) == 0x1234
    assert field(empty, 204, 16) == 2


def test_epochs_and_interrupt():
    k = 24
    top = sampling_top(k)
    assert top.read(0x0004) == ((256 // k) << 16 | k, model.OKAY)
    assert top.read(0x0000) == (0x43435341, model.OKAY)
    top.write(0x000C, 1)
    top.set_time(0xFFF0)
    top.write(0x0010, 0x20)
    flow = keys_on_distinct_indexes(1)[0]

    # Check the end by the wrapped time base
    assert top.set_time(0x000F) is None
    top.descriptor(3, flow, 700, 1, 6)
    slot, rows = top.set_time(0x0010)
    assert slot == 0 and len(rows) == k
    assert top.epoch_done and top.irq
    assert top.read(0x0014) == (1 << 16 | 0, model.OKAY)
    assert field(top.history[0], 188, 16) == 0x0010 and field(top.history[0], 204, 16) == 1
    assert field(top.history[0], 0, 2) == 3 and field(top.history[0], 154, 28) == 700

    # Check write-1-to-clear and the interrupt enable
    top.write(0x0008, 0)
    assert top.irq
    top.write(0x0008, 1)
    assert not top.epoch_done and not top.irq
    assert top.read(0x0008) == (0, model.OKAY)

    # Check the ring of floor(256/K) slots
    time_base = 0x0010
    for epoch in range(2, 256 // k + 2):
        time_base += 0x20
        slot, _ = top.set_time(time_base)
        assert slot == (epoch - 1) % (256 // k)
    assert top.read(0x0014) == ((256 // k + 1) << 16 | 0, model.OKAY)
    assert field(top.history[0], 204, 16) == 256 // k + 1

    # Check the staged history read and stopped epochs
    top.write(0x0018, 0)
    words = [top.read(0x0020 + 4 * word)[0] for word in range(8)]
    assert sum(word << (32 * number) for number, word in enumerate(words)) == top.history[0]
    top.write(0x0010, 0)
    assert top.set_time(time_base + 0x1000) is None

    # Check bus errors
    assert top.write(0x000C, 1, strobe=0x3) == model.SLVERR
    assert top.read(0x5000)[1] == model.SLVERR
    assert top.read(0x6000)[1] == model.SLVERR


def test_pipe_rings_and_counters():
    top = sampling_top()
    pipe = top.pipes[1]
    top.write(0x2100 + 4 * 70, 500)
    keys = keys_on_distinct_indexes(6, start=0x20000)
    top.set_time(0x7FF)

    # Fill queue 70 past four samples, one descriptor below threshold
    top.descriptor(1, keys[0], 100, 500, 70)
    for number, key in enumerate(keys[1:]):
        top.descriptor(1, key, 100 + number, 501, 70)
    assert pipe.ring_fill[70] == 4 and pipe.ring_pointer[70] == 1
    top.write(0x2080, 70 << 2 | 0)
    words = [top.read(0x2090 + 4 * word)[0] for word in range(4)]
    sample = sum(word << (32 * number) for number, word in enumerate(words))
    assert sample == model.ring_sample(keys[5], 104, 0x3FF)
    assert sample >> 24 == keys[5] and field(sample, 10, 14) == 104 and field(sample, 0, 10) == 0x3FF
    assert top.read(0x2084)[0] == 4 << 2 | 1

    # Check the counter copy and the vote peek
    top.tick(37)
    top.write(0x2000, 1)
    top.descriptor(1, keys[1], 100, 501, 70)
    values = {name: top.read(0x2300 + 4 * number)[0] for number, name in enumerate(model.COUNTER_NAMES)}
    assert values == {"DESCRIPTORS": 6, "DECISIONS": 5, "SAMPLES": 5, "SAMPLE_DROPS": 0,
                      "CANDIDATES": 5, "CANDIDATE_DROPS": 0, "HITS": 0, "MISSES": 5,
                      "REPLACEMENTS": 5, "STALE_MISSES": 0, "CYCLES": 37}
    assert pipe.counters["HITS"] == 1
    index, tag = model.signature(keys[1])
    top.write(0x20A0, index)
    assert top.read(0x20A4)[0] == tag
    assert top.read(0x20A8)[0] == 200 << 4
    assert top.pipes[0].counters["DESCRIPTORS"] == 0


def test_command_line_stream():
    lines = [
        "write 0x5100 0",
        "write 0x505C 0xFFFF",
        "time 5",
        "desc 0 0x1234 1500 1 0",
        "desc 0 0x1234 1500 1 0",
        "desc 2 0x99 64 0 0",
        "write 0x1000 1",
        "read 0x1318",
    ]
    output = []
    top = model.run_stream(lines, 16, output.append, decisions=True)
    assert output.count("DECISION pipe=0 band=7 rate=ffff draw=00000001 sampled=1") == 1
    assert sum(line.startswith("SAMPLE ") for line in output) == 2
    assert sum(line.startswith("CANDIDATE ") for line in output) == 2
    assert "READ address=1318 data=00000001 resp=0" in output
    assert any(line.startswith("LIST rank=0 pipe=0") and "count=3000" in line for line in output)
    assert "COUNTER pipe=2 DECISIONS=0" in output
    assert list_view(top) == [(0x1234, 3000)]
    try:
        model.run_stream(["bogus 1"], 16, output.append)
    except ValueError:
        pass
    else:
        raise AssertionError("unknown command accepted")


# Revision B

def aged_entry(age, tag=5, count=10000):
    entry = model.VoteEntry(tag, count, 0)
    for _ in range(age):
        entry = model.sweep_age(entry)
    return entry


def test_rev_b_stale_replacement():
    # Replace at age 15 whatever the count, and offer the newcomer
    result = model.vote_update(aged_entry(15), 6, 64, 0, "B")
    assert result.stale and result.replace and not result.hit
    assert result.entry == model.VoteEntry(6, 64, 0) and result.candidate == 64
    assert model.vote_update(aged_entry(15), 6, 64, 64, "B").candidate is None

    # Subtract at age 14, as in revision A
    result = model.vote_update(aged_entry(14), 6, 64, 0, "B")
    assert not result.stale and not result.replace
    assert result.entry == model.VoteEntry(5, 10000 - 64, 14) and result.candidate is None

    # Revision A still subtracts at age 15, and stays the default
    assert model.vote_update(aged_entry(15), 6, 64, 0) == model.vote_update(aged_entry(15), 6, 64, 0, "A")
    result = model.vote_update(aged_entry(15), 6, 64, 0)
    assert result.stale and not result.replace and result.entry.count == 10000 - 64

    # An empty entry of age 15 is no stale resident, and a hit at age 15 stays a hit
    assert not model.vote_update(model.VoteEntry(5, 0, 15), 6, 64, 0, "B").stale
    result = model.vote_update(aged_entry(15), 5, 64, 0, "B")
    assert result.hit and result.entry == model.VoteEntry(5, 10064, 0)

    # Reject an unknown stepping
    for bad in (lambda: model.Pipe(0, "C"), lambda: model.Top(16, "b")):
        try:
            bad()
        except ValueError:
            pass
        else:
            raise AssertionError("unknown revision accepted")


def test_rev_b_sweep_then_miss():
    # The sweep's visit that takes the age to 15 comes before the miss, as forwarding orders them
    for revision, replaced in (("A", False), ("B", True)):
        top = sampling_top(revision=revision)
        pipe = top.pipes[0]
        resident, newcomer = keys_on_index(2)
        index, _ = model.signature(resident)
        _, new_tag = model.signature(newcomer)
        top.descriptor(0, resident, 10000, 1, 0)
        for _ in range(14):
            pipe.sweep_entry(index)
        top.descriptor(0, newcomer, 64, 1, 0)
        assert pipe.table[index].age == 14 and pipe.table[index].count == 10000 - 64
        pipe.sweep_entry(index)
        result = top.descriptor(0, newcomer, 64, 1, 0)
        assert result.vote.stale
        if replaced:
            assert pipe.table[index] == model.VoteEntry(new_tag, 64, 0)
        else:
            assert pipe.table[index].count == 10000 - 128 and pipe.table[index].age == 15
        assert pipe.counters["STALE_MISSES"] == 1
        assert pipe.counters["REPLACEMENTS"] == 1 + int(replaced)


def test_rev_b_two_misses_in_a_row():
    top = sampling_top(revision="B")
    pipe = top.pipes[0]
    resident, first, second = keys_on_index(3)
    index, _ = model.signature(resident)
    _, first_tag = model.signature(first)
    top.descriptor(0, resident, 5000, 1, 0)
    for _ in range(20):
        pipe.sweep_pass()

    # The second miss sees the replacement at age 0 and subtracts
    top.descriptor(0, first, 800, 1, 0)
    result = top.descriptor(0, second, 300, 1, 0)
    assert not result.vote.stale and not result.vote.replace and result.candidate is None
    assert pipe.table[index] == model.VoteEntry(first_tag, 500, 0)
    assert pipe.counters["STALE_MISSES"] == 1 and pipe.counters["REPLACEMENTS"] == 2

    # A replacement and a hit by the same newcomer
    for _ in range(15):
        pipe.sweep_pass()
    top.descriptor(0, second, 900, 1, 0)
    result = top.descriptor(0, second, 900, 1, 0)
    assert result.vote.hit and result.candidate.count == 1800
    assert pipe.counters["STALE_MISSES"] == 2 and pipe.counters["REPLACEMENTS"] == 3
    assert pipe.counters["STALE_MISSES"] <= pipe.counters["REPLACEMENTS"]

    # A hit returns the age to 0, so a miss right after it subtracts
    for _ in range(15):
        pipe.sweep_pass()
    top.descriptor(0, second, 100, 1, 0)
    result = top.descriptor(0, first, 40, 1, 0)
    assert not result.vote.stale and pipe.table[index].count == 1860


def test_rev_b_replacement_candidate():
    top = sampling_top(revision="B")
    resident, newcomer = keys_on_index(2)
    index, old_tag = model.signature(resident)
    _, new_tag = model.signature(newcomer)
    top.descriptor(1, resident, 9000, 1, 3)
    top.pipes[1].sweep_pass()
    for _ in range(15):
        top.pipes[1].sweep_entry(index)
    result = top.descriptor(1, newcomer, 700, 1, 4)
    assert result.candidate == model.ListEntry(1, index, new_tag, 4, newcomer, 700)

    # The old flow's entry stays listed until an epoch ends
    assert [(entry.tag, entry.count) for entry in top.entries] == [(old_tag, 9000), (new_tag, 700)]
    slot, rows = top.end_epoch()
    assert field(rows[1], 11, 32) == new_tag and field(rows[1], 154, 28) == 700


def test_rev_b_history_overrun():
    top = sampling_top(revision="B")
    top.write(0x0010, 0x10)

    # Set when an epoch ends while the last one's EPOCH_DONE is set
    top.set_time(0x10)
    assert top.read(0x0008) == (1, model.OKAY)
    top.set_time(0x20)
    assert top.read(0x0008) == (3, model.OKAY)

    # Clear by writing 1 to bit 1 alone
    top.write(0x0008, 1)
    assert top.read(0x0008) == (2, model.OKAY)
    top.write(0x0008, 0)
    top.write(0x0008, 0xFFFFFFFD)
    assert top.read(0x0008) == (2, model.OKAY)
    top.write(0x0008, 2)
    assert top.read(0x0008) == (0, model.OKAY)
    assert not top.irq or top.irq_enable

    # No set without a pending EPOCH_DONE
    top.set_time(0x30)
    assert top.read(0x0008) == (1, model.OKAY)

    # Set and clear in one cycle: the set wins
    top.status_write(2, epoch_end=True)
    assert top.read(0x0008) == (3, model.OKAY)

    # A clear of EPOCH_DONE in the snapshot's cycle comes too late to prevent the set
    top.write(0x0008, 3)
    top.set_time(0x40)
    top.status_write(1, epoch_end=True)
    assert top.history_overrun

    # A clear of EPOCH_DONE one step earlier prevents it
    top.write(0x0008, 3)
    top.set_time(0x50)
    top.write(0x0008, 1)
    top.status_write(0, epoch_end=True)
    assert not top.history_overrun

    # axi_rst_n keeps the flags, rst_n clears them and keeps the history rows
    top.status_write(0, epoch_end=True)
    assert top.read(0x0008) == (3, model.OKAY)
    top.reset("axi")
    assert top.read(0x0008) == (3, model.OKAY)
    history = list(top.history)
    top.reset("core")
    assert top.read(0x0008) == (0, model.OKAY) and top.history == history
    assert top.revision == "B" and top.read(0x0014) == (0, model.OKAY)

    # Revision A keeps bit 1 at 0 and ignores writes to it
    top = sampling_top()
    top.write(0x0010, 0x10)
    top.set_time(0x10)
    top.set_time(0x20)
    top.status_write(2, epoch_end=True)
    assert top.read(0x0008) == (1, model.OKAY)


def test_rev_b_command_line():
    resident, newcomer = keys_on_index(2)
    lines = ["write 0x5100 0", "write 0x505C 0xFFFF", f"desc 0 {resident} 5000 1 0"]
    lines += ["sweep 0"] * 15
    lines += [f"desc 0 {newcomer} 64 1 0", "write 0x0010 1", "time 1", "time 2", "read 0x0008"]
    for revision, replace, status in (("A", 0, 1), ("B", 1, 3)):
        output = []
        model.run_stream(lines, 16, output.append, revision=revision)
        votes = [line for line in output if line.startswith("VOTE")]
        assert f"replace={replace} stale=1" in votes[-1], votes[-1]
        assert f"READ address=0008 data={status:08x} resp=0" in output


# Runner

def main(names):
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    if names:
        unknown = set(names) - {name for name, _ in tests}
        if unknown:
            print(f"unknown tests: {' '.join(sorted(unknown))}")
            return 2
        tests = [(name, value) for name, value in tests if name in names]
    failed = []
    for name, test in tests:
        print(f"RUN  {name}", flush=True)
        started = time.time()
        try:
            test()
        except Exception as error:
            failed.append(name)
            where = traceback.extract_tb(error.__traceback__)[-1]
            print(f"FAIL {name}: {type(error).__name__} {error} "
                  f"at line {where.lineno}: {where.line}", flush=True)
        else:
            print(f"PASS {name} ({time.time() - started:.1f} s)", flush=True)
    print(f"{len(tests) - len(failed)} of {len(tests)} passed")
    print("MODEL TESTS FAIL" if failed else "MODEL TESTS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
