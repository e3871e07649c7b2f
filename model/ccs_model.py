#!/usr/bin/env python3
"""Congestion-culprit sampler reference model

Transaction-level model of ccs_pipe and ccs_top.  It is exact for every
function below, and abstracts timing: a sampled descriptor is voted at
once, every candidate reaches the list at once with the floor of that
moment, the sample FIFO and the candidate buffer never drop or coalesce,
and a snapshot is written in one step.

Revision A is the default. Revision B (revision="B" on Pipe and Top, --revision B
on the command line) replaces a stale resident at once and keeps the sticky
history-overrun flag in STATUS bit 1.

Functions
    signature(key) -> (index, tag)
    lfsr_step(state), lfsr_advance(state), Lfsr (load, draw, state)
    band_of(depth, registers), sample_decision(depth, length, queue,
        registers, lfsr) -> Decision
    vote_update(entry, tag, length, floor, revision) -> VoteResult
    sweep_age(entry) -> VoteEntry
    list_update(entries, candidate, k) -> list, list_floor(entries, k)
    ring_sample(key, length, stamp), history_row(entry, rank, stamp,
        sequence) -> int

Classes
    Pipe: descriptor(), write(), read(), sweep_pass(), tick(), counters
    Top: descriptor(), set_time(), end_epoch(), write(), read(), tick(),
        entries, history, floor, irq

Command line
    python3 model/ccs_model.py [--k K] [--revision A|B] [--decisions] STREAM
"""

import argparse
import functools
import sys
from dataclasses import dataclass, field
from typing import NamedTuple, Optional

KEY_BITS = 104
SIG_BITS = 41
SIG_POLY = 0x05A3C96E1D7
INDEX_BITS = 9
ENTRIES = 1 << INDEX_BITS

LFSR_BITS = 64
LFSR_MASK = (1 << LFSR_BITS) - 1
LFSR_TAPS = 0xBE1DBBA2C6790FA5
DRAW_BITS = 30
DRAW_MASK = (1 << DRAW_BITS) - 1
ADVANCE_STEPS = 64
RATE_ALL = 0xFFFF
REVISIONS = ("A", "B")

COUNT_MAX = (1 << 28) - 1
AGE_MAX = 15
QUEUES = 128
SLOTS = 4
BANDS = 8
HISTORY_ROWS = 256

COUNTER_NAMES = (
    "DESCRIPTORS", "DECISIONS", "SAMPLES", "SAMPLE_DROPS", "CANDIDATES",
    "CANDIDATE_DROPS", "HITS", "MISSES", "REPLACEMENTS", "STALE_MISSES",
    "CYCLES",
)


# Signature

@functools.lru_cache(maxsize=1 << 16)
def signature(key):
    """Return (index, tag) of a 104-bit key by the 41-bit CRC."""
    mask = (1 << SIG_BITS) - 1
    crc = 0
    for bit in range(KEY_BITS - 1, -1, -1):
        feedback = (key >> bit & 1) ^ (crc >> (SIG_BITS - 1) & 1)
        crc = (crc << 1) & mask
        if feedback:
            crc ^= SIG_POLY
    return crc & (ENTRIES - 1), crc >> INDEX_BITS


# LFSR

def lfsr_step(state, taps=LFSR_TAPS):
    feedback = (state & taps).bit_count() & 1
    return ((state << 1) & LFSR_MASK) | feedback


def _advance_tables():
    columns = []
    for bit in range(LFSR_BITS):
        state = 1 << bit
        for _ in range(ADVANCE_STEPS):
            state = lfsr_step(state)
        columns.append(state)
    tables = []
    for base in range(0, LFSR_BITS, 8):
        table = [0] * 256
        for value in range(1, 256):
            low = value & -value
            table[value] = table[value ^ low] ^ columns[base + low.bit_length() - 1]
        tables.append(table)
    return tables


_ADVANCE = _advance_tables()


def lfsr_advance(state):
    """Return the state 64 single steps later (the RTL's XOR network)."""
    result = 0
    for table in _ADVANCE:
        result ^= table[state & 0xFF]
        state >>= 8
    return result


class Lfsr:
    def __init__(self):
        self.state = 1

    def load(self, seed):
        self.state = (seed & LFSR_MASK) or 1

    def draw(self):
        value = self.state & DRAW_MASK
        self.state = lfsr_advance(self.state)
        return value


# Sampler

@dataclass
class PipeRegisters:
    thresholds: list = field(default_factory=lambda: [0xFFFFF] * QUEUES)
    band_bounds: list = field(default_factory=lambda: [0] * (BANDS - 1))
    rates: list = field(default_factory=lambda: [0] * BANDS)
    seed_low: int = 0
    seed_high: int = 0
    sweep_period: int = 0


class Decision(NamedTuple):
    congested: bool
    band: Optional[int]
    rate: Optional[int]
    draw: Optional[int]
    sampled: bool


def band_of(depth, registers):
    return sum(depth >= bound for bound in registers.band_bounds)


def sample_decision(depth, length, queue, registers, lfsr):
    """Decide one descriptor. A draw is taken only when it is congested."""
    if depth <= registers.thresholds[queue]:
        return Decision(False, None, None, None, False)
    band = band_of(depth, registers)
    rate = registers.rates[band]
    draw = lfsr.draw()
    sampled = rate == RATE_ALL or draw < length * rate
    return Decision(True, band, rate, draw, sampled)


def ring_sample(key, length, stamp):
    return (key << 24) | (length << 10) | (stamp & 0x3FF)


# Vote table

class VoteEntry(NamedTuple):
    tag: int = 0
    count: int = 0
    age: int = 0

    def pack(self):
        return (self.tag << 32) | (self.count << 4) | self.age

    @classmethod
    def unpack(cls, word):
        return cls(word >> 32 & 0xFFFFFFFF, word >> 4 & COUNT_MAX, word & 0xF)


class VoteResult(NamedTuple):
    entry: VoteEntry
    hit: bool
    replace: bool
    stale: bool
    candidate: Optional[int]


def vote_update(entry, tag, length, floor, revision="A"):
    """Apply one sample; candidate is the new count when one is offered."""
    if entry.count != 0 and entry.tag == tag:
        count = min(entry.count + length, COUNT_MAX)
        return VoteResult(VoteEntry(tag, count, 0), True, False, False,
                          count if count > floor else None)
    stale = entry.count != 0 and entry.age == AGE_MAX

    # Revision B replaces a stale resident whatever its count
    if entry.count <= length or (revision == "B" and stale):
        return VoteResult(VoteEntry(tag, length, 0), False, True, stale,
                          length if length > floor else None)
    return VoteResult(entry._replace(count=entry.count - length), False, False, stale, None)


def sweep_age(entry):
    return entry._replace(age=min(entry.age + 1, AGE_MAX))


# Top-k list

class ListEntry(NamedTuple):
    pipe: int
    index: int
    tag: int
    queue: int
    key: int
    count: int


def _place(entries, candidate):
    position = sum(entry.count >= candidate.count for entry in entries)
    return entries[:position] + [candidate] + entries[position:]


def list_update(entries, candidate, k):
    """Return the list after one candidate, by the placement rule."""
    entries = list(entries)
    for position, entry in enumerate(entries):
        if (entry.pipe, entry.index, entry.tag) == (candidate.pipe, candidate.index, candidate.tag):
            return _place(entries[:position] + entries[position + 1:], candidate)
    if len(entries) < k:
        return _place(entries, candidate)
    if candidate.count > entries[k - 1].count:
        return _place(entries[:k - 1], candidate)
    return entries


def list_floor(entries, k):
    return entries[k - 1].count if len(entries) >= k else 0


def history_row(entry, rank, stamp, sequence):
    """Return one 256-bit history row; entry None gives an invalid row."""
    row = (rank << 183) | ((stamp & 0xFFFF) << 188) | ((sequence & 0xFFFF) << 204)
    if entry is not None:
        row |= entry.pipe & 0x3
        row |= entry.index << 2
        row |= entry.tag << 11
        row |= entry.queue << 43
        row |= entry.key << 50
        row |= entry.count << 154
        row |= 1 << 182
    return row


# Pipe

class PipeResult(NamedTuple):
    decision: Decision
    sample: Optional[int]
    slot: Optional[int]
    index: Optional[int]
    tag: Optional[int]
    vote: Optional[VoteResult]
    candidate: Optional[ListEntry]


class Pipe:
    def __init__(self, number=0, revision="A"):
        if revision not in REVISIONS:
            raise ValueError(f"revision {revision} is not one of {REVISIONS}")
        self.number = number
        self.revision = revision
        self.registers = PipeRegisters()
        self.lfsr = Lfsr()
        self.table = [VoteEntry()] * ENTRIES
        self.rings = [[0] * SLOTS for _ in range(QUEUES)]
        self.ring_pointer = [0] * QUEUES
        self.ring_fill = [0] * QUEUES
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.copies = dict.fromkeys(COUNTER_NAMES, 0)
        self.time_base = 0
        self.ring_select = 0
        self.ring_data = 0
        self.ring_info = 0
        self.vote_select = 0
        self.vote_data = VoteEntry()

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF

    def tick(self, cycles=1):
        self.count("CYCLES", cycles)

    def descriptor(self, key, length, depth, queue, floor=0):
        """Take one valid descriptor, stamped with time_base[9:0]."""
        self.count("DESCRIPTORS")
        decision = sample_decision(depth, length, queue, self.registers, self.lfsr)
        if decision.congested:
            self.count("DECISIONS")
        if not decision.sampled:
            return PipeResult(decision, None, None, None, None, None, None)
        self.count("SAMPLES")

        # Write the ring
        sample = ring_sample(key, length, self.time_base)
        slot = self.ring_pointer[queue]
        self.rings[queue][slot] = sample
        self.ring_pointer[queue] = (slot + 1) % SLOTS
        self.ring_fill[queue] = min(self.ring_fill[queue] + 1, SLOTS)

        # Vote
        index, tag = signature(key)
        vote = vote_update(self.table[index], tag, length, floor, self.revision)
        self.table[index] = vote.entry
        self.count("HITS" if vote.hit else "MISSES")
        if vote.replace:
            self.count("REPLACEMENTS")
        if vote.stale:
            self.count("STALE_MISSES")
        candidate = None
        if vote.candidate is not None:
            self.count("CANDIDATES")
            candidate = ListEntry(self.number, index, tag, queue, key, vote.candidate)
        return PipeResult(decision, sample, slot, index, tag, vote, candidate)

    def sweep_pass(self):
        self.table = [sweep_age(entry) for entry in self.table]

    def sweep_entry(self, index):
        self.table[index] = sweep_age(self.table[index])

    def copy_counters(self):
        self.copies = dict(self.counters)

    def write(self, address, value):
        registers = self.registers
        if address == 0x000:
            if value & 1:
                self.copy_counters()
        elif address == 0x008:
            registers.seed_low = value & 0xFFFFFFFF
        elif address == 0x00C:
            registers.seed_high = value & 0xFFFFFFFF
            self.lfsr.load(registers.seed_high << 32 | registers.seed_low)
        elif address == 0x010:
            registers.sweep_period = value & 0xFFFFFF
        elif 0x020 <= address <= 0x038:
            registers.band_bounds[(address - 0x020) >> 2] = value & 0xFFFFF
        elif 0x040 <= address <= 0x05C:
            registers.rates[(address - 0x040) >> 2] = value & 0xFFFF
        elif address == 0x080:
            self.ring_select = value & 0x1FF
            queue, slot = self.ring_select >> 2, self.ring_select & 3
            self.ring_data = self.rings[queue][slot]
            self.ring_info = self.ring_fill[queue] << 2 | self.ring_pointer[queue]
        elif address == 0x0A0:
            self.vote_select = value & 0x1FF
            self.vote_data = self.table[self.vote_select]
        elif 0x100 <= address <= 0x2FC:
            registers.thresholds[(address - 0x100) >> 2] = value & 0xFFFFF

    def read(self, address):
        registers = self.registers
        if address == 0x008:
            return registers.seed_low
        if address == 0x00C:
            return registers.seed_high
        if address == 0x010:
            return registers.sweep_period
        if 0x020 <= address <= 0x038:
            return registers.band_bounds[(address - 0x020) >> 2]
        if 0x040 <= address <= 0x05C:
            return registers.rates[(address - 0x040) >> 2]
        if address == 0x080:
            return self.ring_select
        if address == 0x084:
            return self.ring_info
        if 0x090 <= address <= 0x09C:
            return self.ring_data >> (32 * ((address - 0x090) >> 2)) & 0xFFFFFFFF
        if address == 0x0A0:
            return self.vote_select
        if address == 0x0A4:
            return self.vote_data.tag
        if address == 0x0A8:
            return self.vote_data.count << 4 | self.vote_data.age
        if 0x100 <= address <= 0x2FC:
            return registers.thresholds[(address - 0x100) >> 2]
        if 0x300 <= address <= 0x328:
            return self.copies[COUNTER_NAMES[(address - 0x300) >> 2]]
        return 0


# Top

OKAY = 0
SLVERR = 2
TOP_ID = 0x43435341


class Top:
    def __init__(self, k=16, revision="A"):
        if not 8 <= k <= 24:
            raise ValueError(f"K {k} outside 8..24")
        if revision not in REVISIONS:
            raise ValueError(f"revision {revision} is not one of {REVISIONS}")
        self.k = k
        self.revision = revision
        self.epochs = HISTORY_ROWS // k
        self.pipes = [Pipe(number, revision) for number in range(4)]
        self.entries = []
        self.history = [0] * HISTORY_ROWS
        self.time_base = 0
        self.epoch_length = 0
        self.epoch_start = 0
        self.sequence = 0
        self.next_slot = 0
        self.last_slot = 0
        self.epoch_done = False
        self.history_overrun = False
        self.irq_enable = False
        self.hist_select = 0
        self.hist_data = 0

    @property
    def floor(self):
        return list_floor(self.entries, self.k)

    @property
    def irq(self):
        return self.epoch_done and self.irq_enable

    def tick(self, cycles=1):
        for pipe in self.pipes:
            pipe.tick(cycles)

    def descriptor(self, pipe, key, length, depth, queue):
        result = self.pipes[pipe].descriptor(key, length, depth, queue, self.floor)
        if result.candidate is not None:
            self.entries = list_update(self.entries, result.candidate, self.k)
        return result

    def set_time(self, time_base):
        """Drive time_base, ending an epoch when its length has passed."""
        self.time_base = time_base & 0xFFFF
        for pipe in self.pipes:
            pipe.time_base = self.time_base & 0x3FF
        elapsed = (self.time_base - self.epoch_start) & 0xFFFF
        if self.epoch_length and elapsed >= self.epoch_length:
            return self.end_epoch()
        return None

    def end_epoch(self, pending=None):
        """Write the list into the next history slot and clear it.

        pending is EPOCH_DONE as the snapshot sees it, by default the flag now.
        """
        if pending is None:
            pending = self.epoch_done
        self.epoch_start = self.time_base
        self.sequence = (self.sequence + 1) & 0xFFFF
        slot = self.next_slot
        rows = []
        for rank in range(self.k):
            entry = self.entries[rank] if rank < len(self.entries) else None
            row = history_row(entry, rank, self.time_base, self.sequence)
            self.history[slot * self.k + rank] = row
            rows.append(row)
        self.last_slot = slot
        self.next_slot = (slot + 1) % self.epochs
        self.entries = []

        # Revision B flags a snapshot taken while the last epoch's EPOCH_DONE is still set
        if self.revision == "B" and pending:
            self.history_overrun = True
        self.epoch_done = True
        return slot, rows

    def status_write(self, value, epoch_end=False):
        """Write STATUS, write 1 to clear. With epoch_end an epoch ends in the write's cycle.

        The snapshot then sees EPOCH_DONE as it was before the write, and its set
        of the overrun flag wins over the write's clear.
        """
        pending = self.epoch_done
        if value & 1:
            self.epoch_done = False
        if self.revision == "B" and value & 2:
            self.history_overrun = False
        if epoch_end:
            return self.end_epoch(pending)
        return None

    def reset(self, domain):
        """Apply rst_n ("core") or axi_rst_n ("axi") alone. The history macros keep their rows."""
        if domain == "axi":
            return
        if domain != "core":
            raise ValueError(f"unknown reset {domain!r}")
        history = self.history
        self.__init__(self.k, self.revision)
        self.history = history

    def write(self, address, value, strobe=0xF):
        if strobe != 0xF:
            return SLVERR
        if address == 0x0008:
            self.status_write(value)
            return OKAY
        if address == 0x000C:
            self.irq_enable = bool(value & 1)
            return OKAY
        if address == 0x0010:
            self.epoch_length = value & 0xFFFF
            self.epoch_start = self.time_base
            return OKAY
        if address == 0x0018:
            self.hist_select = value & 0xFF
            self.hist_data = self.history[self.hist_select]
            return OKAY
        if 0x1000 <= address <= 0x4FFF:
            self.pipes[(address >> 12) - 1].write(address & 0xFFF, value)
            return OKAY
        if 0x5000 <= address <= 0x5FFF:
            for pipe in self.pipes:
                pipe.write(address & 0xFFF, value)
            return OKAY
        if address in (0x0000, 0x0004, 0x0014, 0x0040, 0x0044) or 0x0020 <= address <= 0x003C:
            return OKAY
        return SLVERR

    def read(self, address):
        """Return (data, resp) of one AXI read."""
        if address == 0x0000:
            return TOP_ID, OKAY
        if address == 0x0004:
            return self.epochs << 16 | self.k, OKAY
        if address == 0x0008:
            return int(self.history_overrun) << 1 | int(self.epoch_done), OKAY
        if address == 0x000C:
            return int(self.irq_enable), OKAY
        if address == 0x0010:
            return self.epoch_length, OKAY
        if address == 0x0014:
            return self.sequence << 16 | self.last_slot, OKAY
        if address == 0x0018:
            return self.hist_select, OKAY
        if 0x0020 <= address <= 0x003C:
            return self.hist_data >> (32 * ((address - 0x0020) >> 2)) & 0xFFFFFFFF, OKAY
        if address == 0x0040:
            return self.floor, OKAY
        if address == 0x0044:
            return len(self.entries), OKAY
        if 0x1000 <= address <= 0x4FFF:
            return self.pipes[(address >> 12) - 1].read(address & 0xFFF), OKAY
        return 0, SLVERR


# Command line

def _number(text):
    return int(text, 0)


def run_stream(lines, k, out, decisions=False, revision="A"):
    top = Top(k, revision)
    for line_number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        command, arguments = words[0], [_number(word) for word in words[1:]]
        if command == "desc":
            pipe, key, length, depth, queue = arguments
            result = top.descriptor(pipe, key, length, depth, queue)
            decision = result.decision
            if decisions and decision.congested:
                out(f"DECISION pipe={pipe} band={decision.band} rate={decision.rate:04x} "
                    f"draw={decision.draw:08x} sampled={int(decision.sampled)}")
            if result.sample is not None:
                vote = result.vote
                out(f"SAMPLE pipe={pipe} queue={queue} slot={result.slot} "
                    f"stamp={top.time_base & 0x3FF} length={length} key={key:026x}")
                out(f"VOTE pipe={pipe} index={result.index} tag={result.tag:08x} "
                    f"hit={int(vote.hit)} replace={int(vote.replace)} stale={int(vote.stale)} "
                    f"count={vote.entry.count} age={vote.entry.age}")
            if result.candidate is not None:
                candidate = result.candidate
                out(f"CANDIDATE pipe={pipe} index={candidate.index} tag={candidate.tag:08x} "
                    f"queue={candidate.queue} count={candidate.count} key={key:026x}")
        elif command == "time":
            ended = top.set_time(arguments[0])
            if ended is not None:
                _print_epoch(top, ended, out)
        elif command == "epoch":
            _print_epoch(top, top.end_epoch(), out)
        elif command == "write":
            resp = top.write(arguments[0], arguments[1])
            out(f"WRITE address={arguments[0]:04x} resp={resp}")
        elif command == "read":
            data, resp = top.read(arguments[0])
            out(f"READ address={arguments[0]:04x} data={data:08x} resp={resp}")
        elif command == "sweep":
            top.pipes[arguments[0]].sweep_pass()
        elif command == "tick":
            top.tick(arguments[0])
        elif command == "dump":
            _print_state(top, out)
        else:
            raise ValueError(f"line {line_number}: unknown command {command!r}")
    _print_state(top, out)
    return top


def _print_epoch(top, ended, out):
    slot, rows = ended
    out(f"EPOCH sequence={top.sequence} slot={slot} stamp={top.time_base} irq={int(top.irq)}")
    for rank, row in enumerate(rows):
        out(f"HISTORY row={slot * top.k + rank} data={row:064x}")


def _print_state(top, out):
    for rank, entry in enumerate(top.entries):
        out(f"LIST rank={rank} pipe={entry.pipe} index={entry.index} tag={entry.tag:08x} "
            f"queue={entry.queue} count={entry.count} key={entry.key:026x}")
    out(f"FLOOR {top.floor}")
    for pipe in top.pipes:
        for name in COUNTER_NAMES:
            out(f"COUNTER pipe={pipe.number} {name}={pipe.counters[name]}")


def main():
    parser = argparse.ArgumentParser(description="Congestion-culprit sampler reference model")
    parser.add_argument("stream", help="descriptor and register stream, '-' for stdin")
    parser.add_argument("--k", type=int, default=16, help="list depth K (8..24)")
    parser.add_argument("--decisions", action="store_true", help="print every draw")
    parser.add_argument("--revision", choices=REVISIONS, default="A", help="stepping, A by default")
    args = parser.parse_args()
    handle = sys.stdin if args.stream == "-" else open(args.stream)
    with handle:
        run_stream(handle, args.k, print, args.decisions, args.revision)
    return 0


if __name__ == "__main__":
    sys.exit(main())
