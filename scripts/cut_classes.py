#!/usr/bin/env python3
"""Nets across vertical cuts of a placed partition, by class"""

import argparse
import collections
import glob
import os
import re
import sys

from paths import shown

NAME = "cut_classes"
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")
MACRO = re.compile(r"^fake")
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SI"}
ENABLE_PINS = {"SE", "ENA"}


def say(text):
    print(f"{NAME}: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def read_lef(paths):
    """Cell widths and pin directions of every master in the LEF files."""
    sizes = {}
    directions = collections.defaultdict(dict)
    pin_centres = collections.defaultdict(dict)
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "SIZE" and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "RECT" and master and pin and pin not in pin_centres[master]:
                    x0, y0, x1, y1 = (float(word) for word in words[1:5])
                    pin_centres[master][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return sizes, directions, pin_centres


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
    fail(f"{shown(path)} has no complete {section} section")


def read_def(path, sizes):
    """Placed instances with master and centre, port positions and signal nets as pin lists."""
    units = 1000
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
                break
    instances = {}
    for words in def_statements(path, "COMPONENTS"):
        if words[0] != "-":
            fail(f"unparsed component {' '.join(words[:4])}")
        name, master = words[1], words[2]
        if "(" not in words:
            fail(f"component {name} is not placed")
        at = words.index("(")
        x, y = int(words[at + 1]) / units, int(words[at + 2]) / units
        orient = words[at + 4]
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        instances[name] = (master, x + width / 2, y + height / 2, x, orient, width)
    ports = {}
    for words in def_statements(path, "PINS"):
        name = words[1]
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED" if "PLACED" in words else "FIXED")
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
            ports[name] = (int(words[at + 2]) / units, int(words[at + 3]) / units, direction)
    nets = {}
    for words in def_statements(path, "NETS"):
        if words[0] != "-":
            fail(f"unparsed net {' '.join(words[:4])}")
        if "+ USE" in " ".join(words) and words[words.index("USE") + 1] in ("CLOCK", "POWER", "GROUND"):
            continue
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        nets[words[1]] = pins
    return instances, ports, nets


def group_of(name):
    """A register or macro group: the instance name without bit and generate indices."""
    name = name.replace("\\", "")
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    return name


def port_group(name):
    return re.sub(r"\[\d+\]$", "", name.replace("\\", ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF file or glob, for sizes and directions")
    parser.add_argument("--cut", action="append", type=float, required=True, help="cut position in um")
    parser.add_argument("--classes", help="file of 'pattern class' lines that name groups")
    parser.add_argument("--flows", help="file of 'name ; source pattern ; sink pattern' lines that sum classes")
    parser.add_argument("--out", help="write the tables here as well")
    args = parser.parse_args()

    lef_paths = sorted({path for pattern in args.lef for path in glob.glob(pattern)})
    if not lef_paths:
        fail("no LEF file given or found")
    sizes, directions, pin_centres = read_lef(lef_paths)
    say(f"read {len(sizes)} masters from {len(lef_paths)} LEF files")
    instances, ports, nets = read_def(args.def_path, sizes)
    say(f"read {len(instances)} instances, {len(ports)} ports and {len(nets)} signal nets from {shown(args.def_path)}")

    classes = []
    if args.classes:
        with open(args.classes) as handle:
            for line in handle:
                line = line.split("#", 1)[0].strip()
                if line:
                    pattern, label = line.split(None, 1)
                    classes.append((re.compile(pattern), label))

    def label(group):
        for pattern, name in classes:
            if pattern.search(group):
                return name
        return group

    # Pin directions and the net on every instance pin
    net_of = {}
    driver = {}
    loads = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                if pin not in ports:
                    fail(f"net {net} names unplaced port {pin}")
                if ports[pin][2] == "OUTPUT":
                    loads[net].append((instance, pin))
                elif ports[pin][2] == "INPUT":
                    driver[net] = (instance, pin)
                else:
                    fail(f"port {pin} has no direction")
                continue
            if instance not in instances:
                fail(f"net {net} names unknown instance {instance}")
            master = instances[instance][0]
            direction = directions.get(master, {}).get(pin)
            if direction is None:
                fail(f"no direction for pin {pin} of {master}")
            if direction == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    inputs_of = collections.defaultdict(list)
    for (instance, pin), net in net_of.items():
        if instance != "PIN" and directions[instances[instance][0]].get(pin) != "OUTPUT":
            inputs_of[instance].append(net)
    outputs_of = collections.defaultdict(list)
    for net, (instance, pin) in driver.items():
        outputs_of[instance].append(net)

    def stops(instance):
        master = instances[instance][0]
        return bool(SEQUENTIAL.match(master) or MACRO.match(master))

    # Start points behind each net and end points ahead of it, through combinational cells
    sources = {}
    sinks = {}

    def sources_of(net):
        if net in sources:
            return sources[net]
        sources[net] = frozenset()
        found = set()
        instance, pin = driver.get(net, (None, None))
        if instance is None:
            found.add("undriven")
        elif instance == "PIN":
            found.add(label("port:" + port_group(pin)))
        elif stops(instance):
            found.add(label(group_of(instance) + ("." + re.sub(r"\[\d+\]", "", pin) if MACRO.match(instances[instance][0]) else "")))
        elif not inputs_of[instance]:
            found.add("constant")
        else:
            for upstream in inputs_of[instance]:
                found |= sources_of(upstream)
        sources[net] = frozenset(found)
        return sources[net]

    def sinks_of(net):
        if net in sinks:
            return sinks[net]
        sinks[net] = frozenset()
        found = set()
        for instance, pin in loads[net]:
            if instance == "PIN":
                found.add(label("port:" + port_group(pin)))
            elif stops(instance):
                master = instances[instance][0]
                if MACRO.match(master):
                    found.add(label(group_of(instance) + "." + re.sub(r"\[\d+\]", "", pin)))
                elif pin in SCAN_PINS:
                    found.add("scan input")
                elif pin in ENABLE_PINS:
                    found.add("scan or gate enable")
                else:
                    found.add(label(group_of(instance)))
            else:
                for downstream in outputs_of[instance]:
                    found |= sinks_of(downstream)
        sinks[net] = frozenset(found)
        return sinks[net]

    sys.setrecursionlimit(100000)

    # Macro pins count where they lie, since a macro spans several microns
    def position(instance, pin):
        if instance == "PIN":
            return ports[pin][0]
        master, x, y, left, orient, width = instances[instance]
        if MACRO.match(master):
            if orient not in ("N", "S", "FN", "FS"):
                fail(f"macro {instance} has orientation {orient}, which this count does not take")
            offset = pin_centres[master].get(pin)
            if offset is None:
                fail(f"no shape for pin {pin} of {master}")
            return left + (width - offset[0] if orient in ("FN", "S") else offset[0])
        return x

    flows = []
    if args.flows:
        with open(args.flows) as handle:
            for line in handle:
                line = line.split("#", 1)[0].strip()
                if line:
                    if line.count(";") != 2:
                        fail(f"unparsed flow line: {line}")
                    name, source, sink = (part.strip() for part in line.split(";"))
                    flows.append((name, re.compile(source), re.compile(sink)))
    flow_counts = collections.defaultdict(collections.Counter)

    # Where each class of register, macro and port lies
    places = collections.defaultdict(list)
    for instance, (master, x, y, *rest) in instances.items():
        if stops(instance):
            places[label(group_of(instance))].append(x)
    for port, (x, y, direction) in ports.items():
        places[label("port:" + port_group(port))].append(x)
    lines = ["class  count  x from 10% to 90% (um)  mean x (um)  east of each cut (%)"]
    for name, xs in sorted(places.items(), key=lambda item: sum(item[1]) / len(item[1])):
        xs.sort()
        low, high = xs[len(xs) // 10], xs[(9 * len(xs)) // 10]
        east = "  ".join(f"{100.0 * sum(1 for x in xs if x > cut) / len(xs):5.1f}" for cut in args.cut)
        lines.append(f"  {name:28s} {len(xs):6d}  {low:7.1f} to {high:7.1f}  {sum(xs) / len(xs):7.1f}  {east}")
    for cut in args.cut:
        counts = collections.Counter()
        total = 0
        for net, pins in nets.items():
            xs = [position(instance, pin) for instance, pin in pins]
            if not xs or min(xs) >= cut or max(xs) <= cut:
                continue
            total += 1
            source = " + ".join(sorted({label(s) for s in sources_of(net)})) or "none"
            sink = " + ".join(sorted({label(s) for s in sinks_of(net)})) or "none"
            counts[(source, sink)] += 1
        lines.append(f"cut x = {cut:.1f} um: {total} nets")
        for (source, sink), count in counts.most_common():
            lines.append(f"  {count:6d}  {source}  ->  {sink}")
            if flows:
                name = next((name for name, source_pattern, sink_pattern in flows
                             if source_pattern.search(source) and sink_pattern.search(sink)), "control, scan and other")
                flow_counts[cut][name] += count
        flow_counts[cut]["total"] = total
    if flows:
        names = [name for name, _, _ in flows] + ["control, scan and other", "total"]
        table = ["nets across each cut by flow", f"  {'flow':44s}" + "".join(f"{f'x={cut:g}':>10s}" for cut in args.cut)]
        for name in names:
            table.append(f"  {name:44s}" + "".join(f"{flow_counts[cut][name]:10d}" for cut in args.cut))
        lines = table + lines
    for line in lines:
        print(line)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(f"# Written by scripts/cut_classes.py from {shown(args.def_path)}\n")
            handle.write("\n".join(lines) + "\n")
        say(f"wrote {shown(args.out)}")


if __name__ == "__main__":
    main()
