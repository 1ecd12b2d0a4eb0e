#!/usr/bin/env python3
"""Dammam-SGE floorplan and pin plan"""

import argparse
import json
import math
import os
import re
import sys

# Synthesis figures that size the outlines, from the frozen RTL with two open batches
SLICE_FLOPS = 7344
SLICE_OTHER_CELL_AREA = 1553.7
BATCH_FLOPS = 2975
BATCH_OTHER_CELL_AREA = 892.7
SCAN_FLOP_AREA = 0.3645

# Targets and margins
SLICE_UTILIZATION = 0.52
# Take the batch unit at 49%, not the 53% target. At 53% its core is 42 um tall, and the staging
# files fill 28 um of that at the east end, so the east column's lines, the files' data and the write
# port share a strip of 14 um and M6, which global routing overflows; 49% is the highest that routes.
# One column's lines and the line itself cross the files in any arrangement, about 1,085 nets on a
# cut where the router counts 866 tracks at 53%.
BATCH_UTILIZATION = 0.49
SLICE_ASPECT = 1.2
CHANNEL = 10.0
KEEPOUT = 30.0
EDGE_STRIP = 8.0
SOUTH_STRIP = 12.0
MACRO_HALO = 2.0
FILE_CHANNEL = 6.0
FILE_PAIRS_WEST = 0
WRITE_PORT_MARGIN = 8.0
# Staging files stand in facing pairs ("pairs") or lie turned in two rows of four ("turned")
FILE_ARRANGEMENT = "pairs"
FILE_ROW_GAP = 0.48
# Hold the merge registers west of the files and each lane's write register under its pair of files;
# a write band of 0 holds the merge registers alone
DATAPATH_REGIONS = 0
MERGE_BAND = 8.64
WRITE_BAND = 4.32
# Narrow the batch unit by this much from its east side, the top jogging the east column's lines west
BATCH_NARROW = 0.0
# Highest cell density, in percent, where the strip under the files opens into the logic and in the
# strip under the offset table, during global placement; 0 sets no limit
MOUTH_DENSITY = 0

# Kit grid
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TRACK_PITCH = 0.048
TRACK_OFFSET = 0.012
M7_PITCH = 0.064
M7_OFFSET = 0.016
BLOCK_GRID = 0.192
CORE_INSET_X = 20 * SITE_WIDTH
CORE_INSET_Y = 4 * ROW_HEIGHT

# Pin pitches in tracks
BUS_PITCH = 2
SIDE_PITCH = 4

MACROS = {
    "sge_slice": {"fakeram_256x64": 1, "fakeram7_64x256": 2},
    "sge_batch": {"fakeram_256x64": 1, "fakeregfile_64x64": 8},
}

SLICE_PINS = {
    "south": ["rr_data", "rr_tag", "rr_valid", "rr_credit"],
    "north": ["ol_data", "ol_slot", "ol_count", "ol_last", "ol_valid", "ol_more", "ol_grant"],
    "west": ["clk", "rst_n", "scan_en", "scan_in", "scan_out", "wq_valid", "wq_kind", "wq_slot",
             "wq_tag", "wq_count", "wq_ready", "st_tag_error", "st_credit_error"],
}
SLICE_WIDTHS = {"rr_data": 512, "rr_tag": 10, "ol_data": 512, "ol_slot": 2, "ol_count": 5,
                "scan_in": 8, "scan_out": 8, "wq_kind": 2, "wq_slot": 2, "wq_tag": 10, "wq_count": 10}

BATCH_WEST = ["clk", "rst_n", "scan_en", "scan_in", "scan_out", "bc_valid", "bc_kind", "bc_batch",
              "bc_slot", "bc_base", "bc_ready", "cp_valid", "cp_slot", "cp_batch", "cp_pad",
              "cp_lines", "cp_elements", "cp_ready"]
BATCH_EAST = ["wr_data", "wr_addr", "wr_valid", "wr_ready"]
BATCH_WIDTHS = {"scan_in": 8, "scan_out": 8, "bc_batch": 8, "bc_slot": 2, "bc_base": 34,
                "cp_slot": 2, "cp_batch": 8, "cp_pad": 4, "cp_lines": 16, "cp_elements": 30,
                "wr_data": 512, "wr_addr": 34}

TOP_NORTH = ["dsc_valid", "dsc_ready", "dsc_data", "clk", "rst_n", "scan_en", "scan_in",
             "scan_out", "cpl_valid", "cpl_ready", "cpl_data"]
TOP_WIDTHS = {"dsc_data": 128, "cpl_data": 64, "scan_in": 8, "scan_out": 8,
              "wr_data": 512, "wr_addr": 34}


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def track(value):
    """Nearest routing track at or above value (M4 and M5 share pitch and offset)."""
    return TRACK_OFFSET + snap_up(value - TRACK_OFFSET, TRACK_PITCH)


def macro_y(y, height, orient, up):
    """Snap a macro's y so that its left-edge pins sit on the horizontal tracks."""
    phase = 0.0 if orient in ("R0", "MY") else (2 * TRACK_OFFSET - height) % TRACK_PITCH
    snap = snap_up if up else snap_down
    return round(phase + snap(y - phase, TRACK_PITCH), 4)


def count_pins(names, widths):
    return sum(widths.get(name, 1) for name in names)


def read_macro_sizes(lef_dir):
    sizes = {}
    for master in {m for level in MACROS.values() for m in level}:
        text = open(os.path.join(lef_dir, master + ".lef")).read()
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
        sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def round_box(box):
    return [round(v, 4) for v in box]


def pin_row(edge, layer, start, pitch_tracks, names, widths, offset_tracks=0):
    count = count_pins(names, widths)
    pitch = pitch_tracks * TRACK_PITCH
    first = start + offset_tracks * TRACK_PITCH
    return {"edge": edge, "layer": layer, "start": round(first, 4), "pitch": round(pitch, 4),
            "end": round(first + (count - 1) * pitch, 4), "count": count, "ports": names}


def partition_outline(cell_area, macro_area, utilization, width=None, aspect=None, min_height=0.0):
    """Core width and height on the site grid; width, when given, is the die's."""
    core_area = (cell_area + macro_area) / utilization
    if width is None:
        core_width = snap_up(math.sqrt(core_area * aspect), SITE_WIDTH)
    else:
        core_width = snap_down(width - 2 * CORE_INSET_X, SITE_WIDTH)
    core_height = snap_up(max(core_area / core_width, min_height), ROW_HEIGHT)
    return core_width, core_height


def plan_slice(sizes):
    bank_w, bank_h = sizes["fakeram_256x64"]
    fifo_w, fifo_h = sizes["fakeram7_64x256"]
    macro_area = bank_w * bank_h + 2 * fifo_w * fifo_h
    cell_area = SLICE_FLOPS * SCAN_FLOP_AREA + SLICE_OTHER_CELL_AREA
    min_height = 2 * fifo_h + 3 * MACRO_HALO
    core_w, core_h = partition_outline(cell_area, macro_area, SLICE_UTILIZATION,
                                       aspect=SLICE_ASPECT, min_height=min_height)
    width = round(core_w + 2 * CORE_INSET_X, 4)
    height = round(core_h + 2 * CORE_INSET_Y, 4)
    core = [CORE_INSET_X, CORE_INSET_Y, width - CORE_INSET_X, height - CORE_INSET_Y]

    # Bitmap bank in the south-west corner, pins facing east into the input stage
    bank_y = macro_y(core[1], bank_h, "MY", up=True)
    bank = {"master": "fakeram_256x64", "index": 0, "orient": "MY",
            "box": [core[0], bank_y, core[0] + bank_w, bank_y + bank_h]}

    # FIFO halves against the east edge, read pins on their north side toward the output register;
    # the high half (first by name) sits under the high output bits at the east end of the north edge
    fifo_x = snap_down(core[2] - fifo_w, SITE_WIDTH)
    high_y = macro_y(core[3] - fifo_h, fifo_h, "MX", up=False)
    fifo_high = {"master": "fakeram7_64x256", "index": 0, "orient": "MX",
                 "box": [fifo_x, high_y, fifo_x + fifo_w, high_y + fifo_h]}
    low_y = macro_y(high_y - 2 * MACRO_HALO - fifo_h, fifo_h, "MX", up=False)
    fifo_low_top = low_y + fifo_h
    fifo_low = {"master": "fakeram7_64x256", "index": 1, "orient": "MX",
                "box": [fifo_x, low_y, fifo_x + fifo_w, fifo_low_top]}

    # Return stream east of the bank, output lines at the east end of the north edge
    south = pin_row("south", "M5", track(bank["box"][2] + MACRO_HALO + 1.0), BUS_PITCH,
                    SLICE_PINS["south"], SLICE_WIDTHS)
    north_count = count_pins(SLICE_PINS["north"], SLICE_WIDTHS)
    north_start = track(core[2] - 2.0 - (north_count - 1) * BUS_PITCH * TRACK_PITCH) - TRACK_PITCH
    north = pin_row("north", "M5", north_start, BUS_PITCH, SLICE_PINS["north"], SLICE_WIDTHS)
    if north["start"] <= south["end"] + 2.0:
        sys.exit(f"floorplan: slice too narrow, return pins end at {south['end']} "
                 f"and output pins start at {north['start']}")

    # Clock, reset, scan and work items above the bank
    west_count = count_pins(SLICE_PINS["west"], SLICE_WIDTHS)
    west_span = (west_count - 1) * SIDE_PITCH * TRACK_PITCH
    west_start = track(bank["box"][3] + MACRO_HALO + (core[3] - bank["box"][3] - west_span) / 2)
    west = pin_row("west", "M4", west_start, SIDE_PITCH, SLICE_PINS["west"], SLICE_WIDTHS)

    macros = [bank, fifo_low, fifo_high]
    for macro in macros:
        macro["box"] = round_box(macro["box"])
    return {
        "level": "sge_slice",
        "die": [0.0, 0.0, width, height],
        "core": round_box(core),
        "utilization": SLICE_UTILIZATION,
        "cell_area": round(cell_area, 1),
        "macro_area": round(macro_area, 1),
        "macros": macros,
        "pins": [south, north, west],
        "soft_blockages": [round_box([fifo_x - MACRO_HALO, fifo_low_top, core[2], high_y])],
        "routing_layers": ["M2", "M6"],
        "pin_layers": ["M4", "M5"],
        "supply_pin_layer": "M6",
    }


def plan_top(slice_plan, sizes, batch_height_hint):
    slice_w = slice_plan["die"][2]
    slice_h = slice_plan["die"][3]
    x0 = snap_up(KEEPOUT + 2.0, BLOCK_GRID)
    x1 = snap_up(x0 + slice_w + CHANNEL, BLOCK_GRID)
    y0 = snap_up(SOUTH_STRIP, BLOCK_GRID)
    y2 = snap_up(y0 + slice_h + CHANNEL, BLOCK_GRID)
    yb = snap_up(y2 + slice_h + CHANNEL, BLOCK_GRID)
    south, north = slice_plan["pins"][0], slice_plan["pins"][1]
    xb = snap_down(x0 + north["start"] - 3.0, BLOCK_GRID)
    die_w = snap_up(x1 + slice_w + EDGE_STRIP, BLOCK_GRID)
    batch_w = snap_down(die_w - EDGE_STRIP - xb, SITE_WIDTH)
    return {"x0": x0, "x1": x1, "y0": y0, "y2": y2, "yb": yb, "xb": xb,
            "die_w": die_w, "batch_w": batch_w}


def paired_files(file_w, file_h, core, table):
    """Staging files in facing pairs that share a pin channel, clear of the write port's pins."""
    pair_width = 2 * file_w + FILE_CHANNEL
    file_y = macro_y(core[3] - file_h, file_h, "R0", up=False)
    east = snap_down(core[2] - WRITE_PORT_MARGIN, SITE_WIDTH)
    west = snap_up(table["box"][2] + 2 * MACRO_HALO, SITE_WIDTH)
    lefts = [west + pair * (pair_width + 2 * MACRO_HALO) for pair in range(FILE_PAIRS_WEST)]
    lefts += [east - (4 - pair) * pair_width - (3 - pair) * 2 * MACRO_HALO
              for pair in range(FILE_PAIRS_WEST, 4)]
    files = []
    soft = []
    for pair, left in enumerate(lefts):
        left = snap_down(left, SITE_WIDTH)
        right = snap_down(left + pair_width, SITE_WIDTH)
        files.append({"master": "fakeregfile_64x64", "index": 2 * pair, "orient": "MY",
                      "box": [left, file_y, left + file_w, file_y + file_h]})
        files.append({"master": "fakeregfile_64x64", "index": 2 * pair + 1, "orient": "R0",
                      "box": [right - file_w, file_y, right, file_y + file_h]})
        soft.append([left + file_w, file_y, right - file_w, file_y + file_h])
    return files, soft


def turned_files(file_w, file_h, core):
    """Staging files turned to R90, pins south, in two abutted rows of four at the east end."""
    # Turned, a file blocks M2 to M4 over 8.4 um of height in place of 28 um. Note that the router
    # reaches only the end pins of each group, since all pins share one M4 track along the edge.
    width, height = file_h, file_w
    east = core[2] - WRITE_PORT_MARGIN
    # Snap the origin so that the pins, on M4 tracks in the unturned file, land on M5 tracks
    phase = (2 * TRACK_OFFSET - width) % TRACK_PITCH
    west = round(phase + snap_down(east - 4 * width - phase, TRACK_PITCH), 4)
    upper_y = snap_down(core[3] - height, TRACK_PITCH)
    lower_y = snap_down(upper_y - FILE_ROW_GAP - height, TRACK_PITCH)
    files = []
    for row, y in enumerate((lower_y, upper_y)):
        for column in range(4):
            x = round(west + column * width, 4)
            files.append({"master": "fakeregfile_64x64", "index": 4 * row + column, "orient": "R90",
                          "box": [x, y, x + width, y + height]})
    return files, []


def plan_batch(sizes, top):
    table_w, table_h = sizes["fakeram_256x64"]
    file_w, file_h = sizes["fakeregfile_64x64"]
    macro_area = table_w * table_h + 8 * file_w * file_h
    cell_area = BATCH_FLOPS * SCAN_FLOP_AREA + BATCH_OTHER_CELL_AREA
    min_height = table_h
    core_w, core_h = partition_outline(cell_area, macro_area, BATCH_UTILIZATION,
                                       width=top["batch_w"] - BATCH_NARROW, min_height=min_height)
    width = round(core_w + 2 * CORE_INSET_X, 4)
    height = round(core_h + 2 * CORE_INSET_Y, 4)
    core = [CORE_INSET_X, CORE_INSET_Y, width - CORE_INSET_X, height - CORE_INSET_Y]

    # Offset table at the west end of the north edge, pins toward the batch control logic
    table_x = snap_up(core[0] + 12.0, SITE_WIDTH)
    table_y = macro_y(core[3] - table_h, table_h, "R0", up=False)
    if table_y < core[1]:
        table_y = macro_y(core[1], table_h, "R0", up=True)
    table = {"master": "fakeram_256x64", "index": 0, "orient": "R0",
             "box": [table_x, table_y, table_x + table_w, table_y + table_h]}

    # Staging files east of the offset table
    if FILE_ARRANGEMENT == "turned":
        files, soft = turned_files(file_w, file_h, core)
    else:
        files, soft = paired_files(file_w, file_h, core, table)

    # Output lines of each column under the slices' output pins, upper slice straight, lower one track over
    slice_north = top["slice_north"]
    south = []
    for column, x_column in ((0, top["x0"]), (1, top["x1"])):
        base = x_column - top["xb"] + slice_north["start"] - (BATCH_NARROW if column else 0.0)
        for stream, offset in ((column + 2, 0), (column, 1)):
            names = [name.replace("ol_", f"ol{stream}_") for name in SLICE_PINS["north"]]
            widths = {name.replace("ol_", f"ol{stream}_"): w for name, w in SLICE_WIDTHS.items()}
            south.append(pin_row("south", "M5", base, BUS_PITCH, names, widths, offset))

    east_count = count_pins(BATCH_EAST, BATCH_WIDTHS)
    east_pitch = max(1, int((core[3] - core[1] - 4.0) / ((east_count - 1) * TRACK_PITCH)))
    east_span = (east_count - 1) * east_pitch * TRACK_PITCH
    east = pin_row("east", "M4", track(core[1] + (core[3] - core[1] - east_span) / 2),
                   east_pitch, BATCH_EAST, BATCH_WIDTHS)

    west_count = count_pins(BATCH_WEST, BATCH_WIDTHS)
    west_pitch = max(1, min(SIDE_PITCH, int((core[3] - core[1] - 4.0)
                                          / ((west_count - 1) * TRACK_PITCH))))
    west_span = (west_count - 1) * west_pitch * TRACK_PITCH
    west = pin_row("west", "M4", track(core[1] + (core[3] - core[1] - west_span) / 2),
                   west_pitch, BATCH_WEST, BATCH_WIDTHS)

    # Each line bit then crosses the files' span once, as merge output to its lane, and leaves its lane
    # for the write port on the east edge. Regions are fences, which no other cell enters, so each is
    # sized for its registers alone at about half density.
    regions = []
    if DATAPATH_REGIONS and FILE_ARRANGEMENT == "pairs":
        merge_east = files[0]["box"][0] - 2 * MACRO_HALO
        regions.append({"name": "merge_output", "box": [merge_east - MERGE_BAND, core[1], merge_east, core[3]],
                        "pattern": r"^u_merge\.merge_data_q\W+(\d+)", "bits": [0, 511]})
        band_top = files[0]["box"][1] - MACRO_HALO
        for pair in range(4 if WRITE_BAND > 0 else 0):
            left = files[2 * pair]["box"][0]
            right = files[2 * pair + 1]["box"][2]
            regions.append({"name": f"write_pair{pair}", "box": [left, band_top - WRITE_BAND, right, band_top],
                            "pattern": r"^u_stage\.wr_data_q\W+(\d+)", "bits": [128 * pair, 128 * pair + 127]})

    plan_regions = {"regions": regions} if regions else {}

    # Leave room for the wires that turn out of the strip under the files and under the table
    partial = []
    if MOUTH_DENSITY and FILE_ARRANGEMENT == "pairs":
        strip_top = files[0]["box"][1] - MACRO_HALO
        partial.append({"box": [files[0]["box"][0] - 4 * MACRO_HALO, core[1], files[1]["box"][2], strip_top],
                        "density": MOUTH_DENSITY})
        partial.append({"box": [table["box"][0], core[1], table["box"][2] + 4 * MACRO_HALO,
                                table["box"][1] - MACRO_HALO], "density": MOUTH_DENSITY})

    macros = [table] + files
    for macro in macros:
        macro["box"] = round_box(macro["box"])
    for blockage in partial:
        blockage["box"] = round_box(blockage["box"])
    if partial:
        plan_regions["partial_blockages"] = partial
    for region in regions:
        region["box"] = round_box(region["box"])
    return {
        "level": "sge_batch",
        "die": [0.0, 0.0, width, height],
        "core": round_box(core),
        "utilization": BATCH_UTILIZATION,
        "cell_area": round(cell_area, 1),
        "macro_area": round(macro_area, 1),
        "macros": macros,
        "pins": south + [east, west],
        "soft_blockages": [round_box(box) for box in soft],
        **plan_regions,
        "routing_layers": ["M2", "M6"],
        "pin_layers": ["M4", "M5"],
        "supply_pin_layer": "M6",
    }


def finish_top(slice_plan, batch_plan, top):
    slice_w, slice_h = slice_plan["die"][2], slice_plan["die"][3]
    batch_w, batch_h = batch_plan["die"][2], batch_plan["die"][3]
    die_h = snap_up(top["yb"] + batch_h + EDGE_STRIP, BLOCK_GRID)
    die_w = top["die_w"]
    blocks = [
        {"instance": "u_slice0", "master": "sge_slice", "orient": "R0", "origin": [top["x0"], top["y0"]]},
        {"instance": "u_slice1", "master": "sge_slice", "orient": "R0", "origin": [top["x1"], top["y0"]]},
        {"instance": "u_slice2", "master": "sge_slice", "orient": "R0", "origin": [top["x0"], top["y2"]]},
        {"instance": "u_slice3", "master": "sge_slice", "orient": "R0", "origin": [top["x1"], top["y2"]]},
        {"instance": "u_batch", "master": "sge_batch", "orient": "R0", "origin": [top["xb"], top["yb"]]},
    ]
    for block in blocks:
        w, h = (slice_w, slice_h) if block["master"] == "sge_slice" else (batch_w, batch_h)
        block["origin"] = [round(v, 4) for v in block["origin"]]
        block["box"] = round_box([block["origin"][0], block["origin"][1],
                                  block["origin"][0] + w, block["origin"][1] + h])

    # Return streams under their column: the lower slice's on M5 straight below its pins, the upper
    # slice's on M7 in the same range, since it crosses the lower slice on M7
    slice_south = slice_plan["pins"][0]
    pins = []
    for column, x_column in ((0, top["x0"]), (1, top["x1"])):
        for stream, layer in ((column, "M5"), (column + 2, "M7")):
            names = [name.replace("rr_", f"rr{stream}_") for name in SLICE_PINS["south"]]
            widths = {name.replace("rr_", f"rr{stream}_"): w for name, w in SLICE_WIDTHS.items()}
            start = x_column + slice_south["start"]
            if layer == "M7":
                row = pin_row("south", layer, 0.0, 1, names, widths)
                span = (row["count"] - 1) * M7_PITCH
                first = x_column + (slice_south["start"] + slice_south["end"] - span) / 2
                first = M7_OFFSET + snap_up(first - M7_OFFSET, M7_PITCH)
                row.update(start=round(first, 4), pitch=M7_PITCH, end=round(first + span, 4))
                pins.append(row)
            else:
                pins.append(pin_row("south", layer, start, BUS_PITCH, names, widths))

    # Write port level with the batch unit's own pins
    batch_east = [row for row in batch_plan["pins"] if row["edge"] == "east"][0]
    pins.append(dict(batch_east, start=round(top["yb"] + batch_east["start"], 4),
                     end=round(top["yb"] + batch_east["end"], 4)))

    # Descriptor, completion, clock, reset and scan over the top logic
    north_count = count_pins(TOP_NORTH, TOP_WIDTHS)
    north_span = (north_count - 1) * SIDE_PITCH * TRACK_PITCH
    north_start = track(max(KEEPOUT / 2, (top["xb"] - CHANNEL - north_span) / 2))
    pins.append(pin_row("north", "M5", north_start, SIDE_PITCH, TOP_NORTH, TOP_WIDTHS))

    core = [CORE_INSET_X, CORE_INSET_Y, die_w - CORE_INSET_X, die_h - CORE_INSET_Y]
    keepout = [0.0, 0.0, KEEPOUT, KEEPOUT]

    # Run the M9 straps only between the buses that cross the slices on M7, since their stacked vias
    # to the partitions' M6 pins would take M7 tracks inside those ranges
    straps = [top["x0"] / 2]
    for x_column, x_next in ((top["x0"], top["x1"]), (top["x1"], die_w)):
        straps.append(x_column + slice_south["start"] / 2)
        straps.append(x_column + (slice_south["end"] + top["slice_north"]["start"]) / 2)
        straps.append((x_column + slice_w + x_next) / 2)
    channels = [
        round_box([top["x0"] + slice_w, top["y0"], top["x1"], top["y2"] + slice_h]),
        round_box([top["x0"], top["y0"] + slice_h, die_w - EDGE_STRIP, top["y2"]]),
        round_box([top["x0"], top["y2"] + slice_h, die_w - EDGE_STRIP, top["yb"]]),
    ]
    return {
        "level": "sge_top",
        "die": [0.0, 0.0, round(die_w, 4), round(die_h, 4)],
        "core": round_box(core),
        "keepout": keepout,
        "blocks": blocks,
        "pins": pins,
        "channels": channels,
        "top_logic": round_box([0.0, top["yb"], top["xb"] - CHANNEL, die_h]),
        "supply_straps": [round(x, 3) for x in straps],
        "routing_layers": ["M2", "M7"],
        "pin_layers": ["M4", "M5", "M7"],
        "supply_layers": ["M8", "M9"],
    }


def tcl_list(values):
    return "{" + " ".join(f"{v:g}" if isinstance(v, float) else str(v) for v in values) + "}"


def write_tcl(plan, path, generator):
    lines = [f"# Generated by {generator}; edit the sizes there", ""]
    lines.append("source $::env(PROJECT_FLOW_DIR)/plan.tcl")
    lines.append("")
    lines.append("# Place pins")
    for row in plan["pins"]:
        lines.append(f"place_pin_row {row['edge']} {row['layer']} {row['start']:g} {row['pitch']:g} "
                     f"{row['end']:g} {{{' '.join(row['ports'])}}}")
    lines.append("check_pins_placed")
    if plan.get("macros"):
        lines.append("")
        lines.append("# Place macros")
        for macro in plan["macros"]:
            lines.append(f"place_macro_of {macro['master']} {macro['index']} "
                         f"{tcl_list(macro['box'][:2])} {macro['orient']}")
        counts = {}
        for macro in plan["macros"]:
            counts[macro["master"]] = counts.get(macro["master"], 0) + 1
        for master, count in counts.items():
            lines.append(f"check_macro_count {master} {count}")
    if plan.get("blocks"):
        lines.append("")
        lines.append("# Place partitions")
        for block in plan["blocks"]:
            lines.append(f"place_block {block['instance']} {block['master']} "
                         f"{tcl_list(block['origin'])} {block['orient']}")
    if plan.get("soft_blockages"):
        lines.append("")
        lines.append("# Keep logic out of macro channels")
        for box in plan["soft_blockages"]:
            lines.append(f"create_blockage -soft -region {tcl_list(box)}")
    if plan.get("partial_blockages"):
        lines.append("")
        lines.append("# Leave room for wires where the strips open into the logic")
        for blockage in plan["partial_blockages"]:
            lines.append(f"create_blockage -region {tcl_list(blockage['box'])} -max_density {blockage['density']}")
    if plan.get("regions"):
        lines.append("")
        lines.append("# Hold register groups to regions")
        for region in plan["regions"]:
            lines.append(f"place_region {region['name']} {tcl_list(region['box'])} "
                         f"{{{region['pattern']}}} {tcl_list(region['bits'])}")
    if plan.get("keepout"):
        lines.append("")
        lines.append("# Keep the monitor corner free")
        lines.append(f"block_keepout {tcl_list(plan['keepout'])}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_mk(plan, path, generator):
    die = " ".join(f"{v:g}" for v in plan["die"])
    core = " ".join(f"{v:g}" for v in plan["core"])
    with open(path, "w") as handle:
        handle.write(f"# Generated by {generator}; edit the sizes there\n")
        handle.write(f"export DIE_AREA = {die}\n")
        handle.write(f"export CORE_AREA = {core}\n")
        if plan.get("keepout"):
            handle.write(f"export KEEPOUT = {' '.join(f'{v:g}' for v in plan['keepout'])}\n")
        if plan.get("supply_straps"):
            handle.write(f"export SUPPLY_STRAPS = {' '.join(f'{v:g}' for v in plan['supply_straps'])}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/lef"))
    parser.add_argument("--out", required=True, help="build folder that holds one folder per level")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="override one of the sizes above, for a trial")
    args = parser.parse_args()
    for item in args.set:
        name, value = item.split("=", 1)
        if name not in globals() or not name.isupper():
            sys.exit(f"floorplan: no size named {name}")
        globals()[name] = type(globals()[name])(value)

    sizes = read_macro_sizes(args.lef_dir)
    slice_plan = plan_slice(sizes)
    top = plan_top(slice_plan, sizes, None)
    top["slice_north"] = slice_plan["pins"][1]
    batch_plan = plan_batch(sizes, top)
    top_plan = finish_top(slice_plan, batch_plan, top)

    generator = "flow/floorplan.py"
    for plan in (slice_plan, batch_plan, top_plan):
        folder = os.path.join(args.out, plan["level"], "flow", "plan")
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "plan.json"), "w") as handle:
            json.dump({"generated_by": generator, **plan}, handle, indent=1)
        write_tcl(plan, os.path.join(folder, "plan.tcl"), generator)
        write_mk(plan, os.path.join(folder, "plan.mk"), generator)
        die = plan["die"]
        print(f"floorplan: {plan['level']} {die[2]:.3f} x {die[3]:.3f} um")


if __name__ == "__main__":
    main()
