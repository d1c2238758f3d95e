#!/usr/bin/env python3
import dataclasses
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from stu_model import (Descriptor, Entry, Path as ListPath, StuModel,
                       join_word, split_word)
from trace_check import format_cfg, format_in, format_out, format_reset

SEED = 5
FIRST_COPY_LATENCY = [11, 11, 13, 13]
TEMPLATE_INDEXES = range(8)
ACCESS_CYCLES = 4
ACCESS_GAP = 2

PASS_HANDLES = [0x000, 0x001, 0x002, 0x003, 0x104]
INVALID_HANDLES = [0x005, 0x006]
MERGE_HANDLES = [0x010, 0x011, 0x012, 0x013, 0x017]
SPLIT_HANDLES = [0x020, 0x024, 0x021, 0x022, 0x023, 0x7FF, 0x03A]

# the header of the second burst that the first write precedes, and the headers between writes
FIRST_WRITE_AT = 12
WRITE_SPACING = 30


def random_path(generator, port=None):
    return ListPath(
        handle=generator.randrange(2048),
        port=generator.randrange(32) if port is None else port,
        vid=generator.randrange(4096),
        pcp=generator.randrange(8),
        vlan_action=generator.randrange(4),
        da_enable=generator.randrange(2),
        da_index=generator.choice(TEMPLATE_INDEXES),
    ).encode()


def stale(generator):
    return generator.getrandbits(64) << 64


def configuration(generator):
    writes = []
    for table in (0, 1):
        for index in TEMPLATE_INDEXES:
            writes.append((4, table, index, stale(generator) | generator.getrandbits(64)))

    for handle in PASS_HANDLES:
        writes.append((handle & 3, 0, handle >> 2, Entry(valid=1, role=0).encode()))
    writes.append((INVALID_HANDLES[0] & 3, 0, INVALID_HANDLES[0] >> 2,
                   Entry(valid=0, role=1, list_head=3, list_length=2).encode()))
    writes.append((INVALID_HANDLES[1] & 3, 0, INVALID_HANDLES[1] >> 2,
                   Entry(valid=1, role=3, list_head=3, list_length=2).encode()))

    for action, handle in enumerate(MERGE_HANDLES):
        entry = Entry(valid=1, role=2, compound_handle=0x400 + handle,
                      vid=generator.randrange(4096), pcp=generator.randrange(8),
                      vlan_action=action % 4,
                      da_enable=handle & 1, da_index=generator.choice(TEMPLATE_INDEXES))
        writes.append((handle & 3, 0, handle >> 2, stale(generator) | entry.encode()))

    lists = {0x020: (100, 2), 0x024: (102, 1), 0x021: (510, 4), 0x022: (7, 0),
             0x023: (200, 15), 0x7FF: (40, 3), 0x03A: (301, 2)}
    for handle, (head, length) in lists.items():
        entry = Entry(valid=1, role=1, list_head=head, list_length=length)
        writes.append((handle & 3, 0, handle >> 2, entry.encode()))

    # paths of each list, two a word, with ports on both links
    path_words = {}
    for handle, (head, length) in lists.items():
        for number in range(max(length, 1)):
            index = (head + number) % 512
            port = [3, 12, 11, 23][number % 4] if number < 4 else None
            key = (handle & 3, index >> 1)
            path_words.setdefault(key, 0)
            path_words[key] |= random_path(generator, port) << (64 * (index & 1))
    for (slice_number, address), data in sorted(path_words.items()):
        writes.append((slice_number, 1, address, data))

    counters = {0x020: 0x0001_0000_0002_0100, 0x021: 0x1234, 0x022: 0x77,
                0x023: 0x4000_0000, 0x7FF: 0xFFFE_0000_0000_0000, 0x03A: 0x0000_FFFF_0000_0000}
    for handle, word in counters.items():
        writes.append((handle & 3, 2, handle >> 4, stale(generator) | word))
    return writes


# writes that meet traffic, each with the handle and port of the two headers placed around it
def reconfiguration(generator, writes):
    merge = Entry(valid=1, role=2, compound_handle=0x6AA, vlan_action=1)
    template = next(Entry.decode(data & (2**64 - 1)).da_index
                    for target, table, index, data in writes
                    if (target, table, index) == (0x011 & 3, 0, 0x011 >> 2))
    return [
        ((0x104 & 3, 0, 0x104 >> 2, merge.encode()), 0x104, None),
        ((0x020 & 3, 2, 0x020 >> 4, 0x0000_0000_0000_8000), 0x020, None),
        ((4, 0, template, generator.getrandbits(64)), 0x011, 3),
        ((0x021 & 3, 1, 255, random_path(generator, 12) << 64 | random_path(generator, 3)),
         0x021, None),
    ]


def random_window(generator):
    tags = generator.choice(["", "v", "r", "vr", "rv", "vv"])
    frame = bytearray(generator.getrandbits(8) for _ in range(12))
    for tag in tags:
        if tag == "v":
            frame += bytes.fromhex("8100") + generator.getrandbits(16).to_bytes(2, "big")
        else:
            frame += bytes.fromhex("f1c10000") + generator.getrandbits(16).to_bytes(2, "big")
    frame += generator.choice([0x0800, 0x86DD, 0x88F7]).to_bytes(2, "big")
    frame += bytes(generator.getrandbits(8) for _ in range(24))
    return bytes(frame[:24])


def random_header(generator, handles, port=None):
    handle = generator.choice(handles)
    port = generator.randrange(32) if port is None else port
    descriptor = (generator.getrandbits(14) << 50 | generator.getrandbits(34) << 16
                  | port << 11 | handle)
    return join_word(random_window(generator), descriptor)


# translation in arrival order, with each table write performed ahead of the header it is
# placed before
def schedule(headers, model, writes_before=None):
    writes_before = writes_before or {}
    slice_free = [0] * 4
    ready = []
    for serial, (cycle, word) in enumerate(headers):
        for write in writes_before.get(serial, []):
            model.load_table(*write)
        slice_number = word & 3
        for copy in model.translate(word):
            start = max(cycle + FIRST_COPY_LATENCY[slice_number], slice_free[slice_number])
            slice_free[slice_number] = start + 1
            ready.append((start, slice_number, serial, copy))

    departures = []
    link_free = {"A": 0, "B": 0}
    for start, _, serial, copy in sorted(ready, key=lambda item: item[:3]):
        cycle = max(start, link_free[copy.link])
        link_free[copy.link] = cycle + 1
        departures.append((cycle, copy.link, copy.word, serial))
    return departures


def traffic(generator, first_cycle, count, handles):
    headers = []
    cycle = first_cycle
    for _ in range(count):
        headers.append((cycle, random_header(generator, handles)))
        cycle += 1 if generator.random() < 0.8 else generator.randrange(2, 7)
    return headers


# trace lines in cycle order, a table write printed when reg_ack rises as the bench does
def timeline(headers, departures, accesses=()):
    events = [(cycle, 0, format_in(cycle, word)) for cycle, word in headers]
    events += [(cycle, 1, format_out(link, cycle, word))
               for cycle, link, word, _ in departures]
    events += [(acknowledge, 2, format_cfg(*write, request, acknowledge))
               for write, request, acknowledge in accesses]
    return [line for _, _, line in sorted(events)]


def good_trace():
    generator = random.Random(SEED)
    handles = PASS_HANDLES + INVALID_HANDLES + MERGE_HANDLES + SPLIT_HANDLES * 2
    model = StuModel(strict=True)
    lines = ["# generated by the reference model with tests/cases/make_traces.py, "
             "not by a simulation"]

    # configuration before any traffic
    cycle = 2
    writes = configuration(generator)
    for write in writes:
        model.load_table(*write)
        lines.append(format_cfg(*write, cycle, cycle + ACCESS_CYCLES))
        cycle += ACCESS_CYCLES + ACCESS_GAP

    # The first burst ends in a core reset, which takes every header and copy still inside
    # the block. Its split headers have already advanced their counters.
    first = traffic(generator, cycle + 20, 100, handles)
    reset = first[-15][0] + 3
    entered = [(cycle, word) for cycle, word in first if cycle <= reset]
    departures = schedule(entered, model)
    lines += timeline(entered, [item for item in departures if item[0] <= reset])
    lines.append(format_reset(reset))

    # the second burst, with table writes placed between two headers of the handle they change
    second = traffic(generator, reset + 30, 150, handles)
    changes = reconfiguration(generator, writes)
    writes_before = {}
    for number, (write, handle, port) in enumerate(changes):
        place = FIRST_WRITE_AT + WRITE_SPACING * number
        for serial in (place - 1, place):
            second[serial] = (second[serial][0], random_header(generator, [handle], port))
        writes_before[place] = [write]
    departures = schedule(second, model, writes_before)

    # each write requested before the header it precedes entered, and acknowledged just after
    accesses = [(write, second[place][0] - ACCESS_CYCLES, second[place][0] + 2)
                for place, (write,) in writes_before.items()]
    lines += timeline(second, departures, accesses)
    return lines, second, departures, writes_before


def out_fields(line):
    _, _, link, cycle, data = line.split()
    return link, int(cycle), int(data, 16)


def swapped_order(lines):
    outs = [number for number, line in enumerate(lines) if line.startswith("TRACE OUT")]
    by_link = {"A": [], "B": []}
    for number in outs:
        by_link[out_fields(lines[number])[0]].append(number)
    for link in ("A", "B"):
        for first, second in zip(by_link[link], by_link[link][1:]):
            _, first_cycle, first_word = out_fields(lines[first])
            _, second_cycle, second_word = out_fields(lines[second])
            first_copy = Descriptor.decode(split_word(first_word)[1])
            second_copy = Descriptor.decode(split_word(second_word)[1])
            same_header = (first_copy.sequence, first_copy.kept) == (
                second_copy.sequence, second_copy.kept)
            if (first_copy.role == 1 and same_header
                    and second_copy.copy_index == first_copy.copy_index + 1):
                bad = list(lines)
                bad[first] = format_out(link, first_cycle, second_word)
                bad[second] = format_out(link, second_cycle, first_word)
                bad[0] = (f"# the good trace with copies {first_copy.copy_index} and "
                          f"{second_copy.copy_index} of one split header swapped on link {link}")
                return bad
    raise RuntimeError("no split header with two neighbouring copies on one link")


def wrong_sequence(lines):
    for number, line in enumerate(lines):
        if not line.startswith("TRACE OUT"):
            continue
        link, cycle, word = out_fields(line)
        window, descriptor = split_word(word)
        fields = Descriptor.decode(descriptor)
        if fields.role == 1:
            changed = dataclasses.replace(fields, sequence=(fields.sequence + 1) & 0xFFFF)
            bad = list(lines)
            bad[number] = format_out(link, cycle, join_word(window, changed.encode()))
            bad[0] = (f"# the good trace with the descriptor sequence number of the split "
                      f"copy at line {number + 1} raised by one")
            return bad
    raise RuntimeError("no split copy in the trace")


# The entry write of the second burst is moved so that a header that the good trace lets
# see either version falls on the wrong side of it.
def moved_write(lines, headers, departures, writes_before, early):
    place = min(writes_before)
    write = writes_before[place][0]
    number = next(index for index, line in enumerate(lines)
                  if line.startswith(format_cfg(*write, 0, 0).rsplit(" ", 2)[0] + " "))
    if early:
        request = max(cycle for cycle, _, _, serial in departures if serial == place) + 1
        text = (f"# the good trace with the entry write at line {number + 1} requested after "
                f"the last copy of the header that shows it left")
    else:
        request = headers[place - 1][0] - 1 - ACCESS_CYCLES
        text = (f"# the good trace with the entry write at line {number + 1} acknowledged "
                f"before the header that shows the old entry entered")
    acknowledge = request + ACCESS_CYCLES
    others = [line.split() for line in lines if line.startswith("TRACE CFG")]
    if any(int(parts[6]) <= acknowledge and int(parts[7]) >= request
           for parts in others if " ".join(parts) != lines[number]):
        raise RuntimeError("the moved write overlaps another access")
    bad = list(lines)
    bad[number] = format_cfg(*write, request, acknowledge)
    bad[0] = text
    return bad


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent
    good, headers, departures, writes_before = good_trace()
    cases = (("trace_good.log", good),
             ("trace_bad_order.log", swapped_order(good)),
             ("trace_bad_sequence.log", wrong_sequence(good)),
             ("trace_bad_early.log", moved_write(good, headers, departures, writes_before, True)),
             ("trace_bad_late.log", moved_write(good, headers, departures, writes_before, False)))
    for name, lines in cases:
        (folder / name).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
