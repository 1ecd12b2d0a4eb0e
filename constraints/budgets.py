#!/usr/bin/env python3
# Partition port budgets

import json
import math
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOORPLAN = ROOT / "flow" / "floorplan.py"

# Clock
PERIOD = 889
SETUP_UNCERTAINTY = 27
DERATE = 1.05
AVAILABLE = PERIOD - SETUP_UNCERTAINTY

# Wires, in kilohm and fF per um: M7 over the partitions, M4 to M6 in channels
M7 = (0.0125, 0.147)
CHANNEL_LAYERS = (0.0155, 0.174)

# Cells at the slow corner: intrinsic delay in ps, drive in kilohm, input pin in fF
PORT_BUFFER = (30.0, 1.25, 0.53)
REPEATER = (27.0, 0.69, 0.82)

# Clock insertion estimates, in ps
BLOCK_TREE = 260
TOP_BRANCH = 120
TOP_TREE = 180
BALANCE = 10

# Needs of each end, in ps
LAUNCH = 110
CAPTURE_PLAIN = 60
CAPTURE_LOGIC = 110
CAPTURE_MUX = 150
CAPTURE_FANOUT = 225
CAPTURE_SCAN_ENABLE = 200

# Budgets at the engine's ports
PORT_INPUT = 311
PORT_OUTPUT = 356

SHIFT_PORT_DELAY = 3000


def stage(cell, length, layer, load):
    """Delay of one cell driving a wire into one pin, with the late derate."""
    intrinsic, drive, _ = cell
    resistance, capacitance = layer[0] * length, layer[1] * length
    return DERATE * (intrinsic + drive * (capacitance + load) + resistance * (capacitance / 2 + load))


def repeated(length, layer):
    """A channel wire with as many repeaters as make it fastest."""
    return min(count * stage(REPEATER, length / count, layer, REPEATER[2]) for count in range(1, 20))


def ocv(launch_tree, capture_tree):
    """Late launch clock and early capture clock below the common root."""
    return (DERATE - 1) * (launch_tree + capture_tree) + BALANCE


def read_floorplan():
    """Run the floorplan script into a scratch folder and read each level's plan."""
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, str(FLOORPLAN), "--out", folder], check=True, stdout=subprocess.DEVNULL)
        return {level: json.loads((Path(folder) / level / "flow" / "plan" / "plan.json").read_text())
                for level in ("sge_top", "sge_slice", "sge_batch")}


def routes(plans):
    """Length and delay of the top's wire on each route, worst instance."""
    top = plans["sge_top"]
    box = {block["instance"]: block["box"] for block in top["blocks"]}
    slice_west = next(row for row in plans["sge_slice"]["pins"] if row["edge"] == "west")
    north_row = next(row for row in top["pins"] if row["edge"] == "north")
    logic = top["top_logic"]
    lower, upper, far, batch = box["u_slice0"], box["u_slice2"], box["u_slice1"], box["u_batch"]

    # Return stream to the upper slice, on M7 over the lower slice
    strip, over, gap = lower[1], lower[3] - lower[1], upper[1] - lower[3]
    south = (strip + over + gap, stage(PORT_BUFFER, strip + over + gap / 2, M7, REPEATER[2])
             + stage(REPEATER, gap / 2, CHANNEL_LAYERS, PORT_BUFFER[2]))

    # Lower slice's lines to the batch unit, on M7 over the upper slice
    first, over, second = upper[1] - lower[3], upper[3] - upper[1], batch[1] - upper[3]
    lines = (first + over + second, stage(REPEATER, first / 2 + over + second / 2, M7, REPEATER[2])
             + stage(REPEATER, second / 2, CHANNEL_LAYERS, PORT_BUFFER[2]))

    # Top logic to the far slice's west pins, along the channels
    reach = (logic[2] - logic[0]) / 2 + (logic[3] - logic[1]) / 2
    channel_x = (lower[2] + far[0]) / 2
    pin_y = far[1] + (slice_west["start"] + slice_west["end"]) / 2
    west_length = reach + (channel_x - logic[2]) + (logic[1] - pin_y) + (far[0] - channel_x)
    west = (west_length, repeated(west_length, CHANNEL_LAYERS) + stage(REPEATER, 0, CHANNEL_LAYERS, PORT_BUFFER[2]))

    # North pins to the far slice through the top logic
    north_length = (logic[2] - north_row["end"]) + (top["die"][3] - logic[1]) + west_length - reach
    north = (north_length, stage(PORT_BUFFER, 0, CHANNEL_LAYERS, REPEATER[2]) + repeated(north_length, CHANNEL_LAYERS))

    # Top logic and north pins to the batch unit's west edge
    beside_length = reach + (batch[0] - logic[2])
    beside = (beside_length, repeated(beside_length, CHANNEL_LAYERS))
    north_batch_length = (batch[0] - north_row["end"]) + (top["die"][3] - batch[3])
    north_batch = (north_batch_length, stage(PORT_BUFFER, 0, CHANNEL_LAYERS, REPEATER[2]) + repeated(north_batch_length, CHANNEL_LAYERS))

    # Batch unit to the east pins
    east_length = top["die"][2] - batch[2]
    east = (east_length, stage(PORT_BUFFER, east_length, CHANNEL_LAYERS, PORT_BUFFER[2]))

    return {"south edge to upper slice": south, "lower slice to batch": lines, "top logic to far slice": west,
            "north edge to far slice": north, "top logic to batch": beside, "north edge to batch": north_batch,
            "batch to east edge": east}


BLOCK_TO_BLOCK = ocv(TOP_BRANCH + BLOCK_TREE, TOP_BRANCH + BLOCK_TREE)
TOP_TO_BLOCK = ocv(TOP_TREE, TOP_BRANCH + BLOCK_TREE)

# Level, its ports, their direction, launching end, route, clock allowance, capturing end
BOUNDARIES = [
    ("sge_slice", "rr_valid rr_data rr_tag", "input", ("port", PORT_INPUT), "south edge to upper slice", TOP_TO_BLOCK, ("slice", CAPTURE_PLAIN)),
    ("sge_slice", "rr_credit", "output", ("slice", LAUNCH), "south edge to upper slice", TOP_TO_BLOCK, ("port", PORT_OUTPUT)),
    ("sge_slice", "wq_valid wq_kind wq_slot wq_tag wq_count", "input", ("top", LAUNCH), "top logic to far slice", TOP_TO_BLOCK, ("slice", CAPTURE_LOGIC)),
    ("sge_slice", "wq_ready", "output", ("slice", LAUNCH), "top logic to far slice", TOP_TO_BLOCK, ("top", CAPTURE_LOGIC)),
    ("sge_slice", "st_tag_error st_credit_error", "output", ("slice", LAUNCH), "top logic to far slice", TOP_TO_BLOCK, ("top", CAPTURE_LOGIC)),
    ("sge_slice", "ol_valid ol_more ol_data ol_slot ol_count ol_last", "output", ("slice", LAUNCH), "lower slice to batch", BLOCK_TO_BLOCK, ("batch", CAPTURE_MUX)),
    ("sge_slice", "ol_grant", "input", ("batch", LAUNCH), "lower slice to batch", BLOCK_TO_BLOCK, ("slice", CAPTURE_FANOUT)),
    ("sge_slice", "rst_n", "input", ("top", LAUNCH), "top logic to far slice", TOP_TO_BLOCK, ("slice", CAPTURE_PLAIN)),
    ("sge_slice", "scan_en", "input", ("port", PORT_INPUT), "north edge to far slice", TOP_TO_BLOCK, ("slice", CAPTURE_SCAN_ENABLE)),
    ("sge_slice", "scan_in", "input", ("port", PORT_INPUT), "north edge to far slice", TOP_TO_BLOCK, ("slice", CAPTURE_PLAIN)),
    ("sge_slice", "scan_out", "output", ("slice", LAUNCH), "north edge to far slice", TOP_TO_BLOCK, ("port", PORT_OUTPUT)),
    ("sge_batch", "olN_valid olN_more olN_data olN_slot olN_count olN_last", "input", ("slice", LAUNCH), "lower slice to batch", BLOCK_TO_BLOCK, ("batch", CAPTURE_MUX)),
    ("sge_batch", "olN_grant", "output", ("batch", LAUNCH), "lower slice to batch", BLOCK_TO_BLOCK, ("slice", CAPTURE_FANOUT)),
    ("sge_batch", "wr_valid wr_data wr_addr", "output", ("batch", LAUNCH), "batch to east edge", TOP_TO_BLOCK, ("port", PORT_OUTPUT)),
    ("sge_batch", "wr_ready", "input", ("port", PORT_INPUT), "batch to east edge", TOP_TO_BLOCK, ("batch", CAPTURE_FANOUT)),
    ("sge_batch", "bc_valid bc_kind bc_batch bc_slot bc_base", "input", ("top", LAUNCH), "top logic to batch", TOP_TO_BLOCK, ("batch", CAPTURE_LOGIC)),
    ("sge_batch", "bc_ready", "output", ("batch", LAUNCH), "top logic to batch", TOP_TO_BLOCK, ("top", CAPTURE_LOGIC)),
    ("sge_batch", "cp_valid cp_slot cp_batch cp_pad cp_lines cp_elements", "output", ("batch", LAUNCH), "top logic to batch", TOP_TO_BLOCK, ("top", CAPTURE_LOGIC)),
    ("sge_batch", "cp_ready", "input", ("top", LAUNCH), "top logic to batch", TOP_TO_BLOCK, ("batch", CAPTURE_LOGIC)),
    ("sge_batch", "rst_n", "input", ("top", LAUNCH), "top logic to batch", TOP_TO_BLOCK, ("batch", CAPTURE_PLAIN)),
    ("sge_batch", "scan_en", "input", ("port", PORT_INPUT), "north edge to batch", TOP_TO_BLOCK, ("batch", CAPTURE_SCAN_ENABLE)),
    ("sge_batch", "scan_in", "input", ("port", PORT_INPUT), "north edge to batch", TOP_TO_BLOCK, ("batch", CAPTURE_PLAIN)),
    ("sge_batch", "scan_out", "output", ("batch", LAUNCH), "north edge to batch", TOP_TO_BLOCK, ("port", PORT_OUTPUT)),
]


def split(launch, top, capture):
    """Launch and capture budgets: a port's end keeps its own, and two blocks share the spare time equally."""
    spare = AVAILABLE - launch[1] - top - capture[1]
    if spare < 0:
        raise SystemExit(f"budgets: {-spare:.0f} ps short")
    if launch[0] == "port":
        return launch[1], AVAILABLE - launch[1] - top
    if capture[0] == "port":
        return AVAILABLE - capture[1] - top, capture[1]
    first = launch[1] + spare // 2
    return first, AVAILABLE - top - first


def main():
    print(f"budgets: reading the floorplan from {FLOORPLAN.relative_to(ROOT)}", flush=True)
    plans = read_floorplan()
    wires = routes(plans)
    die = plans["sge_top"]["die"]
    print(f"die {die[2]:.1f} x {die[3]:.1f} um, {AVAILABLE} ps for launch, top and capture")
    print(f"clock allowance {BLOCK_TO_BLOCK:.0f} ps block to block, {TOP_TO_BLOCK:.0f} ps top to block")
    header = ("level", "ports", "dir", "from", "route", "um", "wire", "clock", "to", "launch", "capture", "delay")
    rows = []
    for level, ports, way, launch, route, clock, capture in BOUNDARIES:
        length, wire = wires[route]
        top = math.ceil(wire + clock)
        first, last = split(launch, top, capture)
        delay = first + top if way == "input" else top + last
        rows.append((level, ports, way, launch[0], route, f"{length:.0f}", f"{wire:.0f}", f"{clock:.0f}",
                     capture[0], str(first), str(last), str(delay)))
    widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header))]
    for row in [header, *rows]:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(f"shift: every partition port {SHIFT_PORT_DELAY} ps in and out")


if __name__ == "__main__":
    main()
