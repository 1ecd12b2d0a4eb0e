# Dammam-SGE reference model

import re
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "sge_pkg.sv"
OPEN_BATCHES_RANGE = (2, 3)


class ModelError(Exception):
    pass


def package_open_batches(path=PACKAGE):
    """OPEN_BATCHES as the RTL package sets it."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    match = re.search(r"localparam\s+int\s+OPEN_BATCHES\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ModelError(f"{path} sets no OPEN_BATCHES")
    value = int(match.group(1))
    if not OPEN_BATCHES_RANGE[0] <= value <= OPEN_BATCHES_RANGE[1]:
        raise ModelError(f"OPEN_BATCHES {value} lies outside {OPEN_BATCHES_RANGE[0]} to {OPEN_BATCHES_RANGE[1]}")
    return value


OPEN_BATCHES = package_open_batches()
SLICES = 4
ELEMENTS = 16
MASKS = 1024
FILL_MASKS = 32
MAX_CREDITS = 64

ADDRESS_MASK = (1 << 34) - 1
ELEMENT_COUNT_MASK = (1 << 30) - 1
LINE_COUNT_MASK = (1 << 16) - 1
WORD_MASK = (1 << 32) - 1

# Lines of a run entry take indices with bit 25 set, single data lines their entry index
RUN_FLAG = 1 << 25
RUN_ENTRIES = 1 << 15

BASE_SET, OPEN, FILL, GATHER, CLOSE = 1, 2, 3, 4, 5

ERROR_KIND = 1
ERROR_FIELD = 2
ERROR_SLOT_BUSY = 3
ERROR_SLOT_NOT_OPEN = 4
ERROR_BATCH_NOT_SET = 5
ERROR_BATCH_OPEN = 6
ERROR_SLICE_FAILED = 7

WRONG_TAG = 1
NO_CREDIT = 2

RECORD_CLOSE = 1
RECORD_DESCRIPTOR_ERROR = 8
RECORD_SLICE_ERROR = 9


@dataclass(frozen=True)
class Descriptor:
    kind: int
    slice: int = 0
    slot: int = 0
    batch: int = 0
    base: int = 0
    tag: int = 0
    count: int = 0
    noise: int = 0

    def encode(self):
        value = (self.kind & 0xF) << 124
        value |= (self.slice & 0x3) << 122
        value |= (self.slot & 0x3) << 120
        value |= (self.batch & 0xFF) << 112
        value |= (self.base & ADDRESS_MASK) << 78
        value |= (self.tag & 0x3FF) << 64
        value |= self.count & 0x3FF

        # Put noise into the bits that no kind uses
        value |= (self.noise & 0xF) << 74
        value |= ((self.noise >> 4) & ((1 << 54) - 1)) << 10
        return value

    @classmethod
    def decode(cls, value):
        noise = (value >> 74) & 0xF
        noise |= ((value >> 10) & ((1 << 54) - 1)) << 4
        return cls(kind=(value >> 124) & 0xF, slice=(value >> 122) & 0x3,
                   slot=(value >> 120) & 0x3, batch=(value >> 112) & 0xFF,
                   base=(value >> 78) & ADDRESS_MASK, tag=(value >> 64) & 0x3FF,
                   count=value & 0x3FF, noise=noise)

    def line_tags(self):
        """Tags of the lines that the controller returns for this descriptor."""
        if self.kind == FILL:
            return [self.tag]
        if self.kind == GATHER:
            return [(self.tag + index) % MASKS for index in range(self.count + 1)]
        return []


# Data elements

def mix(value):
    value = (value * 0x9E3779B1) & WORD_MASK
    value ^= value >> 16
    value = (value * 0x85EBCA77) & WORD_MASK
    value ^= value >> 13
    return value


def element(stream, index, position):
    """Element of a data line, unique over stream, line index and position."""
    return mix((stream << 30) | ((index & 0x3FFFFFF) << 4) | position)


def data_elements(stream, index):
    return tuple(element(stream, index, position) for position in range(ELEMENTS))


def run_index(entry, offset):
    """Line index of line offset of a run entry, apart from every single data line of the stream."""
    if entry >= RUN_ENTRIES or offset >= MASKS:
        raise ModelError(f"run entry {entry} line {offset} has no line index")
    return RUN_FLAG | (entry << 10) | offset


def pack_elements(elements):
    value = 0
    for position, item in enumerate(elements):
        value |= (item & WORD_MASK) << (32 * position)
    return value


def unpack_elements(value):
    return tuple((value >> (32 * position)) & WORD_MASK for position in range(ELEMENTS))


def pack_masks(masks):
    if len(masks) != FILL_MASKS:
        raise ModelError("a fill line carries 32 masks")
    value = 0
    for index, mask in enumerate(masks):
        value |= (mask & 0xFFFF) << (16 * index)
    return value


def unpack_masks(value):
    return [(value >> (16 * index)) & 0xFFFF for index in range(FILL_MASKS)]


# Return-stream lines

@dataclass
class Line:
    tag: int
    value: int
    credited: bool = True


# Completion records

def close_record(slot, batch, pad, lines, count):
    return ((RECORD_CLOSE << 60) | (slot << 58) | (batch << 50) | (pad << 46)
            | ((lines & LINE_COUNT_MASK) << 30) | (count & ELEMENT_COUNT_MASK))


def descriptor_error_record(code, descriptor):
    d = descriptor
    return ((RECORD_DESCRIPTOR_ERROR << 60) | (code << 56) | (d.kind << 52)
            | (d.slice << 50) | (d.slot << 48) | (d.batch << 40)
            | (d.tag << 30) | (d.count << 20))


def slice_error_record(code, slice_index):
    return (RECORD_SLICE_ERROR << 60) | (code << 56) | (slice_index << 50)


# Batch sessions

@dataclass
class Session:
    """One batch from its open to its close."""
    slot: int
    batch: int
    base: int
    count_before: int
    elements: list = field(default_factory=lambda: [[] for _ in range(SLICES)])
    runs: list = field(default_factory=lambda: [[] for _ in range(SLICES)])
    closed: bool = False
    full_lines: list = None
    residual: list = None
    tail_lines: int = 0
    pad: int = 0
    count_after: int = 0
    record: int = 0

    def add_run(self, slice_index, entry, lines):
        """Dense lines of one run entry; a session holds runs only, each slice's in consecutive entries."""
        runs = self.runs[slice_index]
        if any(self.elements) or (runs and runs[-1][0] + 1 != entry):
            raise ModelError(f"batch {self.batch}: runs must be the only lines and follow each other")
        runs.append((entry, lines))

    @property
    def dense(self):
        return any(self.runs)

    def run_lines(self, slice_index):
        return sum(lines for _, lines in self.runs[slice_index])

    def close(self):
        if self.dense and any(self.elements):
            raise ModelError(f"batch {self.batch}: runs must be the only lines")
        self.full_lines = []
        self.residual = []
        for items in self.elements:
            whole = len(items) // ELEMENTS * ELEMENTS
            self.full_lines.append([tuple(items[start:start + ELEMENTS])
                                    for start in range(0, whole, ELEMENTS)])
            self.residual.append(list(items[whole:]))
        held = sum(len(items) for items in self.residual)
        self.tail_lines = (held + ELEMENTS - 1) // ELEMENTS
        self.pad = (-held) % ELEMENTS
        self.count_after = (self.count_before + self.element_count) & ELEMENT_COUNT_MASK
        self.record = close_record(self.slot, self.batch, self.pad,
                                   self.line_count, self.count_after)
        self.closed = True

    @property
    def element_count(self):
        return sum(len(items) for items in self.elements) + ELEMENTS * sum(map(self.run_lines, range(SLICES)))

    def slice_full(self, slice_index):
        return len(self.full_lines[slice_index]) + self.run_lines(slice_index)

    @property
    def full_count(self):
        return sum(map(self.slice_full, range(SLICES)))

    @property
    def line_count(self):
        return self.full_count + self.tail_lines

    @property
    def next_address(self):
        return (self.base + self.line_count) & ADDRESS_MASK

    def address_range(self):
        return [(self.base + offset) & ADDRESS_MASK for offset in range(self.line_count)]

    def expected_full(self, slice_index):
        """Full lines of one slice in their order."""
        lines = list(self.full_lines[slice_index])
        for entry, count in self.runs[slice_index]:
            lines += [data_elements(slice_index, run_index(entry, offset)) for offset in range(count)]
        return lines

    def example_writes(self):
        """One legal set of writes: slices in order, tail in slice order."""
        lines = [line for index in range(SLICES) for line in self.expected_full(index)]
        tail = [item for per_slice in self.residual for item in per_slice]
        tail += [0] * self.pad
        lines += [tuple(tail[start:start + ELEMENTS]) for start in range(0, len(tail), ELEMENTS)]
        return dict(zip(self.address_range(), lines))


# Engine

class Engine:
    """Ports-level behaviour from one reset to the next."""

    def __init__(self, open_batches=OPEN_BATCHES):
        self.open_batches = open_batches
        self.slots = [None] * open_batches
        self.batches = {}
        self.masks = [[None] * MASKS for _ in range(SLICES)]
        self.streams = [deque() for _ in range(SLICES)]
        self.sessions = []
        self.error_records = []
        self.sticky = set()
        self.failed = set()
        self.items = [[] for _ in range(SLICES)]

    @property
    def record_count(self):
        return len(self.sessions) + len(self.error_records)

    def offer_lines(self, slice_index, lines):
        self.streams[slice_index].extend(lines)

    def check(self, d):
        """Error code that discards descriptor d, or 0."""
        if d.kind not in (BASE_SET, OPEN, FILL, GATHER, CLOSE):
            return ERROR_KIND
        if d.kind in (OPEN, GATHER, CLOSE) and d.slot >= self.open_batches:
            return ERROR_FIELD
        if d.kind == FILL and d.tag % FILL_MASKS:
            return ERROR_FIELD
        if d.kind == OPEN and self.slots[d.slot] is not None:
            return ERROR_SLOT_BUSY
        if d.kind in (GATHER, CLOSE) and self.slots[d.slot] is None:
            return ERROR_SLOT_NOT_OPEN
        if d.kind == OPEN and d.batch not in self.batches:
            return ERROR_BATCH_NOT_SET
        if d.kind in (OPEN, BASE_SET) and self.batch_is_open(d.batch):
            return ERROR_BATCH_OPEN
        if d.kind in (FILL, GATHER) and d.slice in self.failed:
            return ERROR_SLICE_FAILED
        return 0

    def batch_is_open(self, batch):
        return any(session is not None and session.batch == batch for session in self.slots)

    def take(self, d):
        code = self.check(d)
        if code:
            self.error_records.append(descriptor_error_record(code, d))
            if d.kind in (FILL, GATHER):
                self.discard(d)
            return code

        if d.kind == BASE_SET:
            self.batches[d.batch] = [d.base & ADDRESS_MASK, 0]
        elif d.kind == OPEN:
            address, count = self.batches[d.batch]
            self.slots[d.slot] = Session(d.slot, d.batch, address, count)
        elif d.kind == FILL:
            self.items[d.slice].append(("fill", d.tag, 0))
            self.fill(d.slice, d.tag)
        elif d.kind == GATHER:
            self.items[d.slice].append(("gather", d.tag, d.count))
            self.gather(d.slice, self.slots[d.slot], d.tag, d.count)
        else:
            self.close(d.slot)
        return 0

    def take_run(self, d, entry):
        """Good gather of dense lines, given as one run entry of the stream."""
        if d.kind != GATHER or self.check(d):
            raise ModelError("a run is a good gather")
        tags = d.line_tags()
        if any(self.masks[d.slice][tag] != 0xFFFF for tag in tags):
            raise ModelError(f"slice {d.slice}: a run needs every mask it reads to select all elements")
        self.items[d.slice].append(("gather", d.tag, d.count))
        self.slots[d.slot].add_run(d.slice, entry, len(tags))

    def next_line(self, slice_index):
        stream = self.streams[slice_index]
        if not stream:
            raise ModelError(f"stream {slice_index} has no line for its work")
        line = stream.popleft()
        if not line.credited:
            raise ModelError(f"stream {slice_index} holds a line without credit inside its work")
        return line

    def tag_matches(self, slice_index, line, expected):
        if line.tag == expected:
            return True
        self.slice_error(slice_index, WRONG_TAG)
        return False

    def slice_error(self, slice_index, code):
        self.failed.add(slice_index)
        if (slice_index, code) not in self.sticky:
            self.sticky.add((slice_index, code))
            self.error_records.append(slice_error_record(code, slice_index))

    def discard(self, d):
        if d.kind == FILL:
            self.items[d.slice].append(("discard", d.tag, 0))
        else:
            self.items[d.slice].append(("discard", d.tag, d.count))
        for tag in d.line_tags():
            line = self.next_line(d.slice)
            self.tag_matches(d.slice, line, tag)

    def fill(self, slice_index, tag):
        line = self.next_line(slice_index)
        if self.tag_matches(slice_index, line, tag):
            for index, mask in enumerate(unpack_masks(line.value)):
                self.masks[slice_index][tag + index] = mask

    def gather(self, slice_index, session, tag, count):
        for offset in range(count + 1):
            expected = (tag + offset) % MASKS
            line = self.next_line(slice_index)
            if not self.tag_matches(slice_index, line, expected):
                continue
            mask = self.masks[slice_index][expected]
            if mask is None:
                raise ModelError(f"slice {slice_index} uses mask {expected} before a fill")
            items = unpack_elements(line.value)
            session.elements[slice_index].extend(
                items[position] for position in range(ELEMENTS) if mask >> position & 1)

    def close(self, slot):
        session = self.slots[slot]
        session.close()
        self.sessions.append(session)
        self.batches[session.batch] = [session.next_address, session.count_after]
        self.slots[slot] = None

    def line_without_credit(self, slice_index):
        stream = self.streams[slice_index]
        if not stream or stream[0].credited:
            raise ModelError(f"stream {slice_index} has no line without credit at its head")
        stream.popleft()
        self.slice_error(slice_index, NO_CREDIT)

    def finish(self):
        for index, stream in enumerate(self.streams):
            if stream:
                raise ModelError(f"stream {index} has {len(stream)} lines that no work takes")


# Write-port checking with the order freedom of the specification

def check_session(session, memory):
    """Problems found in the memory image for one closed session."""
    problems = []
    addresses = session.address_range()
    missing = [address for address in addresses if address not in memory]
    if missing:
        return [f"batch {session.batch}: line {missing[0]:#x} not written"]

    # Match full lines against each slice's next line
    position = [0] * SLICES
    queues = [session.expected_full(index) for index in range(SLICES)]
    for offset in range(session.full_count):
        line = tuple(memory[addresses[offset]])
        for index in range(SLICES):
            queue = queues[index]
            if position[index] < len(queue) and queue[position[index]] == line:
                position[index] += 1
                break
        else:
            problems.append(f"batch {session.batch}: line {addresses[offset]:#x} is no slice's next full line")
            return problems

    # Match the tail against whole residual groups, then the pad
    tail = []
    for offset in range(session.full_count, session.line_count):
        tail.extend(memory[addresses[offset]])
    used = [False] * SLICES
    cursor = 0
    held = sum(len(items) for items in session.residual)
    while cursor < held:
        for index in range(SLICES):
            items = session.residual[index]
            if not used[index] and items and tail[cursor:cursor + len(items)] == items:
                used[index] = True
                cursor += len(items)
                break
        else:
            problems.append(f"batch {session.batch}: tail element {cursor} starts no slice's residual")
            return problems
    if any(tail[cursor:]):
        problems.append(f"batch {session.batch}: pad holds nonzero elements")
    if len(tail) - cursor != session.pad:
        problems.append(f"batch {session.batch}: pad is {len(tail) - cursor}, expected {session.pad}")
    return problems
