#!/usr/bin/env python3
"""Cell counts of each level, synthesized and as placed, hold chains by their ends, and spare cells by type"""

import argparse
import collections
import os
import re
import sys

from netlist import NetlistError, read as read_netlist

NAME = "cell_counts"
PARTITIONS = ("sge_slice", "sge_batch")
MACRO_PREFIXES = ("fakeram", "fakeregfile")
PHYSICAL = (("tap", ("TAPCELL",)), ("fill", ("FILLER", "DECAP")))
HOLD_PREFIX = "hold"
HOLD_MASTER = re.compile(r"HB[1-4]xp67_")
PORT_BUFFER = re.compile(r"(input|output)\d+$")
HOLD_CLASSES = ("scan input", "register D", "port", "SRAM pin", "partition pin", "other logic", "mixed")
SPARE = re.compile(r"spare_\d+_([a-z0-9]+)_\d+$")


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


def read_lef(paths):
    """Area in um2 and pin directions of every master in the LEF files."""
    areas = {}
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master, pin = words[1], None
                    directions.setdefault(master, {})
                elif master and words[0] == "SIZE":
                    if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                        raise ValueError(f"{path}:{number}: unparsed SIZE of {master}")
                    area = float(words[1]) * float(words[3])
                    if areas.setdefault(master, area) != area:
                        raise ValueError(f"{path}:{number}: {master} has another SIZE in an earlier LEF")
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION":
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = pin = None
    return areas, directions


def connections(path, words):
    """Instance and pin of each connection of a net, with PIN as the instance of a port."""
    pins = []
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise ValueError(f"{path}: unparsed connection of net {words[1]} at {' '.join(words[index:index + 4])}")
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    return pins


def read_spares(path):
    """Spare instances of a DEF as name to (master, x, y, orientation), with the place in database units."""
    spares = {}
    for words in def_statements(path, "COMPONENTS"):
        if len(words) < 3 or words[0] != "-":
            raise ValueError(f"{path}: unparsed component {' '.join(words[:4])}")
        if not SPARE.match(words[1]):
            continue
        at = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
        if at is None or len(words) < at + 6 or words[at + 1] != "(" or words[at + 4] != ")":
            raise ValueError(f"{path}: spare cell {words[1]} is not placed")
        spares[words[1]] = (words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5])
    return spares


def spare_changes(placed, final):
    """Spare cells that the stages after legal placement removed, added, resized or moved."""
    changes = [f"{name} is gone after placement" for name in sorted(set(placed) - set(final))]
    changes += [f"{name} was added after placement" for name in sorted(set(final) - set(placed))]
    for name in sorted(set(placed) & set(final)):
        (master, x, y, orient), (now, now_x, now_y, now_orient) = placed[name], final[name]
        if master != now:
            changes.append(f"{name} was resized from {master} to {now}")
        elif (x, y, orient) != (now_x, now_y, now_orient):
            changes.append(f"{name} moved from ({x} {y}) {orient} to ({now_x} {now_y}) {now_orient}")
    return changes


def read_def(path):
    """Instances as name to master, the clock tree's buffers and inverters, ports, and every net's pins."""
    masters = {}
    for words in def_statements(path, "COMPONENTS"):
        if len(words) < 3 or words[0] != "-":
            raise ValueError(f"{path}: unparsed component {' '.join(words[:4])}")
        masters[words[1]] = words[2]
    ports = set()
    for words in def_statements(path, "PINS"):
        if len(words) < 2 or words[0] != "-":
            raise ValueError(f"{path}: unparsed pin {' '.join(words[:4])}")
        ports.add(words[1])
    nets = {}
    clock_drivers = set()
    for words in def_statements(path, "NETS"):
        if len(words) < 2 or words[0] != "-":
            raise ValueError(f"{path}: unparsed net {' '.join(words[:4])}")
        pins = connections(path, words)
        nets[words[1]] = pins
        if "USE" not in words or words[words.index("USE") + 1] != "CLOCK":
            continue
        for instance, pin in pins:
            if pin == "Y" and re.match(r"(BUF|INV|HB)", masters.get(instance, "")):
                clock_drivers.add(instance)
    return masters, clock_drivers, ports, nets


def classify(masters, clock_drivers):
    """Counts by kind: standard cells, clock tree, hold and port buffers inside them, spares, taps, fill, macros."""
    counts = dict.fromkeys(("standard", "clock", "hold", "ports", "spares", "tap", "fill", "macros", "partitions"), 0)
    for instance, master in masters.items():
        if SPARE.match(instance):
            counts["spares"] += 1
            continue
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


def end_class(instance, pin, masters, ports, directions):
    """Class of a pin that a hold chain ends at."""
    if instance == "PIN":
        if pin not in ports:
            raise ValueError(f"port {pin} is not among the DEF's pins")
        return "port"
    master = masters.get(instance)
    if master is None:
        raise ValueError(f"net pin {instance} {pin} names no component")
    if master in PARTITIONS:
        return "partition pin"
    if master.startswith(MACRO_PREFIXES):
        return "SRAM pin"
    if master not in directions:
        raise ValueError(f"{instance}: master {master} is in no LEF")
    pins = directions[master]
    if pins.get(pin) != "INPUT":
        raise ValueError(f"{instance}: {pin} is not an input of {master}")
    if "CLK" in pins and "D" in pins:
        if pin == "SI":
            return "scan input"
        if pin == "D":
            return "register D"
    return "other logic"


def past_port_buffer(buffer, masters, ports, nets, on_pin, holds, directions):
    """Classes of the pins that a port buffer drives, so that a chain into a port buffer counts by its far end."""
    master = masters.get(buffer)
    if master not in directions:
        raise ValueError(f"port buffer {buffer}: master {master} is in no LEF")
    outputs = [pin for pin, direction in directions[master].items() if direction == "OUTPUT"]
    if len(outputs) != 1 or (buffer, outputs[0]) not in on_pin:
        raise ValueError(f"port buffer {buffer}: output of {master} cannot be followed")
    net = on_pin[buffer, outputs[0]]
    classes = set()
    for instance, pin in nets[net]:
        if (instance, pin) == (buffer, outputs[0]):
            continue
        if instance in holds:
            classes.add("other logic")
        else:
            classes.add(end_class(instance, pin, masters, ports, directions))
    if not classes:
        raise ValueError(f"port buffer {buffer}: net {net} has no load")
    return classes


def hold_chains(masters, ports, nets, areas, directions):
    """Chains, cells and area of the hold cells by the class of the pins past their chains, and their masters.

    A chain starts at a hold cell that no other hold cell drives and takes in every hold cell after it.
    """
    holds = {instance for instance in masters if instance.startswith(HOLD_PREFIX)}
    on_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance in holds:
                on_net[instance, pin] = net

    on_pin = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            on_pin[instance, pin] = net

    # Check the masters first, so that a missing one is named as such
    for cell in sorted(holds):
        if masters[cell] not in areas:
            raise ValueError(f"hold cell {cell}: master {masters[cell]} is in no LEF")

    # Follow each output to its loads
    children = {}
    ends = {}
    for cell in sorted(holds):
        master = masters[cell]
        outputs = [pin for pin, direction in directions[master].items() if direction == "OUTPUT"]
        if len(outputs) != 1:
            raise ValueError(f"hold cell {cell}: {master} has {len(outputs)} outputs")
        net = on_net.get((cell, outputs[0]))
        if net is None:
            raise ValueError(f"hold cell {cell}: output {outputs[0]} is on no net")
        loads = [(instance, pin) for instance, pin in nets[net] if (instance, pin) != (cell, outputs[0])]
        if not loads:
            raise ValueError(f"hold cell {cell}: net {net} has no load")
        children[cell] = []
        ends[cell] = set()
        for instance, pin in loads:
            if instance in holds:
                if directions[masters[instance]].get(pin) != "INPUT":
                    raise ValueError(f"hold cell {cell}: {pin} is not an input of {instance}")
                children[cell].append(instance)
            elif PORT_BUFFER.match(instance):
                ends[cell] |= past_port_buffer(instance, masters, ports, nets, on_pin, holds, directions)
            else:
                ends[cell].add(end_class(instance, pin, masters, ports, directions))

    # Walk each chain from its head
    summary = {name: [0, 0, 0.0] for name in HOLD_CLASSES}
    driven = {child for cell in holds for child in children[cell]}
    seen = set()
    for head in sorted(holds - driven):
        classes = set()
        chain = []
        stack = [head]
        while stack:
            cell = stack.pop()
            if cell in seen:
                raise ValueError(f"hold cell {cell} lies on two chains")
            seen.add(cell)
            chain.append(cell)
            classes |= ends[cell]
            stack.extend(children[cell])
        row = summary[classes.pop() if len(classes) == 1 else "mixed"]
        row[0] += 1
        row[1] += len(chain)
        row[2] += sum(areas[masters[cell]] for cell in chain)
    if len(seen) != len(holds):
        raise ValueError(f"{len(holds) - len(seen)} hold cells lie on a loop of hold cells")
    return summary, collections.Counter(masters[cell] for cell in holds)


def overall(summary):
    """Chains, cells and area over every class."""
    return [sum(row[index] for row in summary.values()) for index in range(3)]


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
    parser.add_argument("--lef", action="append", default=[], help="cell LEF for the hold cells' masters and area")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the cell LEFs
    if not args.lef:
        fail("no cell LEF given")
    for path in args.lef:
        if not os.path.isfile(path):
            fail(f"{shown(path)} is missing")
    try:
        areas, directions = read_lef(args.lef)
    except (OSError, ValueError) as error:
        fail(str(error))
    say(f"read {len(areas)} masters from {len(args.lef)} LEF files")

    copies = {level: int(count) for level, count in args.instances}
    rows = []
    hold_rows = []
    resized_rows = []
    spare_rows = []
    hold_totals = {name: [0, 0, 0.0] for name in HOLD_CLASSES}
    master_totals = collections.Counter()
    totals = dict.fromkeys(("synth", "placed", "routed", "clock", "spares", "tap", "fill"), 0)
    for level, synth, placed, final in args.level:
        for path in (synth, placed, final):
            if not os.path.isfile(path):
                fail(f"{level}: {shown(path)} is missing")
        try:
            synth_count = synthesized(synth, level)
            placed_counts = classify(*read_def(placed)[:2])
            masters, clock_drivers, ports, nets = read_def(final)
            final_counts = classify(masters, clock_drivers)
            summary, hold_masters = hold_chains(masters, ports, nets, areas, directions)
            resized = collections.Counter(master for instance, master in masters.items()
                                          if HOLD_MASTER.match(master) and not instance.startswith(HOLD_PREFIX))
            placed_spares = read_spares(placed)
            final_spares = read_spares(final)
        except (OSError, ValueError, NetlistError) as error:
            fail(f"{level}: {error}")
        if not final_spares:
            fail(f"{level}: no spare cells in {shown(final)}")
        changes = spare_changes(placed_spares, final_spares)
        if changes:
            fail(f"{level}: {len(changes)} spare cells changed after legal placement, first: {changes[0]}")
        if placed_counts["clock"]:
            fail(f"{level}: {placed_counts['clock']} clock buffers before the tree in {shown(placed)}")
        if not final_counts["clock"]:
            fail(f"{level}: no clock tree found in {shown(final)}")
        chains, hold_cells, hold_area = overall(summary)
        if hold_cells != final_counts["hold"]:
            fail(f"{level}: {hold_cells} hold cells in chains, but {final_counts['hold']} among the standard cells")
        say(f"{level}: synthesis {synth_count}, placed {placed_counts['standard']}, "
            f"routed {final_counts['standard']} + {final_counts['clock']} clock tree, "
            f"{final_counts['tap']} taps, {final_counts['fill']} fill and decap")
        count = copies.get(level, 1)
        rows.append((level, count, synth_count, placed_counts, final_counts))
        totals["synth"] += count * synth_count
        totals["placed"] += count * placed_counts["standard"]
        totals["routed"] += count * (final_counts["standard"] + final_counts["clock"])
        totals["clock"] += count * final_counts["clock"]
        totals["spares"] += count * final_counts["spares"]
        totals["tap"] += count * final_counts["tap"]
        totals["fill"] += count * final_counts["fill"]

        # Add the hold chains
        say(f"{level}: {hold_cells} hold cells in {chains} chains, {hold_area:.2f} um2, ending at "
            + ", ".join(f"{name} {row[1]}" for name, row in summary.items() if row[1]))
        hold_rows.append((level, summary, hold_masters))
        resized_rows.append((level, resized))
        spare_types = collections.Counter((SPARE.match(name).group(1), master) for name, (master, *_) in final_spares.items())
        spare_rows.append((level, count, placed_counts["standard"], spare_types))
        say(f"{level}: {len(final_spares)} spare cells, {100 * len(final_spares) / placed_counts['standard']:.2f}% of the "
            f"placed cells, each with the master and place of the legal placement")
        for name, row in summary.items():
            for index in range(3):
                hold_totals[name][index] += count * row[index]
        for master, cells in hold_masters.items():
            master_totals[master] += count * cells

    header = ("level", "copies", "synthesis", "placed", "routed", "of which hold", "of which port",
              "clock tree", "routed with tree", "spares", "taps", "fill and decap", "macros")
    lines = ["# Generated by scripts/cell_counts.py: standard cells of each level",
             "# placed: legal placement before the clock tree; routed: final layout",
             "# routed counts logic with repair, port and hold buffers; the clock tree, spares, taps and fill apart",
             "\t".join(header)]
    for level, count, synth_count, placed_counts, final_counts in rows:
        lines.append("\t".join(str(value) for value in (
            level, count, synth_count, placed_counts["standard"], final_counts["standard"], final_counts["hold"],
            final_counts["ports"], final_counts["clock"], final_counts["standard"] + final_counts["clock"],
            final_counts["spares"], final_counts["tap"], final_counts["fill"], final_counts["macros"])))
    lines.append("\t".join(str(value) for value in (
        "engine", "", totals["synth"], totals["placed"], totals["routed"] - totals["clock"], "", "",
        totals["clock"], totals["routed"], totals["spares"], totals["tap"], totals["fill"], "")))

    # List hold chains by class, then their masters
    hold_rows.append(("engine", hold_totals, master_totals))
    lines += ["",
              "# Hold cells of the final layout by the class of the first pins past their chain",
              "# a chain starts at a hold cell that no other hold cell drives and takes in every hold cell after it",
              "# mixed: a chain whose ends fall in more than one class; area in um2 from the cell LEFs",
              "\t".join(("level", "class", "chains", "cells", "area"))]
    for level, summary, _ in hold_rows:
        for name, (chains, cells, area) in list(summary.items()) + [("all", overall(summary))]:
            lines.append(f"{level}\t{name}\t{chains}\t{cells}\t{area:.2f}")
    lines += ["", "# Masters of the hold cells", "\t".join(("level", "master", "cells", "area"))]
    for level, _, hold_masters in hold_rows:
        for master, cells in sorted(hold_masters.items()):
            lines.append(f"{level}\t{master}\t{cells}\t{cells * areas[master]:.2f}")
    lines += ["", "# Other cells that hold repair sized to one of the kit's hold cells, such as port buffers; not among the",
              "# hold cells above, since the repair inserted none of them",
              "\t".join(("level", "master", "cells", "area"))]
    for level, resized in resized_rows:
        for master, cells in sorted(resized.items()):
            lines.append(f"{level}\t{master}\t{cells}\t{cells * areas[master]:.2f}")
        if not resized:
            lines.append(f"{level}\tnone\t0\t0.00")

    # List the spare cells by type, and their share of the placed cells
    lines += ["", "# Spare cells of the final layout by type, as in one instance of the level; share: of the placed cells",
              "\t".join(("level", "type", "master", "cells", "share"))]
    engine_spares = collections.Counter()
    for level, count, placed_cells, spare_types in spare_rows:
        for (kind, master), cells in sorted(spare_types.items()):
            lines.append(f"{level}\t{kind}\t{master}\t{cells}\t")
            engine_spares[kind, master] += count * cells
        total = sum(spare_types.values())
        lines.append(f"{level}\tall\t\t{total}\t{100 * total / placed_cells:.2f}%")
    for (kind, master), cells in sorted(engine_spares.items()):
        lines.append(f"engine\t{kind}\t{master}\t{cells}\t")
    lines.append(f"engine\tall\t\t{sum(engine_spares.values())}\t{100 * sum(engine_spares.values()) / totals['placed']:.2f}%")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"engine: synthesis {totals['synth']}, placed {totals['placed']}, routed with the clock tree "
        f"{totals['routed']}, spares {totals['spares']}, taps {totals['tap']} and fill {totals['fill']} left out")
    chains, hold_cells, hold_area = overall(hold_totals)
    say(f"engine: {hold_cells} hold cells in {chains} chains, {hold_area:.2f} um2, "
        + ", ".join(f"{master} {cells}" for master, cells in sorted(master_totals.items())))
    say(f"written to {shown(args.out)}")


if __name__ == "__main__":
    main()
