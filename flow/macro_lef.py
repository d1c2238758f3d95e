#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def obstruction_edges(text):
    """Lowest x of the obstruction on each layer."""
    match = re.search(r"^\s*OBS\b(.*?)^\s*END\b", text, re.M | re.S)
    if match is None:
        return {}
    edges = {}
    layer = None
    for line in match.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            edges[layer] = min(edges.get(layer, float("inf")), float(words[1]))
    return edges


# the kit's register file starts its M4 obstruction 100 nm inside the pin edge but runs its
# supply bars out to 48 nm, where the router reaches in to a third of its pins and breaks
# the end-of-line rules against the bars; the bars are pulled back to the obstruction
def trim_supply_bars(text):
    edges = obstruction_edges(text)
    trimmed = 0

    def trim_pin(match):
        nonlocal trimmed
        layer = None
        lines = []
        for line in match.group(0).splitlines(keepends=True):
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer in edges and float(words[1]) < edges[layer]:
                x0, y0, x1, y1 = words[1:5]
                indent = line[:len(line) - len(line.lstrip())]
                line = f"{indent}RECT {edges[layer]:.3f} {y0} {x1} {y1} ;\n"
                trimmed += 1
            lines.append(line)
        return "".join(lines)

    text = re.sub(r"^\s*PIN (\S+)\s*\n(?:(?!^\s*END \1\b).)*?USE (?:POWER|GROUND).*?^\s*END \1\b",
                  trim_pin, text, flags=re.M | re.S)
    return text, trimmed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("out")
    args = parser.parse_args()

    text, trimmed = trim_supply_bars(Path(args.source).read_text())
    if not trimmed:
        sys.exit(f"{args.source}: no supply shape reaches past the obstruction, nothing to trim")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"{args.out}: {trimmed} supply shapes pulled back to the obstruction edge")


if __name__ == "__main__":
    main()
