#!/usr/bin/env python3
"""Threshold share, channel widths and the keep-out under the partitions"""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from paths import shown  # noqa: E402

NAME = "check_targets"

# Targets of the Dammam-SGE requirements
SLVT_SHARE_PCT = 25.0
CHANNEL_UM = 12.0
KEEPOUT_UM = 30.0
KEEPOUT_LAYERS = re.compile(r"^(M[1-7]|V[1-6])$")

CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def say(text):
    print(f"{NAME}: {text}", flush=True)


class Check:
    def __init__(self):
        self.failures = []

    def result(self, name, passed, detail):
        say(f"{'ok  ' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures.append(name)


def slvt_share(check, level, path):
    try:
        modules = netlist.read(path)
    except netlist.NetlistError as error:
        check.result(f"{level} SLVT share", False, str(error))
        return
    if level not in modules:
        check.result(f"{level} SLVT share", False, f"{shown(path)} has no module {level}")
        return
    flavours = Counter()
    for instance in modules[level].instances:
        match = CELL.search(instance.master)
        if match and not PHYSICAL.match(instance.master):
            flavours[match.group(1)] += 1
    cells = sum(flavours.values())
    if cells == 0:
        check.result(f"{level} SLVT share", False, f"no standard cell in {shown(path)}")
        return
    share = 100.0 * flavours["SL"] / cells
    mix = ", ".join(f"{name} {count}" for name, count in sorted(flavours.items()))
    check.result(f"{level} SLVT share", share <= SLVT_SHARE_PCT,
                 f"{flavours['SL']} of {cells} cells, {share:.1f}% against at most {SLVT_SHARE_PCT:.0f}% ({mix})")


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        raise ValueError(f"{shown(path)} has no units, die area or components")
    scale = int(units.group(1))
    components = []
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not head:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components.append({"name": head.group(1).replace("\\", ""), "master": head.group(2),
                           "at": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
                           "orient": place.group(3) if place else None})
    return [int(value) / scale for value in die.groups()], components


def read_abstract(path):
    """Size and metal shapes (layer, box) of each macro in a LEF file."""
    text = open(path).read()
    macros = {}
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1\b", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if not size:
            raise ValueError(f"{shown(path)}: {name} has no size")
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON") and layer:
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                if words[0] == "RECT" and len(numbers) == 4 or words[0] == "POLYGON" and len(numbers) >= 6:
                    xs, ys = numbers[0::2], numbers[1::2]
                    shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
                else:
                    raise ValueError(f"{shown(path)}: cannot read '{line.strip()}' in {name}")
        macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "shapes": shapes}
    return macros


def placed(box, size, at, orient):
    """A box of the abstract in the top's coordinates, for a DEF placement at the placed outline's corner."""
    width, height = size
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turned = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y), "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x), "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (height - y, width - x),
    }[orient]
    points = [turned(x, y) for x, y in corners]
    xs, ys = [point[0] + at[0] for point in points], [point[1] + at[1] for point in points]
    return min(xs), min(ys), max(xs), max(ys)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def channels(check, blocks):
    found = []
    for index, (name, box) in enumerate(blocks):
        for other, second in blocks[index + 1:]:
            for axis in (0, 1):
                across = 1 - axis
                facing = min(box[across + 2], second[across + 2]) - max(box[across], second[across])
                if facing <= 0:
                    continue
                low, high = (box, second) if box[axis] < second[axis] else (second, box)
                gap = high[axis] - low[axis + 2]
                if gap < 0:
                    continue
                region = [0.0] * 4
                region[axis], region[axis + 2] = low[axis + 2], high[axis]
                region[across], region[across + 2] = max(box[across], second[across]), min(box[across + 2], second[across + 2])
                between = [third for third, shape in blocks if third not in (name, other) and gap > 0 and overlap(region, shape)]
                if not between:
                    found.append((name, other, "vertical" if axis == 0 else "horizontal", gap, facing))
    if not found:
        check.result("channels", False, "no two partitions face each other")
        return
    for first, second, kind, gap, facing in found:
        check.result(f"channel {first} to {second}", gap <= CHANNEL_UM,
                     f"{kind}, {gap:.3f} um wide over {facing:.1f} um, at most {CHANNEL_UM:.0f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", default=[], required=True, help="LEVEL=NETLIST, a final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--lef", action="append", default=[], required=True, help="a partition's abstract")
    args = parser.parse_args()

    check = Check()

    # Count the threshold flavours at each level
    for entry in args.netlist:
        level, _, path = entry.partition("=")
        if not os.path.isfile(path):
            check.result(f"{level} SLVT share", False, f"missing {shown(path)}")
            continue
        say(f"reading {shown(path)}")
        slvt_share(check, level, path)

    # Place the partitions' abstracts in the top
    missing = [path for path in [args.def_file, *args.lef] if not os.path.isfile(path)]
    if missing:
        check.result("top layout", False, f"missing {' '.join(map(shown, missing))}")
    else:
        try:
            say(f"reading {shown(args.def_file)}")
            die, components = read_def(args.def_file)
            abstracts = {}
            for path in args.lef:
                abstracts.update(read_abstract(path))
        except (ValueError, OSError) as error:
            check.result("top layout", False, str(error))
        else:
            blocks = []
            shapes = []
            for component in components:
                abstract = abstracts.get(component["master"])
                if abstract is None:
                    continue
                if component["at"] is None:
                    check.result(f"partition {component['name']}", False, "not placed")
                    continue
                blocks.append((component["name"], placed((0, 0, *abstract["size"]), abstract["size"],
                                                         component["at"], component["orient"])))
                for layer, *box in abstract["shapes"]:
                    if KEEPOUT_LAYERS.match(layer):
                        shapes.append((component["name"], layer,
                                       placed(box, abstract["size"], component["at"], component["orient"])))
            masters = sorted({component["master"] for component in components if component["master"] in abstracts})
            if len(masters) != len(abstracts):
                check.result("partitions", False, f"placed {masters}, abstracts of {sorted(abstracts)}")
            else:
                say(f"{len(blocks)} partitions placed, {len(shapes)} metal shapes in their abstracts")

                # Measure the channels between partitions that face each other
                channels(check, sorted(blocks))

                # Look for the partitions' metal in the south-west keep-out
                keepout = (die[0], die[1], die[0] + KEEPOUT_UM, die[1] + KEEPOUT_UM)
                inside = [f"{name} {layer}" for name, layer, box in shapes if overlap(box, keepout)]
                check.result("keep-out under the partitions", not inside,
                             f"{len(inside)} pin or obstruction shapes on M1 to M7 of the abstracts inside "
                             f"{KEEPOUT_UM:.0f} x {KEEPOUT_UM:.0f} um at ({die[0]:.1f}, {die[1]:.1f}) {inside[:3]}")

    if check.failures:
        say(f"FAIL {len(check.failures)} of the targets missed: {', '.join(check.failures[:6])}")
        sys.exit(1)
    say("PASS every target met")


if __name__ == "__main__":
    main()
