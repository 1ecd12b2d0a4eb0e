#!/usr/bin/env python3
"""Gate-level netlist functions for metal-only ECOs"""

import glob
import gzip
import os
import random
import re

import netlist
from paths import shown

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = ("SDF", "DFF", "ICG", "DHL", "DLL", "DLH")


class EcoError(Exception):
    pass


def cell_functions(kit_lib):
    """Output pins and Boolean functions of the kit's RVT cells, by master without its flavour."""
    cells = {}
    paths = sorted(glob.glob(os.path.join(kit_lib, "asap7sc7p5t_*_RVT_SS_nldm_*.lib*")))
    if not paths:
        raise EcoError(f"no slow RVT Liberty in {shown(kit_lib)}")
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, start in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[start.end():end]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 4000]
                head = head[:head.find("timing")] if "timing" in head else head
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head)
                pins[pin.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
            cells[FLAVOUR.sub("", start.group(1))] = pins
    return cells


class Design:
    """A flat netlist with drivers, loads and random-vector signatures of its combinational nets."""

    def __init__(self, path, top, kit_lib, width=4096, seed=1):
        self.cells = cell_functions(kit_lib)
        modules = netlist.read(path)
        if top not in modules:
            raise EcoError(f"{shown(path)}: no module {top}")
        self.module = modules[top]
        self.width = width
        self.mask = (1 << width) - 1
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.gates = {}
        for instance in self.module.instances:
            master = FLAVOUR.sub("", instance.master)
            self.instances[instance.name] = instance
            pins = self.cells.get(master)
            for pin, bits in instance.pins.items():
                if not bits:
                    continue
                direction = pins.get(pin, (None, None))[0] if pins else None
                if direction == "input" or (pins is None and bits[0] in self.driver):
                    self.loads.setdefault(bits[0], []).append((instance.name, pin))
                elif direction == "output":
                    self.driver[bits[0]] = (instance.name, pin)
                    if not master.startswith(SEQUENTIAL):
                        self.gates[bits[0]] = (instance, master, pins[pin][1])
                elif pins is None:
                    self.loads.setdefault(bits[0], []).append((instance.name, pin))
        self.assigns = dict(self.module.assigns)
        self.random = random.Random(seed)
        self.values = {}

    def value(self, net):
        """Signature of a net: sources take random words, gates their function of their inputs."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.assigns and self.assigns[current] != current:
                source = self.assigns[current]
                if source in self.values or re.match(r"1'b[01]", source):
                    self.values[current] = self.constant(source) if re.match(r"1'b[01]", source) else self.values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if re.match(r"1'b[01]", current):
                self.values[current] = self.constant(current)
                stack.pop()
                continue
            if current not in self.gates:
                self.values[current] = self.random.getrandbits(self.width)
                stack.pop()
                continue
            instance, master, function = self.gates[current]
            names = [name for name in re.findall(r"[A-Za-z_]\w*", function or "")]
            missing = [instance.pins[name][0] for name in names if instance.pins.get(name) and instance.pins[name][0] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = self.evaluate(instance, function)
            stack.pop()
        return self.values[net]

    def constant(self, text):
        return self.mask if text.endswith("1") else 0

    def evaluate(self, instance, function):
        if function is None:
            raise EcoError(f"{instance.name} ({instance.master}) has no function")
        if function.strip() in ("0", "1"):
            return self.mask if function.strip() == "1" else 0
        environment = {}
        for name in re.findall(r"[A-Za-z_]\w*", function):
            bits = instance.pins.get(name)
            environment[name] = self.values[bits[0]] if bits else 0
        expression = re.sub(r"!\s*", "~", function).replace("*", "&").replace("+", "|")
        return eval(expression, {"__builtins__": {}}, environment) & self.mask

    def output_net(self, instance_name, pin):
        bits = self.instances[instance_name].pins.get(pin)
        if not bits:
            raise EcoError(f"{instance_name} has no net on {pin}")
        return bits[0]

    def register(self, pattern):
        """The one register instance whose name starts with the pattern."""
        found = [name for name in self.instances if name.startswith(pattern)
                 and FLAVOUR.sub("", self.instances[name].master).startswith(("SDF", "DFF"))]
        if len(found) != 1:
            raise EcoError(f"{len(found)} registers match {pattern}")
        return found[0]

    def all_signatures(self):
        for net in self.gates:
            self.value(net)
        return {net: self.values[net] for net in self.gates}

    def matches(self, target):
        """Gate outputs equal to a signature, as (net, polarity)."""
        found = []
        for net in self.gates:
            value = self.value(net)
            if value == target:
                found.append((net, True))
            elif value == (~target & self.mask):
                found.append((net, False))
        return found

    def roots(self, target):
        """Nets of a function whose driver reads no net of the same function or its complement."""
        matched = dict(self.matches(target))
        roots = []
        for net, polarity in matched.items():
            instance, _, function = self.gates[net]
            inputs = [instance.pins[name][0] for name in re.findall(r"[A-Za-z_]\w*", function or "") if instance.pins.get(name)]
            if not any(source in matched for source in inputs):
                roots.append((net, polarity))
        return roots


def placements(def_path):
    """Instance locations and masters from a DEF, in microns."""
    locations = {}
    units = 1000.0
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    if not locations:
        raise EcoError(f"{shown(def_path)}: no placed components")
    return locations
