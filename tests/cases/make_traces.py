#!/usr/bin/env python3
import dataclasses
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from stu_model import (Descriptor, Entry, Path as ListPath, StuModel,
                       join_word, split_word)
from trace_check import format_cfg, format_in, format_out

SEED = 5
FIRST_COPY_LATENCY = [11, 11, 13, 13]
TEMPLATE_INDEXES = range(8)

PASS_HANDLES = [0x000, 0x001, 0x002, 0x003, 0x104]
INVALID_HANDLES = [0x005, 0x006]
MERGE_HANDLES = [0x010, 0x011, 0x012, 0x013, 0x017]
SPLIT_HANDLES = [0x020, 0x024, 0x021, 0x022, 0x023, 0x7FF, 0x03A]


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


def reconfiguration():
    merge = Entry(valid=1, role=2, compound_handle=0x6AA, vlan_action=1)
    return [(0x104 & 3, 0, 0x104 >> 2, merge.encode()),
            (0x020 & 3, 2, 0x020 >> 4, 0x0000_0000_0000_8000)]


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


def random_header(generator, handles):
    handle = generator.choice(handles)
    descriptor = (generator.getrandbits(14) << 50 | generator.getrandbits(34) << 16
                  | generator.randrange(32) << 11 | handle)
    return join_word(random_window(generator), descriptor)


def schedule(headers, model):
    slice_free = [0] * 4
    ready = []
    for serial, (cycle, word) in enumerate(headers):
        slice_number = word & 3
        for copy in model.translate(word):
            start = max(cycle + FIRST_COPY_LATENCY[slice_number], slice_free[slice_number])
            slice_free[slice_number] = start + 1
            ready.append((start, slice_number, serial, copy))

    departures = []
    link_free = {"A": 0, "B": 0}
    for start, _, _, copy in sorted(ready, key=lambda item: item[:3]):
        cycle = max(start, link_free[copy.link])
        link_free[copy.link] = cycle + 1
        departures.append((cycle, copy.link, copy.word))
    return departures


def traffic(generator, first_cycle, count, handles):
    headers = []
    cycle = first_cycle
    for _ in range(count):
        headers.append((cycle, random_header(generator, handles)))
        cycle += 1 if generator.random() < 0.8 else generator.randrange(2, 7)
    return headers


def good_trace():
    generator = random.Random(SEED)
    handles = PASS_HANDLES + INVALID_HANDLES + MERGE_HANDLES + SPLIT_HANDLES * 2
    model = StuModel(strict=True)
    lines = ["# generated by the reference model with tests/cases/make_traces.py, "
             "not by a simulation"]

    for write in configuration(generator):
        model.load_table(*write)
        lines.append(format_cfg(*write))

    first = traffic(generator, 20, 100, handles)
    events = [(cycle, 0, format_in(cycle, word)) for cycle, word in first]
    events += [(cycle, 1, format_out(link, cycle, word))
               for cycle, link, word in schedule(first, model)]
    lines += [line for _, _, line in sorted(events)]

    # rewrite tables only once the first burst has drained
    for write in reconfiguration():
        model.load_table(*write)
        lines.append(format_cfg(*write))

    second = traffic(generator, max(cycle for cycle, _, _ in events) + 20, 60, handles)
    events = [(cycle, 0, format_in(cycle, word)) for cycle, word in second]
    events += [(cycle, 1, format_out(link, cycle, word))
               for cycle, link, word in schedule(second, model)]
    lines += [line for _, _, line in sorted(events)]
    return lines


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


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent
    good = good_trace()
    for name, lines in (("trace_good.log", good),
                        ("trace_bad_order.log", swapped_order(good)),
                        ("trace_bad_sequence.log", wrong_sequence(good))):
        (folder / name).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
