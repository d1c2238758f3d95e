import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

import stu_model
import trace_check
from stu_model import StuModel

DA = bytes.fromhex("0a0b0c0d0e0f")
SA = bytes.fromhex("101112131415")
PAYLOAD = bytes(range(0xA0, 0xB8))


# records from raw bit positions

def entry_word(valid=1, role=0, compound=0, vid=0, pcp=0, action=0,
               da_enable=0, da_index=0, head=0, length=0):
    return (valid << 63 | role << 61 | compound << 50 | vid << 38 | pcp << 35
            | action << 33 | da_enable << 32 | da_index << 24 | head << 15 | length << 11)


def path_word(handle=0, port=0, vid=0, pcp=0, action=0, da_enable=0, da_index=0):
    return (handle << 53 | port << 48 | vid << 36 | pcp << 33 | action << 31
            | da_enable << 30 | da_index << 22)


def out_descriptor(handle, port, in_length, out_length, sequence=0, sequence_valid=0,
                   role=0, copy_index=0, last=1, kept=0):
    return (handle | port << 11 | in_length << 16 | out_length << 21 | sequence << 26
            | sequence_valid << 42 | role << 43 | copy_index << 45 | last << 49 | kept << 50)


def vlan_tag(pcp=0, dei=0, vid=0):
    return bytes.fromhex("8100") + (pcp << 13 | dei << 12 | vid).to_bytes(2, "big")


def rtag(sequence):
    return bytes.fromhex("f1c10000") + sequence.to_bytes(2, "big")


def window(*tags, ethertype=0x0800):
    head = DA + SA + b"".join(tags) + ethertype.to_bytes(2, "big")
    return head + PAYLOAD[: 24 - len(head)]


def rebuilt(*tags, ethertype=0x0800, da=DA):
    head = da + SA + b"".join(tags) + ethertype.to_bytes(2, "big")
    return head + bytes(24 - len(head))


def header(frame, handle, port=5, kept=0, ignored=0):
    return (int.from_bytes(frame, "big") << 64 | kept << 50 | ignored << 16
            | port << 11 | handle)


def word(frame, descriptor):
    return int.from_bytes(frame, "big") << 64 | descriptor


def configure_entry(model, handle, value):
    model.table_write(handle & 3, 0, handle >> 2, value)


def configure_paths(model, slice_number, paths):
    words = {}
    for index, value in paths.items():
        words.setdefault(index >> 1, 0)
        words[index >> 1] |= value << (64 * (index & 1))
    for address, value in words.items():
        model.table_write(slice_number, 1, address, value)


def configure_counter(model, handle, value):
    model.table_write(handle & 3, 2, handle >> 4, value << (16 * ((handle >> 2) & 3)))


def words_of(copies):
    return [(copy.link, copy.word) for copy in copies]


# pass, invalid and reserved roles

def test_pass_leaves_window_and_input_fields():
    model = StuModel()
    frame = window()
    configure_entry(model, 9, entry_word(role=0, da_enable=1, da_index=3))
    copies = model.translate(header(frame, 9, port=7, kept=0x2ABC, ignored=0x3FFFF))
    expected = word(frame, out_descriptor(9, 7, 14, 14, role=0, kept=0x2ABC))
    assert words_of(copies) == [("A", expected)]


def test_pass_with_rtag_reports_its_sequence_number():
    model = StuModel()
    frame = window(vlan_tag(vid=3), rtag(0xBEEF))
    configure_entry(model, 9, entry_word(role=0))
    copies = model.translate(header(frame, 9, port=12))
    expected = word(frame, out_descriptor(9, 12, 24, 24, 0xBEEF, 1, role=0))
    assert words_of(copies) == [("B", expected)]


@pytest.mark.parametrize("value", [
    entry_word(valid=0, role=1, head=4, length=3),
    entry_word(valid=0, role=2, compound=77),
    entry_word(valid=1, role=3, head=4, length=3),
])
def test_invalid_and_reserved_entries_pass_with_role_3(value):
    model = StuModel()
    frame = window(rtag(41))
    configure_entry(model, 6, value)
    configure_counter(model, 6, 100)
    copies = model.translate(header(frame, 6, port=2))
    expected = word(frame, out_descriptor(6, 2, 20, 20, 41, 1, role=3))
    assert words_of(copies) == [("A", expected)]
    assert model.counter(6) == 100


# tag recognition

@pytest.mark.parametrize("tags, length, tci, sequence, ethertype", [
    ((), 14, None, None, 0x0800),
    ((vlan_tag(5, 1, 0x123),), 18, 0xB123, None, 0x0800),
    ((rtag(7),), 20, None, 7, 0x0800),
    ((vlan_tag(vid=9), rtag(8)), 24, 9, 8, 0x0800),
    ((vlan_tag(vid=9), vlan_tag(vid=10)), 18, 9, None, 0x8100),
])
def test_tag_recognition(tags, length, tci, sequence, ethertype):
    parsed = stu_model.parse_header(window(*tags))
    assert (parsed.length, parsed.tci, parsed.sequence, parsed.ethertype) == (
        length, tci, sequence, ethertype)


def test_rtag_ahead_of_vlan_hides_the_vlan_tag():
    frame = DA + SA + rtag(0x55) + vlan_tag(vid=4) + bytes(2)
    parsed = stu_model.parse_header(frame)
    assert (parsed.length, parsed.tci, parsed.sequence, parsed.ethertype) == (
        20, None, 0x55, 0x8100)


def test_merge_of_rtag_ahead_of_vlan_keeps_the_tpid_as_ethertype():
    model = StuModel()
    frame = DA + SA + rtag(0x55) + vlan_tag(vid=4) + bytes(2)
    configure_entry(model, 1, entry_word(role=2, compound=2, action=2, pcp=1, vid=6))
    copies = model.translate(header(frame, 1, port=0))
    expected_window = rebuilt(vlan_tag(pcp=1, vid=6), ethertype=0x8100)
    expected = word(expected_window, out_descriptor(2, 0, 20, 18, 0x55, 1, role=2))
    assert words_of(copies) == [("A", expected)]


# merge

MERGE_CASES = [
    ("keep, no tags", (), 0, (), 14),
    ("keep, vlan", (vlan_tag(6, 1, 0x44),), 0, (vlan_tag(6, 1, 0x44),), 18),
    ("keep code 3", (vlan_tag(6, 1, 0x44), rtag(3)), 3, (vlan_tag(6, 1, 0x44),), 18),
    ("strip", (vlan_tag(6, 1, 0x44), rtag(3)), 1, (), 14),
    ("strip, no tag", (rtag(3),), 1, (), 14),
    ("set over tag", (vlan_tag(6, 1, 0x44), rtag(3)), 2, (vlan_tag(2, 1, 0x321),), 18),
    ("set, no tag", (rtag(3),), 2, (vlan_tag(2, 0, 0x321),), 18),
]


@pytest.mark.parametrize("name, tags, action, out_tags, out_length", MERGE_CASES,
                         ids=[case[0] for case in MERGE_CASES])
def test_merge_vlan_actions(name, tags, action, out_tags, out_length):
    model = StuModel()
    frame = window(*tags)
    configure_entry(model, 0x7FE, entry_word(role=2, compound=0x555, vid=0x321, pcp=2,
                                             action=action))
    copies = model.translate(header(frame, 0x7FE, port=23, kept=1))
    parsed = stu_model.parse_header(frame)
    sequence = parsed.sequence or 0
    expected = word(rebuilt(*out_tags), out_descriptor(
        0x555, 23, parsed.length, out_length, sequence, int(parsed.sequence is not None),
        role=2, kept=1))
    assert words_of(copies) == [("B", expected)]


def test_merge_overlays_da_from_its_link():
    model = StuModel()
    configure_entry(model, 3, entry_word(role=2, compound=30, da_enable=1, da_index=0x80))
    model.table_write(4, 0, 0x80, 0xFFFF_A1A2A3A4A5A6)
    model.table_write(4, 1, 0x80, 0xFFFF_B1B2B3B4B5B6)
    copies = model.translate(header(window(rtag(1)), 3, port=11))
    expected_window = rebuilt(da=bytes.fromhex("a1a2a3a4a5a6"))
    assert copies[0].link == "A"
    assert copies[0].window == expected_window
    assert copies[0].slice_window == rebuilt()


# split

def split_setup(model, handle=0x21, head=8, paths=None):
    paths = paths or {
        8: path_word(handle=0x100, port=1, action=0),
        9: path_word(handle=0x101, port=13, vid=0x0AB, pcp=7, action=2),
        10: path_word(handle=0x102, port=22, action=1),
    }
    configure_entry(model, handle, entry_word(role=1, head=head, length=len(paths)))
    configure_paths(model, handle & 3, paths)
    configure_counter(model, handle, 0x1234)


def test_split_gives_one_copy_per_path_in_order():
    model = StuModel()
    split_setup(model)
    frame = window(vlan_tag(3, 1, 0x00F))
    copies = model.translate(header(frame, 0x21, port=4, kept=0x1111))
    assert words_of(copies) == [
        ("A", word(rebuilt(vlan_tag(3, 1, 0x00F), rtag(0x1234)),
                   out_descriptor(0x100, 1, 18, 24, 0x1234, 1, 1, 0, 0, 0x1111))),
        ("B", word(rebuilt(vlan_tag(7, 1, 0x0AB), rtag(0x1234)),
                   out_descriptor(0x101, 13, 18, 24, 0x1234, 1, 1, 1, 0, 0x1111))),
        ("B", word(rebuilt(rtag(0x1234)),
                   out_descriptor(0x102, 22, 18, 20, 0x1234, 1, 1, 2, 1, 0x1111))),
    ]
    assert model.counter(0x21) == 0x1235


def test_split_replaces_an_input_rtag():
    model = StuModel()
    split_setup(model, paths={8: path_word(handle=5, port=0)})
    copies = model.translate(header(window(rtag(0x9999)), 0x21))
    assert words_of(copies) == [
        ("A", word(rebuilt(rtag(0x1234)), out_descriptor(5, 0, 20, 20, 0x1234, 1, 1, 0, 1)))]


def test_split_set_without_input_tag_has_dei_zero():
    model = StuModel()
    split_setup(model, paths={8: path_word(handle=5, port=0, vid=0xFFF, pcp=7, action=2)})
    copies = model.translate(header(window(), 0x21))
    assert copies[0].window == rebuilt(vlan_tag(7, 0, 0xFFF), rtag(0x1234))
    assert copies[0].descriptor.out_length == 24


def test_split_of_length_0_is_discarded():
    model = StuModel()
    configure_entry(model, 0x21, entry_word(role=1, head=8, length=0))
    configure_counter(model, 0x21, 0x1234)
    assert model.translate(header(window(), 0x21)) == []
    assert model.counter(0x21) == 0x1234


def test_split_list_wraps_at_path_512():
    model = StuModel()
    paths = {index: path_word(handle=index, port=index % 24) for index in (510, 511, 0, 1)}
    split_setup(model, head=510, paths=paths)
    model.table_write(1, 1, 1, path_word(handle=0x7FF))
    copies = model.translate(header(window(), 0x21))
    assert [copy.descriptor.handle for copy in copies] == [510, 511, 0, 1]
    assert [copy.descriptor.copy_index for copy in copies] == [0, 1, 2, 3]
    assert [copy.descriptor.last for copy in copies] == [0, 0, 0, 1]


def test_split_of_15_paths():
    model = StuModel()
    paths = {index: path_word(handle=index, port=index - 20) for index in range(20, 35)}
    split_setup(model, head=20, paths=paths)
    copies = model.translate(header(window(), 0x21))
    assert len(copies) == 15
    assert [copy.link for copy in copies] == ["A"] * 12 + ["B"] * 3
    assert copies[-1].descriptor.copy_index == 14


def test_counter_wraps_at_16_bits():
    model = StuModel()
    split_setup(model, paths={8: path_word(handle=5, port=0)})
    configure_counter(model, 0x21, 0xFFFF)
    first = model.translate(header(window(), 0x21))
    second = model.translate(header(window(), 0x21))
    assert first[0].descriptor.sequence == 0xFFFF
    assert second[0].descriptor.sequence == 0
    assert model.counter(0x21) == 1


def test_two_handles_in_one_counter_word():
    model = StuModel()
    handles = [0x12, 0x16, 0x1A, 0x1E]
    paths = {40: path_word(handle=1, port=0)}
    configure_paths(model, 2, paths)
    model.table_write(2, 2, 1, 0x4000_3000_2000_1000)
    for handle in handles:
        configure_entry(model, handle, entry_word(role=1, head=40, length=1))
    sequences = []
    for handle in [0x12, 0x16, 0x12, 0x1E, 0x16]:
        sequences.append(model.translate(header(window(), handle))[0].descriptor.sequence)
    assert sequences == [0x1000, 0x2000, 0x1001, 0x4000, 0x2001]
    assert model.table_read(2, 2, 1) == 0x4001_3000_2002_1002


def test_split_overlays_da_from_each_copy_link():
    model = StuModel()
    paths = {
        8: path_word(handle=1, port=11, da_enable=1, da_index=7),
        9: path_word(handle=2, port=12, da_enable=1, da_index=7),
        10: path_word(handle=3, port=31, da_enable=0, da_index=7),
    }
    split_setup(model, paths=paths)
    model.table_write(4, 0, 7, 0x0000_AAAAAAAAAA01)
    model.table_write(4, 1, 7, 0x1234_BBBBBBBBBB02)
    copies = model.translate(header(window(), 0x21))
    assert [copy.link for copy in copies] == ["A", "B", "B"]
    assert [copy.window[:6].hex() for copy in copies] == [
        "aaaaaaaaaa01", "bbbbbbbbbb02", DA.hex()]
    assert all(copy.slice_window[:6] == DA for copy in copies)


@pytest.mark.parametrize("port, link", [(0, "A"), (11, "A"), (12, "B"), (23, "B"), (31, "B")])
def test_link_by_port(port, link):
    model = StuModel()
    configure_entry(model, 0, entry_word(role=0))
    assert model.translate(header(window(), 0, port=port))[0].link == link


def test_entry_index_is_handle_shifted_by_two():
    model = StuModel()
    for slice_number in range(4):
        model.table_write(slice_number, 0, 0x1FF, entry_word(role=2, compound=slice_number))
        model.table_write(slice_number, 0, 0x1FE, entry_word(role=0))
    for slice_number in range(4):
        handle = 0x7FC | slice_number
        assert model.translate(header(window(), handle))[0].descriptor.handle == slice_number
        assert model.translate(header(window(), handle ^ 4))[0].descriptor.role == 0


# register port

def reg(target, register, ignored=0):
    return target << 12 | ignored << 4 | register


def command(table, index, write):
    return write << 16 | table << 12 | index


def test_register_table_write_and_read():
    model = StuModel()
    value = entry_word(role=1, head=300, length=2)
    model.register_write(reg(1, 0), value & 0xFFFFFFFF)
    model.register_write(reg(1, 1), value >> 32)
    model.register_write(reg(1, 2), 0xDEAD)
    model.register_write(reg(1, 3), 0xBEEF)
    model.register_write(reg(1, 8), command(0, 0x123, 1))
    assert model.entry(0x123 << 2 | 1).list_head == 300

    model.register_write(reg(1, 4), 0x5555)
    model.register_write(reg(1, 8), command(0, 0x123, 0))
    reads = [model.register_read(reg(1, 4 + number)) for number in range(4)]
    assert reads == [value & 0xFFFFFFFF, value >> 32, 0, 0]
    assert model.register_read(reg(1, 2)) == 0xDEAD


def test_path_word_read_is_128_bits():
    model = StuModel()
    model.table_write(3, 1, 0x42, path_word(handle=1) | path_word(handle=2) << 64)
    model.register_write(reg(3, 8), command(1, 0x142, 0))
    reads = [model.register_read(reg(3, 4 + number)) for number in range(4)]
    assert reads == [0, 1 << 21, 0, 2 << 21]
    assert model.path(3, 0x84).handle == 1
    assert model.path(3, 0x85).handle == 2


def test_counter_write_replaces_all_lanes():
    model = StuModel()
    model.table_write(0, 2, 5, 0x0004_0003_0002_0001)
    assert [model.counter(0x50 | lane << 2) for lane in range(4)] == [1, 2, 3, 4]
    model.table_write(0, 2, 5, 0x0008_0000_0000_0000)
    assert [model.counter(0x50 | lane << 2) for lane in range(4)] == [0, 0, 0, 8]


def test_ignored_index_bits():
    model = StuModel()
    for number in range(4):
        model.register_write(reg(0, number), 0x11111111 * (number + 1))
    model.register_write(reg(0, 8), command(1, 0x105, 1))
    model.register_write(reg(0, 8), command(2, 0x185, 1))
    assert model.table_read(0, 1, 0x05) == 0x44444444_33333333_22222222_11111111
    assert model.table_read(0, 2, 0x05) == 0x22222222_11111111
    model.register_write(reg(4, 0), 0x9)
    model.register_write(reg(4, 1), 0x0)
    model.register_write(reg(4, 8), command(1, 0x1FF, 1) | 0xFFFE0E00)
    assert model.template("B", 0xFF) == 0x9


def test_address_bits_11_to_4_are_ignored():
    model = StuModel()
    model.register_write(reg(2, 0, ignored=0xFF), 0xCAFE)
    assert model.register_read(reg(2, 0, ignored=0x5A)) == 0xCAFE


def test_command_info_and_unused_registers():
    model = StuModel(input_queue_depth=4, egress_buffer_depth=4)
    model.register_write(reg(0, 0), 0x77)
    for register in range(10, 16):
        model.register_write(reg(0, register), 0xFFFFFFFF)
        assert model.register_read(reg(0, register)) == 0
    assert model.register_read(reg(0, 8)) == 0
    assert model.register_read(reg(0, 9)) == 0x44
    assert model.register_read(reg(4, 9)) == 0x44
    assert model.register_read(reg(0, 0)) == 0x77


def test_result_registers_are_read_only():
    model = StuModel()
    model.table_write(0, 0, 0, 0x1_0000_0002)
    model.register_write(reg(0, 8), command(0, 0, 0))
    model.register_write(reg(0, 4), 0xFFFF)
    assert model.register_read(reg(0, 4)) == 2
    assert model.register_read(reg(0, 5)) == 1


@pytest.mark.parametrize("target", range(5, 16))
def test_unknown_target(target):
    model = StuModel()
    model.register_write(reg(target, 0), 0x1234)
    model.register_write(reg(target, 8), command(0, 0, 1))
    assert model.register_read(reg(target, 0)) == 0
    assert model.register_read(reg(target, 9)) == 0
    assert all(slice_.entry_banks == [[None] * 256] * 2 for slice_ in model.slices)


@pytest.mark.parametrize("target, table", [(0, 3), (3, 3), (4, 2), (4, 3)])
def test_missing_table_clears_results(target, table):
    model = StuModel()
    model.table_write(target, 1 if target < 4 else 0, 0, (1 << 128) - 1)
    model.register_write(reg(target, 8), command(1 if target < 4 else 0, 0, 0))
    assert model.register_read(reg(target, 4)) == 0xFFFFFFFF
    for number in range(4):
        model.register_write(reg(target, number), 0xFFFFFFFF)
    model.register_write(reg(target, 8), command(table, 0, 1))
    assert [model.register_read(reg(target, 4 + number)) for number in range(4)] == [0] * 4
    model.register_write(reg(target, 8), command(table, 0, 0))
    assert [model.register_read(reg(target, 4 + number)) for number in range(4)] == [0] * 4


def test_64_bit_write_uses_stage1_and_stage0():
    model = StuModel()
    for number in range(4):
        model.register_write(reg(4, number), number + 1)
    model.register_write(reg(4, 8), command(0, 3, 1))
    assert model.template("A", 3) == 2 << 32 | 1


def test_strict_model_refuses_unknown_state():
    model = StuModel(strict=True)
    with pytest.raises(stu_model.UnwrittenRead):
        model.translate(header(window(), 5))
    with pytest.raises(stu_model.UnwrittenRead):
        model.register_read(reg(0, 4))
    configure_entry(model, 5, entry_word(role=1, head=0, length=1))
    configure_counter(model, 5, 9)
    with pytest.raises(stu_model.UnwrittenRead):
        model.translate(header(window(), 5))
    assert model.counter(5) == 9


# trace checker

TRACE_CASES = ("trace_good.log", "trace_bad_order.log", "trace_bad_sequence.log",
               "trace_bad_early.log", "trace_bad_late.log")


def run_check(path, *options):
    return subprocess.run(
        [sys.executable, str(ROOT / "model" / "trace_check.py"), str(path), *options],
        capture_output=True, text=True)


def test_good_trace_passes():
    result = run_check(CASES / "trace_good.log")
    assert result.returncode == 0, result.stderr
    assert "match" in result.stdout


@pytest.mark.parametrize("name, message", [
    ("trace_bad_order.log", "out of order"),
    ("trace_bad_sequence.log", "sequence"),
    ("trace_bad_early.log", "before reg_req of that write rose"),
    ("trace_bad_late.log", "after reg_ack of that write rose"),
])
def test_bad_traces_fail(name, message):
    result = run_check(CASES / name)
    assert result.returncode == 1
    assert message in result.stderr


def test_bad_traces_fail_as_expected_failures():
    result = run_check(CASES / "trace_bad_early.log", "--expect-failure")
    assert result.returncode == 0, result.stderr
    assert run_check(CASES / "trace_good.log", "--expect-failure").returncode == 1


def test_several_traces_fail_if_one_fails():
    result = subprocess.run(
        [sys.executable, str(ROOT / "model" / "trace_check.py"), str(CASES / "trace_good.log"),
         str(CASES / "trace_bad_late.log")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "trace_good.log" in result.stdout and "trace_bad_late.log" in result.stderr


def test_committed_traces_are_current(tmp_path):
    subprocess.run([sys.executable, str(CASES / "make_traces.py"), str(tmp_path)], check=True)
    for name in TRACE_CASES:
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), name


def good_lines():
    return (CASES / "trace_good.log").read_text().splitlines()


def write_lines(tmp_path, lines):
    path = tmp_path / "trace.log"
    path.write_text("\n".join(lines) + "\n")
    return path


def out_indexes(lines, link=None):
    return [number for number, line in enumerate(lines)
            if line.startswith("TRACE OUT") and (link is None or line.split()[2] == link)]


def test_missing_copy_fails(tmp_path):
    lines = good_lines()
    del lines[out_indexes(lines)[-1]]
    result = run_check(write_lines(tmp_path, lines))
    assert result.returncode == 1
    assert "missing" in result.stderr


def test_duplicate_copy_fails(tmp_path):
    lines = good_lines()
    last = out_indexes(lines, "A")[-1]
    parts = lines[last].split()
    parts[3] = str(int(parts[3]) + 5)
    lines.append(" ".join(parts))
    result = run_check(write_lines(tmp_path, lines))
    assert result.returncode == 1
    assert "duplicate" in result.stderr


def test_copy_on_wrong_link_fails(tmp_path):
    lines = good_lines()
    busy_b = {lines[index].split()[3] for index in out_indexes(lines, "B")}
    index = next(index for index in out_indexes(lines, "A")
                 if lines[index].split()[3] not in busy_b)
    lines[index] = lines[index].replace("TRACE OUT A", "TRACE OUT B")
    result = run_check(write_lines(tmp_path, lines))
    assert result.returncode == 1
    assert "belongs on link A" in result.stderr


def test_copy_before_its_header_fails(tmp_path):
    lines = good_lines()
    first_in = next(line for line in lines if line.startswith("TRACE IN"))
    index = out_indexes(lines)[0]
    parts = lines[index].split()
    parts[3] = str(int(first_in.split()[2]) - 1)
    lines[index] = " ".join(parts)
    result = run_check(write_lines(tmp_path, lines))
    assert result.returncode == 1
    assert "leaves before its header" in result.stderr


def swap_payloads(lines, first, second):
    first_parts = lines[first].split()
    second_parts = lines[second].split()
    first_parts[4], second_parts[4] = second_parts[4], first_parts[4]
    lines[first] = " ".join(first_parts)
    lines[second] = " ".join(second_parts)


def test_other_handles_may_interleave(tmp_path):
    lines = good_lines()
    checker = trace_check.Checker(trace_check.parse_trace("\n".join(lines)), True)
    fixed, _, _ = checker.owners()
    handle_at = {copy.line - 1: header.handle for copy, header in fixed}
    link_a = out_indexes(lines, "A")
    for first, second in zip(link_a, link_a[1:]):
        cycles = [int(lines[index].split()[3]) for index in (first, second)]
        if handle_at[first] != handle_at[second] and cycles[1] - cycles[0] <= 3:
            break
    else:
        pytest.fail("no two neighbouring copies of different handles on link A")
    swap_payloads(lines, first, second)
    result = run_check(write_lines(tmp_path, lines))
    assert result.returncode == 0, result.stderr


def merge_trace(order):
    model_lines = [trace_check.format_cfg(handle, 0, 0, entry_word(role=2, compound=9),
                                          2 + 6 * handle, 6 + 6 * handle)
                   for handle in (1, 2)]
    frames = {number: window(rtag(number)) for number in (1, 2, 3)}
    headers = [(1, 1), (2, 1), (1, 2), (2, 3)]
    model_lines += [trace_check.format_in(20 + number, header(frames[frame], handle, port=0))
                    for number, (handle, frame) in enumerate(headers)]
    outputs = {number: word(rebuilt(), out_descriptor(9, 0, 20, 14, number, 1, role=2))
               for number in (1, 2, 3)}
    model_lines += [trace_check.format_out("A", 40 + number, outputs[frame])
                    for number, frame in enumerate(order)]
    return model_lines


def test_equal_copies_of_two_handles_match_either_way(tmp_path):
    assert run_check(write_lines(tmp_path, merge_trace([1, 2, 1, 3]))).returncode == 0
    assert run_check(write_lines(tmp_path, merge_trace([1, 3, 1, 2]))).returncode == 0
    result = run_check(write_lines(tmp_path, merge_trace([1, 3, 2, 1])))
    assert result.returncode == 1
    assert "out of order" in result.stderr


@pytest.mark.parametrize("bad_line", [
    "TRACE OUT C 5 " + "0" * 64,
    "TRACE IN 5 " + "0" * 63,
    "TRACE IN 5 " + "x" * 64,
    "TRACE CFG 0 0 1 " + "0" * 16,
    "TRACE CFG 0 0 1 " + "0" * 32,
    "TRACE CFG 0 0 1 " + "0" * 32 + " unknown",
    "TRACE RESET",
    "TRACE",
    "# TRACE IN 5 " + "0" * 64,
])
def test_unparsed_trace_line_fails(tmp_path, bad_line):
    result = run_check(write_lines(tmp_path, good_lines() + [bad_line]))
    assert result.returncode == 1
    assert "unparsed" in result.stderr


def test_empty_trace_fails(tmp_path):
    assert run_check(write_lines(tmp_path, [])).returncode == 1
    result = run_check(write_lines(tmp_path, ["bench started", "bench done"]))
    assert result.returncode == 1
    assert "no TRACE" in result.stderr


def test_headers_without_tables_fail(tmp_path):
    lines = [line for line in good_lines() if not line.startswith("TRACE CFG")]
    result = run_check(write_lines(tmp_path, lines))
    assert result.returncode == 1
    assert "never written" in result.stderr
    assert run_check(write_lines(tmp_path, lines), "--unwritten-zero").returncode == 1


def test_missing_file_fails(tmp_path):
    assert run_check(tmp_path / "absent.log").returncode == 1


@pytest.mark.parametrize("request_cycle, acknowledge_cycle", [(50, 40), (4, 60)])
def test_table_accesses_out_of_order_fail(request_cycle, acknowledge_cycle):
    lines = [trace_check.format_cfg(1, 0, 0, entry_word(), 2, 6),
             trace_check.format_cfg(1, 0, 1, entry_word(), request_cycle, acknowledge_cycle),
             trace_check.format_in(100, header(window(), 1))]
    with pytest.raises(trace_check.TraceError):
        trace_check.check_trace("\n".join(lines))


# table writes that meet traffic: a header or copy entered after reg_ack must see the write, one
# that left before reg_req must not, and one in between may see either version

PASS_ENTRY = (1, 0, 0, entry_word(role=0))
MERGE_ENTRY = (1, 0, 0, entry_word(role=2, compound=9, action=1))


def copies_with(writes, frame_word):
    model = StuModel(strict=True)
    for write in writes:
        model.load_table(*write)
    return model.translate(frame_word)


def check_lines(events):
    lines = [line for _, line in sorted(events, key=lambda event: event[0])]
    return trace_check.check_trace("\n".join(lines))[0]


def access_event(write, request, acknowledge):
    return acknowledge, trace_check.format_cfg(*write, request, acknowledge)


def header_events(cycle, kept, writes, first_out, handle=1, port=3, frame=None):
    frame_word = header(frame or window(), handle, port=port, kept=kept)
    events = [(cycle, trace_check.format_in(cycle, frame_word))]
    for number, copy in enumerate(copies_with(writes, frame_word)):
        out = first_out + number
        events.append((out, trace_check.format_out(copy.link, out, copy.word)))
    return events


# handle 1 turns from pass to merge by a write requested at cycle 30 and acknowledged at 40
def entry_change(before, between, after):
    events = [access_event(PASS_ENTRY, 2, 6), access_event(MERGE_ENTRY, 30, 40)]
    events += header_events(10, 1, [PASS_ENTRY] + [MERGE_ENTRY] * before, 20)
    events += header_events(25, 2, [PASS_ENTRY] + [MERGE_ENTRY] * between, 36)
    events += header_events(45, 3, [PASS_ENTRY] + [MERGE_ENTRY] * after, 56)
    return check_lines(events)


@pytest.mark.parametrize("between", [0, 1])
def test_header_between_request_and_acknowledge_sees_either_version(between):
    assert entry_change(0, between, 1) == []


def test_header_after_acknowledge_must_see_the_write():
    failures = entry_change(0, 0, 0)
    assert len(failures) == 1
    assert "header 3" in failures[0]
    assert "after reg_ack of that write rose at cycle 40" in failures[0]


def test_header_that_left_before_request_must_not_see_the_write():
    failures = entry_change(1, 1, 1)
    assert len(failures) == 1
    assert "header 1" in failures[0]
    assert "before reg_req of that write rose at cycle 30" in failures[0]


def test_headers_of_one_handle_never_see_older_tables():
    events = [access_event(PASS_ENTRY, 2, 6), access_event(MERGE_ENTRY, 30, 60)]
    events += header_events(35, 1, [PASS_ENTRY, MERGE_ENTRY], 46)
    events += header_events(40, 2, [PASS_ENTRY], 51)
    failures = check_lines(events)
    assert len(failures) == 1
    assert "older tables than an earlier header" in failures[0]


# handle 1 splits over paths 4 and 5; a path write and then an entry write meet one header
SPLIT_ONE = (1, 0, 0, entry_word(role=1, head=4, length=1))
SPLIT_TWO = (1, 0, 0, entry_word(role=1, head=4, length=2))
PATHS_OLD = (1, 1, 2, path_word(handle=0x21, port=3) | path_word(handle=0x22, port=4) << 64)
PATHS_NEW = (1, 1, 2, path_word(handle=0x31, port=5) | path_word(handle=0x32, port=6) << 64)
COUNTER = (1, 2, 0, 7)


@pytest.mark.parametrize("entry, paths, good", [
    (SPLIT_ONE, PATHS_OLD, True),
    (SPLIT_ONE, PATHS_NEW, True),
    (SPLIT_TWO, PATHS_NEW, True),
    (SPLIT_TWO, PATHS_OLD, False),
])
def test_header_sees_the_slice_tables_as_a_whole(entry, paths, good):
    events = [access_event(SPLIT_ONE, 2, 6), access_event(PATHS_OLD, 8, 12),
              access_event(COUNTER, 14, 18), access_event(PATHS_NEW, 30, 40),
              access_event(SPLIT_TWO, 42, 50)]
    events += header_events(35, 1, [SPLIT_ONE, PATHS_OLD, COUNTER, entry, paths], 60)
    failures = check_lines(events)
    assert (failures == []) == good, failures


# handle 4 splits to one copy, with its counter in lane 1 of word 0 of slice 0
SPLIT_FOUR = (0, 0, 1, entry_word(role=1, head=0, length=1))
PATH_FOUR = (0, 1, 0, path_word(handle=0x41, port=3))


def counter_word(lane_value):
    return (0, 2, 0, 0x1111 | lane_value << 16 | 0x3333 << 32 | 0x4444 << 48)


def split_four(cycle, kept, sequence, first_out):
    return header_events(cycle, kept, [SPLIT_FOUR, PATH_FOUR, counter_word(sequence)],
                         first_out, handle=4)


@pytest.mark.parametrize("first, second, good", [
    (5, 100, True),
    (100, 101, True),
    (5, 6, False),
    (100, 100, False),
])
def test_counter_write_meets_split_headers(first, second, good):
    events = [access_event(SPLIT_FOUR, 2, 6), access_event(PATH_FOUR, 8, 12),
              access_event(counter_word(5), 14, 18), access_event(counter_word(100), 30, 40)]
    events += split_four(32, 1, first, 45)
    events += split_four(50, 2, second, 65)
    failures = check_lines(events)
    assert (failures == []) == good, failures


# handle 2 splits to two copies on link A that both take template 7 of link A
SPLIT_DA = (2, 0, 0, entry_word(role=1, head=0, length=2))
PATHS_DA = (2, 1, 0, path_word(handle=0x51, port=3, da_enable=1, da_index=7)
            | path_word(handle=0x52, port=4, da_enable=1, da_index=7) << 64)
COUNTER_DA = (2, 2, 0, 0)
TEMPLATE_OLD = (4, 0, 7, 0xAAAA_AAAA_AAAA)
TEMPLATE_NEW = (4, 0, 7, 0xBBBB_BBBB_BBBB)


def template_events(cycle, kept, templates, first_out):
    frame_word = header(window(), 2, kept=kept)
    events = [(cycle, trace_check.format_in(cycle, frame_word))]
    for number, template in enumerate(templates):
        copy = copies_with([SPLIT_DA, PATHS_DA, COUNTER_DA, template], frame_word)[number]
        events.append((first_out + number, trace_check.format_out("A", first_out + number,
                                                                  copy.word)))
    return events


@pytest.mark.parametrize("templates, good", [
    ((TEMPLATE_OLD, TEMPLATE_NEW), True),
    ((TEMPLATE_NEW, TEMPLATE_OLD), True),
    ((TEMPLATE_NEW, TEMPLATE_NEW), True),
    ((TEMPLATE_OLD, TEMPLATE_OLD), True),
])
def test_copies_of_one_header_may_see_different_template_versions(templates, good):
    events = [access_event(write, 2 + 6 * number, 6 + 6 * number)
              for number, write in enumerate([SPLIT_DA, PATHS_DA, COUNTER_DA, TEMPLATE_OLD])]
    events.append(access_event(TEMPLATE_NEW, 40, 50))
    events += template_events(30, 1, templates, 45)
    failures = check_lines(events)
    assert (failures == []) == good, failures


@pytest.mark.parametrize("header_cycle, templates, message", [
    (55, (TEMPLATE_OLD, TEMPLATE_NEW), "that it may see"),
    (28, (TEMPLATE_NEW, TEMPLATE_OLD), "reg_req at cycle 40"),
])
def test_template_write_outside_its_window_fails(header_cycle, templates, message):
    events = [access_event(write, 2 + 6 * number, 6 + 6 * number)
              for number, write in enumerate([SPLIT_DA, PATHS_DA, COUNTER_DA, TEMPLATE_OLD])]
    events.append(access_event(TEMPLATE_NEW, 40, 50))
    events += template_events(header_cycle, 1, templates, header_cycle + 10)
    failures = check_lines(events)
    assert len(failures) == 1 and message in failures[0], failures


# a core reset at cycle 30 removes a split header of handle 4 before its copy left
@pytest.mark.parametrize("sequence, good", [(5, True), (6, True), (7, False), (4, False)])
def test_header_lost_in_a_core_reset_may_have_advanced_its_counter(sequence, good):
    events = [access_event(SPLIT_FOUR, 2, 6), access_event(PATH_FOUR, 8, 12),
              access_event(counter_word(5), 14, 18), (30, trace_check.format_reset(30))]
    frame_word = header(window(), 4, kept=1)
    events.append((25, trace_check.format_in(25, frame_word)))
    events += split_four(50, 2, sequence, 65)
    failures = check_lines(events)
    assert (failures == []) == good, failures


# a header of handle 2 leaves its two copies at cycles 40 and 41
@pytest.mark.parametrize("reset, copies, message", [
    (None, 2, None),
    (None, 1, "1 of 2 copies missing"),
    (41, 2, None),
    (40, 1, None),
    (39, 0, None),
    (40, 2, "which the core reset at cycle 40 removed"),
])
def test_copies_that_a_core_reset_cuts_off(reset, copies, message):
    events = [access_event(SPLIT_DA, 2, 6), access_event(PATHS_DA, 8, 12),
              access_event(COUNTER_DA, 14, 18), access_event(TEMPLATE_OLD, 20, 24)]
    events += template_events(30, 1, (TEMPLATE_OLD, TEMPLATE_OLD), 40)[:1 + copies]
    if reset is not None:
        events.append((reset, trace_check.format_reset(reset)))
    failures = check_lines(events)
    if message is None:
        assert failures == []
    else:
        assert len(failures) == 1 and message in failures[0], failures


def test_search_limits_fail(monkeypatch):
    same = (1, 0, 0, entry_word(role=0))
    events = [access_event(PASS_ENTRY, 2, 6), access_event(same, 30, 40)]
    events += header_events(25, 1, [PASS_ENTRY], 36)
    events += header_events(27, 2, [PASS_ENTRY], 38)
    assert check_lines(events) == []
    monkeypatch.setattr(trace_check, "STATE_LIMIT", 1)
    failures = check_lines(events)
    assert len(failures) == 1 and "more than 1 table versions" in failures[0]

    monkeypatch.setattr(trace_check, "ASSIGNMENT_LIMIT", 0)
    failures, _ = trace_check.check_trace("\n".join(merge_trace([1, 2, 1, 3])))
    assert len(failures) == 1 and "too many ways" in failures[0]


def test_check_is_deterministic():
    text = (CASES / "trace_bad_early.log").read_text()
    assert trace_check.check_trace(text) == trace_check.check_trace(text)
