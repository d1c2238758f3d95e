#!/usr/bin/env python3
import argparse
import filecmp
import sys
from pathlib import Path

import klayout.db as db


def compare_files(start, final, names):
    results = []
    for name in names:
        old = Path(start) / name
        new = Path(final) / name
        if not old.is_file() or not new.is_file():
            missing = old if not old.is_file() else new
            results.append((False, f"{name}: {missing} is missing"))
        elif filecmp.cmp(old, new, shallow=False):
            results.append((True, f"{name}: equal byte for byte"))
        else:
            results.append((False, f"{name}: {old} and {new} differ"))
    return results


def own_shapes(layout, cell):
    shapes = {}
    for layer in layout.layer_indexes():
        region = db.Region(cell.shapes(layer))
        if not region.is_empty():
            info = layout.get_info(layer)
            shapes[(info.layer, info.datatype)] = region
    return shapes


def instances(cell):
    return sorted((inst.cell.name, str(inst.trans), inst.size()) for inst in cell.each_inst())


# every cell reached from the top without entering the changed cell
def kept_cells(layout, top, changed):
    seen = {}
    pending = [top]
    while pending:
        cell = pending.pop()
        if cell.name in seen or cell.name in changed:
            continue
        seen[cell.name] = cell
        pending.extend(layout.cell(index) for index in cell.each_child_cell())
    return seen


def compare_gds(start, final, top_name, changed):
    layouts = []
    for path in (start, final):
        if not Path(path).is_file():
            return [(False, f"{path} is missing")]
        layout = db.Layout()
        layout.read(str(path))
        if layout.cell(top_name) is None:
            return [(False, f"{path} has no cell {top_name}")]
        layouts.append(layout)
    old, new = layouts
    old_cells = kept_cells(old, old.cell(top_name), changed)
    new_cells = kept_cells(new, new.cell(top_name), changed)
    differences = []
    if set(old_cells) != set(new_cells):
        differences.append(f"cells {sorted(set(old_cells) ^ set(new_cells))[:5]} are in one layout only")
    for name in sorted(set(old_cells) & set(new_cells)):
        if instances(old_cells[name]) != instances(new_cells[name]):
            differences.append(f"{name}: instances differ")
            continue
        old_shapes = own_shapes(old, old_cells[name])
        new_shapes = own_shapes(new, new_cells[name])
        if set(old_shapes) != set(new_shapes):
            differences.append(f"{name}: layers differ")
            continue
        for layer, region in old_shapes.items():
            if not (region ^ new_shapes[layer]).is_empty():
                differences.append(f"{name}: shapes on {layer[0]}/{layer[1]} differ")
                break
    label = f"{Path(final).name}: {len(old_cells)} cells outside {', '.join(changed) or 'no cell'}"
    if differences:
        return [(False, f"{label}, {len(differences)} differ, first {differences[0]}")]
    return [(True, f"{label} equal")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="folder of the released layout")
    parser.add_argument("--final", required=True, help="folder of the layout that must equal it")
    parser.add_argument("--files", nargs="*", default=[], help="files that must be equal byte for byte")
    parser.add_argument("--gds", help="GDS whose cells must be equal outside the changed cells")
    parser.add_argument("--top", help="top cell of the GDS")
    parser.add_argument("--changed", nargs="*", default=[], help="cells that may change, with what they hold")
    parser.add_argument("--expect-failure", action="store_true", help="the case must fail")
    args = parser.parse_args()

    results = compare_files(args.start, args.final, args.files)
    if args.gds:
        if not args.top:
            parser.error("--gds needs --top")
        results += compare_gds(Path(args.start) / args.gds, Path(args.final) / args.gds, args.top, args.changed)
    if not results:
        parser.error("nothing to compare")

    failed = [text for ok, text in results if not ok]
    if args.expect_failure:
        if failed:
            print(f"bad case failed as it must: {failed[0]}")
            return 0
        print("FAIL unchanged: the bad case passed")
        return 1
    for ok, text in results:
        print(f"{'PASS' if ok else 'FAIL'} unchanged {text}")
    print(f"{'FAIL' if failed else 'PASS'} unchanged: {len(results) - len(failed)} of {len(results)} equal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
