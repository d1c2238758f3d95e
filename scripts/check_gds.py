#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tempfile
from pathlib import Path

import klayout.db as db


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


# a layout as the bad case describes it, written to GDS so that it is read back like the real one
def build_case(case, path):
    layout = db.Layout()
    layout.dbu = 0.001
    layer = layout.layer(1, 0)
    cells = {name: layout.create_cell(name) for name in case["cells"]}
    for name, content in case["cells"].items():
        for box in content.get("boxes", []):
            cells[name].shapes(layer).insert(db.DBox(*box))
        for child, places in content.get("instances", {}).items():
            for x, y in places:
                cells[name].insert(db.DCellInstArray(cells[child].cell_index(), db.DTrans(x, y)))
    layout.write(str(path))


def same_box(box, size, dbu):
    width, height = size
    return all(abs(a - b) <= dbu for a, b in zip((box.left, box.bottom, box.right, box.top), (0.0, 0.0, width, height)))


def check(gds, top_name, block_name, count, sizes, black_boxes):
    layout = db.Layout()
    layout.read(str(gds))
    dbu = layout.dbu
    results = []

    # top cell, at the size of its abstract
    tops = [cell.name for cell in layout.top_cells()]
    top = layout.cell(top_name)
    if tops != [top_name] or top is None:
        results.append(("FAIL", "gds-top", f"top cells {tops}, expected only {top_name}"))
    elif top_name not in sizes:
        results.append(("FAIL", "gds-top", f"no size of {top_name} to compare"))
    elif not same_box(top.dbbox(), sizes[top_name], dbu):
        results.append(("FAIL", "gds-top", f"{top_name} spans {top.dbbox()}, its abstract {sizes[top_name]}"))
    else:
        results.append(("PASS", "gds-top", f"{top_name} spans {top.dbbox()}"))

    # hardened blocks, merged at their full layout
    block = layout.cell(block_name)
    placed = sum(1 for inst in top.each_inst() if inst.cell.name == block_name) if top else 0
    if block is None or placed != count:
        results.append(("FAIL", "gds-blocks", f"{placed} instances of {block_name}, expected {count}"))
    elif block_name not in sizes or not same_box(block.dbbox(), sizes[block_name], dbu):
        results.append(("FAIL", "gds-blocks", f"{block_name} spans {block.dbbox()}, its abstract {sizes.get(block_name)}"))
    else:
        results.append(("PASS", "gds-blocks", f"{placed} instances of {block_name}, each {block.dbbox()}"))

    # every cell has shapes, but for the memories, which have no layout
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.bbox().empty() and not re.search(black_boxes, cell.name))
    if empty:
        results.append(("FAIL", "gds-cells", f"{len(empty)} cells without shapes, first {', '.join(empty[:5])}"))
    else:
        results.append(("PASS", "gds-cells", f"{layout.cells()} cells, each with shapes but for the black boxes"))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top")
    parser.add_argument("--block")
    parser.add_argument("--count", type=int)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--black-boxes", default="^$")
    parser.add_argument("--result")
    parser.add_argument("--expect-failure", metavar="CASE")
    args = parser.parse_args()

    if args.expect_failure:
        case_path = Path(args.expect_failure)
        case = json.loads(case_path.read_text())
        with tempfile.TemporaryDirectory() as folder:
            gds = Path(folder) / "case.gds"
            build_case(case, gds)
            sizes = {name: tuple(size) for name, size in case["sizes"].items()}
            results = check(gds, case["top"], case["block"], case["count"], sizes, case["black_boxes"])
        failed = sorted(name for verdict, name, _ in results if verdict == "FAIL")
        if failed != sorted(case["failing"]):
            print(f"FAIL bad case {case_path}: expected {sorted(case['failing'])} to fail, got {failed}")
            sys.exit(1)
        print(f"PASS bad case {case_path}: {', '.join(failed)} failed, as expected")
        return

    if not (args.gds and args.top and args.block and args.count and args.result):
        parser.error("a GDS, --top, --block, --count and --result are needed")
    results = check(args.gds, args.top, args.block, args.count, lef_sizes(args.lef), args.black_boxes)
    lines = [f"{verdict} {name} {args.top}: {text}" for verdict, name, text in results]
    Path(args.result).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if any(verdict == "FAIL" for verdict, _, _ in results) else 0)


if __name__ == "__main__":
    main()
