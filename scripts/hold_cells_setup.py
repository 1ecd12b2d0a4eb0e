#!/usr/bin/env python3
"""Setup slack through the hold cells of each level's final layout"""

import argparse
import os
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import timer_session  # noqa: E402
from paths import shown  # noqa: E402

NAME = "hold_cells_setup"


def say(text):
    print(f"{NAME}: {text}", flush=True)


def finish(passed, text):
    say(f"{'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", default=[], help="LEVEL=NETLIST, the level's final netlist")
    parser.add_argument("--sdc", action="append", default=[], help="LEVEL=SDC")
    parser.add_argument("--spef", action="append", default=[], help="LEVEL=FILE[,FILE]; {corner} stands for the corner")
    parser.add_argument("--liberty", nargs="+", required=True, metavar=("CORNER", "FILE"))
    parser.add_argument("--cells", required=True, help="regular expression of the hold cells' masters")
    parser.add_argument("--least-ps", type=float, required=True, help="least setup slack through a hold cell")
    timer_session.add_period(parser)
    parser.add_argument("--work", required=True)
    parser.add_argument("--time", required=True, help="timer command, with {script}")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)

    netlists = timer_session.pairs(args.level)
    sdcs = timer_session.pairs(args.sdc)
    corner, libraries = args.liberty[0], args.liberty[1:]
    if not netlists or not libraries:
        finish(False, "no level or no library given")

    # Time each level alone, with the partitions that it holds
    failures = []
    jobs = []
    for level, path in netlists.items():
        if not os.path.isfile(path):
            failures.append(f"missing the final netlist of {level} ({shown(path)})")
            continue
        if level not in sdcs or not os.path.isfile(sdcs[level]):
            failures.append(f"missing the constraints of {level}")
            continue
        try:
            top = netlist.read(path)[level]
        except (netlist.NetlistError, KeyError) as error:
            failures.append(f"cannot read {shown(path)}: {error}")
            continue
        inner = sorted((instance.name, instance.master) for instance in top.instances if instance.master in netlists)
        levels = [level, *sorted({master for _, master in inner})]
        parasitics, absent = timer_session.find_parasitics(timer_session.pairs(args.spef), levels, [corner])
        if absent:
            failures.append(f"{level}: missing {'; '.join(absent)}")
            continue
        work = os.path.join(args.work, level)
        settings = timer_session.design_settings(
            libraries, [netlists[name] for name in reversed(levels)], level,
            [("", parasitics[(level, corner)])] + [(name, parasitics[(master, corner)]) for name, master in inner],
            "func", args.period, corner, sdcs[level], [])
        settings["hold_results"] = os.path.join(work, "hold_cells.tsv")
        settings["hold_cell_pattern"] = args.cells
        if os.path.exists(settings["hold_results"]):
            os.remove(settings["hold_results"])
        jobs.append((level, work, settings))

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = []
        for level, work, settings in jobs:
            say(f"timing {level} func at {corner} and {args.period} ps, log in {shown(os.path.join(work, 'timer.log'))}")
            futures.append(pool.submit(timer_session.run, args.time, work, settings, "hold_cells_setup.tcl"))
        outcomes = [future.result() for future in futures]

    # Hold the worst setup slack through any hold cell to the least allowed
    for (level, work, settings), (status, log) in zip(jobs, outcomes):
        path = settings["hold_results"]
        if status != 0 or not os.path.isfile(path):
            failures.append(f"{level}: the timer stopped (exit {status}) {timer_session.tail(log)}")
            continue
        cells = [line.rstrip("\n").split("\t") for line in open(path) if line.startswith("cell\t")]
        slacks = []
        for _, name, master, slack in cells:
            try:
                slacks.append((float(slack), name, master))
            except ValueError:
                failures.append(f"{level}: no setup slack through {name}")
        if not slacks:
            say(f"{level}: no hold cell of the pattern {args.cells}")
            continue
        slacks.sort()
        under = [entry for entry in slacks if entry[0] < args.least_ps]
        worst = slacks[0]
        say(f"{level}: {len(slacks)} hold cells, worst setup slack through one {worst[0]:.1f} ps at {worst[1]} "
            f"({worst[2]}), {len(under)} under {args.least_ps:.0f} ps")
        if under:
            failures.append(f"{level}: {len(under)} hold cells on paths with less than {args.least_ps:.0f} ps of setup "
                            f"slack at {corner} and {args.period} ps, worst {worst[0]:.1f} ps at {worst[1]}")
    if failures:
        for failure in failures:
            say(f"miss: {failure}")
        finish(False, f"{len(failures)} misses")
    finish(True, f"no hold cell lies on a path with less than {args.least_ps:.0f} ps of setup slack at {corner} "
                 f"and {args.period} ps")


if __name__ == "__main__":
    main()
