# Dammam-SGE reference model self-test

import argparse
import filecmp
import random
import sys
import tempfile
from pathlib import Path

from model import make_cases
from model.sge_model import (
    BASE_SET, CLOSE, FILL, GATHER, OPEN, OPEN_BATCHES, RUN_FLAG, Descriptor, Engine, Line, ModelError,
    check_session, close_record, data_elements, descriptor_error_record, element, pack_elements,
    pack_masks, package_open_batches, run_index, slice_error_record)
from model.make_cases import (
    ENTRY_DATA, ENTRY_EARLY, ENTRY_FILL, FIGURE_SHORT_GATHER, OP_BARRIER, OP_DESCRIPTOR, SHORT_GATHERS, Case)

results = []


def expect(name, condition):
    results.append((name, bool(condition)))
    print(f"{'ok  ' if condition else 'FAIL'} {name}")


def run(engine, descriptor, lines=()):
    engine.offer_lines(descriptor.slice, list(lines))
    return engine.take(descriptor)


def data_line(slice_index, index, tag):
    return Line(tag, pack_elements(data_elements(slice_index, index)))


def fill_line(tag, masks):
    return Line(tag, pack_masks(masks))


# Hand-worked batch: five lines of four elements on slice 0
def hand_worked(wrong):
    engine = Engine()
    run(engine, Descriptor(BASE_SET, batch=7, base=0x100))
    run(engine, Descriptor(OPEN, slot=1, batch=7))
    masks = [0x000F, 0x00F0, 0x0F00, 0xF000, 0x8421] + [0] * 27
    run(engine, Descriptor(FILL, slice=0, tag=0), [fill_line(0, masks)])
    run(engine, Descriptor(GATHER, slice=0, slot=1, tag=0, count=4),
        [data_line(0, index, index) for index in range(5)])
    run(engine, Descriptor(CLOSE, slot=1))
    session = engine.sessions[0]

    line = [element(0, 0, p) for p in range(4)] + [element(0, 1, p) for p in range(4, 8)]
    line += [element(0, 2, p) for p in range(8, 12)] + [element(0, 3, p) for p in range(12, 16)]
    tail = [element(0, 4, p) for p in (0, 5, 10, 15)]
    pad = 13 if wrong else 12
    expect("hand-worked full line", session.full_lines[0] == [tuple(line)])
    expect("hand-worked residual", session.residual[0] == tail)
    expect("hand-worked pad and lines", (session.pad, session.line_count) == (pad, 2))
    expect("hand-worked close record",
           session.record == (1 << 60) | (1 << 58) | (7 << 50) | (pad << 46) | (2 << 30) | 20)
    expect("hand-worked next address", engine.batches[7] == [0x102, 20])

    # Reopen continues on the next whole line and keeps counting
    run(engine, Descriptor(OPEN, slot=0, batch=7))
    run(engine, Descriptor(GATHER, slice=0, slot=0, tag=4, count=0), [data_line(0, 10, 4)])
    run(engine, Descriptor(CLOSE, slot=0))
    second = engine.sessions[1]
    expect("reopen starts at the next line", second.base == 0x102)
    expect("reopen record", second.record == close_record(0, 7, 12, 1, 24))


def errors():
    engine = Engine()
    expectations = [
        (Descriptor(0), 1),
        (Descriptor(9, slice=2), 1),
        (Descriptor(OPEN, slot=3, batch=5), 2),
        (Descriptor(FILL, slice=1, tag=33), 2),
        (Descriptor(GATHER, slice=0, slot=1, tag=0, count=1), 4),
        (Descriptor(CLOSE, slot=0), 4),
        (Descriptor(OPEN, slot=0, batch=5), 5),
        (Descriptor(BASE_SET, batch=5, base=0x40), 0),
        (Descriptor(OPEN, slot=0, batch=5), 0),
        (Descriptor(OPEN, slot=0, batch=6), 3),
        (Descriptor(OPEN, slot=1, batch=5), 6),
        (Descriptor(BASE_SET, batch=5, base=0x80), 6),
        (Descriptor(OPEN, slot=3, batch=99), 2),
        (Descriptor(OPEN, slot=0, batch=99), 3),
        (Descriptor(OPEN, slot=OPEN_BATCHES, batch=99), 2),
        (Descriptor(GATHER, slice=1, slot=OPEN_BATCHES, tag=0, count=0), 2),
        (Descriptor(CLOSE, slot=OPEN_BATCHES), 2),
        (Descriptor(OPEN, slot=OPEN_BATCHES - 1, batch=99), 5),
        (Descriptor(CLOSE, slot=OPEN_BATCHES - 1), 4),
    ]
    codes = []
    for descriptor, _ in expectations:
        lines = [Line(tag, 0) for tag in descriptor.line_tags()]
        codes.append(run(engine, descriptor, lines))
    expect("error codes and precedence", codes == [code for _, code in expectations])
    expect("error record fields",
           engine.error_records[1] == descriptor_error_record(1, Descriptor(9, slice=2)))


def discard_and_tags():
    engine = Engine()
    run(engine, Descriptor(BASE_SET, batch=1, base=0))
    run(engine, Descriptor(OPEN, slot=0, batch=1))
    run(engine, Descriptor(FILL, slice=2, tag=0), [fill_line(0, [0xFFFF] * 32)])

    # A discarded gather takes its lines before the good gather
    run(engine, Descriptor(GATHER, slice=2, slot=2, tag=0, count=1), [data_line(2, 1, 0), data_line(2, 2, 1)])
    run(engine, Descriptor(GATHER, slice=2, slot=0, tag=5, count=0), [data_line(2, 3, 5)])

    # A wrong tag drops its line and reports once
    run(engine, Descriptor(GATHER, slice=2, slot=0, tag=6, count=1), [data_line(2, 4, 9), data_line(2, 5, 7)])
    run(engine, Descriptor(GATHER, slice=2, slot=0, tag=8, count=0), [data_line(2, 6, 1)])
    run(engine, Descriptor(CLOSE, slot=0))
    session = engine.sessions[0]
    got = [line[0] for line in session.full_lines[2]]
    expect("good gather gets its own line", got == [element(2, 3, 0), element(2, 5, 0)])
    expect("wrong tag reported once", engine.error_records.count(slice_error_record(1, 2)) == 1)

    # A wrong-tag fill keeps the old masks
    engine = Engine()
    run(engine, Descriptor(FILL, slice=1, tag=32), [fill_line(32, [0x0001] * 32)])
    run(engine, Descriptor(FILL, slice=1, tag=32), [fill_line(33, [0xFFFF] * 32)])
    expect("wrong-tag fill keeps masks", engine.masks[1][40] == 0x0001)

    # A line without credit changes nothing but its error
    engine.offer_lines(3, [Line(0, 0, credited=False)])
    engine.line_without_credit(3)
    expect("line without credit reported", engine.error_records[-1] == slice_error_record(2, 3))


def slice_failed():
    engine = Engine()
    run(engine, Descriptor(BASE_SET, batch=1, base=0))
    run(engine, Descriptor(OPEN, slot=0, batch=1))
    for slice_index in range(4):
        run(engine, Descriptor(FILL, slice=slice_index, tag=0), [fill_line(0, [0xFFFF] * 32)])

    # Fail slice 1 by a wrong tag and slice 2 by a line without credit
    run(engine, Descriptor(GATHER, slice=1, slot=0, tag=0, count=1), [data_line(1, 0, 0), data_line(1, 1, 9)])
    engine.offer_lines(2, [Line(0, 0, credited=False)])
    engine.line_without_credit(2)
    expect("failed slices", engine.failed == {1, 2})

    # Fills and gathers on a failed slice are refused and still take their lines
    fill = Descriptor(FILL, slice=1, tag=32)
    gather = Descriptor(GATHER, slice=2, slot=0, tag=0, count=2)
    codes = [run(engine, fill, [fill_line(32, [0x0001] * 32)]),
             run(engine, gather, [data_line(2, n, n) for n in range(3)])]
    expect("fill and gather on failed slices refused with code 7", codes == [7, 7])
    expect("code 7 record fields", engine.error_records[-1] == descriptor_error_record(7, gather))
    expect("refused fill keeps the masks", engine.masks[1][32] is None)
    expect("refused items are discards with their lines taken",
           engine.items[1][-1] == ("discard", 32, 0) and engine.items[2][-1] == ("discard", 0, 2)
           and not engine.streams[1] and not engine.streams[2])

    # Codes 2 and 4 come first, and open, close and base set pass whatever slice they name
    codes = [run(engine, Descriptor(FILL, slice=1, tag=33), [fill_line(33, [0] * 32)]),
             run(engine, Descriptor(GATHER, slice=2, slot=OPEN_BATCHES, tag=0, count=0), [data_line(2, 3, 0)]),
             run(engine, Descriptor(GATHER, slice=1, slot=1, tag=0, count=0), [data_line(1, 2, 0)]),
             run(engine, Descriptor(BASE_SET, slice=1, batch=2, base=0x40)),
             run(engine, Descriptor(OPEN, slice=2, slot=1, batch=2)),
             run(engine, Descriptor(CLOSE, slice=1, slot=1))]
    expect("codes 2 and 4 before 7, other kinds unchanged", codes == [2, 2, 4, 0, 0, 0])

    # Other slices go on
    run(engine, Descriptor(GATHER, slice=3, slot=0, tag=0, count=0), [data_line(3, 0, 0)])
    run(engine, Descriptor(CLOSE, slot=0))
    expect("healthy slices still pack",
           engine.sessions[-1].full_lines[3] == [data_elements(3, 0)] and engine.sessions[-1].residual[2] == [])

    # Reset clears the failure
    engine = Engine()
    run(engine, Descriptor(BASE_SET, batch=1, base=0))
    run(engine, Descriptor(OPEN, slot=0, batch=1))
    codes = [run(engine, Descriptor(FILL, slice=1, tag=32), [fill_line(32, [0x0001] * 32)]),
             run(engine, Descriptor(GATHER, slice=1, slot=0, tag=32, count=0), [data_line(1, 0, 32)])]
    expect("reset clears the slice error", codes == [0, 0] and not engine.failed)


def case_rules():
    # A gather on a slice failed since the last barrier waits for every record sent so far
    case = Case("rules", seed=1)
    case.base(1)
    case.open(0, 1)
    case.fill(1, 0, [0] * 32)
    case.gather(1, 0, 0, 1, wrong=(1,))
    steps = len(case.program)
    case.gather(1, 0, 0, 0)
    ops = [op for op, _, _ in case.program[steps:]]
    expect("follow-up on a failed slice sent after a barrier",
           ops == [OP_BARRIER, OP_DESCRIPTOR] and case.program[steps][1] == case.engine.record_count - 1)
    steps = len(case.program)
    case.fill(1, 32, [0] * 32)
    expect("no second barrier once the slice's record has arrived", len(case.program) == steps + 1)

    # A gather that may come before its slice's record is optional, and must select nothing either way
    case.fill(2, 0, [0] * 32)
    case.fill(3, 0, [0xFFFF] * 32)
    case.fill(2, 0, [0xFFFF] * 32, wrong=True)
    case.gather(2, 0, 0, 3, window=True)
    expect("gather before its record is optional", case.record_count == case.engine.record_count - 1)
    refused = []
    for slice_index, window in ((3, True), (0, True)):
        if slice_index == 3:
            case.fill(3, 32, [0] * 32, wrong=True)
        try:
            case.gather(slice_index, 0, 0, 0, window=window)
            refused.append(False)
        except ModelError:
            refused.append(True)
    expect("gather before its record refused if it selects elements or its slice has not failed", all(refused))

    # The bench reads the optional flag from bit 47 of the record's first word
    case.close(0)
    case.end()
    words = case.words()
    errors = words[words[13]:words[13] + 2 * words[14]]
    flags = [(errors[2 * n] >> 47) & 1 for n in range(words[14])]
    expect("optional record flagged in the case file", flags.count(1) == 1
           and errors[2 * flags.index(1) + 1] >> 56 == 0x87)


def early_lines():
    # A line ahead of a gather's first pulse stands before the gather's lines, and the gather is carried out
    case = Case("early", seed=1)
    case.base(1)
    case.open(0, 1)
    case.fill(1, 0, [0xFFFF] * 32)
    case.early_gather(1, 0, 0, 3, stray_tag=7, lead=1)
    kinds = [entry[0] for entry in case.streams[1]]
    expect("early line between the two gathers",
           kinds == [ENTRY_FILL] + [ENTRY_DATA] * 4 + [ENTRY_EARLY] + [ENTRY_DATA] * 4
           and case.streams[1][5][1:3] == (7, 1))
    expect("early line's record follows the gather, whose lines are packed",
           case.engine.error_records == [slice_error_record(2, 1)]
           and len(case.engine.slots[0].elements[1]) == 8 * 16)

    # The short-gather lines are flagged for the second window, and the case names its figure
    words = make_cases.clustered().words()
    flagged = 0
    for index in range(4):
        start = words[3 + 2 * index]
        flagged += sum(1 for entry in words[start:start + words[4 + 2 * index]] if entry >> 57 & 1)
    expect("short-gather lines flagged for the second window",
           flagged == 4 * SHORT_GATHERS and words[21] == FIGURE_SHORT_GATHER)


def checker():
    rng = random.Random(5)
    engine = Engine()
    run(engine, Descriptor(BASE_SET, batch=3, base=(1 << 34) - 2))
    last = OPEN_BATCHES - 1
    run(engine, Descriptor(OPEN, slot=last, batch=3))
    index = [0] * 4
    for slice_index in range(4):
        run(engine, Descriptor(FILL, slice=slice_index, tag=0),
            [fill_line(0, [rng.getrandbits(16) for _ in range(32)])])
        count = rng.randrange(5, 12)
        run(engine, Descriptor(GATHER, slice=slice_index, slot=last, tag=0, count=count - 1),
            [data_line(slice_index, index[slice_index] + n, n) for n in range(count)])
    run(engine, Descriptor(CLOSE, slot=last))
    session = engine.sessions[0]
    expect("addresses wrap at 34 bits", session.address_range()[2] == 0)

    # Legal orders: any interleaving of the slices' lines, tail groups in any order
    legal = True
    for _ in range(50):
        queues = [list(lines) for lines in session.full_lines]
        order = []
        while any(queues):
            pick = rng.choice([q for q in queues if q])
            order.append(pick.pop(0))
        groups = [list(items) for items in session.residual if items]
        rng.shuffle(groups)
        tail = [item for group in groups for item in group] + [0] * session.pad
        order += [tuple(tail[start:start + 16]) for start in range(0, len(tail), 16)]
        memory = dict(zip(session.address_range(), order))
        legal = legal and not check_session(session, memory)
    expect("checker takes legal orders", legal)

    # Illegal images
    good = session.example_writes()
    addresses = session.address_range()
    for name, change in (("swapped lines of one slice", "swap"), ("nonzero pad", "pad"),
                         ("missing line", "drop"), ("split residual", "split")):
        memory = dict(good)
        if change == "swap":
            first = [n for n, lines in enumerate(session.full_lines) if len(lines) >= 2][0]
            offset = sum(len(lines) for lines in session.full_lines[:first])
            memory[addresses[offset]], memory[addresses[offset + 1]] = good[addresses[offset + 1]], good[addresses[offset]]
        elif change == "pad":
            last = list(memory[addresses[-1]])
            last[-1] = 1
            memory[addresses[-1]] = tuple(last)
        elif change == "drop":
            del memory[addresses[0]]
        else:
            tail = [item for address in addresses[session.full_count:] for item in memory[address]]
            held = len(tail) - session.pad
            tail[0], tail[held - 1] = tail[held - 1], tail[0]
            for n, address in enumerate(addresses[session.full_count:]):
                memory[address] = tuple(tail[16 * n:16 * n + 16])
        expect(f"checker rejects {name}", check_session(session, memory))


def runs():
    engine = Engine()
    run(engine, Descriptor(BASE_SET, batch=4, base=0x200))
    run(engine, Descriptor(OPEN, slot=0, batch=4))
    for slice_index in (1, 2):
        run(engine, Descriptor(FILL, slice=slice_index, tag=0), [fill_line(0, [0xFFFF] * 32)])
    engine.take_run(Descriptor(GATHER, slice=1, slot=0, tag=28, count=3), 6)
    engine.take_run(Descriptor(GATHER, slice=2, slot=0, tag=0, count=0), 2)
    engine.take_run(Descriptor(GATHER, slice=1, slot=0, tag=0, count=1), 7)
    run(engine, Descriptor(CLOSE, slot=0))
    session = engine.sessions[0]
    expect("run lines counted", (session.slice_full(1), session.slice_full(2), session.line_count) == (6, 1, 7))
    expect("run close record", session.record == close_record(0, 4, 0, 7, 112))
    expect("run lines apart from single lines", run_index(6, 3) == RUN_FLAG | (6 << 10) | 3)
    expect("checker takes run lines", not check_session(session, session.example_writes()))
    refused = []
    for d, entry in ((Descriptor(GATHER, slice=3, slot=0, tag=0, count=0), 0),
                     (Descriptor(GATHER, slice=1, slot=1, tag=0, count=0), 9)):
        try:
            engine.take_run(d, entry)
            refused.append(False)
        except ModelError:
            refused.append(True)
    expect("run refused on unfilled masks or a free slot", all(refused))


def descriptors():
    rng = random.Random(9)
    same = True
    for _ in range(200):
        d = Descriptor(rng.randrange(16), rng.randrange(4), rng.randrange(4), rng.randrange(256),
                       rng.getrandbits(34), rng.randrange(1024), rng.randrange(1024), rng.getrandbits(58))
        same = same and Descriptor.decode(d.encode()) == d
    expect("descriptor fields round trip", same)
    values = {element(stream, index, p) for stream in range(4) for index in range(256) for p in range(16)}
    expect("elements are unique", len(values) == 4 * 256 * 16)


def package():
    with tempfile.TemporaryDirectory() as scratch:
        path = Path(scratch) / "pkg.sv"
        path.write_text("// localparam int OPEN_BATCHES = 7;\n  localparam int OPEN_BATCHES = 2;  // 2 to 3\n")
        expect("package value read past comments", package_open_batches(path) == 2)
        path.write_text("  localparam int OPEN_BATCHES = 4;\n")
        try:
            package_open_batches(path)
            refused = False
        except ModelError:
            refused = True
        expect("package value outside its range refused", refused)
    expect("model uses the RTL package's OPEN_BATCHES",
           OPEN_BATCHES == package_open_batches() and Engine().open_batches == OPEN_BATCHES)
    print(f"note OPEN_BATCHES is {OPEN_BATCHES}")


def committed_cases():
    directory = Path(__file__).resolve().parent.parent / "tests" / "cases"
    with tempfile.TemporaryDirectory() as scratch:
        for name, build in make_cases.RUNS.items():
            build().write(Path(scratch))
            for suffix in ("_words.hex", "_lines.hex"):
                committed = directory / f"{name}{suffix}"
                fresh = Path(scratch) / f"{name}{suffix}"
                expect(f"{name}{suffix} is current",
                       committed.exists() and filecmp.cmp(committed, fresh, shallow=False))


def main():
    parser = argparse.ArgumentParser(description="Self-test of the reference model.")
    parser.add_argument("--wrong", action="store_true", help="expect a wrong pad, to see the test fail")
    arguments = parser.parse_args()
    hand_worked(arguments.wrong)
    errors()
    discard_and_tags()
    slice_failed()
    case_rules()
    early_lines()
    checker()
    runs()
    descriptors()
    package()
    committed_cases()
    passed = sum(1 for _, good in results if good)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
