#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

SECTION = re.compile(r"^(\w+) (\d+) ;\n(.*?)^END \1\n", re.M | re.S)
COMPARED = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
MEMBER = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?")
# a wiring piece starts at NEW or at a routing status; SHAPE and MASK belong to the piece
PIECE = re.compile(r"\s(?=NEW\s)|\s(?=\+\s(?:ROUTED|FIXED|COVER|NOSHIELD)\s)")
TRAILING = re.compile(r"\s\+\s(?!SHAPE\s|MASK\s)")
STATUS = re.compile(r"^(?:\+\s)?(ROUTED|FIXED|COVER|NOSHIELD|NEW)\s+(.*)$", re.S)
WIRE = re.compile(r"^(\s+(?:\+ ROUTED|NEW) M\d+ \( )(-?\d+) (-?\d+)( \) \( )(\*|-?\d+) (\*|-?\d+)( \)\s*)$", re.M)


class DefError(Exception):
    pass


def statements(body):
    return [" ".join(part.split()) for part in body.split(";") if part.strip()]


def split_sections(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise DefError(f"{path}: unreadable ({error})") from None
    sections = {}
    rest = []
    position = 0
    for found in SECTION.finditer(text):
        rest.append(text[position:found.start()])
        position = found.end()
        name, count, body = found.group(1), int(found.group(2)), found.group(3)
        items = statements(body)
        if len(items) != count:
            raise DefError(f"{path}: {name} counts {count}, but holds {len(items)}")
        sections[name] = items
    rest.append(text[position:])
    for name in COMPARED:
        if name not in sections:
            raise DefError(f"{path}: no {name} section")
    header = [item for item in statements("".join(rest)) if item != "END DESIGN"]
    others = {name: items for name, items in sections.items() if name not in COMPARED}
    return header, others, sections


def resolve(value, last):
    return last if value == "*" else int(value)


def elements(status, text):
    """the pieces of one wiring statement as wires between two points, vias, rectangles and points"""
    tokens = text.split()
    layer = tokens[0]
    attributes = []
    point = None
    drawn = False
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = resolve(values[0], point[0] if point else None)
            y = resolve(values[1], point[1] if point else None)
            new = (x, y, *values[2:])
            if point is not None:
                yield ("wire", status, layer, tuple(attributes), tuple(sorted([point, new], key=str)))
                drawn = True
            point = new
            index = end + 1
        elif token == "RECT":
            end = tokens.index(")", index)
            yield ("rect", status, layer, tuple(attributes), point, tuple(tokens[index + 2:end]))
            drawn = True
            index = end + 1
        elif token == "VIRTUAL":
            end = tokens.index(")", index)
            point = (resolve(tokens[index + 2], point[0]), resolve(tokens[index + 3], point[1]), "virtual")
            index = end + 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            attributes.append(f"{token} {tokens[index + 1]}")
            index += 2
        elif token == "+" and index + 2 < len(tokens):
            attributes.append(f"{tokens[index + 1]} {tokens[index + 2]}")
            index += 3
        elif token == "TAPER" or (point is None and re.fullmatch(r"-?\d+", token)):
            attributes.append(token)
            index += 1
        else:
            yield ("via", status, layer, tuple(attributes), point, token)
            drawn = True
            layer = f"{layer}/{token}"
            index += 1
    if not drawn and point is not None:
        yield ("point", status, layer, tuple(attributes), point)


class Net:
    def __init__(self, statement):
        pieces = PIECE.split(statement)
        head = pieces[0]
        split = re.search(r"\s\+\s", head)
        members = head[:split.start()] if split else head
        options = re.split(r"\s\+\s", head[split.start():].strip()[1:].strip()) if split else []
        if len(pieces) > 1:
            trailing = TRAILING.split(pieces[-1])
            pieces[-1] = trailing[0]
            options += trailing[1:]
        words = members.split()
        if len(words) < 2 or words[0] != "-":
            raise DefError(f"unparsed net '{statement[:80]}'")
        self.name = words[1]
        self.order = MEMBER.findall(members)
        self.members = Counter(self.order)
        self.options = Counter(option.strip() for option in options)
        self.pieces = []
        wiring = Counter()
        status = None
        for piece in pieces[1:]:
            found = STATUS.match(piece.strip())
            if found is None:
                raise DefError(f"net {self.name}: unparsed wiring '{piece[:60]}'")
            if found.group(1) != "NEW":
                status = found.group(1)
            self.pieces.append(" ".join(piece.split()))
            wiring.update(elements(status, found.group(2)))
        self.wiring = wiring


class Component:
    def __init__(self, statement):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise DefError(f"unparsed component '{statement[:80]}'")
        self.name, self.master = words[1], words[2]
        place = PLACEMENT.search(statement)
        self.place = place.groups() if place else None
        options = [option.strip() for option in re.split(r"\s\+\s", statement)[1:]]
        self.options = Counter(option for option in options if not PLACEMENT.match(f"+ {option}"))

    def fields(self):
        return {"master": self.master, "place": self.place, "options": self.options}


def pin_content(statement):
    """a pin's options, with each port's shapes taken in any order, and its ports in any order"""
    parts = re.split(r"\s\+\s(?=PORT\b)", statement)
    head = Counter(option.strip() for option in re.split(r"\s\+\s", parts[0]))
    ports = Counter(frozenset(Counter(option.strip() for option in re.split(r"\s\+\s", part)).items())
                    for part in parts[1:])
    return head, ports


def by_name(items, make, what):
    named = {}
    order = []
    for statement in items:
        item = make(statement)
        if item.name in named:
            raise DefError(f"{what} {item.name} appears twice")
        named[item.name] = item
        order.append(item.name)
    return named, order


class Pin:
    def __init__(self, statement):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            raise DefError(f"unparsed pin '{statement[:80]}'")
        self.name = words[1]
        self.content = pin_content(statement)


class Layout:
    def __init__(self, path):
        self.path = Path(path)
        try:
            self.header, self.others, sections = split_sections(path)
            self.components, self.component_order = by_name(sections["COMPONENTS"], Component, "component")
            self.pins, self.pin_order = by_name(sections["PINS"], Pin, "pin")
            self.special, self.special_order = by_name(sections["SPECIALNETS"], Net, "special net")
            self.nets, self.net_order = by_name(sections["NETS"], Net, "net")
        except DefError as error:
            raise DefError(f"{path}: {error}") from None


def first(items, count=3):
    items = list(items)
    text = "; ".join(str(item) for item in items[:count])
    return text + (f" and {len(items) - count} more" if len(items) > count else "")


def shown(part):
    if isinstance(part, tuple) and part and isinstance(part[0], tuple):
        return " ".join(shown(point) for point in part)
    if isinstance(part, tuple):
        return "(" + " ".join(str(value) for value in part) + ")"
    return str(part)


def describe(element):
    kind, status, layer, attributes, *rest = element
    where = " ".join(shown(part) for part in rest)
    return f"{kind} {layer} {where}".strip() + (f" {' '.join(attributes)}" if attributes else "")


def counted(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def net_difference(old, new):
    """the differences of one net, empty when its connections and wiring are the same"""
    found = []
    if old is None or new is None:
        return ["only in the 2.1 layout" if new is None else "only in the new layout"]
    gone = old.members - new.members
    added = new.members - old.members
    if gone:
        found.append("pins gone " + ", ".join(f"{instance}/{pin}" for instance, pin in sorted(gone)))
    if added:
        found.append("pins added " + ", ".join(f"{instance}/{pin}" for instance, pin in sorted(added)))
    if old.options != new.options:
        found.append(f"options {sorted(old.options)} became {sorted(new.options)}")
    removed = old.wiring - new.wiring
    drawn = new.wiring - old.wiring
    if removed or drawn:
        found.append(f"wiring: {counted(sum(removed.values()), 'piece')} gone "
                     f"({first(map(describe, sorted(removed, key=str)), 2)}), "
                     f"{sum(drawn.values())} new ({first(map(describe, sorted(drawn, key=str)), 2)})")
    return found


def read_listed(path):
    try:
        names = [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
    except (OSError, UnicodeDecodeError) as error:
        raise DefError(f"{path}: unreadable ({error})") from None
    if not names:
        raise DefError(f"{path}: no nets")
    return set(names)


def compare(old, new, listed, quiet=False):
    """verdict lines, the nets that moved without being listed, and the normalised orders"""
    lines = []
    failed = []
    notes = []

    def verdict(passed, text):
        lines.append(f"{'PASS' if passed else 'FAIL'} eco-wires {text}")
        if not passed:
            failed.append(text)

    # header, rows, tracks, vias, rules and blockages
    extra = (Counter(old.header) - Counter(new.header)) + (Counter(new.header) - Counter(old.header))
    if old.header != new.header and not extra:
        notes.append("header statements in another order")
    other_names = sorted(set(old.others) | set(new.others))
    moved = [name for name in other_names if Counter(old.others.get(name, [])) != Counter(new.others.get(name, []))]
    for name in other_names:
        if name not in moved and old.others.get(name) != new.others.get(name):
            notes.append(f"{name} in another order")
    sections = ", ".join(other_names) or "no other sections"
    verdict(not extra and not moved,
            f"header: {len(new.header)} statements (die area, rows, tracks) and {sections}"
            + (" equal" if not extra and not moved else
               f" differ: {first(sorted(extra)[:3] + [f'{name} differs' for name in moved])}"))

    # components
    problems = []
    for name in sorted(set(old.components) | set(new.components)):
        before, after = old.components.get(name), new.components.get(name)
        if before is None or after is None:
            problems.append(f"{name} only in the {'new' if before is None else '2.1'} layout")
            continue
        for field, value in before.fields().items():
            if after.fields()[field] != value:
                problems.append(f"{name} {field} {value} became {after.fields()[field]}")
    if not problems and old.component_order != new.component_order:
        notes.append("COMPONENTS in another order")
    verdict(not problems, f"components: {len(new.components)}" + (
        f", {len(problems)} differ: {first(problems)}" if problems
        else " equal in name, master, place, orientation, status and options"))

    # pins
    problems = [name for name in sorted(set(old.pins) | set(new.pins))
                if name not in old.pins or name not in new.pins or old.pins[name].content != new.pins[name].content]
    if not problems and old.pin_order != new.pin_order:
        notes.append("PINS in another order")
    verdict(not problems, f"pins: {len(new.pins)}" + (f", {len(problems)} differ: {first(problems)}" if problems
                                                      else " equal in net, direction, use, shapes and place"))

    # special nets
    problems = []
    pieces = 0
    for name in sorted(set(old.special) | set(new.special)):
        found = net_difference(old.special.get(name), new.special.get(name))
        if found:
            problems.append(f"{name} {first(found, 2)}")
        elif old.special[name].pieces != new.special[name].pieces:
            notes.append(f"wiring of special net {name} in another order")
        pieces += sum(new.special[name].wiring.values()) if name in new.special else 0
    verdict(not problems, f"special nets: {len(new.special)}" + (
        f", {len(problems)} differ: {first(problems)}" if problems else f" equal, {pieces} wiring pieces"))

    # signal nets
    unknown = sorted(name for name in listed if name not in old.nets and name not in new.nets)
    rerouted = held = listed_held = 0
    reordered_pins = reordered_wires = 0
    moved = []
    for name in sorted(set(old.nets) | set(new.nets)):
        before, after = old.nets.get(name), new.nets.get(name)
        found = net_difference(before, after)
        if name in listed:
            if found:
                rerouted += 1
            else:
                listed_held += 1
            continue
        if found:
            moved.append((name, found))
            continue
        held += 1
        reordered_pins += before.order != after.order
        reordered_wires += before.pieces != after.pieces
    if reordered_pins:
        notes.append(f"pins of {reordered_pins} held nets in another order")
    if reordered_wires:
        notes.append(f"wiring of {reordered_wires} held nets in another order")
    if not quiet:
        for name, found in moved:
            lines.append(f"FAIL eco-wires net {name} is not listed, but {'; '.join(found)}")
    verdict(not moved and not unknown,
            f"nets: {held} held with the connections and wiring of 2.1, {rerouted} listed nets rerouted"
            + (f", {listed_held} listed nets unchanged" if listed_held else "")
            + (f"; {counted(len(moved), 'unlisted net')} moved: {first(name for name, _ in moved)}" if moved else "")
            + (f"; listed nets in neither layout: {first(unknown)}" if unknown else ""))
    return lines, failed, [name for name, _ in moved], notes, (rerouted, held)


def move_wire(text, case):
    """the DEF with the first two-point wire of one net shifted, and whether it applied"""
    start = re.search(rf"^\s+- {re.escape(case['net'])} ", text, re.M)
    if start is None:
        return text, False
    end = text.index(";", start.end())
    wire = WIRE.search(text, start.end(), end)
    if wire is None:
        return text, False
    dx, dy = case["shift"]
    x, y = int(wire.group(2)), int(wire.group(3))
    far = [wire.group(5), wire.group(6)]
    far = [value if value == "*" else str(int(value) + step) for value, step in zip(far, (dx, dy))]
    moved = f"{wire.group(1)}{x + dx} {y + dy}{wire.group(4)}{far[0]} {far[1]}{wire.group(7)}"
    return text[:wire.start()] + moved + text[wire.end():], True


def expect_failure(arguments, listed):
    try:
        case = json.loads(Path(arguments.expect_failure).read_text())
        text = Path(arguments.new).read_text()
    except (OSError, ValueError) as error:
        print(f"FAIL bad case {arguments.expect_failure}: cannot read the case or the DEF ({error})")
        return 1
    if case["net"] in listed:
        print(f"FAIL bad case {arguments.expect_failure}: {case['net']} is a listed net")
        return 1
    broken, applied = move_wire(text, case)
    if not applied:
        print(f"FAIL bad case {arguments.expect_failure}: no two-point wire of {case['net']} to move")
        return 1
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    copy = work / Path(arguments.new).name
    copy.write_text(broken)
    try:
        _, failed, moved, _, _ = compare(Layout(arguments.old), Layout(copy), listed, quiet=True)
    except DefError as error:
        print(f"FAIL bad case {arguments.expect_failure}: {error}")
        return 1
    if moved != [case["net"]] or len(failed) != 1:
        print(f"FAIL bad case {arguments.expect_failure}: expected {case['net']} alone to fail, got nets {moved} "
              f"and {len(failed)} failing groups")
        return 1
    print(f"PASS bad case {arguments.expect_failure}: {case['net']}, one wire moved by {case['shift']}, fails alone")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="final DEF of the released layout")
    parser.add_argument("new", help="final DEF of the ECO layout")
    parser.add_argument("--listed", required=True, help="nets whose pins the ECO changed, one a line")
    parser.add_argument("--expect-failure", metavar="CASE", help="move a wire of an unlisted net in a copy")
    parser.add_argument("--work", help="folder for the broken copy")
    arguments = parser.parse_args()

    try:
        listed = read_listed(arguments.listed)
        if arguments.expect_failure:
            if not arguments.work:
                parser.error("--expect-failure needs --work")
            return expect_failure(arguments, listed)
        old, new = Layout(arguments.old), Layout(arguments.new)
        lines, failed, _, notes, (rerouted, held) = compare(old, new, listed)
    except DefError as error:
        print(f"FAIL eco wires: {error}")
        return 1
    print("\n".join(lines))
    print(f"normalised: {'; '.join(notes) if notes else 'nothing, every section in the same order'}")
    print(f"{'FAIL' if failed else 'PASS'} eco wires: {rerouted} nets rerouted, {held} held"
          + (f"; {counted(len(failed), 'comparison')} failed" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL the ECO wire check could not run: {error!r}")
        sys.exit(1)
