#!/usr/bin/env python3
# Partition port budgets

import argparse
import fnmatch
import json
import math
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOORPLAN = ROOT / "flow" / "floorplan.py"

# Clock: the speed grade's period, at which the layout is closed, and the requirements' own. The period is the
# only figure that differs between the two budget sets, and each partition has a sign-off setting for each.
PERIODS = (833, 889)
SETTINGS = {833: "{level}_1200.toml", 889: "{level}.toml"}
SETUP_UNCERTAINTY = 27
DERATE = 1.05

# Wires, in kilohm and fF per um: M7 over the partitions, M4 to M6 in channels
M7 = (0.0125, 0.147)
CHANNEL_LAYERS = (0.0155, 0.174)

# Cells at the slow corner: intrinsic delay in ps, drive in kilohm, input pin in fF
PORT_BUFFER = (30.0, 1.25, 0.53)
REPEATER = (27.0, 0.69, 0.82)

# Clock insertion below the clock root at SS, in ps, from the speed grade's layouts: a partition's own tree (its
# views' tree path, 218 to 237 ps, runs 124 and 127), the top's branch to a partition pin, and the top's own tree,
# which the distribution delays to the partitions' registers (flat means of about 320 ps, with the port and root
# buffer, about 20 ps, shared by every level)
BLOCK_TREE = 225
TOP_BRANCH = 75
TOP_TREE = 300
BALANCE = 10

# Measured corrections to the wire estimates, in ps. Flat timing of the routed top (runs table, top runs
# 13 and 21) put the top's share of the return streams at up to 191 ps, against 145 estimated, because the
# port buffers' slew into the parallel M7 wires and the jog in the channel are left out above. The batch
# unit's scan inputs took up to 152 ps against 110, with the hold buffers that the top adds on them, and its
# write port up to 101 ps against 72, from the port buffers and the top's reference clock. Flat timing of top
# run 32 with sign-off parasitics left the return streams 10 ps over their budget, and wq_ready, wr_ready and
# the batch unit's scan inputs 1 to 2 ps inside theirs. Sign-off's extraction put up to 24 ps more on the
# return streams' M7 runs than the layout flow's, and the top's share moves by about 10 ps from one top run to
# the next, so those routes carry 25, 30 (split with the slice), 15 and 15 ps more.
# At 833 ps flat timing of run 121 put the batch unit's scan inputs 2 ps over a budget with 65 ps here, and
# that of run 133 u_slice0's wq_ready 9 ps over one with 30 ps.
ROUTE_EXTRA = {"south edge to upper slice": 75, "north edge to batch": 70, "write port to east edge": 35,
               "batch to east edge": 15, "top logic to far slice": 40}

# Needs of each end, in ps
LAUNCH = 110
CAPTURE_PLAIN = 60
CAPTURE_LOGIC = 110
# The batch unit's 4:1 input mux and round-robin grant, whose four inputs enter on the south edge up to 100 um
# apart. At 833 ps its grant pointer needed 217 ps from the port in run 119 and 228 ps from ol3_last in run 122,
# against the 200 ps planned, while the slices' output registers used under half of their share.
CAPTURE_MUX = 280
CAPTURE_FANOUT = 225
CAPTURE_SCAN_ENABLE = 200
# A clock-gate enable in the top, whose gate is clocked about 110 ps ahead of the registers and is reached
# after about a dozen logic levels; flat timing of runs 21 and 23 put the top's side at up to 628 ps
# bc_ready takes the same path, through the decoder's accept into the work-queue clock gates (run 121).
CAPTURE_GATE = 300
# An SRAM input: the offset table's setup, and about 50 ps of hold buffering that its pins need at every corner
CAPTURE_SRAM = 300

# Budgets at the engine's ports
PORT_INPUT = 311
PORT_OUTPUT = 356

SHIFT_PORT_DELAY = 3000

# The layout flow leaves scan_en free and times it at the functional clock, only to size its tree. The clock
# gates that it reaches are clocked about this much ahead of a partition's mean clock arrival, near the root
# of the tree, so a partition's flow delay is its scan_en budget less this lead.
SCAN_ENABLE_LEAD = {"sge_slice": 176, "sge_batch": 180}

# Earliest arrival at each partition input, in ps after the partition's mean clock arrival: the least over the
# instances, SS and FF and both modes in flat timing of the layouts with release 2.0's clock distribution (runs 125
# and 133), with the hold buffers' own delay taken out, because the next layouts need not put theirs on the same
# paths. The clock distribution moved these by up to 25 ps against the layout before it (run 121). The slices' scan inputs come from the other partitions' scan
# outputs in the present chain order. scan_en keeps a minimum of 0, since only shift times it. The slice's
# rr_* and the batch unit's wr_ready take theirs from PORT_EARLIEST below.
EARLIEST = {("sge_slice", "wq_valid"): 14.0, ("sge_slice", "ol_grant"): 79.0,
            ("sge_slice", "rst_n"): 47.0, ("sge_slice", "scan_en"): None, ("sge_slice", "scan_in"): 73.0,
            ("sge_batch", "olN_valid"): 53.0, ("sge_batch", "bc_valid"): 14.0,
            ("sge_batch", "cp_ready"): 47.0, ("sge_batch", "rst_n"): 32.0, ("sge_batch", "scan_en"): None,
            ("sge_batch", "scan_in"): 21.0}

# Hold margin under the earliest arrivals, in ps. Flat timing put the levels' mean clock arrivals 8 to 13 ps apart
# from run 29 to run 49, so a level's mean can move by about 10 ps against another's from one top run to the next,
# and the top's wires and buffers on a route move by about 10 ps more. The hold buffers that the top and the
# launching partition now carry are out of the figures above, so the margin need not cover them.
HOLD_MARGIN = 20

# Every level now follows the rule. Release 1.1 kept the batch unit's inputs at 0, because with minimums its layout
# at 889 ps traded hold cells for setup on the grant (run 67). At 833 ps the trade runs the other way: with a
# minimum of 0 the unit's hold repair padded cp_ready's and wr_ready's paths into the offset table and the staging
# files on their setup paths, which then missed by 18.5 and 44.5 ps (runs 119 and 123).
ZERO_MINIMUM_LEVELS = ()

# The die's ports reach rr_* through the top's port buffers from the top's minimum port delay of 0, which counts
# from the top's mean clock arrival with the early derate, so the return streams change before the slice's mean
# arrival. Their minimum goes below 0, so that the slice repairs these paths in its own layout, in every position,
# and the top does not pad about a thousand return-stream bits of the lower slices. The return streams' figure is
# the least in flat timing of runs 125 and 133 without hold buffers (-17.0 ps, run 133). The east edge's wr_ready
# reaches the batch unit the same way and follows the same rule: 3 ps before its mean clock arrival in run 133, 12 ps
# after it in run 125, and 12.9 ps before it in run 121 under the clock tree before, where a minimum of 0 held the
# unit's hold repair to too late an arrival.
PORT_EARLIEST = {("sge_slice", "rr_valid"): -17.0, ("sge_batch", "wr_ready"): -3.0}

# Margin under the die ports' arrivals, in ps. Only the top's layout moves them, because the top also balances the
# partitions' clock insertion against its own, and its share of these routes moves by about 10 ps from one top run to
# the next. Releases 1.0 and 1.1 put them within 1 ps of each other.
PORT_HOLD_MARGIN = 10

# No partition output has a hold buffer on its earliest path in flat timing of release 1.0, so a minimum output
# delay above 0 would remove none, and every output keeps 0.
OUTPUT_MINIMUM = 0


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

    write_port = east
    found = {"south edge to upper slice": south, "lower slice to batch": lines, "top logic to far slice": west,
             "north edge to far slice": north, "top logic to batch": beside, "north edge to batch": north_batch,
             "batch to east edge": east, "write port to east edge": write_port}
    return {name: (length, delay + ROUTE_EXTRA.get(name, 0)) for name, (length, delay) in found.items()}


BLOCK_TO_BLOCK = ocv(TOP_BRANCH + BLOCK_TREE, TOP_BRANCH + BLOCK_TREE)
TOP_TO_BLOCK = ocv(TOP_TREE, TOP_BRANCH + BLOCK_TREE)

# Level, its ports, their direction, launching end, route, clock allowance, capturing end
BOUNDARIES = [
    ("sge_slice", "rr_valid rr_data rr_tag", "input", ("port", PORT_INPUT), "south edge to upper slice", TOP_TO_BLOCK, ("slice", CAPTURE_PLAIN)),
    ("sge_slice", "rr_credit", "output", ("slice", LAUNCH), "south edge to upper slice", TOP_TO_BLOCK, ("port", PORT_OUTPUT)),
    ("sge_slice", "wq_valid wq_kind wq_slot wq_tag wq_count", "input", ("top", LAUNCH), "top logic to far slice", TOP_TO_BLOCK, ("slice", CAPTURE_LOGIC)),
    ("sge_slice", "wq_ready", "output", ("slice", LAUNCH), "top logic to far slice", TOP_TO_BLOCK, ("top", CAPTURE_GATE)),
    ("sge_slice", "st_tag_error st_credit_error", "output", ("slice", LAUNCH), "top logic to far slice", TOP_TO_BLOCK, ("top", CAPTURE_LOGIC)),
    ("sge_slice", "ol_valid ol_more ol_data ol_slot ol_count ol_last", "output", ("slice", LAUNCH), "lower slice to batch", BLOCK_TO_BLOCK, ("batch", CAPTURE_MUX)),
    ("sge_slice", "ol_grant", "input", ("batch", LAUNCH), "lower slice to batch", BLOCK_TO_BLOCK, ("slice", CAPTURE_FANOUT)),
    ("sge_slice", "rst_n", "input", ("top", LAUNCH), "top logic to far slice", TOP_TO_BLOCK, ("slice", CAPTURE_PLAIN)),
    ("sge_slice", "scan_en", "input", ("port", PORT_INPUT), "north edge to far slice", TOP_TO_BLOCK, ("slice", CAPTURE_SCAN_ENABLE)),
    ("sge_slice", "scan_in", "input", ("port", PORT_INPUT), "north edge to far slice", TOP_TO_BLOCK, ("slice", CAPTURE_PLAIN)),
    ("sge_slice", "scan_out", "output", ("slice", LAUNCH), "north edge to far slice", TOP_TO_BLOCK, ("port", PORT_OUTPUT)),
    ("sge_batch", "olN_valid olN_more olN_data olN_slot olN_count olN_last", "input", ("slice", LAUNCH), "lower slice to batch", BLOCK_TO_BLOCK, ("batch", CAPTURE_MUX)),
    ("sge_batch", "olN_grant", "output", ("batch", LAUNCH), "lower slice to batch", BLOCK_TO_BLOCK, ("slice", CAPTURE_FANOUT)),
    ("sge_batch", "wr_valid wr_data wr_addr", "output", ("batch", LAUNCH), "write port to east edge", TOP_TO_BLOCK, ("port", PORT_OUTPUT)),
    ("sge_batch", "wr_ready", "input", ("port", PORT_INPUT), "batch to east edge", TOP_TO_BLOCK, ("batch", CAPTURE_FANOUT)),
    ("sge_batch", "bc_valid bc_kind bc_batch bc_slot bc_base", "input", ("top", LAUNCH), "top logic to batch", TOP_TO_BLOCK, ("batch", CAPTURE_LOGIC)),
    ("sge_batch", "bc_ready", "output", ("batch", LAUNCH), "top logic to batch", TOP_TO_BLOCK, ("top", CAPTURE_GATE)),
    ("sge_batch", "cp_valid cp_slot cp_batch cp_pad cp_lines cp_elements", "output", ("batch", LAUNCH), "top logic to batch", TOP_TO_BLOCK, ("top", CAPTURE_LOGIC)),
    ("sge_batch", "cp_ready", "input", ("top", LAUNCH), "top logic to batch", TOP_TO_BLOCK, ("batch", CAPTURE_SRAM)),
    ("sge_batch", "rst_n", "input", ("top", LAUNCH), "top logic to batch", TOP_TO_BLOCK, ("batch", CAPTURE_PLAIN)),
    ("sge_batch", "scan_en", "input", ("port", PORT_INPUT), "north edge to batch", TOP_TO_BLOCK, ("batch", CAPTURE_SCAN_ENABLE)),
    ("sge_batch", "scan_in", "input", ("port", PORT_INPUT), "north edge to batch", TOP_TO_BLOCK, ("batch", CAPTURE_PLAIN)),
    ("sge_batch", "scan_out", "output", ("batch", LAUNCH), "north edge to batch", TOP_TO_BLOCK, ("port", PORT_OUTPUT)),
]


def split(launch, top, capture, available):
    """Launch and capture budgets: a port's end keeps its own, and two blocks share the spare time equally."""
    spare = available - launch[1] - top - capture[1]
    if spare < 0:
        raise SystemExit(f"budgets: {-spare:.0f} ps short at {available + SETUP_UNCERTAINTY} ps")
    if launch[0] == "port":
        return launch[1], available - launch[1] - top
    if capture[0] == "port":
        return available - capture[1] - top, capture[1]
    first = launch[1] + spare // 2
    return first, available - top - first


def minimum_delay(level, ports, way):
    """Minimum port delay: the earliest arrival less the margin, rounded down, and never below 0 but at a die port."""
    if way == "output":
        return OUTPUT_MINIMUM
    first = ports.split()[0]
    if (level, first) in PORT_EARLIEST:
        return math.floor(PORT_EARLIEST[(level, first)] - PORT_HOLD_MARGIN)
    if level in ZERO_MINIMUM_LEVELS:
        return 0
    earliest = EARLIEST[(level, first)]
    if earliest is None:
        return 0
    return max(0, math.floor(earliest - HOLD_MARGIN))


def shift_delay(launch, top, capture):
    """Shift-mode port delay: a die port's 3 ns plus the top's share where the boundary faces one, else 3 ns."""
    if launch[0] == "port" or capture[0] == "port":
        return SHIFT_PORT_DELAY + top
    return SHIFT_PORT_DELAY


SDC_LINE = re.compile(r"^(set_(input|output)_delay .*-max \[sge_budget )\{([\d ]+)\}(?: (\d+))?(\] \[get_ports \{?([^}\]]+)\}?\].*)$")


MIN_LINE = re.compile(r"^(set_(input|output)_delay \{\*\}\$sge_outside -min )(-?\d+)"
                      r"( (?:\[get_ports \{?([^{}]+?)\}?\]|\[all_outputs\]))$")


def sdc_rows(folder, level, tables):
    """Rewrite a partition SDC's budget lines from the table of each period; return its text and the lines that changed."""
    table = tables[PERIODS[0]]
    path = Path(folder) / f"{level}.sdc"
    lines = path.read_text().splitlines()
    changed = []
    covered = []
    for index, line in enumerate(lines):
        match = MIN_LINE.match(line)
        if match:
            way = match.group(2)
            if match.group(5):
                first = match.group(5).split()[0].split("[")[0].replace("?", "N")
                found = [row for row in table if row[0] == level and row[2] == way and first in row[1].split()]
            else:
                found = [row for row in table if row[0] == level and row[2] == way]
            values = {row[13] for row in found}
            if not found or len(values) != 1 or any(row[1] in covered for row in found):
                raise SystemExit(f"budgets: {path.name} line {index + 1} matches {len(found)} budget rows "
                                 f"with {len(values)} minimum delays, or a row that an earlier line sets")
            covered += [row[1] for row in found]
            text = f"{match.group(1)}{values.pop()}{match.group(4)}"
            if text != line:
                changed.append(f"{path.name}:{index + 1}: {line.strip()} -> -min {text.split('-min ')[1].split()[0]}")
                lines[index] = text
            continue
        match = SDC_LINE.match(line)
        if not match:
            continue
        way = match.group(2)
        first = match.group(6).split()[0].split("[")[0].replace("?", "N")
        delays = []
        for period in PERIODS:
            found = [row for row in tables[period] if row[0] == level and row[2] == way and first in row[1].split()]
            if len(found) != 1:
                raise SystemExit(f"budgets: {path.name} line {index + 1} matches {len(found)} budget rows")
            delays.append(f"{period} {found[0][11]}")
            shift = found[0][12]
        delay = "{" + " ".join(sorted(delays, reverse=True)) + "}"
        numbers = delay if shift == str(SHIFT_PORT_DELAY) else f"{delay} {shift}"
        text = f"{match.group(1)}{numbers}{match.group(5)}"
        if text != line:
            changed.append(f"{path.name}:{index + 1}: {line.strip()} -> {numbers}")
            lines[index] = text
    for row in table:
        if row[0] == level and row[1] not in covered:
            changed.append(f"{path.name}: no minimum {row[2]} delay line for {row[1]}, which needs {row[13]}")
    return path, "\n".join(lines) + "\n", changed


FLOW_LINE = re.compile(r"^(  set_input_delay \{\*\}\$sge_outside -max )(\d+)( \[get_ports scan_en\])$")


def flow_scan_delays(table):
    """The layout flow's scan_en delay of each partition, from the budgets at the layout's period."""
    delays = {}
    for level, lead in SCAN_ENABLE_LEAD.items():
        row = next(row for row in table if row[0] == level and row[1] == "scan_en")
        delays[level] = int(row[11]) - lead
    return delays


def flow_rows(folder, level, table):
    """Rewrite the flow's scan_en delay in a level's SDC; return its text and the line that changed."""
    path = Path(folder) / f"{level}.sdc"
    lines = path.read_text().splitlines()
    expected = flow_scan_delays(table)[level]
    found = [index for index, line in enumerate(lines) if FLOW_LINE.match(line)]
    if len(found) != 1:
        raise SystemExit(f"budgets: {path.name} has {len(found)} flow scan_en delay lines, 1 expected")
    index = found[0]
    match = FLOW_LINE.match(lines[index])
    changed = []
    if int(match.group(2)) != expected:
        changed.append(f"{path.name}:{index + 1}: flow scan_en delay {match.group(2)} -> {expected}")
        lines[index] = f"{match.group(1)}{expected}{match.group(3)}"
    return path, "\n".join(lines) + "\n", changed


TOML_BLOCK = re.compile(r'(\[\[timing\.port\]\]\nname = "([^"]+)"\nmodes = \["(func|shift)"\]\n)'
                        r'((?:(?:input|output)_ns = \[-?[0-9.]+, [0-9.]+\]\n)+)')


def nanoseconds(value):
    return "0.0" if value == 0 else f"{value / 1000:.3f}"


def toml_rows(folder, level, table, period):
    """Rewrite a partition's sign-off port budgets at one period from its table; return its text and the changes."""
    path = Path(folder) / SETTINGS[period].format(level=level)
    text = path.read_text()
    changed = []

    def replace(match):
        pattern, mode = match.group(2), match.group(3)
        lines = []
        for line in match.group(4).splitlines():
            way = "input" if line.startswith("input") else "output"
            found = [row for row in table if row[0] == level and row[2] == way
                     and any(fnmatch.fnmatch(port.replace("N_", "0_"), pattern) for port in row[1].split())]
            if not found:
                raise SystemExit(f"budgets: {path.name} {pattern} {way} matches no budget row")
            # The SDC's -min may be at most the first figure and its -max no less than the second
            least = nanoseconds(max(int(row[13]) for row in found))
            if mode == "func":
                value = f"{way}_ns = [{least}, {min(int(row[11]) for row in found) / 1000:.3f}]"
            else:
                value = re.sub(r"\[-?[0-9.]+,", f"[{least},", line)
            if value != line:
                changed.append(f"{path.name}: {pattern} {line} -> {value}")
            lines.append(value)
        return match.group(1) + "\n".join(lines) + "\n"

    return path, TOML_BLOCK.sub(replace, text), changed


def print_rst(wires, tables):
    """The routes and budgets as reStructuredText list tables."""
    print("\n.. list-table:: Routes (longest instance, estimate)\n   :header-rows: 1\n")
    print("   * - Route\n     - Length (um)\n     - Wire delay (ps)")
    for route, (length, wire) in wires.items():
        extra = f", with {ROUTE_EXTRA[route]} ps measured flat" if route in ROUTE_EXTRA else ""
        print(f"   * - {route[0].upper()}{route[1:]}{extra}\n     - {length:.0f}\n     - {wire:.0f}")
    for period, rows in tables.items():
        print_rst_budgets(period, rows)


def print_rst_budgets(period, rows):
    """One period's budgets as a reStructuredText list table."""
    print(f"\n.. list-table:: Boundary budgets at {period} ps (ps, estimate)\n   :header-rows: 1\n")
    print("   * - Partition ports\n     - Launch\n     - Top\n     - Capture\n     - Partition delay\n     - Shift"
          "\n     - Minimum")
    for row in rows:
        level, ports, way, launch, _, _, _, _, capture, first, last, delay, shift, least = row
        names = ", ".join(f"``{name.replace('N_', '*_') if 'N_' in name else name}``" for name in ports.split())
        owner = "Slice" if level == "sge_slice" else "Batch"
        print(f"   * - {owner} {names} {'in' if way == 'input' else 'out'}")
        print(f"     - {'outside' if launch == 'port' else launch} {first}")
        print(f"     - {int(delay) - int(first) if way == 'input' else int(delay) - int(last)}")
        print(f"     - {'outside' if capture == 'port' else capture} {last}")
        print(f"     - {delay}\n     - {shift}\n     - {least}")


def write_csv(path, tables):
    """Each boundary's launching side, top share and capturing side, and their sum against each period."""
    lines = ["# Generated by constraints/budgets.py from the floorplan; times in ps at the slow corner",
             "# port_delay is the partition SDC's input or output delay: the part of the boundary outside the partition",
             "# min_port_delay is its minimum delay, from the earliest arrivals in flat timing of releases 1.0 and 1.1",
             "period_ps,level,ports,direction,launch_from,route,route_um,capture_in,launch_ps,top_ps,capture_ps,sum_ps,"
             "available_ps,port_delay_ps,shift_port_delay_ps,min_port_delay_ps"]
    for period, rows in tables.items():
        available = period - SETUP_UNCERTAINTY
        for level, ports, way, launch, route, length, wire, clock, capture, first, last, delay, shift, least in rows:
            top = int(delay) - int(first) if way == "input" else int(delay) - int(last)
            total = int(first) + top + int(last)
            if total > available:
                raise SystemExit(f"budgets: {level} {ports} sums to {total} ps at {period} ps, over {available}")
            lines.append(",".join((str(period), level, ports, way, launch, route, length, capture, first, str(top), last,
                                   str(total), str(available), delay, shift, least)))
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"budgets: wrote {sum(len(rows) for rows in tables.values())} boundaries to {path}")


def main():
    parser = argparse.ArgumentParser(description="Partition port budgets from the floorplan")
    parser.add_argument("--check", action="store_true", help="fail if a partition SDC or sign-off setting holds other budgets")
    parser.add_argument("--update", action="store_true", help="write the budgets into the partition SDCs and sign-off settings")
    parser.add_argument("--constraints", default=str(ROOT / "constraints"), help="folder of the partition SDCs")
    parser.add_argument("--signoff", default=str(ROOT / "signoff"), help="folder of the partitions' sign-off settings")
    parser.add_argument("--rst", action="store_true", help="print the routes and budgets as the specification's tables")
    parser.add_argument("--csv", help="write every boundary with both sides and their sum to this file")
    args = parser.parse_args()
    print(f"budgets: reading the floorplan from {FLOORPLAN.relative_to(ROOT)}", flush=True)
    plans = read_floorplan()
    wires = routes(plans)
    die = plans["sge_top"]["die"]
    print(f"die {die[2]:.1f} x {die[3]:.1f} um")
    print(f"clock allowance {BLOCK_TO_BLOCK:.0f} ps block to block, {TOP_TO_BLOCK:.0f} ps top to block")
    header = ("level", "ports", "dir", "from", "route", "um", "wire", "clock", "to", "launch", "capture", "delay",
              "shift", "min")
    tables = {}
    for period in PERIODS:
        available = period - SETUP_UNCERTAINTY
        rows = tables[period] = []
        for level, ports, way, launch, route, clock, capture in BOUNDARIES:
            length, wire = wires[route]
            top = math.ceil(wire + clock)
            first, last = split(launch, top, capture, available)
            delay = first + top if way == "input" else top + last
            rows.append((level, ports, way, launch[0], route, f"{length:.0f}", f"{wire:.0f}", f"{clock:.0f}",
                         capture[0], str(first), str(last), str(delay), str(shift_delay(launch, top, capture)),
                         str(minimum_delay(level, ports, way))))
        print(f"period {period} ps: {available} ps for launch, top and capture")
        widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header))]
        for row in [header, *rows]:
            print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(f"shift: {SHIFT_PORT_DELAY} ps at a die port, plus the top's share where a partition port faces one")
    print(f"min: the earliest arrival in flat timing less {HOLD_MARGIN} ps, rounded down and never below 0, "
          f"at a die port's input less {PORT_HOLD_MARGIN} ps, and {OUTPUT_MINIMUM} ps at every output")

    if args.rst:
        print_rst(wires, tables)
    if args.csv:
        write_csv(args.csv, tables)

    # Hold the partition SDCs to the table
    stale = []
    for level in ("sge_slice", "sge_batch"):
        edits = [sdc_rows(args.constraints, level, tables)]
        edits += [toml_rows(args.signoff, level, tables[period], period) for period in PERIODS]
        for path, text, changed in edits:
            stale += changed
            if args.update and changed:
                path.write_text(text)
                print(f"budgets: wrote {len(changed)} budgets into {path}")

    # Hold the partitions' flow scan_en delays to the budgets at the layout's period
    for level in SCAN_ENABLE_LEAD:
        path, text, changed = flow_rows(args.constraints, level, tables[PERIODS[0]])
        stale += changed
        if args.update and changed:
            path.write_text(text)
            print(f"budgets: wrote the flow's scan_en delay into {path}")
    print("flow scan_en delays at " + str(PERIODS[0]) + " ps: "
          + ", ".join(f"{level} {delay}" for level, delay in flow_scan_delays(tables[PERIODS[0]]).items()))
    if args.check:
        for line in stale:
            print(f"budgets: stale {line}")
        print(f"budgets: {'FAIL' if stale else 'PASS'} {len(stale)} SDC and sign-off budgets differ from the floorplan's")
        sys.exit(1 if stale else 0)


if __name__ == "__main__":
    main()
