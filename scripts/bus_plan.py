#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
from flat_check import CORNERS, MODES, ReportError, budget_for, load_budgets, read_pins, read_summary  # noqa: E402

NEAR_FOR_FAR = {"u_slice2": "u_slice0", "u_slice3": "u_slice1"}
WIRE_COLUMNS = ["design", "slice", "pin", "net", "layer", "length_um"]
PARTS = ("slice", "top", "row channel")

# bus, pins, stations, feedthrough
BUSES = [
    ("header bus", ["hdr_valid", "hdr_data"],
     "column register of ``u_dispatch``, then ``u_queue``. Bit 1 passes ``u_header_station`` "
     "of the near slice on its way to the far slice's ``u_queue``",
     "bit 1 and the data for the far slice"),
    ("header credit", ["hdr_credit"],
     "credit register of ``u_queue``, then the counter of the slice in ``u_dispatch``. "
     "Bit 1 comes from the far slice through the return register of the near slice",
     "bit 1 for the far slice"),
    ("own copies", ["copy_valid", "copy_link", "copy_da_enable", "copy_da_index", "copy_data"],
     "copy output register S8 of ``u_rewriter``, then ``g_buffer[s].u_buffer``",
     "none"),
    ("own copy credit", ["copy_credit"],
     "credit register of ``g_buffer[s].u_buffer``, then the credit counter of ``u_walker``",
     "none"),
    ("passed copies", ["pass_valid", "pass_link", "pass_da_enable", "pass_da_index", "pass_data"],
     "S8 of the far slice, ``u_copy_station`` of the near slice, then the far slice's "
     "``g_buffer[s].u_buffer``",
     "the far slice's copies"),
    ("passed copy credit", ["pass_credit"],
     "credit register of the far slice's egress buffer, return register of the near slice, "
     "then ``u_walker`` of the far slice",
     "the far slice's copy credit"),
    ("configuration", ["cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata"],
     "configuration registers of ``u_config_master``, then ``u_config``. Bit 1 passes "
     "``u_config_station`` of the near slice on its way to the far slice's ``u_config``",
     "bit 1 and the data for the far slice"),
    ("configuration answer", ["cfg_ack", "cfg_rdata"],
     "answer of ``u_config``, merged with the far slice's answer from the return register "
     "of the near slice, then ``u_config_master``",
     "the far slice's answer"),
    ("header feedthrough", ["north_hdr_valid", "north_hdr_data", "north_hdr_credit"],
     "``u_header_station`` out to the far slice's ``hdr_valid[0]`` and ``hdr_data``, "
     "and the far slice's ``hdr_credit[0]`` in to the return register",
     "the far slice's headers and header credit"),
    ("copy feedthrough", ["north_copy_valid", "north_copy_link", "north_copy_da_enable",
                          "north_copy_da_index", "north_copy_data", "north_copy_credit"],
     "the far slice's S8 in to ``u_copy_station``, and the return register of ``pass_credit`` "
     "out to the far slice's ``copy_credit``",
     "the far slice's copies and copy credit"),
    ("configuration feedthrough", ["north_cfg_valid", "north_cfg_write", "north_cfg_addr",
                                   "north_cfg_wdata", "north_cfg_ack", "north_cfg_rdata"],
     "``u_config_station`` out to the far slice's ``cfg_*`` inputs, and the far slice's "
     "answer in to the return register",
     "the far slice's accesses and answers"),
]
BUS_OF = {name: bus for bus, names, _, _ in BUSES for name in names}


class PlanError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise PlanError(f"{path} is missing")
    return path.read_text()


def tcl_setting(path, name):
    match = re.search(rf"^set {name} (\S+)$", read_text(path), re.M)
    if not match:
        raise PlanError(f"{path}: no setting of {name}")
    return match.group(1)


def pin_edges(path):
    edges = {}
    for edge, body in re.findall(r"^set (\w+)_pins \{\n(.*?)^\}", read_text(path), re.M | re.S):
        for line in body.splitlines():
            fields = line.replace("{", " ").replace("}", " ").split()
            if fields:
                edges[fields[0]] = edge
    if not edges:
        raise PlanError(f"{path}: no pin lists")
    return edges


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# pin layer and routing layers as the layout scripts set them
def layer_settings():
    slice_setup = ROOT / "flow/stu_slice/setup.tcl"
    floorplan = read_text(ROOT / "flow/stu_slice/floorplan.tcl")
    south = re.search(r"^place_edge_pins south \$(\w+)", floorplan, re.M)
    if not south or "place_opposite_pins $north_pins" not in floorplan:
        raise PlanError("flow/stu_slice/floorplan.tcl: no south or north pin placement")
    return {
        "pin": tcl_setting(slice_setup, south.group(1)),
        "slice": tcl_setting(slice_setup, "signal_layers").replace("-", " to "),
        "top": tcl_setting(ROOT / "flow/fagaras_stu/setup.tcl", "signal_layers").replace("-", " to "),
    }


def read_wires(path, design):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != WIRE_COLUMNS:
        raise PlanError(f"{path}: unknown header")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(WIRE_COLUMNS) or fields[0] != design:
                raise ValueError
            length = float(fields[5])
        except ValueError:
            raise PlanError(f"{path}:{number}: cannot read '{line}'") from None
        if base_name(fields[2]) not in BUS_OF:
            raise PlanError(f"{path}:{number}: pin {fields[2]} belongs to no bus")
        rows.append({"slice": fields[1], "pin": fields[2], "net": fields[3], "layer": fields[4],
                     "length": length})
    if not rows:
        raise PlanError(f"{path}: no nets")
    return rows


# each bus's nets and their length by layer, in one slice, in the top between the slices and
# the top's registers, and across the row channel
def wire_lengths(slice_rows, top_rows):
    lengths = {(bus, part): {} for bus, _, _, _ in BUSES for part in PARTS}
    nets = {(bus, part): set() for bus, _, _, _ in BUSES for part in PARTS}

    ends = {}
    for row in top_rows:
        ends.setdefault(row["net"], set()).add((row["slice"], row["pin"]))
    hops = {}
    for net, pins in ends.items():
        near = {(slice_name, pin) for slice_name, pin in pins
                if slice_name in NEAR_FOR_FAR.values() and pin.startswith("north_")}
        if not near:
            continue
        near_slice, near_pin = sorted(near)[0]
        far = {slice_name for slice_name, _ in pins} - {near_slice}
        if len({slice_name for slice_name, _ in near}) > 1 or \
                any(NEAR_FOR_FAR.get(slice_name) != near_slice for slice_name in far):
            raise PlanError(f"net {net} joins {', '.join(sorted(f'{s}/{p}' for s, p in pins))}")
        hops[net] = BUS_OF[base_name(near_pin)]

    for part, rows in (("slice", slice_rows), ("top", top_rows)):
        seen = set()
        for row in rows:
            if part == "top" and row["net"] in hops:
                key = (hops[row["net"]], "row channel")
            else:
                key = (BUS_OF[base_name(row["pin"])], part)
            if (key, row["net"], row["layer"]) in seen:
                continue
            seen.add((key, row["net"], row["layer"]))
            nets[key].add(row["net"])
            if row["layer"] != "-":
                lengths[key][row["layer"]] = lengths[key].get(row["layer"], 0.0) + row["length"]

    for bus, _, _, _ in BUSES:
        if not nets[(bus, "slice")]:
            raise PlanError(f"{bus}: no nets in the slice")
        if not nets[(bus, "top")] and not nets[(bus, "row channel")]:
            raise PlanError(f"{bus}: no nets in the top")
    return lengths, nets


def flat_reports(folder):
    reports = {}
    digest = hashlib.sha256()
    for mode in MODES:
        for corner in CORNERS:
            part = folder / mode / corner
            summary = read_summary(part / "summary.txt")
            if summary["mode"] != mode or summary["corner"] != corner:
                raise PlanError(f"{part}/summary.txt is for {summary['mode']} {summary['corner']}")
            pins = read_pins(part / "slice_pins.tsv")
            if "slack_max" not in pins[0]:
                raise PlanError(f"{part}/slice_pins.tsv has no slack columns, so the flat timing must run again")
            reports[(mode, corner)] = (summary, pins)
            for name in ("summary.txt", "slice_pins.tsv"):
                digest.update((part / name).read_bytes())
    return reports, digest.hexdigest()[:12]


# worst slack of each bus pin, and its margin against the slice budget, counted as the flat
# check counts it
def worst_timing(reports, ports, uncertainty):
    worst = {}

    def keep(name, kind, value, where):
        key = (BUS_OF[name], kind)
        if value is not None and (key not in worst or value < worst[key][0]):
            worst[key] = (value, where)

    for (mode, corner), (summary, pins) in reports.items():
        period = float(summary["clk_period_ps"])
        hold_uncertainty, setup_uncertainty = uncertainty[mode]
        for pin in pins:
            name = base_name(pin["pin"])
            if name not in BUS_OF:
                continue
            where = (pin["pin"], pin["slice"], mode, corner)
            keep(name, "setup slack", pin["slack_max"], where)
            keep(name, "hold slack", pin["slack_min"], where)
            limits = budget_for(ports, pin["pin"], pin["direction"], mode)
            if limits is None:
                continue
            if pin["direction"] == "input":
                late = None if pin["late"] is None else pin["late"] - pin["reference_late"]
                early = None if pin["early"] is None else pin["early"] - pin["reference_early"]
            else:
                late = None if pin["late"] is None else \
                    period + pin["reference_early"] - setup_uncertainty - pin["late"]
                early = None if pin["early"] is None else \
                    pin["reference_late"] + hold_uncertainty - pin["early"]
            keep(name, "setup margin", None if late is None else limits[1] - late, where)
            keep(name, "hold margin", None if early is None else early - limits[0], where)

    for bus, _, _, _ in BUSES:
        for kind in ("setup slack", "hold slack", "setup margin", "hold margin"):
            if (bus, kind) not in worst:
                raise PlanError(f"{bus}: no {kind}")
    return worst


def cell(entry):
    value, (pin, slice_name, mode, corner) = entry
    return f"{value:.1f} ps at ``{pin}`` of ``{slice_name}``, {mode} {corner}"


def layer_number(name):
    return int(name[1:]) if name[1:].isdigit() else 0


def layer_span(layers):
    ordered = sorted(layers, key=layer_number)
    if not ordered:
        return "none"
    return ordered[0] if len(ordered) == 1 else f"{ordered[0]} to {ordered[-1]}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {text}" if text else "     -" for text in row[1:])
    return lines + [""]


def bus_plan(commit, flat, slice_wires, top_wires, budgets="signoff/stu_slice.toml",
             limits="signoff/stu_slice.limits.toml", title="Slice buses", budget_section="Slice port budgets"):
    try:
        ports, uncertainty = load_budgets(ROOT / budgets, ROOT / limits)
        reports, digest = flat_reports(flat)
        worst = worst_timing(reports, ports, uncertainty)
    except (OSError, ReportError, KeyError, ValueError) as error:
        raise PlanError(str(error)) from None
    lengths, nets = wire_lengths(read_wires(slice_wires, "stu_slice"), read_wires(top_wires, "fagaras_stu"))
    layers = layer_settings()
    edges = pin_edges(ROOT / "flow/stu_slice/pin_order.tcl")

    bus_rows = []
    wire_rows = []
    timing_rows = []
    used = sorted({layer for table in lengths.values() for layer in table}, key=layer_number)
    for bus, names, stations, carried in BUSES:
        found = {edges.get(pin) for pin in edges if base_name(pin) in names}
        if len(found) != 1 or None in found:
            raise PlanError(f"{bus}: pins on {sorted(map(str, found))} in the pin file")
        edge = found.pop()
        if carried != "none":
            carried = f"{carried}, ``u_slice0`` for ``u_slice2`` and ``u_slice1`` for ``u_slice3``"
        top_layers = set(lengths[(bus, "top")]) | set(lengths[(bus, "row channel")])
        bus_rows.append([bus, ", ".join(f"``{name}``" for name in names),
                         f"{edge} pins on {layers['pin']}, {layer_span(lengths[(bus, 'slice')])} in the slice, "
                         f"{layer_span(top_layers)} in the top",
                         stations, carried])
        for part in PARTS:
            if not nets[(bus, part)]:
                continue
            table = lengths[(bus, part)]
            wire_rows.append([bus, part, f"{len(nets[(bus, part)]):,}"]
                             + [f"{table[layer]:,.1f}" if layer in table else "" for layer in used]
                             + [f"{sum(table.values()):,.1f}"])
        timing_rows.append([bus] + [cell(worst[(bus, kind)]) for kind in
                                    ("setup slack", "hold slack", "setup margin", "hold margin")])

    def overall(kind):
        return cell(min((worst[(bus, kind)] for bus, _, _, _ in BUSES), key=lambda entry: entry[0]))

    flat_name = flat.relative_to(ROOT) if flat.is_relative_to(ROOT) else flat
    text = [
        title,
        "=" * len(title),
        "",
        f"This file is generated by ``scripts/bus_plan.py`` (``make bus-plan``) from the routed final "
        f"layouts of both levels at commit {commit} and from their flat timing run in ``{flat_name}``, "
        f"whose reports have the digest {digest}.",
        "",
        "Each south-edge bus of ``stu_slice`` is registered beside its pins, and in the top below "
        "the column. The buses of a far slice pass one station or return register in the near slice "
        "of its column. The near slice's north pins lie over the far slice's matching south pins, "
        "so each hop across the row channel is a straight wire.",
        "",
    ]
    text += list_table("Slice buses", ["Bus", "Pins", "Layers used", "Stations", "Feedthrough"], bus_rows)
    text += [
        "Wires",
        "-----",
        "",
        "The lengths are those of the routed wires' centre lines, in um by layer. In the slice they "
        "cover each bus pin's nets as far as the first register, and are given for one slice, since the "
        "four placements share one layout. In the top they cover the nets between the four slices' "
        "pins and the top's registers. The row channel holds the hops from a near slice's north pins "
        "to the far slice's south pins, which are counted with the near slice's feedthrough bus. "
        "A net reached from several pins of a bus is counted once for it. The tie cells' nets on the "
        "far slices' unused inputs are not counted. "
        f"The slice routes signals on {layers['slice']} and the top on {layers['top']}.",
        "",
    ]
    text += list_table("Routed wire length of each bus (um)", ["Bus", "Part", "Nets"] + used + ["Total"],
                       wire_rows)
    text += [
        "Timing",
        "------",
        "",
        "A pin's slack is that of the worst flat path through it. The margins are taken against the "
        f"slice's port budgets (Plan, section {budget_section}). Both are taken in every placement, "
        f"in both modes and at both corners. The worst setup slack is {overall('setup slack')}, and "
        f"the worst hold slack is {overall('hold slack')}. The least setup margin is "
        f"{overall('setup margin')}, and the least hold margin is {overall('hold margin')}. "
        "The far slices' unused feedthrough pins are tied or open and carry no timing.",
        "",
    ]
    text += list_table("Worst flat slack and least margin of each bus",
                       ["Bus", "Worst setup slack", "Worst hold slack", "Least setup margin",
                        "Least hold margin"], timing_rows)
    return "\n".join(text).rstrip("\n") + "\n"


# every case must end as it names, the good one with a plan and each bad one with its error
def expect_failure(case_path):
    cases = json.loads(case_path.read_text())["cases"]
    failed = 0
    for case in cases:
        folder = case_path.parent
        try:
            bus_plan("0000000", folder / case["flat"], folder / case["slice_wires"], folder / case["top_wires"])
            outcome = None
        except PlanError as error:
            outcome = str(error)
        expected = case["error"]
        if expected is None and outcome is None or \
                expected is not None and outcome is not None and expected in outcome:
            print(f"PASS bus plan case '{case['name']}': {outcome or 'plan made'}")
        else:
            failed += 1
            print(f"FAIL bus plan case '{case['name']}': expected {expected or 'a plan'}, got {outcome or 'a plan'}")
    if not cases:
        print(f"FAIL bad case {case_path}: no cases")
        return 1
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("commit", nargs="?", help="commit of the layout that the flat run timed")
    parser.add_argument("--flat", default="build/flat")
    parser.add_argument("--slice-wires", default="build/bus_plan/stu_slice_wires.tsv")
    parser.add_argument("--top-wires", default="build/bus_plan/fagaras_stu_wires.tsv")
    parser.add_argument("--output", default="doc/bus_plan.rst")
    parser.add_argument("--budgets", default="signoff/stu_slice.toml", help="the slice's sign-off configuration")
    parser.add_argument("--limits", default="signoff/stu_slice.limits.toml")
    parser.add_argument("--title", default="Slice buses")
    parser.add_argument("--budget-section", default="Slice port budgets", help="the plan's section that derives the budgets")
    parser.add_argument("--expect-failure", metavar="CASE")
    args = parser.parse_args()

    if args.expect_failure:
        return expect_failure(Path(args.expect_failure))
    if not args.commit or not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
        print(f"bus_plan: '{args.commit}' is no commit", file=sys.stderr)
        return 1
    try:
        text = bus_plan(args.commit, ROOT / args.flat, ROOT / args.slice_wires, ROOT / args.top_wires,
                        args.budgets, args.limits, args.title, args.budget_section)
    except PlanError as error:
        print(f"bus_plan: {error}", file=sys.stderr)
        return 1
    output = ROOT / args.output
    output.write_text(text)
    print(f"wrote {output.relative_to(ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
