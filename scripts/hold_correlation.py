#!/usr/bin/env python3
"""Hold timing of the flow's last repair against sign-off's, and the hold cells by class and cause"""

import argparse
import collections
import json
import math
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import timer_session  # noqa: E402
from hold_measure import Failure, flow_margin, need  # noqa: E402
from paths import shown  # noqa: E402

NAME = "hold_correlation"
SRAM_PREFIXES = ("fakeram", "fakeregfile")
PARTITIONS = ("sge_slice", "sge_batch")
NET_CLASSES = ("clock", "port", "macro pin", "register to register")
CELL_CLASSES = ("return stream", "other port", "SRAM pin", "partition pin", "scan input", "register D", "other")
VIEWS = ("flow", "signoff")
HOLD_CELL = re.compile(r"hold\d+")


def say(text):
    print(f"{NAME}: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


# Parasitics

def read_spef(path, wanted=None):
    """Wire capacitance (fF) and resistance (ohm) of each net, its ports and its instance pins with their masters.
    Every net must close, and every value must parse."""
    units = {"C": None, "R": None}
    scale_c = {"PF": 1e3, "FF": 1.0}
    scale_r = {"OHM": 1.0, "KOHM": 1e3}
    names, nets = {}, {}
    section, net, count = None, None, 0
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            try:
                if head == "*C_UNIT":
                    units["C"] = float(words[1]) * scale_c[words[2].upper()]
                elif head == "*R_UNIT":
                    units["R"] = float(words[1]) * scale_r[words[2].upper()]
                elif head == "*NAME_MAP":
                    section = "names"
                elif head in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = "skip"
                elif section == "skip" and not head.startswith("*"):
                    continue
                elif head == "*D_NET":
                    if net is not None:
                        raise ValueError("net opened inside a net")
                    name = plain(names.get(words[1], words[1]))
                    net = {"name": name, "cap": float(words[2]) * units["C"], "res": 0.0, "ports": [], "pins": [],
                           "keep": wanted is None or name in wanted}
                    section = None
                elif head == "*END":
                    if net is None:
                        raise ValueError("end outside a net")
                    if net.pop("keep"):
                        nets[net["name"]] = net
                    net, section = None, None
                    count += 1
                elif head in ("*CONN", "*CAP", "*RES"):
                    if net is None:
                        raise ValueError(f"{head} outside a net")
                    section = head
                elif section == "names":
                    if not head.startswith("*") or len(words) != 2:
                        raise ValueError("unparsed name map line")
                    names[head] = words[1]
                elif section == "*CONN":
                    if head == "*P" and len(words) >= 3:
                        net["ports"].append(plain(names.get(words[1], words[1])))
                    elif head == "*I" and len(words) >= 3:
                        instance, pin = words[1].rsplit(":", 1)
                        master = words[words.index("*D") + 1] if "*D" in words else ""
                        net["pins"].append((plain(names.get(instance, instance)), pin, master))
                    else:
                        raise ValueError("unparsed connection")
                elif section == "*CAP":
                    if len(words) not in (3, 4):
                        raise ValueError("unparsed capacitance")
                    float(words[-1])
                elif section == "*RES":
                    if len(words) != 4:
                        raise ValueError("unparsed resistance")
                    net["res"] += float(words[3]) * units["R"]
                elif head.startswith("*") or section is None:
                    continue
                else:
                    raise ValueError("unparsed line")
            except (ValueError, IndexError, KeyError, TypeError) as error:
                raise Failure(f"{shown(path)}:{number}: {error}")
    if net is not None:
        raise Failure(f"{shown(path)} ends inside the net {net['name']}")
    if not count:
        raise Failure(f"{shown(path)} holds no net")
    return nets


def read_routes(path):
    """Routed length of every net on each layer, in um, from a DEF's regular wiring."""
    lengths = collections.defaultdict(collections.Counter)
    units, inside, net, layer, last = None, False, None, None, None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    for line in open(need(path)):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and len(words) >= 4:
            units = float(words[3])
        elif words[0] == "NETS":
            inside = True
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == "NETS":
            break
        if not inside:
            continue
        if words[0] == "-":
            net = plain(words[1])
        for at, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and at + 1 < len(words):
                layer, last = words[at + 1], None
        if layer is None or "(" not in line:
            continue
        start = max(line.rfind(" ROUTED "), line.rfind(" NEW "))
        if start < 0:
            continue
        for x, y in point.findall(line[start:]):
            x = last[0] if x == "*" else float(x)
            y = last[1] if y == "*" else float(y)
            if last is not None:
                lengths[net][layer] += (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
        last = None
    if units is None or not lengths:
        raise Failure(f"{shown(path)} gives no routed nets")
    return lengths


# Timer results

def read_ends(path):
    slacks, done = {}, None
    for number, line in enumerate(open(need(path)), 1):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "end" and len(fields) == 3:
                slacks[plain(fields[1])] = float(fields[2])
            elif fields[0] == "done" and len(fields) == 2:
                done = int(fields[1])
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"{shown(path)}:{number}: unparsed line")
    if done != len(slacks):
        raise Failure(f"{shown(path)} is incomplete")
    return slacks


def read_reports(path):
    """Paths of one or more JSON reports written one after another."""
    text = open(need(path)).read()
    decoder, at, checks = json.JSONDecoder(), 0, []
    while True:
        while at < len(text) and text[at].isspace():
            at += 1
        if at >= len(text):
            break
        try:
            document, at = decoder.raw_decode(text, at)
            checks.extend(document["checks"])
        except (ValueError, KeyError) as error:
            raise Failure(f"{shown(path)}: unparsed report ({error})")
    return checks


def path_points(check):
    """Pins of a path with arrival in ps, net, instance and master, in order, by part."""
    parts = {}
    for part in ("source_clock_path", "source_path", "target_clock_path"):
        parts[part] = [(plain(item["pin"]), item["arrival"] * 1e12, plain(item.get("net", item["pin"])),
                        plain(item.get("instance", "")), item.get("cell", "")) for item in check.get(part, [])]
    if not parts["source_path"]:
        raise Failure(f"path to {check.get('endpoint')} has no data path")
    return parts


def summary(check):
    parts = path_points(check)
    launch = parts["source_clock_path"][-1][1] if parts["source_clock_path"] else 0.0
    capture = parts["target_clock_path"][-1][1] if parts["target_clock_path"] else 0.0
    arrival = check["data_arrival_time"] * 1e12
    required = check["required_time"] * 1e12
    return {"slack": check["slack"] * 1e12, "launch": launch, "capture": capture, "data": arrival - launch,
            "hold": -check["margin"] * 1e12, "crpr": check["crpr"] * 1e12,
            "uncertainty": required - capture + check["margin"] * 1e12 + check["crpr"] * 1e12,
            "start": plain(check["startpoint"]), "end": plain(check["endpoint"]), "parts": parts}


def stages(points):
    """Delay of each stage on a list of pins, a stage being a driver's cell arc and the net it drives, keyed by
    that net: {net: (delay, wire delay)}."""
    found = {}
    for at in range(1, len(points)):
        pin, arrival, net, instance, _ = points[at]
        before = points[at - 1]
        if not net or before[2] != net:
            continue
        wire = arrival - before[1]
        cell = before[1] - points[at - 2][1] if at >= 2 and points[at - 2][3] == before[3] and before[3] else 0.0
        found[net] = (cell + wire, wire)
    return found


# Classes

def net_class(net, on_clock, parasitics):
    if on_clock:
        return "clock"
    record = parasitics.get(net)
    if record is None:
        return "register to register"
    if record["ports"]:
        return "port"
    if any(master.startswith(SRAM_PREFIXES) or master in PARTITIONS for _, _, master in record["pins"]):
        return "macro pin"
    return "register to register"


def main_layer(lengths):
    if not lengths:
        return "none"
    return max(sorted(lengths), key=lambda layer: lengths[layer])


def cell_class(check_summary, level):
    parts = check_summary["parts"]
    start = parts["source_path"][0]
    end = parts["source_path"][-1]
    start_port = start[3] == ""
    end_port = end[3] == ""
    if start_port and re.match(r"rr\d?_", start[0]):
        return "return stream"
    if start_port or end_port:
        return "other port"
    masters = (start[4], end[4])
    if any(master.startswith(SRAM_PREFIXES) for master in masters):
        return "SRAM pin"
    if any(master in PARTITIONS for master in masters):
        return "partition pin"
    pin = end[0].rsplit("/", 1)[-1]
    if pin == "SI":
        return "scan input"
    if pin == "D":
        return "register D"
    return "other"


def percentile(values, share):
    if not values:
        return float("nan")
    ordered = sorted(values)
    at = min(len(ordered) - 1, max(0, math.ceil(share * len(ordered)) - 1))
    return ordered[at]


def write_table(path, rows, columns):
    with open(path, "w") as out:
        out.write("\t".join(columns) + "\n")
        for row in rows:
            out.write("\t".join(f"{row[column]:.3f}" if isinstance(row[column], float) else str(row[column])
                                for column in columns) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--layout", action="append", default=[], help="LEVEL=the flow's results folder")
    parser.add_argument("--sdc", action="append", default=[], help="LEVEL=SDC")
    parser.add_argument("--config", action="append", default=[], help="LEVEL=flow settings, after the common ones")
    parser.add_argument("--common-config", required=True)
    parser.add_argument("--signoff", action="append", default=[], help="LEVEL=sign-off's folder at the layout's clock")
    parser.add_argument("--def", dest="defs", action="append", default=[], help="LEVEL=final DEF")
    parser.add_argument("--liberty", action="append", nargs="+", default=[], metavar=("CORNER", "FILE"))
    parser.add_argument("--views", action="append", nargs="+", default=[], metavar=("LEVEL", "CORNER"))
    parser.add_argument("--wire-rc", required=True)
    parser.add_argument("--estimate-rules", required=True)
    parser.add_argument("--rcx-rules", required=True)
    parser.add_argument("--fit", help="Tcl file that adjusts the flow's estimate after the extraction rules")
    parser.add_argument("--setup-corner", default="SS", help="corner at which setup slack is compared")
    parser.add_argument("--setup-worst", type=int, default=100, help="worst setup endpoints of each view compared")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--window", type=float, default=30.0, help="ps above the margin that paths are kept in full")
    timer_session.add_period(parser)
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
    sdcs = timer_session.pairs(args.sdc)
    configs = timer_session.pairs(args.config)
    signoffs = timer_session.pairs(args.signoff)
    defs = timer_session.pairs(args.defs)
    libraries = {entry[0]: entry[1:] for entry in args.liberty}
    views = {}
    for entry in args.views:
        views.setdefault(entry[0], {})[entry[1]] = entry[2:]
    for name, table in (("layout", layouts), ("SDC", sdcs), ("flow settings", configs), ("sign-off folder", signoffs),
                        ("final DEF", defs)):
        for level in args.level:
            if level not in table:
                raise Failure(f"no {name} given for {level}")
    corners = list(libraries)
    os.makedirs(args.work, exist_ok=True)
    margins = {level: flow_margin([args.common_config, configs[level]]) for level in args.level}

    # Read sign-off's parasitics and the routes first, so that a bad input stops the run before any timer session
    signoff_spefs, routes = {}, {}
    for level in args.level:
        for corner in corners:
            path = os.path.join(signoffs[level], "parasitics", f"{corner}.spef")
            signoff_spefs[(level, corner)] = read_spef(path)
            say(f"{level} at {corner}: {len(signoff_spefs[(level, corner)])} nets in {shown(path)}")
        routes[level] = read_routes(defs[level])
        say(f"{level}: routes of {len(routes[level])} nets in {shown(defs[level])}")

    # Timer sessions: the global-routed layout estimated as the last repair does, and the final layout with
    # sign-off's extraction, at each corner and mode
    jobs = []
    for level in args.level:
        for corner in corners:
            files = libraries[corner] + views.get(level, {}).get(corner, [])
            for mode in args.modes:
                for view in VIEWS:
                    work = os.path.join(args.work, "sessions", view, level, f"{mode}_{corner}")
                    os.makedirs(work, exist_ok=True)
                    for name in ("results.tsv", "setup.tsv", "paths.json", "cells.json", "estimate.spef",
                                 "fitted.rules"):
                        if os.path.exists(os.path.join(work, name)):
                            os.remove(os.path.join(work, name))
                    flow = view == "flow"
                    settings = {
                        "hold_libraries": timer_session.tcl_list(os.path.abspath(need(path)) for path in files),
                        "hold_database": os.path.abspath(need(os.path.join(
                            layouts[level], "5_1_grt.odb" if flow else "6_final.odb"))),
                        "hold_parasitics": "" if flow else os.path.abspath(
                            os.path.join(signoffs[level], "parasitics", f"{corner}.spef")),
                        "hold_wire_rc": os.path.abspath(need(args.wire_rc)),
                        "hold_estimate_rules": os.path.abspath(need(args.estimate_rules)),
                        "hold_rcx_rules": os.path.abspath(need(args.rcx_rules)),
                        "hold_estimate_spef": os.path.join(work, "estimate.spef"),
                        "hold_fit": os.path.abspath(need(args.fit)) if args.fit else "",
                        "hold_fit_rules": os.path.join(work, "fitted.rules"),
                        "hold_sdc": os.path.abspath(need(sdcs[level])),
                        "hold_mode": mode,
                        "hold_period": args.period,
                        "hold_corner": corner,
                        "hold_results": os.path.join(work, "results.tsv"),
                        "hold_setup_results": os.path.join(work, "setup.tsv") if corner == args.setup_corner else "",
                        "hold_threshold": margins[level] + args.window,
                        "hold_paths": os.path.join(work, "paths.json"),
                        "hold_cells": HOLD_CELL.pattern if not flow and mode == "func" else "",
                        "hold_cell_paths": os.path.join(work, "cells.json"),
                    }
                    jobs.append({"level": level, "corner": corner, "mode": mode, "view": view, "work": work,
                                 "settings": settings})
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = []
        for item in jobs:
            say(f"timing {item['level']} {item['view']} {item['mode']} at {item['corner']}, "
                f"log in {shown(os.path.join(item['work'], 'timer.log'))}")
            futures.append(pool.submit(timer_session.run, args.time, item["work"], item["settings"],
                                       "hold_correlation.tcl", None))
        outcomes = [future.result() for future in futures]
    for item, (status, log) in zip(jobs, outcomes):
        if status != 0:
            raise Failure(f"{item['level']} {item['view']} {item['mode']} {item['corner']}: the timer stopped "
                          f"(exit {status}) {timer_session.tail(log)}")
    sessions = {(item["level"], item["corner"], item["mode"], item["view"]): item for item in jobs}

    gap_rows, endpoint_rows, split_rows, net_rows, layer_rows = [], [], [], [], []
    for level in args.level:
        margin = margins[level]
        for corner in corners:
            estimates = None
            nets_seen = {}
            split = collections.defaultdict(float)
            for mode in args.modes:
                flow_item, signoff_item = (sessions[(level, corner, mode, view)] for view in VIEWS)
                slacks = {view: read_ends(os.path.join(item["work"], "results.tsv"))
                          for view, item in zip(VIEWS, (flow_item, signoff_item))}
                paths = {view: {item["end"]: item for item in map(summary, read_reports(
                    os.path.join(session["work"], "paths.json")))}
                    for view, session in zip(VIEWS, (flow_item, signoff_item))}
                if estimates is None:
                    wanted = set()
                    for view in VIEWS:
                        for item in paths[view].values():
                            for points in item["parts"].values():
                                wanted |= {point[2] for point in points if point[2]}
                    estimates = read_spef(os.path.join(flow_item["work"], "estimate.spef"), wanted)
                inside = sorted(name for name in set(slacks["flow"]) | set(slacks["signoff"])
                                if min(slacks["flow"].get(name, math.inf), slacks["signoff"].get(name, math.inf))
                                < margin)
                missing = [name for name in inside if name not in slacks["flow"] or name not in slacks["signoff"]]
                gaps = []
                for name in inside:
                    if name in missing:
                        continue
                    gap = slacks["signoff"][name] - slacks["flow"][name]
                    row = {"level": level, "corner": corner, "mode": mode, "endpoint": name,
                           "flow_slack": slacks["flow"][name], "signoff_slack": slacks["signoff"][name], "gap": gap,
                           "launch_gap": float("nan"), "capture_gap": float("nan"), "data_gap": float("nan"),
                           "other_gap": float("nan"), "class": ""}
                    both = [paths[view].get(name) for view in VIEWS]
                    if all(both):
                        flow_path, signoff_path = both
                        row["launch_gap"] = signoff_path["launch"] - flow_path["launch"]
                        row["capture_gap"] = signoff_path["capture"] - flow_path["capture"]
                        row["data_gap"] = signoff_path["data"] - flow_path["data"]
                        row["other_gap"] = gap - (row["launch_gap"] + row["data_gap"] - row["capture_gap"])
                        row["class"] = cell_class(signoff_path, level)

                        # Split the gap by the nets of each stage, the clock paths' with the sign of their
                        # effect on the slack
                        for part, sign in (("source_clock_path", 1), ("source_path", 1), ("target_clock_path", -1)):
                            flow_points, signoff_points = flow_path["parts"][part], signoff_path["parts"][part]
                            if [point[0] for point in flow_points] != [point[0] for point in signoff_points]:
                                # An input's reference register is chosen afresh in each view
                                delta = (signoff_points[-1][1] if signoff_points else 0.0) - \
                                    (flow_points[-1][1] if flow_points else 0.0)
                                split[(mode, "other reference pin", "none")] += sign * delta
                                continue
                            flow_stages = stages(flow_points)
                            signoff_stages = stages(signoff_points)
                            for net in flow_stages.keys() & signoff_stages.keys():
                                kind = net_class(net, part != "source_path", signoff_spefs[(level, corner)])
                                layer = main_layer(routes[level].get(net, {}))
                                delta = signoff_stages[net][0] - flow_stages[net][0]
                                split[(mode, kind, layer)] += sign * delta
                                nets_seen.setdefault(net, {"class": kind, "layer": layer, "stage": [], "wire": []})
                                nets_seen[net]["stage"].append(delta)
                                nets_seen[net]["wire"].append(signoff_stages[net][1] - flow_stages[net][1])
                    gaps.append(row)
                    endpoint_rows.append(row)
                shortfalls = [-row["gap"] for row in gaps]
                worst = min(gaps, key=lambda row: row["gap"]) if gaps else None
                gap_rows.append({"level": level, "corner": corner, "mode": mode, "margin": margin,
                                 "inside": len(inside), "missing": len(missing),
                                 "flow_inside": sum(1 for value in slacks["flow"].values() if value < margin),
                                 "signoff_inside": sum(1 for value in slacks["signoff"].values() if value < margin),
                                 "largest_shortfall": -worst["gap"] if worst else float("nan"),
                                 "at": worst["endpoint"] if worst else "",
                                 "p99_shortfall": percentile(shortfalls, 0.99),
                                 "mean_gap": sum(row["gap"] for row in gaps) / len(gaps) if gaps else float("nan"),
                                 "signoff_worse": sum(1 for value in shortfalls if value > 0),
                                 "launch_mean": mean(gaps, "launch_gap"), "capture_mean": mean(gaps, "capture_gap"),
                                 "data_mean": mean(gaps, "data_gap"), "other_mean": mean(gaps, "other_gap")})
                say(f"{level} {mode} at {corner}: {len(inside)} endpoints inside {margin:g} ps, sign-off below the "
                    f"flow by up to {gap_rows[-1]['largest_shortfall']:.1f} ps at {gap_rows[-1]['at']}, 99th "
                    f"percentile {gap_rows[-1]['p99_shortfall']:.1f} ps")
                if missing:
                    say(f"{level} {mode} at {corner}: {len(missing)} endpoints inside the margin exist in one view "
                        f"only, first {missing[0]}")
            for (mode, kind, layer), value in sorted(split.items()):
                split_rows.append({"level": level, "corner": corner, "mode": mode, "class": kind, "layer": layer,
                                   "slack_gap_sum": value})

            # Parasitics of the nets on those paths, by class and main layer
            groups = collections.defaultdict(lambda: collections.defaultdict(float))
            for net, seen in sorted(nets_seen.items()):
                flow_net, signoff_net = estimates.get(net), signoff_spefs[(level, corner)].get(net)
                if flow_net is None or signoff_net is None:
                    continue
                row = {"level": level, "corner": corner, "net": net, "class": seen["class"], "layer": seen["layer"],
                       "length_um": sum(routes[level].get(net, {}).values()),
                       "flow_cap_ff": flow_net["cap"], "signoff_cap_ff": signoff_net["cap"],
                       "flow_res_ohm": flow_net["res"], "signoff_res_ohm": signoff_net["res"],
                       "stage_gap_ps": sum(seen["stage"]) / len(seen["stage"]),
                       "wire_gap_ps": sum(seen["wire"]) / len(seen["wire"])}
                net_rows.append(row)
                group = groups[(seen["class"], seen["layer"])]
                group["nets"] += 1
                for key in ("length_um", "flow_cap_ff", "signoff_cap_ff", "flow_res_ohm", "signoff_res_ohm",
                            "stage_gap_ps", "wire_gap_ps"):
                    group[key] += row[key]
            for (kind, layer), group in sorted(groups.items()):
                layer_rows.append({"level": level, "corner": corner, "class": kind, "layer": layer,
                                   "nets": int(group["nets"]), "length_um": group["length_um"],
                                   "flow_cap_ff": group["flow_cap_ff"], "signoff_cap_ff": group["signoff_cap_ff"],
                                   "cap_ratio": ratio(group["signoff_cap_ff"], group["flow_cap_ff"]),
                                   "flow_res_ohm": group["flow_res_ohm"], "signoff_res_ohm": group["signoff_res_ohm"],
                                   "res_ratio": ratio(group["signoff_res_ohm"], group["flow_res_ohm"]),
                                   "stage_gap_mean_ps": group["stage_gap_ps"] / group["nets"],
                                   "wire_gap_mean_ps": group["wire_gap_ps"] / group["nets"]})
    write_table(os.path.join(args.work, "gaps.tsv"), gap_rows, list(gap_rows[0]))
    setup_rows = setup_gaps(args, sessions)
    if setup_rows:
        write_table(os.path.join(args.work, "setup_gaps.tsv"), setup_rows, list(setup_rows[0]))
    write_table(os.path.join(args.work, "gap_endpoints.tsv"), endpoint_rows, list(endpoint_rows[0]))
    write_table(os.path.join(args.work, "gap_split.tsv"), split_rows, list(split_rows[0]))
    write_table(os.path.join(args.work, "nets.tsv"), net_rows, list(net_rows[0]))
    write_table(os.path.join(args.work, "net_groups.tsv"), layer_rows, list(layer_rows[0]))

    # Hold cells by the class of their worst path, and the shortfall that the path would have without them
    cell_rows = []
    for level in args.level:
        margin = margins[level]
        for corner in corners:
            session = sessions[(level, corner, "func", "signoff")]
            groups = collections.defaultdict(lambda: collections.defaultdict(float))
            counted = 0
            for check in read_reports(os.path.join(session["work"], "cells.json")):
                item = summary(check)
                points = item["parts"]["source_path"]
                holds = [at for at, point in enumerate(points) if HOLD_CELL.fullmatch(point[3])]
                if not holds or holds[0] < 1:
                    raise Failure(f"{level}: the path to {item['end']} through a hold cell passes none")
                chain = points[holds[-1]][1] - points[holds[0] - 1][1]
                start_port = points[0][3] == ""
                input_delay = points[0][1] - item["launch"] if start_port else 0.0
                launch_nominal = item["launch"] / 0.95
                capture_nominal = item["capture"] / 1.05
                skew = capture_nominal - launch_nominal
                derate = (item["capture"] - item["launch"]) - skew
                data = item["data"] - input_delay - chain
                shortfall = margin - (item["slack"] - chain)
                parts = {"input_delay": -input_delay, "skew": skew, "derate": derate - item["crpr"],
                         "uncertainty": item["uncertainty"], "margin": margin, "hold": item["hold"], "data": -data}
                if abs(sum(parts.values()) - shortfall) > 0.2:
                    raise Failure(f"{level}: the parts of {item['end']} sum to {sum(parts.values()):.2f} ps against "
                                  f"its shortfall {shortfall:.2f} ps")
                group = groups[cell_class(item, level)]
                group["cells"] += 1
                group["slack"] += item["slack"]
                group["chain"] += chain
                group["shortfall"] += shortfall
                group["short_of_zero"] += 1 if shortfall > margin else 0
                for key, value in parts.items():
                    group[key] += value
                counted += 1
            for kind in CELL_CLASSES:
                if kind not in groups:
                    continue
                group = groups[kind]
                cells = group["cells"]
                cell_rows.append({"level": level, "corner": corner, "class": kind, "cells": int(cells),
                                  "slack_mean": group["slack"] / cells, "chain_mean": group["chain"] / cells,
                                  "shortfall_mean": group["shortfall"] / cells,
                                  "below_zero_without": int(group["short_of_zero"]),
                                  **{f"{key}_mean": group[key] / cells for key in
                                     ("input_delay", "skew", "derate", "uncertainty", "margin", "hold", "data")}})
            say(f"{level} at {corner}: {counted} hold cells by the worst path through each")
    write_table(os.path.join(args.work, "hold_cells.tsv"), cell_rows, list(cell_rows[0]))
    say(f"written to {shown(args.work)}")


def setup_gaps(args, sessions):
    """Setup slack of the worst endpoints of either view, sign-off's less the flow's, at the setup corner."""
    rows = []
    for level in args.level:
        for mode in args.modes:
            if (level, args.setup_corner, mode, "flow") not in sessions:
                continue
            slacks = {view: read_ends(os.path.join(sessions[(level, args.setup_corner, mode, view)]["work"],
                                                   "setup.tsv")) for view in VIEWS}
            worst = set()
            for view in VIEWS:
                worst |= set(sorted(slacks[view], key=slacks[view].get)[:args.setup_worst])
            missing = [name for name in worst if name not in slacks["flow"] or name not in slacks["signoff"]]
            if missing:
                raise Failure(f"{level} {mode}: setup endpoint {missing[0]} is timed in one view only")
            gaps = sorted(slacks["signoff"][name] - slacks["flow"][name] for name in worst)
            optimistic = min(worst, key=lambda name: slacks["signoff"][name] - slacks["flow"][name])
            rows.append({"level": level, "corner": args.setup_corner, "mode": mode, "endpoints": len(worst),
                         "flow_worst": min(slacks["flow"].values()), "signoff_worst": min(slacks["signoff"].values()),
                         "largest_optimism": -gaps[0], "at": optimistic, "p99_optimism": percentile(
                             [-gap for gap in gaps], 0.99),
                         "mean_gap": sum(gaps) / len(gaps), "flow_better": sum(1 for gap in gaps if gap < 0)})
            say(f"{level} {mode} setup at {args.setup_corner}: worst {rows[-1]['flow_worst']:.1f} ps in the flow, "
                f"{rows[-1]['signoff_worst']:.1f} ps in sign-off; over {len(worst)} endpoints the flow is above "
                f"sign-off by up to {rows[-1]['largest_optimism']:.1f} ps, mean gap {rows[-1]['mean_gap']:.1f} ps")
    return rows


def mean(rows, key):
    values = [row[key] for row in rows if not math.isnan(row[key])]
    return sum(values) / len(values) if values else float("nan")


def ratio(top, bottom):
    return top / bottom if bottom else float("nan")


if __name__ == "__main__":
    main()
