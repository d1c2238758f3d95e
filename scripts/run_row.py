#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

COLUMNS = ["run", "level", "stage", "wns_ps", "tns_ps", "hold_ps", "overflow", "drc", "cell_area_um2",
           "utilization_pct", "record"]
CONGESTION_TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$")


class RowError(Exception):
    pass


def read_pairs(path):
    if not path.is_file():
        raise RowError(f"{path} is missing")
    pairs = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) < 2:
            raise RowError(f"{path}:{number}: unparsed line")
        pairs[fields[0]] = fields[1]
    return pairs


def figure(pairs, name, where):
    if name not in pairs:
        raise RowError(f"{where}: no {name}")
    return pairs[name]


def final_overflow(log):
    """total overflow of the last congestion report of a global route"""
    if not log.is_file():
        raise RowError(f"{log} is missing")
    totals = [CONGESTION_TOTAL.match(line) for line in log.read_text().splitlines()]
    totals = [match.group(1) for match in totals if match]
    if not totals:
        raise RowError(f"{log}: no congestion report")
    return totals[-1]


def layout_row(build, level, stage):
    """a routed or finished layout, from its stage report and the routing stage's log"""
    report = build / level / stage / "report.txt"
    pairs = read_pairs(report)
    route = read_pairs(build / level / "5_route" / "report.txt")
    return {
        "stage": {"5_route": "detailed route", "final": "final"}[stage],
        "wns_ps": figure(pairs, "setup_wns_slow_ps", report),
        "tns_ps": figure(pairs, "setup_tns_slow_ps", report),
        "hold_ps": figure(pairs, "hold_wns_fast_ps", report),
        "overflow": final_overflow(build / level / "5_route" / "stage.log"),
        "drc": figure(route, "router_violations", build / level / "5_route" / "report.txt"),
        "cell_area_um2": figure(pairs, "cell_area_um2", report),
        "utilization_pct": figure(pairs, "utilization_pct", report),
    }


def signoff_row(path):
    """a run of the sign-off command, from its report"""
    if not path.is_file():
        raise RowError(f"{path} is missing")
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    for name in ("setup_slack_ns", "hold_slack_ns", "drc_violations", "cell_area_um2", "utilisation_pct"):
        if name not in figures:
            raise RowError(f"{path}: no figure {name}")
    setup = 1000.0 * figures["setup_slack_ns"]
    return {
        "stage": f"sign-off ({report['verdict']})",
        "wns_ps": f"{setup:.1f}",
        "tns_ps": "0.0" if setup >= 0 else "not split",
        "hold_ps": f"{1000.0 * figures['hold_slack_ns']:.1f}",
        "overflow": "not run",
        "drc": str(figures["drc_violations"]),
        "cell_area_um2": f"{figures['cell_area_um2']:.1f}",
        "utilization_pct": f"{figures['utilisation_pct']:.1f}",
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("level")
    parser.add_argument("record")
    parser.add_argument("--build", type=Path, help="build folder of a layout")
    parser.add_argument("--stage", choices=["5_route", "final"])
    parser.add_argument("--signoff", type=Path, help="report.json of a sign-off run")
    args = parser.parse_args()
    try:
        if args.signoff:
            row = signoff_row(args.signoff)
        elif args.build and args.stage:
            row = layout_row(args.build, args.level, args.stage)
        else:
            parser.error("name a layout stage or a sign-off report")
    except RowError as error:
        print(f"run_row: {error}", file=sys.stderr)
        return 1
    row.update(run=args.run, level=args.level, record=args.record)
    csv.DictWriter(sys.stdout, COLUMNS, lineterminator="\n").writerow(row)
    return 0


if __name__ == "__main__":
    sys.exit(main())
