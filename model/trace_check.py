#!/usr/bin/env python3
import argparse
import bisect
import dataclasses
import os
import string
import sys
from dataclasses import dataclass, field

from stu_model import (MASK16, MASK48, MASK64, PATH_COUNT, ROLE_SPLIT, TABLE_COUNTER,
                       TABLE_ENTRY, TABLE_PATH, TARGET_TOP, Descriptor, Entry, Path, StuModel,
                       UnwrittenRead, bits, parse_header, split_word)

STATE_LIMIT = 4096
ASSIGNMENT_LIMIT = 1024
SEARCH_LIMIT = 100000
REPORT_LIMIT = 10
LINKS = ("A", "B")
DA_SHIFT = 208
DA_MASK = MASK48 << DA_SHIFT
TABLE_WIDTHS = {TABLE_ENTRY: 64, TABLE_PATH: 128, TABLE_COUNTER: 64}
INDEX_MASKS = {TABLE_ENTRY: 0x1FF, TABLE_PATH: 0xFF, TABLE_COUNTER: 0x7F}


class TraceError(Exception):
    pass


@dataclass(frozen=True)
class Config:
    line: int
    target: int
    table: int
    index: int
    data: int
    request: int
    acknowledge: int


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
class Reset:
    line: int
    cycle: int


@dataclass(eq=False)
class Header:
    serial: int
    line: int
    cycle: int
    word: int
    epoch: int
    cut: bool
    copies: dict = field(default_factory=lambda: {link: [] for link in LINKS})

    @property
    def handle(self):
        return self.word & 0x7FF

    def name(self):
        return (f"header {self.serial} (line {self.line}, handle {self.handle:03x}, "
                f"in at cycle {self.cycle})")


# trace lines

def format_cfg(target, table, index, data, request, acknowledge):
    return f"TRACE CFG {target} {table} {index} {data:032x} {request} {acknowledge}"


def format_in(cycle, word):
    return f"TRACE IN {cycle} {word:064x}"


def format_out(link, cycle, word):
    return f"TRACE OUT {link} {cycle} {word:064x}"


def format_reset(cycle):
    return f"TRACE RESET {cycle}"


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
    cycles = 1 << 64
    if kind == "CFG" and len(tokens) == 8:
        return Config(line, parse_number(tokens[2], 16), parse_number(tokens[3], 4),
                      parse_number(tokens[4], 512), parse_hex(tokens[5], 32),
                      parse_number(tokens[6], cycles), parse_number(tokens[7], cycles))
    if kind == "IN" and len(tokens) == 4:
        return Ingress(line, parse_number(tokens[2], cycles), parse_hex(tokens[3], 64))
    if kind == "OUT" and len(tokens) == 5 and tokens[2] in LINKS:
        return Egress(line, tokens[2], parse_number(tokens[3], cycles), parse_hex(tokens[4], 64))
    if kind == "RESET" and len(tokens) == 3:
        return Reset(line, parse_number(tokens[2], cycles))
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
    last_access = None
    for event in events:
        if isinstance(event, Config):
            if event.request > event.acknowledge:
                raise TraceError(f"line {event.line}: reg_ack at cycle {event.acknowledge} "
                                 f"comes before reg_req at cycle {event.request}")
            if last_access and event.request <= last_access.acknowledge:
                raise TraceError(f"line {event.line}: reg_req at cycle {event.request} does not "
                                 f"follow reg_ack of line {last_access.line} at cycle "
                                 f"{last_access.acknowledge}")
            last_access = event
            continue
        if isinstance(event, Ingress):
            key = "ingress transfer"
        elif isinstance(event, Egress):
            key = f"link {event.link} transfer"
        else:
            key = "core reset"
        if key in previous and event.cycle <= previous[key]:
            raise TraceError(f"line {event.line}: {key} at cycle {event.cycle} "
                             f"does not follow the one at cycle {previous[key]}")
        previous[key] = event.cycle


# reporting

def summary(word):
    descriptor = Descriptor.decode(word & MASK64)
    return (f"handle {descriptor.handle} port {descriptor.port} role {descriptor.role} "
            f"copy {descriptor.copy_index} sequence {descriptor.sequence}")


def where(copy):
    return f"link {copy.link} at cycle {copy.cycle} (line {copy.line})"


def differences(observed, expected):
    observed_window, observed_descriptor = split_word(observed)
    expected_window, expected_descriptor = split_word(expected)
    observed_fields = Descriptor.decode(observed_descriptor)
    expected_fields = Descriptor.decode(expected_descriptor)
    notes = []
    for item in dataclasses.fields(Descriptor):
        seen = getattr(observed_fields, item.name)
        wanted = getattr(expected_fields, item.name)
        if seen != wanted:
            notes.append(f"{item.name.replace('_', ' ')} {seen}, expected {wanted}")
    wrong_bytes = [str(k) for k in range(len(observed_window))
                   if observed_window[k] != expected_window[k]]
    if wrong_bytes:
        notes.append(f"window bytes {','.join(wrong_bytes)} differ: {observed_window.hex()}, "
                     f"expected {expected_window.hex()}")
    return "; ".join(notes)


# table writes

class WriteLog:
    def __init__(self, writes):
        self.writes = writes
        self.requests = [write.request for write in writes]
        self.acknowledges = [write.acknowledge for write in writes]

    # writes that a header entering at this cycle must see
    def seen_by(self, cycle):
        return bisect.bisect_left(self.acknowledges, cycle)

    # writes that a copy leaving at this cycle may see
    def possible_for(self, cycle):
        return bisect.bisect_right(self.requests, cycle)


class Templates:
    def __init__(self, writes, strict):
        self.strict = strict
        self.logs = {}
        self.history = {}
        for link in LINKS:
            table = 0 if link == "A" else 1
            own = [write for write in writes if write.table == table]
            self.logs[link] = WriteLog(own)
            history = self.history[link] = {}
            for ordinal, write in enumerate(own):
                history.setdefault(write.index & 0xFF, []).append((ordinal, write.data & MASK48))

    # the template versions from the writes acknowledged before the header entered up to those
    # requested by the time the copy left
    def values(self, link, index, header_cycle, copy_cycle):
        log = self.logs[link]
        low = log.seen_by(header_cycle)
        high = log.possible_for(copy_cycle)
        history = self.history[link].get(index, [])
        position = bisect.bisect_left(history, (low, -1))
        values = {history[position - 1][1] if position else None}
        while position < len(history) and history[position][0] < high:
            values.add(history[position][1])
            position += 1
        if not self.strict and None in values:
            values.discard(None)
            values.add(0)
        return values, high > low

    def written(self, link, index, value):
        for ordinal, data in self.history[link].get(index, []):
            if data == value:
                return self.logs[link].writes[ordinal]
        return None


class HandleTables:
    # the versions of one handle's slice tables, counting only the writes that can change
    # what its headers get
    def __init__(self, handle, writes):
        entry_index = handle >> 2
        counter_index = bits(handle, 4, 7)
        lane = bits(handle, 2, 2)
        path_words = set()
        for write in writes:
            if write.table == TABLE_ENTRY and write.index == entry_index:
                entry = Entry.decode(write.data)
                if entry.valid and entry.role == ROLE_SPLIT:
                    path_words |= {((entry.list_head + k) % PATH_COUNT) >> 1
                                   for k in range(entry.list_length)}
        own = [write for write in writes if
               (write.table == TABLE_ENTRY and write.index == entry_index)
               or (write.table == TABLE_COUNTER and write.index == counter_index)
               or (write.table == TABLE_PATH and write.index in path_words)]
        self.log = WriteLog(own)
        self.writes = own
        self.entries = [None]
        self.paths = [{}]
        self.counters = [None]
        entry = None
        paths = {}
        for write in own:
            counter = None
            if write.table == TABLE_ENTRY:
                entry = write.data
            elif write.table == TABLE_PATH:
                paths = {**paths, write.index: write.data}
            else:
                counter = bits(write.data, 16 * lane, 16)
            self.entries.append(entry)
            self.paths.append(paths)
            self.counters.append(counter)

    def apply(self, counter, version):
        written = self.counters[version]
        return counter if written is None else written

    def through(self, version):
        if version == 0:
            return "no table writes"
        return f"the writes through line {self.writes[version - 1].line}"


class TableView(StuModel):
    # Replaces only the lookups that translate() makes, so the model's own tables are never
    # built for each of the many versions tried.
    def __init__(self, strict, entry, paths, counter):
        self.strict = strict
        self.entry_word = entry
        self.path_words = paths
        self.counter_value = counter
        self.advanced = None

    def entry(self, handle):
        value = self.known(self.entry_word, f"stream entry of handle {handle}")
        return Entry.decode(value)

    def path(self, slice_number, index):
        index %= PATH_COUNT
        value = self.path_words.get(index >> 1)
        word = self.known(value, f"slice {slice_number} path word {index >> 1} (path {index})")
        return Path.decode(bits(word, 64 * (index & 1), 64))

    def counter(self, handle):
        return self.known(self.counter_value, f"counter of handle {handle}")

    def set_counter(self, handle, value):
        self.advanced = value & MASK16

    def overlay(self, window, link, enable, index):
        return window


@dataclass
class Outcome:
    copies: dict
    advanced: int | None
    unwritten: str | None = None


# a table version with an unwritten counter last
def state_order(state):
    version, counter = state
    return version, counter is None, counter or 0


# copies to headers

def input_signature(word):
    window, descriptor = split_word(word)
    return bits(descriptor, 50, 14), parse_header(window).length, window[6:12]


def copy_signature(word):
    window, descriptor = split_word(word)
    return bits(descriptor, 50, 14), bits(descriptor, 16, 5), window[6:12]


class Checker:
    def __init__(self, events, strict):
        self.strict = strict
        self.resets = [event.cycle for event in events if isinstance(event, Reset)]
        self.copies = {link: [event for event in events
                              if isinstance(event, Egress) and event.link == link]
                       for link in LINKS}
        self.headers = []
        for event in events:
            if isinstance(event, Ingress):
                epoch = self.epoch(event.cycle)
                self.headers.append(Header(len(self.headers) + 1, event.line, event.cycle,
                                           event.word, epoch, epoch < len(self.resets)))

        # writes by table, with the index and data bits the tables keep
        self.slice_writes = [[] for _ in range(TARGET_TOP)]
        template_writes = []
        for event in events:
            if not isinstance(event, Config):
                continue
            if event.target < TARGET_TOP and event.table in TABLE_WIDTHS:
                self.slice_writes[event.target].append(dataclasses.replace(
                    event, index=event.index & INDEX_MASKS[event.table],
                    data=event.data & ((1 << TABLE_WIDTHS[event.table]) - 1)))
            elif event.target == TARGET_TOP and event.table in (0, 1):
                template_writes.append(dataclasses.replace(event, index=event.index & 0xFF))
        self.writes = sum(len(writes) for writes in self.slice_writes) + len(template_writes)
        self.templates = Templates(template_writes, strict)
        self.headers_met = 0
        self.copies_met = set()
        self.tables = {}

    def epoch(self, cycle):
        return bisect.bisect_left(self.resets, cycle)

    # attribution

    def owners(self):
        by_signature = {}
        for header in self.headers:
            by_signature.setdefault(input_signature(header.word), []).append(header)
        failures = []
        fixed = []
        open_copies = []
        for link in LINKS:
            for copy in self.copies[link]:
                group = by_signature.get(copy_signature(copy.word), [])
                epoch = self.epoch(copy.cycle)
                candidates = [header for header in group
                              if header.cycle < copy.cycle and header.epoch == epoch]
                if len(candidates) > 1:
                    candidates = [header for header in candidates
                                  if self.could_make(header, copy)] or candidates
                if not candidates:
                    failures.append(self.unowned(copy, group, epoch))
                elif len(candidates) == 1:
                    fixed.append((copy, candidates[0]))
                else:
                    open_copies.append((copy, candidates))
        return fixed, open_copies, failures

    # whether some version of the handle's tables gives this copy, with the counter at the
    # copy's own sequence number and any DA template
    def could_make(self, header, copy):
        tables = self.handle_tables(header.handle)
        sequence = bits(copy.word, 26, 16)
        for version in range(len(tables.writes) + 1):
            view = TableView(False, tables.entries[version], tables.paths[version], sequence)
            for expected in view.translate(header.word):
                mask = DA_MASK if expected.da_enable else 0
                if expected.link == copy.link and not (expected.slice_word ^ copy.word) & ~mask:
                    return True
        return False

    def handle_tables(self, handle):
        if handle not in self.tables:
            self.tables[handle] = HandleTables(handle, self.slice_writes[handle & 3])
        return self.tables[handle]

    def unowned(self, copy, group, epoch):
        text = f"{where(copy)}: {summary(copy.word)}"
        later = [header for header in group if header.cycle >= copy.cycle]
        if later:
            return f"{text} leaves before its header, {later[0].name()}"
        if group:
            reset = self.resets[group[-1].epoch]
            return (f"{text} belongs to {group[-1].name()}, which the core reset at cycle "
                    f"{reset} removed")
        kept, length, source = copy_signature(copy.word)
        return (f"{text} is not expected: no header carries its tag {kept:04x}, source address "
                f"{source.hex()} and header length {length}")

    @staticmethod
    def order_failures(fixed):
        failures = []
        latest = {}
        for copy, header in sorted(fixed, key=lambda item: (item[0].link, item[0].cycle)):
            key = (header.handle, copy.link)
            if key in latest and latest[key][1].serial > header.serial:
                later_copy, later = latest[key]
                failures.append(
                    f"{where(copy)}: a copy of {header.name()} is out of order: {later.name()} "
                    f"of the same handle entered later and left a copy on link {copy.link} at "
                    f"cycle {later_copy.cycle} (line {later_copy.line})")
                continue
            latest[key] = (copy, header)
        return failures

    # the ways to give copies that fit several headers to one of them, each handle's copies
    # staying in arrival order on each link
    def assignments(self, open_copies, fixed):
        bounds = {}
        for copy, header in fixed:
            bounds.setdefault((header.handle, copy.link), []).append((copy.cycle, header.serial))
        for marks in bounds.values():
            marks.sort()

        def allowed(copy, header, chosen):
            marks = bounds.get((header.handle, copy.link), [])
            position = bisect.bisect_left(marks, (copy.cycle, -1))
            if position and marks[position - 1][1] > header.serial:
                return False
            if position < len(marks) and marks[position][1] < header.serial:
                return False
            return all(other.serial <= header.serial for earlier, other in chosen
                       if earlier.link == copy.link and other.handle == header.handle)

        ordered = sorted(open_copies, key=lambda item: (item[0].link, item[0].cycle))
        results = []
        visits = 0
        stack = [[]]
        while stack:
            chosen = stack.pop()
            visits += 1
            if visits > SEARCH_LIMIT or len(results) > ASSIGNMENT_LIMIT:
                return None
            if len(chosen) == len(ordered):
                results.append(chosen)
                continue
            copy, candidates = ordered[len(chosen)]
            for header in reversed(candidates):
                if allowed(copy, header, chosen):
                    stack.append(chosen + [(copy, header)])
        return results

    # versions per handle

    def outcome(self, header, tables, version, counter, memo):
        key = (header.serial, version, counter)
        if key not in memo:
            view = TableView(self.strict, tables.entries[version], tables.paths[version], counter)
            try:
                copies = view.translate(header.word)
            except UnwrittenRead as error:
                memo[key] = Outcome({link: [] for link in LINKS}, None, str(error))
            else:
                expected = {link: [copy for copy in copies if copy.link == link]
                            for link in LINKS}
                memo[key] = Outcome(expected, view.advanced)
        return memo[key]

    def copy_fits(self, header, copy, expected):
        word = expected.slice_word
        if not expected.da_enable:
            return word == copy.word
        if (word ^ copy.word) & ~DA_MASK:
            return False
        values, open_window = self.templates.values(copy.link, expected.da_index, header.cycle,
                                                    copy.cycle)
        if open_window:
            self.copies_met.add(copy.line)
        return (copy.word >> DA_SHIFT) & MASK48 in values

    def mismatch(self, header, outcome):
        if outcome.unwritten:
            return f"reads the {outcome.unwritten}, which was never written in the trace"
        seen = header.copies
        wanted = outcome.copies
        for link in LINKS:
            other = "B" if link == "A" else "A"
            for copy in seen[link]:
                if (not any(self.copy_fits(header, copy, item) for item in wanted[link])
                        and any(self.copy_fits(header, copy, item) for item in wanted[other])):
                    return (f"{where(copy)}: {summary(copy.word)} belongs on link {other}, "
                            f"not link {link}")
        for link in LINKS:
            for position, copy in enumerate(seen[link]):
                text = f"{where(copy)}: {summary(copy.word)}"
                if position < len(wanted[link]) and self.copy_fits(header, copy,
                                                                   wanted[link][position]):
                    continue
                for earlier in seen[link][:position]:
                    if earlier.word == copy.word:
                        return f"{text} is a duplicate of the copy at line {earlier.line}"
                if position >= len(wanted[link]):
                    return (f"{text} is one more copy than the {len(wanted[link])} expected "
                            f"on link {link}")
                for later, item in enumerate(wanted[link]):
                    if later != position and self.copy_fits(header, copy, item):
                        return (f"{text} is out of order: it is copy {item.descriptor.copy_index}, "
                                f"and copy {wanted[link][position].descriptor.copy_index} must "
                                f"leave first")
                expected = wanted[link][position]
                if expected.da_enable and not (expected.slice_word ^ copy.word) & ~DA_MASK:
                    values, _ = self.templates.values(link, expected.da_index, header.cycle,
                                                      copy.cycle)
                    value = copy.word >> DA_SHIFT & MASK48
                    shown = ", ".join(f"{item:012x}" for item in sorted(values - {None}))
                    text = (f"{text} carries DA {value:012x}, which is no version of link "
                            f"{link} template {expected.da_index} that it may see "
                            f"({shown or 'none written'})")
                    write = self.templates.written(link, expected.da_index, value)
                    if write:
                        text += (f"; the write at line {write.line} holds it, with reg_req at "
                                 f"cycle {write.request} and reg_ack at cycle {write.acknowledge}")
                    return text
                return f"{text}: {differences(copy.word, expected.slice_word)}"
            if not header.cut and len(seen[link]) < len(wanted[link]):
                first = wanted[link][len(seen[link])]
                return (f"link {link}: {len(wanted[link]) - len(seen[link])} of "
                        f"{len(wanted[link])} copies missing, the first is copy "
                        f"{first.descriptor.copy_index}: {summary(first.slice_word)}")
        return None

    def last_copy(self, header):
        cycles = [copy.cycle for link in LINKS for copy in header.copies[link]]
        return max(cycles) if cycles else None

    def complete(self, header, outcome):
        return all(len(header.copies[link]) == len(outcome.copies[link]) for link in LINKS)

    # counter values after a header: a split header that a core reset removed before any copy
    # left may or may not have advanced its counter
    def counters_after(self, header, outcome, counter):
        if outcome.advanced is None:
            return {counter}
        if header.cut and self.last_copy(header) is None:
            return {counter, outcome.advanced}
        return {outcome.advanced}

    def check_handle(self, headers):
        tables = self.handle_tables(headers[0].handle)
        newest = len(tables.writes)
        memo = {}
        states = {(0, None)}
        for header in headers:
            lowest = tables.log.seen_by(header.cycle)
            last = self.last_copy(header)
            highest = newest
            if last is not None and not header.cut:
                highest = tables.log.possible_for(last)
                if highest > lowest:
                    self.headers_met += 1
            following = set()
            for start, counter in sorted(states, key=state_order):
                for version in range(start, highest + 1):
                    if version > start:
                        counter = tables.apply(counter, version)
                    if version < lowest:
                        continue
                    outcome = self.outcome(header, tables, version, counter, memo)
                    if self.mismatch(header, outcome):
                        continue
                    if (last is not None and self.complete(header, outcome)
                            and version > tables.log.possible_for(last)):
                        continue
                    following |= {(version, value)
                                  for value in self.counters_after(header, outcome, counter)}
            if not following:
                return self.explain(header, states, tables, memo)
            if len(following) > STATE_LIMIT:
                return (f"{header.name()}: more than {STATE_LIMIT} table versions and counter "
                        f"values remain open, which the check does not search")
            states = following
        return None

    def explain(self, header, states, tables, memo):
        lowest = tables.log.seen_by(header.cycle)
        last = self.last_copy(header)
        start, counter = min(states, key=state_order)
        newest = len(tables.writes)
        fitting = []
        reasons = {}
        for version in range(newest + 1):
            if version > start:
                counter = tables.apply(counter, version)
            outcome = self.outcome(header, tables, version, counter, memo)
            reason = self.mismatch(header, outcome)
            if reason:
                reasons[version] = reason
                continue
            complete = self.complete(header, outcome)
            fitting.append((version, tables.log.possible_for(last)
                            if last is not None and complete else newest))

        # a fit outside the window names the write that the header saw too late or too early
        late = [version for version, _ in fitting if version < lowest]
        early = [(version, highest) for version, highest in fitting if version > highest]
        if late:
            write = tables.writes[max(late)]
            return (f"{header.name()} shows the tables without the write at line {write.line}, "
                    f"although it entered after reg_ack of that write rose at cycle "
                    f"{write.acknowledge}")
        if early:
            version, _ = early[0]
            write = tables.writes[version - 1]
            return (f"{header.name()} shows the write at line {write.line}, although its last "
                    f"copy left at cycle {last}, before reg_req of that write rose at cycle "
                    f"{write.request}")
        if fitting:
            return f"{header.name()} shows older tables than an earlier header of its handle"
        first = max(start, lowest)
        if first not in reasons:
            return f"{header.name()}: no table version fits"
        if last is not None and tables.log.possible_for(last) > first:
            return f"{header.name()}: with {tables.through(first)}, {reasons[first]}"
        return f"{header.name()}: {reasons[first]}"

    def check_handles(self, handles, failures):
        for handle in sorted(handles):
            failure = self.check_handle(handles[handle])
            if failure:
                failures.append(failure)

    def run(self):
        fixed, open_copies, failures = self.owners()
        failures += self.order_failures(fixed)
        if failures:
            return failures
        for copy, header in fixed:
            header.copies[copy.link].append(copy)
        own = {header.serial: {link: list(header.copies[link]) for link in LINKS}
               for header in self.headers}

        handles = {}
        for header in self.headers:
            handles.setdefault(header.handle, []).append(header)
        if not open_copies:
            self.check_handles(handles, failures)
            return failures

        # handles whose headers share copies are decided together
        shared = {header.handle for _, candidates in open_copies for header in candidates}
        self.check_handles({handle: headers for handle, headers in handles.items()
                            if handle not in shared}, failures)
        ways = self.assignments(open_copies, fixed)
        if ways is None:
            failures.append(f"copies that fit several headers of handles "
                            f"{', '.join(f'{handle:03x}' for handle in sorted(shared))} can be "
                            f"given to them in too many ways to search")
            return failures
        if not ways:
            copy, _ = open_copies[0]
            failures.append(f"{where(copy)}: {summary(copy.word)} is out of order: no header "
                            f"it fits keeps the copies of each handle in arrival order")
            return failures
        first_failures = None
        for way in ways:
            for header in self.headers:
                if header.handle in shared:
                    header.copies = {link: list(own[header.serial][link]) for link in LINKS}
            for copy, header in way:
                header.copies[copy.link].append(copy)
            for header in self.headers:
                if header.handle in shared:
                    for link in LINKS:
                        header.copies[link].sort(key=lambda copy: copy.cycle)
            attempt = []
            self.check_handles({handle: handles[handle] for handle in shared}, attempt)
            if not attempt:
                return failures
            first_failures = first_failures or attempt
        return failures + first_failures


def check_trace(text, strict=True):
    events = parse_trace(text)
    if not events:
        raise TraceError("no TRACE lines, nothing to check")
    check_cycles(events)
    checker = Checker(events, strict)
    if not checker.headers:
        raise TraceError("no TRACE IN lines, nothing to check")
    failures = checker.run()
    counts = {link: len(checker.copies[link]) for link in LINKS}
    totals = {
        "headers": len(checker.headers),
        "copies": counts,
        "writes": checker.writes,
        "resets": len(checker.resets),
        "headers met": checker.headers_met,
        "copies met": len(checker.copies_met),
    }
    return failures, totals


def check_file(path, strict):
    try:
        with open(path, encoding="utf-8", errors="replace") as log:
            text = log.read()
        return check_trace(text, strict)
    except (OSError, TraceError) as error:
        return [str(error)], None


def describe(totals):
    copies = totals["copies"]
    return (f"{totals['headers']} headers, {copies['A'] + copies['B']} copies (link A "
            f"{copies['A']}, link B {copies['B']}), {totals['writes']} table writes, "
            f"{totals['resets']} core resets; {totals['headers met']} headers and "
            f"{totals['copies met']} copies met a table write")


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Check bench traces of FAGARAS-STU against the reference model.")
    parser.add_argument("traces", nargs="+", help="bench logs with TRACE lines")
    parser.add_argument("--unwritten-zero", action="store_true",
                        help="read tables that the trace never wrote as zero")
    parser.add_argument("--expect-failure", action="store_true",
                        help="pass only if every trace fails the check")
    arguments = parser.parse_args(argv)

    status = 0
    for path in arguments.traces:
        failures, totals = check_file(path, not arguments.unwritten_zero)
        if arguments.expect_failure:
            if not os.path.isfile(path):
                print(f"trace_check: {path}: FAIL: no such trace", file=sys.stderr)
                status = 1
            elif failures:
                print(f"trace_check: {path}: fails as it must: {failures[0]}")
            else:
                print(f"trace_check: {path}: FAIL: passes, but must fail", file=sys.stderr)
                status = 1
            continue
        if failures:
            for failure in failures[:REPORT_LIMIT]:
                print(f"trace_check: {path}: FAIL: {failure}", file=sys.stderr)
            if len(failures) > REPORT_LIMIT:
                print(f"trace_check: {path}: FAIL: {len(failures) - REPORT_LIMIT} more",
                      file=sys.stderr)
            status = 1
        else:
            print(f"trace_check: {path}: {describe(totals)}, all match the model")
    return status


if __name__ == "__main__":
    sys.exit(main())
