import dataclasses

from frames import ipv4_header, pad
from ofp_model.actions import execute
from ofp_model.checksum import full_checksum, update_for_field
from ofp_model.fields import (
    ActionSet, FIELD_NAMES, FIELD_WIDTHS, VERDICT_DROP, VERDICT_FORWARD, VERDICT_TTL, set_fields,
)
from ofp_model.parse import parse

DST = bytes.fromhex("0a0b0c0d0e0f")
SRC = bytes.fromhex("021122334455")


def udp_ipv4(ttl=64, checksum=True, total_payload=4):
    payload = b"wxyz"[:total_payload]
    udp = bytearray(bytes.fromhex("1f90 0035") + (8 + len(payload)).to_bytes(2, "big") + b"\x00\x00" + payload)
    src, dst = 0xC0A80001, 0x0A000002
    if checksum:
        pseudo = src.to_bytes(4, "big") + dst.to_bytes(4, "big") + bytes([0, 17]) + len(udp).to_bytes(2, "big")
        udp[6:8] = full_checksum(pseudo + udp).to_bytes(2, "big")
    return ipv4_header(src, dst, 17, 20 + len(udp), ttl=ttl) + bytes(udp)


def test_pop_then_push_mpls_in_section_5_10_order():
    ip = udp_ipv4(ttl=33)
    frame = pad(DST + SRC + bytes.fromhex("8847 01234 1 77".replace(" ", "")) + ip)
    # label 0x01234, TC 0, bottom of stack, TTL 0x77
    actions = ActionSet(pop_mpls=1, pop_mpls_type=0x0800, push_mpls=1, output_valid=1, out_port=2)
    result = execute(frame, parse(frame, 0), actions)
    # pop first: no label is left, so the pushed label is the bottom one and takes the IPv4 TTL (33)
    expected = pad(DST + SRC + bytes.fromhex("8847 00000 1 21".replace(" ", "")) + ip)
    assert result.verdict == VERDICT_FORWARD and result.port == 2
    assert result.frame == expected


def test_pop_then_push_vlan_gives_a_zero_tag():
    ip = udp_ipv4()
    frame = pad(DST + SRC + bytes.fromhex("8100 a00a 0800") + ip)
    actions = ActionSet(pop_vlan=1, push_vlan=1, output_valid=1, out_port=1)
    result = execute(frame, parse(frame, 0), actions)
    assert result.frame == pad(DST + SRC + bytes.fromhex("8100 0000 0800") + ip)


def test_push_vlan_copies_the_outer_tag():
    ip = udp_ipv4()
    frame = pad(DST + SRC + bytes.fromhex("8100 b00a 0800") + ip, 64)
    result = execute(frame, parse(frame, 0), ActionSet(push_vlan=1, output_valid=1, out_port=1))
    # PCP 5 and VID 10 copied, DEI cleared
    assert result.frame[:20] == DST + SRC + bytes.fromhex("8100 a00a 8100 b00a")
    assert len(result.frame) == 68


def test_pop_pads_to_minimum():
    ip = udp_ipv4()
    frame = pad(DST + SRC + bytes.fromhex("8100 0005 0800") + ip)
    result = execute(frame, parse(frame, 0), ActionSet(pop_vlan=1, output_valid=1, out_port=0))
    assert result.frame == DST + SRC + b"\x08\x00" + ip + bytes(60 - 14 - len(ip))
    assert len(result.frame) == 60


def test_ttl_expiry_and_decrement():
    for ttl, verdict in ((0, VERDICT_TTL), (1, VERDICT_TTL), (2, VERDICT_FORWARD)):
        frame = pad(DST + SRC + b"\x08\x00" + udp_ipv4(ttl=ttl))
        result = execute(frame, parse(frame, 0), ActionSet(dec_nw_ttl=1, output_valid=1, out_port=3))
        assert result.verdict == verdict
        if verdict == VERDICT_FORWARD:
            header = bytearray(result.frame[14:34])
            assert header[8] == 1
            stored = header[10:12]
            header[10:12] = b"\x00\x00"
            assert int.from_bytes(stored, "big") == full_checksum(header)


def test_ttl_expiry_wins_over_drop_and_no_output_drops():
    frame = pad(DST + SRC + b"\x08\x00" + udp_ipv4(ttl=1))
    assert execute(frame, parse(frame, 0), ActionSet(dec_nw_ttl=1, drop=1)).verdict == VERDICT_TTL
    frame = pad(DST + SRC + b"\x08\x00" + udp_ipv4(ttl=9))
    assert execute(frame, parse(frame, 0), ActionSet(dec_nw_ttl=1)).verdict == VERDICT_DROP
    assert execute(frame, parse(frame, 0), ActionSet(output_valid=1, out_port=5)).verdict == VERDICT_DROP


def udp_checksum_ok(frame, l3_off):
    ip = frame[l3_off:l3_off + 20]
    length = int.from_bytes(ip[2:4], "big") - 20
    udp = bytearray(frame[l3_off + 20:l3_off + 20 + length])
    stored = int.from_bytes(udp[6:8], "big")
    udp[6:8] = b"\x00\x00"
    pseudo = ip[12:20] + bytes([0, 17]) + length.to_bytes(2, "big")
    return stored == (full_checksum(pseudo + udp) or 0xFFFF)


def test_set_ip_dst_updates_both_checksums():
    frame = pad(DST + SRC + b"\x08\x00" + udp_ipv4())
    actions = dataclasses.replace(set_fields(ip_dst=0xAC10FFFE), output_valid=1, out_port=0)
    result = execute(frame, parse(frame, 0), actions).frame
    header = bytearray(result[14:34])
    assert header[16:20] == bytes.fromhex("ac10fffe")
    stored = header[10:12]
    header[10:12] = b"\x00\x00"
    assert int.from_bytes(stored, "big") == full_checksum(header)
    assert udp_checksum_ok(result, 14)


def test_zero_udp_checksum_stays_zero():
    frame = pad(DST + SRC + b"\x08\x00" + udp_ipv4(checksum=False))
    actions = dataclasses.replace(set_fields(l4_dst=99), output_valid=1, out_port=0)
    result = execute(frame, parse(frame, 0), actions).frame
    assert result[14 + 22:14 + 24] == (99).to_bytes(2, "big")
    assert result[14 + 26:14 + 28] == b"\x00\x00"


def test_udp_update_that_comes_out_zero_is_sent_as_all_ones():
    frame = pad(DST + SRC + b"\x08\x00" + udp_ipv4())
    checksum = int.from_bytes(frame[14 + 26:14 + 28], "big")
    old_port = int.from_bytes(frame[14 + 22:14 + 24], "big")
    port = next(value for value in range(65536) if update_for_field(checksum, old_port, value, 16) == 0)
    actions = dataclasses.replace(set_fields(l4_dst=port), output_valid=1, out_port=0)
    result = execute(frame, parse(frame, 0), actions).frame
    assert result[14 + 26:14 + 28] == b"\xff\xff"
    assert udp_checksum_ok(result, 14)


def reparsed_checksums_ok(frame):
    parsed = parse(frame, 0)
    if parsed.bad or not parsed.l3_off:
        return True
    start = parsed.l3_off
    header = bytearray(frame[start:start + (frame[start] & 0xF) * 4])
    stored = int.from_bytes(header[10:12], "big")
    header[10:12] = b"\x00\x00"
    if stored != full_checksum(header):
        return False
    kind = parsed.tuple.l4_kind
    if not parsed.l4_off or kind not in (1, 2):
        return True
    total = int.from_bytes(frame[start + 2:start + 4], "big")
    segment = bytearray(frame[parsed.l4_off:start + total])
    where = 16 if kind == 1 else 6
    stored = int.from_bytes(segment[where:where + 2], "big")
    if kind == 2 and stored == 0:
        return True
    segment[where:where + 2] = b"\x00\x00"
    pseudo = bytes(header[12:20]) + bytes([0, 6 if kind == 1 else 17]) + len(segment).to_bytes(2, "big")
    computed = full_checksum(pseudo + segment)
    return stored == (computed or 0xFFFF if kind == 2 else computed)


def expected_tos(old, actions):
    dscp = actions.ip_dscp if actions.set_dscp else old >> 2
    ecn = actions.ip_ecn if actions.set_ecn else old & 3
    return dscp << 2 | ecn


def headers_after(tags, labels, actions):
    """Tags and labels left once the pops and pushes of an action set have run."""
    tags -= actions.pop_vlan and tags > 0
    labels -= actions.pop_mpls and labels > 0
    labels += actions.push_mpls and labels < 3
    tags += actions.push_vlan and tags < 2
    return tags, labels


def test_random_action_sets_keep_frames_legal():
    import random
    from gen_cases import ethernet, tcp_frame, udp_frame
    generator = random.Random(5)

    # DSCP, ECN, IPv4 options and frames without IPv4 come from a generator of their own, so the draws of the
    # other actions do not depend on them.
    tos_generator = random.Random(26)
    fields = list(range(10))
    tos_checked = unchanged_checked = 0
    for _ in range(1500):
        tags = tuple((0x8100, generator.randrange(8), generator.randrange(4096))
                     for _ in range(generator.randrange(3)))
        labels = tuple((generator.randrange(1 << 20), generator.randrange(8), generator.randrange(256))
                       for _ in range(generator.randrange(4)))
        build = generator.choice((udp_frame, tcp_frame))
        length = generator.choice((60, 61, 64, 200, 1534))
        options = bytes(tos_generator.getrandbits(8) for _ in range(4 * tos_generator.choice((0, 0, 1, 3, 10))))
        frame = build(0x0200_0000_0001, 0x0200_0000_0002, generator.getrandbits(32), generator.getrandbits(32),
                      generator.getrandbits(16), generator.getrandbits(16), length, tags, labels,
                      ttl=generator.randrange(256), tos=tos_generator.getrandbits(8), options=options)
        steps = dict(
            pop_vlan=generator.randrange(2), push_vlan=generator.randrange(2), pop_mpls=generator.randrange(2),
            pop_mpls_type=0x0800, push_mpls=generator.randrange(2), dec_nw_ttl=generator.randrange(2),
            dec_mpls_ttl=generator.randrange(2))
        present, field, value = generator.randrange(2), generator.choice(fields), generator.getrandbits(48)
        one_field = {FIELD_NAMES[field]: value & ((1 << FIELD_WIDTHS[field]) - 1)} if present else {}
        base = dataclasses.replace(set_fields(**one_field), **steps, output_valid=1, out_port=generator.randrange(5))

        # a fifth of the frames carry no IPv4, behind the same tags and labels
        has_ipv4 = tos_generator.random() >= 0.2
        if not has_ipv4:
            first = tos_generator.choice((0x60, 0x00, 0x81, 0xF4))
            body = bytes([first]) + bytes(tos_generator.getrandbits(8) for _ in range(27))
            frame = ethernet(0x0200_0000_0001, 0x0200_0000_0002, tos_generator.choice((0x86DD, 0x0806, 0x88B5)),
                             body, tags, labels, length)
        tos_kind = tos_generator.randrange(4)
        actions = dataclasses.replace(base, set_dscp=tos_kind & 1, ip_dscp=tos_generator.randrange(64),
                                      set_ecn=tos_kind >> 1, ip_ecn=tos_generator.randrange(4))

        parsed = parse(frame, 0)
        assert not parsed.bad
        l3_in = 14 + 4 * len(tags) + 4 * len(labels)
        assert parsed.l3_off == (l3_in if has_ipv4 else 0)
        result = execute(frame, parsed, actions)
        if result.verdict == VERDICT_FORWARD:
            assert 60 <= len(result.frame) <= 1542
            assert reparsed_checksums_ok(result.frame)
            change = 4 * (actions.push_vlan and len(tags) - actions.pop_vlan * (len(tags) > 0) < 2)
            change -= 4 * (actions.pop_vlan and len(tags) > 0)
            assert len(result.frame) == max(60, len(frame) + change + 4 * (
                (actions.push_mpls and len(labels) - actions.pop_mpls * (len(labels) > 0) < 3)
                - (actions.pop_mpls and len(labels) > 0)))

        # The same set without DSCP and ECN must give the same verdict and a frame that differs at most in
        # the TOS byte and the IPv4 header checksum of the header that the parser found.
        without = execute(frame, parsed, base)
        assert (result.verdict, result.port) == (without.verdict, without.port)
        if result.verdict != VERDICT_FORWARD or not tos_kind:
            continue
        if not has_ipv4:
            assert result.frame == without.frame
            unchanged_checked += 1
            continue
        tags_out, labels_out = headers_after(len(tags), len(labels), actions)
        l3_out = 14 + 4 * tags_out + 4 * labels_out
        header_bytes = 4 * (frame[l3_in] & 0xF)
        assert header_bytes == 20 + len(options)
        expected = bytearray(without.frame)
        expected[l3_out + 1] = expected_tos(frame[l3_in + 1], actions)
        header = expected[l3_out:l3_out + header_bytes]
        header[10:12] = b"\x00\x00"
        expected[l3_out + 10:l3_out + 12] = full_checksum(header).to_bytes(2, "big")
        assert result.frame == bytes(expected)
        tos_checked += 1
    assert tos_checked > 300 and unchanged_checked > 100
