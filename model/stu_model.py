from dataclasses import dataclass

WINDOW_BYTES = 24
HANDLE_COUNT = 2048
SLICE_COUNT = 4
PATH_COUNT = 512
TEMPLATE_COUNT = 256

TPID_VLAN = 0x8100
ETHERTYPE_RTAG = 0xF1C1
FIRST_LINK_B_PORT = 12

ROLE_PASS = 0
ROLE_SPLIT = 1
ROLE_MERGE = 2
ROLE_INVALID = 3

VLAN_KEEP = 0
VLAN_STRIP = 1
VLAN_SET = 2

TARGET_TOP = 4
TABLE_ENTRY = 0
TABLE_PATH = 1
TABLE_COUNTER = 2
TABLE_TEMPLATE_A = 0
TABLE_TEMPLATE_B = 1

REG_STAGE0 = 0
REG_RESULT0 = 4
REG_COMMAND = 8
REG_INFO = 9

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1


class UnwrittenRead(Exception):
    pass


def bits(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def link_of_port(port):
    return "B" if port >= FIRST_LINK_B_PORT else "A"


def split_word(word):
    window = (word >> 64).to_bytes(WINDOW_BYTES, "big")
    return window, word & MASK64


def join_word(window, descriptor):
    return (int.from_bytes(window, "big") << 64) | (descriptor & MASK64)


# window parsing

@dataclass(frozen=True)
class Header:
    tci: int | None
    sequence: int | None
    ethertype: int
    length: int


def read16(window, offset):
    return (window[offset] << 8) | window[offset + 1]


def parse_header(window):
    offset = 12
    tci = None
    sequence = None
    if read16(window, offset) == TPID_VLAN:
        tci = read16(window, offset + 2)
        offset += 4
    if read16(window, offset) == ETHERTYPE_RTAG:
        sequence = read16(window, offset + 4)
        offset += 6
    return Header(tci, sequence, read16(window, offset), offset + 2)


# table records

@dataclass(frozen=True)
class Entry:
    valid: int = 0
    role: int = 0
    compound_handle: int = 0
    vid: int = 0
    pcp: int = 0
    vlan_action: int = 0
    da_enable: int = 0
    da_index: int = 0
    list_head: int = 0
    list_length: int = 0

    @classmethod
    def decode(cls, word):
        return cls(
            valid=bits(word, 63, 1),
            role=bits(word, 61, 2),
            compound_handle=bits(word, 50, 11),
            vid=bits(word, 38, 12),
            pcp=bits(word, 35, 3),
            vlan_action=bits(word, 33, 2),
            da_enable=bits(word, 32, 1),
            da_index=bits(word, 24, 8),
            list_head=bits(word, 15, 9),
            list_length=bits(word, 11, 4),
        )

    def encode(self):
        return (
            (self.valid & 1) << 63
            | (self.role & 3) << 61
            | (self.compound_handle & 0x7FF) << 50
            | (self.vid & 0xFFF) << 38
            | (self.pcp & 7) << 35
            | (self.vlan_action & 3) << 33
            | (self.da_enable & 1) << 32
            | (self.da_index & 0xFF) << 24
            | (self.list_head & 0x1FF) << 15
            | (self.list_length & 0xF) << 11
        )


@dataclass(frozen=True)
class Path:
    handle: int = 0
    port: int = 0
    vid: int = 0
    pcp: int = 0
    vlan_action: int = 0
    da_enable: int = 0
    da_index: int = 0

    @classmethod
    def decode(cls, word):
        return cls(
            handle=bits(word, 53, 11),
            port=bits(word, 48, 5),
            vid=bits(word, 36, 12),
            pcp=bits(word, 33, 3),
            vlan_action=bits(word, 31, 2),
            da_enable=bits(word, 30, 1),
            da_index=bits(word, 22, 8),
        )

    def encode(self):
        return (
            (self.handle & 0x7FF) << 53
            | (self.port & 0x1F) << 48
            | (self.vid & 0xFFF) << 36
            | (self.pcp & 7) << 33
            | (self.vlan_action & 3) << 31
            | (self.da_enable & 1) << 30
            | (self.da_index & 0xFF) << 22
        )


@dataclass(frozen=True)
class Descriptor:
    handle: int = 0
    port: int = 0
    in_length: int = 0
    out_length: int = 0
    sequence: int = 0
    sequence_valid: int = 0
    role: int = 0
    copy_index: int = 0
    last: int = 0
    kept: int = 0

    @classmethod
    def decode(cls, word):
        return cls(
            handle=bits(word, 0, 11),
            port=bits(word, 11, 5),
            in_length=bits(word, 16, 5),
            out_length=bits(word, 21, 5),
            sequence=bits(word, 26, 16),
            sequence_valid=bits(word, 42, 1),
            role=bits(word, 43, 2),
            copy_index=bits(word, 45, 4),
            last=bits(word, 49, 1),
            kept=bits(word, 50, 14),
        )

    def encode(self):
        return (
            (self.handle & 0x7FF)
            | (self.port & 0x1F) << 11
            | (self.in_length & 0x1F) << 16
            | (self.out_length & 0x1F) << 21
            | (self.sequence & MASK16) << 26
            | (self.sequence_valid & 1) << 42
            | (self.role & 3) << 43
            | (self.copy_index & 0xF) << 45
            | (self.last & 1) << 49
            | (self.kept & 0x3FFF) << 50
        )


@dataclass(frozen=True)
class Copy:
    link: str
    window: bytes
    slice_window: bytes
    descriptor: Descriptor
    da_enable: int
    da_index: int

    @property
    def word(self):
        return join_word(self.window, self.descriptor.encode())

    @property
    def slice_word(self):
        return join_word(self.slice_window, self.descriptor.encode())


# window rebuild

def output_tci(header, action, pcp, vid):
    if action == VLAN_STRIP:
        return None
    if action == VLAN_SET:
        dei = bits(header.tci, 12, 1) if header.tci is not None else 0
        return (pcp & 7) << 13 | dei << 12 | (vid & 0xFFF)
    return header.tci


def rebuild_window(window, header, tci, sequence):
    rebuilt = bytearray(window[:12])
    if tci is not None:
        rebuilt += TPID_VLAN.to_bytes(2, "big") + tci.to_bytes(2, "big")
    if sequence is not None:
        rebuilt += ETHERTYPE_RTAG.to_bytes(2, "big") + bytes(2) + sequence.to_bytes(2, "big")
    rebuilt += header.ethertype.to_bytes(2, "big")
    length = len(rebuilt)
    rebuilt += bytes(WINDOW_BYTES - length)
    return bytes(rebuilt), length


# slice tables

class Slice:
    def __init__(self):
        self.entry_banks = [[None] * 256, [None] * 256]
        self.path_words = [None] * 256
        self.counter_words = [None] * 128

    def entry_location(self, index):
        return index & 1, (index >> 1) & 0xFF


class StuModel:
    def __init__(self, strict=False, input_queue_depth=8, egress_buffer_depth=4):
        self.strict = strict
        self.info = (input_queue_depth & 0xF) | (egress_buffer_depth & 0xF) << 4
        self.slices = [Slice() for _ in range(SLICE_COUNT)]
        self.templates = {"A": [None] * TEMPLATE_COUNT, "B": [None] * TEMPLATE_COUNT}
        self.stage = [[None] * 4 for _ in range(TARGET_TOP + 1)]
        self.result = [[None] * 4 for _ in range(TARGET_TOP + 1)]

    def known(self, value, what):
        if value is not None:
            return value
        if self.strict:
            raise UnwrittenRead(what)
        return 0

    # table access

    def table_width(self, target, table):
        if target < TARGET_TOP:
            return {TABLE_ENTRY: 64, TABLE_PATH: 128, TABLE_COUNTER: 64}.get(table, 0)
        if target == TARGET_TOP:
            return {TABLE_TEMPLATE_A: 64, TABLE_TEMPLATE_B: 64}.get(table, 0)
        return 0

    def table_write(self, target, table, index, data):
        width = self.table_width(target, table)
        if width == 0:
            return
        data &= (1 << width) - 1
        if target == TARGET_TOP:
            link = "A" if table == TABLE_TEMPLATE_A else "B"
            self.templates[link][index & 0xFF] = data
            return
        slice_ = self.slices[target]
        if table == TABLE_ENTRY:
            bank, row = slice_.entry_location(index & 0x1FF)
            slice_.entry_banks[bank][row] = data
        elif table == TABLE_PATH:
            slice_.path_words[index & 0xFF] = data
        else:
            slice_.counter_words[index & 0x7F] = data

    def table_read(self, target, table, index):
        width = self.table_width(target, table)
        if width == 0:
            return 0
        if target == TARGET_TOP:
            link = "A" if table == TABLE_TEMPLATE_A else "B"
            value = self.templates[link][index & 0xFF]
            return self.known(value, f"link {link} template {index & 0xFF}")
        slice_ = self.slices[target]
        if table == TABLE_ENTRY:
            bank, row = slice_.entry_location(index & 0x1FF)
            value = slice_.entry_banks[bank][row]
            return self.known(value, f"slice {target} stream entry {index & 0x1FF}")
        if table == TABLE_PATH:
            value = slice_.path_words[index & 0xFF]
            return self.known(value, f"slice {target} path word {index & 0xFF}")
        value = slice_.counter_words[index & 0x7F]
        return self.known(value, f"slice {target} counter word {index & 0x7F}")

    # register port

    def register_write(self, address, data):
        target = bits(address, 12, 4)
        register = bits(address, 0, 4)
        data &= MASK32
        if target > TARGET_TOP:
            return
        if register < REG_RESULT0:
            self.stage[target][register] = data
        elif register == REG_COMMAND:
            self.command(target, data)

    def register_read(self, address):
        target = bits(address, 12, 4)
        register = bits(address, 0, 4)
        if target > TARGET_TOP:
            return 0
        if register < REG_RESULT0:
            value = self.stage[target][register]
            return self.known(value, f"target {target} STAGE{register}")
        if register < REG_COMMAND:
            value = self.result[target][register - REG_RESULT0]
            return self.known(value, f"target {target} RESULT{register - REG_RESULT0}")
        if register == REG_INFO:
            return self.info
        return 0

    def command(self, target, value):
        index = bits(value, 0, 9)
        table = bits(value, 12, 2)
        write = bits(value, 16, 1)
        width = self.table_width(target, table)
        if width == 0:
            self.result[target] = [0] * 4
            return
        if write:
            data = 0
            for word in range(width // 32):
                staged = self.stage[target][word]
                data |= self.known(staged, f"target {target} STAGE{word}") << (32 * word)
            self.table_write(target, table, index, data)
        else:
            data = self.table_read(target, table, index)
            self.result[target] = [bits(data, 32 * word, 32) for word in range(4)]

    def load_table(self, target, table, index, data):
        base = target << 12
        for word in range(4):
            self.register_write(base | (REG_STAGE0 + word), bits(data, 32 * word, 32))
        self.register_write(base | REG_COMMAND, 1 << 16 | (table & 3) << 12 | (index & 0x1FF))

    # lookups by handle and path index

    def entry(self, handle):
        slice_ = self.slices[handle & 3]
        bank, row = slice_.entry_location(handle >> 2)
        value = slice_.entry_banks[bank][row]
        return Entry.decode(self.known(value, f"stream entry of handle {handle}"))

    def path(self, slice_number, index):
        index %= PATH_COUNT
        value = self.slices[slice_number].path_words[index >> 1]
        word = self.known(value, f"slice {slice_number} path word {index >> 1} (path {index})")
        return Path.decode(bits(word, 64 * (index & 1), 64))

    def counter(self, handle):
        value = self.slices[handle & 3].counter_words[bits(handle, 4, 7)]
        word = self.known(value, f"counter word of handle {handle}")
        return bits(word, 16 * bits(handle, 2, 2), 16)

    def set_counter(self, handle, value):
        slice_ = self.slices[handle & 3]
        address = bits(handle, 4, 7)
        lane = bits(handle, 2, 2)
        word = self.known(slice_.counter_words[address], f"counter word of handle {handle}")
        word &= ~(MASK16 << (16 * lane)) & MASK64
        slice_.counter_words[address] = word | (value & MASK16) << (16 * lane)

    def template(self, link, index):
        value = self.templates[link][index & 0xFF]
        return self.known(value, f"link {link} template {index & 0xFF}") & MASK48

    def overlay(self, window, link, enable, index):
        if not enable:
            return window
        return self.template(link, index).to_bytes(6, "big") + window[6:]

    # translation

    def translate(self, word):
        window, descriptor = split_word(word)
        handle = bits(descriptor, 0, 11)
        port = bits(descriptor, 11, 5)
        kept = bits(descriptor, 50, 14)
        header = parse_header(window)
        entry = self.entry(handle)

        if not entry.valid or entry.role == ROLE_INVALID:
            return [self.unchanged_copy(window, header, handle, port, kept, ROLE_INVALID)]
        if entry.role == ROLE_PASS:
            return [self.unchanged_copy(window, header, handle, port, kept, ROLE_PASS)]
        if entry.role == ROLE_MERGE:
            return [self.merge_copy(window, header, entry, port, kept)]
        return self.split_copies(window, header, entry, handle, kept)

    def unchanged_copy(self, window, header, handle, port, kept, role):
        descriptor = Descriptor(
            handle=handle,
            port=port,
            in_length=header.length,
            out_length=header.length,
            sequence=header.sequence or 0,
            sequence_valid=int(header.sequence is not None),
            role=role,
            last=1,
            kept=kept,
        )
        return Copy(link_of_port(port), window, window, descriptor, 0, 0)

    def merge_copy(self, window, header, entry, port, kept):
        tci = output_tci(header, entry.vlan_action, entry.pcp, entry.vid)
        rebuilt, length = rebuild_window(window, header, tci, None)
        link = link_of_port(port)
        descriptor = Descriptor(
            handle=entry.compound_handle,
            port=port,
            in_length=header.length,
            out_length=length,
            sequence=header.sequence or 0,
            sequence_valid=int(header.sequence is not None),
            role=ROLE_MERGE,
            last=1,
            kept=kept,
        )
        final = self.overlay(rebuilt, link, entry.da_enable, entry.da_index)
        return Copy(link, final, rebuilt, descriptor, entry.da_enable, entry.da_index)

    def split_copies(self, window, header, entry, handle, kept):
        count = entry.list_length
        if count == 0:
            return []
        slice_number = handle & 3
        sequence = self.counter(handle)
        copies = []
        for number in range(count):
            path = self.path(slice_number, entry.list_head + number)
            tci = output_tci(header, path.vlan_action, path.pcp, path.vid)
            rebuilt, length = rebuild_window(window, header, tci, sequence)
            link = link_of_port(path.port)
            descriptor = Descriptor(
                handle=path.handle,
                port=path.port,
                in_length=header.length,
                out_length=length,
                sequence=sequence,
                sequence_valid=1,
                role=ROLE_SPLIT,
                copy_index=number,
                last=int(number == count - 1),
                kept=kept,
            )
            final = self.overlay(rebuilt, link, path.da_enable, path.da_index)
            copies.append(Copy(link, final, rebuilt, descriptor, path.da_enable, path.da_index))

        # advance after the path reads, because a read refused in strict mode
        # must leave the counter alone
        self.set_counter(handle, sequence + 1)
        return copies
