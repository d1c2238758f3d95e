#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

import netlist

KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
MACRO = re.compile(r"^fake(ram|regfile)\w*$")
FLAVORS = ("SL", "L", "R")


def count_cells(path, design, blocks=()):
    """cells of the kit by flavor, with the instances of each hardened block"""
    modules = netlist.read(path)
    if design not in modules:
        raise netlist.NetlistError(f"{path}: no module {design}")
    flavors = Counter()
    others = Counter()
    for instance in modules[design].instances:
        master = instance.master
        if netlist.PHYSICAL_ONLY.match(master):
            others["fill, tap and decap"] += 1
        elif KIT_CELL.match(master):
            flavors[KIT_CELL.match(master).group(1)] += 1
        elif MACRO.match(master):
            others["macros"] += 1
        elif master in blocks:
            others[master] += 1
        else:
            raise netlist.NetlistError(f"{path}: {instance.name} is a {master}, which is no cell of the kit")
    if not flavors:
        raise netlist.NetlistError(f"{path}: no cell of the kit")
    return flavors, others


def judge(slice_netlist, top_netlist, limit):
    slice_cells, slice_others = count_cells(slice_netlist, "stu_slice")
    top_cells, top_others = count_cells(top_netlist, "fagaras_stu", blocks=("stu_slice",))
    copies = top_others["stu_slice"]
    if copies == 0:
        raise netlist.NetlistError(f"{top_netlist}: no instance of stu_slice")
    flat = Counter(top_cells)
    for flavor, count in slice_cells.items():
        flat[flavor] += copies * count

    rows = []
    for name, cells in (("stu_slice", slice_cells), ("fagaras_stu", top_cells), (f"flat ({copies} slices and the top)", flat)):
        total = sum(cells.values())
        share = 100.0 * cells["SL"] / total
        rows.append((name, total, cells, share, share <= limit))
    excluded = {"stu_slice": dict(slice_others), "fagaras_stu": dict(top_others)}
    return rows, excluded


def print_rows(rows, limit):
    print(f"{'level':32} {'cells':>8} {'SLVT':>7} {'LVT':>7} {'RVT':>7} {'SLVT share':>11}")
    for name, total, cells, share, passed in rows:
        print(f"{name:32} {total:8} {cells['SL']:7} {cells['L']:7} {cells['R']:7} {share:10.2f}%  "
              f"{'PASS' if passed else 'FAIL'} (at most {limit:g}%)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", help="final netlist of stu_slice")
    parser.add_argument("--top", help="final netlist of fagaras_stu")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--expect-failure", metavar="CASE")
    args = parser.parse_args()

    if args.expect_failure:
        case_path = Path(args.expect_failure)
        case = json.loads(case_path.read_text())
        try:
            rows, _ = judge(case_path.parent / case["slice"], case_path.parent / case["top"], args.limit_pct)
            failed = {name.split()[0] for name, *_, passed in rows if not passed}
        except netlist.NetlistError as error:
            print(f"bad case {case_path}: {error}")
            failed = {"read"}
        if failed != set(case["failing"]):
            print(f"FAIL bad case {case_path}: expected {sorted(case['failing'])} to fail, got {sorted(failed)}")
            return 1
        print(f"PASS bad case {case_path}: {', '.join(sorted(failed))} failed, as expected")
        return 0

    if not (args.slice and args.top):
        parser.error("name both final netlists")
    try:
        rows, excluded = judge(args.slice, args.top, args.limit_pct)
    except netlist.NetlistError as error:
        print(f"FAIL slvt: {error}")
        return 1
    print_rows(rows, args.limit_pct)
    for level, counts in excluded.items():
        print(f"not counted in {level}: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    failures = sum(1 for *_, passed in rows if not passed)
    print(f"{'FAIL' if failures else 'PASS'} slvt: {len(rows) - failures} of {len(rows)} within {args.limit_pct:g}%")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
