#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def read_ports(rtl):
    ports = {}
    text = Path(rtl).read_text()
    pattern = re.compile(r"^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$", re.M)
    for direction, msb, lsb, name in pattern.findall(text):
        width = int(msb) - int(lsb) + 1 if msb else 0
        ports[name] = (direction, width)
    if not ports:
        sys.exit(f"no ports found in {rtl}")
    return ports


def bits(ports, name, high=None, low=None):
    width = ports[name][1]
    if width == 0:
        return [name]
    if high is None:
        high, low = width - 1, 0
    return [f"{name}[{i}]" for i in range(high, low - 1, -1)]


def byte(ports, name, index):
    high = 255 - 8 * index
    return bits(ports, name, high, high - 7)


def slice_order(ports):
    south = []
    for k in range(32):
        for bus in ("hdr_data", "copy_data", "pass_data"):
            south += byte(ports, bus, k)
    south += ["hdr_valid[0]", "hdr_valid[1]", "hdr_credit[0]", "hdr_credit[1]"]
    for bus in ("copy", "pass"):
        for field in ("valid", "link", "da_enable", "da_index", "credit"):
            south += bits(ports, f"{bus}_{field}")
    south += ["cfg_valid[0]", "cfg_valid[1]", "cfg_write"]
    for field in ("cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata"):
        south += bits(ports, field)

    # each north pin faces the south pin that the slice beyond uses for it
    opposite = {}
    for name in ports:
        if not name.startswith("north_"):
            continue
        own = name[len("north_"):]
        for pin in bits(ports, name):
            index = pin[len(name):]
            if own in ("hdr_valid", "hdr_credit", "cfg_valid"):
                opposite[pin] = f"{own}[0]"
            else:
                opposite[pin] = own + index
    north = sorted(opposite.items(), key=lambda pair: south.index(pair[1]))

    inner = []
    for name in ("scan_in", "scan_en", "clk", "rst", "test_mode", "scan_out"):
        inner += bits(ports, name)
    return {"south": south, "north": north, "east": inner}


def top_order(ports):
    south = []
    for k in range(32):
        for bus in ("ingress_data", "egress_a_data", "egress_b_data"):
            south += byte(ports, bus, k)
        if k == 15:
            south += ["clk", "rst_n"]
    south += ["ingress_valid", "ingress_ready", "egress_a_valid", "egress_a_ready",
              "egress_b_valid", "egress_b_ready"]
    west = []
    for name in ("reg_rdata", "reg_ack", "reg_req", "reg_write", "reg_clk", "reg_rst_n",
                 "reg_addr", "reg_wdata"):
        west += bits(ports, name)
    east = []
    for name in ("scan_in", "scan_en", "test_mode", "scan_out"):
        east += bits(ports, name)
    return {"south": south, "west": west, "east": east}


def check_complete(ports, order, level):
    placed = []
    for edge, pins in order.items():
        for pin in pins:
            placed.append(pin[0] if isinstance(pin, tuple) else pin)
    expected = [pin for name in ports for pin in bits(ports, name)]
    missing = sorted(set(expected) - set(placed))
    extra = sorted(set(placed) - set(expected))
    repeated = len(placed) - len(set(placed))
    if missing or extra or repeated:
        sys.exit(f"{level}: missing {missing[:8]}, unknown {extra[:8]}, {repeated} repeated")


def write_order(path, order, generator):
    lines = [f"# written by {generator} from the port list; edit the script, not this file", ""]
    for edge, pins in order.items():
        lines.append(f"set {edge}_pins {{")
        for pin in pins:
            if isinstance(pin, tuple):
                lines.append(f"  {{{pin[0]} {pin[1]}}}")
            else:
                lines.append(f"  {pin}")
        lines.append("}")
        lines.append("")
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-rtl", default="rtl/stu_slice.sv")
    parser.add_argument("--top-rtl", default="rtl/fagaras_stu.sv")
    parser.add_argument("--out", default="flow")
    args = parser.parse_args()

    generator = "flow/pin_order.py"
    ports = read_ports(args.slice_rtl)
    order = slice_order(ports)
    check_complete(ports, order, "stu_slice")
    write_order(Path(args.out) / "stu_slice" / "pin_order.tcl", order, generator)

    ports = read_ports(args.top_rtl)
    order = top_order(ports)
    check_complete(ports, order, "fagaras_stu")
    write_order(Path(args.out) / "fagaras_stu" / "pin_order.tcl", order, generator)


if __name__ == "__main__":
    main()
