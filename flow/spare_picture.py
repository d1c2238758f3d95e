#!/usr/bin/env python3
"""Layout picture with the spare clusters marked, drawn from the DEF and the LEF sizes.

The viewer's own pictures cannot highlight instances without a display, so this one draws
cells as boxes: macros and partitions green, standard cells grey, spare cells red (SLVT gates)
or yellow (LVT gates), each cluster framed in cyan. After a metal-only ECO, the spares that it
took are magenta in a white frame, and the wires of the nets that it routed are white.
"""
import argparse
import re
import struct
import sys
import zlib

COLOURS = {
    "background": (0, 0, 0),
    "outline": (200, 200, 200),
    "block": (60, 110, 60),
    "block_edge": (150, 220, 150),
    "cell": (95, 95, 95),
    "spare_slvt": (255, 40, 40),
    "spare_lvt": (255, 220, 0),
    "cluster": (0, 230, 230),
    "spare_used": (255, 0, 255),
    "eco_wire": (255, 255, 255),
}


def read_sizes(lefs):
    sizes = {}
    blocks = set()
    for path in lefs:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes, blocks


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and section):
        sys.exit(f"{path}: no units, die area or components")
    scale = float(units.group(1))
    components = []
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+)(?:.*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+))?", entry, re.S)
        if not match:
            sys.exit(f"{path}: cannot read component '{entry[:80]}'")
        name, master, x, y, orient = match.groups()
        if x is None:
            sys.exit(f"{path}: component {name} is not placed")
        components.append((name, master, int(x) / scale, int(y) / scale, orient))
    return [int(value) / scale for value in die.groups()], components


def read_wires(path, names):
    """Segments of the named nets' routing, as (x0, y0, x1, y1) in microns."""
    text = open(path).read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    segments = []
    found = set()
    for entry in section.split(";\n"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match or match.group(1) not in names:
            continue
        found.add(match.group(1))
        for path_text in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path_text)
            previous = None
            for x, y in points:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None:
                    segments.append(tuple(value / scale for value in (*previous, x, y)))
                previous = (x, y)
    missing = set(names) - found
    if missing:
        sys.exit(f"{path}: no nets {sorted(missing)[:5]}")
    return segments


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--resolution", type=float, default=0.2, help="microns per pixel")
    parser.add_argument("--eco", nargs=2, metavar=("SPARES", "NETS"),
                        help="the ECO's record of the spares taken and its list of nets routed again")
    args = parser.parse_args()
    used = set()
    wires = []
    if args.eco:
        with open(args.eco[0]) as record:
            used = {line.split("\t")[0] for line in record.read().splitlines()[1:] if line.strip()}
        wires = read_wires(args.def_file, [line.strip() for line in open(args.eco[1]) if line.strip()])

    sizes, blocks = read_sizes(args.lef)
    (x0, y0, x1, y1), components = read_def(args.def_file)
    width = int((x1 - x0) / args.resolution) + 1
    height = int((y1 - y0) / args.resolution) + 1
    pixels = [bytearray(COLOURS["background"] * width) for _ in range(height)]

    def fill(box, colour, edge=None):
        left, bottom, right, top = (int((box[0] - x0) / args.resolution), int((box[1] - y0) / args.resolution),
                                    int((box[2] - x0) / args.resolution), int((box[3] - y0) / args.resolution))
        left, bottom = max(left, 0), max(bottom, 0)
        right, top = min(right, width - 1), min(top, height - 1)
        for row in range(bottom, top + 1):
            line = pixels[height - 1 - row]
            if edge is None or row in (bottom, top):
                span = range(left, right + 1)
            else:
                span = (left, right)
            for column in span:
                line[3 * column:3 * column + 3] = bytes(edge or colour)
            if edge is not None and row not in (bottom, top) and colour is not None:
                line[3 * (left + 1):3 * right] = bytes(colour) * max(right - left - 1, 0)

    def box_of(master, x, y, orient):
        if master not in sizes:
            sys.exit(f"no size for {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        return (x, y, x + w, y + h)

    spares = {}
    for name, master, x, y, orient in components:
        box = box_of(master, x, y, orient)
        if master in blocks:
            fill(box, COLOURS["block"], COLOURS["block_edge"])
        elif name.startswith("spare_"):
            spares.setdefault(name.split("_")[1], []).append((master, box))
        elif not master.startswith(("FILLER", "TAPCELL", "DECAP")):
            fill(box, COLOURS["cell"])

    margin = 1.0
    for cluster, cells in sorted(spares.items()):
        slvt = any(master.endswith("_SL") for master, _ in cells if not master.startswith(("SDF", "TIE")))
        frame = (min(b[0] for _, b in cells) - margin, min(b[1] for _, b in cells) - margin,
                 max(b[2] for _, b in cells) + margin, max(b[3] for _, b in cells) + margin)
        fill(frame, None, COLOURS["cluster"])
        for _, box in cells:
            fill(box, COLOURS["spare_slvt" if slvt else "spare_lvt"])
    for left, bottom, right, top in wires:
        fill((min(left, right), min(bottom, top), max(left, right), max(bottom, top)), COLOURS["eco_wire"])
    for name, master, x, y, orient in components:
        if name in used:
            left, bottom, right, top = box_of(master, x, y, orient)
            fill((left - 0.6, bottom - 0.6, right + 0.6, top + 0.6), None, COLOURS["eco_wire"])
            fill((left, bottom, right, top), COLOURS["spare_used"])
    if args.eco and len(used) != sum(1 for name, *_ in components if name in used):
        sys.exit("a spare of the record is not in the DEF")
    fill((x0, y0, x1, y1), None, COLOURS["outline"])

    write_png(args.png, width, height, pixels)
    print(f"wrote {args.png}: {width} x {height} pixels, {len(spares)} spare clusters, {len(used)} spares taken, "
          f"{len(wires)} wire segments of the ECO")


if __name__ == "__main__":
    main()
