#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import struct
import sys
import tomllib
import zlib
from pathlib import Path

# blue (no drop) to red (the scale's top), through green and yellow
SCALE = [(30, 60, 200), (40, 170, 200), (60, 190, 60), (240, 220, 40), (230, 60, 30)]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(SCALE) - 1)
    low = min(int(fraction), len(SCALE) - 2)
    part = fraction - low
    return tuple(round(a + (b - a) * part) for a, b in zip(SCALE[low], SCALE[low + 1]))


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(v for pixel in pixels[y * width:(y + 1) * width] for v in pixel)
                    for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                           + chunk(b"IEND", b""))


def panel(voltages, supply, bumps, net, args):
    """pixels of one rail's map, worst pin in each square"""
    width = int(args.outline[0] / args.step) + 1
    height = int(args.outline[1] / args.step) + 1
    worst = [None] * (width * height)
    marked = []
    pins = 0
    with open(voltages, newline="") as file:
        for row in csv.DictReader(file):
            x = int(float(row["X location"]) / args.step)
            y = int(float(row["Y location"]) / args.step)
            drop = abs(float(row["Voltage"]) - supply) * 1000.0
            if not (0 <= x < width and 0 <= y < height):
                raise ValueError(f"pin outside the outline at {row['X location']}, {row['Y location']}")
            pins += 1
            if fnmatch.fnmatchcase(row["Instance"], args.mark):
                marked.append((x, y, drop))
                continue
            index = (height - 1 - y) * width + x
            if worst[index] is None or drop > worst[index]:
                worst[index] = drop
    if pins == 0:
        raise ValueError("no pin")

    pixels = [(0, 0, 0) if drop is None else colour(drop / args.scale_mv) for drop in worst]
    for pin_x, pin_y, drop in marked:
        for dx in range(-1, 2):
            for dy in range(-1, 2):
                x = pin_x + dx
                y = height - 1 - (pin_y + dy)
                if 0 <= x < width and 0 <= y < height:
                    pixels[y * width + x] = colour(drop / args.scale_mv)
    sources = tomllib.loads(Path(bumps).read_text())["power"]["sources"][net]
    for _, bump_x, bump_y in sources:
        for dx in range(-2, 3):
            for dy in range(-2, 3):
                x = int(bump_x / args.step) + dx
                y = height - 1 - (int(bump_y / args.step) + dy)
                if 0 <= x < width and 0 <= y < height:
                    pixels[y * width + x] = (255, 255, 255)
    peak = max([drop for drop in worst if drop is not None] + [drop for _, _, drop in marked])
    return pixels, width, height, pins, peak


def main():
    parser = argparse.ArgumentParser(description="pictures of static drop side by side, worst pin in each square, "
                                     "with the bumps in white")
    parser.add_argument("--map", nargs=4, action="append", required=True,
                        metavar=("VOLTAGES", "SUPPLY", "BUMPS", "NET"),
                        help="NET.voltage.csv of a sign-off IR run, the net's ideal voltage, a TOML with its [power] "
                        "sources, and the net")
    parser.add_argument("--outline", nargs=2, type=float, required=True)
    parser.add_argument("--scale-mv", type=float, required=True, help="drop drawn in the top colour")
    parser.add_argument("--step", type=float, default=1.0, help="microns a pixel")
    parser.add_argument("--mark", default="u_slice*", help="instances whose pins are drawn as squares")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    gap = 6
    panels = []
    for voltages, supply, bumps, net in args.map:
        try:
            panels.append(panel(voltages, float(supply), bumps, net, args))
        except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
            print(f"FAIL ir map: {voltages}: {error}")
            return 1
    height = panels[0][2]
    width = sum(p[1] for p in panels) + gap * (len(panels) - 1)
    pixels = [(255, 255, 255)] * (width * height)
    left = 0
    for part, part_width, _, pins, peak in panels:
        for y in range(height):
            pixels[y * width + left:y * width + left + part_width] = part[y * part_width:(y + 1) * part_width]
        left += part_width + gap
    write_png(args.out, pixels, width, height)
    for (voltages, _, _, net), (_, _, _, pins, peak) in zip(args.map, panels):
        print(f"{voltages}: {net}, {pins} pins, worst {peak:.2f} mV")
    print(f"wrote {args.out}, top colour at {args.scale_mv} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
