#!/usr/bin/env python3
"""Cell counts of each level, synthesized and as placed"""

import argparse
import os
import re
import sys

from netlist import NetlistError, read as read_netlist

NAME = "cell_counts"
PARTITIONS = ("sge_slice", "sge_batch")
MACRO_PREFIXES = ("fakeram", "fakeregfile")
PHYSICAL = (("tap", ("TAPCELL",)), ("fill", ("FILLER", "DECAP")))


def say(text):
    print(f"{NAME}: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def shown(path):
    """A path relative to the working folder where it lies below it."""
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def def_statements(path, section):
    """Statements of one DEF section, each as its list of words."""
    inside = False
    words = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(rf"\s*{section}\s+\d+\s*;", line):
                    inside = True
                continue
            if re.match(rf"\s*END\s+{section}\b", line):
                return
            words.extend(line.split())
            while ";" in words:
                end = words.index(";")
                yield words[:end]
                words = words[end + 1:]
    raise ValueError(f"{path} has no complete {section} section")


def read_def(path):
    """Instances as name to master, and the instances whose buffer or inverter output drives a clock net."""
    masters = {}
    for words in def_statements(path, "COMPONENTS"):
        if len(words) < 3 or words[0] != "-":
            raise ValueError(f"{path}: unparsed component {' '.join(words[:4])}")
        masters[words[1]] = words[2]
    clock_drivers = set()
    for words in def_statements(path, "NETS"):
        if "USE" not in words or words[words.index("USE") + 1] != "CLOCK":
            continue
        for index, word in enumerate(words):
            if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                instance, pin = words[index + 1], words[index + 2]
                master = masters.get(instance, "")
                if pin == "Y" and re.match(r"(BUF|INV|HB)", master):
                    clock_drivers.add(instance)
    return masters, clock_drivers


def classify(masters, clock_drivers):
    """Counts by kind: standard cells, clock tree, hold and port buffers inside them, taps, fill, macros."""
    counts = dict.fromkeys(("standard", "clock", "hold", "ports", "tap", "fill", "macros", "partitions"), 0)
    for instance, master in masters.items():
        if master in PARTITIONS:
            counts["partitions"] += 1
            continue
        if master.startswith(MACRO_PREFIXES):
            counts["macros"] += 1
            continue
        kind = next((kind for kind, prefixes in PHYSICAL if master.startswith(prefixes)), None)
        if kind:
            counts[kind] += 1
            continue
        if instance in clock_drivers:
            counts["clock"] += 1
            continue
        counts["standard"] += 1
        if instance.startswith("hold"):
            counts["hold"] += 1
        if instance.startswith(("input", "output")):
            counts["ports"] += 1
    return counts


def synthesized(path, level):
    """Standard cells of the synthesized netlist, macros and partitions left out."""
    modules = read_netlist(path)
    if level not in modules:
        raise NetlistError(f"{path} has no module {level}")
    return sum(1 for instance in modules[level].instances
               if instance.master not in PARTITIONS and not instance.master.startswith(MACRO_PREFIXES))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", nargs=4, required=True,
                        metavar=("LEVEL", "SYNTH", "PLACED_DEF", "FINAL_DEF"))
    parser.add_argument("--instances", action="append", nargs=2, default=[], metavar=("LEVEL", "COUNT"),
                        help="copies of a level in the engine")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    copies = {level: int(count) for level, count in args.instances}
    rows = []
    totals = dict.fromkeys(("synth", "placed", "routed", "clock", "tap", "fill"), 0)
    for level, synth, placed, final in args.level:
        for path in (synth, placed, final):
            if not os.path.isfile(path):
                fail(f"{level}: {shown(path)} is missing")
        try:
            synth_count = synthesized(synth, level)
            placed_counts = classify(*read_def(placed))
            final_counts = classify(*read_def(final))
        except (OSError, ValueError, NetlistError) as error:
            fail(f"{level}: {error}")
        if placed_counts["clock"]:
            fail(f"{level}: {placed_counts['clock']} clock buffers before the tree in {shown(placed)}")
        if not final_counts["clock"]:
            fail(f"{level}: no clock tree found in {shown(final)}")
        say(f"{level}: synthesis {synth_count}, placed {placed_counts['standard']}, "
            f"routed {final_counts['standard']} + {final_counts['clock']} clock tree, "
            f"{final_counts['tap']} taps, {final_counts['fill']} fill and decap")
        count = copies.get(level, 1)
        rows.append((level, count, synth_count, placed_counts, final_counts))
        totals["synth"] += count * synth_count
        totals["placed"] += count * placed_counts["standard"]
        totals["routed"] += count * (final_counts["standard"] + final_counts["clock"])
        totals["clock"] += count * final_counts["clock"]
        totals["tap"] += count * final_counts["tap"]
        totals["fill"] += count * final_counts["fill"]

    header = ("level", "copies", "synthesis", "placed", "routed", "of which hold", "of which port",
              "clock tree", "routed with tree", "taps", "fill and decap", "macros")
    lines = ["# Generated by scripts/cell_counts.py: standard cells of each level",
             "# placed: legal placement before the clock tree; routed: final layout",
             "# routed counts logic with repair, port and hold buffers; the clock tree, taps and fill apart",
             "\t".join(header)]
    for level, count, synth_count, placed_counts, final_counts in rows:
        lines.append("\t".join(str(value) for value in (
            level, count, synth_count, placed_counts["standard"], final_counts["standard"], final_counts["hold"],
            final_counts["ports"], final_counts["clock"], final_counts["standard"] + final_counts["clock"],
            final_counts["tap"], final_counts["fill"], final_counts["macros"])))
    lines.append("\t".join(str(value) for value in (
        "engine", "", totals["synth"], totals["placed"], totals["routed"] - totals["clock"], "", "",
        totals["clock"], totals["routed"], totals["tap"], totals["fill"], "")))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"engine: synthesis {totals['synth']}, placed {totals['placed']}, routed with the clock tree "
        f"{totals['routed']}, taps {totals['tap']} and fill {totals['fill']} left out")
    say(f"written to {shown(args.out)}")


if __name__ == "__main__":
    main()
