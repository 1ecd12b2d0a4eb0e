#!/usr/bin/env python3
"""Hold repair measurement on the released layouts"""

import argparse
import csv
import json
import os
import re
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import timer_session  # noqa: E402
from cell_counts import read_def  # noqa: E402
from paths import shown  # noqa: E402
from timer_session import read_sdc  # noqa: E402

NAME = "hold_measure"
PARTS = ("skew", "derate", "uncertainty", "margin")
SRAM_PREFIXES = ("fakeram", "fakeregfile")
CLASSES = ("partition pin", "SRAM pin", "port", "scan input", "clock gate enable", "register D")
STAGES = {"cts": "clock tree", "grt": "global route", "final": "the final layout",
          "grt-platform": "global route, estimated again with the platform's wire values",
          "grt-rules": "global route, estimated again with the extraction rules"}


class Failure(Exception):
    pass


def say(text):
    print(f"{NAME}: {text}", flush=True)


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {shown(path)}")
    return path


def flow_margin(configs):
    """The hold margin that the flow repairs to, from the last setting in the level's files, in ps."""
    value = None
    for path in configs:
        for line in open(need(path)):
            match = re.match(r"\s*(?:export\s+)?HOLD_SLACK_MARGIN\s*[:?]?=\s*(\S+)\s*$", line)
            if match:
                value = float(match.group(1))
    if value is None:
        raise Failure(f"no HOLD_SLACK_MARGIN in {', '.join(map(shown, configs))}")
    return value


def signoff_slacks(path):
    """Sign-off's worst hold slack of each endpoint, in ps."""
    slacks = {}
    for number, line in enumerate(open(need(path)), 1):
        if not line.startswith("slack\tmin\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        try:
            value = float(fields[4]) * 1000
            name = fields[5].replace("\\", "")
        except (IndexError, ValueError):
            raise Failure(f"{shown(path)}:{number}: unparsed slack line")
        slacks[name] = min(value, slacks.get(name, value))
    if not slacks:
        raise Failure(f"{shown(path)} has no hold slack")
    return slacks


def read_results(path):
    """Endpoints, split endpoints and nominal latencies of one timer session."""
    ends, split, nominal, done = {}, {}, {}, None
    for number, line in enumerate(open(need(path)), 1):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "end" and len(fields) == 4:
                ends[fields[1].replace("\\", "")] = (fields[2], float(fields[3]))
            elif fields[0] == "split" and len(fields) == 15:
                values = [float(value) for value in fields[5:13]]
                split[fields[1]] = dict(zip(("slack", "uncertainty", "hold", "credit", "launch", "capture",
                                             "launch_slew", "capture_slew"), values),
                                        start=fields[2], end_kind=fields[3], start_kind=fields[4],
                                        launch_pin=fields[13], capture_pin=fields[14])
            elif fields[0] == "nominal" and len(fields) == 4:
                nominal[fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "done" and len(fields) == 3:
                done = (int(fields[1]), int(fields[2]))
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"{shown(path)}:{number}: unparsed line")
    if done is None or done != (len(ends), len(split)) or set(nominal) != set(split):
        raise Failure(f"{shown(path)} is incomplete")
    for name, item in split.items():
        item["launch_nominal"], item["capture_nominal"] = nominal[name]
    return ends, split


def endpoint_class(item):
    """Class of a split endpoint: a path to or from a block first, then a port, then the pin it ends at."""
    for kind in (item["end_kind"], item["start_kind"]):
        if kind.startswith("block:"):
            return "SRAM pin" if kind[6:].startswith(SRAM_PREFIXES) else "partition pin"
    if item["end_kind"] == "port" or item["start_kind"] == "port":
        return "port"
    _, cell, pin = item["end_kind"].split(":")
    if pin == "SI":
        return "scan input"
    if cell.startswith("ICG"):
        return "clock gate enable"
    return "register D"


def table_at(points, values, x):
    """A one-dimensional table, straight on between and beyond its points."""
    at = 0
    while at < len(points) - 2 and x > points[at + 1]:
        at += 1
    return values[at] + (values[at + 1] - values[at]) * (x - points[at]) / (points[at + 1] - points[at])


class Insertion:
    """A partition's clock insertion by its view: the registers' recorded mean arrival, moved by the view's clock
    tree path from the recorded slew to the slew at the clock pin, as the top's clock balancing counts it."""

    def __init__(self, view, late):
        text = open(need(view)).read()
        match = re.search(r'timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*'
                          r'values\s*\(\s*"([^"]+)"', text)
        if not match:
            raise Failure(f"{shown(view)} gives no clock tree path")
        template, values = match.groups()
        index = re.search(rf'lu_table_template\s*\(\s*{template}\s*\)\s*\{{[^}}]*index_1\s*\(\s*"([^"]+)"', text)
        if not index:
            raise Failure(f"{shown(view)} has no template {template}")
        self.slews = [float(value) for value in index.group(1).split(",")]
        self.delays = [float(value) for value in values.split(",")]
        record = need(os.path.splitext(view)[0] + ".insertion")
        found = re.search(r"^mean (\S+) slew (\S+)$", open(record).read(), re.M)
        if not found:
            raise Failure(f"unparsed clock insertion record {shown(record)}")
        self.mean, self.mean_slew = float(found.group(1)), float(found.group(2))
        self.late = late

    def at(self, slew):
        shift = table_at(self.slews, self.delays, slew) - table_at(self.slews, self.delays, self.mean_slew)
        return self.mean + shift / self.late


def with_insertions(item, insertions, derates):
    """The leaves' latencies carried on to the registers inside a partition, where a leaf is a partition's clock
    pin: its insertion by the view, derated as the top's clock paths are."""
    item = dict(item)
    for side, kind, edge in (("launch", item["start_kind"], "early"), ("capture", item["end_kind"], "late")):
        master = kind[6:] if kind.startswith("block:") else ""
        if master in insertions:
            inside = insertions[master].at(item[f"{side}_slew"])
            item[side] += inside * derates[edge]
            item[f"{side}_nominal"] += inside
    return item


def split_violation(item, margin):
    """The shortfall against the flow's margin and its parts, in ps; data is what the data path gives back."""
    skew = item["capture_nominal"] - item["launch_nominal"]
    derated = item["capture"] - item["launch"] - item["credit"]
    parts = {"skew": skew, "derate": derated - skew, "uncertainty": item["uncertainty"], "margin": margin,
             "data": item["slack"] + derated + item["uncertainty"]}
    parts["violation"] = margin - item["slack"]
    return parts


def class_rows(split, margin):
    """Per class and for all: count, violation sum and worst, the parts' sums and worst, and how many each part
    alone makes violate."""
    groups = {}
    for name, item in split.items():
        parts = split_violation(item, margin)
        for group in (endpoint_class(item), "all"):
            groups.setdefault(group, []).append(parts)
    rows = []
    for group in [*CLASSES, "all"]:
        if group not in groups:
            continue
        items = groups[group]
        row = {"class": group, "count": len(items),
               "violation_sum": sum(parts["violation"] for parts in items),
               "violation_worst": max(parts["violation"] for parts in items)}
        for part in (*PARTS, "data"):
            row[f"{part}_sum"] = sum(parts[part] for parts in items)
            row[f"{part}_worst"] = max(parts[part] for parts in items)
        for part in PARTS:
            row[f"cleared_without_{part}"] = sum(1 for parts in items if parts["violation"] <= parts[part])
        rows.append(row)
    return rows


def macro_power(config_path):
    """Power that sign-off adds to each instance of a macro, in mW, from the configuration and its includes."""
    found = {}
    with open(need(config_path), "rb") as handle:
        config = tomllib.load(handle)
    root = os.path.dirname(os.path.dirname(os.path.abspath(config_path)))
    for include in [config.get("include")] if isinstance(config.get("include"), str) else config.get("include", []):
        found.update(macro_power(os.path.join(root, include)))
    found.update(config.get("power", {}).get("macro_mw", {}))
    return found


def power_config(config_path):
    with open(need(config_path), "rb") as handle:
        return tomllib.load(handle).get("power", {})


def power_groups(instances_path, def_path, added, partitions):
    """Sign-off's power of each instance summed by group, in mW, with the power added to macros."""
    masters, clock_drivers = read_def(need(def_path))[:2]
    groups = {}
    with open(need(instances_path)) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or set(rows[0]) != {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}:
        raise Failure(f"{shown(instances_path)} has no instance table")
    for row in rows:
        name, cell = row["instance"], row["cell"]
        if cell.startswith(SRAM_PREFIXES) or cell in partitions:
            group = "macros"
        elif name in clock_drivers or cell.startswith("ICG"):
            group = "clock network"
        elif cell.startswith(("FILLER", "DECAP", "TAPCELL")):
            group = "fill, decap and taps"
        elif re.fullmatch(r"hold\d+", name):
            group = "hold cells"
        elif re.fullmatch(r"(input|output)\d+", name):
            group = "port buffers"
        elif name.startswith("bus_"):
            group = "bus buffers"
        elif re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell):
            group = "registers"
        else:
            group = "combinational logic"
        try:
            values = [float(row[key]) * 1000 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        except (TypeError, ValueError):
            raise Failure(f"{shown(instances_path)}: unparsed row for {name}")
        entry = groups.setdefault(group, {"instances": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0,
                                          "added": 0.0, "total": 0.0})
        entry["instances"] += 1
        for key, value in zip(("internal", "switching", "leakage", "total"), values):
            entry[key] += value
        if group == "macros":
            entry["added"] += added.get(cell, 0.0)
            entry["total"] += added.get(cell, 0.0)
    return groups


def activity(path):
    """Pins annotated, the clock's toggle rate, and the mean toggles a cycle of the pins off the clock's own
    (the port and the clock pins of registers and gates)."""
    rates = {}
    for number, line in enumerate(open(need(path)), 1):
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line.strip())
        if match:
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if "clk" not in rates:
        raise Failure(f"{shown(path)} gives no activity for clk")
    cycle = rates["clk"] / 2
    data = [rate / cycle for name, rate in rates.items() if name != "clk" and not name.endswith(("/CLK", "/GCLK"))]
    return len(rates), rates["clk"], sum(data) / len(data)


def write_table(path, rows, columns):
    with open(path, "w") as out:
        out.write("\t".join(columns) + "\n")
        for row in rows:
            out.write("\t".join(f"{row[column]:.2f}" if isinstance(row[column], float) else str(row[column])
                                for column in columns) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, help="levels in order")
    parser.add_argument("--layout", action="append", default=[], help="LEVEL=the flow's results folder")
    parser.add_argument("--snapshot", action="append", default=[],
                        help="LEVEL:STAGE=folder of the database and estimates before the stage's repair")
    parser.add_argument("--sdc", action="append", default=[], help="LEVEL=SDC")
    parser.add_argument("--config", action="append", default=[], help="LEVEL=flow settings, after the common ones")
    parser.add_argument("--common-config", required=True, help="flow settings of every level")
    parser.add_argument("--signoff", action="append", default=[], help="LEVEL=sign-off's folder of the level")
    parser.add_argument("--signoff-config", action="append", default=[], help="LEVEL=sign-off configuration")
    parser.add_argument("--def", dest="defs", action="append", default=[], help="LEVEL=final DEF")
    parser.add_argument("--liberty", action="append", nargs="+", default=[], metavar=("CORNER", "FILE"))
    parser.add_argument("--views", action="append", nargs="+", default=[], metavar=("LEVEL", "CORNER"),
                        help="LEVEL CORNER FILE...: partition views that the level reads at the corner")
    parser.add_argument("--scene", action="append", default=[], help="CORNER=the flow's scene of that corner")
    parser.add_argument("--wire-rc", required=True, help="the platform's wire values for global-route estimates")
    parser.add_argument("--estimate-rules", required=True, help="script that has estimates use the extraction rules")
    parser.add_argument("--rcx-rules", required=True, help="the platform's extraction rules")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "flow"])
    parser.add_argument("--compare-modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--compare-corner", default="FF")
    timer_session.add_period(parser)
    parser.add_argument("--worst", type=int, default=200)
    parser.add_argument("--work", required=True)
    parser.add_argument("--time", required=True, help="timer command, with {script}")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    try:
        measure(args)
    except Failure as error:
        say(f"FAIL {error}")
        sys.exit(1)


def measure(args):
    layouts = timer_session.pairs(args.layout)
    snapshots = timer_session.pairs(args.snapshot)
    sdcs = timer_session.pairs(args.sdc)
    configs = timer_session.pairs(args.config)
    signoffs = timer_session.pairs(args.signoff)
    signoff_configs = timer_session.pairs(args.signoff_config)
    defs = timer_session.pairs(args.defs)
    scenes = timer_session.pairs(args.scene)
    libraries = {entry[0]: entry[1:] for entry in args.liberty}
    views = {}
    for entry in args.views:
        views.setdefault(entry[0], {})[entry[1]] = entry[2:]
    for name, table in (("layout", layouts), ("SDC", sdcs), ("flow settings", configs), ("sign-off folder", signoffs),
                        ("sign-off configuration", signoff_configs), ("final DEF", defs)):
        for level in args.level:
            if level not in table:
                raise Failure(f"no {name} given for {level}")
    stages = sorted({key.split(":")[1] for key in snapshots}, key=lambda stage: ["cts", "grt"].index(stage))
    if args.compare_corner not in libraries or any(corner not in scenes for corner in libraries):
        raise Failure("every corner needs libraries and a scene")
    os.makedirs(args.work, exist_ok=True)

    # Read sign-off's slacks and power first, so that a bad input stops the run before any timer session
    margins = {level: flow_margin([args.common_config, configs[level]]) for level in args.level}
    signoff = {(level, mode): signoff_slacks(os.path.join(signoffs[level], "timing", mode, args.compare_corner,
                                                          "sta.tsv"))
               for level in args.level for mode in args.compare_modes}
    partitions = set(args.level)
    power = {}
    for level in args.level:
        report_path = need(os.path.join(signoffs[level], "report.json"))
        try:
            figures = json.load(open(report_path))["figures"]
            total = float(figures["power_mw"])
        except (ValueError, KeyError, TypeError):
            raise Failure(f"{shown(report_path)} gives no power_mw")
        groups = power_groups(os.path.join(signoffs[level], "power", "instances.tsv"), defs[level],
                              macro_power(signoff_configs[level]), partitions)
        pins, clock_rate, data_rate = activity(os.path.join(signoffs[level], "activity", "activity.tcl"))
        power[level] = (groups, total, figures, pins, clock_rate, data_rate, power_config(signoff_configs[level]))
        summed = sum(entry["total"] for entry in groups.values())
        if abs(summed - total) > 0.001:
            raise Failure(f"{level}: the groups sum to {summed:.3f} mW against sign-off's power_mw {total:.3f} mW")
        say(f"{level}: power groups sum to {summed:.3f} mW, sign-off's power_mw {total:.3f} mW")

    # Timer sessions: every snapshot at each corner and mode, and in the view of the stage's own repair (both
    # corners at once, with the constraints as the stage reads them); the global route snapshot estimated
    # afresh, with the platform's wire values as its repair has them and with the extraction rules as the
    # top's clock balancing has them; the final and global-routed layouts at the compared corner
    def corner_files(level, corner):
        return libraries[corner] + views.get(level, {}).get(corner, [])

    def job(kind, level, stage, corner, mode, database, parasitics, files, sdc, threshold, rules=False):
        return {"kind": kind, "level": level, "stage": stage, "corner": corner, "mode": mode, "database": database,
                "parasitics": parasitics, "files": files, "sdc": sdc, "threshold": threshold, "rules": rules}

    jobs = []
    compare = args.compare_corner
    for level in args.level:
        for stage in stages:
            folder = snapshots.get(f"{level}:{stage}")
            if folder is None:
                raise Failure(f"no snapshot of {level} before the {stage} stage's repair")
            database = os.path.join(folder, "pre_repair.odb")
            for corner in libraries:
                for mode in args.modes:
                    jobs.append(job("before", level, stage, corner, mode, database,
                                    {corner: os.path.join(folder, f"pre_repair_{scenes[corner]}.spef")},
                                    {corner: corner_files(level, corner)}, sdcs[level], margins[level]))
            stage_sdc = sdcs[level] if stage == "cts" else os.path.join(folder, "4_cts.sdc")
            jobs.append(job("repair", level, stage, "both", "flow", database,
                            {scenes[corner]: os.path.join(folder, f"pre_repair_{scenes[corner]}.spef")
                             for corner in libraries},
                            {scenes[corner]: corner_files(level, corner) for corner in libraries}, stage_sdc, ""))
            if stage == "grt":
                for estimate, rules in (("grt-platform", False), ("grt-rules", True)):
                    jobs.append(job("before", level, estimate, compare, args.compare_modes[0], database, {},
                                    {compare: corner_files(level, compare)}, sdcs[level], margins[level], rules))
        for mode in args.compare_modes:
            jobs.append(job("flow", level, "final", compare, mode, os.path.join(layouts[level], "6_final.odb"),
                            {compare: os.path.join(layouts[level], "6_final.spef")},
                            {compare: corner_files(level, compare)}, sdcs[level], ""))
            for estimate, rules in (("grt", False), ("grt-rules", True)):
                jobs.append(job("flow", level, estimate, compare, mode, os.path.join(layouts[level], "5_1_grt.odb"),
                                {}, {compare: corner_files(level, compare)}, sdcs[level], "", rules))
    for item in jobs:
        files = [item["database"], item["sdc"], *item["parasitics"].values()]
        for path in files + [path for paths in item["files"].values() for path in paths]:
            need(path)
        item["work"] = os.path.join(args.work, "sessions", f"{item['kind']}_{item['stage']}", item["level"],
                                    f"{item['mode']}_{item['corner']}")
        results = os.path.join(item["work"], "results.tsv")
        if os.path.exists(results):
            os.remove(results)
        item["settings"] = {
            "hold_libraries": " ".join(f"{scene} {{{timer_session.tcl_list(os.path.abspath(path) for path in paths)}}}"
                                       for scene, paths in item["files"].items()),
            "hold_database": os.path.abspath(item["database"]),
            "hold_parasitics": " ".join(f"{scene} {{{os.path.abspath(path)}}}"
                                        for scene, path in item["parasitics"].items()),
            "hold_wire_rc": os.path.abspath(need(args.wire_rc)),
            "hold_estimate_rules": os.path.abspath(need(args.estimate_rules)) if item["rules"] else "",
            "hold_rcx_rules": os.path.abspath(need(args.rcx_rules)),
            "hold_sdc": os.path.abspath(item["sdc"]),
            "hold_mode": item["mode"],
            "hold_period": args.period,
            "hold_corner": item["corner"],
            "hold_split": item["threshold"],
            "hold_results": results,
        }
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = []
        for item in jobs:
            say(f"timing {item['level']} {item['kind']} {item['stage']} {item['mode']} at {item['corner']}, "
                f"log in {shown(os.path.join(item['work'], 'timer.log'))}")
            futures.append(pool.submit(timer_session.run, args.time, item["work"], item["settings"],
                                       "hold_measure.tcl", None))
        outcomes = [future.result() for future in futures]
    results = {}
    for item, (status, log) in zip(jobs, outcomes):
        key = (item["kind"], item["level"], item["stage"], item["corner"], item["mode"])
        if status != 0:
            raise Failure(f"{' '.join(key)}: the timer stopped (exit {status}) {timer_session.tail(log)}")
        results[key] = read_results(item["settings"]["hold_results"])

    # Violators before each repair, by class, with the split of the shortfall
    before_rows, endpoint_rows, union_lines = [], [], []
    derates = {}
    for level in args.level:
        for mode in args.modes:
            try:
                records = read_sdc(sdcs[level], mode, args.period)
            except ValueError as error:
                raise Failure(f"cannot read {shown(sdcs[level])} in {mode}: {error}")
            found = {record[1]: float(record[3]) for record in records
                     if record[0] == "derate" and record[2] == "all" and len(record) == 4}
            if set(found) != {"early", "late"}:
                raise Failure(f"{shown(sdcs[level])} sets no early and late derate of the design in {mode}")
            derates[(level, mode)] = found
    for level in args.level:
        for stage in stages + (["grt-platform", "grt-rules"] if "grt" in stages else []):
            union = set()
            for corner in libraries:
                insertions = {}
                for view in views.get(level, {}).get(corner, []):
                    master = next((name for name in args.level if os.path.basename(view).startswith(f"{name}_")), None)
                    if master is None:
                        raise Failure(f"{shown(view)} is the view of no level given")
                    insertions[master] = Insertion(view, derates[(master, args.modes[0])]["late"])
                for mode in args.modes:
                    if ("before", level, stage, corner, mode) not in results:
                        continue
                    ends, split = results[("before", level, stage, corner, mode)]
                    split = {name: with_insertions(item, insertions, derates[(level, mode)])
                             for name, item in split.items()}
                    for row in class_rows(split, margins[level]):
                        before_rows.append({"level": level, "stage": stage, "corner": corner, "mode": mode, **row})
                    for name, item in split.items():
                        parts = split_violation(item, margins[level])
                        endpoint_rows.append({"level": level, "stage": stage, "corner": corner, "mode": mode,
                                              "endpoint": name, "start": item["start"], "class": endpoint_class(item),
                                              "slack": item["slack"], **{part: parts[part] for part in
                                                                         ("violation", *PARTS, "data")},
                                              "launch_latency": item["launch"], "capture_latency": item["capture"],
                                              "launch_leaf": item["launch_pin"], "capture_leaf": item["capture_pin"]})
                    if mode in ("func", "shift"):
                        union |= set(split)
                    say(f"{level} before repair at {STAGES[stage]}, {mode} at {corner}: {len(split)} of {len(ends)} "
                        f"endpoints below {margins[level]:g} ps")
            if stage not in stages:
                continue
            ends, _ = results[("repair", level, stage, "both", "flow")]
            own = sum(1 for _, slack in ends.values() if slack < margins[level])
            say(f"{level} before repair at {STAGES[stage]}, as the stage's repair times it: {own} endpoints below "
                f"{margins[level]:g} ps")
            union_lines.append(f"{level}\t{stage}\t{len(union)}\t{own}")
    columns = ["level", "stage", "corner", "mode", "class", "count", "violation_sum", "violation_worst"]
    columns += [f"{part}_{what}" for part in (*PARTS, "data") for what in ("sum", "worst")]
    columns += [f"cleared_without_{part}" for part in PARTS]
    write_table(os.path.join(args.work, "before_repair.tsv"), before_rows, columns)
    write_table(os.path.join(args.work, "before_repair_endpoints.tsv"), endpoint_rows,
                ["level", "stage", "corner", "mode", "endpoint", "start", "class", "slack", "violation", *PARTS,
                 "data", "launch_latency", "capture_latency", "launch_leaf", "capture_leaf"])
    with open(os.path.join(args.work, "before_repair_counts.tsv"), "w") as out:
        out.write("level\tstage\tbelow the margin in func or shift at any corner\tbelow it as the stage's repair times it\n")
        out.write("\n".join(union_lines) + "\n")

    # The flow's hold slack against sign-off's on sign-off's worst endpoints
    compare_rows = []
    for level in args.level:
        for mode in args.compare_modes:
            ranked = sorted(signoff[(level, mode)].items(), key=lambda item: (item[1], item[0]))[:args.worst]
            for stage in ("final", "grt", "grt-rules"):
                ends, _ = results[("flow", level, stage, args.compare_corner, mode)]
                missing = [name for name, _ in ranked if name not in ends]
                if missing:
                    raise Failure(f"{level} {mode} {stage}: {len(missing)} of sign-off's worst endpoints have no "
                                  f"hold path in the flow's timing, first {missing[0]}")
                gaps = [(ends[name][1] - value, name, value, ends[name][1]) for name, value in ranked]
                largest = max(gaps)
                compare_rows.append({"level": level, "mode": mode, "stage": stage, "compared": len(gaps),
                                     "signoff_worst": ranked[0][1],
                                     "flow_worst": min(ends[name][1] for name, _ in ranked),
                                     "largest_gap": largest[0], "largest_gap_endpoint": largest[1],
                                     "signoff_there": largest[2], "flow_there": largest[3],
                                     "mean_gap": sum(gap[0] for gap in gaps) / len(gaps),
                                     "smallest_gap": min(gaps)[0],
                                     "signoff_worse": sum(1 for gap in gaps if gap[0] > 0)})
                say(f"{level} {mode} at {args.compare_corner}, the flow's timing at {STAGES.get(stage, stage)} against "
                    f"sign-off's {len(gaps)} worst: sign-off worse by up to {largest[0]:.1f} ps at {largest[1]}, "
                    f"{compare_rows[-1]['mean_gap']:.1f} ps on average")
    write_table(os.path.join(args.work, "flow_signoff.tsv"), compare_rows,
                ["level", "mode", "stage", "compared", "signoff_worst", "flow_worst", "largest_gap",
                 "largest_gap_endpoint", "signoff_there", "flow_there", "mean_gap", "smallest_gap", "signoff_worse"])

    # Sign-off's power by group
    power_rows = []
    for level in args.level:
        groups, total, figures, pins, clock_rate, data_rate, settings = power[level]
        for group in ("registers", "combinational logic", "clock network", "macros", "hold cells", "port buffers",
                      "bus buffers", "fill, decap and taps"):
            if group not in groups:
                continue
            entry = groups[group]
            power_rows.append({"level": level, "group": group, "instances": entry["instances"],
                               "internal_mw": entry["internal"], "switching_mw": entry["switching"],
                               "leakage_mw": entry["leakage"], "added_mw": entry["added"], "total_mw": entry["total"],
                               "share_pct": 100 * entry["total"] / total})
        say(f"{level}: workload {settings.get('workload', '?')}, {pins} pins annotated, clock at "
            f"{clock_rate / 2e9:.3f} GHz, data pins toggle {data_rate:.3f} times a cycle on average")
    write_table(os.path.join(args.work, "power.tsv"), power_rows,
                ["level", "group", "instances", "internal_mw", "switching_mw", "leakage_mw", "added_mw", "total_mw",
                 "share_pct"])
    say(f"written to {shown(args.work)}")


if __name__ == "__main__":
    main()
