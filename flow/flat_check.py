#!/usr/bin/env python3
import argparse
import fnmatch
import json
import math
import re
import sys
import tomllib
from pathlib import Path

MODES = ("func", "shift")
COLUMNS = ["slice", "pin", "direction", "mean_ps", "reference_early_ps", "reference_late_ps", "late_ps", "early_ps"]
SLACK_COLUMNS = ["slack_max_ps", "slack_min_ps"]
CORNERS = ("slow", "fast")

# the slice constrains its chain ports against the shift clock, and in the function mode
# scan_out carries a multicycle path, so these budgets are judged while shifting only
SHIFT_ONLY = ("scan_en", "test_mode", "scan_in", "scan_out")


class ReportError(Exception):
    pass


def read_summary(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
        values[fields[0]] = fields[1]
    for key in ("mode", "corner", "clk_period_ps", "unannotated_drivers", "setup_clk_wns_ps", "hold_clk_wns_ps"):
        if key not in values:
            raise ReportError(f"{path}: no {key}")
    if values["unannotated_drivers"] != "0":
        raise ReportError(f"{path}: {values['unannotated_drivers']} loaded nets without parasitics")
    return values


def number(text, where):
    if text in ("INF", "-INF", ""):
        return None
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is no number") from None
    return None if math.isinf(value) or abs(value) > 1e9 else value


def read_pins(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    lines = path.read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    if header not in (COLUMNS, COLUMNS + SLACK_COLUMNS):
        raise ReportError(f"{path}: unknown header")
    pins = []
    for number_, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or fields[2] not in ("input", "output"):
            raise ReportError(f"{path}:{number_}: cannot read '{line}'")
        where = f"{path}:{number_}"
        clock = [number(text, where) for text in fields[3:6]]
        if None in clock:
            raise ReportError(f"{where}: no clock arrival for the slice")
        pin = {"slice": fields[0], "pin": fields[1], "direction": fields[2], "mean": clock[0],
               "reference_early": clock[1], "reference_late": clock[2],
               "late": number(fields[6], where), "early": number(fields[7], where)}
        # older reports have no slack columns, and still read
        if header != COLUMNS:
            pin["slack_max"] = number(fields[8], where)
            pin["slack_min"] = number(fields[9], where)
        pins.append(pin)
    if not pins:
        raise ReportError(f"{path}: no pins")
    return pins


def load_budgets(budget_file, limits_file):
    config = tomllib.loads(Path(budget_file).read_text())
    limits = tomllib.loads(Path(limits_file).read_text())
    ports = config.get("timing", {}).get("port", [])
    if not ports:
        raise ReportError(f"{budget_file}: no port budgets")
    clocks = limits.get("timing", {}).get("clock", []) + config.get("timing", {}).get("clock", [])
    uncertainty = {}
    for mode in MODES:
        for clock in clocks:
            if mode in clock.get("modes", MODES) and fnmatch.fnmatchcase("clk", clock["name"]):
                uncertainty[mode] = [1000.0 * value for value in clock["uncertainty_ns"]]
                break
        else:
            raise ReportError(f"{limits_file}: no clock uncertainty for clk in mode {mode}")
    return ports, uncertainty


def budget_for(ports, pin, direction, mode):
    base = re.sub(r"\[\d+\]$", "", pin)
    for port in ports:
        names = port["name"] if isinstance(port["name"], list) else [port["name"]]
        if not any(fnmatch.fnmatchcase(base, name) or fnmatch.fnmatchcase(pin, name) for name in names):
            continue
        if mode not in port.get("modes", MODES):
            continue
        if base in SHIFT_ONLY and mode != "shift":
            return None
        limits = port.get(f"{direction}_ns")
        return None if limits is None else [1000.0 * value for value in limits]
    return None


def judge_folder(folder, ports, uncertainty):
    """Returns a list of (check, passed, message)."""
    results = []
    reports = {}
    broken = []
    for mode in MODES:
        for corner in CORNERS:
            part = Path(folder) / mode / corner
            try:
                summary = read_summary(part / "summary.txt")
                if summary["mode"] != mode or summary["corner"] != corner:
                    raise ReportError(f"{part}/summary.txt is for {summary['mode']} {summary['corner']}")
                reports[(mode, corner)] = (summary, read_pins(part / "slice_pins.tsv"))
            except ReportError as error:
                broken.append(str(error))
    results.append(("reports", not broken, "; ".join(broken) if broken else
                    f"{len(reports)} runs of {len(MODES) * len(CORNERS)} read"))

    for check in ("setup", "hold"):
        failing = []
        for (mode, corner), (summary, _) in sorted(reports.items()):
            for key, value in summary.items():
                match = re.fullmatch(rf"{check}_(.+)_wns_ps", key)
                if match and float(value) < 0:
                    group = match.group(1)
                    count = summary.get(f"{check}_{group}_failing", "?")
                    failing.append(f"{mode} {corner} {group} {float(value):+.1f} ps, {count} ends")
        results.append((check, not failing, "; ".join(failing) if failing else
                        f"met in {len(reports)} runs"))

    over = []
    judged = 0
    untimed = 0
    margins = {}
    for (mode, corner), (summary, pins) in sorted(reports.items()):
        period = float(summary["clk_period_ps"])
        setup_uncertainty = uncertainty[mode][1]
        hold_uncertainty = uncertainty[mode][0]
        timed_slices = set()
        for pin in pins:
            limits = budget_for(ports, pin["pin"], pin["direction"], mode)
            if limits is None:
                continue
            if pin["late"] is None and pin["early"] is None:
                untimed += 1
                continue
            timed_slices.add(pin["slice"])
            # outside shares as the slice's own constraints count them: inputs launch at the
            # reference register's late (setup) or early (hold) arrival, outputs are captured
            # at its early (setup) or late (hold) arrival
            early_clock = pin["reference_early"]
            late_clock = pin["reference_late"]
            if pin["direction"] == "input":
                late = None if pin["late"] is None else pin["late"] - late_clock
                early = None if pin["early"] is None else pin["early"] - early_clock
            else:
                late = None if pin["late"] is None else period + early_clock - setup_uncertainty - pin["late"]
                early = None if pin["early"] is None else late_clock + hold_uncertainty - pin["early"]
            name = f"{pin['slice']}/{pin['pin']}"
            for side, value, ok in (("late", late, late is None or late <= limits[1]),
                                    ("early", early, early is None or early >= limits[0])):
                if value is None:
                    continue
                judged += 1
                key = (mode, corner, pin["direction"], side)
                margin = limits[1] - value if side == "late" else value - limits[0]
                if key not in margins or margin < margins[key][0]:
                    margins[key] = (margin, name)
                if not ok:
                    over.append(f"{mode} {corner} {name} {side} outside {value:.1f} ps against "
                                f"{limits[1] if side == 'late' else limits[0]:.1f}")
        missing = sorted({pin["slice"] for pin in pins} - timed_slices)
        if missing:
            over.append(f"{mode} {corner}: no timed port on {', '.join(missing)}")
    for (mode, corner, direction, side), (margin, name) in sorted(margins.items()):
        print(f"  {mode:5} {corner:4} {direction:6} {side:5} least margin {margin:7.1f} ps at {name}")
    if not judged:
        over.append("no port was judged")
    results.append(("budgets", not over, "; ".join(over[:10]) + (f" and {len(over) - 10} more" if len(over) > 10 else "")
                    if over else f"{judged} arrivals and requirements within the slice's budgets, "
                                 f"{untimed} untimed pins (tied, open or held)"))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", nargs="?")
    parser.add_argument("--budgets", default="signoff/stu_slice.toml")
    parser.add_argument("--limits", default="signoff/stu_slice.limits.toml")
    parser.add_argument("--expect-failure", metavar="CASE")
    args = parser.parse_args()

    try:
        ports, uncertainty = load_budgets(args.budgets, args.limits)
    except (OSError, ReportError, tomllib.TOMLDecodeError, KeyError) as error:
        print(f"FAIL budgets: {error}")
        return 1

    if args.expect_failure:
        case_path = Path(args.expect_failure)
        case = json.loads(case_path.read_text())
        results = judge_folder(case_path.parent / case["folder"], ports, uncertainty)
        failed = {name for name, passed, _ in results if not passed}
        expected = set(case["failing"])
        if failed != expected:
            print(f"FAIL bad case {case_path}: expected {sorted(expected)} to fail, got {sorted(failed)}")
            return 1
        print(f"PASS bad case {case_path}: {len(failed)} checks fail as they must")
        return 0

    if not args.folder:
        parser.error("name the folder of the flat runs")
    results = judge_folder(args.folder, ports, uncertainty)
    for name, passed, message in results:
        print(f"{'PASS' if passed else 'FAIL'} flat {name}: {message}")
    failures = sum(1 for _, passed, _ in results if not passed)
    print(f"{len(results) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
