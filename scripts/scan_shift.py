#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from paths import shown  # noqa: E402

NAME = "scan_shift"
SCAN_FLOP = re.compile(r"^SDFH")
OTHER_SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


class ChainError(Exception):
    pass


def say(text):
    print(f"{NAME}: {text}", flush=True)


def finish(passed, text):
    say(f"{'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


class Chains:
    """Follows the scan chains of one module, through partitions whose chains are known."""

    def __init__(self, module, partitions):
        self.module = module
        self.partitions = partitions
        self.loads = {}
        self.assigned = {}
        for instance in module.instances:
            if SCAN_FLOP.match(instance.master):
                self.add_load(instance.pins.get("SI", []), instance, "SI", 0)
            elif OTHER_SCAN_FLOP.match(instance.master):
                for net in instance.pins.get("SI", []):
                    self.loads.setdefault(net, []).append((instance, "unknown", 0))
            elif BUFFER.match(instance.master) or INVERTER.match(instance.master):
                self.add_load(instance.pins.get("A", []), instance, "A", 0)
            elif instance.master in partitions:
                for index, net in enumerate(instance.pins.get("scan_in", [])):
                    self.add_load([net], instance, "scan_in", index)
        for left, right in module.assigns:
            self.assigned.setdefault(right, []).append(left)

    def add_load(self, nets, instance, pin, index):
        for net in nets[:1]:
            self.loads.setdefault(net, []).append((instance, pin, index))

    def partition_bit(self, instance, pin, index):
        """Chain number of a partition pin's bit, from the partition's own declaration."""
        partition = self.partitions[instance.master]["module"]
        name = partition.bits(pin)[index]
        match = re.fullmatch(rf"{pin}\[(\d+)\]", name)
        if not match:
            raise ChainError(f"{instance.name} pin {name} is no bit of {pin}")
        return int(match.group(1))

    def next_links(self, net, end):
        """Everything that the net reaches through buffers, inverters and assigns, with the inversion on the way."""
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inverted = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == end:
                found.append(("end", None, inverted))
            for instance, pin, index in self.loads.get(current, []):
                if pin == "unknown":
                    raise ChainError(f"{instance.name} is a {instance.master}, which this check does not model")
                if pin == "SI":
                    found.append(("flop", instance, inverted))
                elif pin == "A":
                    output = instance.pins.get("Y", [])
                    if output:
                        frontier.append((output[0], inverted ^ bool(INVERTER.match(instance.master))))
                else:
                    found.append(("partition", (instance, index), inverted))
            for left in self.assigned.get(current, []):
                frontier.append((left, inverted))
        return found

    def trace(self, chain):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        net = start
        length = flops = inverters = 0
        parity = 0
        crossed = []
        order = []
        visited = set()
        while True:
            links = self.next_links(net, end)
            if not links:
                raise ChainError(f"chain {chain} stops at net {net} after {length} flops")
            if len(links) > 1:
                names = [link[0] if link[1] is None else link[0] + " " + getattr(link[1], "name", str(link[1])) for link in links]
                raise ChainError(f"chain {chain} forks at net {net} into {names[:4]}")
            kind, target, inverted = links[0]
            inverters += inverted
            parity ^= inverted
            if kind == "end":
                return {"length": length, "invert": parity, "flops": flops, "inverters": inverters, "crossed": crossed,
                        "order": order}
            if kind == "flop":
                if target.name in visited:
                    raise ChainError(f"chain {chain} loops at {target.name}")
                visited.add(target.name)
                order.append(target.name)
                length += 1
                flops += 1
                parity ^= 1
                output = target.pins.get("QN", [])
                if not output:
                    raise ChainError(f"{target.name} has no QN connection")
                net = output[0]
                continue
            instance, index = target
            if instance.name in visited:
                raise ChainError(f"chain {chain} enters {instance.name} twice")
            visited.add(instance.name)
            entered = self.partition_bit(instance, "scan_in", index)
            if entered != chain:
                raise ChainError(f"top chain {chain} enters chain {entered} of {instance.name}")
            inner = self.partitions[instance.master]["chains"][entered]
            length += inner["length"]
            parity ^= inner["invert"]
            crossed.append(instance.name)
            order.append(instance.name)
            bits = self.partitions[instance.master]["module"].bits("scan_out")
            outputs = instance.pins.get("scan_out", [])
            if len(outputs) != len(bits):
                raise ChainError(f"{instance.name} connects {len(outputs)} of {len(bits)} scan outputs")
            net = outputs[bits.index(f"scan_out[{entered}]")]


def load_module(path, name):
    modules = netlist.read(path)
    if name not in modules:
        raise netlist.NetlistError(f"{shown(path)} has no module {name}")
    module = modules[name]
    for port in ("clk", "scan_en", "scan_in", "scan_out"):
        if port not in module.ports:
            raise netlist.NetlistError(f"{shown(path)}: {name} has no port {port}")
    return module


def dut_text(module, level, chains):
    ports = []
    for port in module.port_order:
        direction = module.ports.get(port)
        if port in ("clk", "scan_en", "scan_in", "scan_out"):
            ports.append(f"    .{port}({port})")
        elif direction == "input":
            ports.append(f"    .{port}('0)")
        else:
            ports.append(f"    .{port}()")
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(f"1'b{chain['invert']}" for chain in chains)
    return (f"// Generated by scripts/scan_shift.py from the netlist of {level}\n"
            f"localparam int CHAINS = {len(chains)};\n"
            f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
            f"localparam bit INVERT [CHAINS] = '{{{inverts}}};\n\n"
            f"{level} dut (\n" + ",\n".join(ports) + "\n);\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=NETLIST")
    parser.add_argument("--models", nargs="+", default=[], help="cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command, with {files}, {top} and {log}")
    parser.add_argument("--chains", type=int, default=8)
    args = parser.parse_args()

    # Check the inputs
    files = [args.netlist, args.bench, *args.models]
    partition_paths = {}
    for entry in args.partition:
        name, _, path = entry.partition("=")
        partition_paths[name] = path
        files.append(path)
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        finish(False, f"{args.level}: missing {' '.join(map(shown, missing))}")

    # Trace the partitions' chains, then the level's
    try:
        partitions = {}
        for name, path in partition_paths.items():
            say(f"reading {shown(path)}")
            module = load_module(path, name)
            tracer = Chains(module, {})
            partitions[name] = {"module": module, "chains": [tracer.trace(n) for n in range(args.chains)]}
            for number, chain in enumerate(partitions[name]["chains"]):
                say(f"{name} chain {number}: {chain['length']} flops, {chain['inverters']} inverters, "
                    f"{'inverting' if chain['invert'] else 'not inverting'}")
        say(f"reading {shown(args.netlist)}")
        module = load_module(args.netlist, args.level)
        tracer = Chains(module, partitions)
        chains = [tracer.trace(n) for n in range(args.chains)]
    except (netlist.NetlistError, ChainError) as error:
        finish(False, f"{args.level}: {error}")
    for number, chain in enumerate(chains):
        through = f", through {' '.join(chain['crossed'])}" if chain["crossed"] else ""
        own = f" ({chain['flops']} at this level)" if chain["crossed"] else ""
        say(f"{args.level} chain {number}: {chain['length']} flops{own}, "
            f"{chain['inverters']} inverters, {'inverting' if chain['invert'] else 'not inverting'}{through}")
    if min(chain["length"] for chain in chains) == 0:
        finish(False, f"{args.level}: a chain holds no flop")

    # Write the device under test and the file list
    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, "scan_dut.svh"), "w") as out:
        out.write(dut_text(module, args.level, chains))
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as out:
        out.write(f"// Generated by scripts/scan_shift.py for {args.level}\n")
        out.write(f"+incdir+{os.path.abspath(args.work)}\n")
        for path in [*args.models, *partition_paths.values(), args.netlist, args.bench]:
            out.write(os.path.abspath(path) + "\n")

    # Shift a pattern through every chain
    log = os.path.join(args.work, "simulation.log")
    command = args.simulate.format(files=shlex.quote(file_list), top="scan_shift_tb", log=shlex.quote(log))
    longest = max(chain["length"] for chain in chains)
    say(f"simulating {args.level} for {longest} cycles and a window, log in {shown(log)}")
    with open(log, "w") as out:
        process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            out.write(line)
            if line.startswith("scan_shift_tb:"):
                print(line.rstrip(), flush=True)
        status = process.wait()

    # Judge each chain from the bench's report
    results = {}
    verdict = None
    for line in open(log):
        match = re.search(r"scan_shift_tb: chain (\d+) length (\d+) invert (\d) first known (-?\d+) right (\d+) of (\d+)", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        if re.search(r"\bSCAN (PASS|FAIL)\b", line):
            verdict = "PASS" in line
    if verdict is None or len(results) != args.chains:
        finish(False, f"{args.level}: the simulation reported {len(results)} of {args.chains} chains "
                      f"(exit {status}); see {shown(log)}")
    failures = []
    for number, chain in enumerate(chains):
        length, invert, first, right, window = results[number]
        if length != chain["length"] or invert != chain["invert"]:
            failures.append(f"chain {number} simulated with length {length}, traced {chain['length']}")
        elif first != chain["length"]:
            failures.append(f"chain {number} gave its first known bit after {first} cycles, not {chain['length']}")
        elif right != window:
            failures.append(f"chain {number} gave {window - right} of {window} bits wrong")
    if status != 0 or not verdict:
        failures.append(f"the simulation ended with exit {status} and {'SCAN PASS' if verdict else 'SCAN FAIL'}")
    if failures:
        finish(False, f"{args.level}: " + "; ".join(failures))
    lengths = sorted(chain["length"] for chain in chains)
    finish(True, f"{args.level}: {args.chains} chains of {lengths[0]} to {lengths[-1]} flops shift exactly "
                 f"their length with the traced polarity")


if __name__ == "__main__":
    main()
