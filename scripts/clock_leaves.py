#!/usr/bin/env python3
"""Clock arrivals by leaf and clock gate at the tree stage, after global routing and at sign-off"""

import argparse
import collections
import os
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import timer_session  # noqa: E402
from hold_correlation import plain, read_routes, read_spef, write_table  # noqa: E402
from hold_measure import Failure, need  # noqa: E402
from paths import shown  # noqa: E402

NAME = "clock_leaves"
UNGATED = "ungated"

# Stages with the flow's database and the estimate taken on it, none where sign-off's SPEF is read
STAGES = (("tree", "4_1_cts.odb", "placement"), ("route", "5_1_grt.odb", "global_routing"),
          ("signoff", "6_final.odb", None))


def say(text):
    print(f"{NAME}: {text}", flush=True)


def read_leaves(path):
    """Registers as (name, gate, leaf, late, early, x, y) and gates by name, from one session's results."""
    registers, gates, done = [], {}, None
    for number, line in enumerate(open(need(path)), 1):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "register" and len(fields) == 8:
                registers.append({"name": plain(fields[1]), "gate": UNGATED if fields[2] == "-" else plain(fields[2]),
                                  "leaf": plain(fields[3]), "late": float(fields[4]), "early": float(fields[5]),
                                  "x": float(fields[6]), "y": float(fields[7])})
            elif fields[0] == "gate" and len(fields) == 10:
                gates[plain(fields[1])] = {"cell": fields[2], "clock": float(fields[3]), "gated": float(fields[4]),
                                           "slew": float(fields[5]), "x": float(fields[6]), "y": float(fields[7]),
                                           "loads": [load for load in fields[8].split(",") if load],
                                           "nets": [plain(net) for net in fields[9].split(",") if net]}
            elif fields[0] == "done" and len(fields) == 3:
                done = (int(fields[1]), int(fields[2]))
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"{shown(path)}:{number}: unparsed line")
    if done != (len(registers), len(gates)):
        raise Failure(f"{shown(path)} is incomplete")
    if not registers:
        raise Failure(f"{shown(path)} holds no register")
    unknown = sorted({register["gate"] for register in registers} - set(gates) - {UNGATED})
    if unknown:
        raise Failure(f"{shown(path)}: registers below {unknown[0]}, which is not among the clock gates")
    return registers, gates


def mean(values):
    return sum(values) / len(values)


def layers(lengths):
    """Routed length by layer as 'M4 12.3 M5 40.0', the layers in order."""
    return " ".join(f"{layer} {lengths[layer]:.1f}" for layer in sorted(lengths, key=lambda name: (len(name), name))
                    if lengths[layer] > 0) or "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--layout", action="append", default=[], help="LEVEL=the flow's results folder")
    parser.add_argument("--sdc", action="append", default=[], help="LEVEL=SDC")
    parser.add_argument("--signoff", action="append", default=[], help="LEVEL=sign-off's folder at the layout's clock")
    parser.add_argument("--def", dest="defs", action="append", default=[], help="LEVEL=final DEF")
    parser.add_argument("--liberty", nargs="+", required=True, metavar=("CORNER", "FILE"))
    parser.add_argument("--views", action="append", nargs="+", default=[], metavar=("LEVEL", "FILE"))
    parser.add_argument("--wire-rc", required=True)
    parser.add_argument("--estimate-rules", required=True)
    parser.add_argument("--rcx-rules", required=True)
    parser.add_argument("--mode", default="func")
    timer_session.add_period(parser)
    parser.add_argument("--work", required=True)
    parser.add_argument("--time", required=True, help="timer command, with {script}")
    parser.add_argument("--jobs", type=int, default=2)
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
    signoffs = timer_session.pairs(args.signoff)
    defs = timer_session.pairs(args.defs)
    views = {entry[0]: entry[1:] for entry in args.views}
    corner, libraries = args.liberty[0], args.liberty[1:]
    for name, table in (("layout", layouts), ("SDC", sdcs), ("sign-off folder", signoffs), ("final DEF", defs)):
        for level in args.level:
            if level not in table:
                raise Failure(f"no {name} given for {level}")
    os.makedirs(args.work, exist_ok=True)

    # Check sign-off's parasitics and every database first, so that a bad input stops the run before any session
    spefs = {}
    for level in args.level:
        spefs[level] = os.path.join(signoffs[level], "parasitics", f"{corner}.spef")
        read_spef(spefs[level], wanted=set())
        say(f"{level}: {shown(spefs[level])} closes every net")
        for _, database, _ in STAGES:
            need(os.path.join(layouts[level], database))

    # One session a level and stage
    jobs = []
    for level in args.level:
        for stage, database, estimate in STAGES:
            work = os.path.join(args.work, "sessions", level, stage)
            os.makedirs(work, exist_ok=True)
            results = os.path.join(work, "registers.tsv")
            if os.path.exists(results):
                os.remove(results)
            settings = {
                "leaf_libraries": timer_session.tcl_list(os.path.abspath(need(path))
                                                         for path in libraries + views.get(level, [])),
                "leaf_database": os.path.abspath(os.path.join(layouts[level], database)),
                "leaf_stage": f"{level} {stage}",
                "leaf_parasitics": "" if estimate else os.path.abspath(spefs[level]),
                "leaf_estimate": estimate or "",
                "leaf_wire_rc": os.path.abspath(need(args.wire_rc)),
                "leaf_estimate_rules": os.path.abspath(need(args.estimate_rules)),
                "leaf_rcx_rules": os.path.abspath(need(args.rcx_rules)),
                "leaf_sdc": os.path.abspath(need(sdcs[level])),
                "leaf_mode": args.mode,
                "leaf_period": args.period,
                "leaf_registers": results,
            }
            jobs.append({"level": level, "stage": stage, "work": work, "settings": settings})
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = []
        for item in jobs:
            say(f"timing {item['level']} at the {item['stage']} stage, log in "
                f"{shown(os.path.join(item['work'], 'timer.log'))}")
            futures.append(pool.submit(timer_session.run, args.time, item["work"], item["settings"],
                                       "clock_leaves.tcl", None))
        outcomes = [future.result() for future in futures]
    for item, (status, log) in zip(jobs, outcomes):
        if status != 0:
            raise Failure(f"{item['level']} {item['stage']}: the timer stopped (exit {status}) "
                          f"{timer_session.tail(log)}")

    level_rows, group_rows, leaf_rows, gate_rows, split_rows = [], [], [], [], []
    for level in args.level:
        measured = {item["stage"]: read_leaves(os.path.join(item["work"], "registers.tsv"))
                    for item in jobs if item["level"] == level}
        names = [{register["name"] for register in measured[stage][0]} for stage, _, _ in STAGES]
        if any(found != names[0] for found in names):
            raise Failure(f"{level}: the stages time different registers")
        groups = [{register["gate"] for register in measured[stage][0]} for stage, _, _ in STAGES]
        if any(found != groups[0] for found in groups):
            raise Failure(f"{level}: the registers hang on different clock gates at different stages")
        routes = read_routes(defs[level]) if measured["signoff"][1] else {}

        # Arrival range of the level and of each group at each stage
        groups_by_stage = {}
        for stage, _, _ in STAGES:
            registers, gates = measured[stage]
            late = [register["late"] for register in registers]
            level_rows.append({"level": level, "stage": stage, "registers": len(registers), "late_min": min(late),
                               "late_max": max(late), "skew": max(late) - min(late), "late_mean": mean(late),
                               "early_min": min(register["early"] for register in registers),
                               "early_max": max(register["early"] for register in registers)})
            say(f"{level} {stage}: {len(registers)} registers, late arrival {min(late):.1f} to {max(late):.1f} ps, "
                f"skew {max(late) - min(late):.1f} ps, mean {mean(late):.1f} ps")
            groups = collections.defaultdict(list)
            for register in registers:
                groups[register["gate"]].append(register)
            groups_by_stage[stage] = groups
            for group in sorted(groups, key=lambda name: (name != UNGATED, -len(groups[name]), name)):
                members = groups[group]
                late = [register["late"] for register in members]
                group_rows.append({"level": level, "stage": stage, "group": group, "registers": len(members),
                                   "late_min": min(late), "late_max": max(late), "spread": max(late) - min(late),
                                   "late_mean": mean(late)})

                # Each leaf of the group, with its registers' distance from the gate
                gate = gates.get(group)
                leaves = collections.defaultdict(list)
                for register in members:
                    leaves[register["leaf"]].append(register)
                for leaf, fed in sorted(leaves.items()):
                    late = [register["late"] for register in fed]
                    distance = mean([abs(r["x"] - gate["x"]) + abs(r["y"] - gate["y"]) for r in fed]) if gate \
                        else float("nan")
                    leaf_rows.append({"level": level, "stage": stage, "group": group, "leaf": leaf,
                                      "registers": len(fed), "distance_um": distance, "late_min": min(late),
                                      "late_max": max(late), "late_mean": mean(late)})

                # The gate's own timing, place and routing
                if group == UNGATED:
                    continue
                middle = (mean([register["x"] for register in members]), mean([register["y"] for register in members]))
                final_nets = measured["signoff"][1][group]["nets"]
                if not final_nets or not routes.get(final_nets[0]):
                    raise Failure(f"{level}: the output net of {group} has no route in {shown(defs[level])}")
                output = routes[final_nets[0]]
                branch = collections.Counter()
                for net in final_nets:
                    branch.update(routes.get(net, {}))
                loads = collections.Counter(gate["loads"])

                # Compare the far half of the registers from the gate with the near half
                by_distance = sorted(members, key=lambda r: abs(r["x"] - gate["x"]) + abs(r["y"] - gate["y"]))
                half = len(by_distance) // 2
                far_less_near = mean([r["late"] for r in by_distance[-half:]]) - \
                    mean([r["late"] for r in by_distance[:half]]) if half else 0.0
                gate_rows.append({
                    "level": level, "stage": stage, "gate": group, "cell": gate["cell"], "registers": len(members),
                    "clock_arrival": gate["clock"], "gated_arrival": gate["gated"],
                    "gate_delay": gate["gated"] - gate["clock"], "gated_slew": gate["slew"],
                    "loads": " ".join(f"{count}x{cell}" for cell, count in sorted(loads.items())) or "none",
                    "distance_um": abs(gate["x"] - middle[0]) + abs(gate["y"] - middle[1]),
                    "width_um": max(r["x"] for r in members) - min(r["x"] for r in members),
                    "height_um": max(r["y"] for r in members) - min(r["y"] for r in members),
                    "far_less_near": far_less_near,
                    "output_length_um": sum(output.values()), "output_layers": layers(output),
                    "branch_nets": len(final_nets), "branch_length_um": sum(branch.values()),
                    "branch_layers": layers(branch)})
            missing = sorted(set(gates) - set(groups))
            if missing:
                say(f"{level} {stage}: {len(missing)} clock gates feed no register, first {missing[0]}")

        # Change of each group's mean arrival between stages, split at the gate
        for before, after in (("tree", "route"), ("route", "signoff"), ("tree", "signoff")):
            for group, members in groups_by_stage[after].items():
                change = mean([r["late"] for r in members]) - \
                    mean([r["late"] for r in groups_by_stage[before][group]])
                spread = [max(r["late"] for r in stage_members) - min(r["late"] for r in stage_members)
                          for stage_members in (groups_by_stage[before][group], members)]
                above = gate_part = 0.0
                if group != UNGATED:
                    first, last = measured[before][1][group], measured[after][1][group]
                    above = last["clock"] - first["clock"]
                    gate_part = (last["gated"] - last["clock"]) - (first["gated"] - first["clock"])
                split_rows.append({"level": level, "group": group, "from": before, "to": after,
                                   "registers": len(members), "mean_change": change, "above_gate": above,
                                   "gate": gate_part, "below_gate": change - above - gate_part,
                                   "spread_before": spread[0], "spread_after": spread[1]})

    write_table(os.path.join(args.work, "levels.tsv"), level_rows, list(level_rows[0]))
    write_table(os.path.join(args.work, "groups.tsv"), group_rows, list(group_rows[0]))
    write_table(os.path.join(args.work, "leaves.tsv"), leaf_rows, list(leaf_rows[0]))
    if gate_rows:
        write_table(os.path.join(args.work, "gates.tsv"), gate_rows, list(gate_rows[0]))
    write_table(os.path.join(args.work, "split.tsv"), split_rows, list(split_rows[0]))
    say(f"written to {shown(args.work)}")


if __name__ == "__main__":
    main()
