#!/usr/bin/env python3
import argparse
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="supply bumps of a sign-off source list as the router's "
                                     "voltage source files, one per net")
    parser.add_argument("bumps", help="TOML with sources.VDD and sources.VSS under [power]")
    parser.add_argument("--net", nargs=3, action="append", required=True, metavar=("NET", "VOLTS", "FILE"))
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--size", type=float, default=2.0, help="side of each source in um")
    args = parser.parse_args()

    try:
        sources = tomllib.loads(Path(args.bumps).read_text())["power"]["sources"]
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        sys.exit(f"{args.bumps}: no [power] sources ({error})")

    for net, volts, path in args.net:
        points = sources.get(net) or []
        if not points:
            sys.exit(f"{args.bumps}: no sources of {net}")
        lines = []
        for layer, x, y in points:
            if layer != args.layer:
                sys.exit(f"{args.bumps}: {net} source at ({x}, {y}) is on {layer}, not {args.layer}")
            lines.append(f"{x:.3f}, {y:.3f}, {args.size:.3f}, {float(volts):.3f}")
        Path(path).write_text("\n".join(lines) + "\n")
        print(f"wrote {path}: {len(lines)} {net} sources")
    return 0


if __name__ == "__main__":
    sys.exit(main())
