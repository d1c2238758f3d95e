#!/usr/bin/env python3
import argparse
import math
import os
import re
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
FLAVORS = ("L", "R", "SL")
SLICE_MACROS = {"fakeram_256x64": 2, "fakeram_256x128": 1, "fakeregfile_128x64": 1}
TOP_MACROS = {"fakeram_256x64": 2}

SLICE_UTILIZATION = 0.53
TOP_UTILIZATION = 0.48
SLICE_MARGIN_X = 0.216
SLICE_MARGIN_Y = 0.27
COLUMN_CHANNEL = 11.97
ROW_CHANNEL = 10.08
NORTH_STRIP = 4.0
MACRO_MARGIN = 12.24
WIDTH_STEP = 0.108
TRACK_Y = 0.048
TAP_AREA = 0.108 * 0.27
TIE_AREA = 0.162 * 0.27
TAP_PITCH = 25.0
ROW_HEIGHT = 0.27
SLICE_RTL = Path(__file__).resolve().parents[1] / "rtl" / "stu_slice.sv"


# the two far slices' unused inputs are tied one by one: every north input, and on the south
# edge the valid bits for a slice beyond and the credit of passed copies
def far_slice_ties():
    north = 0
    ports = re.findall(r"^\s*input\s+logic\s*(?:\[(\d+):0\])?\s*(north_\w+)", SLICE_RTL.read_text(), re.M)
    for msb, name in ports:
        north += int(msb) + 1 if msb else 1
    return 2 * (north + 3)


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


# an end cap at each end of every row, and taps every other pitch along it
def taps(width, height):
    return height / ROW_HEIGHT * (2.5 + width / TAP_PITCH / 2) * TAP_AREA


# rows of the band and the north strip, end caps in the channels beside the slices, and ties
def top_extras(width, band_and_strip, slice_height, row_channel):
    beside = (2 * slice_height + row_channel) / ROW_HEIGHT * 2 + row_channel / ROW_HEIGHT * 4
    return taps(width, band_and_strip) + beside * TAP_AREA + far_slice_ties() * TIE_AREA


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-6) * step, 4)


def solve(slice_cells, top_cells, sizes):
    def area(name):
        return sizes[name][0] * sizes[name][1]

    slice_macros = sum(area(name) * count for name, count in SLICE_MACROS.items())
    top_macros = sum(area(name) * count for name, count in TOP_MACROS.items())
    outer_column = sizes["fakeram_256x64"][1] + sizes["fakeram_256x128"][1]
    best = None

    # every slice shape that holds the macro columns is tried; where both utilizations
    # cannot be met at 1:2, the error is shared between them
    for rows in range(300, 900):
        slice_height = round(rows * ROW_HEIGHT, 4)
        if slice_height < outer_column + MACRO_MARGIN:
            continue
        core_height = slice_height - 2 * SLICE_MARGIN_Y
        for steps in range(400, 1200):
            slice_width = round(steps * WIDTH_STEP, 4)
            slice_utilization = (slice_cells + slice_macros + taps(slice_width, slice_height)) / (
                (slice_width - 2 * SLICE_MARGIN_X) * core_height)
            if abs(slice_utilization - SLICE_UTILIZATION) > 0.1:
                continue

            # slices 2 and 3 keep the M4 tracks of the top, so the row channel takes up the rest
            row_channel = round(ROW_CHANNEL - math.fmod(slice_height, TRACK_Y), 4)
            top_width = round(2 * slice_width + COLUMN_CHANNEL, 4)
            top_height = round(2 * top_width, 4)
            free = top_height - 2 * slice_height - row_channel - NORTH_STRIP
            if free <= 0:
                continue
            band_height = round(math.floor(free / TRACK_Y) * TRACK_Y, 4)
            north_strip = round(top_height - band_height - 2 * slice_height - row_channel, 4)
            extras = top_extras(top_width, band_height + north_strip, slice_height, row_channel)
            top_utilization = (top_cells + top_macros + extras) / (top_width * (band_height + north_strip))
            error = abs(top_utilization - TOP_UTILIZATION) + abs(slice_utilization - SLICE_UTILIZATION)
            if best is None or error < best[0]:
                best = (error, {
                    "slice_width": slice_width,
                    "slice_height": slice_height,
                    "band_height": band_height,
                    "column_channel": COLUMN_CHANNEL,
                    "row_channel": row_channel,
                    "north_strip": north_strip,
                    "top_width": top_width,
                    "top_height": top_height,
                }, slice_utilization, top_utilization)
    return best[1:]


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
    result, slice_utilization, top_utilization = solve(slice_cells, top_cells, sizes)

    lines = [f"# written by flow/sizes.py from {origin}: {slice_cells:.0f} um2 of cells",
             f"# a slice and {top_cells:.0f} um2 in the top, for {100 * slice_utilization:.1f}% and",
             f"# {100 * top_utilization:.1f}%; rerun it after a new synthesis", ""]
    lines += [f"set {name} {value}" for name, value in result.items()]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
