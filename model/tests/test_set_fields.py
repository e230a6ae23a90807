import dataclasses
import random
from collections import Counter

import pytest

from action_rules import (
    NAMES, VALUE_BITS, WIDTHS, Headers, egress, from_action_set, internet_checksum, ipv4_checksum, l4_checksum,
    tci as tag_tci,
)
from gen_cases import ethernet, icmp, ipv4, tcp_frame, udp, udp_frame
from ofp_model import expected_lines
from ofp_model.actions import execute
from ofp_model.fields import (
    ActionSet, FIELD_NAMES, FIELD_WIDTHS, Instr, KEY_MASK, VERDICT_FORWARD, VERDICT_TTL, key_select, set_fields,
)
from ofp_model.hashing import candidates
from ofp_model.parse import parse

DST = 0x0200_0000_0C01
SRC = 0x0200_0000_0C02
IP_SRC = 0x0A01_0203
IP_DST = 0xC0A8_6401
OUTER = (0x88A8, 3, 100)
INNER = (0x8100, 5, 200)
LABELS = ((1000, 1, 64), (2000, 2, 63), (3000, 4, 62))

# a value of each type, and another that differs from it
VALUES = dict(eth_dst=0x0200_00AB_CDEF, eth_src=0x0200_0012_3456, vlan_vid=0xABC, vlan_pcp=6, mpls_label=0xFEDCB,
              mpls_tc=5, ip_src=0x6440_0A01, ip_dst=0xAC10_FE02, l4_src=0xE1F2, l4_dst=0x1F90)
OTHER_VALUES = dict(eth_dst=0x0200_0000_0001, eth_src=0x0200_0000_0002, vlan_vid=0x001, vlan_pcp=1,
                    mpls_label=0x00011, mpls_tc=2, ip_src=0x0B0B_0B0B, ip_dst=0x0C0C_0C0C, l4_src=7, l4_dst=9)


def udp_plain(length=80, **options):
    return udp_frame(DST, SRC, IP_SRC, IP_DST, 4000, 53, length, **options)


def tcp_plain(length=80, **options):
    return tcp_frame(DST, SRC, IP_SRC, IP_DST, 1234, 443, length, **options)


def run(frame, action_set):
    return execute(frame, parse(frame, 0), dataclasses.replace(action_set, output_valid=1, out_port=2))


def sent(frame, action_set):
    result = run(frame, action_set)
    assert (result.verdict, result.port) == (VERDICT_FORWARD, 2)
    return result.frame


def expected(frame, action_set):
    return egress(frame, from_action_set(dataclasses.replace(action_set, output_valid=1, out_port=2)))


def tci(pcp, vid):
    return (pcp << 13 | vid).to_bytes(2, "big")


def label(value, tc, bottom, ttl):
    return (value << 12 | tc << 9 | bottom << 8 | ttl).to_bytes(4, "big")


def checksums_hold(frame, l3_off):
    """IPv4 header and TCP or UDP checksums of a sent frame against their values from scratch."""
    rest = frame[l3_off:]
    assert rest[10:12] == ipv4_checksum(rest).to_bytes(2, "big")
    start = 4 * (rest[0] & 0xF)
    if rest[9] in (6, 17) and not int.from_bytes(rest[6:8], "big") & 0x1FFF:
        where = start + (16 if rest[9] == 6 else 6)
        assert rest[where:where + 2] == l4_checksum(rest).to_bytes(2, "big")


# PROFILE LAYOUT
def test_field_types_and_widths():
    assert FIELD_NAMES == NAMES
    assert FIELD_WIDTHS == WIDTHS == (48, 48, 12, 3, 20, 3, 32, 32, 16, 16)


@pytest.mark.parametrize("number, name", list(enumerate(NAMES)))
def test_each_type_has_its_own_profile_slot(number, name):
    top = (1 << WIDTHS[number]) - 1
    for value in (top, VALUES[name], 1):
        word = set_fields(**{name: value}).encode()
        assert word == 1 << 27 + number | value << VALUE_BITS[name]
        decoded = ActionSet.decode(word)
        assert decoded.field_valid == 1 << number
        assert getattr(decoded, name) == value
        assert all(getattr(decoded, other) == 0 for other in NAMES if other != name)


def test_every_slot_in_one_profile():
    action_set = dataclasses.replace(set_fields(**VALUES), output_valid=1, out_port=3, push_vlan=1, dec_nw_ttl=1,
                                     set_dscp=1, ip_dscp=46, set_ecn=1, ip_ecn=2)
    word = action_set.encode()
    assert word >> 27 & 0x3FF == 0x3FF
    assert word >> 75 & 0x1F == 0 and word >> 282 == 0
    for name in NAMES:
        assert word >> VALUE_BITS[name] & (1 << WIDTHS[NAMES.index(name)]) - 1 == VALUES[name], name
    assert word & 0x7FFFFFF == 1 | 3 << 1 | 1 << 6 | 1 << 26
    assert word >> 80 & 0x3FF == 1 << 9 | 46 << 3 | 1 << 2 | 2
    assert ActionSet.decode(word) == action_set


# MERGE
@pytest.mark.parametrize("name", NAMES)
def test_a_later_set_field_replaces_only_its_own_type(name):
    earlier = dataclasses.replace(set_fields(**VALUES), set_dscp=1, ip_dscp=10, set_ecn=1, ip_ecn=1, output_valid=1,
                                  out_port=1)
    later = set_fields(**{name: OTHER_VALUES[name]})
    merged = earlier.merge(later)
    assert merged.field_valid == 0x3FF
    for other in NAMES:
        assert getattr(merged, other) == (OTHER_VALUES if other == name else VALUES)[other], other
    assert (merged.set_dscp, merged.ip_dscp, merged.set_ecn, merged.ip_ecn) == (1, 10, 1, 1)
    assert (merged.output_valid, merged.out_port) == (1, 1)


@pytest.mark.parametrize("name", NAMES)
def test_a_set_field_fills_an_empty_slot_beside_the_others(name):
    others = {other: VALUES[other] for other in NAMES if other != name}
    merged = set_fields(**others).merge(set_fields(**{name: OTHER_VALUES[name]}))
    assert merged == set_fields(**others, **{name: OTHER_VALUES[name]})
    alone = set_fields(**{name: OTHER_VALUES[name]}).merge(set_fields(**others))
    assert alone == merged


def test_a_value_without_its_valid_bit_is_no_action():
    earlier = set_fields(**VALUES)
    stray = ActionSet(**OTHER_VALUES)
    assert stray.field_valid == 0
    assert earlier.merge(stray) == earlier
    assert ActionSet().merge(stray).field_valid == 0


def test_other_actions_leave_the_set_fields():
    earlier = set_fields(**VALUES)
    merged = earlier.merge(ActionSet(pop_vlan=1, push_mpls=1, dec_nw_ttl=1, set_dscp=1, ip_dscp=3, output_valid=1,
                                     out_port=2))
    assert merged == dataclasses.replace(earlier, pop_vlan=1, push_mpls=1, dec_nw_ttl=1, set_dscp=1, ip_dscp=3,
                                         output_valid=1, out_port=2)


# THROUGH THE TABLES
FULL = f"{KEY_MASK:036x}"


def chain_lines(frame, profiles, clear_at=None):
    """Case lines that run a frame through tables 0 to n - 1, table t writing profiles[t], and clear-actions in
    table clear_at."""
    key = key_select(0, parse(frame, 0).tuple)
    slot = candidates(key)[0]
    lines, time = [], 1000
    for table in range(len(profiles)):
        lines.append(f"profile {time} {table} 0 {FULL}")
        time += 4000
    for table, profile in enumerate(profiles):
        lines.append(f"action {time} {table + 1} {profile.encode():036x}")
        time += 4000
    for table in range(len(profiles)):
        last = table == len(profiles) - 1
        word = Instr(goto_valid=int(not last), goto_table=0 if last else table + 1, write_actions=1,
                     clear_actions=int(table == clear_at), profile=table + 1, counter=table + 1).encode()
        lines.append(f"exact {time} {table} {slot} {key:036x} {word:09x}")
        time += 4000
    lines.append(f"frame {time + 30000} 0 {frame.hex()}")
    return "\n".join(lines) + "\n"


def egress_of(text):
    found = [line.split() for line in expected_lines(text) if line.startswith(("egress", "either", "packetin"))]
    assert len(found) == 1 and found[0][0] == "egress", found
    return int(found[0][1]), bytes.fromhex(found[0][4])


def test_replacement_per_type_over_four_tables():
    frame = udp_plain(tags=(INNER,))
    profiles = [set_fields(eth_dst=0x0200_0000_EE00, vlan_vid=0x123), set_fields(ip_dst=0xAC10_0002),
                set_fields(eth_dst=0x0200_0000_EE02), ActionSet(output_valid=1, out_port=3)]
    edited = bytearray(frame)
    edited[0:6] = (0x0200_0000_EE02).to_bytes(6, "big")
    edited[14:16] = tci(5, 0x123)
    edited[18 + 16:18 + 20] = (0xAC10_0002).to_bytes(4, "big")
    edited[18 + 10:18 + 12] = b"\x00\x00"
    edited[18 + 10:18 + 12] = internet_checksum(edited[18:38]).to_bytes(2, "big")
    edited[18 + 26:18 + 28] = l4_checksum(edited[18:]).to_bytes(2, "big")
    assert egress_of(chain_lines(frame, profiles)) == (3, bytes(edited))


@pytest.mark.parametrize("clear_at", [1, 2])
def test_clear_actions_in_a_later_table_empties_every_slot(clear_at):
    frame = tcp_plain(tags=(INNER,), labels=LABELS[2:])
    profiles = [dataclasses.replace(set_fields(**VALUES), output_valid=1, out_port=0),
                set_fields(ip_src=0x0101_0101, vlan_pcp=2),
                dataclasses.replace(set_fields(l4_dst=8080), output_valid=1, out_port=1)]
    kept = {**(dict(ip_src=0x0101_0101, vlan_pcp=2) if clear_at == 1 else {}), "l4_dst": 8080}
    edited = egress(frame, from_action_set(dataclasses.replace(set_fields(**kept), output_valid=1, out_port=1)))
    assert egress_of(chain_lines(frame, profiles, clear_at)) == (1, edited)
    assert edited[:12] == frame[:12]


# EXECUTION ORDER
def test_vid_and_pcp_go_to_a_pushed_tag():
    frame = udp_plain(tags=(INNER,))
    edited = sent(frame, dataclasses.replace(set_fields(vlan_vid=0x7AB, vlan_pcp=2), push_vlan=1))
    assert edited == frame[:12] + b"\x81\x00" + tci(2, 0x7AB) + frame[12:]


def test_vid_and_pcp_go_to_a_pushed_tag_on_an_untagged_frame():
    frame = udp_plain()
    edited = sent(frame, dataclasses.replace(set_fields(vlan_pcp=7), push_vlan=1))
    assert edited == frame[:12] + b"\x81\x00" + tci(7, 0) + frame[12:]


def test_vid_and_pcp_on_the_outer_tag_kept():
    # DEI is set in the outer tag, and neither field touches it.
    frame = udp_plain(tags=((0x88A8, 3, 1 << 12 | 100), INNER))
    edited = sent(frame, set_fields(vlan_vid=0x00F, vlan_pcp=0))
    assert edited == frame[:14] + tci(0, 1 << 12 | 0x00F) + frame[16:]
    edited = sent(frame, set_fields(vlan_pcp=7))
    assert edited == frame[:14] + tci(7, 1 << 12 | 100) + frame[16:]


def test_vid_and_pcp_after_a_pop_act_on_the_tag_below():
    frame = udp_plain(tags=(OUTER, INNER))
    edited = sent(frame, dataclasses.replace(set_fields(vlan_vid=0x321), pop_vlan=1))
    assert edited == frame[:12] + b"\x81\x00" + tci(5, 0x321) + frame[20:]


def test_two_tag_pop_and_push_copies_the_inner_pcp_before_the_set():
    # The pushed tag copies VID and PCP of the tag left after the pop, so the inner PCP reaches the frame.
    frame = udp_plain(tags=(OUTER, (0x8100, 6, 0x1FF)))
    edited = sent(frame, ActionSet(pop_vlan=1, push_vlan=1))
    assert edited == frame[:12] + b"\x81\x00" + tci(6, 0x1FF) + frame[16:]
    edited = sent(frame, dataclasses.replace(set_fields(vlan_vid=0x042), pop_vlan=1, push_vlan=1))
    assert edited == frame[:12] + b"\x81\x00" + tci(6, 0x042) + frame[16:]


def test_label_and_tc_go_to_a_pushed_label():
    frame = udp_plain(labels=LABELS[1:])
    edited = sent(frame, dataclasses.replace(set_fields(mpls_label=0xABCDE, mpls_tc=3), push_mpls=1))
    assert edited == frame[:14] + label(0xABCDE, 3, 0, 63) + frame[14:]


def test_label_and_tc_go_to_a_label_pushed_onto_ipv4():
    frame = udp_plain(ttl=33)
    edited = sent(frame, dataclasses.replace(set_fields(mpls_label=16, mpls_tc=7), push_mpls=1, dec_mpls_ttl=1))
    assert edited == frame[:12] + b"\x88\x47" + label(16, 7, 1, 32) + frame[14:]


def test_label_and_tc_on_the_top_label_kept():
    frame = udp_plain(labels=LABELS)
    edited = sent(frame, set_fields(mpls_label=0x00001, mpls_tc=0))
    assert edited == frame[:14] + label(1, 0, 0, 64) + frame[18:]
    edited = sent(frame, dataclasses.replace(set_fields(mpls_tc=6), dec_mpls_ttl=1))
    assert edited == frame[:14] + label(1000, 6, 0, 63) + frame[18:]


def test_label_swap_on_two_labels_takes_the_second_ttl():
    # Pop, push, TTL decrement and LABEL: the pushed label copies the TTL of the label below the one popped.
    frame = udp_plain(labels=((1000, 1, 64), (2000, 2, 17)))
    swap = dataclasses.replace(set_fields(mpls_label=0x54321), pop_mpls=1, push_mpls=1, dec_mpls_ttl=1)
    edited = sent(frame, swap)
    assert edited == frame[:14] + label(0x54321, 0, 0, 16) + frame[18:]


def test_pushed_label_takes_the_ipv4_ttl_before_its_decrement():
    frame = udp_plain(ttl=40)
    edited = sent(frame, ActionSet(push_mpls=1, dec_nw_ttl=1))
    assert edited[14:18] == label(0, 0, 1, 40)
    assert edited[18 + 8] == 39
    checksums_hold(edited, 18)


@pytest.mark.parametrize("ttl", [0, 1])
def test_ttl_verdict_with_every_set_field(ttl):
    action_set = dataclasses.replace(set_fields(**VALUES), dec_nw_ttl=1)
    assert run(udp_plain(ttl=ttl), action_set).verdict == VERDICT_TTL
    action_set = dataclasses.replace(set_fields(**VALUES), dec_mpls_ttl=1)
    assert run(udp_plain(labels=((500, 0, ttl),)), action_set).verdict == VERDICT_TTL


# PLACEMENT
SHAPES = [(tags, labels) for tags in range(3) for labels in range(4)]


@pytest.mark.parametrize("tags, labels", SHAPES)
@pytest.mark.parametrize("ihl, protocol", [(5, 17), (6, 6), (10, 17), (15, 6)])
def test_every_field_in_its_place(tags, labels, ihl, protocol):
    options = bytes(range(0x21, 0x21 + 4 * (ihl - 5)))
    build = tcp_frame if protocol == 6 else udp_frame
    frame = build(DST, SRC, IP_SRC, IP_DST, 5555, 6666, 150, (OUTER, INNER)[:tags], LABELS[:labels],
                  ttl=100, tos=0x5D, options=options)
    edited = sent(frame, set_fields(**VALUES))
    assert edited == expected(frame, set_fields(**VALUES))
    assert len(edited) == len(frame)

    # by hand: MACs, the outer tag, the top label, the IPv4 addresses and the ports
    assert edited[0:12] == VALUES["eth_dst"].to_bytes(6, "big") + VALUES["eth_src"].to_bytes(6, "big")
    if tags:
        assert edited[14:16] == tci(6, 0xABC)
        assert edited[16:12 + 4 * tags] == frame[16:12 + 4 * tags]
    offset = 14 + 4 * tags
    if labels:
        old = int.from_bytes(frame[offset:offset + 4], "big")
        assert edited[offset:offset + 4] == label(0xFEDCB, 5, old >> 8 & 1, old & 0xFF)
        assert edited[offset + 4:offset + 4 * labels] == frame[offset + 4:offset + 4 * labels]
    l3_off = offset + 4 * labels
    assert edited[l3_off] == 0x40 | ihl
    assert edited[l3_off + 12:l3_off + 20] == bytes.fromhex("64400a01ac10fe02")
    l4_off = l3_off + 4 * ihl
    assert edited[l4_off:l4_off + 4] == bytes.fromhex("e1f21f90")
    assert edited[l3_off + 20:l4_off] == options
    checksums_hold(edited, l3_off)


# CHECKSUMS
def test_ipv4_checksum_joins_ttl_tos_and_both_addresses():
    for ttl in (2, 64, 255):
        for tos in (0x00, 0xB5, 0xFF):
            frame = udp_plain(ttl=ttl, tos=tos, options=bytes(8))
            action_set = dataclasses.replace(set_fields(ip_src=0xFFFF_0000 ^ ttl, ip_dst=0x0000_FFFF ^ tos),
                                             dec_nw_ttl=1, set_dscp=1, ip_dscp=tos >> 3, set_ecn=1, ip_ecn=ttl & 3)
            edited = sent(frame, action_set)
            assert edited == expected(frame, action_set)
            assert edited[14 + 8] == ttl - 1 and edited[14 + 1] == (tos >> 3) << 2 | ttl & 3
            checksums_hold(edited, 14)


@pytest.mark.parametrize("build", [udp_plain, tcp_plain], ids=["UDP", "TCP"])
@pytest.mark.parametrize("names", [("ip_src", "l4_src"), ("ip_dst", "l4_dst"),
                                   ("ip_src", "ip_dst", "l4_src", "l4_dst")])
def test_l4_checksum_joins_addresses_and_ports(build, names):
    for length in (60, 81, 400):
        frame = build(length)
        action_set = set_fields(**{name: VALUES[name] for name in names})
        edited = sent(frame, action_set)
        assert edited == expected(frame, action_set)
        checksums_hold(edited, 14)


def test_a_zero_udp_checksum_stays_zero():
    frame = udp_plain(zero_checksum=True)
    assert frame[14 + 26:14 + 28] == b"\x00\x00"
    action_set = dataclasses.replace(set_fields(ip_src=VALUES["ip_src"], ip_dst=VALUES["ip_dst"],
                                                l4_src=VALUES["l4_src"], l4_dst=VALUES["l4_dst"]), dec_nw_ttl=1)
    edited = sent(frame, action_set)
    assert edited[14 + 26:14 + 28] == b"\x00\x00"
    assert edited[14 + 12:14 + 24] == bytes.fromhex("64400a01ac10fe02e1f21f90")
    assert edited == expected(frame, action_set)


def port_for_zero(frame, l3_off, **fields):
    """The L4_DST value that makes the checksum from scratch come out as zero once the other fields are set."""
    rest = bytearray(frame[l3_off:])
    for name, offset in (("ip_src", 12), ("ip_dst", 16)):
        if name in fields:
            rest[offset:offset + 4] = fields[name].to_bytes(4, "big")
    start = 4 * (rest[0] & 0xF)
    rest[start + 2:start + 4] = b"\x00\x00"
    segment = bytearray(rest[start:int.from_bytes(rest[2:4], "big")])
    where = 16 if rest[9] == 6 else 6
    segment[where:where + 2] = b"\x00\x00"

    # The sum without the port is ~checksum, and adding its complement gives 0xFFFF, whose checksum is zero.
    return internet_checksum(rest[12:20] + bytes([0, rest[9]]) + len(segment).to_bytes(2, "big") + segment)


def test_a_udp_result_of_zero_is_sent_as_all_ones():
    frame = udp_plain()
    port = port_for_zero(frame, 14, ip_src=0x0A0A_0A0A)
    edited = sent(frame, set_fields(ip_src=0x0A0A_0A0A, l4_dst=port))
    assert edited[14 + 22:14 + 24] == port.to_bytes(2, "big")
    assert edited[14 + 26:14 + 28] == b"\xff\xff"
    checksums_hold(edited, 14)


def test_a_tcp_result_of_zero_is_sent_as_zero():
    frame = tcp_plain()
    port = port_for_zero(frame, 14, ip_dst=0x0A0A_0A0B)
    edited = sent(frame, set_fields(ip_dst=0x0A0A_0A0B, l4_dst=port))
    assert edited[14 + 22:14 + 24] == port.to_bytes(2, "big")
    assert edited[14 + 36:14 + 38] == b"\x00\x00"


def icmp_frame(tags=(), labels=()):
    body = ipv4(IP_SRC, IP_DST, 1, icmp(8, 0, bytes(range(40))), ttl=30)
    return ethernet(DST, SRC, 0x0800, body, tags, labels)


@pytest.mark.parametrize("tags, labels", [((), ()), ((INNER,), LABELS[:2])])
def test_an_icmp_checksum_is_not_touched_by_an_address_set(tags, labels):
    frame = icmp_frame(tags, labels)
    l3_off = 14 + 4 * len(tags) + 4 * len(labels)
    action_set = dataclasses.replace(set_fields(ip_src=VALUES["ip_src"], ip_dst=VALUES["ip_dst"], l4_src=0x1111,
                                                l4_dst=0x2222), dec_nw_ttl=1)
    edited = sent(frame, action_set)
    assert edited[l3_off + 20:] == frame[l3_off + 20:]
    assert edited[l3_off + 12:l3_off + 20] == bytes.fromhex("64400a01ac10fe02")
    assert edited[l3_off + 8] == 29
    checksums_hold(edited, l3_off)
    assert edited == expected(frame, action_set)


@pytest.mark.parametrize("shape", ["later fragment", "protocol 47"])
def test_addresses_without_an_l4_header_change_only_the_ipv4_header(shape):
    if shape == "later fragment":
        body = ipv4(IP_SRC, IP_DST, 17, udp(IP_SRC, IP_DST, 1, 2, bytes(30)), fragment=0x10)
    else:
        body = ipv4(IP_SRC, IP_DST, 47, bytes(range(48)))
    frame = ethernet(DST, SRC, 0x0800, body)
    edited = sent(frame, set_fields(ip_dst=VALUES["ip_dst"], l4_src=1, l4_dst=2))
    header = bytearray(frame[14:34])
    header[16:20] = VALUES["ip_dst"].to_bytes(4, "big")
    header[10:12] = b"\x00\x00"
    header[10:12] = internet_checksum(header).to_bytes(2, "big")
    assert edited == frame[:14] + header + frame[34:]


# NO-OPS
@pytest.mark.parametrize("shape", ["not IP", "ARP behind a tag", "IPv6 behind a label", "labels over other"])
def test_ipv4_and_l4_set_fields_without_ipv4(shape):
    if shape == "not IP":
        frame = ethernet(DST, SRC, 0x88B5, bytes(range(46)))
    elif shape == "ARP behind a tag":
        frame = ethernet(DST, SRC, 0x0806, bytes(28), tags=(INNER,))
    elif shape == "IPv6 behind a label":
        frame = ethernet(DST, SRC, 0, bytes([0x60]) + bytes(47), labels=LABELS[:1])
    else:
        frame = ethernet(DST, SRC, 0, bytes(range(0x10, 0x40)), labels=LABELS[:2])
    assert not parse(frame, 0).l3_off
    action_set = dataclasses.replace(set_fields(ip_src=1, ip_dst=2, l4_src=3, l4_dst=4), set_dscp=1, ip_dscp=9)
    assert sent(frame, action_set) == frame
    with_mac = dataclasses.replace(action_set, field_valid=action_set.field_valid | 1, eth_dst=0x0200_0000_0077)
    assert sent(frame, with_mac) == (0x0200_0000_0077).to_bytes(6, "big") + frame[6:]


def test_tag_and_label_fields_without_the_header():
    frame = udp_plain()
    fields = set_fields(vlan_vid=5, vlan_pcp=5, mpls_label=5, mpls_tc=5)
    assert sent(frame, fields) == frame
    tagged = udp_plain(tags=(INNER,), labels=LABELS[2:])
    edited = sent(tagged, dataclasses.replace(fields, pop_vlan=1, pop_mpls=1, pop_mpls_type=0x0800))
    stripped = tagged[:12] + b"\x08\x00" + tagged[22:]
    assert edited == stripped + bytes(max(0, 60 - len(stripped)))


# RANDOM ACTION SETS
def random_frame(generator):
    # DEI is drawn with the VID
    tags = tuple((generator.choice((0x8100, 0x88A8)), generator.randrange(8), generator.randrange(8192))
                 for _ in range(generator.randrange(3)))
    labels = tuple((generator.randrange(1 << 20), generator.randrange(8), generator.randrange(256))
                   for _ in range(generator.randrange(4)))
    options = bytes(generator.getrandbits(8) for _ in range(4 * generator.choice((0, 0, 1, 4, 10))))
    length = generator.choice((60, 64, 100, 300, 1534))
    kind = generator.choice(("UDP", "UDP", "zero UDP", "TCP", "TCP", "ICMP", "other"))
    addresses = dict(ip_src=generator.getrandbits(32), ip_dst=generator.getrandbits(32),
                     ttl=generator.randrange(256), tos=generator.getrandbits(8), options=options)
    ports = generator.getrandbits(16), generator.getrandbits(16)
    if kind in ("UDP", "zero UDP"):
        return kind, udp_frame(DST, SRC, addresses["ip_src"], addresses["ip_dst"], *ports, length, tags, labels,
                               ttl=addresses["ttl"], tos=addresses["tos"], options=options,
                               zero_checksum=kind == "zero UDP")
    if kind == "TCP":
        return kind, tcp_frame(DST, SRC, addresses["ip_src"], addresses["ip_dst"], *ports, length, tags, labels,
                               ttl=addresses["ttl"], tos=addresses["tos"], options=options)
    if kind == "ICMP":
        body = ipv4(addresses["ip_src"], addresses["ip_dst"], 1, icmp(0, 0, bytes(20)), ttl=addresses["ttl"],
                    tos=addresses["tos"], options=options)
        return kind, ethernet(DST, SRC, 0x0800, body, tags, labels, length)
    body = bytes([generator.choice((0x60, 0x00, 0x81, 0xF4))]) + bytes(generator.getrandbits(8) for _ in range(40))
    return kind, ethernet(DST, SRC, generator.choice((0x86DD, 0x0806, 0x88B5)), body, tags, labels, length)


def test_random_action_sets_with_every_set_field():
    generator = random.Random(310)
    applied = Counter()
    for _ in range(2000):
        kind, frame = random_frame(generator)
        values = {name: generator.getrandbits(width) for name, width in zip(NAMES, WIDTHS) if generator.random() < 0.5}
        flags = {flag: int(generator.random() < 0.4) for flag in ("pop_vlan", "push_vlan", "pop_mpls", "push_mpls",
                                                                   "dec_nw_ttl", "dec_mpls_ttl")}
        action_set = dataclasses.replace(
            set_fields(**values), **flags, pop_mpls_type=0x86DD if kind == "other" else 0x0800,
            set_dscp=int(generator.random() < 0.3), ip_dscp=generator.randrange(64),
            set_ecn=int(generator.random() < 0.3), ip_ecn=generator.randrange(4),
            output_valid=1, out_port=generator.randrange(5))
        parsed = parse(frame, 1)
        assert not parsed.bad and bool(parsed.l3_off) == (kind != "other")
        result = execute(frame, parsed, action_set)
        want = egress(frame, from_action_set(action_set))
        if want is None:
            assert result.verdict == VERDICT_TTL
            applied["TTL verdict"] += 1
            continue
        assert (result.verdict, result.port) == (VERDICT_FORWARD, action_set.out_port)
        assert result.frame == want

        # each value where it must be, and the checksums from scratch
        out = Headers(result.frame)
        if "eth_dst" in values:
            assert out.addresses[:6] == values["eth_dst"].to_bytes(6, "big")
        if "eth_src" in values:
            assert out.addresses[6:] == values["eth_src"].to_bytes(6, "big")
        applied.update(name for name in ("eth_dst", "eth_src") if name in values)
        if out.tags:
            outer = tag_tci(out.tags[0])
            assert outer & 0xFFF == values.get("vlan_vid", outer & 0xFFF)
            assert outer >> 13 == values.get("vlan_pcp", outer >> 13)
            applied.update(name for name in ("vlan_vid", "vlan_pcp") if name in values)
        if out.labels:
            top = int.from_bytes(out.labels[0], "big")
            assert top >> 12 == values.get("mpls_label", top >> 12)
            assert top >> 9 & 7 == values.get("mpls_tc", top >> 9 & 7)
            applied.update(name for name in ("mpls_label", "mpls_tc") if name in values)
        if kind == "other":
            continue
        rest = out.rest
        assert rest[12:16] == values.get("ip_src", int.from_bytes(rest[12:16], "big")).to_bytes(4, "big")
        assert rest[16:20] == values.get("ip_dst", int.from_bytes(rest[16:20], "big")).to_bytes(4, "big")
        assert rest[10:12] == ipv4_checksum(rest).to_bytes(2, "big")
        applied.update(name for name in ("ip_src", "ip_dst") if name in values)
        if kind == "ICMP":
            assert rest[out.ihl_bytes:] == Headers(frame).rest[out.ihl_bytes:]
            continue
        start = out.ihl_bytes
        assert rest[start:start + 2] == values.get("l4_src", int.from_bytes(rest[start:start + 2], "big")).to_bytes(
            2, "big")
        assert rest[start + 2:start + 4] == values.get("l4_dst", int.from_bytes(
            rest[start + 2:start + 4], "big")).to_bytes(2, "big")
        applied.update(name for name in ("l4_src", "l4_dst") if name in values)
        where = out.l4_checksum_offset()
        if kind == "zero UDP":
            assert rest[where:where + 2] == b"\x00\x00"
        else:
            assert rest[where:where + 2] == l4_checksum(rest).to_bytes(2, "big")
        if kind in ("UDP", "TCP") and any(name in values for name in ("ip_src", "ip_dst", "l4_src", "l4_dst")):
            applied[f"{kind} checksum"] += 1
        tags, labels = len(Headers(frame).tags), len(Headers(frame).labels)
        if flags["pop_vlan"] and flags["push_vlan"] and tags == 2 and "vlan_vid" in values:
            applied["VLAN_VID on a two-tag pop with push"] += 1
        if flags["pop_mpls"] and flags["push_mpls"] and labels >= 2 and "mpls_label" in values:
            applied["MPLS_LABEL on a label swap"] += 1
    assert min(applied[name] for name in NAMES) > 150, applied
    assert min(applied.values()) >= 10 and len(applied) == len(NAMES) + 5, applied
