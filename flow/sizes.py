#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pin_order  # noqa: E402

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
ROOT = Path(__file__).resolve().parents[1]
FLAVORS = ("L", "R", "SL")
SLICE_MACROS = {"fakeram_256x64": 2, "fakeram_256x128": 1, "fakeregfile_128x64": 1}
TOP_MACROS = {"fakeram_256x64": 2}

# targets and the tolerance that the sizes must meet
SLICE_UTILIZATION = 0.53
TOP_UTILIZATION = 0.48
TOLERANCE = 0.005

# outline
SLICE_MARGIN_X = 0.216
SLICE_MARGIN_Y = 0.27
TOP_MARGIN_Y = 0.27
COLUMN_CHANNEL = 11.97
ROW_CHANNEL = 10.08
NORTH_STRIP = 4.0
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
WIDTH_STEP = 0.108
TRACK_Y = 0.048

# macros are placed on a common multiple of the rows and the M4 tracks, so that their pins
# lie on tracks; each column keeps at least a row clear of the core edges
COLUMN_STEP = 2.16
COLUMN_CLEARANCE = 0.27
MACRO_HALO = 2.0
PIN_CHANNEL = 4.0
INNER_GAP = 2.16
STACK_GAP = 0.096

# pins
PIN_MARGIN = 0.5
M3_PITCH = 0.036
M4_PITCH = 0.048
INNER_PIN_SPAN = 10.0
TABLE_CLEARANCE = 11.52

# taps: an end cap at each end of a row piece, and a tap every 50 um along it
TAP_AREA = 0.108 * 0.27
TAP_SPACING = 50.0


def lef_sizes():
    sizes = {}
    files = [PLATFORM / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in FLAVORS]
    files += [PLATFORM / "lef" / f"{name}.lef" for name in list(SLICE_MACROS)]
    for path in files:
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def netlist_cell_area(path, sizes):
    area = 0.0
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", re.M)
    for master in pattern.findall(Path(path).read_text()):
        if master in sizes and master not in SLICE_MACROS:
            twin = re.sub(r"^DFF([HL])QNx(\d)", r"SDF\1x\2", master)
            width, height = sizes.get(twin, sizes[master])
            area += width * height
    return area


def pin_counts():
    slice_ports = pin_order.read_ports(ROOT / "rtl" / "stu_slice.sv")
    top_ports = pin_order.read_ports(ROOT / "rtl" / "fagaras_stu.sv")
    slice_pins = {edge: len(pins) for edge, pins in pin_order.slice_order(slice_ports).items()}
    top_pins = {edge: len(pins) for edge, pins in pin_order.top_order(top_ports).items()}
    return slice_pins, top_pins


def snap_down(value, step):
    return round(math.floor(value / step + 1e-6) * step, 4)


def row_taps(length):
    return 2 + max(0.0, length) / TAP_SPACING


class Slice:
    def __init__(self, height, sizes):
        self.height = height
        self.rows = round((height - 2 * SLICE_MARGIN_Y) / ROW_HEIGHT)
        self.core_height = self.rows * ROW_HEIGHT
        self.entry = sizes["fakeram_256x64"]
        self.path = sizes["fakeram_256x128"]
        self.counter = sizes["fakeregfile_128x64"]
        self.outer_column = self.entry[1] + STACK_GAP + self.path[1]
        self.inner_column = self.entry[1] + STACK_GAP + self.counter[1]

    # the outer column stands as near the middle of the core as the step allows
    def column_base(self):
        top = self.height - SLICE_MARGIN_Y - COLUMN_CLEARANCE - self.outer_column
        bottom = SLICE_MARGIN_Y + COLUMN_CLEARANCE
        middle = SLICE_MARGIN_Y + (self.core_height - self.outer_column) / 2
        candidates = [k * COLUMN_STEP for k in range(1, 40) if bottom <= k * COLUMN_STEP <= top]
        if not candidates:
            return None
        return round(min(candidates, key=lambda base: abs(base - middle)), 4)

    # rows beside the outer column only, beside both columns, and clear of both
    def taps(self, width):
        core_width = width - 2 * SLICE_MARGIN_X
        outer_right = self.entry[0] + MACRO_HALO
        inner_right = 2 * self.entry[0] + PIN_CHANNEL + MACRO_HALO
        outer_rows = (self.outer_column + 2 * MACRO_HALO) / ROW_HEIGHT
        inner_rows = (self.inner_column + INNER_GAP + 2 * MACRO_HALO) / ROW_HEIGHT
        free_rows = max(0.0, self.rows - outer_rows)
        cells = free_rows * row_taps(core_width)
        cells += (outer_rows - inner_rows) * row_taps(core_width - outer_right)
        cells += inner_rows * row_taps(core_width - inner_right)
        return cells * TAP_AREA

    def utilization(self, width, cells, macros):
        return (cells + macros + self.taps(width)) / ((width - 2 * SLICE_MARGIN_X) * self.core_height)

    def width_for(self, cells, macros):
        width = 40.0
        for _ in range(20):
            width = (cells + macros + self.taps(width)) / (SLICE_UTILIZATION * self.core_height) \
                + 2 * SLICE_MARGIN_X
        return width


def top_layout(slice_width, slice_height, top_cells, top_macros, table):
    # slices 2 and 3 keep the M4 tracks of the top, so the row channel takes up the rest
    row_channel = round(ROW_CHANNEL - math.fmod(slice_height, TRACK_Y), 4)
    top_width = round(2 * slice_width + COLUMN_CHANNEL, 4)
    top_height = round(2 * top_width, 4)
    slices = 2 * slice_height + row_channel
    free = top_height - slices - NORTH_STRIP
    if free <= 0:
        return None
    band_height = snap_down(free, TRACK_Y)
    north_strip = round(top_height - band_height - slices, 4)

    # placeable area as the layout check counts it: the rows less the slices and channels
    core_width = snap_down(top_width, SITE_WIDTH)
    core_height = snap_down(top_height - 2 * TOP_MARGIN_Y, ROW_HEIGHT)
    placeable = core_width * (core_height - slices)
    table_rows = (table[1] + 2 * MACRO_HALO) / ROW_HEIGHT
    band_rows = (core_height - slices) / ROW_HEIGHT
    taps = (band_rows - table_rows) * row_taps(core_width)
    taps += table_rows * row_taps(core_width - 2 * table[0] - PIN_CHANNEL - MACRO_HALO)
    taps += slices / ROW_HEIGHT * 2 + row_channel / ROW_HEIGHT * (row_taps(core_width) - 2)
    utilization = (top_cells + top_macros + taps * TAP_AREA) / placeable
    return {
        "row_channel": row_channel,
        "top_width": top_width,
        "top_height": top_height,
        "band_height": band_height,
        "north_strip": north_strip,
        "utilization": utilization,
    }


# what keeps a shape from holding its pins and macros, empty where it fits
def misfits(slice_width, base, top, pins, table_height):
    slice_pins, top_pins = pins
    problems = []
    if base is None:
        problems.append("outer macro column does not fit the core")
    south_tracks = (slice_width - 2 * PIN_MARGIN) / M3_PITCH
    if slice_pins["south"] > south_tracks:
        problems.append(f"{slice_pins['south']} south pins on {south_tracks:.0f} M3 tracks")
    if slice_pins["east"] > INNER_PIN_SPAN / M4_PITCH:
        problems.append("inner pins exceed their span")
    top_tracks = (top["top_width"] - 2 * PIN_MARGIN) / M3_PITCH
    if top_pins["south"] > top_tracks:
        problems.append(f"{top_pins['south']} top south pins on {top_tracks:.0f} M3 tracks")

    # the register port's pins pass below and above the template tables, half on each side
    table_y = snap_down(top["band_height"] - table_height - TABLE_CLEARANCE, TRACK_Y)
    below = math.ceil(top_pins["west"] / 2)
    if below * M4_PITCH > table_y - MACRO_HALO - PIN_MARGIN:
        problems.append(f"{below} west pins below the tables in {table_y - MACRO_HALO - PIN_MARGIN:.2f} um")
    if top_pins["east"] * M4_PITCH > top["band_height"] - 2:
        problems.append("east pins exceed the band")
    return problems


def solve(slice_cells, top_cells, sizes, pins):
    def area(name):
        return sizes[name][0] * sizes[name][1]

    slice_macros = sum(area(name) * count for name, count in SLICE_MACROS.items())
    top_macros = sum(area(name) * count for name, count in TOP_MACROS.items())
    table = sizes["fakeram_256x64"]
    outer_column = sizes["fakeram_256x64"][1] + STACK_GAP + sizes["fakeram_256x128"][1]

    # the slice height is the free variable; for each height in rows the width that gives
    # the slice its target is tried with a few width steps either side
    candidates = []
    first_rows = math.ceil((outer_column + 2 * SLICE_MARGIN_Y) / ROW_HEIGHT)
    for rows in range(first_rows, first_rows + 200):
        slice_height = round(rows * ROW_HEIGHT, 4)
        level = Slice(slice_height, sizes)
        base = level.column_base()
        ideal = level.width_for(slice_cells, slice_macros)
        for offset in range(-3, 4):
            slice_width = round((round(ideal / WIDTH_STEP) + offset) * WIDTH_STEP, 4)
            slice_utilization = level.utilization(slice_width, slice_cells, slice_macros)
            top = top_layout(slice_width, slice_height, top_cells, top_macros, table)
            if top is None:
                continue
            error = max(abs(slice_utilization - SLICE_UTILIZATION), abs(top["utilization"] - TOP_UTILIZATION))
            problems = misfits(slice_width, base, top, pins, table[1])
            candidates.append((bool(problems), error, slice_height, slice_width, base, top,
                               slice_utilization, problems))
    return min(candidates, key=lambda item: (item[0], item[1]))


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlists", nargs=2, metavar=("SLICE", "TOP"))
    source.add_argument("--areas", nargs=2, type=float, metavar=("SLICE", "TOP"))
    parser.add_argument("--out", default="flow/sizes.tcl")
    args = parser.parse_args()

    sizes = lef_sizes()
    if args.netlists:
        slice_cells = netlist_cell_area(args.netlists[0], sizes)
        top_cells = netlist_cell_area(args.netlists[1], sizes)
        origin = "the synthesized netlists"
    else:
        slice_cells, top_cells = args.areas
        origin = "estimated cell areas"
    best = solve(slice_cells, top_cells, sizes, pin_counts())
    misfit, error, slice_height, slice_width, base, top, slice_utilization, problems = best
    figures = (f"{slice_cells:.0f} um2 of cells a slice and {top_cells:.0f} um2 in the top give "
               f"{100 * slice_utilization:.1f}% and {100 * top['utilization']:.1f}% at a slice of "
               f"{slice_width} by {slice_height} um")
    if misfit:
        sys.exit(f"no slice shape holds its pins and macros: {figures}; {'; '.join(problems)}")
    if error > TOLERANCE:
        sys.exit(f"both targets cannot hold within {100 * TOLERANCE:.1f} points: {figures}")

    lines = [f"# written by flow/sizes.py from {origin}; rerun it after a new synthesis",
             f"# {slice_cells:.0f} um2 of cells a slice and {top_cells:.0f} um2 in the top give "
             f"{100 * slice_utilization:.1f}% and {100 * top['utilization']:.1f}%", ""]
    values = {
        "slice_width": slice_width,
        "slice_height": slice_height,
        "column_base": base,
        "band_height": top["band_height"],
        "column_channel": COLUMN_CHANNEL,
        "row_channel": top["row_channel"],
        "north_strip": top["north_strip"],
        "top_width": top["top_width"],
        "top_height": top["top_height"],
    }
    lines += [f"set {name} {value}" for name, value in values.items()]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
