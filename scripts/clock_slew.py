#!/usr/bin/env python3
"""Clock slew on the final layout, where an SDC limits it"""

import argparse
import glob
import os
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import timer_session  # noqa: E402
from paths import shown  # noqa: E402
from timer_session import pattern, read_sdc  # noqa: E402

NAME = "clock_slew"


def say(text):
    print(f"{NAME}: {text}", flush=True)


def finish(passed, text):
    say(f"{'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


def clock_limits(records):
    """Each set_max_transition -clock_path: its value and the clock patterns it names, or None for every clock."""
    limits = []
    for record in records:
        if record[0] == "max_transition" and record[1] == "clock_path":
            clocks = [item.split(":", 1)[1] for item in record[3:] if item.startswith("clock:")]
            limits.append((float(record[2]), clocks if len(clocks) == len(record[3:]) else None))
    return limits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top level's name")
    parser.add_argument("--netlist", action="append", default=[], help="LEVEL=NETLIST, the level's final netlist")
    parser.add_argument("--sdc", action="append", default=[], help="LEVEL=SDC")
    parser.add_argument("--constraints", default="constraints", help="folder whose every SDC is read")
    parser.add_argument("--spef", action="append", default=[], help="LEVEL=FILE[,FILE]; {corner} stands for the corner")
    parser.add_argument("--liberty", action="append", nargs="+", default=[], metavar=("CORNER", "FILE"))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    timer_session.add_period(parser)
    parser.add_argument("--work", required=True)
    parser.add_argument("--time", required=True, help="timer command, with {script}")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)

    sdcs = timer_session.pairs(args.sdc)
    netlists = timer_session.pairs(args.netlist)
    libraries = {entry[0]: entry[1:] for entry in args.liberty}

    # Read every SDC in every mode for a clock slew limit
    files = sorted(set(glob.glob(os.path.join(args.constraints, "*.sdc"))) | set(sdcs.values()))
    if not files:
        finish(False, f"no SDC found in {args.constraints}")
    limited = {}
    for path in files:
        if not os.path.isfile(path):
            finish(False, f"missing {shown(path)}")
        for mode in args.modes:
            try:
                limits = clock_limits(read_sdc(path, mode, args.period))
            except ValueError as error:
                finish(False, f"cannot read {shown(path)} in {mode}: {error}")
            say(f"{shown(path)} in {mode} at {args.period} ps: {len(limits)} clock slew limits")
            if limits:
                limited[(path, mode)] = limits
    if not limited:
        finish(True, f"no SDC sets set_max_transition -clock_path ({len(files)} files read in "
                     f"{' and '.join(args.modes)} at {args.period} ps), so there is no clock slew limit of the "
                     f"project's own to measure")

    # Measure each limited level at every corner of its mode
    level_of = {os.path.abspath(path): level for level, path in sdcs.items()}
    failures = []
    jobs = []
    for (path, mode), limits in limited.items():
        level = level_of.get(os.path.abspath(path))
        if level is None:
            failures.append(f"{shown(path)} limits clock slew but belongs to no level given")
            continue
        if level not in netlists or not os.path.isfile(netlists[level]):
            given = shown(netlists[level]) if level in netlists else "none given"
            failures.append(f"missing the final netlist of {level} ({given})")
            continue
        try:
            top = netlist.read(netlists[level])[level]
        except (netlist.NetlistError, KeyError) as error:
            failures.append(f"cannot read {shown(netlists[level])}: {error}")
            continue
        inner = sorted((instance.name, instance.master) for instance in top.instances if instance.master in netlists)
        levels = [level, *sorted({master for _, master in inner})]
        missing = [shown(netlists[name]) for name in levels if not os.path.isfile(netlists[name])]
        parasitics, absent = timer_session.find_parasitics(timer_session.pairs(args.spef), levels, list(libraries))
        if missing or absent or not libraries:
            failures.append(f"{level}: missing {'; '.join(missing + absent) or 'libraries'}")
            continue
        for corner in libraries:
            work = os.path.join(args.work, level, f"{mode}_{corner}")
            settings = timer_session.design_settings(
                libraries[corner], [netlists[name] for name in reversed(levels)], level,
                [("", parasitics[(level, corner)])] + [(name, parasitics[(master, corner)]) for name, master in inner],
                mode, args.period, corner, path, [])
            settings["slew_results"] = os.path.join(work, "slews.tsv")
            if os.path.exists(settings["slew_results"]):
                os.remove(settings["slew_results"])
            jobs.append((level, mode, corner, limits, work, settings))

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = []
        for level, mode, corner, limits, work, settings in jobs:
            say(f"timing {level} {mode} at {corner}, log in {shown(os.path.join(work, 'timer.log'))}")
            futures.append(pool.submit(timer_session.run, args.time, work, settings, "clock_slew.tcl"))
        outcomes = [future.result() for future in futures]

    # Hold every clock pin to the limits that name its clock
    for (level, mode, corner, limits, work, settings), (status, log) in zip(jobs, outcomes):
        path = settings["slew_results"]
        if status != 0 or not os.path.isfile(path):
            failures.append(f"{level} {mode} {corner}: the timer stopped (exit {status}) {timer_session.tail(log)}")
            continue
        pins = [line.rstrip("\n").split("\t") for line in open(path) if line.startswith("pin\t")]
        if not pins:
            failures.append(f"{level} {mode} {corner}: no clock pin found")
            continue
        checked = over = 0
        worst = None
        for _, name, cell, clocks, slew in pins:
            try:
                value = float(slew)
            except ValueError:
                failures.append(f"{level} {mode} {corner}: no slew at {name}")
                continue
            bounds = [limit for limit, names in limits
                      if names is None or any(pattern(p).fullmatch(c) for p in names for c in clocks.split(","))]
            if not bounds:
                continue
            checked += 1
            bound = min(bounds)
            if value > bound:
                over += 1
            if worst is None or value - bound > worst[1] - worst[2]:
                worst = (name, value, bound, cell)
        if worst is None:
            failures.append(f"{level} {mode} {corner}: no clock pin falls under the limits")
            continue
        say(f"{level} {mode} {corner}: {checked} clock pins, worst {worst[1]:.1f} ps at {worst[0]} ({worst[3]}) "
            f"against {worst[2]:.1f} ps, {over} over")
        if over:
            failures.append(f"{level} {mode} {corner}: {over} clock pins over their slew limit, worst {worst[1]:.1f} ps "
                            f"at {worst[0]} against {worst[2]:.1f} ps")
    if failures:
        for failure in failures:
            say(f"miss: {failure}")
        finish(False, f"{len(failures)} misses")
    finish(True, f"every clock pin meets its slew limit in every limited mode at {', '.join(libraries)} and "
                 f"{args.period} ps")


if __name__ == "__main__":
    main()
