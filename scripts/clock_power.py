#!/usr/bin/env python3
"""Sign-off's power of each level grouped into clock network, registers, SRAMs and the rest"""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_measure import Failure, macro_power, need, power_groups  # noqa: E402
from paths import shown  # noqa: E402

NAME = "clock_power"
GROUPS = ("clock network", "registers", "SRAMs", "partitions", "rest")


def say(text):
    print(f"{NAME}: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", nargs=5, required=True,
                        metavar=("LEVEL", "PERIOD", "SIGNOFF", "CONFIG", "DEF"),
                        help="a level at a period: sign-off's folder, its configuration and the final DEF")
    parser.add_argument("--partition", action="append", default=[], help="masters that stand for partitions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        rows = [row for run in args.run for row in level_rows(*run, set(args.partition))]
    except Failure as error:
        say(f"FAIL {error}")
        sys.exit(1)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("level\tperiod_ps\tgroup\tinstances\ttotal_mw\tshare_pct\n")
        for row in rows:
            out.write(f"{row['level']}\t{row['period']}\t{row['group']}\t{row['instances']}\t{row['total']:.3f}\t"
                      f"{row['share']:.1f}\n")
    say(f"written to {shown(args.out)}")


def level_rows(level, period, folder, config, def_path, partitions):
    report = need(os.path.join(folder, "report.json"))
    try:
        figures = json.load(open(report))["figures"]
        total = float(figures["power_mw"])
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{shown(report)} gives no power_mw")
    groups = power_groups(os.path.join(folder, "power", "instances.tsv"), def_path, macro_power(config), partitions)

    # Fold the measurement's finer groups into four, with the partitions of the top apart
    folded = {name: {"instances": 0, "total": 0.0} for name in GROUPS}
    for name, entry in groups.items():
        if name == "macros":
            target = "partitions" if partitions and level not in partitions else "SRAMs"
        elif name in ("clock network", "registers"):
            target = name
        else:
            target = "rest"
        folded[target]["instances"] += entry["instances"]
        folded[target]["total"] += entry["total"]
    summed = sum(entry["total"] for entry in folded.values())
    if abs(summed - total) > 0.001:
        raise Failure(f"{level} at {period} ps: the groups sum to {summed:.3f} mW against power_mw {total:.3f} mW")
    say(f"{level} at {period} ps: clock network {folded['clock network']['total']:.3f} mW of {total:.3f} mW "
        f"(sign-off's own clock_power_mw {figures.get('clock_power_mw', float('nan')):.3f})")
    return [{"level": level, "period": period, "group": name, "instances": entry["instances"],
             "total": entry["total"], "share": 100 * entry["total"] / total}
            for name, entry in folded.items() if entry["instances"]]


if __name__ == "__main__":
    main()
