#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

LEVELS = ("stu_slice", "fagaras_stu")
DROP_ITEM = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\)")
LOG_DROP = re.compile(r"^Percentage drop\s*:\s*([0-9.]+) %", re.M)


class ReportError(Exception):
    pass


class NoRun(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def share_of(limits_file):
    try:
        limits = tomllib.loads(Path(limits_file).read_text())
        return float(limits["limits"]["ir_drop_pct"])
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        raise ReportError(f"{limits_file}: no [limits] ir_drop_pct ({error})") from None


def read_drops(path):
    """drop of each rail in percent, from the items of a run's ir check"""
    report = json.loads(path.read_text())
    ir = report["checks"].get("ir")
    if ir is None or not ir.get("items"):
        return None
    drops = {}
    for item in ir["items"]:
        if not item["name"].startswith("drop/"):
            continue
        match = DROP_ITEM.match(item["text"])
        if not match:
            raise ReportError(f"{path}: cannot read the item {item['name']}: '{item['text']}'")
        drops[item["name"].split("/", 1)[1]] = float(match.group(1))
    if not drops:
        raise ReportError(f"{path}: the ir check has no drop items")
    figure = ir.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if figure is None or abs(figure - max(drops.values())) > 1e-3:
        raise ReportError(f"{path}: ir_drop_pct {figure} is not the largest drop of {drops}")

    # the tool logs beside the report round to two places and must agree where they exist
    for net, value in drops.items():
        log = path.parent / "ir" / f"{net}.log"
        if log.is_file():
            found = LOG_DROP.search(log.read_text())
            if not found:
                raise ReportError(f"{log}: no 'Percentage drop' line")
            if abs(float(found.group(1)) - value) > 0.006:
                raise ReportError(f"{log}: {found.group(1)} % where the report gives {value} %")
    notes = [note for note in ir.get("notes", []) + report["checks"].get("power", {}).get("notes", [])
             if "estimate" in note]
    return drops, notes


def find_run(level, def_file, reports):
    """the newest run of this level whose ir check read the current final DEF"""
    if not Path(def_file).is_file():
        raise ReportError(f"{def_file} is missing, so no drop of {level} can be matched to its layout")
    current = sha256(def_file)
    name = Path(def_file).name
    stale = []
    matching = []
    for path in reports:
        try:
            report = json.loads(path.read_text())
        except (OSError, json.JSONDecodeError) as error:
            raise ReportError(f"{path}: cannot read ({error})") from None
        if report.get("top") != level:
            continue
        try:
            result = read_drops(path)
        except (KeyError, TypeError) as error:
            raise ReportError(f"{path}: cannot read the ir check ({error})") from None
        if result is None:
            continue
        hashes = [value for key, value in report.get("inputs", {}).items() if Path(key).name == name]
        if current in hashes:
            matching.append((path.stat().st_mtime, path, result))
        else:
            stale.append(str(path))
    if not matching:
        if stale:
            raise NoRun(f"no sign-off run of {level} has judged the current {name}; "
                              f"older layouts only: {', '.join(stale)}")
        raise NoRun(f"the sign-off of {level} has not run its ir check")
    _, path, (drops, notes) = max(matching, key=lambda entry: entry[0])
    return path, drops, notes


def judge(reports, defs, shares, total):
    results = []
    found = {}
    for level in LEVELS:
        try:
            found[level] = find_run(level, defs[level], reports)
        except NoRun as error:
            results.append((level, False, str(error)))

    rails = sorted(set().union(*(drops for _, drops, _ in found.values())))
    for level, (path, drops, _) in found.items():
        for rail in rails:
            if rail not in drops:
                results.append((f"{level}/{rail}", False, f"{path} has no drop for {rail}"))
                continue
            results.append((f"{level}/{rail}", drops[rail] <= shares[level],
                            f"{drops[rail]:.3f} % (share at most {shares[level]:g} %)"))
    if len(found) < len(LEVELS):
        return results, found

    for rail in rails:
        values = [found[level][1].get(rail) for level in LEVELS]
        if None in values:
            continue
        summed = sum(values)
        results.append((f"sum/{rail}", summed <= total,
                        f"{summed:.3f} % = {' + '.join(f'{value:.3f}' for value in values)} (at most {total:g} %)"))
    return results, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="*", type=Path, help="report.json of sign-off runs")
    parser.add_argument("--slice-def")
    parser.add_argument("--top-def")
    parser.add_argument("--slice-limits", default="signoff/stu_slice.limits.toml")
    parser.add_argument("--top-limits", default="signoff/fagaras_stu.limits.toml")
    parser.add_argument("--total-pct", type=float, required=True)
    parser.add_argument("--expect-failure", metavar="CASE")
    args = parser.parse_args()

    try:
        shares = {"stu_slice": share_of(args.slice_limits), "fagaras_stu": share_of(args.top_limits)}
    except ReportError as error:
        print(f"FAIL ir: {error}")
        return 1
    if abs(sum(shares.values()) - args.total_pct) > 1e-9:
        print(f"FAIL ir: the shares {shares} do not add up to {args.total_pct:g} %")
        return 1

    if args.expect_failure:
        case_path = Path(args.expect_failure)
        case = json.loads(case_path.read_text())
        folder = case_path.parent
        defs = {level: folder / case["defs"][level] for level in LEVELS}
        try:
            results, _ = judge([folder / report for report in case["reports"]], defs, shares, args.total_pct)
            failed = {name for name, passed, _ in results if not passed}
        except ReportError as error:
            print(f"bad case {case_path}: {error}")
            failed = {"read"}
        if failed != set(case["failing"]):
            print(f"FAIL bad case {case_path}: expected {sorted(case['failing'])} to fail, got {sorted(failed)}")
            return 1
        print(f"PASS bad case {case_path}: {', '.join(sorted(failed))} failed, as expected")
        return 0

    if not (args.slice_def and args.top_def):
        parser.error("name the final DEF of both levels")
    try:
        results, found = judge(args.reports, {"stu_slice": args.slice_def, "fagaras_stu": args.top_def},
                               shares, args.total_pct)
    except ReportError as error:
        print(f"FAIL ir: {error}")
        return 1
    for level, (path, _, notes) in found.items():
        print(f"{level}: {path}")
        for note in notes:
            print(f"  note: {note}")
    for name, passed, message in results:
        print(f"{'PASS' if passed else 'FAIL'} ir {name}: {message}")
    print("The drops are estimates: the SRAMs have only a typical power figure.")
    failures = sum(1 for _, passed, _ in results if not passed)
    print(f"{'FAIL' if failures else 'PASS'} ir: {len(results) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
