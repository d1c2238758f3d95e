#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

LIMIT = re.compile(r"^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s")
HEADER = re.compile(r"^# design (\S+) mode (\S+) corner (\S+)$")


class ReportError(Exception):
    pass


def clock_path_limit(sdc):
    """the clock-path slew limit that an SDC sets, in ps"""
    limits = set()
    for line in Path(sdc).read_text().splitlines():
        found = LIMIT.match(line)
        if found:
            limits.add(float(found.group(1)))
    if len(limits) != 1:
        raise ReportError(f"{sdc}: expected one set_max_transition -clock_path, found {sorted(limits) or 'none'}")
    return limits.pop()


def read_report(path, level, mode, corner):
    """pins of one clock tree with their worst slew"""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or HEADER.match(lines[0]) is None or HEADER.match(lines[0]).groups() != (level, mode, corner):
        raise ReportError(f"{path}: no header for {level} {mode} {corner}")
    pins = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3:
            raise ReportError(f"{path}:{number}: unparsed line")
        pin, master, slew = fields
        try:
            pins.append((pin, master, float(slew)))
        except ValueError:
            raise ReportError(f"{path}:{number}: no slew at {pin} ({slew})") from None
    if not any(master.startswith(("SDF", "DFF")) for _, master, _ in pins):
        raise ReportError(f"{path}: no register clock pin, so the tree was not traced")
    return pins


def judge(reports, levels, modes, corners):
    """one row for each level, mode and corner: pins, worst pin, its slew, the limit and the reason for a failure"""
    rows = []
    for level, sdc in levels.items():
        try:
            limit = clock_path_limit(sdc)
        except ReportError as error:
            rows.append((f"{level}", 0, "", 0.0, 0.0, str(error)))
            continue
        for mode in modes:
            for corner in corners:
                key = f"{level} {mode} {corner}"
                try:
                    pins = read_report(Path(reports) / f"{level}_{mode}_{corner}.tsv", level, mode, corner)
                except ReportError as error:
                    rows.append((key, 0, "", 0.0, limit, str(error)))
                    continue
                pin, master, slew = max(pins, key=lambda entry: entry[2])
                over = [entry for entry in pins if entry[2] > limit]
                reason = f"{len(over)} pins over {limit:g} ps" if over else ""
                rows.append((key, len(pins), f"{pin} ({master})", slew, limit, reason))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", help="folder of the clock tree reports, LEVEL_MODE_CORNER.tsv")
    parser.add_argument("--level", nargs=2, action="append", metavar=("LEVEL", "SDC"), default=[])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--expect-failure", metavar="CASE")
    args = parser.parse_args()

    if args.expect_failure:
        case_path = Path(args.expect_failure)
        case = json.loads(case_path.read_text())
        levels = {level: case_path.parent / sdc for level, sdc in case["levels"].items()}
        rows = judge(case_path.parent, levels, case["modes"], case["corners"])
        failed = sorted(key for key, *_, reason in rows if reason)
        if failed != sorted(case["failing"]):
            print(f"FAIL bad case {case_path}: expected {sorted(case['failing'])} to fail, got {failed}")
            return 1
        print(f"PASS bad case {case_path}: {', '.join(failed)} failed, as expected")
        return 0

    if not (args.reports and args.level):
        parser.error("name the reports and at least one level")
    rows = judge(args.reports, dict(args.level), args.modes, args.corners)
    print(f"{'level, mode and corner':28} {'pins':>6} {'worst ps':>9} {'limit':>6}  worst pin")
    for key, count, pin, slew, limit, reason in rows:
        verdict = f"FAIL {reason}" if reason else "PASS"
        print(f"{key:28} {count:6} {slew:9.1f} {limit:6g}  {pin}  {verdict}")
    failures = [row for row in rows if row[5]]
    worst = max(rows, key=lambda row: row[3])
    print(f"{'FAIL' if failures else 'PASS'} clock slew: {len(rows) - len(failures)} of {len(rows)} trees within "
          f"their limit, worst {worst[3]:.1f} ps at {worst[0]} {worst[2]}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
