#!/usr/bin/env python3
"""Partition power in the top's sign-off settings against the partitions' own runs"""

import argparse
import json
import os
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NAME = "partition_power"


def say(text):
    print(f"{NAME}: {text}", flush=True)


def read_setting(path):
    """The [[macro]] entries and [power.macro_mw] figures of a setting and the files it includes."""
    macros, figures = [], {}
    pending = [path]
    while pending:
        current = pending.pop(0)
        with open(current if os.path.isabs(current) else os.path.join(ROOT, current), "rb") as handle:
            table = tomllib.load(handle)
        included = table.get("include", [])
        pending += [included] if isinstance(included, str) else included
        macros += table.get("macro", [])
        figures.update(table.get("power", {}).get("macro_mw", {}))
    return macros, figures


def measured(report, srams, sram_mw):
    """Power of a partition's run less its SRAMs' Liberty figure, with each SRAM at the fixed figure instead."""
    with open(report if os.path.isabs(report) else os.path.join(ROOT, report)) as handle:
        figures = json.load(handle)["figures"]
    total, macros = float(figures["power_mw"]), float(figures["macro_power_mw"])
    return total - macros + srams * sram_mw, total, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setting", action="append", required=True, help="a top sign-off setting")
    parser.add_argument("--srams", action="append", default=[], help="PARTITION=COUNT of SRAM macros inside it")
    parser.add_argument("--sram-mw", type=float, required=True, help="power of each SRAM in the top's analysis")
    parser.add_argument("--tolerance-mw", type=float, required=True)
    args = parser.parse_args()
    srams = {name: int(count) for name, count in (entry.split("=", 1) for entry in args.srams)}

    # Read each top setting and the partition runs that it names
    faults = []
    compared = 0
    for setting in args.setting:
        try:
            macros, figures = read_setting(setting)
        except (OSError, tomllib.TOMLDecodeError) as error:
            faults.append(f"{setting}: cannot be read: {error}")
            continue
        reports = {macro["name"]: macro["report"] for macro in macros if "report" in macro}
        if not reports:
            faults.append(f"{setting}: names no partition run")
        for name in sorted(set(figures) - set(reports)):
            faults.append(f"{setting}: [power.macro_mw] gives {name}, which has no partition run")

        # Compare each partition's figure with its own run at this setting's clock
        for name, report in sorted(reports.items()):
            if name not in figures:
                faults.append(f"{setting}: [power.macro_mw] gives no figure for {name}")
                continue
            if name not in srams:
                faults.append(f"{setting}: no SRAM count given for {name}")
                continue
            try:
                power, total, macro_power = measured(report, srams[name], args.sram_mw)
            except (OSError, ValueError, KeyError, TypeError) as error:
                faults.append(f"{setting}: {name}'s run {report} gives no power figure ({error})")
                continue
            figure = float(figures[name])
            compared += 1
            say(f"{setting}: {name} at {figure:.1f} mW, measured {power:.2f} mW ({total:.2f} less {macro_power:.2f} "
                f"plus {srams[name]} SRAMs at {args.sram_mw:.1f} mW, from {report})")
            if abs(figure - power) > args.tolerance_mw:
                faults.append(f"{setting}: {name} at {figure:.1f} mW, measured {power:.2f} mW in {report}, "
                              f"{abs(figure - power):.2f} mW apart")

    for fault in faults:
        say(f"miss: {fault}")
    if faults:
        say(f"FAIL {len(faults)} misses, a figure more than {args.tolerance_mw} mW from its run or unread")
        sys.exit(1)
    say(f"PASS {compared} partition figures within {args.tolerance_mw} mW of their runs")


if __name__ == "__main__":
    main()
