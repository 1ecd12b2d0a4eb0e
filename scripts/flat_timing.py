#!/usr/bin/env python3
"""Flat timing across the levels, with each boundary against its budget"""

import argparse
import importlib.util
import math
import os
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import timer_session  # noqa: E402
from paths import shown  # noqa: E402
from timer_session import pattern, read_sdc  # noqa: E402

NAME = "flat_timing"
ROOT = timer_session.ROOT


def say(text):
    print(f"{NAME}: {text}", flush=True)


def finish(passed, text):
    say(f"{'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


class Listing:
    """Standard output, copied line by line into a file."""

    def __init__(self, stream, path):
        self.stream = stream
        self.copy = open(path, "w")

    def write(self, text):
        self.stream.write(text)
        self.copy.write(text)

    def flush(self):
        self.stream.flush()
        self.copy.flush()


class Contract:
    """A partition's clock, uncertainty, port delays and case analysis in one mode."""

    def __init__(self, records):
        self.period = self.setup = self.hold = None
        self.delays = []
        self.constant = []
        self.derates = []
        for record in records:
            kind = record[0]
            if kind == "clock":
                self.period = float(record[2])
            elif kind == "uncertainty" and record[1] == "setup":
                self.setup = float(record[2])
            elif kind == "uncertainty" and record[1] == "hold":
                self.hold = float(record[2])
            elif kind == "delay":
                # The reader gives all_inputs and all_outputs as *input* and *output*, less the ports after them
                match = pattern("*") if record[4] == f"*{record[1]}*" else pattern(record[4])
                excluded = record[5].split() if len(record) > 5 else []
                self.delays.append((record[1], record[2], match, excluded, float(record[3])))
            elif kind == "case":
                self.constant.extend(pattern(name) for name in record[2:])
            elif kind == "derate" and record[2] == "cell_delay" and len(record) > 4:
                self.derates.append((record[1], record[3], record[4:]))
        if self.period is None or self.setup is None or self.hold is None:
            raise ValueError("no clock period, setup or hold uncertainty")

    def delay(self, direction, port, side="max"):
        found = None
        for way, bound, match, excluded, value in self.delays:
            if way == direction and bound == side and match.fullmatch(port) and port.split("[")[0] not in excluded:
                found = value
        return found

    def held(self, port):
        return any(match.fullmatch(port) for match in self.constant)


def load_budgets(period):
    """The floorplan budgets at the period, as constraints/budgets.py derives them."""
    spec = importlib.util.spec_from_file_location("budgets", os.path.join(ROOT, "constraints", "budgets.py"))
    budgets = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(budgets)
    if period not in budgets.PERIODS:
        raise ValueError(f"no floorplan budgets at {period} ps, only at {' and '.join(map(str, budgets.PERIODS))} ps")
    available = period - budgets.SETUP_UNCERTAINTY
    wires = budgets.routes(budgets.read_floorplan())
    rows = []
    for level, ports, way, launch, route, clock, capture in budgets.BOUNDARIES:
        length, wire = wires[route]
        top = math.ceil(wire + clock)
        first, last = budgets.split(launch, top, capture, available)
        delay = first + top if way == "input" else top + last
        rows.append({"level": level, "ports": ports.split(), "direction": way, "delay": delay,
                     "launch": launch[0], "capture": capture[0], "top": top})
    return rows, available


def boundary_groups(rows, instances):
    """Each budget row on each instance, with olN_ rows of the batch unit taken once for every slice."""
    groups = []
    for instance, master in instances:
        for row in rows:
            if row["level"] != master:
                continue
            numbers = range(4) if any("N_" in port for port in row["ports"]) else [None]
            for number in numbers:
                ports = [port.replace("N_", f"{number}_") if number is not None else port for port in row["ports"]]
                groups.append(dict(row, instance=instance, master=master, ports=ports, row=row["ports"][0],
                                   label=" ".join(ports) if len(ports) < 3 else f"{ports[0]} and {len(ports) - 1} more"))
    return groups


def expand(port):
    """A port of the budget rows, with the slice number N of the batch unit's ports filled in."""
    return [port.replace("N_", f"{number}_") for number in range(4)] if "N_" in port else [port]


def number(text):
    """A timer's figure, or nan where it gave none."""
    try:
        value = float(text)
    except ValueError:
        return math.nan
    return value if math.isfinite(value) else math.nan


def read_results(path):
    summary, reference, pins, bare = {}, {}, {}, {}
    classes = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "summary":
            summary[fields[1]] = (fields[2], float(fields[3]), int(fields[4]))
        elif fields[0] == "class":
            classes.append((fields[1], fields[2], fields[3], fields[4]))
        elif fields[0] == "reference":
            reference[fields[1]] = float(fields[2])
        elif fields[0] == "clock":
            reference[("clock", fields[1])] = (float(fields[2]), float(fields[3]), float(fields[4]))
        elif fields[0] == "pin":
            if len(fields) != 10:
                raise ValueError(f"{shown(path)}: pin record with {len(fields) - 4} figures, 6 expected")
            pins[(fields[1], fields[2])] = (fields[3], *map(number, fields[4:10]))
        elif fields[0] == "bare":
            bare[(fields[1], fields[2])] = tuple(map(number, fields[3:5]))
        elif fields[0] == "buffers":
            reference[("buffers", fields[1])] = int(fields[2])
    reference[("classes",)] = classes
    return summary, reference, pins, bare


def figure(value):
    return "-" if value is None or math.isnan(value) else f"{value:.0f}"


def print_table(table):
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    for row in table:
        print("  " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip(), flush=True)


def read_class_modes(path):
    """The modes in which each path class is listed: a third column, else func alone."""
    modes = {}
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        modes[fields[0]] = fields[2].split() if len(fields) > 2 else ["func"]
    return modes


def pending_rows(path):
    """Keys of the accepted misses that the pending list names in rows beginning with this check's name."""
    if not path:
        return {}
    rows = {}
    for line in open(path):
        fields = line.split(None, 1)
        if len(fields) == 2 and fields[0] == NAME:
            rows[fields[1].partition(":")[0].strip()] = []
    return rows


def early_tables(mode, timed, groups, contracts, modules, results, failures, misses, pending):
    """Each boundary's earliest arrival against the partition's minimum delay, and each output's own earliest arrival.

    An input's earliest arrival counts from the partition's mean clock arrival. An output's counts the other way:
    it is the minimum output delay that the outside's hold checks amount to, the mean clock arrival plus the hold
    uncertainty less the earliest time that the pin's data may change."""
    header = ["boundary", "instance", "dir", "minimum"]
    for corner in timed:
        header += [f"early {corner}", f"bare {corner}", f"margin {corner}"]
    table = [header]
    own = [["boundary", "instance"] + [f"{name} {corner}" for corner in timed for name in ("early", "bare")]]
    least = {}
    for group in groups:
        contract = contracts[(group["master"], mode)]
        module = modules[group["master"]]
        ports = [bit for port in group["ports"] if port in module.ports for bit in module.bits(port)]
        if not ports:
            continue
        way = group["direction"]
        limits = {contract.delay(way, port, "min") for port in ports}
        if None in limits:
            failures.append(f"{mode}: {group['instance']} {group['label']} has no minimum {way} delay")
            continue
        row = [group["label"], group["instance"], "in" if way == "input" else "out",
               figure(max(limits) if way == "input" else min(limits))]
        launch = [group["label"], group["instance"]]
        for corner in timed:
            _, reference, pins, bare = results[(mode, corner)]
            origin = reference[group["instance"]]
            worst = {"early": math.inf, "bare": math.inf, "margin": math.inf, "own": math.inf, "own bare": math.inf}
            untimed = []
            for port in ports:
                key = (group["instance"], port)
                if key not in pins or key not in bare:
                    failures.append(f"{mode} {corner}: no early timing read at {group['instance']}/{port}")
                    continue
                arrival, required = pins[key][5:7]
                bare_arrival, bare_required = bare[key]
                if way == "input":
                    early, stripped = arrival - origin, bare_arrival - origin
                else:
                    early, stripped = origin + contract.hold - required, origin + contract.hold - bare_required
                    worst["own"] = min(worst["own"], arrival - origin)
                    worst["own bare"] = min(worst["own bare"], bare_arrival - origin)
                if math.isnan(early):
                    untimed.append(port)
                    continue
                worst["early"] = min(worst["early"], early)
                worst["bare"] = min(worst["bare"], stripped)
                worst["margin"] = min(worst["margin"], early - contract.delay(way, port, "min"))
            if untimed and not all(contract.held(port) for port in untimed):
                failures.append(f"{mode} {corner}: {group['instance']}/{untimed[0]} and {len(untimed) - 1} more "
                                f"pins of {group['label']} have no early timing")
            values = {name: (None if math.isinf(value) else value) for name, value in worst.items()}
            row += [figure(values["early"]), figure(values["bare"]), figure(values["margin"])]
            if values["bare"] is not None:
                key = (group["master"], group["row"], row[2])
                first, first_bare, where = least.get(key, (math.inf, math.inf, ""))
                if values["bare"] < first_bare:
                    first_bare, where = values["bare"], f"{group['instance']} {corner}"
                least[key] = (min(first, values["early"]), first_bare, where)
            launch += [figure(values["own"]), figure(values["own bare"])]
            if values["margin"] is None or values["margin"] >= 0:
                continue
            text = f"{mode} {corner}: {group['instance']} {group['label']} earliest arrival " \
                   f"{-values['margin']:.0f} ps under its minimum input delay"
            key = f"{group['master']} {group['row']} minimum"
            if way == "input" and key in pending:
                say(f"listed: {text} ({key} is pending)")
                pending[key].append(text)
            elif way == "input":
                misses.append(text)
            else:
                say(f"note: {mode} {corner}: {group['instance']} {group['label']} outside's minimum delay "
                    f"{-values['margin']:.0f} ps under its minimum output delay, so the outside's hold checks rest "
                    f"on the partition's own earliest arrival, {values['own']:.0f} ps")
        table.append(row)
        if way == "output":
            own.append(launch)
    say(f"{mode}: boundaries' earliest arrivals in ps (minimum from the partition's SDC; early as timed and bare "
        f"without hold buffers, from the partition's mean clock arrival, an output's as the minimum delay of the outside)")
    print_table(table)
    say(f"{mode}: partition outputs' own earliest arrivals in ps from the partition's mean clock arrival, "
        f"as timed and without hold buffers")
    print_table(own)
    summary = [["level", "boundary", "dir", "early", "bare", "bare at"]]
    for (level, port, direction), (first, first_bare, where) in least.items():
        summary.append([level, port, direction, f"{first:.1f}", f"{first_bare:.1f}", where])
    say(f"{mode}: least of each budget row over the instances and corners, in ps")
    print_table(summary)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="top level, as LEVEL=NETLIST")
    parser.add_argument("--partition", action="append", default=[], help="LEVEL=NETLIST of a hardened partition")
    parser.add_argument("--spef", action="append", default=[],
                        help="LEVEL=FILE[,FILE], the first that exists; {corner} stands for the corner")
    parser.add_argument("--sdc", action="append", default=[], help="LEVEL=SDC")
    parser.add_argument("--liberty", action="append", nargs="+", default=[], metavar=("CORNER", "FILE"))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    timer_session.add_period(parser)
    parser.add_argument("--work", required=True)
    parser.add_argument("--time", required=True, help="timer command, with {script}")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--pending", help="pending list, whose flat_timing rows name accepted minimum-delay misses")
    parser.add_argument("--classes", help="path classes, a name and find_timing_paths options per line, whose worst "
                        "setup path is listed; a class that no path matches fails")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)

    # Keep the listing beside the reports, as the hand-off package takes it
    os.makedirs(args.work, exist_ok=True)
    sys.stdout = Listing(sys.stdout, os.path.join(args.work, "listing.txt"))

    top_level, top_netlist = args.top.split("=", 1)
    netlists = {top_level: top_netlist, **timer_session.pairs(args.partition)}
    sdcs = timer_session.pairs(args.sdc)
    spefs = timer_session.pairs(args.spef)
    libraries = {entry[0]: entry[1:] for entry in args.liberty}
    corners = list(libraries)

    # Check the inputs
    missing = [shown(path) for path in [*netlists.values(), *sdcs.values(), *sum(libraries.values(), []),
                                        *([args.pending] if args.pending else [])] if not os.path.isfile(path)]
    for level in netlists:
        if level not in sdcs:
            missing.append(f"the SDC of {level}")
    parasitics, absent = timer_session.find_parasitics(spefs, netlists, corners)
    missing += absent
    if missing or not corners:
        finish(False, f"missing {'; '.join(missing) or 'libraries'}")
    for (level, corner), path in sorted(parasitics.items()):
        say(f"{level} at {corner}: parasitics from {shown(path)}")

    # Find the partitions in the top
    try:
        top = netlist.read(top_netlist)[top_level]
        partition_modules = {level: netlist.read(path)[level] for level, path in netlists.items() if level != top_level}
    except (netlist.NetlistError, KeyError) as error:
        finish(False, f"cannot read the netlists: {error}")
    instances = sorted((instance.name, instance.master) for instance in top.instances if instance.master in partition_modules)
    if not instances:
        finish(False, f"{top_level} holds no partition")
    say(f"{top_level} holds {', '.join(f'{name} ({master})' for name, master in instances)}")

    # Read the budgets and the partitions' constraints
    try:
        rows, available = load_budgets(args.period)
        contracts = {(level, mode): Contract(read_sdc(sdcs[level], mode, args.period))
                     for level in partition_modules for mode in args.modes}
    except (ValueError, KeyError, OSError, SystemExit) as error:
        finish(False, f"cannot read the budgets: {error}")
    say(f"period {args.period} ps: {available} ps for launch, top and capture, budgets from the floorplan at this period")
    groups = boundary_groups(rows, instances)
    pending = pending_rows(args.pending)
    class_modes = read_class_modes(args.classes) if args.classes else {}
    failures = []
    misses = []
    for level, module in partition_modules.items():
        listed = {name for row in rows if row["level"] == level for port in row["ports"] for name in expand(port)}
        for port in module.ports:
            if port != "clk" and port not in listed:
                failures.append(f"port {port} of {level} has no budget row")
        if "func" in args.modes and contracts[(level, "func")].period != args.period:
            failures.append(f"{level}'s SDC gives a functional period of {contracts[(level, 'func')].period:g} ps, "
                            f"not {args.period} ps")

    # Time every mode at every corner, one session each
    sessions = {}
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for mode in args.modes:
            for corner in corners:
                work = os.path.join(args.work, f"{mode}_{corner}")
                os.makedirs(work, exist_ok=True)
                if os.path.exists(os.path.join(work, "results.tsv")):
                    os.remove(os.path.join(work, "results.tsv"))
                derates = [derate for level in partition_modules for derate in contracts[(level, mode)].derates]
                settings = timer_session.design_settings(
                    libraries[corner], [netlists[level] for level in [*partition_modules, top_level]], top_level,
                    [("", parasitics[(top_level, corner)])] + [(name, parasitics[(master, corner)]) for name, master in instances],
                    mode, args.period, corner, sdcs[top_level], derates)
                settings["flat_instances"] = " ".join(name for name, _ in instances)
                settings["flat_results"] = os.path.abspath(os.path.join(work, "results.tsv"))
                settings["flat_reports"] = os.path.abspath(work)
                settings["flat_classes"] = os.path.abspath(args.classes) if args.classes else ""
                say(f"timing {mode} at {corner}, log in {shown(os.path.join(work, 'timer.log'))}")
                sessions[(mode, corner)] = (pool.submit(timer_session.run, args.time, work, settings, "flat_timing.tcl"), work)
        outcomes = {key: (future.result(), work) for key, (future, work) in sessions.items()}

    # Read what each session found
    results = {}
    for (mode, corner), ((status, log), work) in outcomes.items():
        path = os.path.join(work, "results.tsv")
        if status != 0 or not os.path.isfile(path):
            failures.append(f"{mode} {corner}: the timer stopped (exit {status}) {timer_session.tail(log)}")
            continue
        try:
            summary, reference, pins, bare = read_results(path)
        except ValueError as error:
            failures.append(f"{mode} {corner}: {error}")
            continue
        if {"setup", "hold"} - set(summary) or any(name not in reference for name, _ in instances) \
                or ("buffers", "hold") not in reference or not bare:
            failures.append(f"{mode} {corner}: incomplete results in {shown(path)}")
            continue
        results[(mode, corner)] = (summary, reference, pins, bare)
        say(f"{mode} {corner}: {reference[('buffers', 'hold')]} hold buffers taken out of early timing "
            f"for the arrivals without them")

        # Report the clock tree of each level and across the hierarchy
        levels = [("", top_level)] + list(instances)
        if any(("clock", name) not in reference for name, _ in levels):
            failures.append(f"{mode} {corner}: no clock arrivals for every level in {shown(path)}")
        else:
            for name, master in levels:
                early, late, first = reference[("clock", name)]
                say(f"{mode} {corner} clock: {name or top_level} ({master}) registers from {early:.1f} to "
                    f"{late:.1f} ps, mean {reference[name]:.1f} ps, early to late {late - early:.1f} ps, "
                    f"late arrivals from {first:.1f} ps, skew {late - first:.1f} ps")
            early = min(reference[("clock", name)][0] for name, _ in levels)
            late = max(reference[("clock", name)][1] for name, _ in levels)
            first = min(reference[("clock", name)][2] for name, _ in levels)
            means = [reference[name] for name, _ in levels]
            say(f"{mode} {corner} clock: across the hierarchy from {early:.1f} to {late:.1f} ps, early to late "
                f"{late - early:.1f} ps, late arrivals from {first:.1f} ps, skew {late - first:.1f} ps, "
                f"levels' means {min(means):.1f} to {max(means):.1f} ps apart by {max(means) - min(means):.1f} ps")
        # List the worst setup path of each class that the mode times
        if args.classes:
            table = [["class", "slack", "from", "to"]]
            for name, worst, start, end in reference[("classes",)]:
                if mode not in class_modes.get(name, ["func"]):
                    continue
                if worst == "none":
                    failures.append(f"{mode} {corner}: path class '{name}' matches no path")
                    continue
                table.append([name, f"{float(worst):.1f}", start, end])
            if len(table) > 1:
                say(f"{mode} {corner}: worst setup path of each class in ps")
                print_table(table)
        for side in ("setup", "hold"):
            worst, total, count = summary[side]
            if worst == "none":
                failures.append(f"{mode} {corner}: no {side} path was timed")
                continue
            say(f"{mode} {corner} {side}: worst slack {float(worst):.1f} ps, total negative {total:.1f} ps, "
                f"{count} failing endpoints")
            if float(worst) < 0:
                misses.append(f"{mode} {corner} {side} slack {float(worst):.1f} ps")

    # List each boundary against its budget
    for mode in args.modes:
        timed = [corner for corner in corners if (mode, corner) in results]
        if not timed:
            continue
        header = ["boundary", "instance", "dir", "budget", "plan"]
        for corner in timed:
            header += [f"used {corner}", f"margin {corner}", f"setup {corner}", f"hold {corner}"]
        table = [header]
        for group in groups:
            contract = contracts[(group["master"], mode)]
            module = partition_modules[group["master"]]
            ports = [bit for port in group["ports"] if port in module.ports for bit in module.bits(port)]
            if not ports:
                failures.append(f"{mode}: {group['instance']} has none of {group['label']}")
                continue
            budgets = {contract.delay(group["direction"], port) for port in ports}
            if None in budgets:
                failures.append(f"{mode}: {group['instance']} {group['label']} has no {group['direction']} delay")
                continue
            budget = max(budgets) if group["direction"] == "input" else min(budgets)
            plan = group["delay"] if mode == "func" else None
            row = [group["label"], group["instance"], "in" if group["direction"] == "input" else "out", figure(budget), figure(plan)]
            for corner in timed:
                summary, reference, pins, _ = results[(mode, corner)]
                origin = reference[group["instance"]]
                worst = {"used": -math.inf, "margin": math.inf, "setup": math.inf, "hold": math.inf}
                untimed = []
                for port in ports:
                    key = (group["instance"], port)
                    if key not in pins:
                        failures.append(f"{mode} {corner}: no timing read at {group['instance']}/{port}")
                        continue
                    _, arrival, required, setup, hold, _, _ = pins[key]
                    if group["direction"] == "input":
                        used = arrival - origin
                    else:
                        used = contract.period - contract.setup - (required - origin)
                    if math.isnan(used) or math.isnan(setup):
                        untimed.append(port)
                        continue
                    limit = contract.delay(group["direction"], port)
                    worst["used"] = max(worst["used"], used)
                    worst["margin"] = min(worst["margin"], limit - used)
                    worst["setup"] = min(worst["setup"], setup)
                    if not math.isnan(hold):
                        worst["hold"] = min(worst["hold"], hold)
                if untimed and not all(contract.held(port) for port in untimed):
                    failures.append(f"{mode} {corner}: {group['instance']}/{untimed[0]} and {len(untimed) - 1} more "
                                    f"pins of {group['label']} are not timed")
                values = {name: (None if math.isinf(value) else value) for name, value in worst.items()}
                row += [figure(values["used"]), figure(values["margin"]), figure(values["setup"]), figure(values["hold"])]
                for name, text in (("margin", "over its budget"), ("setup", "setup slack"), ("hold", "hold slack")):
                    if values[name] is not None and values[name] < 0:
                        misses.append(f"{mode} {corner}: {group['instance']} {group['label']} {text} "
                                        f"{values[name]:.0f} ps")
            table.append(row)
        say(f"{mode}: boundaries in ps (budget from the partition's SDC, plan from the floorplan budgets, "
            f"used from the partition's mean clock arrival)")
        print_table(table)
        early_tables(mode, timed, groups, contracts, partition_modules, results, failures, misses, pending)

    # Compare the constraints with the floorplan budgets, and add up both partitions' shares
    for row in rows:
        for level in partition_modules:
            if row["level"] != level or ("func" not in args.modes):
                continue
            contract = contracts[(level, "func")]
            ports = [port.replace("N_", "0_") for port in row["ports"]]
            values = {contract.delay(row["direction"], bit) for port in ports if port in partition_modules[level].ports
                      for bit in partition_modules[level].bits(port)}
            values.discard(None)
            if values and values != {row["delay"]}:
                say(f"note: {level} {' '.join(row['ports'])} has {'/'.join(f'{v:.0f}' for v in sorted(values))} ps "
                    f"in its SDC, and {row['delay']} ps from the floorplan budgets")
    shares = {}
    for row in rows:
        if row["launch"] in ("port", "top") or row["capture"] in ("port", "top") or row["level"] not in partition_modules:
            continue
        module = partition_modules[row["level"]]
        port = row["ports"][0].replace("N_", "0_")
        delay = contracts[(row["level"], args.modes[0])].delay(row["direction"], module.bits(port)[0]) \
            if port in module.ports else None
        if delay is None:
            continue
        contract = contracts[(row["level"], args.modes[0])]
        entry = shares.setdefault((row["launch"], row["capture"]), {"top": row["top"], "sides": []})
        entry["sides"].append((row["level"], port, contract.period - contract.setup - delay))
    for (launch, capture), entry in shares.items():
        total = sum(own for _, _, own in entry["sides"])
        parts = " + ".join(f"{level} {port} {own:.0f}" for level, port, own in entry["sides"])
        say(f"{args.modes[0]} shares from {launch} to {capture}: {parts} = {total:.0f} ps of {available} ps, "
            f"leaving {available - total:.0f} ps for the top, whose wire the floorplan budgets put at {entry['top']} ps")
        if len(entry["sides"]) != 2 or total > available:
            failures.append(f"the shares from {launch} to {capture} add up to {total:.0f} ps over {len(entry['sides'])} sides")
        elif available - total < entry["top"]:
            say(f"note: the SDCs leave the top {entry['top'] - (available - total):.0f} ps less than the floorplan budgets")

    # Hold the pending list to what still misses
    for key, found in pending.items():
        if not found:
            failures.append(f"the pending list names {key}, under which nothing misses")

    # Give every fault of the inputs, and the first timing misses
    if failures or misses:
        with open(os.path.join(args.work, "misses.txt"), "w") as out:
            out.write("# Generated by scripts/flat_timing.py\n" + "\n".join(failures + misses) + "\n")
        for failure in failures:
            say(f"fault: {failure}")
        for miss in misses[:40]:
            say(f"miss: {miss}")
        if len(misses) > 40:
            say(f"miss: {len(misses) - 40} more in {shown(os.path.join(args.work, 'misses.txt'))}")
        finish(False, f"{len(failures)} faults of the inputs, {len(misses)} timing misses at {args.period} ps")
    listed = sum(len(found) for found in pending.values())
    finish(True, f"every mode at {', '.join(corners)} meets setup and hold flat at {args.period} ps, and every "
           f"boundary its budget"
           + (f" but {listed} listed as pending" if listed else ""))


if __name__ == "__main__":
    main()
