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
    for name in ("tb_tos_fields", "tb_tos_headers", "tb_tos_tags"):
        words = profiles(name)
        assert any(word >> 89 & 1 for word in words), name
        assert any(word >> 82 & 1 for word in words), name
        assert all(word >> 90 == 0 for word in words), name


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


# TOS EDIT WITH TAGS AND LABELS
def headers(data):
    """Tags, EtherType, labels and what follows the label stack, by the parse rules."""
    offset = 12
    tags = []
    while int.from_bytes(data[offset:offset + 2], "big") in (0x8100, 0x88A8):
        tags.append(bytes(data[offset:offset + 4]))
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


def edited(data, word):
    """Egress frame of one frame under one action profile, or None for verdict TTL."""
    def bit(number):
        return word >> number & 1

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
        tags.insert(0, (0x8100 << 16 | tci).to_bytes(4, "big"))
    if bit(25) and labels:
        if labels[0][3] <= 1:
            return None
        labels[0][3] -= 1
    if ipv4:
        if bit(26):
            if rest[8] <= 1:
                return None
            rest[8] -= 1
        dscp = word >> 83 & 0x3F if bit(89) else rest[1] >> 2
        ecn = word >> 80 & 3 if bit(82) else rest[1] & 3
        rest[1] = dscp << 2 | ecn
        header = rest[:4 * (rest[0] & 0xF)]
        header[10:12] = b"\x00\x00"
        rest[10:12] = full_checksum(header).to_bytes(2, "big")
    frame = data[:12] + b"".join(tags) + ether_type.to_bytes(2, "big") + b"".join(labels) + rest
    return frame + bytes(max(0, 60 - len(frame)))


def test_tos_tags_frames_follow_the_action_set_rules():
    words, profile_of, frames = {}, {}, []
    for line in (CASES / "tb_tos_tags.case").read_text().splitlines():
        kind, *fields = line.split()
        if kind == "action":
            words[int(fields[1])] = int(fields[2], 16)
        elif kind == "exact":
            profile_of[int(fields[3], 16) >> 76] = int(fields[4], 16) >> 22 & 0x1FF
        elif kind == "frame":
            frames.append((int(fields[1]), bytes.fromhex(fields[2])))
    sent = {}
    for words_of_line in (line.split() for line in results("tb_tos_tags")):
        if words_of_line[0] == "egress":
            out, port, number, data = words_of_line[1:]
            sent[int(port), int(number)] = (int(out), bytes.fromhex(data))

    seen = set()
    numbers = [0] * 4
    expired = 0
    for port, data in frames:
        word = words[profile_of[int.from_bytes(data[:6], "big")]]
        expected = edited(data, word)
        key = (port, numbers[port])
        numbers[port] += 1
        if expected is None:
            assert key not in sent
            expired += 1
            continue
        assert sent.pop(key) == (word >> 1 & 7, expected), key

        tags, _, labels, rest, ipv4 = headers(data)
        if ipv4:
            seen.add("TCP" if rest[9] == 6 else "UDP")
            seen.add("IHL above 5" if rest[0] & 0xF > 5 else "IHL 5")
        if word >> 5 & 1:
            seen.add(f"pop VLAN of {len(tags)}")
        if word >> 7 & 1:
            seen.add(f"pop MPLS of {len(labels)} over {'IPv4' if ipv4 else 'other'}")
        seen.update(name for number, name in ((6, "push VLAN"), (24, "push MPLS"), (26, "IPv4 TTL"))
                    if word >> number & 1)
    assert not sent and expired == 2
    assert all(word >> 89 & 1 or word >> 82 & 1 for word in words.values())
    assert {"TCP", "UDP", "IHL above 5", "push VLAN", "push MPLS", "IPv4 TTL", "pop VLAN of 1", "pop VLAN of 2",
            "pop MPLS of 1 over IPv4", "pop MPLS of 2 over IPv4", "pop MPLS of 1 over other",
            "pop MPLS of 2 over other"} <= seen
