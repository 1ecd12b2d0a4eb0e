#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from paths import shown  # noqa: E402

# Port prefixes and their edges, from the interface specification
EDGES = {
    "sge_slice": [("rr_", "south"), ("ol_", "north"), ("wq_", "west"), ("st_", "west"),
                  ("clk", "west"), ("rst_n", "west"), ("scan_", "west")],
    "sge_batch": [(f"ol{n}_", "south") for n in range(4)]
                 + [("wr_", "east"), ("bc_", "west"), ("cp_", "west"), ("clk", "west"),
                    ("rst_n", "west"), ("scan_", "west")],
    "sge_top": [(f"rr{n}_", "south") for n in range(4)]
               + [("wr_", "east"), ("dsc_", "north"), ("cpl_", "north"), ("clk", "north"),
                  ("rst_n", "north"), ("scan_", "north")],
}
# Starting utilization that the requirements set for each partition, in percent
REQUIRED_UTILIZATION = {"sge_slice": 52, "sge_batch": 53}
UTILIZATION_BELOW = 1.5
UTILIZATION_ABOVE = 6.0
CHAINS = 8
ORIENTS = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY", "W": "R90", "E": "R270",
           "FE": "MX90", "FW": "MY90"}
SKIP_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")


class Check:
    def __init__(self, level="", listed=()):
        self.failures = 0
        self.listed_misses = 0
        self.level = level
        self.listed = listed

    def result(self, name, passed, detail):
        # A miss that the pending list names, by level and check, is reported but does not fail the run
        if not passed and any(self.level in row and name in row for row in self.listed):
            print(f"check_floorplan: MISS {name}: {detail} (listed as pending)", flush=True)
            self.listed_misses += 1
            return
        print(f"check_floorplan: {'ok  ' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def pending_rows(path):
    if not path:
        return []
    if not os.path.exists(path):
        print(f"check_floorplan: FAIL input: {shown(path)} is missing")
        sys.exit(1)
    rows = []
    for line in open(path):
        fields = line.split(None, 1)
        if len(fields) == 2 and fields[0] == "check_floorplan":
            rows.append(fields[1].strip())
    return rows


def metal(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def transform(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def parse_vias(text):
    vias = {}
    for statement in statements(text, "VIAS"):
        name = statement.split()[1]
        boxes = []
        for layer, x1, y1, x2, y2 in re.findall(
                r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            boxes.append((layer, int(x1), int(y1), int(x2), int(y2)))
        layers = re.search(r"LAYERS (\S+) (\S+) (\S+)", statement)
        if layers:
            cut = [int(v) for v in re.search(r"CUTSIZE (\d+) (\d+)", statement).groups()]
            spacing = [int(v) for v in re.search(r"CUTSPACING (\d+) (\d+)", statement).groups()]
            rowcol = re.search(r"ROWCOL (\d+) (\d+)", statement)
            rows, cols = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            enclosure = re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", statement)
            enclosure = [int(v) for v in enclosure.groups()] if enclosure else [0, 0, 0, 0]
            width = cols * cut[0] + (cols - 1) * spacing[0]
            height = rows * cut[1] + (rows - 1) * spacing[1]
            for layer, (ex, ey) in ((layers.group(1), enclosure[0:2]), (layers.group(3), enclosure[2:4])):
                boxes.append((layer, -width // 2 - ex, -height // 2 - ey, width // 2 + ex, height // 2 + ey))
        vias[name] = boxes
    return vias


def parse_routes(body, vias, special):
    """Shapes (layer, box) of the routed wires and vias in a NETS or SPECIALNETS statement."""
    shapes = []
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", body)[1:]:
        tokens = re.findall(r"\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\)|[^\s()]+", part)
        if not tokens:
            continue
        layer = tokens[0]
        width = int(tokens[1]) if len(tokens) > 1 and tokens[1].isdigit() else 0
        x = y = None
        previous = None
        for token in tokens[1:]:
            if token.startswith("("):
                values = token.strip("() ").split()
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                if previous:
                    # Special wires end where their points do, other wires half a width beyond
                    half = width // 2
                    along_x = previous[1] == y
                    end_x = 0 if special and along_x else half
                    end_y = 0 if special and not along_x else half
                    shapes.append((layer, min(previous[0], x) - end_x, min(previous[1], y) - end_y,
                                   max(previous[0], x) + end_x, max(previous[1], y) + end_y))
                previous = (x, y)
            elif token in vias and x is not None:
                for via_layer, x1, y1, x2, y2 in vias[token]:
                    shapes.append((via_layer, x + x1, y + y1, x + x2, y + y2))
            elif token == "RECT":
                break
        for rect_layer, x1, y1, x2, y2 in re.findall(
                r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", part):
            shapes.append((rect_layer, int(x1), int(y1), int(x2), int(y2)))
    return shapes


def parse_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    vias = parse_vias(text)

    components = {}
    for statement in statements(text, "COMPONENTS"):
        head = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[head[1].replace("\\", "")] = {
            "master": head[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1].replace("\\", "")
        use = re.search(r"\+ USE (\S+)", statement)
        pin = pins.setdefault(name, {"use": use.group(1) if use else "SIGNAL", "shapes": []})
        for port in re.split(r"\+ PORT", statement):
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                continue
            px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                a = transform(orient, int(x1), int(y1))
                b = transform(orient, int(x2), int(y2))
                pin["shapes"].append((layer, (px + min(a[0], b[0])) / units,
                                      (py + min(a[1], b[1])) / units,
                                      (px + max(a[0], b[0])) / units,
                                      (py + max(a[1], b[1])) / units))

    nets = {}
    net_shapes = []
    for statement in statements(text, "NETS"):
        name = statement.split()[1].replace("\\", "")
        nets[name] = [(a.replace("\\", ""), b.replace("\\", "")) for a, b in
                      re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]
        for shape in parse_routes(statement, vias, False):
            net_shapes.append((name,) + shape)

    special_shapes = []
    for statement in statements(text, "SPECIALNETS"):
        name = statement.split()[1]
        for shape in parse_routes(statement, vias, True):
            special_shapes.append((name,) + shape)

    return {"units": units, "die": die, "components": components, "pins": pins, "nets": nets,
            "net_shapes": net_shapes, "special_shapes": special_shapes}


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            klass = re.search(r"CLASS\s+([^;]+);", body)
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": klass.group(1).strip() if klass else ""}
    return masters


def read_settings(config, root):
    """Variables that the level's make files assign, following their includes."""
    settings = {}
    pending = [config]
    while pending:
        path = pending.pop(0)
        for line in open(path):
            line = line.split("#")[0].strip()
            include = re.match(r"include\s+\$\(PROJECT_FLOW_DIR\)/(\S+)", line)
            if include:
                pending.insert(0, os.path.join(root, "flow", include.group(1)))
                continue
            assign = re.match(r"(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
            if assign and assign.group(1) not in settings:
                settings[assign.group(1)] = assign.group(2).strip()
    return settings


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def pin_edge(box, die, tolerance=0.5):
    if box[1] <= die[1] + tolerance:
        return "south"
    if box[3] >= die[3] - tolerance:
        return "north"
    if box[0] <= die[0] + tolerance:
        return "west"
    if box[2] >= die[2] - tolerance:
        return "east"
    return "inside"


def check_settings(check, plan, settings):
    low, high = plan["routing_layers"]
    found = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    check.result("routing layers", found == (low, high),
                 f"flow routes signals on {found[0]} to {found[1]}, plan {low} to {high}")


def check_utilization(check, plan, design, masters):
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    planned = 100 * (plan["cell_area"] + plan["macro_area"]) / core_area
    target = 100 * plan["utilization"]
    check.result("planned utilization", abs(planned - target) <= 0.5,
                 f"{planned:.1f}% against the floorplan's {target:.0f}%")
    required = REQUIRED_UTILIZATION.get(plan["level"])
    if required is not None:
        check.result("required utilization", abs(planned - required) <= 0.5,
                     f"{planned:.1f}% planned against the required {required}%")

    cells = macros = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            check.result("cell views", False, f"no LEF for {component['master']} ({name})")
            return
        if master["class"].startswith(SKIP_CLASSES):
            continue
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            macros += area
        else:
            cells += area
    placed = 100 * (cells + macros) / core_area
    check.result("placed utilization",
                 target - UTILIZATION_BELOW <= placed <= target + UTILIZATION_ABOVE,
                 f"{placed:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2), "
                 f"allowed {target - UTILIZATION_BELOW:.1f}% to {target + UTILIZATION_ABOVE:.1f}%")


def check_macros(check, plan, design):
    expected = {}
    for macro in plan["macros"]:
        expected.setdefault(macro["master"], []).append(macro)
    for master, placed_list in expected.items():
        found = sorted((name, c) for name, c in design["components"].items() if c["master"] == master)
        check.result(f"{master} count", len(found) == len(placed_list),
                     f"{len(found)} placed, plan {len(placed_list)}")
        for macro, (name, component) in zip(sorted(placed_list, key=lambda m: m["index"]), found):
            orient = ORIENTS.get(component["orient"], component["orient"])
            moved = max(abs(component["x"] - macro["box"][0]), abs(component["y"] - macro["box"][1]))
            check.result(f"macro {name}",
                         component["status"] == "FIXED" and orient == macro["orient"] and moved < 0.05,
                         f"{component['status']} {orient} at {component['x']:.3f} {component['y']:.3f}, "
                         f"plan {macro['orient']} at {macro['box'][0]} {macro['box'][1]}")


def check_blocks(check, plan, design):
    for block in plan["blocks"]:
        component = design["components"].get(block["instance"])
        if component is None:
            check.result(f"partition {block['instance']}", False, "missing")
            continue
        orient = ORIENTS.get(component["orient"], component["orient"])
        moved = max(abs(component["x"] - block["origin"][0]), abs(component["y"] - block["origin"][1]))
        check.result(f"partition {block['instance']}",
                     component["status"] == "FIXED" and orient == block["orient"] and moved < 0.001,
                     f"{component['status']} {orient} at {component['x']:.3f} {component['y']:.3f}")


def check_pins(check, plan, design):
    level = plan["level"]
    die = design["die"]
    wrong = []
    unplaced = []
    bad_layer = []
    spans = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            unplaced.append(name)
            continue
        layer, *box = pin["shapes"][0]
        if layer not in plan["pin_layers"]:
            bad_layer.append(f"{name} on {layer}")
        edge = pin_edge(box, die)
        expected = next((side for prefix, side in EDGES[level] if name.startswith(prefix)), None)
        if expected != edge:
            wrong.append(f"{name} on the {edge} edge, expected {expected}")
        group = re.match(r"[a-z]+\d?_|clk|rst_n", name).group(0)
        along = (box[0], box[2]) if edge in ("south", "north") else (box[1], box[3])
        low, high = spans.get(group, (1e9, -1e9))
        spans[group] = (min(low, along[0]), max(high, along[1]))
    check.result("pins placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:3]}")
    check.result("pin sides", not wrong, f"{len(wrong)} on the wrong edge {wrong[:3]}")
    check.result("pin layers", not bad_layer, f"{len(bad_layer)} off {plan['pin_layers']} {bad_layer[:3]}")
    if level == "sge_slice":
        rr, ol = spans.get("rr_"), spans.get("ol_")
        apart = rr is not None and ol is not None and (rr[1] < ol[0] or ol[1] < rr[0])
        check.result("return and output ranges", apart,
                     f"rr_ {rr[0]:.2f} to {rr[1]:.2f} um, ol_ {ol[0]:.2f} to {ol[1]:.2f} um"
                     if rr and ol else "missing")


def check_supply_layers(check, plan, design):
    layers = {layer for _, layer, *_ in design["special_shapes"] if metal(layer)}
    signal = {layer for _, layer, *_ in design["net_shapes"] if metal(layer)}
    top_signal = metal(plan["routing_layers"][1])
    if plan["level"] == "sge_top":
        allowed = {f"M{n}" for n in range(1, top_signal + 1)} | set(plan["supply_layers"])
    else:
        allowed = {f"M{n}" for n in range(1, top_signal + 1)}
    check.result("supply layers", layers <= allowed,
                 f"grid on {sorted(layers, key=metal)}, allowed up to {max(allowed, key=metal)}")
    check.result("signal layers", all(metal(layer) <= top_signal for layer in signal),
                 f"signal wires on {sorted(signal, key=metal) or 'none yet'}")
    if "supply_pin_layer" in plan:
        supply_pins = {shape[0] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")
                       for shape in pin["shapes"]}
        check.result("supply pins", supply_pins == {plan["supply_pin_layer"]},
                     f"on {sorted(supply_pins)}, plan {plan['supply_pin_layer']}")


def check_keepout(check, plan, design, masters):
    box = plan["keepout"]
    cells = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if component["x"] is None or master is None:
            continue
        w, h = master["width"], master["height"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            w, h = h, w
        if overlaps([component["x"], component["y"], component["x"] + w, component["y"] + h], box):
            cells.append(name)
    check.result("keep-out cells", not cells, f"{len(cells)} inside {box} {cells[:3]}")

    pins = [name for name, pin in design["pins"].items()
            if any(overlaps(shape[1:], box) and (metal(shape[0]) or 0) <= 7 for shape in pin["shapes"])]
    check.result("keep-out pins", not pins, f"{len(pins)} inside {pins[:3]}")

    units = design["units"]
    scaled = [v * units for v in box]
    wires = [f"{net} {layer}" for net, layer, *shape in design["special_shapes"] + design["net_shapes"]
             if (metal(layer) or 0) <= 7 and layer.startswith(("M", "V"))
             and not (layer.startswith("V") and int(layer[1:]) >= 7)
             and overlaps(shape, scaled)]
    check.result("keep-out wires", not wires, f"{len(wires)} shapes on M1 to M7 inside {wires[:3]}")


def check_chains(check, design, blocks):
    components = design["components"]
    pins_of = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pins_of.setdefault(component, {})[pin] = net
    ports = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                ports[pin] = net
    flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}

    def next_link(net, end):
        """The next scan flop's output net, or end, through buffers that repair may add."""
        frontier = [net]
        for _ in range(16):
            following = []
            for current in frontier:
                if current == end:
                    return None, end
                for component, pin in design["nets"].get(current, []):
                    if component in flops and pin == "SI":
                        return component, pins_of[component].get("QN")
                    if components.get(component, {}).get("master") in blocks and pin.startswith("scan_in["):
                        return component, pins_of[component].get(pin.replace("scan_in", "scan_out"))
                for component, pin in design["nets"].get(current, []):
                    master = components.get(component, {}).get("master", "")
                    if pin == "A" and re.match(r"(BUF|INV|HB)", master):
                        following.append(pins_of[component].get("Y"))
            frontier = [n for n in following if n]
        return None, None

    covered = set()
    crossed = {}
    lengths = []
    problems = []
    for chain in range(CHAINS):
        net = ports.get(f"scan_in[{chain}]")
        end = ports.get(f"scan_out[{chain}]")
        length = 0
        while net is not None and net != end and length <= len(flops):
            flop, net = next_link(net, end)
            if flop in flops:
                covered.add(flop)
                length += 1
            elif flop is not None:
                crossed[chain] = crossed.get(chain, 0) + 1
        if end is None or net != end:
            problems.append(f"chain {chain} stops after {length} flops")
        lengths.append(length)
    missing = len(flops - covered)
    through = f", each through {min(crossed.values())} partitions" if crossed else ""
    check.result("scan chains", not problems and missing == 0 and min(lengths) > 0,
                 f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops{through}, "
                 f"{missing} of {len(flops)} flops outside {problems[:2]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a partition's")
    parser.add_argument("--pending", help="pending list whose check_floorplan rows name accepted misses")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    for path in (args.plan, args.def_file, args.config):
        if not os.path.exists(path):
            print(f"check_floorplan: FAIL input: {shown(path)} is missing")
            sys.exit(1)

    plan = json.load(open(args.plan))
    print(f"check_floorplan: reading {shown(args.def_file)}", flush=True)
    design = parse_def(args.def_file)
    masters = read_lef_masters(glob.glob(os.path.join(platform, "lef", "*.lef")) + args.lef)
    for block in plan.get("blocks", []):
        box = block["box"]
        masters.setdefault(block["master"], {"width": box[2] - box[0], "height": box[3] - box[1],
                                             "class": "BLOCK"})
    settings = read_settings(args.config, root)

    check = Check(plan["level"], pending_rows(args.pending))
    check.result("outline", all(abs(a - b) < 0.001 for a, b in zip(design["die"], plan["die"])),
                 f"die {design['die']}, plan {plan['die']}")
    check_settings(check, plan, settings)
    if plan["level"] == "sge_top":
        check_blocks(check, plan, design)
        check_keepout(check, plan, design, masters)
    else:
        check_utilization(check, plan, design, masters)
        check_macros(check, plan, design)
    check_pins(check, plan, design)
    check_supply_layers(check, plan, design)
    check_chains(check, design, {block["master"] for block in plan.get("blocks", [])})

    if check.failures:
        print(f"check_floorplan: {plan['level']} FAILED {check.failures} checks")
        sys.exit(1)
    if check.listed_misses:
        print(f"check_floorplan: {plan['level']} passed, with {check.listed_misses} listed misses")
        return
    print(f"check_floorplan: {plan['level']} passed")


if __name__ == "__main__":
    main()
