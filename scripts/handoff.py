#!/usr/bin/env python3
"""Hand-off package: collect the views and write or check the manifest"""

import argparse
import hashlib
import json
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import scan_shift  # noqa: E402

NAME = "handoff"
LEVELS = ("sge_slice", "sge_batch", "sge_top")
VIEW_CORNERS = ("slow", "typical", "fast")
EXTRACTION_CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
FLAT_RUNS = tuple(f"{mode}_{corner}" for mode in MODES for corner in ("SS", "FF"))
# Functional periods in ps with each level's sign-off configuration; the layout is closed at the first
PERIODS = {833: "{level}_1200", 889: "{level}"}
LAYOUT_PERIOD = 833
MANIFEST = "MANIFEST.txt"
CHAINS = 8
SPARE = re.compile(r"spare_\d+_[a-z0-9]+_\d+$")
SPARE_HEADER = ["instance", "cell", "x_um", "y_um", "orientation", "state"]


def say(text):
    print(f"{NAME}: {text}", flush=True)


def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hashed.update(block)
    return hashed.hexdigest()


def configurations():
    """Each level's sign-off configuration at each period."""
    return [(level, period, name.format(level=level)) for level in LEVELS for period, name in PERIODS.items()]


def copied_items(build):
    """Package path, role and source of every item copied from the build."""
    items = []
    for level in LEVELS:
        final = f"{build}/{level}/final"
        signoff = f"{build}/signoff/{PERIODS[LAYOUT_PERIOD].format(level=level)}"
        items.append((f"{level}/{level}.gds", "layout, GDS" + (" with the partitions merged" if level == "sge_top" else ""),
                      f"{final}/{level}.gds"))
        items.append((f"{level}/{level}.lef", "abstract, LEF", f"{final}/{level}.lef"))
        for corner in VIEW_CORNERS:
            items.append((f"{level}/{level}_{corner}.lib", f"timing view, Liberty at the {corner} corner",
                          f"{final}/{level}_{corner}.lib"))
            items.append((f"{level}/{level}_{corner}.insertion", f"clock insertion at the {corner} corner",
                          f"{final}/{level}_{corner}.insertion"))
        items.append((f"{level}/{level}.v", "final netlist", f"{final}/{level}.v"))
        items.append((f"{level}/{level}_scan_order.txt", "scan chain order, each flop or partition with its clock net",
                      f"{build}/{level}/flow/reports/asap7/{level}/base/scan_order_final.txt"))
        for corner in EXTRACTION_CORNERS:
            items.append((f"{level}/{level}_{corner}.spef",
                          f"parasitics for {corner} extracted by sign-off, the one extraction written for SS, TT and FF "
                          f"because the kit has one set of RC rules", f"{signoff}/parasitics/{corner}.spef"))
    for level, period, name in configurations():
        items.append((f"{level}/{level}_{period}_signoff.json", f"sign-off report at {period} ps ({name})",
                      f"{build}/signoff/{name}/report.json"))
    for period in PERIODS:
        for run in FLAT_RUNS:
            for side in ("setup", "hold"):
                items.append((f"flat/{period}/{run}_{side}.rpt",
                              f"flat timing at {period} ps, worst {side} paths in {run.replace('_', ' at ')}",
                              f"{build}/checks/flat_{period}/{run}/{side}.rpt"))
    return items


def generated_items():
    """Package path and role of every item that the make recipe writes into the package."""
    items = [("budgets.csv", "port budgets of every boundary at each period, both sides and their sum"),
             ("slice_pin_plan.csv", "slice pin plan, one abstract in all four positions"),
             ("die_pin_plan.csv", "die pin plan with the keep-out"),
             ("cell_counts.txt", "cell counts of each level, synthesized and as placed")]
    for period in PERIODS:
        items.append((f"flat/{period}/listing.txt",
                      f"flat timing listing of every mode and corner at {period} ps, boundaries against budgets"))
        items.append((f"sdc_check_{period}.txt", f"worst slacks at {period} ps of a bare timer session with each "
                                                 f"resolved SDC against the project's"))
    for level in LEVELS:
        for period in PERIODS:
            for mode in MODES:
                items.append((f"{level}/{level}_{period}_{mode}*.sdc", f"constraints for {mode} at {period} ps, resolved"))
        items.append((f"{level}/{level}_spares.txt", "spare cells of the final layout with cell, place and orientation"))
    return items


def def_components(path):
    """Components of a DEF as word lists, with the distance units."""
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise ValueError(f"{path} has no units or no COMPONENTS section")
    return int(units.group(1)), [statement.split() for statement in section.group(1).split(";") if statement.strip()]


def spare_states(path, masters):
    """Whether each spare cell of a DEF is free or used: a logic spare is used once its output drives a net, a spare
    flop once its D input leaves its tie net, and tie cells are listed as ties."""
    text = open(path).read()
    section = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no NETS section")
    pins = {}
    for statement in section.group(1).split(";"):
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        tied = any(masters.get(name.replace("\\", ""), "").startswith("TIE") for name, _ in members)
        for name, pin in members:
            name = name.replace("\\", "")
            if SPARE.match(name):
                pins.setdefault(name, {})[pin] = tied
    states = {}
    for name, master in masters.items():
        if not SPARE.match(name):
            continue
        on = pins.get(name, {})
        if master.startswith("TIE"):
            states[name] = "tie"
        elif master.startswith("SDF"):
            states[name] = "used" if "D" in on and not on["D"] else "free"
        else:
            states[name] = "used" if any(pin in on for pin in ("Y", "Q", "QN")) else "free"
    return states


def write_spares(def_path, target):
    """List the spare cells of a final DEF, each with its cell, place in um, orientation and state."""
    units, components = def_components(def_path)
    masters = {words[1].replace("\\", ""): words[2] for words in components if len(words) >= 3}
    states = spare_states(def_path, masters)
    rows = []
    for words in components:
        if len(words) < 3 or not SPARE.match(words[1]):
            continue
        at = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
        if at is None or len(words) < at + 6 or words[at + 1] != "(" or words[at + 4] != ")":
            raise ValueError(f"{def_path}: spare cell {words[1]} is not placed")
        rows.append([words[1], words[2], f"{int(words[at + 2]) / units:.3f}", f"{int(words[at + 3]) / units:.3f}",
                     words[at + 5], states[words[1]]])
    if not rows:
        raise ValueError(f"{def_path} holds no spare cells")
    with open(target, "w") as handle:
        handle.write("\t".join(SPARE_HEADER) + "\n")
        for row in sorted(rows):
            handle.write("\t".join(row) + "\n")
    used = sum(1 for row in rows if row[-1] == "used")
    return len(rows), used


def run_numbers(text):
    """Sign-off run of each configuration from CONFIGURATION=RUN pairs, with every fault in them."""
    names = [name for _, _, name in configurations()]
    runs = {}
    faults = []
    for entry in text.split():
        name, equals, run = entry.partition("=")
        if not equals or name not in names or not run.isdigit() or int(run) == 0:
            faults.append(f"'{entry}' is not a configuration with its run number")
        elif name in runs:
            faults.append(f"{name} is given twice")
        else:
            runs[name] = run
    for name in names:
        if name not in runs:
            faults.append(f"no sign-off run is given for {name}")
    return runs, faults


def assemble(args):
    """Copy the views into the package and write its manifest."""
    # Name every sign-off run before anything is copied
    runs, faults = run_numbers(args.runs)
    for fault in faults:
        say(f"FAIL {fault}")
    if faults:
        sys.exit(1)

    missing = []
    for target, _, source in copied_items(args.build):
        if not os.path.isfile(source):
            missing.append(source)
            continue
        os.makedirs(os.path.dirname(os.path.join(args.out, target)), exist_ok=True)
        shutil.copyfile(source, os.path.join(args.out, target))
    for source in missing:
        say(f"FAIL missing {source}")
    if missing:
        sys.exit(1)

    # List each level's spare cells from its final layout
    for level in LEVELS:
        try:
            count, used = write_spares(f"{args.build}/{level}/final/{level}.def",
                                       os.path.join(args.out, level, f"{level}_spares.txt"))
        except (OSError, ValueError) as error:
            say(f"FAIL {error}")
            sys.exit(1)
        say(f"{level}: {count} spare cells listed, {used} of them used")

    commit_file = os.path.join(args.build, "signoff", "commit")
    commit = open(commit_file).read().strip() if os.path.isfile(commit_file) else "unknown"
    lines = [f"# Hand-off package of Dammam-SGE, generated by scripts/handoff.py",
             f"commit\t{commit}"]
    for level, period, name in configurations():
        report = json.load(open(os.path.join(args.out, level, f"{level}_{period}_signoff.json")))
        lines.append(f"signoff\t{name}\t{report.get('verdict')}\tversion {report.get('version')}\t"
                     f"run {runs[name]}")
    roles = {target: role for target, role, _ in copied_items(args.build)}
    for pattern, role in generated_items():
        found = sorted(path for path in package_files(args.out) if re.fullmatch(pattern.replace(".", r"\.")
                                                                              .replace("*", ".*"), path))
        for path in found:
            roles[path] = role
    for path in sorted(roles):
        if not os.path.isfile(os.path.join(args.out, path)):
            say(f"FAIL {path} is missing from the package")
            sys.exit(1)
        lines.append(f"item\t{digest(os.path.join(args.out, path))}\t{path}\t{roles[path]}")
    with open(os.path.join(args.out, MANIFEST), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"wrote {MANIFEST} with {len(roles)} items, commit {commit}")


def package_files(folder):
    for root, _, names in os.walk(folder):
        for name in names:
            path = os.path.relpath(os.path.join(root, name), folder)
            if path != MANIFEST:
                yield path


def read_order(path):
    """Rows of a scan order file by chain, as (instance, clock net), with any line that is not understood."""
    chains = {}
    faults = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != ["chain", "position", "instance", "clock"]:
        return chains, ["its first line is not the header 'chain position instance clock'"]
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            faults.append(f"line {number} is not understood")
            continue
        rows = chains.setdefault(int(fields[0]), [])
        if int(fields[1]) != len(rows):
            faults.append(f"line {number} gives position {fields[1]} where {len(rows)} is next")
        rows.append((fields[2], fields[3]))
    return chains, faults


def order_faults(package):
    """Each level's scan order against the chains that its final netlist in the package holds."""
    faults = []
    traced = {}
    for level in LEVELS:
        order_path = os.path.join(package, level, f"{level}_scan_order.txt")
        netlist_path = os.path.join(package, level, f"{level}.v")
        if not os.path.isfile(order_path) or not os.path.isfile(netlist_path):
            continue
        try:
            module = scan_shift.load_module(netlist_path, level)
            partitions = {name: traced[name] for name in traced} if level == "sge_top" else {}
            chains = [scan_shift.Chains(module, partitions).trace(chain) for chain in range(CHAINS)]
        except (netlist.NetlistError, scan_shift.ChainError) as error:
            faults.append(f"{level}: the netlist's scan chains cannot be traced: {error}")
            continue
        traced[level] = {"module": module, "chains": chains}

        listed, problems = read_order(order_path)
        faults.extend(f"{level}: scan order {problem}" for problem in problems)
        clocks = {instance.name: (instance.pins.get("CLK") or instance.pins.get("clk") or [None])[0]
                  for instance in module.instances}
        for number, chain in enumerate(chains):
            rows = listed.get(number, [])
            names = [name for name, _ in rows]
            if names != chain["order"]:
                at = next((index for index, (left, right) in enumerate(zip(names, chain["order"])) if left != right),
                          min(len(names), len(chain["order"])))
                faults.append(f"{level}: scan order differs from the netlist in chain {number} at position {at}")
                continue
            wrong = [name for name, clock in rows if clocks.get(name) != clock]
            if wrong:
                faults.append(f"{level}: scan order gives another clock net than the netlist for {len(wrong)} "
                              f"instances of chain {number}, first {wrong[0]}")
        extra = sorted(set(listed) - set(range(CHAINS)))
        if extra:
            faults.append(f"{level}: scan order lists chains {extra} beyond the {CHAINS} of the netlist")
        say(f"{level}: scan order of {sum(len(rows) for rows in listed.values())} entries read against "
            f"{sum(len(chain['order']) for chain in chains)} in the netlist's chains")
    return faults


def spare_faults(package):
    """Each level's spare list against the spare instances of its final netlist in the package."""
    faults = []
    for level in LEVELS:
        list_path = os.path.join(package, level, f"{level}_spares.txt")
        netlist_path = os.path.join(package, level, f"{level}.v")
        if not os.path.isfile(list_path) or not os.path.isfile(netlist_path):
            continue
        with open(list_path) as handle:
            lines = handle.read().splitlines()
        if not lines or lines[0].split("\t") != SPARE_HEADER:
            faults.append(f"{level}: spare list has no header '{' '.join(SPARE_HEADER)}'")
            continue
        listed = {}
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            try:
                [float(value) for value in fields[2:4]]
            except ValueError:
                fields = []
            if len(fields) != len(SPARE_HEADER) or not SPARE.match(fields[0]):
                faults.append(f"{level}: spare list line {number} is not understood")
                continue
            listed[fields[0]] = fields[1]
        try:
            modules = netlist.read(netlist_path)
        except netlist.NetlistError as error:
            faults.append(f"{level}: the netlist cannot be read: {error}")
            continue
        if level not in modules:
            faults.append(f"{level}: the netlist has no module {level}")
            continue
        found = {instance.name: instance.master for instance in modules[level].instances if SPARE.match(instance.name)}
        if not found:
            faults.append(f"{level}: the netlist holds no spare cells")
        for name in sorted(set(found) | set(listed)):
            if name not in listed:
                faults.append(f"{level}: spare list lacks {name} of the netlist")
            elif name not in found:
                faults.append(f"{level}: spare list names {name}, which the netlist lacks")
            elif listed[name] != found[name]:
                faults.append(f"{level}: spare list gives {name} as {listed[name]}, the netlist as {found[name]}")
        say(f"{level}: {len(listed)} listed spare cells read against {len(found)} in the netlist")
    return faults


def check(args):
    """Every expected item is listed and present with its checksum, and each level's run signed this layout."""
    path = os.path.join(args.package, MANIFEST)
    if not os.path.isfile(path):
        say(f"FAIL the package has no {MANIFEST}")
        sys.exit(1)
    faults = []
    listed = {}
    verdicts = {}
    commit = None
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#"):
            continue
        if fields[0] == "commit" and len(fields) == 2:
            commit = fields[1]
        elif fields[0] == "signoff" and len(fields) == 5:
            verdicts[fields[1]] = fields[2]
            if not re.fullmatch(r"run [1-9]\d*", fields[4]):
                faults.append(f"{fields[1]}: the manifest names no sign-off run ('{fields[4]}')")
        elif fields[0] == "item" and len(fields) == 4:
            listed[fields[2]] = fields[1]
        else:
            faults.append(f"{MANIFEST} line {number} is not understood")
    if not commit or not re.fullmatch(r"[0-9a-f]{40}", commit):
        faults.append(f"the package names no clean commit ({commit})")
    for _, _, name in configurations():
        if verdicts.get(name) not in ("PASS", "OPEN"):
            faults.append(f"{name}: sign-off verdict {verdicts.get(name)}, not PASS or OPEN")

    # Every expected item, by name or pattern
    expected = [target for target, _, _ in copied_items("build")] + [pattern for pattern, _ in generated_items()]
    for pattern in expected:
        regex = pattern.replace(".", r"\.").replace("*", ".*")
        if not any(re.fullmatch(regex, name) for name in listed):
            faults.append(f"{pattern} is not in the manifest")

    # Every listed item present and unchanged, and nothing unlisted
    for name, sha in sorted(listed.items()):
        full = os.path.join(args.package, name)
        if not os.path.isfile(full):
            faults.append(f"{name} is listed but missing")
        elif digest(full) != sha:
            faults.append(f"{name} differs from its manifest checksum")
    for name in sorted(set(package_files(args.package)) - set(listed)):
        faults.append(f"{name} is in the package but not in the manifest")

    # Each sign-off report is its configuration's run at its period, read the layout that the package holds, and the
    # top's read these partition views
    for level, period, name in configurations():
        report_path = os.path.join(args.package, level, f"{level}_{period}_signoff.json")
        if not os.path.isfile(report_path):
            continue
        report = json.load(open(report_path))
        clock = report.get("figures", {}).get("period_ns")
        if report.get("name") != name or clock is None or abs(clock * 1000 - period) > 0.5:
            faults.append(f"{level}_{period}_signoff.json is the report of {report.get('name')} at {clock} ns, "
                          f"not of {name} at {period / 1000:.3f} ns")
        inputs = report.get("inputs", {})
        if f"build/{level}/final/{level}.gds" not in inputs:
            faults.append(f"{name}: the sign-off report names no GDS of the level")
        for source, signed in sorted(inputs.items()):
            found = re.fullmatch(r"build/(sge_slice|sge_batch|sge_top)/final/([^/]+)", source)
            if not found or f"{found.group(1)}/{found.group(2)}" not in listed:
                continue
            if signed != listed[f"{found.group(1)}/{found.group(2)}"]:
                faults.append(f"{name}: sign-off read another {source} than the package's")

    # Each level's scan order follows the chains of its netlist, and its spare list names the netlist's spares
    faults.extend(order_faults(args.package))
    faults.extend(spare_faults(args.package))

    for fault in faults:
        say(f"FAIL {fault}")
    say(f"{'FAIL' if faults else 'PASS'} {len(listed)} items checked, {len(faults)} faults")
    sys.exit(1 if faults else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    collect = commands.add_parser("assemble")
    collect.add_argument("--build", required=True)
    collect.add_argument("--out", required=True)
    collect.add_argument("--runs", required=True, help="CONFIGURATION=RUN pair of each of the six sign-off runs")
    verify = commands.add_parser("check")
    verify.add_argument("package")
    args = parser.parse_args()
    if args.command == "assemble":
        assemble(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
