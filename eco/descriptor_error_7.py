#!/usr/bin/env python3
"""Netlist patch of descriptor error 7 on spare cells"""

import argparse
import itertools
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))

import eco_logic  # noqa: E402
from paths import shown  # noqa: E402

# Field positions of the decoder's stored descriptor and the error queue entries
KIND_LOW = 66
SLICE_LOW = 64
CODE_LOW = 36
CODE_BITS = 3
STATUS_BITS = 8

# Loads beyond which a design net is too slow a source for the patch's late input
LOADED = 4

# Gates on the late path from the slice bits to the error flag, which take the nearest spares first
LATE = ["error_n", "error", "error_old", "selected", "low_n", "high_n", "slice0", "slice1", "term"]

# Spare masters by the function that the patch asks of them
KINDS = {"nand2": "NAND2", "nor2": "NOR2", "inv": "INV", "aoi21": "AOI21", "aoi22": "AOI22",
         "oai22": "OAI22", "xor2": "XOR2"}
PINS = {"nand2": ("A", "B"), "nor2": ("A", "B"), "inv": ("A",), "aoi21": ("A1", "A2", "B"),
        "aoi22": ("A1", "A2", "B1", "B2"), "oai22": ("A1", "A2", "B1", "B2"), "xor2": ("A", "B")}


def say(text):
    print(f"eco: {text}", flush=True)


def fail(text):
    print(f"eco: FAIL {text}", flush=True)
    sys.exit(1)


def true_value(design, register):
    """A register's value as a signature, from its inverting scan flop output."""
    return ~design.value(design.output_net(register, "QN")) & design.mask


def positive_net(design, target, label):
    for net, polarity in design.matches(target):
        if polarity:
            return net
    fail(f"no net carries {label} in true polarity")


def main():
    args = arguments()
    design, places, gates, moves, pushes = plan(args)
    place_and_write(args, design, places, gates, moves, pushes)


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the base top's routed netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="the base top's routed DEF")
    parser.add_argument("--kit-lib", required=True, help="folder of the kit's Liberty views")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--out", required=True, help="Tcl file of the database edits")
    return parser.parse_args()


def plan(args):
    """Find the nets of the change and the gates that make it, checked on random vectors."""
    try:
        design = eco_logic.Design(args.netlist, "sge_top", args.kit_lib)
        places = eco_logic.placements(args.def_path)
    except (eco_logic.EcoError, netlist_error()) as error:
        fail(str(error))
    mask = design.mask
    say(f"read {len(design.instances)} instances of {shown(args.netlist)}")

    # Find the error code bits at the error queue entries
    code_nets = []
    for bit in range(CODE_BITS):
        nets = set()
        for entry in (0, 1):
            register = design.register(f"u_complete.g_error[{entry}].entry_q[{CODE_LOW + bit}]$")
            nets.add(design.instances[register].pins["D"][0])
        if len(nets) != 1:
            fail(f"code bit {bit} reaches the two entries on {len(nets)} nets")
        code_nets.append(nets.pop())
    code = [design.value(net) for net in code_nets]
    error = code[0] | code[1] | code[2]
    say(f"code bits on {', '.join(code_nets)}")

    # Find where the error flag starts
    error_roots = design.roots(error)
    if not error_roots:
        fail("no net carries the error flag")
    shown_roots = [f"{net} ({'true' if polarity else 'inverted'})" for net, polarity in error_roots]
    say(f"error flag roots: {', '.join(shown_roots)}")

    # Decode fill or gather, the slice and the slice errors from their registers
    kind = [true_value(design, design.register(f"u_decode.decode_q[{KIND_LOW + bit}]$")) for bit in range(4)]
    def kind_is(number):
        value = mask
        for bit in range(4):
            value &= kind[bit] if (number >> bit) & 1 else ~kind[bit] & mask
        return value
    fill_or_gather = kind_is(3) | kind_is(4)
    fill_or_gather_net = positive_net(design, fill_or_gather, "fill or gather")
    # Take each slice bit from its least loaded copy, since the flop's own output and its inverter already drive
    # six loads each and the select is the patch's late input. Where the design's true copy is that loaded, a spare
    # inverter beside the patch makes one.
    slice_registers = [design.register(f"u_decode.decode_q[{SLICE_LOW + bit}]$") for bit in range(2)]
    slice_value = [true_value(design, register) for register in slice_registers]
    slice_inverted = []
    slice_true = []
    local_inverters = []
    for bit, register in enumerate(slice_registers):
        copies = [design.output_net(register, "QN")]
        copies += [net for net, polarity in design.matches(slice_value[bit]) if not polarity]
        slice_inverted.append(min(copies, key=lambda net: len(design.loads.get(net, []))))
        true_copies = [net for net, polarity in design.matches(slice_value[bit]) if polarity]
        lightest = min(true_copies, key=lambda net: len(design.loads.get(net, []))) if true_copies else None
        if lightest is None or len(design.loads.get(lightest, [])) > LOADED:
            local_inverters.append((f"slice{bit}", "inv", [slice_inverted[bit]]))
            slice_true.append(f"slice{bit}")
        else:
            slice_true.append(lightest)
        say(f"slice bit {bit}: inverted copy {slice_inverted[bit]}, true copy "
            f"{slice_true[bit] if slice_true[bit] != f'slice{bit}' else 'a spare inverter'}")
    status_registers = [design.register(f"u_complete.status_q[{bit}]$") for bit in range(STATUS_BITS)]
    status_inverted = [design.output_net(register, "QN") for register in status_registers]
    status = [true_value(design, register) for register in status_registers]

    # Reference: the new term, a fill or gather whose slice has failed and no earlier code
    failed = [status[n] | status[n + 4] for n in range(4)]
    selected = 0
    for n in range(4):
        match = (slice_value[0] if n & 1 else ~slice_value[0]) & (slice_value[1] if n & 2 else ~slice_value[1])
        selected |= match & failed[n] & mask
    term = fill_or_gather & selected & ~error & mask

    # Gates of the patch: name, kind, inputs (nets or earlier gates)
    gates = list(local_inverters)
    for n in range(4):
        gates.append((f"failed{n}", "nand2", [status_inverted[n], status_inverted[n + 4]]))
    gates.append(("low_n", "aoi22", ["failed0", slice_inverted[0], "failed1", slice_true[0]]))
    gates.append(("high_n", "aoi22", ["failed2", slice_inverted[0], "failed3", slice_true[0]]))
    gates.append(("selected", "oai22", [slice_true[1], "low_n", slice_inverted[1], "high_n"]))
    if len(error_roots) != 1:
        fail(f"the patch expects one error flag root, found {len(error_roots)}")
    error_root, root_true = error_roots[0]

    # Raise the error flag for the new term: a true root's loads take the new flag, an inverted root's its complement
    if root_true:
        error_true = error_root
    else:
        gates.append(("error_old", "inv", [error_root]))
        error_true = "error_old"
    gates.append(("error_n", "aoi21", [fill_or_gather_net, "selected", error_true]))
    if root_true:
        gates.append(("error", "inv", ["error_n"]))
    # Form the term from its own NAND2, so that the new flag's AOI21 drives only the flag on its late path
    gates.append(("selected_n", "nand2", [fill_or_gather_net, "selected"]))
    gates.append(("term", "nor2", [error_true, "selected_n"]))
    for bit in range(CODE_BITS):
        gates.append((f"code{bit}", "xor2", [code_nets[bit], "term"]))

    # Nets that change: each takes its new gate as driver, and the old driver moves to a net that the patch reads.
    # A code bit wired above M4 keeps its net and driver, and the term joins the driver at an input that forces its
    # output high, so that no wiring on M5 and above changes.
    moves = {error_root: "error" if root_true else "error_n"}
    upper = wired_above(args.def_path, [error_root] + code_nets)
    if error_root in upper:
        fail(f"the error flag root {error_root} is wired above M4")
    pushes = {}
    for bit in range(CODE_BITS):
        if code_nets[bit] not in upper:
            moves[code_nets[bit]] = f"code{bit}"
            continue
        gates = [gate for gate in gates if gate[0] != f"code{bit}"]
        driver, pins = forcing_inputs(design, code_nets[bit])
        for pin in pins:
            source = design.instances[driver].pins[pin][0]
            if source in wired_above(args.def_path, [source]):
                fail(f"code bit {bit}: {source} into {driver}/{pin} is wired above M4")
            name = f"code{bit}_{pin.lower()}"
            if design.value(source) & term:
                gates.append((f"{name}_n", "nor2", [source, "term"]))
                gates.append((name, "inv", [f"{name}_n"]))
            else:
                gates.append((name, "xor2", [source, "term"]))
            pushes[name] = (driver, pin, code_nets[bit])
        say(f"code bit {bit}: {code_nets[bit]} is wired above M4, so the term joins its driver {driver} "
            f"at {', '.join(pins)}")

    # Check the patch on the same vectors
    values = {}
    functions = {"nand2": lambda a, b: ~(a & b), "nor2": lambda a, b: ~(a | b), "inv": lambda a: ~a,
                 "aoi21": lambda a1, a2, b: ~((a1 & a2) | b), "aoi22": lambda a1, a2, b1, b2: ~((a1 & a2) | (b1 & b2)),
                 "oai22": lambda a1, a2, b1, b2: ~((a1 | a2) & (b1 | b2)), "xor2": lambda a, b: a ^ b}
    for name, kind_name, inputs in gates:
        operands = [values[item] if item in values else design.value(item) for item in inputs]
        values[name] = functions[kind_name](*operands) & mask
    checks = [("selected slice failed", values["selected"], selected), ("term", values["term"], term),
              ("error flag", ~values["error_n"] & mask, error | term)]
    for bit in range(CODE_BITS):
        if f"code{bit}" in values:
            got = values[f"code{bit}"]
        else:
            joined = [(driver, pin, name) for name, (driver, pin, net) in pushes.items() if net == code_nets[bit]]
            got = evaluate_with(design, joined[0][0], {pin: values[name] for _, pin, name in joined})
        checks.append((f"code bit {bit}", got, code[bit] | term))
    for label, got, expected in checks:
        if got != expected:
            fail(f"the patch's {label} differs from the reference")
    say(f"patch of {len(gates)} gates agrees with the reference on {design.width} random vectors "
        f"({bin(term).count('1')} with the new term)")
    return design, places, gates, moves, pushes


def wired_above(def_path, nets):
    """The nets among these whose routed wiring has shapes on V4 or above."""
    wanted = set(nets)
    found = set()
    current = None
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                current = match.group(1).replace("\\", "")
            if current in wanted and re.search(r"\b(V[4-9]|M[5-9]|Pad)\b", line):
                found.add(current)
    return found


def forcing_inputs(design, net):
    """The driver of a net and the fewest inputs of it that force its output high together, on every vector."""
    driver, _ = design.driver[net]
    instance = design.instances[driver]
    pins = sorted(set(re.findall(r"[A-Za-z_]\w*", design.gates[net][2] or "")))
    for size in range(1, len(pins) + 1):
        for chosen in itertools.combinations(pins, size):
            if evaluate_with(design, driver, {pin: design.mask for pin in chosen}) == design.mask:
                return driver, list(chosen)
    fail(f"no inputs of {driver} ({instance.master}) force {net} high")


def evaluate_with(design, driver, overrides):
    """A gate's output with some inputs given other values."""
    instance = design.instances[driver]
    output = [net for net, gate in design.gates.items() if gate[0] is instance][0]
    function = design.gates[output][2]
    environment = {}
    for name in re.findall(r"[A-Za-z_]\w*", function):
        environment[name] = overrides[name] if name in overrides else design.value(instance.pins[name][0])
    expression = re.sub(r"!\s*", "~", function).replace("*", "&").replace("+", "|")
    return eval(expression, {"__builtins__": {}}, environment) & design.mask


def place_and_write(args, design, places, gates, moves, pushes):
    """Take the nearest free spare of each kind and write the database edits."""
    # Take the nearest free spare of each kind, gates in order, near the pins that each one joins
    spares = free_spares(design, places, args.spare_prefix)
    say(f"{sum(len(found) for found in spares.values())} free spares: "
        + ", ".join(f"{len(spares[kind_name])} {kind_name}" for kind_name in KINDS))
    chosen = {}
    lines = []
    for name, kind_name, inputs in sorted(gates, key=lambda gate: LATE.index(gate[0]) if gate[0] in LATE else len(LATE)):
        # Stand near the design's own cells that the gate joins, and near the patch's gates that it feeds or reads
        # once they have their spares
        points = []
        for item in inputs:
            if item in chosen:
                points.append(places[chosen[item]][1:])
            elif item not in [gate[0] for gate in gates]:
                points.extend(net_points(design, places, item))
        # A gate that reads only the design's nets stays by them, which keeps the stubs on those nets short
        if any(item in [gate[0] for gate in gates] for item in inputs) or not points:
            points.extend(places[chosen[gate[0]]][1:] for gate in gates if name in gate[2] and gate[0] in chosen)
        if not points and name not in moves.values() and name not in pushes:
            fail(f"gate {name} has no placed neighbour yet")
        if name in moves.values():
            old = [net for net, new in moves.items() if new == name][0]
            points.extend(places[load][1:] for load, _ in design.loads.get(old, []) if load in places)
        if name in pushes and pushes[name][0] in places:
            points.append(places[pushes[name][0]][1:])
        if not points:
            fail(f"gate {name} has no placed neighbour")
        centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        if not spares[kind_name]:
            fail(f"no free {kind_name} spare left for gate {name}")
        best = min(spares[kind_name], key=lambda spare: math.dist(places[spare][1:], centre))
        spares[kind_name].remove(best)
        chosen[name] = best
        lines.append((name, kind_name, best, places[best][0], math.dist(places[best][1:], centre), inputs))
        say(f"gate {name}: {kind_name} on {best} ({places[best][0]}), {math.dist(places[best][1:], centre):.1f} um "
            f"from its pins")

    write_edits(args.out, design, gates, moves, pushes, chosen)
    say(f"PASS {len(gates)} spares connected, {len(moves)} nets given a new driver, {len(pushes)} driver inputs "
        f"moved, edits in {shown(args.out)}")


def free_spares(design, places, prefix):
    """Unused spare logic cells by patch kind: every input on a tie net, the output on no load."""
    spares = {kind_name: [] for kind_name in KINDS}
    for name, instance in design.instances.items():
        if not name.startswith(prefix):
            continue
        master = eco_logic.FLAVOUR.sub("", instance.master)
        for kind_name, stem in KINDS.items():
            if re.match(stem + r"(xp|x)\d", master):
                break
        else:
            continue
        pins = design.cells[master]
        output = [pin for pin, (direction, _) in pins.items() if direction == "output" and pin not in ("VDD", "VSS")][0]
        driven = instance.pins.get(output)
        if driven and design.loads.get(driven[0]):
            continue
        tied = all(instance.pins.get(pin) and tie_net(design, instance.pins[pin][0]) for pin in PINS[kind_name])
        if tied and name in places:
            spares[kind_name].append(name)
    return spares


def tie_net(design, net):
    driver = design.driver.get(net)
    if not driver:
        return net.startswith("1'b")
    return eco_logic.FLAVOUR.sub("", design.instances[driver[0]].master).startswith("TIE")


def net_points(design, places, net):
    """Locations of a net's driver and loads."""
    points = []
    driver = design.driver.get(net)
    if driver and driver[0] in places:
        points.append(places[driver[0]][1:])
    return points


def write_edits(path, design, gates, moves, pushes, chosen):
    """Database edits: new nets, moved drivers, then the spares' pins."""
    with open(path, "w") as out:
        out.write("# Descriptor error 7 on spare cells\n")
        out.write("# Generated by eco/descriptor_error_7.py from the base top's routed netlist\n\n")
        out.write("set block [ord::get_db_block]\n")
        out.write("set ::eco_touched_nets {}\n\n")
        out.write("# Spares and their tie nets are don't-touch, so lift it for the edit and put it back\n")
        out.write("proc eco_connect {block instance pin net_name} {\n")
        out.write("  set inst [$block findInst $instance]\n")
        out.write("  set iterm [$inst findITerm $pin]\n")
        out.write("  set held [$inst isDoNotTouch]\n")
        out.write("  $inst setDoNotTouch 0\n")
        out.write("  set old [$iterm getNet]\n")
        out.write("  if {$old ne \"NULL\"} {\n")
        out.write("    lappend ::eco_touched_nets [$old getName]\n")
        out.write("    set old_held [$old isDoNotTouch]\n")
        out.write("    $old setDoNotTouch 0\n")
        out.write("    $iterm disconnect\n")
        out.write("    $old setDoNotTouch $old_held\n")
        out.write("  }\n")
        out.write("  $iterm connect [$block findNet $net_name]\n")
        out.write("  $inst setDoNotTouch $held\n")
        out.write("  lappend ::eco_touched_nets $net_name\n")
        out.write("}\n\n")
        # A changed net keeps its wiring to its loads and takes the new gate as its driver, so that wiring on
        # M5 and above that leads to the loads stays; its old driver moves to a new net that the patch reads
        taken = {old: f"eco_{new}_base" for old, new in moves.items()}
        outputs = {new: old for old, new in moves.items()}
        out.write("# Create the patch's nets\n")
        for name, _, _ in gates:
            if name not in outputs:
                out.write(f"odb::dbNet_create $block eco_{name}\n")
        for net in taken.values():
            out.write(f"odb::dbNet_create $block {net}\n")
        out.write("\n# Move the drivers of the old error flag and code bits to their new nets\n")
        for old, base in taken.items():
            out.write(f"foreach iterm [[$block findNet {old}] getITerms] {{\n")
            out.write("  if {[$iterm isOutputSignal]} {\n")
            out.write(f"    eco_connect $block [[$iterm getInst] getName] [[$iterm getMTerm] getName] {base}\n")
            out.write("  }\n}\n")
        for name, (driver, pin, _) in pushes.items():
            out.write(f"eco_connect $block {driver} {pin} eco_{name}\n")
        out.write("\n# Connect the spares\n")
        for name, kind_name, inputs in gates:
            spare = chosen[name]
            for pin, item in zip(PINS[kind_name], inputs):
                net = f"eco_{item}" if item in chosen else taken.get(item, item)
                if item in outputs:
                    net = outputs[item]
                out.write(f"eco_connect $block {spare} {pin} {net}\n")
            out.write(f"eco_connect $block {spare} Y {outputs.get(name, f'eco_{name}')}\n")
        out.write("\nset ::eco_touched_nets [lsort -unique $::eco_touched_nets]\n")


def netlist_error():
    import netlist
    return netlist.NetlistError


if __name__ == "__main__":
    main()
