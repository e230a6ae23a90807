import dataclasses
import random

import pytest

from gen_cases import ethernet, udp_frame, tcp_frame
from ofp_model import expected_lines
from ofp_model import tables
from ofp_model.actions import execute
from ofp_model.checksum import full_checksum
from ofp_model.fields import (
    ActionSet, Instr, KEY_MASK, key_select, COMMIT_OK, COMMIT_ERR_INDEX, FIELD_IP_DST, FIELD_IP_SRC,
    FIELD_NAMES, FIELD_VLAN_VID, NUM_RULES, VERDICT_FORWARD, VERDICT_TTL, set_fields,
)
from ofp_model.hashing import candidates
from ofp_model.parse import parse
from ofp_model.trace import KIND_COMMIT, KIND_PACKET, expected_for_case, read_records, render
from check_trace import check

DST = 0x0200_0000_0B02
SRC = 0x0200_0000_0A01
IP_SRC = 0x0A00_0001
IP_DST = 0xC0A8_0A0B
FULL = f"{KEY_MASK:036x}"
TOS = 0b101011_01                     # DSCP 43, ECN 1
TWO_TAGS = ((0x88A8, 3, 100), (0x8100, 5, 200))
THREE_LABELS = ((1000, 1, 64), (2000, 2, 63), (3000, 3, 62))


# FRAMES AND CHECKS
def plain(**options):
    options.setdefault("tos", TOS)
    return udp_frame(DST, SRC, IP_SRC, IP_DST, 4000, 53, options.pop("length", 80), **options)


def l3_offset(frame):
    parsed = parse(frame, 0)
    assert not parsed.bad and parsed.l3_off
    return parsed.l3_off


def header_of(frame, l3_off):
    return bytes(frame[l3_off:l3_off + 4 * (frame[l3_off] & 0xF)])


def with_checksum(header):
    """The IPv4 header with its checksum computed from scratch."""
    header = bytearray(header)
    header[10:12] = b"\x00\x00"
    header[10:12] = full_checksum(header).to_bytes(2, "big")
    return bytes(header)


def retossed(frame, l3_off, dscp=None, ecn=None):
    """The frame with its TOS byte rewritten and its IPv4 checksum computed again over the whole header."""
    edited = bytearray(frame)
    old = edited[l3_off + 1]
    new_dscp = old >> 2 if dscp is None else dscp
    new_ecn = old & 3 if ecn is None else ecn
    edited[l3_off + 1] = new_dscp << 2 | new_ecn
    length = 4 * (edited[l3_off] & 0xF)
    edited[l3_off:l3_off + length] = with_checksum(edited[l3_off:l3_off + length])
    return bytes(edited)


def run(frame, **fields):
    fields.setdefault("output_valid", 1)
    fields.setdefault("out_port", 2)
    return execute(frame, parse(frame, 0), ActionSet(**fields))


# PROFILE LAYOUT
def test_profile_bits_of_the_dscp_and_ecn_slot():
    assert ActionSet(set_dscp=1).encode() == 1 << 89
    assert ActionSet(ip_dscp=0x3F).encode() == 0x3F << 83
    assert ActionSet(set_ecn=1).encode() == 1 << 82
    assert ActionSet(ip_ecn=3).encode() == 3 << 80
    word = 1 << 89 | 46 << 83 | 1 << 82 | 2 << 80 | ActionSet(output_valid=1, out_port=3).encode()
    decoded = ActionSet.decode(word)
    assert (decoded.set_dscp, decoded.ip_dscp, decoded.set_ecn, decoded.ip_ecn) == (1, 46, 1, 2)
    assert (decoded.output_valid, decoded.out_port, decoded.field_valid) == (1, 3, 0)


# MERGE
def test_a_later_dscp_replaces_only_the_dscp():
    first = ActionSet(set_dscp=1, ip_dscp=10, set_ecn=1, ip_ecn=1)
    merged = first.merge(ActionSet(set_dscp=1, ip_dscp=20))
    assert (merged.set_dscp, merged.ip_dscp, merged.set_ecn, merged.ip_ecn) == (1, 20, 1, 1)
    merged = first.merge(ActionSet(set_ecn=1, ip_ecn=2))
    assert (merged.set_dscp, merged.ip_dscp, merged.set_ecn, merged.ip_ecn) == (1, 10, 1, 2)


def test_a_value_without_its_set_bit_is_no_action():
    first = ActionSet(set_dscp=1, ip_dscp=10, set_ecn=1, ip_ecn=1)
    merged = first.merge(ActionSet(ip_dscp=63, ip_ecn=3))
    assert (merged.set_dscp, merged.ip_dscp, merged.set_ecn, merged.ip_ecn) == (1, 10, 1, 1)


def test_dscp_and_ecn_leave_the_set_field_slots_alone():
    general = set_fields(ip_dst=0x0102_0304)
    merged = general.merge(ActionSet(set_dscp=1, ip_dscp=7, set_ecn=1, ip_ecn=3))
    assert (merged.field_valid, merged.ip_dst) == (1 << FIELD_IP_DST, 0x0102_0304)
    merged = ActionSet(set_dscp=1, ip_dscp=7).merge(general)
    assert (merged.set_dscp, merged.ip_dscp, merged.field_valid, merged.ip_dst) == (
        1, 7, 1 << FIELD_IP_DST, 0x0102_0304)


def test_a_set_field_of_another_type_keeps_the_earlier_one():
    merged = set_fields(vlan_vid=0x123).merge(set_fields(ip_dst=0x0102_0304))
    assert (merged.field_valid, merged.vlan_vid, merged.ip_dst) == (
        1 << FIELD_VLAN_VID | 1 << FIELD_IP_DST, 0x123, 0x0102_0304)


# EXECUTION
@pytest.mark.parametrize("dscp, ecn", [(46, None), (0, None), (None, 3), (None, 0), (46, 2), (0, 0), (63, 3)])
def test_tos_edit_alone(dscp, ecn):
    frame = plain()
    fields = {}
    if dscp is not None:
        fields.update(set_dscp=1, ip_dscp=dscp)
    if ecn is not None:
        fields.update(set_ecn=1, ip_ecn=ecn)
    result = run(frame, **fields)
    assert result.verdict == VERDICT_FORWARD and result.port == 2
    assert result.frame == retossed(frame, 14, dscp, ecn)


def test_tos_edit_leaves_the_l4_checksum():
    frame = tcp_frame(DST, SRC, IP_SRC, IP_DST, 80, 443, 100, tos=TOS)
    result = run(frame, set_dscp=1, ip_dscp=12, set_ecn=1, ip_ecn=0)
    assert result.frame[34:] == frame[34:]
    assert result.frame == retossed(frame, 14, 12, 0)


@pytest.mark.parametrize("shape", ["two tags", "three labels", "two tags and three labels"])
def test_tos_edit_behind_tags_and_labels(shape):
    tags = TWO_TAGS if "tags" in shape else ()
    labels = THREE_LABELS if "labels" in shape else ()
    frame = plain(tags=tags, labels=labels, length=96)
    l3_off = l3_offset(frame)
    assert l3_off == 14 + 4 * len(tags) + 4 * len(labels)
    result = run(frame, set_dscp=1, ip_dscp=34, set_ecn=1, ip_ecn=3)
    assert result.frame == retossed(frame, l3_off, 34, 3)


def test_tos_edit_with_ihl_15():
    options = bytes(range(0x41, 0x41 + 40))
    frame = plain(options=options, tags=TWO_TAGS, labels=THREE_LABELS, length=128)
    l3_off = l3_offset(frame)
    assert frame[l3_off] == 0x4F
    result = run(frame, set_dscp=1, ip_dscp=9, dec_nw_ttl=1)
    expected = bytearray(frame)
    expected[l3_off + 8] -= 1
    expected = retossed(expected, l3_off, 9)
    assert result.frame == expected
    assert header_of(result.frame, l3_off) == with_checksum(header_of(result.frame, l3_off))


@pytest.mark.parametrize("shape", ["not IP", "labels without IPv4", "IPv6 behind a label", "ARP behind a tag"])
def test_tos_edit_without_ipv4_is_a_no_op(shape):
    if shape == "not IP":
        frame = ethernet(DST, SRC, 0x88B5, bytes(range(46)))
    elif shape == "labels without IPv4":
        frame = ethernet(DST, SRC, 0, bytes(range(0x10, 0x40)), labels=THREE_LABELS[:2])
    elif shape == "IPv6 behind a label":
        frame = ethernet(DST, SRC, 0, bytes([0x60]) + bytes(47), labels=THREE_LABELS[:1])
    else:
        frame = ethernet(DST, SRC, 0x0806, bytes(28), tags=TWO_TAGS[:1])
    assert not parse(frame, 0).l3_off
    result = run(frame, set_dscp=1, ip_dscp=46, set_ecn=1, ip_ecn=3)
    assert result.verdict == VERDICT_FORWARD and result.port == 2
    assert result.frame == frame


def test_one_checksum_update_joins_tos_ttl_and_address():
    generator = random.Random(26)
    for _ in range(500):
        tos = generator.getrandbits(8)
        ttl = generator.randrange(2, 256)
        frame = udp_frame(DST, SRC, generator.getrandbits(32), generator.getrandbits(32), generator.getrandbits(16),
                          generator.getrandbits(16), 80, tos=tos, ttl=ttl,
                          options=bytes(generator.getrandbits(8) for _ in range(4 * generator.randrange(11))))
        l3_off = 14
        field = generator.choice((FIELD_IP_SRC, FIELD_IP_DST))
        address = generator.getrandbits(32)
        dscp, ecn = generator.randrange(64), generator.randrange(4)
        result = run(frame, dec_nw_ttl=1, field_valid=1 << field, **{FIELD_NAMES[field]: address}, set_dscp=1,
                     ip_dscp=dscp, set_ecn=1, ip_ecn=ecn)
        header = header_of(result.frame, l3_off)
        assert header[1] == dscp << 2 | ecn
        assert header[8] == ttl - 1
        assert int.from_bytes(header[12 if field == FIELD_IP_SRC else 16:][:4], "big") == address
        assert header == with_checksum(header)


def udp_checksum_from_scratch(frame, l3_off):
    header = header_of(frame, l3_off)
    total = int.from_bytes(header[2:4], "big")
    datagram = bytearray(frame[l3_off + len(header):l3_off + total])
    datagram[6:8] = b"\x00\x00"
    pseudo = header[12:20] + bytes([0, 17]) + len(datagram).to_bytes(2, "big")
    return full_checksum(pseudo + datagram) or 0xFFFF


def test_worst_edit_set_on_one_frame():
    # push MPLS, set IP_SRC, decrement the IPv4 TTL, set DSCP and ECN on an untagged frame
    frame = plain(ttl=40)
    result = run(frame, push_mpls=1, field_valid=1 << FIELD_IP_SRC, ip_src=0x6440_0001, dec_nw_ttl=1,
                 set_dscp=1, ip_dscp=46, set_ecn=1, ip_ecn=2)
    assert result.verdict == VERDICT_FORWARD
    label = (0 << 12 | 0 << 9 | 1 << 8 | 40).to_bytes(4, "big")
    expected = bytearray(frame[:12] + b"\x88\x47" + label + frame[14:])
    l3_off = 18
    expected[l3_off + 1] = 46 << 2 | 2
    expected[l3_off + 8] = 39
    expected[l3_off + 12:l3_off + 16] = (0x6440_0001).to_bytes(4, "big")
    expected[l3_off:l3_off + 20] = with_checksum(expected[l3_off:l3_off + 20])
    expected[l3_off + 26:l3_off + 28] = udp_checksum_from_scratch(expected, l3_off).to_bytes(2, "big")
    assert result.frame == bytes(expected)


@pytest.mark.parametrize("ttl", [0, 1])
def test_ttl_verdict_comes_before_the_tos_edit(ttl):
    frame = plain(ttl=ttl)
    assert run(frame, dec_nw_ttl=1, set_dscp=1, ip_dscp=46).verdict == VERDICT_TTL
    assert run(frame, dec_nw_ttl=1, set_ecn=1, ip_ecn=1, drop=1).verdict == VERDICT_TTL
    labelled = plain(labels=((500, 0, ttl),))
    assert run(labelled, dec_mpls_ttl=1, set_dscp=1, ip_dscp=1, set_ecn=1, ip_ecn=1).verdict == VERDICT_TTL


# THROUGH TWO TABLES
def key_of(frame, port=0):
    return key_select(0, parse(frame, port).tuple)


def two_tables(frame, first, second, clear_second=False):
    """Case lines that run a frame through table 0 with profile first and table 1 with profile second."""
    key = key_of(frame)
    slot = candidates(key)[0]
    goto = Instr(goto_valid=1, goto_table=1, write_actions=1, profile=1, counter=1).encode()
    last = Instr(write_actions=1, clear_actions=int(clear_second), profile=2, counter=2).encode()
    return [
        f"profile 1000 0 0 {FULL}",
        f"profile 5000 1 0 {FULL}",
        f"action 9000 1 {first.encode():036x}",
        f"action 13000 2 {second.encode():036x}",
        f"exact 17000 0 {slot} {key:036x} {goto:09x}",
        f"exact 21000 1 {slot} {key:036x} {last:09x}",
        f"frame 50000 0 {frame.hex()}",
    ]


def egress_of(lines):
    found = [line.split() for line in lines if line.startswith(("egress", "either", "packetin"))]
    assert len(found) == 1 and found[0][0] == "egress", found
    return int(found[0][1]), bytes.fromhex(found[0][4])


@pytest.mark.parametrize("first, second, dscp, ecn", [
    (dict(set_dscp=1, ip_dscp=10, set_ecn=1, ip_ecn=1), dict(set_dscp=1, ip_dscp=20), 20, 1),
    (dict(set_dscp=1, ip_dscp=10, set_ecn=1, ip_ecn=1), dict(set_ecn=1, ip_ecn=2), 10, 2),
    (dict(set_dscp=1, ip_dscp=10), dict(set_ecn=1, ip_ecn=3), 10, 3),
    (dict(set_ecn=1, ip_ecn=0), dict(), None, 0),
])
def test_dscp_and_ecn_from_two_tables(first, second, dscp, ecn):
    frame = plain()
    lines = expected_lines("\n".join(two_tables(frame, ActionSet(**first),
                                                ActionSet(output_valid=1, out_port=3, **second))))
    assert egress_of(lines) == (3, retossed(frame, 14, dscp, ecn))


def test_clear_actions_empties_the_dscp_slot():
    frame = plain()
    lines = expected_lines("\n".join(two_tables(frame, ActionSet(set_dscp=1, ip_dscp=10, set_ecn=1, ip_ecn=2),
                                                ActionSet(output_valid=1, out_port=1), clear_second=True)))
    assert egress_of(lines) == (1, frame)


def test_dscp_beside_a_set_field_from_two_tables():
    frame = plain()
    lines = expected_lines("\n".join(two_tables(
        frame, set_fields(ip_dst=0xAC10_0001),
        ActionSet(set_dscp=1, ip_dscp=26, output_valid=1, out_port=0))))
    expected = bytearray(frame)
    expected[14 + 16:14 + 20] = (0xAC10_0001).to_bytes(4, "big")
    expected = bytearray(retossed(expected, 14, 26))
    expected[14 + 26:14 + 28] = udp_checksum_from_scratch(expected, 14).to_bytes(2, "big")
    assert egress_of(lines) == (0, bytes(expected))


def test_ecn_beside_a_set_field_in_the_later_table():
    frame = plain(tags=TWO_TAGS[1:])
    lines = expected_lines("\n".join(two_tables(
        frame, ActionSet(set_ecn=1, ip_ecn=3),
        dataclasses.replace(set_fields(vlan_vid=0x456), output_valid=1, out_port=1))))
    expected = bytearray(retossed(frame, 18, ecn=3))
    expected[14:16] = (5 << 13 | 0x456).to_bytes(2, "big")
    assert egress_of(lines) == (1, bytes(expected))


def test_set_fields_of_two_types_from_two_tables_both_apply():
    frame = plain(tags=TWO_TAGS[1:])
    lines = expected_lines("\n".join(two_tables(
        frame, set_fields(vlan_vid=0x123),
        dataclasses.replace(set_fields(ip_dst=0xAC10_0002), output_valid=1, out_port=2))))
    expected = bytearray(frame)
    expected[14:16] = (5 << 13 | 0x123).to_bytes(2, "big")
    expected[18 + 16:18 + 20] = (0xAC10_0002).to_bytes(4, "big")
    expected[18:38] = with_checksum(expected[18:38])
    expected[18 + 26:18 + 28] = udp_checksum_from_scratch(expected, 18).to_bytes(2, "big")
    assert egress_of(lines) == (2, bytes(expected))
    assert expected[14:16] != frame[14:16]


# 72 WILDCARD RULES
def state_with_rules(rules):
    state = tables.TableState()
    for index, (table, value, care) in rules.items():
        status, steps = tables.rule_write(state, index, table, value, care, Instr(counter=index).encode())
        assert status == COMMIT_OK, index
        state = steps[-1]
    return state


def test_the_bank_has_72_rules():
    assert NUM_RULES == 72
    state = tables.TableState()
    for index in (64, 71):
        status, steps = tables.rule_write(state, index, 0, 0, 0, Instr(counter=index).encode())
        assert status == COMMIT_OK and index in steps[-1].rules
    for index in (72, 73, 127, 1023):
        assert tables.rule_write(state, index, 0, 0, 0, 0) == (COMMIT_ERR_INDEX, [])
        assert tables.rule_delete(state, index) == (COMMIT_ERR_INDEX, [])


def test_rules_64_to_71_lose_to_lower_numbers():
    top = 0x0A << 136
    state = state_with_rules({71: (0, 0, 0), 64: (0, top, 0xFF << 136), 70: (0, top | 5, (0xFF << 136) | 0xFF),
                              63: (1, 0, 0)})
    assert state.tcam_lookup(0, top | 5)[0] == 64
    assert state.tcam_lookup(0, 5)[0] == 71 and state.tcam_lookup(0, 5)[2] is True
    assert state.tcam_lookup(1, top | 5)[0] == 63
    state = tables.rule_write(state, 3, 0, 5, 0xFF, 0)[1][-1]
    assert state.tcam_lookup(0, top | 5)[0] == 3
    assert state.tcam_lookup(0, top | 6)[0] == 64


def test_high_rules_against_brute_force():
    generator = random.Random(72)
    for _ in range(40):
        rules = {}
        for index in generator.sample(range(56, 72), 8) + generator.sample(range(56), 4):
            care = generator.getrandbits(144) & generator.getrandbits(144) & generator.getrandbits(144)
            rules[index] = (generator.randrange(4), generator.getrandbits(144), care)
        state = state_with_rules(rules)
        for _ in range(40):
            table, value, care = rules[generator.choice(list(rules))]
            key = (value & care) | (generator.getrandbits(144) & ~care & KEY_MASK)
            hits = sorted(index for index, (t, v, c) in rules.items() if t == table and (key & c) == (v & c))
            found = state.tcam_lookup(table, key)
            assert (found[0] if found else None) == hits[0]


def rule_case(index, writes=(), counters=()):
    frame = plain()
    lines = [
        f"profile 1000 0 0 {FULL}",
        f"action 5000 1 {ActionSet(output_valid=1, out_port=1).encode():036x}",
        f"rule 9000 {index} 0 0 0 {Instr(write_actions=1, profile=1).encode():09x}",
    ] + list(writes) + [
        f"frame 70000 0 {frame.hex()}",
        f"frame 80000 0 {frame.hex()}",
    ] + list(counters)
    return "\n".join(lines) + "\n", frame


def test_rule_71_takes_frames_and_counts_them():
    text, frame = rule_case(71, counters=["ruleread 100000 71", "ruleclear 110000 71"])
    lines = expected_lines(text)
    assert lines.count(f"egress 1 0 0 {frame.hex()}") == 1 and f"egress 1 0 1 {frame.hex()}" in lines
    assert any(line.startswith(f"ruleread 100000 71 2 {2 * len(frame)} ") for line in lines)
    assert any(line.startswith(f"ruleclear 110000 71 2 {2 * len(frame)} ") for line in lines)
    assert "rulecount 71 0 0" in lines
    expected = expected_for_case(text)
    commits = [entry[1] for entry in expected.writes if entry[0] == "commit"]
    assert 71 << 8 | 0 << 4 | 2 in commits


def test_rule_72_is_refused_and_changes_nothing():
    text, frame = rule_case(72)
    lines = expected_lines(text)
    assert "# line 3 rule refused: index" in lines
    assert not any(line.startswith(("egress", "either", "rulecount")) for line in lines)
    assert "tablecount 0 2 0" in lines and "dropcount 2 2" in lines
    expected = expected_for_case(text)
    assert not any(entry[0] == "commit" and (entry[1] & 7) == 2 for entry in expected.writes)
    assert sum(entry[0] == "config" and entry[3] == 3 for entry in expected.writes) == 12


def test_a_refused_rule_72_leaves_the_rule_below_it():
    text, frame = rule_case(70, writes=["unrule 40000 72"])
    lines = expected_lines(text)
    assert any("unrule refused: index" in line for line in lines)
    assert f"egress 1 0 0 {frame.hex()}" in lines and "rulecount 70 2 " + str(2 * len(frame)) in lines


def test_rule_72_inside_the_write_interval_is_busy():
    text, frame = rule_case(71, writes=["rule 15000 72 0 0 0 0"])
    lines = expected_lines(text)
    assert "# line 4 rule refused: busy" in lines
    assert f"egress 1 0 0 {frame.hex()}" in lines


# PACKET RECORD
def packet_records(text):
    rendered = render(expected_for_case(text))
    records, problems = read_records(rendered)
    assert not problems
    return rendered, [record for record in records if record.kind == KIND_PACKET]


def one_profile_case(frame, profile):
    key = key_of(frame)
    return "\n".join([
        f"profile 1000 0 0 {FULL}",
        f"action 5000 1 {profile.encode():036x}",
        f"exact 9000 0 {candidates(key)[0]} {key:036x} {Instr(write_actions=1, profile=1, counter=1).encode():09x}",
        f"frame 50000 0 {frame.hex()}",
    ]) + "\n"


@pytest.mark.parametrize("ipv4", [True, False], ids=["IPv4", "not IP"])
def test_packet_record_carries_the_dscp_and_ecn_slot(ipv4):
    frame = plain() if ipv4 else ethernet(DST, SRC, 0x88B5, bytes(46))
    text = one_profile_case(frame, ActionSet(set_dscp=1, ip_dscp=0b101101, set_ecn=1, ip_ecn=0b10, output_valid=1,
                                            out_port=1))
    rendered, packets = packet_records(text)
    assert len(packets) == 1
    record = packets[0]
    assert (record.bits(47, 47), record.bits(46, 41), record.bits(40, 40), record.bits(140, 139)) == (
        1, 0b101101, 1, 0b10)
    assert check(text, rendered)[0] == []

    lines = rendered.splitlines()
    index = next(number for number, line in enumerate(lines) if int(line, 16) == record.value)
    for bit in (47, 46, 41, 40, 140, 139):
        changed = list(lines)
        changed[index] = f"{record.value ^ 1 << bit:064x}"
        assert check(text, "\n".join(changed) + "\n")[0], bit


def test_packet_record_without_dscp_or_ecn_keeps_those_bits_zero():
    text = one_profile_case(plain(), dataclasses.replace(set_fields(ip_dst=0x0102_0304), output_valid=1, out_port=1))
    rendered, packets = packet_records(text)
    assert packets[0].bits(47, 40) == 0 and packets[0].bits(140, 139) == 0
    lines = rendered.splitlines()
    index = next(number for number, line in enumerate(lines) if int(line, 16) == packets[0].value)
    for bit in (141, 143, 39):
        changed = list(lines)
        changed[index] = f"{packets[0].value ^ 1 << bit:064x}"
        assert check(text, "\n".join(changed) + "\n")[0], bit


def test_commit_record_of_rule_71():
    text, _ = rule_case(71)
    rendered, _ = packet_records(text)
    records, _ = read_records(rendered)
    commits = [record.word(4) for record in records if record.kind == KIND_COMMIT]
    assert 71 << 8 | 2 in commits
