#!/usr/bin/env python3
import argparse
import dataclasses
import string
import sys
from dataclasses import dataclass

from stu_model import MASK64, Descriptor, StuModel, UnwrittenRead, split_word

FRONTIER_LIMIT = 4096


class TraceError(Exception):
    pass


@dataclass(frozen=True)
class Config:
    line: int
    target: int
    table: int
    index: int
    data: int


@dataclass(frozen=True)
class Ingress:
    line: int
    cycle: int
    word: int


@dataclass(frozen=True)
class Egress:
    line: int
    link: str
    cycle: int
    word: int


@dataclass(frozen=True)
class Expected:
    word: int
    header: int
    handle: int
    copy_index: int
    cycle: int
    line: int


# trace lines

def format_cfg(target, table, index, data):
    return f"TRACE CFG {target} {table} {index} {data:032x}"


def format_in(cycle, word):
    return f"TRACE IN {cycle} {word:064x}"


def format_out(link, cycle, word):
    return f"TRACE OUT {link} {cycle} {word:064x}"


def parse_number(text, limit):
    if text.lower().startswith("0x"):
        value = parse_hex(text[2:], None)
    elif text.isdigit():
        value = int(text)
    else:
        raise ValueError(text)
    if value >= limit:
        raise ValueError(text)
    return value


def parse_hex(text, digits):
    if not text or (digits is not None and len(text) != digits):
        raise ValueError(text)
    if any(character not in string.hexdigits for character in text):
        raise ValueError(text)
    return int(text, 16)


def parse_tokens(tokens, line):
    kind = tokens[1] if len(tokens) > 1 else ""
    if kind == "CFG" and len(tokens) == 6:
        return Config(line, parse_number(tokens[2], 16), parse_number(tokens[3], 4),
                      parse_number(tokens[4], 512), parse_hex(tokens[5], 32))
    if kind == "IN" and len(tokens) == 4:
        return Ingress(line, parse_number(tokens[2], 1 << 64), parse_hex(tokens[3], 64))
    if kind == "OUT" and len(tokens) == 5 and tokens[2] in ("A", "B"):
        return Egress(line, tokens[2], parse_number(tokens[3], 1 << 64), parse_hex(tokens[4], 64))
    raise ValueError(" ".join(tokens))


def parse_trace(text):
    events = []
    for number, line in enumerate(text.splitlines(), 1):
        tokens = line.split()
        if "TRACE" not in tokens:
            continue
        try:
            if tokens[0] != "TRACE":
                raise ValueError(line)
            events.append(parse_tokens(tokens, number))
        except ValueError:
            raise TraceError(f"line {number}: unparsed TRACE line: {line.strip()}") from None
    return events


def check_cycles(events):
    previous = {}
    for event in events:
        if isinstance(event, Config):
            continue
        key = "ingress" if isinstance(event, Ingress) else f"link {event.link}"
        if key in previous and event.cycle <= previous[key]:
            raise TraceError(f"line {event.line}: {key} transfer at cycle {event.cycle} "
                             f"does not follow the one at cycle {previous[key]}")
        previous[key] = event.cycle


# model replay

def expected_copies(events, strict):
    model = StuModel(strict=strict)
    queues = {"A": {}, "B": {}}
    headers = 0
    for event in events:
        if isinstance(event, Config):
            model.load_table(event.target, event.table, event.index, event.data)
        elif isinstance(event, Ingress):
            headers += 1
            handle = event.word & 0x7FF
            try:
                copies = model.translate(event.word)
            except UnwrittenRead as error:
                raise TraceError(f"line {event.line}: header {headers} (handle {handle}) reads "
                                 f"the {error}, which was never written in the trace") from None
            for copy in copies:
                queues[copy.link].setdefault(handle, []).append(Expected(
                    copy.word, headers, handle, copy.descriptor.copy_index, event.cycle,
                    event.line))
    return queues, headers


# reporting

def summary(word):
    descriptor = Descriptor.decode(word & MASK64)
    return (f"handle {descriptor.handle} port {descriptor.port} role {descriptor.role} "
            f"copy {descriptor.copy_index} sequence {descriptor.sequence}")


def describe_expected(item):
    return (f"copy {item.copy_index} of header {item.header} "
            f"(line {item.line}, handle {item.handle})")


def differences(observed, expected):
    observed_window, observed_descriptor = split_word(observed)
    expected_window, expected_descriptor = split_word(expected)
    observed_fields = Descriptor.decode(observed_descriptor)
    expected_fields = Descriptor.decode(expected_descriptor)
    notes = []
    for field in dataclasses.fields(Descriptor):
        seen = getattr(observed_fields, field.name)
        wanted = getattr(expected_fields, field.name)
        if seen != wanted:
            notes.append(f"{field.name.replace('_', ' ')} {seen}, expected {wanted}")
    wrong_bytes = [str(k) for k in range(len(observed_window))
                   if observed_window[k] != expected_window[k]]
    if wrong_bytes:
        notes.append(f"window bytes {','.join(wrong_bytes)} differ: {observed_window.hex()}, "
                     f"expected {expected_window.hex()}")
    return "; ".join(notes)


def rejected_copy(event, queues, places, state, other_link_words):
    where = f"link {event.link} at cycle {event.cycle} (line {event.line}): {summary(event.word)}"
    ranked = sorted(places, key=lambda place: (
        0 if place[1] == state.get(place[0], 0) else 1 if place[1] > state.get(place[0], 0) else 2))
    if ranked:
        handle, position = ranked[0]
        current = state.get(handle, 0)
        item = queues[handle][position]
        if position == current:
            return (f"{where} leaves before its header, {describe_expected(item)}, "
                    f"entered at cycle {item.cycle}")
        if position > current:
            return (f"{where} is out of order: it is {describe_expected(item)}, but "
                    f"{describe_expected(queues[handle][current])} must leave first")
        return f"{where} is a duplicate of {describe_expected(item)}"
    if event.word in other_link_words:
        other = "B" if event.link == "A" else "A"
        return f"{where} belongs on link {other}, not link {event.link}"
    heads = [queue[state.get(handle, 0)] for handle, queue in queues.items()
             if state.get(handle, 0) < len(queue)]
    if not heads:
        return f"{where} is not expected, every copy for this link has already left"
    observed_handle = event.word & 0x7FF
    closest = min(heads, key=lambda item: (
        (item.word & 0x7FF) != observed_handle, bin(item.word ^ event.word).count("1")))
    return (f"{where} is not expected; nearest next copy is {describe_expected(closest)}: "
            f"{differences(event.word, closest.word)}")


def missing_copies(link, queues, state):
    remaining = [(handle, state.get(handle, 0)) for handle, queue in queues.items()
                 if state.get(handle, 0) < len(queue)]
    count = sum(len(queues[handle]) - position for handle, position in remaining)
    first = min((queues[handle][position] for handle, position in remaining),
                key=lambda item: (item.header, item.copy_index))
    return (f"link {link}: {count} expected copies missing, the first is "
            f"{describe_expected(first)}: {summary(first.word)}")


# matching

def check_link(link, queues, observed, other_link_words):
    places = {}
    for handle, queue in queues.items():
        for position, item in enumerate(queue):
            places.setdefault(item.word, []).append((handle, position))

    # keep every assignment of equal copies from different handles, because a
    # greedy pick can strand a later copy
    states = [{}]
    for event in observed:
        following = []
        for state in states:
            moves = [(handle, position) for handle, position in places.get(event.word, ())
                     if state.get(handle, 0) == position
                     and queues[handle][position].cycle < event.cycle]
            for number, (handle, position) in enumerate(moves):
                successor = state if number == len(moves) - 1 else dict(state)
                successor[handle] = position + 1
                following.append(successor)
        if not following:
            return rejected_copy(event, queues, places.get(event.word, ()), states[0],
                                 other_link_words)
        if len(following) > 1:
            unique = {frozenset(state.items()): state for state in following}
            following = list(unique.values())
        if len(following) > FRONTIER_LIMIT:
            return f"link {link}: too many equal copies of different handles to match"
        states = following

    for state in states:
        if all(state.get(handle, 0) == len(queue) for handle, queue in queues.items()):
            return None
    return missing_copies(link, queues, states[0])


def check_trace(text, strict=True):
    events = parse_trace(text)
    if not events:
        raise TraceError("no TRACE lines, nothing to check")
    check_cycles(events)
    queues, headers = expected_copies(events, strict)
    if headers == 0:
        raise TraceError("no TRACE IN lines, nothing to check")

    failures = []
    counts = {}
    for link in ("A", "B"):
        observed = [event for event in events
                    if isinstance(event, Egress) and event.link == link]
        other = "B" if link == "A" else "A"
        other_words = {item.word for queue in queues[other].values() for item in queue}
        failure = check_link(link, queues[link], observed, other_words)
        if failure:
            failures.append(failure)
        counts[link] = len(observed)
    return failures, headers, counts


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Check a bench trace of FAGARAS-STU against the reference model.")
    parser.add_argument("trace", help="bench log with TRACE lines")
    parser.add_argument("--unwritten-zero", action="store_true",
                        help="read tables that the trace never wrote as zero")
    arguments = parser.parse_args(argv)

    try:
        with open(arguments.trace, encoding="utf-8", errors="replace") as log:
            text = log.read()
        failures, headers, counts = check_trace(text, strict=not arguments.unwritten_zero)
    except (OSError, TraceError) as error:
        print(f"trace_check: FAIL: {error}", file=sys.stderr)
        return 1

    if failures:
        for failure in failures:
            print(f"trace_check: FAIL: {failure}", file=sys.stderr)
        return 1
    print(f"trace_check: {headers} headers, {counts['A'] + counts['B']} copies "
          f"(link A {counts['A']}, link B {counts['B']}) match the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
