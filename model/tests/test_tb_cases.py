import pathlib
import subprocess
import sys

from ofp_model import expected_lines
from ofp_model.checksum import full_checksum

ROOT = pathlib.Path(__file__).resolve().parents[2]
MAKE_CASES = ROOT / "tb" / "top" / "make_cases.py"
CASES = ROOT / "tests" / "cases"


def test_testbench_cases_regenerate_byte_identical(tmp_path):
    subprocess.run([sys.executable, str(MAKE_CASES), "--out", str(tmp_path)], check=True)
    written = sorted(path.name for path in tmp_path.iterdir())
    assert written == sorted(path.name for path in CASES.glob("tb_*"))
    for name in written:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name


def results(name):
    lines = (CASES / f"{name}.expect").read_text().splitlines()
    assert lines[1:] == expected_lines((CASES / f"{name}.case").read_text())
    return lines[1:]


def profiles(name):
    return [int(line.split()[3], 16) for line in (CASES / f"{name}.case").read_text().splitlines()
            if line.startswith("action ")]


def test_tos_cases_set_dscp_and_ecn_in_their_profiles():
    for name in ("tb_tos_fields", "tb_tos_headers", "tb_tos_tags", "tb_tos_mixed"):
        words = profiles(name)
        assert any(word >> 89 & 1 for word in words), name
        assert any(word >> 82 & 1 for word in words), name
        assert all(word >> 282 == 0 and word >> 75 & 0x1F == 0 for word in words), name


def test_tos_headers_drops_the_expired_frames_and_sends_the_rest():
    lines = results("tb_tos_headers")
    assert "dropcount 5 2" in lines
    assert sum(line.startswith("egress") for line in lines) == 15


def test_rules72_refuses_rule_72_and_reads_and_clears_rule_71():
    lines = results("tb_rules72")
    assert sum(line.endswith("rule refused: index") for line in lines) == 2
    assert sum(line.endswith("rule refused: busy") for line in lines) == 1
    assert sum(line.endswith("ruleclear refused: reg_error") for line in lines) == 1
    reads = [line.split() for line in lines if line.startswith(("ruleread", "ruleclear")) and line.split()[2] == "71"]
    assert [words[0] for words in reads] == ["ruleread", "ruleclear"]
    assert all(".." not in words[3] and int(words[3]) > 0 for words in reads)
    assert int(reads[1][3]) > int(reads[0][3])
    count = next(line.split() for line in lines if line.startswith("rulecount 71 "))
    assert int(count[2]) > 0
    assert any(line.startswith("dropcount 2 ") and line != "dropcount 2 0" for line in lines)


# TOS EDIT WITH TAGS, LABELS AND OTHER EDITS
HOST = 4
FLAGS = 1 << 4 | 1 << 5 | 1 << 6 | 1 << 7 | 1 << 24 | 1 << 25 | 1 << 26

# set-field type: lowest bit and width of its value in the profile, with its valid bit at 27 + type
FIELD_SLOTS = {0: (90, 48), 1: (138, 48), 2: (37, 12), 3: (49, 3), 4: (52, 20), 5: (72, 3), 6: (186, 32),
               7: (218, 32), 8: (250, 16), 9: (266, 16)}
SLOTS = ((0, 0xF), (7, 0xFFFF << 8), (89, 0x7F << 83), (82, 7 << 80)) + tuple(
    (27 + kind, 1 << 27 + kind | ((1 << width) - 1) << low) for kind, (low, width) in FIELD_SLOTS.items())
FIELD_NAMES = {0: "ETH_DST", 1: "ETH_SRC", 2: "VLAN_VID", 6: "IP_SRC", 7: "IP_DST"}


def field_types(word):
    return [kind for kind in FIELD_SLOTS if word >> 27 + kind & 1]


def field_value(word, kind):
    low, width = FIELD_SLOTS[kind]
    return word >> low & (1 << width) - 1
TAG_COUNTS = ("no tag", "one tag", "two tags")
LABEL_COUNTS = ("no label", "one label", "two labels", "three labels")


def merged(words):
    """The action set that write-actions builds from a chain's profiles, by the merge rules."""
    result = 0
    for word in words:
        result |= word & FLAGS
        for present, slot in SLOTS:
            if word >> present & 1:
                result = result & ~slot | word & slot
    return result


def headers(data):
    """Tags, EtherType, labels and what follows the label stack, by the parse rules."""
    offset = 12
    tags = []
    while int.from_bytes(data[offset:offset + 2], "big") in (0x8100, 0x88A8):
        tags.append(bytearray(data[offset:offset + 4]))
        offset += 4
    ether_type = int.from_bytes(data[offset:offset + 2], "big")
    offset += 2
    labels = []
    while ether_type in (0x8847, 0x8848) and not (labels and labels[-1][2] & 1):
        labels.append(bytearray(data[offset:offset + 4]))
        offset += 4
    rest = bytearray(data[offset:])
    ipv4 = ether_type == 0x0800 if not labels else rest[0] >> 4 == 4
    return tags, ether_type, labels, rest, ipv4


def l4_checksum(rest):
    """Writes a TCP or UDP checksum computed from scratch into the IPv4 datagram at the start of rest."""
    protocol = rest[9]
    assert protocol in (6, 17)
    start = 4 * (rest[0] & 0xF)
    where = start + (16 if protocol == 6 else 6)
    if protocol == 17 and rest[where:where + 2] == b"\x00\x00":
        return
    rest[where:where + 2] = b"\x00\x00"
    segment = rest[start:int.from_bytes(rest[2:4], "big")]
    value = full_checksum(rest[12:20] + bytes([0, protocol]) + len(segment).to_bytes(2, "big") + segment)
    if protocol == 17 and value == 0:
        value = 0xFFFF
    rest[where:where + 2] = value.to_bytes(2, "big")


def edited(data, word):
    """Egress frame of one frame under one action set, or None for verdict TTL."""
    def bit(number):
        return word >> number & 1

    addresses = bytearray(data[:12])
    tags, ether_type, labels, rest, ipv4 = headers(data)
    if bit(5) and tags:
        tags.pop(0)
    if bit(7) and labels:
        if labels.pop(0)[2] & 1:
            ether_type = word >> 8 & 0xFFFF
    if bit(24) and len(labels) < 3:
        ttl = labels[0][3] if labels else rest[8] if ipv4 else 64
        labels.insert(0, bytearray((int(not labels) << 8 | ttl).to_bytes(4, "big")))
        ether_type = 0x8847
    if bit(6) and len(tags) < 2:
        tci = int.from_bytes(tags[0][2:], "big") & 0xEFFF if tags else 0
        tags.insert(0, bytearray((0x8100 << 16 | tci).to_bytes(4, "big")))
    if bit(25) and labels:
        if labels[0][3] <= 1:
            return None
        labels[0][3] -= 1
    if ipv4 and bit(26):
        if rest[8] <= 1:
            return None
        rest[8] -= 1

    address_set = False
    for field in field_types(word):
        value = field_value(word, field)
        assert field in FIELD_NAMES, field
        if field in (0, 1):
            addresses[6 * field:6 * field + 6] = value.to_bytes(6, "big")
        elif field == 2 and tags:
            tags[0][2:] = (int.from_bytes(tags[0][2:], "big") & 0xF000 | value & 0xFFF).to_bytes(2, "big")
        elif field in (6, 7) and ipv4:
            where = 12 if field == 6 else 16
            rest[where:where + 4] = value.to_bytes(4, "big")
            address_set = True
    if ipv4:
        dscp = word >> 83 & 0x3F if bit(89) else rest[1] >> 2
        ecn = word >> 80 & 3 if bit(82) else rest[1] & 3
        rest[1] = dscp << 2 | ecn
        header = rest[:4 * (rest[0] & 0xF)]
        header[10:12] = b"\x00\x00"
        rest[10:12] = full_checksum(header).to_bytes(2, "big")
        if address_set:
            l4_checksum(rest)
    frame = addresses + b"".join(tags) + ether_type.to_bytes(2, "big") + b"".join(labels) + rest
    return bytes(frame + bytes(max(0, 60 - len(frame))))


def rebuilt(name):
    """Checks every frame of a case against the frame that its action set gives, and names what the case covers.
    Gives that set and the number of frames dropped for their TTL."""
    words, instructions, frames = {}, {}, []
    for line in (CASES / f"{name}.case").read_text().splitlines():
        kind, *fields = line.split()
        if kind == "action":
            words[int(fields[1])] = int(fields[2], 16)
        elif kind == "exact":
            instructions[int(fields[1]), int(fields[3], 16) >> 76] = int(fields[4], 16)
        elif kind == "frame":
            frames.append((int(fields[1]), bytes.fromhex(fields[2])))
    sent = {}
    for words_of_line in (line.split() for line in results(name)):
        if words_of_line[0] == "egress":
            out, port, number, data = words_of_line[1:]
            sent[int(port), int(number)] = (int(out), bytes.fromhex(data), None)
        elif words_of_line[0] == "packetin":
            reason, port, table, number, data = words_of_line[1:]
            sent[int(port), int(number)] = (HOST, bytes.fromhex(data), (int(reason), int(table)))

    seen = set()
    numbers = [0] * 4
    expired = 0
    for port, data in frames:
        chain, table = [], 0
        while True:
            instruction = instructions[table, int.from_bytes(data[:6], "big")]
            assert instruction >> 31 & 1 and not instruction >> 32 & 1
            chain.append(words[instruction >> 22 & 0x1FF])
            if not instruction >> 35 & 1:
                break
            table = instruction >> 33 & 3
        word = merged(chain)
        assert word & 1 and not word >> 4 & 1
        out = word >> 1 & 7
        expected = edited(data, word)
        key = (port, numbers[port])
        numbers[port] += 1
        if expected is None:
            assert key not in sent
            expired += 1
            continue
        assert sent.pop(key) == (out, expected, (1, table) if out == HOST else None), key

        tags, _, labels, rest, ipv4 = headers(data)
        if ipv4:
            seen.add("TCP" if rest[9] == 6 else "UDP")
            seen.add("IHL above 5" if rest[0] & 0xF > 5 else "IHL 5")
        if word >> 5 & 1:
            seen.add(f"pop VLAN of {len(tags)}")
        if word >> 7 & 1:
            seen.add(f"pop MPLS of {len(labels)} over {'IPv4' if ipv4 else 'other'}")
        steps = [step for number, step in ((5, "pop VLAN"), (7, "pop MPLS"), (24, "push MPLS"), (6, "push VLAN"))
                 if word >> number & 1]
        seen.update(step for number, step in ((6, "push VLAN"), (24, "push MPLS"), (26, "IPv4 TTL"))
                    if word >> number & 1)
        seen.update(f"{first} with {second}" for first in steps if first.startswith("pop")
                    for second in steps if second.startswith("push"))
        for field in (FIELD_NAMES[kind] for kind in field_types(word)):
            seen.update(f"{field} with {step}" for step in steps)
            if ipv4 and field.startswith("IP") and word >> 26 & 1:
                seen.add("TOS, TTL and address")
        if out == HOST:
            seen.add(f"packet-in behind {TAG_COUNTS[len(tags)]} and {LABEL_COUNTS[len(labels)]}")
            seen.add(f"packet-in from table {table}")
    assert not sent
    assert all(word >> 89 & 1 or word >> 82 & 1 for word in words.values())
    return seen, expired


def test_tos_tags_frames_follow_the_action_set_rules():
    seen, expired = rebuilt("tb_tos_tags")
    assert expired == 2
    assert {"TCP", "UDP", "IHL above 5", "push VLAN", "push MPLS", "IPv4 TTL", "pop VLAN of 1", "pop VLAN of 2",
            "pop MPLS of 1 over IPv4", "pop MPLS of 2 over IPv4", "pop MPLS of 1 over other",
            "pop MPLS of 2 over other"} <= seen


def test_tos_mixed_frames_follow_the_action_set_rules():
    seen, expired = rebuilt("tb_tos_mixed")
    assert expired == 3
    assert {"TCP", "UDP", "IHL above 5", "IHL 5",
            "pop VLAN with push MPLS", "pop MPLS with push VLAN", "pop VLAN with push VLAN",
            "pop MPLS with push MPLS",
            "IP_SRC with push VLAN", "IP_DST with pop VLAN", "IP_DST with pop MPLS", "ETH_DST with push VLAN",
            "ETH_DST with pop MPLS", "VLAN_VID with push VLAN", "VLAN_VID with pop VLAN",
            "TOS, TTL and address",
            "packet-in behind one tag and no label", "packet-in behind two tags and no label",
            "packet-in behind no tag and one label", "packet-in behind no tag and three labels",
            "packet-in behind one tag and two labels", "packet-in behind two tags and three labels",
            "packet-in from table 0", "packet-in from table 1"} <= seen
