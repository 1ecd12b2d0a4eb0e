#!/usr/bin/env python3
"""Pin plans of the slice abstract and of the die"""

import argparse
import json
import os
import re
import sys

NAME = "pin_plan"


def say(text):
    print(f"{NAME}: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def edge_of(x, y, width, height):
    """The outline edge nearest a point."""
    gaps = {"south": y, "north": height - y, "west": x, "east": width - x}
    return min(gaps, key=gaps.get)


def read_lef_pins(path, macro):
    """Size and signal pins of one macro, each pin with its direction, layer and centre."""
    text = open(path).read()
    found = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not found:
        raise ValueError(f"{shown(path)} has no macro {macro}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise ValueError(f"{shown(path)}: {macro} has no SIZE")
    pins = []
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        use = re.search(r"USE (\w+)", pin)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+)", pin)
        layer = re.search(r"LAYER (\w+)", pin)
        rect = re.search(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin)
        if not (direction and layer and rect):
            raise ValueError(f"{shown(path)}: pin {name} of {macro} has no direction, layer or shape")
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        pins.append((name, direction.group(1).lower(), layer.group(1), (x0 + x1) / 2, (y0 + y1) / 2))
    if not pins:
        raise ValueError(f"{shown(path)}: {macro} has no signal pins")
    return float(size.group(1)), float(size.group(2)), pins


def read_def(path):
    """Die size, placed components by name and the signal pins of a DEF, in microns."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not (units and die):
        raise ValueError(f"{shown(path)} has no units or die area")
    scale = float(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    components = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M):
        components[name] = (master, int(x) / scale, int(y) / scale, orient)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{shown(path)} has no PINS section")
    pins = []
    for entry in section.group(1).split(";"):
        if "+ SPECIAL" in entry or not entry.strip():
            continue
        name = re.search(r"- (\S+)", entry)
        direction = re.search(r"DIRECTION (\w+)", entry)
        layer = re.search(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not (name and direction and layer and place):
            raise ValueError(f"{shown(path)}: unparsed pin {entry.strip()[:60]}")
        if place.group(3) != "N":
            raise ValueError(f"{shown(path)}: pin {name.group(1)} has orientation {place.group(3)}, not N")
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        x = (int(place.group(1)) + (x0 + x1) / 2) / scale
        y = (int(place.group(2)) + (y0 + y1) / 2) / scale
        pins.append((name.group(1), direction.group(1).lower(), layer.group(1), x, y))
    return width, height, components, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the slice abstract")
    parser.add_argument("--macro", default="sge_slice")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final layout")
    parser.add_argument("--plan", required=True, help="the top's floorplan, for the keep-out")
    parser.add_argument("--slice-out", required=True)
    parser.add_argument("--die-out", required=True)
    args = parser.parse_args()

    try:
        width, height, slice_pins = read_lef_pins(args.lef, args.macro)
        die_width, die_height, components, die_pins = read_def(args.def_file)
        keepout = json.load(open(args.plan))["keepout"]
    except (OSError, ValueError, KeyError) as error:
        fail(str(error))

    # Every copy of the slice uses the abstract as it is, unmirrored
    copies = sorted((name, placed) for name, placed in components.items() if placed[0] == args.macro)
    if not copies:
        fail(f"{shown(args.def_file)} places no {args.macro}")
    for name, (master, x, y, orient) in copies:
        if orient != "N":
            fail(f"{name} is placed in orientation {orient}, so it is not the abstract as drawn")
        say(f"{name} at ({x:.3f}, {y:.3f}) um, orientation R0")

    header = ["pin", "direction", "edge", "layer", "x_um", "y_um"]
    header += [f"{name}_{axis}_um" for name, _ in copies for axis in ("x", "y")]
    lines = [f"# Generated by scripts/pin_plan.py from {shown(args.lef)} and {shown(args.def_file)}",
             f"# {args.macro} abstract {width:.3f} x {height:.3f} um; positions are pin centres, in the abstract",
             "# and then on the die for each copy, all placed in orientation R0 with the same abstract",
             ",".join(header)]
    edges = {}
    for name, direction, layer, x, y in sorted(slice_pins):
        edge = edge_of(x, y, width, height)
        edges[edge] = edges.get(edge, 0) + 1
        row = [name, direction, edge, layer, f"{x:.3f}", f"{y:.3f}"]
        for _, (_, origin_x, origin_y, _) in copies:
            row += [f"{origin_x + x:.3f}", f"{origin_y + y:.3f}"]
        lines.append(",".join(row))
    with open(args.slice_out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"{args.macro}: {len(slice_pins)} pins ({', '.join(f'{count} {edge}' for edge, count in sorted(edges.items()))}) "
        f"written to {shown(args.slice_out)}")

    # Die pins by edge, none inside the keep-out
    x0, y0, x1, y1 = keepout
    lines = [f"# Generated by scripts/pin_plan.py from {shown(args.def_file)} and {shown(args.plan)}",
             f"# die {die_width:.3f} x {die_height:.3f} um; keep-out ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) um holds no pin,"
             " cell or M1 to M7 wire",
             "pin,direction,edge,layer,x_um,y_um"]
    edges = {}
    for name, direction, layer, x, y in sorted(die_pins):
        if x0 <= x <= x1 and y0 <= y <= y1:
            fail(f"die pin {name} at ({x:.3f}, {y:.3f}) um lies in the keep-out")
        edge = edge_of(x, y, die_width, die_height)
        edges[edge] = edges.get(edge, 0) + 1
        lines.append(f"{name},{direction},{edge},{layer},{x:.3f},{y:.3f}")
    with open(args.die_out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"die: {len(die_pins)} pins ({', '.join(f'{count} {edge}' for edge, count in sorted(edges.items()))}) "
        f"written to {shown(args.die_out)}")


if __name__ == "__main__":
    main()
