import pathlib
import subprocess
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from frames import ipv4_header, pad
from ofp_model import expected_lines
from ofp_model.casefile import CaseError
from ofp_model.fields import ActionSet, Instr, KEY_MASK, key_select
from ofp_model.hashing import candidates
from ofp_model.parse import parse
from check_trace import check  # noqa: E402
from ofp_model.trace import (
    KIND_GAP, after_reset_choices, encode, expected_for_case, packet_value, read_records, render, render_reset,
    tuple_digest,
)

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "model" / "check_trace.py"

DST = bytes.fromhex("0a0b0c0d0e0f")
SRC = bytes.fromhex("021122334455")
FRAME = pad(DST + SRC + b"\x08\x00" + ipv4_header(1, 2, 17, 28) + bytes(8))
FULL = f"{KEY_MASK:036x}"
KEY = key_select(0, parse(FRAME, 0).tuple)


def table_setup(out_port=2):
    return [
        f"profile 1000 0 0 {FULL}",
        f"action 5000 1 {ActionSet(output_valid=1, out_port=out_port).encode():036x}",
        f"exact 9000 0 {candidates(KEY)[0]} {KEY:036x} {Instr(write_actions=1, profile=1, counter=9).encode():09x}",
    ]


def frames(times, port=0):
    return [f"frame {time} {port} {FRAME.hex()}" for time in times]


# COUNTER READS, CLEARS AND LAST HIT
def test_clear_splits_the_counts_and_the_read_sees_the_first_part():
    lines = table_setup() + frames([50000, 60000]) + ["flowread 80000 0 9", "flowclear 90000 0 9"]
    lines += frames([120000])
    result = expected_lines("\n".join(lines))
    assert any(line.startswith("flowread 80000 0 9 2 120 ") for line in result)
    assert any(line.startswith("flowclear 90000 0 9 2 120 ") for line in result)
    assert "flow 0 9 1 60" in result


def test_frame_racing_a_clear_gives_a_range():
    lines = table_setup() + frames([50000, 89000]) + ["flowclear 90000 0 9"]
    result = expected_lines("\n".join(lines))
    assert "flow 0 9 0..1 0..60" in result
    assert any(line.startswith("lasthit 0 9 -..") for line in result)


def test_last_hit_window_covers_the_last_frame():
    result = expected_lines("\n".join(table_setup() + frames([50000, 200000])))
    window = next(line for line in result if line.startswith("lasthit 0 9 ")).split()[3]
    low, high = (int(value) for value in window.split(".."))
    end_on_wire = (200000 + 8 * (60 + 12)) / 20
    assert low <= end_on_wire < high
    assert high - low < 400


def test_flow_never_hit_has_no_last_hit():
    result = expected_lines("\n".join(table_setup()))
    assert "lasthit 0 9 -" in result


# HOST TAKE RATE
def packet_in_burst(rate=None):
    lines = table_setup(out_port=4) + ["quota 12000 4 4"]
    if rate is not None:
        lines.append(f"hostrate 20000 {rate}")
    lines += frames(range(50000, 50000 + 6 * 20000, 20000))
    return expected_lines("\n".join(lines))


def test_a_slow_host_can_fill_the_packet_in_share():
    fast = packet_in_burst()
    slow = packet_in_burst(1)
    assert "dropcount 7 0" in fast
    assert not any(line.startswith("either") for line in fast)
    assert "dropcount 7 0..1" in slow
    assert sum(line.startswith("either 4 0") for line in slow) == 1


def test_host_rate_must_be_positive():
    with pytest.raises(CaseError):
        expected_lines("hostrate 0 0")


# TRACE RECORDS
def test_contradictory_header_digest_holds_the_port_alone():
    bad = pad(DST + SRC + b"\x08\x00" + ipv4_header(1, 2, 17, 28, ihl=4) + bytes(8))
    # in_port sits in tuple bits [301:299], so in slice 9 at bit 11, rotated left by 9
    assert tuple_digest(parse(bad, 3).tuple) == 3 << 20


def case_text():
    lines = table_setup() + frames([50000, 60000, 70000])
    lines += [f"frame 80000 1 {FRAME.hex()}", f"packetout 90000 1 {FRAME.hex()}", "link 100000 1 0"]
    return "\n".join(lines) + "\n"


def run_check(tmp_path, text, case=None):
    (tmp_path / "t.case").write_text(case or case_text())
    (tmp_path / "t.trace").write_text(text)
    return subprocess.run([sys.executable, str(CHECK), str(tmp_path / "t.case"), str(tmp_path / "t.trace")],
                          capture_output=True, text=True)


def problems_of(text):
    return check(case_text(), text)[0]


def good_lines():
    return render(expected_for_case(case_text())).splitlines()


def test_checker_passes_a_file_with_the_models_records(tmp_path):
    result = run_check(tmp_path, "# read out of the store\n" + "\n".join(good_lines()) + "\n")
    assert result.returncode == 0, result.stdout
    assert "PASS trace t" in result.stdout
    assert "not compared" in result.stdout


def test_checker_ignores_stamps_and_order_between_kinds(tmp_path):
    lines = good_lines()
    records, _ = read_records("\n".join(lines))
    moved = records[-1:] + records[:-1]
    text = "".join(f"{(record.value & ~(0xFFFF_FFFF << 160)) + (0x5A5A << 192) | number << 160:064x}\n"
                   for number, record in enumerate(moved))
    assert problems_of(text) == []


def test_checker_fails_on_stamps_out_of_order_within_one_kind(tmp_path):
    lines = good_lines()
    configs = [number for number, line in enumerate(lines) if line.startswith("3")]
    first, second = configs[0], configs[1]
    stamp = 0xFFFF_FFFF_FFFF << 192
    lines[first], lines[second] = (f"{(int(lines[first], 16) & ~stamp) | (int(lines[second], 16) & stamp):064x}",
                                   f"{(int(lines[second], 16) & ~stamp) | (int(lines[first], 16) & stamp):064x}")
    problems = problems_of("\n".join(lines) + "\n")
    assert any("is not above the stamp" in problem for problem in problems)


def flip(line, bit):
    return f"{int(line, 16) ^ (1 << bit):064x}"


@pytest.mark.parametrize("bit, what", [(130, "length"), (250, "verdict"), (64, "digest"), (62, "out_port"),
                                       (24, "path"), (39, "MPLS_TC valid")])
def test_checker_fails_on_a_changed_packet_field(tmp_path, bit, what):
    lines = good_lines()
    index = next(number for number, line in enumerate(lines) if line.startswith("1"))
    lines[index] = flip(lines[index], bit)
    assert problems_of("\n".join(lines) + "\n"), what


def test_checker_ignores_the_cycles_from_the_first_lane_word(tmp_path):
    lines = good_lines()
    lines = [f"{int(line, 16) | 0x0025_5A5A:064x}" if line.startswith("1") else line for line in lines]
    assert problems_of("\n".join(lines) + "\n") == []


def test_checker_ignores_the_cycles_from_the_commit_write(tmp_path):
    lines = good_lines()
    lines = [f"{int(line, 16) | 11 << 96:064x}" if line.startswith("2") else line for line in lines]
    assert problems_of("\n".join(lines) + "\n") == []
    lines = [f"{int(line, 16) | 1 << 64:064x}" if line.startswith("2") else line for line in lines]
    assert problems_of("\n".join(lines) + "\n")


def renumber(lines):
    return [f"{(int(line, 16) & ~(0xFFFF_FFFF << 160)) | number << 160:064x}" for number, line in enumerate(lines)]


@pytest.mark.parametrize("kind", ["1", "2", "3", "4", "6"])
def test_checker_fails_on_a_missing_record(tmp_path, kind):
    lines = good_lines()
    index = max(number for number, line in enumerate(lines) if line.startswith(kind))
    del lines[index]
    assert problems_of("\n".join(renumber(lines)) + "\n")


def test_checker_fails_on_an_extra_record(tmp_path):
    lines = good_lines()
    lines.append(lines[-1])
    assert problems_of("\n".join(renumber(lines)) + "\n")


def test_checker_fails_on_sequence_numbers_gaps_and_bad_lines(tmp_path):
    lines = good_lines()
    assert problems_of("\n".join(lines[:3] + lines[4:]) + "\n")
    gap = f"{encode(KIND_GAP, 1, 0, len(lines), (0, 0, 0, 0, 5)):064x}"
    assert problems_of("\n".join(lines + [gap]) + "\n")
    assert run_check(tmp_path, "\n".join(lines + ["12345"]) + "\n").returncode == 1
    assert problems_of("")


# TRACE ACROSS A CORE RESET
# Port 0 hits the exact entry every 2 us and port 1 misses every 10 us, with the soft reset at 120 us.
def reset_case():
    lines = ["# testbench: reset_at 120000"] + table_setup()
    times = sorted([(time, 0) for time in range(50000, 200000, 2000)] +
                   [(time, 1) for time in range(51000, 200000, 10000)])
    for time, port in times:
        lines += frames([time], port)
    return "\n".join(lines) + "\n"


def reset_lines(missed=0):
    return render_reset(expected_for_case(reset_case()), missed).splitlines()


def reset_problems(lines):
    return check(reset_case(), "\n".join(lines) + "\n")[0]


def split_at_reset(lines):
    restart = next(number for number, line in enumerate(lines) if number and int(line[16:24], 16) == 0)
    return lines[:restart], lines[restart:]


def with_field(line, high, low, value):
    mask = ((1 << (high - low + 1)) - 1) << low
    return f"{(int(line, 16) & ~mask) | value << low:064x}"


def packet_lines(lines, port, verdict=None):
    found = []
    for number, line in enumerate(lines):
        record = read_records(line)[0][0]
        if record.kind == 1 and record.packet_fields().in_port == port and (
                verdict is None or record.packet_fields().verdict == verdict):
            found.append(number)
    return found


def test_the_model_places_the_soft_reset_between_the_frames():
    expected = expected_for_case(reset_case())
    port = expected.packets[0]
    assert [number for number, packet in enumerate(port) if not packet.before and not packet.after] == list(
        range(31, 37))
    assert expected.writes[-1][:3] == ("config", 0x0004, 1) and expected.control_optional
    assert [entry[:3] for entry in expected.reset.writes] == [entry[:3] for entry in expected.writes[:-1]]
    assert expected.reset.last_state == [1, 2, 3]


def test_a_frame_after_the_reset_meets_the_restored_tables_or_the_empty_ones():
    expected = expected_for_case(reset_case())
    frame = expected.packets[0][-1].frame
    empty = after_reset_choices(expected.reset, frame, 0, 0)
    restored = after_reset_choices(expected.reset, frame, 3, 3)
    assert [fields.verdict for fields in empty] == [2] and empty[0].path == 3
    assert restored == expected.packets[0][-1].choices
    assert after_reset_choices(expected.reset, frame, 0, 3) == empty + restored


@pytest.mark.parametrize("missed", [0, 4])
def test_checker_follows_a_trace_across_a_core_reset(tmp_path, missed):
    result = run_check(tmp_path, "\n".join(reset_lines(missed)) + "\n", reset_case())
    assert result.returncode == 0, result.stdout
    assert "PASS trace t" in result.stdout


def test_the_soft_reset_record_may_be_lost_with_the_reset():
    before, after = split_at_reset(reset_lines())
    control = next(number for number, line in enumerate(before) if line.startswith("3") and line.endswith(
        "00000004" + "00000001" + "0" * 24))
    assert reset_problems(renumber(before[:control] + before[control + 1:]) + after) == []
    before[control] = with_field(before[control], 127, 96, 0)
    assert any("register write 0004 00000000" in problem for problem in reset_problems(before + after))


def test_reset_check_fails_without_a_restart_of_the_sequence_numbers():
    problems = reset_problems(renumber(reset_lines()))
    assert any("start again 0 times" in problem for problem in problems)


def test_reset_check_fails_on_a_changed_sequence_number_after_the_reset():
    before, after = split_at_reset(reset_lines())
    after[5] = with_field(after[5], 191, 160, 6)
    assert any("sequence number 6, expected 5" in problem for problem in reset_problems(before + after))


def test_reset_check_fails_on_a_first_record_that_does_not_count_from_the_reset():
    before, after = split_at_reset(reset_lines())
    after[0] = with_field(after[0], 239, 192, 7)
    assert any("not a link record of stamp 0" in problem for problem in reset_problems(before + after))


def test_reset_check_fails_on_a_frame_placed_ahead_of_the_restore():
    before, after = split_at_reset(reset_lines())
    first_sent = packet_lines(after, 0, verdict=0)[0]
    after[first_sent] = with_field(after[first_sent], 239, 192, 30)
    problems = reset_problems(before + after)
    assert any("port 0 packet" in problem and "differs after the reset" in problem for problem in problems)


def test_reset_check_fails_on_a_stamp_ahead_of_the_reset():
    before, after = split_at_reset(reset_lines(missed=4))
    missed = packet_lines(after, 1)[0]
    after[missed] = with_field(after[missed], 239, 192, 10)
    assert any("before the core reset ended" in problem for problem in reset_problems(before + after))


def test_reset_check_fails_on_a_miss_once_the_tables_are_restored():
    expected = expected_for_case(reset_case())
    before, after = split_at_reset(reset_lines())
    first = packet_lines(after, 0)[0]
    record = read_records(after[first])[0][0]
    missed = after_reset_choices(expected.reset, expected.packets[0][-1].frame, 0, 0)[0]
    keep = (0xFFFF_FFFF_FFFF << 192) | (0xFFFF_FFFF << 160) | (0xFFFF_FFFF << 96) | 0x7F_FFFF
    after[first] = f"{packet_value(missed, 0, 0, 0) & ~keep | record.value & keep:064x}"
    problems = reset_problems(before + after)
    assert any("port 0 packet" in problem and "in table states 3 to 3" in problem for problem in problems)

    # The same record passes once its cycles put the frame ahead of every write.
    first_write = next(number for number, line in enumerate(after) if line.startswith("3"))
    after[first] = with_field(after[first], 239, 192, read_records(after[first_write])[0][0].stamp - 1)
    after.insert(first_write, after.pop(first))
    assert reset_problems(before + renumber(after)) == []


def test_checker_fails_on_decisions_of_one_port_out_of_order():
    before, after = split_at_reset(reset_lines())
    second = packet_lines(after, 0)[1]
    after[second] = with_field(after[second], 127, 96, 500)
    assert any("port 0 packet 1 left the chain in cycle" in problem for problem in reset_problems(before + after))


def test_reset_check_fails_on_a_record_dropped_after_the_reset():
    before, after = split_at_reset(reset_lines())
    drop = packet_lines(after, 0)[3]
    assert any("sequence number" in problem for problem in reset_problems(before + after[:drop] + after[drop + 1:]))
    problems = reset_problems(before + renumber(after[:drop] + after[drop + 1:]))
    assert any("port 0 packet" in problem for problem in problems)


def test_reset_check_fails_on_a_record_dropped_before_the_reset():
    before, after = split_at_reset(reset_lines())
    sure = packet_lines(before, 0)[10]
    assert any("port 0 packet" in problem for problem in reset_problems(
        renumber(before[:sure] + before[sure + 1:]) + after))

    # Frame 32 of port 0 may lose its record at the reset, but not while frame 33 behind it in queue 2 keeps its own.
    uncertain = packet_lines(before, 0)[32]
    assert any("port 0 packet" in problem for problem in reset_problems(
        renumber(before[:uncertain] + before[uncertain + 1:]) + after))
    last = packet_lines(before, 0)[-1]
    assert reset_problems(renumber(before[:last] + before[last + 1:]) + after) == []


def test_reset_check_fails_on_a_missing_restore_write():
    before, after = split_at_reset(reset_lines())
    commit = next(number for number, line in enumerate(after) if line.startswith("2"))
    problems = reset_problems(before + renumber(after[:commit] + after[commit + 1:]))
    assert any("commit word 00000300, expected 00000104" in problem for problem in problems)
    assert any("not compared, because the write records" in problem for problem in problems)


def test_checker_refuses_a_reset_case_with_records_it_does_not_follow(tmp_path):
    result = run_check(tmp_path, "\n".join(good_lines()) + "\n", "# testbench: reset_at 5000\n" + case_text())
    assert result.returncode == 1
    assert "not followed across a core reset" in result.stdout
