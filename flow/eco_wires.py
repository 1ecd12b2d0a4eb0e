#!/usr/bin/env python3
"""Wiring report of a metal-only ECO"""

import argparse
import collections
import re
import sys

NUMBER = re.compile(r"-?\d+$")


class LayoutError(Exception):
    pass


def read_lef(paths):
    """Layer order, layer types and the cut layer of each LEF via."""
    order = []
    types = {}
    vias = {}
    for path in paths:
        layer = None
        via = None
        via_layers = []
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2 and via is None:
                    layer = words[1]
                    if layer not in order:
                        order.append(layer)
                elif words[0] == "TYPE" and layer and len(words) >= 2:
                    types[layer] = words[1]
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    via_layers = []
                elif words[0] == "LAYER" and via is not None:
                    via_layers.append(words[1])
                elif words[0] == "END" and len(words) == 2:
                    if via is not None and words[1] == via:
                        vias[via] = via_layers
                        via = None
                    elif words[1] == layer:
                        layer = None
    cut_of = {}
    for name, layers in vias.items():
        cuts = [layer for layer in layers if types.get(layer) == "CUT"]
        if len(cuts) != 1:
            raise LayoutError(f"LEF via {name} has {len(cuts)} cut layers")
        cut_of[name] = cuts[0]
    if not order:
        raise LayoutError("the LEF files name no layer")
    return order, types, cut_of


class Tokens:
    """Words of a DEF, with the line each starts on, and a look ahead."""

    def __init__(self, path):
        self.path = path
        self.words = self.read()
        self.ahead = []

    def read(self):
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                if line.lstrip().startswith("#"):
                    continue
                for word in line.split():
                    yield number, word

    def __iter__(self):
        return self

    def __next__(self):
        if self.ahead:
            return self.ahead.pop(0)
        return next(self.words)

    def peek(self, index=0):
        while len(self.ahead) <= index:
            self.ahead.append(next(self.words))
        return self.ahead[index][1]


def read_def(path, types, lef_vias):
    """Pins and shapes of every net, and of the special nets apart."""
    vias = dict(lef_vias)
    sections = {}
    stream = Tokens(path)
    for number, word in stream:
        if word == "VIAS":
            read_def_vias(stream, vias, types, path)
        elif word in ("NETS", "SPECIALNETS"):
            sections[word] = read_nets(stream, vias, path, word)
    if "NETS" not in sections:
        raise LayoutError(f"{path}: no NETS section")
    return sections["NETS"], sections.get("SPECIALNETS", {})


def read_def_vias(stream, vias, types, path):
    name = None
    cuts = []
    for number, word in stream:
        if word == "END":
            next(stream)
            return
        if word == "-":
            name = next(stream)[1]
            cuts = []
        elif word in ("LAYERS", "RECT", "POLYGON") and name:
            count = 3 if word == "LAYERS" else 1
            for _ in range(count):
                layer = next(stream)[1]
                if types.get(layer) == "CUT":
                    cuts.append(layer)
        elif word == ";" and name:
            if not cuts:
                raise LayoutError(f"{path}:{number}: via {name} has no cut layer")
            vias[name] = cuts[0]
            name = None
    raise LayoutError(f"{path}: the VIAS section does not end")


def read_nets(stream, vias, path, section):
    """Each net as its pins and a list of shapes (layer, key, length in database units)."""
    nets = {}
    net = None
    for number, word in stream:
        if word == "END":
            if net is not None:
                raise LayoutError(f"{path}:{number}: net {net['name']} does not end")
            next(stream)
            return nets
        if net is None:
            if word == "-":
                net = {"name": next(stream)[1], "pins": set(), "shapes": [], "routed": False}
            continue
        if word == ";":
            if net["name"] in nets:
                raise LayoutError(f"{path}:{number}: net {net['name']} is given twice")
            nets[net["name"]] = net
            net = None
        elif word == "(" and not net["routed"]:
            inst = next(stream)[1]
            pin = next(stream)[1]
            if next(stream)[1] != ")":
                raise LayoutError(f"{path}:{number}: a pin of {net['name']} is not closed")
            net["pins"].add(f"{inst}/{pin}")
        elif word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            net["routed"] = True
            read_path(stream, net, vias, path, section)
        elif word == "RECT" and section == "SPECIALNETS":
            layer = next(stream)[1]
            corners = []
            while stream.peek() == "(":
                next(stream)
                corners.append(tuple(read_group(stream, path)))
            net["shapes"].append((layer, ("RECT", tuple(corners)), 0))
        elif word in ("(", "POLYGON", "VIA"):
            raise LayoutError(f"{path}:{number}: cannot read '{word}' in net {net['name']}")
    raise LayoutError(f"{path}: the {section} section does not end")


def read_path(stream, net, vias, path, section):
    """One path: its layer, then points, patches and vias."""
    number, layer = next(stream)
    width = next(stream)[1] if section == "SPECIALNETS" else None
    point = None
    while True:
        word = stream.peek()
        if word == "+" and stream.peek(1) in ("SHAPE", "STYLE", "MASK"):
            for _ in range(3):
                next(stream)
            continue
        if word in ("NEW", ";", "+"):
            return
        number, word = next(stream)
        if word in ("STYLE", "TAPERRULE", "MASK"):
            next(stream)
        elif word == "TAPER":
            continue
        elif word == "(":
            values = read_group(stream, path)
            coords = resolve(values, point, path, number)
            if point is not None and coords[:2] != point[:2]:
                net["shapes"].append(segment(layer, point, coords, width))
            point = coords
        elif word == "RECT":
            if point is None or next(stream)[1] != "(":
                raise LayoutError(f"{path}:{number}: a patch of {net['name']} has no point")
            net["shapes"].append((layer, ("RECT", point[:2], tuple(read_group(stream, path))), 0))
        elif word == "VIRTUAL":
            next(stream)
            read_group(stream, path)
            point = None
        elif word in vias:
            if point is None:
                raise LayoutError(f"{path}:{number}: via {word} of {net['name']} has no point")
            net["shapes"].append((vias[word], ("VIA", word, point[:2]), 0))
        else:
            raise LayoutError(f"{path}:{number}: cannot read '{word}' in the wiring of {net['name']}")


def read_group(stream, path):
    values = []
    for _, item in stream:
        if item == ")":
            return values
        values.append(item)
    raise LayoutError(f"{path}: a point does not end")


def resolve(values, previous, path, number):
    coords = []
    for index, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise LayoutError(f"{path}:{number}: '*' with no earlier point")
            coords.append(previous[index])
        elif NUMBER.match(value):
            coords.append(int(value))
        else:
            raise LayoutError(f"{path}:{number}: ( {' '.join(values)} ) is not a point")
    if len(coords) != 2:
        raise LayoutError(f"{path}:{number}: ( {' '.join(values)} ) is not a point")
    extension = values[2] if len(values) > 2 else None
    return (coords[0], coords[1], extension)


def segment(layer, start, end, width):
    ends = tuple(sorted([start, end], key=lambda point: (point[0], point[1])))
    length = abs(end[0] - start[0]) + abs(end[1] - start[1])
    return (layer, ("WIRE", ends, width), length)


def layer_counts(*groups):
    counts = collections.Counter()
    for group in groups:
        for net in group.values():
            for layer, _, _ in net["shapes"]:
                counts[layer] += 1
    return counts


def unchanged_counts(before_groups, after_groups):
    same = collections.Counter()
    for old, new in zip(before_groups, after_groups):
        for name, net in old.items():
            if name in new:
                common = collections.Counter(net["shapes"]) & collections.Counter(new[name]["shapes"])
                for (layer, _, _), count in common.items():
                    same[layer] += count
    return same


def gds_counts(gds_path, lyt_path, layers, types):
    """Top-cell wires per metal layer and via cells per cut layer of a GDS."""
    import klayout.db as db

    with open(lyt_path) as handle:
        text = handle.read()
    pairs = dict(re.findall(r"'([A-Za-z0-9_.]+) : (\d+/\d+)'", text))
    numbers = {pairs[layer]: layer for layer in layers if layer in pairs}
    if not numbers:
        raise LayoutError(f"{lyt_path}: no layer map for the LEF layers")
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    index_layer = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = f"{info.layer}/{info.datatype}"
        if key in numbers:
            index_layer[index] = numbers[key]
    counts = collections.Counter()
    for index, layer in index_layer.items():
        counts[layer] += top.shapes(index).size()
    cut_of_cell = {}
    for inst in top.each_inst():
        cell = inst.cell
        if cell.cell_index() not in cut_of_cell:
            cuts = {layer for index, layer in index_layer.items()
                    if types[layer] == "CUT" and not cell.shapes(index).is_empty()}
            cut_of_cell[cell.cell_index()] = cuts.pop() if len(cuts) == 1 else None
        cut = cut_of_cell[cell.cell_index()]
        if cut:
            counts[cut] += inst.size()
    return top.name, counts


def count_violations(path):
    with open(path) as handle:
        return len(re.findall(r"^\s*violation type", handle.read(), re.MULTILINE))


def layers_between(order, low, high):
    if low not in order or high not in order:
        raise LayoutError(f"layers {low} and {high} are not both in the LEF")
    return order[order.index(low):order.index(high) + 1]


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for number, row in enumerate(rows):
        cells = [str(cell).ljust(widths[0]) if index == 0 else str(cell).rjust(widths[index])
                 for index, cell in enumerate(row)]
        lines.append("  " + "  ".join(cells))
        if number == 0:
            lines.append("  " + "  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF of the base layout")
    parser.add_argument("--after", required=True, help="DEF of the ECO")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--touched", required=True, help="file of the touched nets, one a line")
    parser.add_argument("--eco-layers", required=True, help="lowest and highest layer of new wiring, as M1-M4")
    parser.add_argument("--frozen-layers", required=True, help="layers that must not change, with commas")
    parser.add_argument("--drc", action="append", required=True, help="violation report of the router")
    parser.add_argument("--gds", help="GDS of the ECO, held to its DEF")
    parser.add_argument("--lyt", help="KLayout technology with the GDS layer map")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    failures = []
    order, types, lef_vias = read_lef([args.lef])
    order = [layer for layer in order if types.get(layer) in ("ROUTING", "CUT")]
    eco_layers = layers_between(order, *args.eco_layers.split("-"))
    frozen = args.frozen_layers.split(",")
    for layer in frozen:
        if layer not in order:
            failures.append(f"frozen layer {layer} is not in the LEF")
        elif layer in eco_layers:
            failures.append(f"frozen layer {layer} is one that the ECO routes on")

    print(f"eco_wires: reading {args.before}", flush=True)
    before, before_special = read_def(args.before, types, lef_vias)
    print(f"eco_wires: reading {args.after}", flush=True)
    after, after_special = read_def(args.after, types, lef_vias)
    with open(args.touched) as handle:
        touched = [line.strip() for line in handle if line.strip()]
    if not touched:
        failures.append("the edits touched no net")

    lines = ["Metal-only ECO, wiring report", "",
             f"Base DEF: {args.before}", f"ECO DEF:  {args.after}", ""]

    # Touched nets, their length per layer
    metals = [layer for layer in order if types[layer] == "ROUTING"]
    used = {layer for name in touched if name in after for layer, _, _ in after[name]["shapes"]}
    columns = [layer for layer in metals if layer in used or layer in eco_layers]
    rows = [["net", "pins before", "pins after"] + [f"{layer} um" for layer in columns]
            + ["vias", "kept shapes", "new shapes", "new above"]]
    for name in touched:
        if name not in after:
            failures.append(f"touched net {name} is not in the ECO DEF")
            continue
        shapes = after[name]["shapes"]
        old = collections.Counter(before[name]["shapes"]) if name in before else collections.Counter()
        new = collections.Counter(shapes) - old
        lengths = collections.Counter()
        for layer, _, length in shapes:
            lengths[layer] += length
        stray = sorted({layer for layer, _, _ in new if layer not in eco_layers})
        if len(after[name]["pins"]) > 1 and not shapes:
            failures.append(f"touched net {name} has no wiring")
        if stray:
            failures.append(f"touched net {name} has new wiring on {', '.join(stray)}")
        rows.append([name, len(before[name]["pins"]) if name in before else 0, len(after[name]["pins"])]
                    + [f"{lengths[layer] / 1000:.3f}" for layer in columns]
                    + [sum(1 for layer, _, _ in shapes if types[layer] == "CUT"),
                       sum((collections.Counter(shapes) & old).values()), sum(new.values()),
                       " ".join(stray) or "none"])
    lines.append(f"Touched nets ({len(touched)}), routed length per layer")
    lines.append("")
    lines.extend(table(rows))
    lines.append("")

    # Every other net keeps its pins and, ideally, its wiring
    moved = []
    for name in sorted(set(before) | set(after)):
        if name in touched:
            continue
        if name not in before or name not in after:
            failures.append(f"net {name} is in one DEF only")
            continue
        if before[name]["pins"] != after[name]["pins"]:
            failures.append(f"net {name} changed its pins but is not a touched net")
        if collections.Counter(before[name]["shapes"]) != collections.Counter(after[name]["shapes"]):
            moved.append(name)
    for name in sorted(set(before_special) | set(after_special)):
        if collections.Counter(before_special.get(name, {}).get("shapes", [])) != \
                collections.Counter(after_special.get(name, {}).get("shapes", [])):
            moved.append(name)
    if moved:
        failures.append(f"{len(moved)} nets that the edits did not touch were rerouted")

    # Shapes per layer, and the GDS against the DEF
    count_before = layer_counts(before, before_special)
    count_after = layer_counts(after, after_special)
    same = unchanged_counts((before, before_special), (after, after_special))
    gds = None
    if args.gds:
        if not args.lyt:
            raise LayoutError("--gds needs --lyt")
        print(f"eco_wires: reading {args.gds}", flush=True)
        top, gds = gds_counts(args.gds, args.lyt, order, types)
    header = ["layer", "before", "after", "unchanged", "frozen"] + (["GDS"] if gds is not None else [])
    rows = [header]
    for layer in order:
        if not (count_before[layer] or count_after[layer] or layer in frozen):
            continue
        is_frozen = layer in frozen
        row = [layer, count_before[layer], count_after[layer], same[layer], "yes" if is_frozen else "no"]
        if gds is not None:
            row.append(gds[layer])
            if gds[layer] != count_after[layer]:
                failures.append(f"the GDS has {gds[layer]} shapes on {layer}, its DEF {count_after[layer]}")
        rows.append(row)
        if is_frozen and not count_before[layer] == count_after[layer] == same[layer]:
            failures.append(f"frozen layer {layer}: {count_before[layer]} shapes before, "
                            f"{count_after[layer]} after, {same[layer]} unchanged")
    lines.append("Shapes per layer, every net, wires and vias")
    lines.append("")
    lines.extend(table(rows))
    lines.append("")
    if gds is not None:
        lines.append(f"GDS: {args.gds} (top cell {top}, wires and via cells of the top cell)")
        lines.append("")
    lines.append(f"Nets that the edits did not touch and whose wiring changed: {len(moved)}")
    lines.extend(f"  {name}" for name in moved[:20])
    lines.append("")

    # Router's rule check
    for path in args.drc:
        violations = count_violations(path)
        lines.append(f"Router violations in {path}: {violations}")
        if violations:
            failures.append(f"{path} lists {violations} violations")
    lines.append("")

    lines.append("Result: " + ("PASS" if not failures else "FAIL"))
    lines.extend(f"  {failure}" for failure in failures)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LayoutError, OSError, StopIteration, ValueError, KeyError) as error:
        print(f"eco_wires: FAIL: {error!r}", file=sys.stderr)
        sys.exit(1)
