#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

import netlist

SLICES = 4
FIGURE = re.compile(r"^FIGURE first_copy_latency_slice(\d+) (\S+)\s*$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b")
RUNS = ("RTL", "netlist")


class LogError(Exception):
    pass


def has_logic(instance):
    return not netlist.PHYSICAL_ONLY.match(instance.master)


def strip(source, design, out):
    """the design's module without fill, taps and decaps, which have no simulation model"""
    modules = netlist.read(source)
    if design not in modules:
        raise netlist.NetlistError(f"{source}: no module {design}")
    module = modules[design]
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text(netlist.module_text(module, has_logic))
    kept = sum(1 for instance in module.instances if has_logic(instance))
    return kept, len(module.instances) - kept


def read_figures(path):
    """first-copy latency of each slice in one bench run"""
    path = Path(path)
    if not path.is_file():
        raise LogError(f"{path} is missing")
    figures = {}
    verdict = None
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if line.startswith("FIGURE first_copy_latency"):
            match = FIGURE.match(line)
            if not match or not match.group(2).isdigit():
                raise LogError(f"{path}:{number}: cannot read '{line.strip()}'")
            index = int(match.group(1))
            if index >= SLICES or index in figures:
                raise LogError(f"{path}:{number}: a second or unknown figure for slice {index}")
            figures[index] = int(match.group(2))
        elif VERDICT.match(line):
            verdict = VERDICT.match(line).group(1)
    if verdict != "PASS":
        raise LogError(f"{path}: the bench did not pass ({'BENCH ' + verdict if verdict else 'no verdict'})")
    return figures


def judge(logs, limit):
    """rows of the table, and the faults as (key, message)"""
    figures = {}
    faults = []
    for run in RUNS:
        try:
            figures[run] = read_figures(logs[run])
        except LogError as error:
            faults.append((f"{run.lower()} run", str(error)))

    rows = []
    for index in range(SLICES):
        values = {run: figures[run].get(index) for run in figures}
        for run, cycles in values.items():
            if cycles is None:
                faults.append((f"slice {index} missing", f"slice {index}: no figure in the {run} run"))
            elif cycles > limit:
                faults.append((f"slice {index} over", f"slice {index}: {cycles} cycles in the {run} run, over {limit}"))
        if None not in values.values() and len(set(values.values())) > 1:
            faults.append((f"slice {index} differs",
                           f"slice {index}: {values['netlist']} cycles in the netlist, {values['RTL']} in the RTL"))
        rows.append((index, values.get("RTL"), values.get("netlist")))
    return rows, faults


def check_case(path, limit):
    """every bad case must fail with exactly the faults it names"""
    path = Path(path)
    cases = json.loads(path.read_text())["cases"]
    wrong = 0
    for case in cases:
        logs = {run: path.parent / case[run.lower()] for run in RUNS}
        _, faults = judge(logs, limit)
        found = {key for key, _ in faults}
        name = f"{case['rtl']} and {case['netlist']}"
        if found != set(case["failing"]):
            print(f"FAIL bad case {name}: expected {sorted(case['failing'])}, got {sorted(found)}")
            wrong += 1
        else:
            print(f"PASS bad case {name}: {', '.join(sorted(found))}, as expected")
    return 1 if wrong or not cases else 0


def print_table(rows, limit):
    print(f"{'slice':>5}  {'RTL cycles':>10}  {'netlist cycles':>14}  {'limit':>5}")
    for index, rtl, gates in rows:
        shown = ["-" if value is None else str(value) for value in (rtl, gates)]
        print(f"{index:>5}  {shown[0]:>10}  {shown[1]:>14}  {limit:>5}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    copy = commands.add_parser("strip", help="copy a netlist without its physical-only cells")
    copy.add_argument("--netlist", required=True)
    copy.add_argument("--design", required=True)
    copy.add_argument("--out", required=True)

    check = commands.add_parser("judge", help="compare the RTL and netlist runs and the limit")
    check.add_argument("--rtl", help="log of the RTL run")
    check.add_argument("--netlist", help="log of the netlist run")
    check.add_argument("--limit", type=int, required=True, help="cycles")
    check.add_argument("--expect-failure", metavar="CASE")
    args = parser.parse_args()

    if args.command == "strip":
        try:
            kept, dropped = strip(args.netlist, args.design, args.out)
        except netlist.NetlistError as error:
            print(f"FAIL latency: {error}")
            return 1
        print(f"{args.design}: {kept} instances kept, {dropped} fill, tap and decap cells left out")
        return 0

    if args.expect_failure:
        return check_case(args.expect_failure, args.limit)
    if not (args.rtl and args.netlist):
        parser.error("name the logs of both runs")
    rows, faults = judge({"RTL": args.rtl, "netlist": args.netlist}, args.limit)
    print_table(rows, args.limit)
    for _, message in faults:
        print(f"  {message}")
    if faults:
        print(f"FAIL latency: {len(faults)} {'fault' if len(faults) == 1 else 'faults'}")
        return 1
    print(f"PASS latency: every slice within {args.limit} cycles, and the netlist equal to the RTL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
