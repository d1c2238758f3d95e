#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_LEFS = [PLATFORM / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "R", "SL")]
MACRO_LEFS = [PLATFORM / "lef" / f"{name}.lef" for name in ("fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64")]

TARGETS = {
    "stu_slice": {"utilization": 53.0, "top_layer": "M6", "supply_layer": "M6", "chains": 8},
    "fagaras_stu": {"utilization": 48.0, "top_layer": "M7", "supply_layer": "M9", "chains": 8},
}
UTILIZATION_TOLERANCE = 1.5
ROW_HEIGHT = 0.27
MAXIMUM_CHANNEL = 12.0
PENDING = Path(__file__).resolve().parents[1] / "signoff" / "pending"
PARTITION = "stu_slice"
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]


class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.block = False
        self.pins = {}


def read_lef(path, masters):
    master = None
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = Master(words[1])
            masters[master.name] = master
        elif master is None:
            continue
        elif words[0] == "CLASS" and len(words) > 1:
            master.block = master.block or (words[1] == "BLOCK" and pin is None)
        elif words[0] == "SIZE":
            master.width, master.height = float(words[1]), float(words[3])
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "rects": []}
            master.pins[words[1]] = pin
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["rects"].append(tuple(float(value) for value in words[1:5]))
        elif words[0] == "END" and len(words) > 1:
            if pin is not None and words[1] == pin["name"]:
                pin = None
            elif words[1] == master.name:
                master = None


def transform(master, orient, x, y, point):
    px, py = point
    w, h = master.width, master.height
    return {
        "N": (x + px, y + py),
        "S": (x + w - px, y + h - py),
        "FN": (x + w - px, y + py),
        "FS": (x + px, y + h - py),
    }[orient]


class Design:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(value) / self.units for value in
               re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = tuple(die)
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
            x, y, count, _, step, _ = (float(value) for value in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
            if place is None:
                self.components[words[1]] = (words[2], None, None, None)
                continue
            x, y = float(place.group(1)) / self.units, float(place.group(2)) / self.units
            self.components[words[1]] = (words[2], x, y, place.group(3))
        self.pins = {}
        for statement in self.section(text, "PINS"):
            words = statement.split()
            use = re.search(r"\+ USE (\S+)", statement)
            layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
            if layer is None or place is None:
                continue
            x = (float(place.group(1)) + (float(layer.group(2)) + float(layer.group(4))) / 2) / self.units
            y = (float(place.group(2)) + (float(layer.group(3)) + float(layer.group(5))) / 2) / self.units
            self.pins[words[1]] = {"use": use.group(1) if use else "SIGNAL", "layer": layer.group(1), "x": x, "y": y,
                                   "layers": set(re.findall(r"\+ LAYER (\S+)", statement))}
        self.nets = {}
        self.net_of = {}
        for statement in self.section(text, "NETS"):
            name = statement.split()[1]
            members = re.findall(r"\( (\S+) (\S+) \)", statement)
            self.nets[name] = members
            for member in members:
                self.net_of[member] = name

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if match is None:
            return []
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]

    # rows cut by macros no longer show the core's edge, so the macros count toward it
    def core(self, masters):
        if not self.rows:
            return self.die
        boxes = [(row[0], row[1], row[2], row[1] + ROW_HEIGHT) for row in self.rows]
        for name, (master_name, x, y, orient) in self.components.items():
            if x is not None and masters[master_name].block and master_name != PARTITION:
                boxes.append(self.bbox(name, masters))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def bbox(self, name, masters):
        master_name, x, y, orient = self.components[name]
        master = masters[master_name]
        if orient in ("N", "S", "FN", "FS"):
            return (x, y, x + master.width, y + master.height)
        return (x, y, x + master.height, y + master.width)


def flow_setting(setup, name):
    match = re.search(rf"^set {name} (\S+)", Path(setup).read_text(), re.M)
    if match is None:
        raise ValueError(f"{setup} sets no {name}")
    return match.group(1)


def layer_number(name):
    return int(name[1:])


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


class Checker:
    def __init__(self, level, masters):
        self.level = level
        self.masters = masters
        self.results = []

    def record(self, name, passed, detail):
        self.results.append((name, passed, detail))
        print(f"{'PASS' if passed else 'FAIL'} {self.level} {name}: {detail}")

    def utilization(self, design, spare_area=0.0):
        core = design.core(self.masters)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        cells = macros = 0.0
        hull = None
        for name, (master_name, x, y, orient) in design.components.items():
            master = self.masters[master_name]
            if master_name == PARTITION:
                box = design.bbox(name, self.masters)
                hull = box if hull is None else (min(hull[0], box[0]), min(hull[1], box[1]),
                                                 max(hull[2], box[2]), max(hull[3], box[3]))
            elif master.block:
                macros += master.width * master.height
            elif not master_name.startswith(("FILLER", "DECAP")):
                cells += master.width * master.height
        placeable = core_area
        if hull is not None:
            placeable -= (min(hull[2], core[2]) - max(hull[0], core[0])) * (hull[3] - hull[1])
        value = 100.0 * (cells + macros) / placeable
        target = TARGETS[self.level]["utilization"]
        if not spare_area:
            self.record("utilization", abs(value - target) <= UTILIZATION_TOLERANCE,
                        f"{value:.1f}% of {placeable:.0f} um2 against {target:.0f}% +/- {UTILIZATION_TOLERANCE}")
            return
        # spare cells are placed after the floorplan, so the placed layout gives their area
        spared = value + 100.0 * spare_area / placeable
        self.record("utilization", max(abs(value - target), abs(spared - target)) <= UTILIZATION_TOLERANCE,
                    f"{value:.1f}% of {placeable:.0f} um2, {spared:.1f}% with {spare_area:.1f} um2 of spare cells, "
                    f"against {target:.0f}% +/- {UTILIZATION_TOLERANCE}")

    def keepouts(self, design, halo):
        blocks = []
        for name, (master_name, x, y, orient) in design.components.items():
            if self.masters[master_name].block and x is not None:
                box = design.bbox(name, self.masters)
                margin = 0.0 if master_name == PARTITION else halo
                blocks.append((name, (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)))
        intruders = []
        for name, (master_name, x, y, orient) in design.components.items():
            if self.masters[master_name].block or x is None:
                continue
            box = design.bbox(name, self.masters)
            for block, area in blocks:
                if overlaps(box, area):
                    intruders.append(f"{name} in {block}")
                    break
        self.record("keep-outs", not intruders,
                    f"{len(intruders)} cells inside a macro halo or a partition" +
                    (f", first {intruders[0]}" if intruders else f" ({len(blocks)} blocks, halo {halo} um)"))

    def channels(self, design):
        boxes = {name: design.bbox(name, self.masters) for name, item in design.components.items()
                 if item[0] == PARTITION}
        if sorted(boxes) != SLICES:
            self.record("channels", False, f"expected {SLICES}, found {sorted(boxes)}")
            return
        column = boxes["u_slice1"][0] - boxes["u_slice0"][2]
        row = boxes["u_slice2"][1] - boxes["u_slice0"][3]
        passed = 0 < column <= MAXIMUM_CHANNEL and 0 < row <= MAXIMUM_CHANNEL
        self.record("channels", passed, f"column channel {column:.3f} um, row channel {row:.3f} um, "
                    f"at most {MAXIMUM_CHANNEL} um")

    def expected_edge(self, pin):
        if self.level == "stu_slice":
            if pin.startswith("north_"):
                return "north"
            if re.match(r"(clk|rst|scan_|test_mode)", pin):
                return "east"
            return "south"
        if pin.startswith("reg_"):
            return "west"
        if re.match(r"(scan_|test_mode)", pin):
            return "east"
        return "south"

    def pin_sides(self, design):
        x0, y0, x1, y1 = design.die
        wrong = []
        for name, pin in design.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
            edge = min(distances, key=distances.get)
            if edge != self.expected_edge(re.sub(r"\\", "", name)):
                wrong.append(f"{name} on {edge}")
        self.record("pin sides", not wrong, f"{len(wrong)} pins off their edge" + (f", first {wrong[0]}" if wrong else
                    f" ({len(design.pins)} pins)"))

    def opposite_pins(self, design):
        missing = []
        for name, pin in design.pins.items():
            match = re.match(r"north_(\w+?)(\[\d+\])?$", name)
            if not match:
                continue
            own, index = match.groups()
            partner = f"{own}[0]" if own in ("hdr_valid", "hdr_credit", "cfg_valid") else own + (index or "")
            other = design.pins.get(partner)
            if other is None or abs(other["x"] - pin["x"]) > 0.001 or other["layer"] != pin["layer"]:
                missing.append(f"{name} against {partner}")
        self.record("opposite pins", not missing, f"{len(missing)} north pins not opposite their partner" +
                    (f", first {missing[0]}" if missing else ""))

    def link_order(self, design):
        order = []
        for k in range(32):
            for bus in ("ingress_data", "egress_a_data", "egress_b_data"):
                order.append([f"{bus}[{255 - 8 * k - bit}]" for bit in range(8)])
        positions = [[design.pins[pin]["x"] for pin in group if pin in design.pins] for group in order]
        broken = [i for i in range(len(positions) - 1)
                  if not positions[i] or not positions[i + 1] or max(positions[i]) >= min(positions[i + 1])]
        handshake = [design.pins[name]["x"] for name in ("ingress_valid", "ingress_ready", "egress_a_valid",
                                                         "egress_a_ready", "egress_b_valid", "egress_b_ready")
                     if name in design.pins]
        east_end = len(handshake) == 6 and min(handshake) > max(positions[-1] or [0])
        self.record("link order", not broken and east_end,
                    f"{len(broken)} byte groups out of order, handshakes at the east end: {east_end}")

    def pin_faces(self, design):
        centre = (design.die[0] + design.die[2]) / 2
        wrong = []
        for name, (master_name, x, y, orient) in design.components.items():
            master = self.masters[master_name]
            if not master.block or x is None:
                continue
            if master_name == PARTITION:
                faces = [transform(master, orient, x, y, ((r[0] + r[2]) / 2, (r[1] + r[3]) / 2))[0]
                         for pin in ("clk", "scan_en") for r in master.pins[pin]["rects"][:1]]
            else:
                faces = [transform(master, orient, x, y, ((r[0] + r[2]) / 2, (r[1] + r[3]) / 2))[0]
                         for pin in master.pins.values() if pin["use"] == "SIGNAL" for r in pin["rects"][:1]]
            box = design.bbox(name, self.masters)
            near = min(box[0], box[2], key=lambda edge: abs(edge - centre))
            if not faces or any(abs(face - near) > 0.5 for face in faces):
                wrong.append(f"{name} ({orient})")
        self.record("pin faces", not wrong, f"{len(wrong)} macros or partitions with pins away from the logic" +
                    (f": {', '.join(wrong[:4])}" if wrong else ""))

    def next_elements(self, design, net, index):
        """Chain elements fed by a net, seen through the buffers and inverters that repair adds."""
        found = []
        nets = [net]
        visited = set()
        while nets:
            current = nets.pop()
            if current in visited or current is None:
                continue
            visited.add(current)
            for inst, pin in design.nets[current]:
                if inst == "PIN":
                    if pin == f"scan_out[{index}]":
                        found.append((inst, pin))
                    continue
                master = design.components[inst][0]
                if pin == "SI" or pin == f"scan_in[{index}]" or (pin == "D" and master.startswith("DLL")):
                    found.append((inst, pin))
                elif pin == "A" and re.match(r"(BUF|INV|HB)", master):
                    nets.append(design.net_of.get((inst, "Y")))
        return found

    def clock_root(self, design, inst):
        """The port that clocks an instance, traced back through clock gates and buffers."""
        net = design.net_of.get((inst, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            driver = None
            for member, pin in design.nets[net]:
                if member == "PIN":
                    port = design.pins.get(pin)
                    if port is not None and pin in ("clk", "reg_clk"):
                        return pin
                    continue
                master = self.masters[design.components[member][0]]
                if master.pins.get(pin, {}).get("direction") == "OUTPUT":
                    driver = member
            if driver is None:
                return None
            master_name = design.components[driver][0]
            net = design.net_of.get((driver, "CLK" if master_name.startswith("ICG") else "A"))
        return None

    def lockups(self, design, elements):
        """Each change of clock along a chain must pass a lockup latch of the clock it leaves."""
        problems = []
        previous = None
        for before, element in zip([None] + elements, elements):
            if design.components[element][0].startswith("DLL"):
                continue
            clock = self.clock_root(design, element)
            if previous is not None and clock != previous:
                if before is None or not design.components[before][0].startswith("DLL") or \
                        self.clock_root(design, before) != previous:
                    problems.append(f"{previous} to {clock} at {element} without a lockup latch")
            previous = clock
        return problems

    def chains(self, design, count, pattern):
        flops = {name for name, item in design.components.items() if item[0].startswith("SDF")}
        seen = set()
        problems = []
        for index in range(count):
            net = design.net_of.get(("PIN", f"scan_in[{index}]"))
            elements = []
            partitions = []
            reached = False
            for _ in range(len(design.components) + 1):
                if net is None:
                    break
                following = self.next_elements(design, net, index)
                if len(following) != 1:
                    break
                inst, pin = following[0]
                if inst == "PIN":
                    reached = True
                    break
                if pin in ("SI", "D"):
                    elements.append(inst)
                    output = "QN" if (inst, "QN") in design.net_of else "Q"
                    net = design.net_of.get((inst, output))
                else:
                    partitions.append(inst)
                    net = design.net_of.get((inst, f"scan_out[{index}]"))
            if not reached:
                problems.append(f"chain {index} does not reach scan_out[{index}] after {len(elements)} elements")
                continue
            seen.update(elements)
            if self.level == "fagaras_stu" and partitions != SLICES:
                problems.append(f"chain {index} passes {partitions}")
            problems += self.lockups(design, elements)
            flop_elements = [element for element in elements if element in flops]
            if flop_elements and re.search(pattern, flop_elements[-1]):
                problems.append(f"chain {index} ends on {flop_elements[-1]}")
        unchained = flops - seen
        if unchained:
            problems.append(f"{len(unchained)} scan flops on no chain")
        self.record("scan chains", not problems, f"{count} chains, {len(seen)} elements" +
                    (f"; {'; '.join(problems[:3])}" if problems else ""))

    def layers(self, design, setup):
        top = flow_setting(setup, "signal_layers").split("-")[1]
        target = TARGETS[self.level]
        signal_pins = [pin for pin in design.pins.values() if pin["use"] not in ("POWER", "GROUND")]
        supply_pins = [pin for pin in design.pins.values() if pin["use"] in ("POWER", "GROUND")]
        high = max((layer_number(pin["layer"]) for pin in signal_pins), default=0)
        supply = max((layer for pin in supply_pins for layer in pin["layers"]), key=layer_number, default="none")
        passed = (top == target["top_layer"] and high <= layer_number(target["top_layer"])
                  and supply == target["supply_layer"])
        self.record("routing layers", passed, f"signals up to {top} (target {target['top_layer']}), pins up to "
                    f"M{high}, supply pins up to {supply} (target {target['supply_layer']})")


def check(level, floorplan, placed, setup, extra_lefs):
    masters = {}
    for path in CELL_LEFS + MACRO_LEFS + [Path(path) for path in extra_lefs]:
        read_lef(path, masters)
    checker = Checker(level, masters)
    halo = float(flow_setting(setup, "macro_halo"))
    first = Design(floorplan)
    last = Design(placed)
    spare_area = sum(masters[master].width * masters[master].height
                     for name, (master, x, y, orient) in last.components.items() if name.startswith("spare_"))
    checker.utilization(first, spare_area)
    checker.keepouts(last, halo)
    checker.pin_sides(last)
    if level == "stu_slice":
        checker.opposite_pins(last)
    else:
        checker.channels(last)
        checker.link_order(last)
    checker.pin_faces(last)
    checker.chains(last, TARGETS[level]["chains"], flow_setting(setup, "synchronizer_pattern").replace("*", ".*"))
    checker.layers(last, setup)
    return checker.results


def pending_rows(level):
    rows = {}
    if PENDING.exists():
        for line in PENDING.read_text().splitlines():
            words = line.split(None, 1)
            if words and words[0].startswith(f"layout/{level}/"):
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", nargs="?", choices=sorted(TARGETS))
    parser.add_argument("--floorplan")
    parser.add_argument("--placed")
    parser.add_argument("--setup")
    parser.add_argument("--slice-lef", action="append", default=[])
    parser.add_argument("--expect-failure", metavar="CASE")
    args = parser.parse_args()

    if args.expect_failure:
        case_path = Path(args.expect_failure)
        case = json.loads(case_path.read_text())
        folder = case_path.parent
        results = check(case["level"], folder / case["floorplan"], folder / case["placed"],
                        folder / case["setup"], [folder / lef for lef in case.get("lefs", [])])
        failed = {name for name, passed, _ in results if not passed}
        expected = set(case["failing"])
        if failed != expected:
            print(f"FAIL bad case {case_path}: expected {sorted(expected)} to fail, got {sorted(failed)}")
            return 1
        print(f"PASS bad case {case_path}: {len(failed)} checks fail as they must")
        return 0

    if not (args.level and args.floorplan and args.placed):
        parser.error("give a level, --floorplan and --placed")
    setup = args.setup or Path(__file__).parent / args.level / "setup.tcl"
    results = check(args.level, args.floorplan, args.placed, setup, args.slice_lef)

    # a known miss stands in the pending list with its reason, and a row that no longer
    # covers a failure must go
    pending = pending_rows(args.level)
    failed = []
    opened = []
    for name, passed, _ in results:
        key = f"layout/{args.level}/{name.replace(' ', '_')}"
        if key in pending:
            reason = pending.pop(key)
            if passed:
                print(f"FAIL {key} is pending but passes: remove the row")
                failed.append(name)
            else:
                print(f"OPEN {key}: {reason}")
                opened.append(name)
        elif not passed:
            failed.append(name)
    for key in pending:
        print(f"FAIL {key} is pending but no such check exists")
        failed.append(key)
    if opened:
        print(f"{len(opened)} open, listed as pending")
    passed = sum(1 for name, ok, _ in results if ok and name not in failed)
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL the layout check could not run: {error!r}")
        sys.exit(1)
