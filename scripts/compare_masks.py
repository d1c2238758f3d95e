#!/usr/bin/env python3
import argparse
import json
import multiprocessing
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

WIRING = re.compile(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW) (\S+) (?:TAPER |TAPERRULE \S+ |STYLE \d+ |MASK \d+ )*"
                    r"((?:\( [^)]* \) ?)+)?(\w+)?")
LAYER_MAP = re.compile(r"'([\w.]+) : (\d+)/(\d+)'")


class MaskError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise MaskError(f"{path}: unreadable ({error})") from None


# kit's names of the GDS layers
def display_names(path):
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise MaskError(f"{path}: unreadable ({error})") from None
    for item in root.iter("properties"):
        source = item.findtext("source") or ""
        found = re.match(r"(\d+)/(\d+)@", source)
        name = item.findtext("name") or ""
        if found and name:
            names[(int(found.group(1)), int(found.group(2)))] = re.sub(r"^\d+\s*/\s*\d+\s+", "", name).strip()
    return names


def technology_names(path):
    """GDS layer of each LEF layer name, from the reader's layer map in the technology file"""
    found = LAYER_MAP.findall(read_text(path))
    if not found:
        raise MaskError(f"{path}: no layer map")
    return {(int(layer), int(datatype)): name for name, layer, datatype in found}


def lef_layers(path):
    """LEF layers in stack order with their types, and the layers of each via"""
    order = []
    types = {}
    vias = {}
    via = None
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and via is None and not line.startswith(" "):
            order.append(words[1])
        elif len(words) >= 2 and words[0] == "TYPE" and order and words[1].rstrip(";") in ("CUT", "ROUTING"):
            types.setdefault(order[-1], words[1].rstrip(";"))
        elif len(words) >= 2 and words[0] == "VIA" and not line.startswith(" "):
            via = words[1]
            vias[via] = set()
        elif via is not None and len(words) >= 2 and words[0] == "LAYER":
            vias[via].add(words[1])
        elif via is not None and words[:2] == ["END", via]:
            via = None
    if not order or not vias:
        raise MaskError(f"{path}: no layers or no vias")
    return order, types, vias


def router_layers(def_path, vias, types, order):
    """wire layers, vias and the lowest cut layer of the signal routing in a DEF"""
    text = read_text(def_path)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    defined = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    if nets is None:
        raise MaskError(f"{def_path}: no NETS section")
    own = {}
    for statement in (defined.group(1).split(";") if defined else []):
        words = statement.split()
        if len(words) > 1:
            own[words[1]] = set(re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)[0]) \
                if "+ LAYERS" in statement else set(re.findall(r"\+ RECT (\S+)", statement))
    wires = set()
    used = set()
    for layer, points, via in WIRING.findall(nets.group(1)):
        if via and via != "RECT":
            used.add(via)
        elif points and points.count("(") > 1:
            wires.add(layer)
    unknown = sorted(via for via in used if via not in vias and via not in own)
    if unknown or not used:
        raise MaskError(f"{def_path}: vias {unknown or 'none'} are not defined")
    cuts = {layer for via in used for layer in vias.get(via, own.get(via, set())) if types.get(layer) == "CUT"}
    if not cuts:
        raise MaskError(f"{def_path}: the routing has no cut layer")
    first_cut = min(cuts, key=order.index)
    return sorted(wires, key=order.index), sorted(used), first_cut


# layers compared in worker processes, each with both layouts read once
LAYOUTS = {}


def load(paths, top):
    for key, path in zip(("old", "new"), paths):
        layout = db.Layout()
        layout.read(str(path))
        if layout.cell(top) is None:
            raise MaskError(f"{path} has no cell {top}")
        LAYOUTS[key] = layout
    LAYOUTS["top"] = top


def flat(layout, key, top):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    return db.Region(layout.cell(top).begin_shapes_rec(index))


def compare_layer(key):
    old, new, top = LAYOUTS["old"], LAYOUTS["new"], LAYOUTS["top"]
    before, after = flat(old, key, top), flat(new, key, top)
    difference = before ^ after
    return key, before.count(), after.count(), difference.count(), difference.area() * old.dbu * old.dbu


def layers_of(paths):
    keys = set()
    for path in paths:
        layout = db.Layout()
        layout.read(str(path))
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    return sorted(keys)


def compare(paths, top, jobs):
    keys = layers_of(paths)
    with multiprocessing.get_context("fork").Pool(jobs, initializer=load, initargs=(paths, top)) as pool:
        return pool.map(compare_layer, keys)


def judge(results, base, names):
    lines = []
    failed = []
    changed = []
    for key, before, after, pieces, area in results:
        kind = "base" if key in base else "routed"
        equal = pieces == 0
        if not equal and kind == "base":
            failed.append(key)
        elif not equal:
            changed.append(key)
        counts = f"{before} and {after} shapes"
        plural = "piece differs" if pieces == 1 else "pieces differ"
        detail = f"{counts}, the same geometry" if equal else f"{counts}, {pieces} {plural}, {area:.4f} um2"
        lines.append(f"{'equal' if equal else 'changed':8} {key[0]:>3}/{key[1]:<3} {names.get(key, 'unnamed'):18} "
                     f"{kind:6} {detail}")
    return lines, failed, changed


def add_shape(source, target, case):
    layout = db.Layout()
    layout.read(str(source))
    cell = layout.cell(case["cell"])
    if cell is None:
        raise MaskError(f"{source} has no cell {case['cell']}")
    index = layout.layer(*case["layer"])
    cell.shapes(index).insert(db.DBox(*case["box_um"]))
    layout.write(str(target))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="GDS of the released layout")
    parser.add_argument("new", help="GDS of the ECO layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the ECO layout")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--technology", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--properties", required=True, help="KLayout layer properties with the kit's names")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--expect-failure", metavar="CASE", help="add a shape to a copy of the new GDS")
    parser.add_argument("--work", help="folder for the broken copy")
    arguments = parser.parse_args()

    try:
        names = display_names(arguments.properties)
        mapped = technology_names(arguments.technology)
        order, types, vias = lef_layers(arguments.lef)
        wires, used, first_cut = router_layers(arguments.def_file, vias, types, order)
        for path in (arguments.old, arguments.new):
            if not Path(path).is_file():
                raise MaskError(f"{path} is missing")
    except MaskError as error:
        print(f"FAIL masks: {error}")
        return 1

    # a layer is routed when the layer map names it after a LEF layer at or above the router's
    # lowest cut layer, with its pin and label purposes; every other layer belongs to the cells
    routed_names = set(order[order.index(first_cut):])
    keys = layers_of([arguments.old, arguments.new])
    base = {key for key in keys if mapped.get(key, "").split(".")[0] not in routed_names}
    for key in keys:
        names.setdefault(key, mapped.get(key, "unnamed"))

    new = Path(arguments.new)
    if arguments.expect_failure:
        if not arguments.work:
            parser.error("--expect-failure needs --work")
        try:
            case = json.loads(read_text(arguments.expect_failure))
            copy = Path(arguments.work) / new.name
            copy.parent.mkdir(parents=True, exist_ok=True)
            add_shape(new, copy, case)
        except (MaskError, ValueError, KeyError) as error:
            print(f"FAIL bad case {arguments.expect_failure}: {error}")
            return 1
        lines, failed, _ = judge(compare([arguments.old, copy], arguments.top, arguments.jobs), base, names)
        expected = [tuple(case["layer"])]
        if failed != expected:
            print(f"FAIL bad case {arguments.expect_failure}: expected base layer {expected} to fail, got {failed}")
            return 1
        print(f"PASS bad case {arguments.expect_failure}: the shape added on {names.get(expected[0])} fails it alone")
        print("    " + next(line for line in lines if line.startswith("changed") and f" {names[expected[0]]} " in line))
        return 0

    print(f"router: wires on {', '.join(wires)}, vias {', '.join(used)}; lowest cut layer {first_cut}, so the "
          f"base layers are those below it: {', '.join(order[:order.index(first_cut)])} and the layers of no LEF layer")
    lines, failed, changed = judge(compare([arguments.old, new], arguments.top, arguments.jobs), base, names)
    print("\n".join(lines))
    routed = len(keys) - len(base)
    print(f"{'FAIL' if failed else 'PASS'} masks: {len(base) - len(failed)} of {len(base)} base layers equal, "
          f"{len(changed)} of {routed} routed layers changed"
          + (f"; changed base layers {', '.join(names[key] for key in failed)}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL the mask comparison could not run: {error!r}")
        sys.exit(1)
