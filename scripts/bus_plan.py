#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
from flat_check import CORNERS, MODES, ReportError, budget_for, load_budgets, read_pins, read_summary  # noqa: E402

NEAR_FOR_FAR = {"u_slice2": "u_slice0", "u_slice3": "u_slice1"}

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


def fail(message):
    print(f"bus_plan: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def tcl_setting(path, name):
    match = re.search(rf"^set {name} (\S+)$", read_text(path), re.M)
    if not match:
        fail(f"{path}: no setting of {name}")
    return match.group(1)


def pin_edges(path):
    edges = {}
    for edge, body in re.findall(r"^set (\w+)_pins \{\n(.*?)^\}", read_text(path), re.M | re.S):
        for line in body.splitlines():
            fields = line.replace("{", " ").replace("}", " ").split()
            if fields:
                edges[fields[0]] = edge
    if not edges:
        fail(f"{path}: no pin lists")
    return edges


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# layers as the layout scripts set them
def layers():
    slice_setup = ROOT / "flow/stu_slice/setup.tcl"
    floorplan = read_text(ROOT / "flow/stu_slice/floorplan.tcl")
    south = re.search(r"^place_edge_pins south \$(\w+)", floorplan, re.M)
    if not south or "place_opposite_pins $north_pins" not in floorplan:
        fail("flow/stu_slice/floorplan.tcl: no south or north pin placement")
    return {
        "slice": tcl_setting(slice_setup, "signal_layers").replace("-", " to "),
        "pin": tcl_setting(slice_setup, south.group(1)),
        "top": tcl_setting(ROOT / "flow/fagaras_stu/setup.tcl", "signal_layers").replace("-", " to "),
    }


# margins against the slice budgets, counted as the flat check counts them
def margins(folder, ports, uncertainty):
    worst = {}
    for mode in MODES:
        for corner in CORNERS:
            part = folder / mode / corner
            summary = read_summary(part / "summary.txt")
            if summary["mode"] != mode or summary["corner"] != corner:
                raise ReportError(f"{part}/summary.txt is for {summary['mode']} {summary['corner']}")
            period = float(summary["clk_period_ps"])
            hold_uncertainty, setup_uncertainty = uncertainty[mode]
            for pin in read_pins(part / "slice_pins.tsv"):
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
                where = (pin["pin"], pin["slice"], mode, corner)
                for check, margin in (("setup", None if late is None else limits[1] - late),
                                      ("hold", None if early is None else early - limits[0])):
                    if margin is None:
                        continue
                    key = (base_name(pin["pin"]), check)
                    if key not in worst or margin < worst[key][0]:
                        worst[key] = (margin, where)
    return worst


def least(worst, names, check):
    found = [worst[(name, check)] for name in names if (name, check) in worst]
    if not found:
        fail(f"no timed {check} arrival on {', '.join(names)}")
    return min(found, key=lambda item: item[0])


def cell(entry):
    margin, (pin, slice_name, mode, corner) = entry
    return f"{margin:.1f} ps at ``{pin}`` of ``{slice_name}``, {mode} {corner}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {text}" for text in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("commit", help="commit of the layout that the flat run timed")
    parser.add_argument("--flat", default="build/flat")
    parser.add_argument("--output", default="doc/bus_plan.rst")
    args = parser.parse_args()
    if not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
        fail(f"'{args.commit}' is no commit")

    try:
        ports, uncertainty = load_budgets(ROOT / "signoff/stu_slice.toml", ROOT / "signoff/stu_slice.limits.toml")
        worst = margins(ROOT / args.flat, ports, uncertainty)
    except (OSError, ReportError, KeyError, ValueError) as error:
        fail(str(error))
    layer = layers()
    edges = pin_edges(ROOT / "flow/stu_slice/pin_order.tcl")

    rows = []
    overall = {}
    for bus, names, stations, carried in BUSES:
        found = {edges.get(pin) for pin in edges if base_name(pin) in names}
        if len(found) != 1 or None in found:
            fail(f"{bus}: pins on {sorted(map(str, found))} in the pin file")
        edge = found.pop()
        if carried != "none":
            carried = f"{carried}, ``u_slice0`` for ``u_slice2`` and ``u_slice1`` for ``u_slice3``"
        setup = least(worst, names, "setup")
        hold = least(worst, names, "hold")
        for check, entry in (("setup", setup), ("hold", hold)):
            if check not in overall or entry[0] < overall[check][0]:
                overall[check] = entry
        rows.append([bus, ", ".join(f"``{name}``" for name in names),
                     f"{edge} pins on {layer['pin']}, {layer['slice']} in the slice, {layer['top']} in the top",
                     stations, carried, cell(setup), cell(hold)])

    text = [
        "Slice buses",
        "===========",
        "",
        f"This file is generated by ``scripts/bus_plan.py`` from the flat timing run of the layout "
        f"at commit {args.commit}.",
        "",
        "Each south-edge bus of ``stu_slice`` is registered beside its pins, and in the top below "
        "the column. The buses of a far slice pass one station or return register in the near slice "
        "of its column. The near slice's north pins lie over the far slice's matching south pins, "
        "so each hop across the row channel is a straight wire.",
        "",
        f"The margins are taken against the slice's port budgets in every placement, in both modes and "
        f"at both corners. The least setup margin is {cell(overall['setup'])}, and the least hold "
        f"margin is {cell(overall['hold'])}. "
        "The far slices' unused feedthrough pins are tied or open and carry no timing.",
        "",
    ]
    text += list_table("Slice buses and their least flat margins",
                       ["Bus", "Pins", "Layers", "Stations", "Feedthrough", "Least setup margin",
                        "Least hold margin"], rows)
    output = ROOT / args.output
    output.write_text("\n".join(text) + "\n")
    print(f"wrote {output.relative_to(ROOT)}")


if __name__ == "__main__":
    main()
