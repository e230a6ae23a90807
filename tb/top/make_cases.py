#!/usr/bin/env python3
"""Write the testbench's own cases into tests/cases (names start with tb_)."""

import argparse
import pathlib
import random
import struct
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))
import gen_hash  # noqa: E402
from ofp_model.sim import expected_lines  # noqa: E402

# KEY LAYOUT, from key_select in ofp_pkg
ETH_DST_SHIFT = 76          # profile 0
ETH_DST_MASK = ((1 << 48) - 1) << ETH_DST_SHIFT
IP_DST_SHIFT = 80           # profile 3
IP_DST_MASK = ((1 << 32) - 1) << IP_DST_SHIFT

RULE_SPACING = 1088 * 20 + 4400
PIN_SPACING = 6000          # an exact entry is nine messages, about 5.3 us through the pins
PROFILE_SPACING = 8000      # a profile is eleven messages, about 6.6 us
HOST = 4


def instr(goto=None, profile=None, counter=0, clear=False):
    word = counter << 12
    if profile is not None:
        word |= 1 << 31 | profile << 22
    if clear:
        word |= 1 << 32
    if goto is not None:
        word |= 1 << 35 | goto << 33
    return word


# SET-FIELD SLOTS OF THE PROFILE: type, lowest bit of the value, width
FIELD_SLOTS = {
    "eth_dst": (0, 90, 48), "eth_src": (1, 138, 48), "vlan_vid": (2, 37, 12), "vlan_pcp": (3, 49, 3),
    "mpls_label": (4, 52, 20), "mpls_tc": (5, 72, 3), "ip_src": (6, 186, 32), "ip_dst": (7, 218, 32),
    "l4_src": (8, 250, 16), "l4_dst": (9, 266, 16),
}


def actions(out=None, drop=False, pop_vlan=False, push_vlan=False, dec_ttl=False, pop_mpls=False, push_mpls=False,
            pop_type=0x0800, dscp=None, ecn=None, dec_mpls_ttl=False, **fields):
    """Action profile word; fields are set-fields by name (ip_dst=0x0A000001)."""
    word = 0
    if out is not None:
        word |= 1 | out << 1
    word |= drop << 4 | pop_vlan << 5 | push_vlan << 6 | pop_mpls << 7 | pop_type << 8
    word |= push_mpls << 24 | dec_ttl << 26
    for name, value in fields.items():
        field_type, low, width = FIELD_SLOTS[name]
        assert 0 <= value < 1 << width, name
        word |= 1 << 27 + field_type | value << low
    word |= dec_mpls_ttl << 25
    if dscp is not None:
        word |= 1 << 89 | dscp << 83
    if ecn is not None:
        word |= 1 << 82 | ecn << 80
    return word


def mac(value):
    return value.to_bytes(6, "big")


def checksum(header):
    if len(header) % 2:
        header += b"\x00"
    total = sum(struct.unpack(f"!{len(header) // 2}H", header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def frame(dst, src, length=60, ip_dst=None, ttl=64, vlan=None, payload_seed=0, version=4):
    data = mac(dst) + mac(src)
    if vlan is not None:
        data += struct.pack("!HH", 0x8100, vlan)
    if ip_dst is None:
        data += struct.pack("!H", 0x88B5)
    else:
        data += struct.pack("!H", 0x0800)
        total = max(length - len(data), 28)
        header = struct.pack("!BBHHHBBH4s4s", version << 4 | 5, 0, total, payload_seed & 0xFFFF, 0, ttl, 17, 0,
                             (0x0A000001 + payload_seed % 200).to_bytes(4, "big"), ip_dst.to_bytes(4, "big"))
        header = header[:10] + struct.pack("!H", checksum(header)) + header[12:]
        data += header + struct.pack("!HHHH", 4000 + payload_seed % 1000, 53, total - 20, 0)
    rng = random.Random(payload_seed)
    while len(data) < length:
        data.append(rng.randrange(256)) if isinstance(data, bytearray) else None
        data = bytearray(data)
    return bytes(data[:max(length, len(data))])


def label_stack(labels):
    """Label entries from (label, ttl) or (label, ttl, tc), bottom of stack on the last."""
    data = b""
    for number, (label, label_ttl, *tc) in enumerate(labels):
        traffic_class = tc[0] if tc else 0
        data += struct.pack("!I", label << 12 | traffic_class << 9 | (number == len(labels) - 1) << 8 | label_ttl)
    return data


def ip_frame(dst, src, length=60, tos=0, ttl=64, tags=(), labels=(), options=b"", tcp=False,
             ip_src=0x0A000001, ip_dst=0xC0A80101, payload_seed=0, udp_checksum=True, icmp=False):
    """IPv4 frame behind tags (tpid, tci) and labels, with valid IPv4 and L4 checksums. UDP unless tcp or icmp
    (an echo request) is set."""
    data = mac(dst) + mac(src)
    for tpid, tci in tags:
        data += struct.pack("!HH", tpid, tci)
    if labels:
        data += struct.pack("!H", 0x8847) + label_stack(labels)
    else:
        data += struct.pack("!H", 0x0800)
    l4_bytes = 20 if tcp else 8
    total = max(length - len(data), 20 + len(options) + l4_bytes)
    rng = random.Random(payload_seed)
    payload = bytes(rng.randrange(256) for _ in range(total - 20 - len(options) - l4_bytes))
    sport, dport = 1024 + payload_seed % 4000, 443 if tcp else 53
    protocol = 6 if tcp else 1 if icmp else 17
    header = struct.pack("!BBHHHBBH4s4s", 0x40 | 5 + len(options) // 4, tos, total, payload_seed & 0xFFFF, 0, ttl,
                         protocol, 0, ip_src.to_bytes(4, "big"), ip_dst.to_bytes(4, "big")) + options
    header = header[:10] + struct.pack("!H", checksum(header)) + header[12:]
    if icmp:
        message = struct.pack("!BBHHH", 8, 0, 0, payload_seed & 0xFFFF, 1) + payload
        return data + header + message[:2] + struct.pack("!H", checksum(message)) + message[4:]
    if tcp:
        segment = struct.pack("!HHIIBBHHH", sport, dport, payload_seed, 0, 5 << 4, 0x18, 4096, 0, 0) + payload
        where = 16
    else:
        segment = struct.pack("!HHHH", sport, dport, 8 + len(payload), 0) + payload
        where = 6
    pseudo = header[12:20] + struct.pack("!BBH", 0, 6 if tcp else 17, len(segment))
    value = checksum(pseudo + segment)
    if not tcp and value == 0:
        value = 0xFFFF
    if not tcp and not udp_checksum:
        value = 0
    segment = segment[:where] + struct.pack("!H", value) + segment[where + 2:]
    return data + header + segment


def other_frame(dst, src, length=60, ether_type=0x88B5, tags=(), labels=(), payload_seed=0):
    """A frame without IPv4, behind tags and labels, whose payload never starts with version 4."""
    data = mac(dst) + mac(src)
    for tpid, tci in tags:
        data += struct.pack("!HH", tpid, tci)
    if labels:
        data += struct.pack("!H", 0x8847) + label_stack(labels)
    else:
        data += struct.pack("!H", ether_type)
    rng = random.Random(payload_seed)
    data += bytes([0x60]) + bytes(rng.randrange(256) for _ in range(max(length - len(data) - 1, 0)))
    return data


class Case:
    def __init__(self):
        self.lines = []
        self.wire_free = [0, 0, 0, 0]
        self.next_rule = 0

    def add(self, text):
        self.lines.append(text)

    def send(self, time, port, data, bad=False):
        start = max(time, self.wire_free[port])
        self.wire_free[port] = start + 8 * (len(data) + 24) + 8
        self.add(f"{'bad' if bad else 'frame'} {start} {port} {data.hex()}")
        return start

    def rule(self, time, index, table, value, care, word):
        time = max(time, self.next_rule)
        self.next_rule = time + RULE_SPACING
        self.add(f"rule {time} {index} {table} {value:036x} {care:036x} {word:09x}")
        return time

    def unrule(self, time, index):
        time = max(time, self.next_rule)
        self.next_rule = time + RULE_SPACING
        self.add(f"unrule {time} {index}")
        return time

    def text(self):
        def when(line):
            return int(line.split()[1])
        return "\n".join(sorted(self.lines, key=when)) + "\n"


def exact_slot(key, which=0):
    return gen_hash.candidates(key)[which]


def common_setup(case, dsts, spacing=800):
    case.add(f"profile 0 0 0 {ETH_DST_MASK:036x}")
    case.add(f"profile {spacing // 2} 1 3 {IP_DST_MASK:036x}")
    profiles = [
        actions(out=0), actions(out=1), actions(out=2), actions(out=3), actions(out=HOST),
        actions(out=1, push_vlan=True), actions(out=2, dec_ttl=True), actions(out=3, ip_dst=0xC0A80101),
        actions(drop=True), actions(out=0, pop_vlan=True),
    ]
    first = 1000 if spacing < PIN_SPACING else 2 * spacing
    step = PROFILE_SPACING if spacing >= PIN_SPACING else spacing
    for index, word in enumerate(profiles):
        case.add(f"action {first + step * index} {index} {word:036x}")
    time = first + step * len(profiles)
    for number, (dst, word) in enumerate(dsts):
        key = dst << ETH_DST_SHIFT
        case.add(f"exact {time} 0 {exact_slot(key, number % 4)} {key:036x} {word:09x}")
        time += spacing
    return time


def basic():
    case = Case()
    rng = random.Random(11)
    dsts = [
        (0x020000000A01, instr(profile=0, counter=1)),
        (0x020000000A02, instr(profile=1, counter=2)),
        (0x020000000A03, instr(profile=5, counter=3)),
        (0x020000000A04, instr(profile=6, goto=1, counter=4)),
        (0x020000000A05, instr(profile=4, counter=5)),
        (0x020000000A06, instr(profile=8, counter=6)),
        (0x020000000A07, instr(profile=3, goto=1, counter=7)),
    ]
    time = common_setup(case, dsts, PIN_SPACING)
    ip_net = 0xC0A80200
    case.rule(time, 5, 1, ip_net << IP_DST_SHIFT, 0xFFFFFF00 << IP_DST_SHIFT, instr(profile=7))
    case.rule(time, 62, 1, 0, 0, instr(profile=2))
    case.rule(time, 63, 0, 0, 0, instr(profile=4))
    start = case.next_rule + 1000
    srcs = [0x020000000B00 + port for port in range(4)]
    sent = 0
    for step in range(60):
        for port in range(4):
            dst = dsts[rng.randrange(len(dsts))][0] if rng.random() < 0.85 else 0x02000000FF00 + step
            kind = rng.random()
            length = 60 if kind < 0.5 else rng.choice([61, 64, 65, 127, 128, 200, 513, 1000, 1514, 1534])
            ip = None
            if rng.random() < 0.6:
                ip = ip_net + rng.randrange(8) if rng.random() < 0.7 else 0x0A0A0000 + rng.randrange(256)
            ttl = rng.choice([64, 64, 64, 2, 1, 0])
            vlan = 100 + port if rng.random() < 0.2 else None
            data = frame(dst, srcs[port], length, ip_dst=ip, ttl=ttl, vlan=vlan, payload_seed=sent,
                         version=4 if rng.random() < 0.95 else 6)
            if rng.random() < 0.04:
                data = data[:rng.randrange(20, 59)]
            bad = rng.random() < 0.05
            case.send(start + step * 700 + rng.randrange(300), port, data, bad)
            sent += 1
    end = max(case.wire_free)
    case.add(f"packetout {start + 5000} 2 {frame(0x02000000C001, 0x020000000B04, 100, payload_seed=900).hex()}")
    case.add(f"packetout {start + 9000} 7 {frame(dsts[1][0], 0x020000000B04, 80, payload_seed=901).hex()}")
    case.add(f"packetout {start + 13000} 7 {frame(0x02000000C002, 0x020000000B04, 64, payload_seed=902).hex()}")
    # burst of short frames from every port into port 1, so the queue and the TX side stall
    burst = end + 2000
    for step in range(40):
        for port in range(4):
            case.send(burst + step * 680, port, frame(dsts[1][0], srcs[port], 60, payload_seed=2000 + 4 * step + port))
    return case.text()


def race():
    case = Case()
    dst = 0x020000000A01
    other = 0x020000000A02
    routed = 0x020000000A03
    dsts = [(dst, instr(profile=1, counter=1)), (other, instr(profile=0, counter=2)),
            (routed, instr(profile=3, goto=1, counter=3))]
    time = common_setup(case, dsts, PIN_SPACING)
    key = dst << ETH_DST_SHIFT
    slot = exact_slot(key, 0)
    ip_net = 0xC0A80300
    start = time + 6000
    seed = 0
    for step in range(100):
        for port, target in enumerate([dst, other, routed]):
            ip = ip_net + step % 16
            case.send(start + step * 1400 + 300 * port, port,
                      frame(target, 0x020000000B00 + port, 60 + 4 * (step % 3), ip_dst=ip, payload_seed=seed))
            seed += 1
    # the entry's instruction replaced twice, a rule racing the routed flow, a delete and a table-miss rule
    case.add(f"exact {start + 12000} 0 {slot} {key:036x} {instr(profile=3, counter=1):09x}")
    case.add(f"exact {start + 30000} 0 {slot} {key:036x} {instr(profile=6, goto=1, counter=9):09x}")
    case.rule(start + 50000, 7, 1, ip_net << IP_DST_SHIFT, 0xFFFFFFF8 << IP_DST_SHIFT, instr(profile=2))
    case.add(f"delete {start + 80000} 0 {exact_slot(other << ETH_DST_SHIFT, 1)}")
    case.rule(start + 100000, 8, 0, 0, 0, instr(profile=9))
    return case.text()


def reset():
    case = Case()
    dsts = [(0x020000000A01 + port, instr(profile=(port + 1) % 4, counter=1 + port)) for port in range(4)]
    time = common_setup(case, dsts, PIN_SPACING)
    start = time + 6000
    seed = 0
    for step in range(120):
        for port in range(4):
            case.send(start + step * 500, port, frame(dsts[port][0], 0x020000000B00 + port, 60 + step % 5,
                                                      payload_seed=seed))
            seed += 1
    return f"# testbench: reset_at {start + 25000}\n" + case.text()


def link():
    case = Case()
    dst = 0x020000000A01
    dsts = [(dst, instr(profile=3, counter=1)), (0x020000000A02, instr(profile=0, counter=2))]
    time = common_setup(case, dsts, PIN_SPACING)
    start = time + 6000
    seed = 0
    for step in range(100):
        for port in range(3):
            target = dst if port < 2 else 0x020000000A02
            case.send(start + step * 600, port, frame(target, 0x020000000B00 + port, 90, payload_seed=seed))
            seed += 1
    case.add(f"link {start + 20000} 3 0")
    case.add(f"link {start + 40000} 3 1")
    case.add(f"link {start + 30000} 0 0")
    case.add(f"link {start + 45000} 0 1")
    return case.text()


def usb_cut():
    case = Case()
    dsts = [(0x020000000A01 + port, instr(profile=port, counter=1 + port)) for port in range(4)]
    time = common_setup(case, dsts, PIN_SPACING)
    start = time + 6000
    seed = 0
    for step in range(80):
        for port in range(4):
            case.send(start + step * 1000, port, frame(dsts[(port + 1) % 4][0], 0x020000000B00 + port,
                                                       60 + 8 * (step % 9), payload_seed=seed))
            seed += 1
    case.add(f"packetout {start + 2000} 2 {frame(0x02000000C001, 0x020000000B04, 100, payload_seed=900).hex()}")
    case.add(f"packetout {start + 4000} 7 {frame(dsts[3][0], 0x020000000B04, 80, payload_seed=901).hex()}")
    case.add(f"packetout {start + 70000} 7 {frame(dsts[0][0], 0x020000000B04, 90, payload_seed=902).hex()}")
    return f"# testbench: usb_cut {start + 10000}\n" + case.text()


def hostrate():
    case = Case()
    dsts = [(0x020000000A01, instr(profile=2, counter=1)), (0x020000000A02, instr(profile=3, counter=2)),
            (0x020000000A05, instr(profile=4, counter=5))]
    time = common_setup(case, dsts, PIN_SPACING)
    case.add(f"quota {time} 4 6")
    start = time + 6000
    case.add(f"hostrate {start} 4")
    seed = 0
    for step in range(60):
        for port in range(2):
            case.send(start + step * 800, port, frame(dsts[port][0], 0x020000000B00 + port, 60 + 4 * (step % 5),
                                                      payload_seed=seed))
            seed += 1
    for step in range(5):
        for port in range(4):
            case.send(start + 10000, port, frame(dsts[2][0], 0x020000000B00 + port, 300,
                                                 payload_seed=1000 + 4 * step + port))
    case.add(f"hostrate {start + 60000} 40")
    return f"# testbench: host_drops 1\n" + case.text()


def counters():
    case = Case()
    flow_a, flow_b, flow_c, flow_d, flow_e = (0x020000000A01 + n for n in range(5))
    dsts = [(flow_a, instr(profile=1, counter=1)), (flow_b, instr(profile=2, counter=2)),
            (flow_c, instr(profile=3, goto=1, counter=3)), (flow_d, instr(profile=0, counter=4)),
            (flow_e, instr(profile=0, counter=5))]
    time = common_setup(case, dsts, PIN_SPACING)
    ip_net = 0xC0A80400
    case.rule(time, 5, 1, ip_net << IP_DST_SHIFT, 0xFFFFFF00 << IP_DST_SHIFT, instr(profile=7))
    case.rule(time, 62, 0, 0, 0, instr(profile=3))
    start = time + 4000

    # Flows B and C pause around their counter reads, so those counts are
    # exact. Flows A and D are read and cleared with frames in flight.
    def busy(step, pauses):
        return not any(low <= step < high for low, high in pauses)

    seed = 0
    for step in range(170):
        at = start + 1000 * step
        if step % 3 == 0:
            case.send(at, 0, frame(flow_a, 0x020000000B00, 60 + 4 * (step % 7), payload_seed=seed))
        if busy(step, [(30, 45), (95, 110)]):
            case.send(at + 200, 1, frame(flow_b, 0x020000000B01, 60 + 8 * (step % 5), payload_seed=seed + 1))
        if busy(step, [(45, 60)]) and step % 2 == 0:
            case.send(at + 400, 2, frame(flow_c, 0x020000000B02, 64 + 2 * (step % 9), ip_dst=ip_net + step % 32,
                                         payload_seed=seed + 2))
        if step % 3 == 1:
            case.send(at + 600, 3, frame(flow_d, 0x020000000B03, 60 + 6 * (step % 4), payload_seed=seed + 3))
        seed += 4

    # counter reads and clears, deletes of an exact flow and of a rule
    case.add(f"flowread {start + 27000} 0 1")
    case.add(f"flowclear {start + 37000} 0 2")
    case.add(f"ruleread {start + 52000} 5")
    case.add(f"delete {start + 65000} 0 {exact_slot(flow_d << ETH_DST_SHIFT, 3)}")
    case.add(f"flowread {start + 77000} 0 4")
    case.add(f"ruleclear {start + 89000} 5")
    case.add(f"flowread {start + 102000} 0 2")
    case.unrule(start + 114000, 5)
    case.add(f"ruleread {start + 126000} 62")
    case.add(f"flowread {start + 138000} 0 5")
    case.add(f"flowclear {start + 150000} 0 1")
    case.add(f"ruleread {start + 162000} 5")
    return case.text()


# RELEASE 2: DSCP AND ECN, 72 RULES
TWO_TAGS = ((0x88A8, 3 << 13 | 100), (0x8100, 5 << 13 | 200))
THREE_LABELS = ((1000, 64), (2000, 63), (3000, 62))


def pin_setup(case, table_profiles, profiles, entries):
    """Key profiles, action profiles and exact entries, spaced for the pins; gives the time after them.
    entries: (table, destination MAC, instruction word)."""
    time = 0
    for table, mask in table_profiles:
        case.add(f"profile {time} {table} 0 {mask:036x}")
        time += PIN_SPACING
    for index, word in enumerate(profiles):
        case.add(f"action {time} {index} {word:036x}")
        time += PROFILE_SPACING
    for table, dst, word in entries:
        key = dst << ETH_DST_SHIFT
        case.add(f"exact {time} {table} {exact_slot(key)} {key:036x} {word:09x}")
        time += PIN_SPACING
    return time


def flow_frames(flow, src, first_seed, option_byte):
    """Frame builders for one case: ip(number, size, ...) and other(number, size, ...) send on flow[number] from
    src + number, take payload seeds in turn from first_seed, and turn options=N into N option bytes."""
    seed = iter(range(first_seed, first_seed + 100))

    def ip(number, size, **options):
        if "options" in options:
            options["options"] = bytes(range(option_byte, option_byte + options["options"]))
        return ip_frame(flow[number], src + number, size, payload_seed=next(seed), **options)

    def other(number, size, **options):
        return other_frame(flow[number], src + number, size, payload_seed=next(seed), **options)

    return ip, other


def send_rounds(case, start, flows, rounds, spacing=9000):
    """Each flow's frames in turn, a round every spacing ns, the input port moving on with each frame.
    flows: lists of frames, one list per flow."""
    sent = 0
    for step in range(rounds):
        for number, frames in enumerate(flows):
            if step < len(frames):
                case.send(start + step * spacing + 500 * number, (number + step) % 4, frames[step])
                sent += 1
    return sent


def tos_fields():
    case = Case()
    flow = [0x02000000D001 + n for n in range(9)]
    src = 0x020000000B00
    profiles = [
        actions(out=1, dscp=46),                                        # 0 DSCP alone
        actions(out=2, ecn=3),                                          # 1 ECN alone
        actions(out=3, dscp=10, ecn=2),                                 # 2 both in one profile
        actions(dscp=10, ecn=1),                                        # 3 table 0 of the two-table flows
        actions(out=0, dscp=20),                                        # 4 a later DSCP, ECN kept
        actions(out=1, ecn=2),                                          # 5 a later ECN, DSCP kept
        actions(out=2, ip_dst=0xC6336401, dscp=8),                      # 6 DSCP beside an address
        actions(ecn=3),                                                 # 7 ECN in table 0
        actions(out=3, eth_src=0x020000EE0001),                         # 8 ETH_SRC in table 1
        actions(vlan_vid=0x123),                                        # 9 VLAN_VID in table 0
        actions(out=0, ip_dst=0x0A0A0A0A),                              # 10 IP_DST in table 1, VLAN_VID kept
        actions(out=HOST, dscp=46, ecn=1),                              # 11 packet-in
    ]
    entries = [
        (0, flow[0], instr(profile=0, counter=1)),
        (0, flow[1], instr(profile=1, counter=2)),
        (0, flow[2], instr(profile=2, counter=3)),
        (0, flow[3], instr(profile=3, goto=1, counter=4)),
        (0, flow[4], instr(profile=3, goto=1, counter=5)),
        (0, flow[5], instr(profile=6, counter=6)),
        (0, flow[6], instr(profile=7, goto=1, counter=7)),
        (0, flow[7], instr(profile=9, goto=1, counter=8)),
        (0, flow[8], instr(profile=11, counter=9)),
        (1, flow[3], instr(profile=4, counter=10)),
        (1, flow[4], instr(profile=5, counter=11)),
        (1, flow[6], instr(profile=8, counter=12)),
        (1, flow[7], instr(profile=10, counter=13)),
    ]
    start = pin_setup(case, [(0, ETH_DST_MASK), (1, ETH_DST_MASK)], profiles, entries) + 10000
    tos_values = [0x00, 0xFF, 0xB5, 0x02]
    sizes = [60, 64, 200, 1000]
    flows = []
    for number, dst in enumerate(flow):
        frames = []
        for step in range(4):
            seed = 3000 + 10 * number + step
            tags = TWO_TAGS[1:] if number == 7 else ()
            size = 300 if number == 8 and step == 3 else sizes[step]
            frames.append(ip_frame(dst, src + number, size, tos=tos_values[(number + step) % 4], tags=tags,
                                   tcp=step % 2 == 1, payload_seed=seed))
        flows.append(frames)
    send_rounds(case, start, flows, 4)
    return case.text()


def tos_headers():
    case = Case()
    flow = [0x02000000E001 + n for n in range(6)]
    src = 0x020000000B10
    profiles = [
        actions(out=1, push_mpls=True, ip_src=0x64400001, dec_ttl=True, dscp=46, ecn=3),
        actions(out=2, dec_ttl=True, ip_dst=0xAC100001, dscp=0, ecn=1),
        actions(out=3, dscp=33, ecn=2),
        actions(out=0, dscp=63, ecn=0),
        actions(out=1, dscp=46, ecn=3),
        actions(out=2, dec_ttl=True, dscp=46),
    ]
    entries = [(0, dst, instr(profile=number, counter=20 + number)) for number, dst in enumerate(flow)]
    start = pin_setup(case, [(0, ETH_DST_MASK)], profiles, entries) + 10000
    options = bytes(range(0x41, 0x41 + 40))
    flows = [
        # push MPLS, set IP_SRC, TTL and TOS on untagged frames, the worst edit set of one descriptor
        [ip_frame(flow[0], src, size, tos=0xB5, ttl=40, tcp=tcp, payload_seed=4000 + size)
         for size, tcp in ((60, False), (64, True), (128, False), (1500, True))],
        # TTL, an address and ECN in one checksum update
        [ip_frame(flow[1], src + 1, size, tos=tos, ttl=ttl, tcp=tcp, payload_seed=4100 + size)
         for size, tos, ttl, tcp in ((60, 0xFC, 2, False), (90, 0x03, 255, True), (200, 0x55, 64, False))],
        # behind two tags and three labels
        [ip_frame(flow[2], src + 2, size, tos=tos, tags=TWO_TAGS, labels=THREE_LABELS, tcp=tcp,
                  payload_seed=4200 + size) for size, tos, tcp in ((80, 0x00, False), (120, 0xFF, True))],
        # IHL 15, alone and behind two tags and three labels with TCP, a header of 114 bytes
        [ip_frame(flow[3], src + 3, 100, tos=0x01, options=options, payload_seed=4300),
         ip_frame(flow[3], src + 3, 130, tos=0xAA, options=options, tags=TWO_TAGS, labels=THREE_LABELS, tcp=True,
                  payload_seed=4301)],
        # without IPv4 the edit is a no-op
        [other_frame(flow[4], src + 4, 60, payload_seed=4400),
         other_frame(flow[4], src + 4, 64, labels=THREE_LABELS[:2], payload_seed=4401),
         other_frame(flow[4], src + 4, 70, ether_type=0x0806, tags=TWO_TAGS[:1], payload_seed=4402)],
        # TTL 0 and 1 give verdict TTL before any edit, TTL 2 is sent
        [ip_frame(flow[5], src + 5, 64, tos=0xB5, ttl=ttl, payload_seed=4500 + ttl) for ttl in (0, 1, 2)],
    ]
    send_rounds(case, start, flows, 4)
    return case.text()


def tos_tags():
    case = Case()
    flow = [0x02000000E101 + n for n in range(11)]
    src = 0x020000000B30
    profiles = [
        actions(out=1, push_vlan=True, dscp=46, ecn=2),                                    # 0
        actions(out=2, pop_vlan=True, ecn=1),                                               # 1
        actions(out=3, pop_vlan=True, dec_ttl=True, dscp=10),                               # 2
        actions(out=0, push_mpls=True, dec_mpls_ttl=True, dscp=0, ecn=3),                   # 3
        actions(out=1, push_mpls=True, push_vlan=True, dec_ttl=True, dscp=63),              # 4
        actions(out=2, pop_mpls=True, dec_mpls_ttl=True, dec_ttl=True, dscp=26, ecn=1),     # 5
        actions(out=3, pop_mpls=True, dec_ttl=True, ecn=0),                                 # 6
        actions(out=0, pop_vlan=True, pop_mpls=True, dscp=46, ecn=3),                       # 7
        actions(out=1, pop_mpls=True, pop_type=0x86DD, dscp=46, ecn=3),                     # 8
        actions(out=2, pop_mpls=True, dec_ttl=True, dscp=46, ecn=3),                        # 9
        actions(out=3, pop_mpls=True, pop_type=0x86DD, dscp=12),                            # 10
    ]
    entries = [(0, dst, instr(profile=number, counter=40 + number)) for number, dst in enumerate(flow)]
    start = pin_setup(case, [(0, ETH_DST_MASK)], profiles, entries) + 10000
    one_tag = TWO_TAGS[1:]
    ip, other = flow_frames(flow, src, 6000, 0x61)

    flows = [
        # push VLAN: onto no tag, onto one tag with IHL 6, skipped with two tags, and without IPv4
        [ip(0, 60, tos=0x03), ip(0, 100, tos=0xFC, tags=one_tag, options=4, tcp=True),
         ip(0, 80, tos=0x55, tags=TWO_TAGS), other(0, 64)],
        # pop VLAN with one tag (56 bytes padded to 60) and with two tags, then a frame without IPv4
        [ip(1, 60, tos=0xB4, tags=one_tag), ip(1, 120, tos=0x3F, tags=TWO_TAGS, options=12, tcp=True),
         other(1, 70, ether_type=0x0806, tags=one_tag)],
        # pop VLAN and the IPv4 TTL, with no tag the pop is skipped, TTL 1 is dropped
        [ip(2, 90, tos=0x01, tags=TWO_TAGS), ip(2, 64, tos=0xFF, ttl=2, tags=one_tag, tcp=True),
         ip(2, 200, tos=0x80, ttl=255), ip(2, 60, tos=0x40, ttl=1, tags=one_tag)],
        # push MPLS and the label TTL: the new label takes the IPv4 TTL or the old top label's
        [ip(3, 60, tos=0xA8, ttl=40), ip(3, 110, tos=0x11, tags=one_tag, labels=THREE_LABELS[:2], options=8,
                                         tcp=True),
         ip(3, 100, tos=0xFF, labels=THREE_LABELS), other(3, 60)],
        # push MPLS, push VLAN and the IPv4 TTL
        [ip(4, 60, tos=0x00, ttl=9), ip(4, 150, tos=0x02, ttl=128, tags=one_tag, options=4, tcp=True)],
        # pop MPLS with labels left and both TTLs, the last one dropped for the TTL of the label below
        [ip(5, 80, tos=0x00, labels=THREE_LABELS[:2]),
         ip(5, 130, tos=0xC3, tags=one_tag, labels=THREE_LABELS, options=16, tcp=True),
         ip(5, 80, tos=0x66, labels=((1000, 64), (2000, 1)))],
        # pop the last label, so IPv4 follows the EtherType
        [ip(6, 64, tos=0x03, labels=THREE_LABELS[:1]),
         ip(6, 100, tos=0xFE, tags=one_tag, labels=THREE_LABELS[2:], options=4, tcp=True)],
        # pop VLAN and the last label, 64 bytes shrink to 56; then IHL 15 behind two tags and two labels
        [ip(7, 64, tos=0x00, tags=one_tag, labels=THREE_LABELS[:1]),
         ip(7, 1000, tos=0x5A, tags=TWO_TAGS, labels=THREE_LABELS[1:2], tcp=True),
         ip(7, 128, tos=0x99, tags=TWO_TAGS, labels=THREE_LABELS[:2], options=40)],
        # labels over a payload that is not IPv4: one label left, two left, the last one popped
        [other(8, 64, labels=THREE_LABELS[:2]), other(8, 100, tags=one_tag, labels=THREE_LABELS),
         other(8, 70, labels=THREE_LABELS[:1])],
        # the last label popped to EtherType 0x0800 over a payload that the parser did not take for IPv4
        [other(9, 64, labels=THREE_LABELS[:1]), other(9, 90, tags=one_tag, labels=THREE_LABELS[:1])],
        # the last label popped to EtherType 0x86DD over IPv4 that the parser found
        [ip(10, 80, tos=0x77, labels=THREE_LABELS[:1]),
         ip(10, 96, tos=0x8B, tags=one_tag, labels=THREE_LABELS[1:2], options=4, tcp=True)],
    ]
    send_rounds(case, start, flows, 4)
    return case.text()


def tos_mixed():
    case = Case()
    flow = [0x02000000E201 + n for n in range(17)]
    src = 0x020000000B50
    profiles = [
        actions(out=1, pop_vlan=True, push_mpls=True, dscp=46),                     # 0
        actions(out=2, pop_mpls=True, push_vlan=True, dec_ttl=True, ecn=3),         # 1
        actions(out=3, pop_vlan=True, push_vlan=True, dscp=18, ecn=1),              # 2
        actions(out=0, pop_mpls=True, push_mpls=True, dec_mpls_ttl=True, dscp=0),   # 3
        actions(out=1, pop_vlan=True, push_vlan=True, pop_mpls=True, push_mpls=True, dec_mpls_ttl=True,
                dec_ttl=True, ip_src=0x64400001, dscp=34, ecn=2),                   # 4
        actions(out=2, push_vlan=True, dec_ttl=True, ip_src=0xC0000201, dscp=12),   # 5
        actions(out=3, pop_vlan=True, ip_dst=0xCB007105, ecn=2),                    # 6
        actions(out=0, pop_mpls=True, dec_ttl=True, ip_dst=0x0A141E28, dscp=56, ecn=1),
        actions(out=1, push_vlan=True, eth_dst=0x020000EE0002, dscp=40, ecn=3),     # 8
        actions(out=2, push_vlan=True, vlan_vid=0x5A5, ecn=1),                      # 9
        actions(out=3, pop_vlan=True, dec_ttl=True, vlan_vid=0x0FF, dscp=7),        # 10
        actions(out=0, pop_mpls=True, eth_dst=0x020000EE0003, dscp=63, ecn=0),      # 11
        actions(out=HOST, dscp=44, ecn=2),                                          # 12
        actions(out=HOST, pop_vlan=True, dec_ttl=True, ip_dst=0xAC1F0102, ecn=3),   # 13
        actions(out=HOST, pop_mpls=True, push_vlan=True, dec_mpls_ttl=True, dscp=30),  # 14
        actions(pop_vlan=True, vlan_vid=0x321, dscp=10, ecn=3),                     # 15 table 0
        actions(out=2, push_mpls=True, dec_ttl=True, ip_src=0x0B0C0D0E, dscp=50),   # 16 table 1
        actions(out=HOST, push_vlan=True, eth_src=0x020000EE0004, ecn=0),           # 17 table 1
    ]
    entries = [(0, dst, instr(profile=number, counter=60 + number)) for number, dst in enumerate(flow[:15])]
    entries += [(0, flow[15], instr(profile=15, goto=1, counter=75)),
                (0, flow[16], instr(profile=15, goto=1, counter=76)),
                (1, flow[15], instr(profile=16, counter=77)), (1, flow[16], instr(profile=17, counter=78))]
    start = pin_setup(case, [(0, ETH_DST_MASK), (1, ETH_DST_MASK)], profiles, entries) + 10000
    one_tag = TWO_TAGS[1:]
    marked_tags = ((0x88A8, 1 << 13 | 1 << 12 | 77), (0x8100, 2 << 13 | 1 << 12 | 300))
    ip, other = flow_frames(flow, src, 7000, 0x81)

    flows = [
        # pop VLAN and push MPLS: the new label takes the IPv4 TTL or the old top label's, skipped with three
        [ip(0, 60, tos=0x03, tags=one_tag), ip(0, 100, tos=0xFF, tags=TWO_TAGS, options=4, tcp=True),
         ip(0, 90, tos=0x5A, tags=one_tag, labels=THREE_LABELS[:2]),
         ip(0, 120, tos=0x81, tags=one_tag, labels=THREE_LABELS, tcp=True)],
        # pop MPLS, push VLAN and the IPv4 TTL: the last label, one of two, with two tags, and with no label
        [ip(1, 64, tos=0x10, ttl=40, labels=THREE_LABELS[:1]),
         ip(1, 150, tos=0xE7, tags=one_tag, labels=THREE_LABELS[:2], options=12, tcp=True),
         ip(1, 80, tos=0x02, tags=TWO_TAGS, labels=THREE_LABELS[2:]), ip(1, 70, tos=0xFD, ttl=2)],
        # pop and push VLAN: the new tag copies the tag that the pop leaves, without its DEI bit
        [ip(2, 60, tos=0x00, tags=one_tag), ip(2, 96, tos=0xC4, tags=marked_tags, tcp=True),
         ip(2, 70, tos=0x3B)],
        # pop and push MPLS with the label TTL, the last one dropped for the TTL of the label below
        [ip(3, 64, tos=0x4A, ttl=30, labels=THREE_LABELS[:1]),
         ip(3, 110, tos=0x01, tags=one_tag, labels=THREE_LABELS[:2], tcp=True),
         ip(3, 100, tos=0xFE, labels=THREE_LABELS), ip(3, 80, tos=0x66, labels=((1000, 64), (2000, 1)))],
        # every pop and push, both TTLs and IP_SRC, on a tag and two labels
        [ip(4, 80, tos=0xB5, tags=one_tag, labels=THREE_LABELS[:2]),
         ip(4, 1000, tos=0x0C, tags=one_tag, labels=THREE_LABELS[:2], tcp=True),
         ip(4, 160, tos=0x77, tags=TWO_TAGS, labels=THREE_LABELS, options=20, tcp=True)],
        # push VLAN, IP_SRC and the IPv4 TTL in one checksum update
        [ip(5, 60, tos=0x9C), ip(5, 90, tos=0x03, ttl=2, tags=one_tag, options=8, tcp=True),
         ip(5, 200, tos=0x40, tags=TWO_TAGS), ip(5, 90, tos=0xFF, labels=THREE_LABELS[:1], tcp=True)],
        # pop VLAN and IP_DST, 64 bytes shrink to 60, and a UDP checksum of zero stays zero
        [ip(6, 64, tos=0xA1, tags=one_tag), ip(6, 128, tos=0x1E, tags=TWO_TAGS, tcp=True),
         ip(6, 100, tos=0x00, tags=one_tag, labels=THREE_LABELS),
         ip(6, 80, tos=0x5F, tags=one_tag, udp_checksum=False)],
        # pop MPLS, IP_DST and the IPv4 TTL, TTL 1 dropped
        [ip(7, 64, tos=0x08, labels=THREE_LABELS[:1]),
         ip(7, 100, tos=0xFB, labels=THREE_LABELS[:2], options=4, tcp=True),
         ip(7, 120, tos=0x2D, tags=one_tag, labels=THREE_LABELS), ip(7, 60, tos=0x80, ttl=1, labels=THREE_LABELS[:1])],
        # push VLAN and ETH_DST, on IPv4 and on a payload that is not IPv4
        [ip(8, 60, tos=0x55), ip(8, 80, tos=0xAA, tags=one_tag, tcp=True),
         other(8, 64)],
        # push VLAN and VLAN_VID, which acts on the new outer tag, or on the old one when the push is skipped
        [ip(9, 60, tos=0x12), ip(9, 90, tos=0x34, tags=one_tag, tcp=True), ip(9, 100, tos=0x56, tags=TWO_TAGS)],
        # pop VLAN, the IPv4 TTL and VLAN_VID, a no-op when the pop leaves no tag
        [ip(10, 96, tos=0x9D, tags=TWO_TAGS, tcp=True), ip(10, 64, tos=0x62, tags=one_tag),
         ip(10, 100, tos=0xF0, tags=marked_tags, labels=THREE_LABELS[:1])],
        # pop MPLS and ETH_DST
        [ip(11, 64, tos=0x07, labels=THREE_LABELS[:1]),
         ip(11, 100, tos=0xC8, tags=one_tag, labels=THREE_LABELS[:2], tcp=True)],
        # packet-in behind one and two tags and labels, IHL 15 in the last
        [ip(12, 60, tos=0x01, tags=one_tag), ip(12, 100, tos=0xFE, tags=TWO_TAGS, tcp=True),
         ip(12, 90, tos=0x6C, labels=THREE_LABELS),
         ip(12, 150, tos=0x93, tags=TWO_TAGS, labels=THREE_LABELS, options=40, tcp=True)],
        # packet-in with pop VLAN, IP_DST and the IPv4 TTL, 56 bytes padded to 60, TTL 1 dropped
        [ip(13, 60, tos=0x24, tags=one_tag), ip(13, 120, tos=0xDB, tags=TWO_TAGS, tcp=True),
         ip(13, 70, tos=0x00, ttl=1, tags=one_tag)],
        # packet-in with pop MPLS, push VLAN and the label TTL
        [ip(14, 64, tos=0x3C, labels=THREE_LABELS[:1]),
         ip(14, 110, tos=0xC3, tags=one_tag, labels=THREE_LABELS[:2], tcp=True),
         ip(14, 96, tos=0x11, labels=THREE_LABELS)],
        # two tables: VLAN_VID in table 0 kept beside IP_SRC in table 1, DSCP replaced, ECN kept
        [ip(15, 60, tos=0x00, tags=one_tag), ip(15, 100, tos=0xFF, tags=TWO_TAGS, labels=THREE_LABELS[:1], tcp=True),
         ip(15, 80, tos=0x8E)],
        # two tables, packet-in from table 1 with pop and push VLAN
        [ip(16, 90, tos=0x29, tags=TWO_TAGS), ip(16, 100, tos=0xD6, tags=one_tag, labels=THREE_LABELS[:2], tcp=True)],
    ]
    send_rounds(case, start, flows, 4, spacing=12000)
    return case.text()


def rules72():
    case = Case()
    case.add(f"profile 0 0 3 {IP_DST_MASK:036x}")
    for port in range(4):
        case.add(f"action {PROFILE_SPACING * (port + 1)} {port} {actions(out=port):036x}")
    case.add(f"action {PROFILE_SPACING * 5} 4 {actions(out=0, dscp=18, ecn=1):036x}")
    time = PROFILE_SPACING * 6
    net = 0x0A010000
    rules = [
        (71, net, 0xFFFF0000, 1),               # lowest priority, the whole /16
        (64, net | 0x0200, 0xFFFFFF00, 2),
        (66, net | 0x0300, 0xFFFFFF00, 4),      # DSCP and ECN through a rule's profile
        (5, net | 0x0208, 0xFFFFFFF8, 3),
        (72, 0x0A020000, 0xFFFF0000, 0),        # refused at commit, its frames miss
    ]
    for index, value, care, profile in rules:
        time = case.rule(time, index, 0, value << IP_DST_SHIFT, care << IP_DST_SHIFT, instr(profile=profile))
        if index == 71:
            # Rule 72 inside the rule-write interval is refused as busy, and the next write still keeps its time.
            case.add(f"rule {time + PIN_SPACING} 72 0 {0x0A020000 << IP_DST_SHIFT:036x} "
                     f"{0xFFFF0000 << IP_DST_SHIFT:036x} {instr(profile=0):09x}")
    src = 0x020000000B20
    destinations = [net | 0x0209, net | 0x0264, net | 0x0307, net | 0x0909, 0x0A020001]
    start = case.next_rule + 10000

    # Rule 71's flow pauses around its read and its clear, so its counts are exact.
    reads = [(start + 60000, "ruleread"), (start + 120000, "ruleclear")]
    seed = 5000
    for step in range(18):
        at = start + 10000 * step
        for number, ip_dst in enumerate(destinations):
            if number == 3 and any(abs(at - when) < 12000 for when, _ in reads):
                continue
            case.send(at + 700 * number, number % 4, frame(0x02000000F001, src + number, 64 + 8 * (step % 4),
                                                            ip_dst=ip_dst, payload_seed=seed))
            seed += 1
    for when, kind in reads:
        case.add(f"{kind} {when} 71")
    case.add(f"ruleclear {start + 30000} 72")
    case.add(f"ruleread {start + 90000} 64")
    case.unrule(start + 150000, 72)
    return case.text()


# RELEASE 3: SET-FIELD BY FIELD TYPE
TC_LABELS = ((1000, 64, 1), (2000, 63, 2), (3000, 62, 4))
ROUTER_MAC, NEXT_HOP_MAC = 0x020000AA0001, 0x020000BB0002
PUBLIC_IP, SERVER_IP = 0xC6336401, 0x0A000005


def setfield_rewrite():
    case = Case()
    flow = [0x02000000F101 + n for n in range(5)]
    src = 0x020000000B70
    profiles = [
        actions(out=1, eth_src=ROUTER_MAC, eth_dst=NEXT_HOP_MAC, vlan_vid=300, dec_ttl=True),   # 0 router
        actions(out=2, ip_src=PUBLIC_IP, l4_src=40001),                                         # 1 NAT outbound
        actions(out=3, ip_dst=SERVER_IP, l4_dst=8080),                                          # 2 NAT inbound
        actions(out=0, ip_src=PUBLIC_IP, ip_dst=SERVER_IP, l4_src=1, l4_dst=2),                # 3 no IPv4
        actions(out=1, dscp=46, ecn=1, vlan_pcp=2, mpls_label=0x12345, mpls_tc=3, l4_dst=4789),  # 4 TOS beside
    ]
    entries = [(0, dst, instr(profile=number, counter=90 + number)) for number, dst in enumerate(flow)]
    start = pin_setup(case, [(0, ETH_DST_MASK)], profiles, entries) + 10000
    one_tag = TWO_TAGS[1:]
    ip, other = flow_frames(flow, src, 9000, 0x91)

    flows = [
        # router: VLAN_VID on the tag (the outer of two), a no-op without one, TTL 1 dropped
        [ip(0, 64, tags=one_tag), ip(0, 200, tags=one_tag, options=4, tcp=True), ip(0, 90, tags=TWO_TAGS),
         ip(0, 60, ttl=2), ip(0, 80, ttl=1, tags=one_tag)],
        # NAT outbound on UDP, TCP and IHL 15, ICMP keeps its checksum, a UDP checksum of zero stays zero
        [ip(1, 60), ip(1, 100, tcp=True), ip(1, 130, options=40, tcp=True), ip(1, 70, icmp=True),
         ip(1, 80, udp_checksum=False), ip(1, 90, labels=THREE_LABELS[:2], tcp=True)],
        # NAT inbound behind tags and labels, IHL 15 behind two tags and three labels
        [ip(2, 64), ip(2, 120, tags=one_tag, tcp=True), ip(2, 140, tags=TWO_TAGS, labels=THREE_LABELS, options=40),
         ip(2, 70, tags=one_tag, icmp=True), ip(2, 100, labels=THREE_LABELS[:1], udp_checksum=False)],
        # IPv4 and L4 set-fields on frames without IPv4 are no-ops
        [other(3, 64), other(3, 70, ether_type=0x0806, tags=one_tag), other(3, 80, labels=THREE_LABELS[:2]),
         other(3, 60, ether_type=0x86DD)],
        # the TOS edit beside VLAN_PCP, MPLS_LABEL, MPLS_TC and L4_DST
        [ip(4, 80, tos=0x03, tags=one_tag, labels=TC_LABELS[:1]),
         ip(4, 100, tos=0xFF, tags=TWO_TAGS, labels=TC_LABELS, tcp=True),
         ip(4, 64, tos=0x5A), ip(4, 90, tos=0x81, labels=TC_LABELS[1:], options=8, tcp=True)],
    ]
    send_rounds(case, start, flows, 6)
    return case.text()


def setfield_headers():
    case = Case()
    flow = [0x02000000F201 + n for n in range(9)]
    src = 0x020000000B80
    every_field = dict(eth_dst=0x020000EE0010, eth_src=0x020000EE0011, vlan_vid=0x9AB, vlan_pcp=4,
                       mpls_label=0xC0FFE, mpls_tc=6, ip_src=0x64400A0B, ip_dst=0xAC10200C, l4_src=0xBEEF,
                       l4_dst=0x0050)
    profiles = [
        actions(out=2, pop_vlan=True, push_vlan=True, pop_mpls=True, push_mpls=True, dec_ttl=True,
                dec_mpls_ttl=True, dscp=34, ecn=2, **every_field),                                    # 0 worst
        actions(out=3, push_vlan=True, vlan_vid=0x0AB, vlan_pcp=6),                                 # 1
        actions(out=0, vlan_vid=0xFFE, vlan_pcp=1),                                                 # 2
        actions(out=1, push_mpls=True, dec_mpls_ttl=True, mpls_label=0x8000A, mpls_tc=5),           # 3
        actions(out=2, mpls_label=0x00123, mpls_tc=7),                                              # 4
        actions(out=3, pop_mpls=True, push_mpls=True, dec_mpls_ttl=True, mpls_label=0x0FADE),       # 5 swap
        actions(out=0, pop_vlan=True, push_vlan=True),                                              # 6
        actions(out=1, pop_vlan=True, push_vlan=True, vlan_vid=0x777, eth_dst=0x020000EE0012),      # 7
        actions(out=HOST, dec_ttl=True, vlan_pcp=3, mpls_label=0x4D2, ip_dst=0xAC10200D, l4_dst=5353),
    ]
    entries = [(0, dst, instr(profile=number, counter=100 + number)) for number, dst in enumerate(flow)]
    start = pin_setup(case, [(0, ETH_DST_MASK)], profiles, entries) + 10000
    one_tag = TWO_TAGS[1:]
    marked_tags = ((0x88A8, 1 << 13 | 1 << 12 | 77), (0x8100, 2 << 13 | 1 << 12 | 300))
    ip, other = flow_frames(flow, src, 9500, 0xA1)

    flows = [
        # all ten set-fields, DSCP, ECN, both TTLs and a pop and a push of each kind: two tags and two labels,
        # IHL 10, and the bottom label popped before the push
        [ip(0, 100, tos=0x00, tags=TWO_TAGS, labels=TC_LABELS[:2], tcp=True),
         ip(0, 90, tos=0xFF, tags=TWO_TAGS, labels=TC_LABELS[:2]),
         ip(0, 150, tos=0x55, tags=TWO_TAGS, labels=TC_LABELS[:2], options=20, tcp=True),
         ip(0, 70, tos=0xA6, tags=one_tag, labels=TC_LABELS[:1])],
        # VID and PCP on the pushed tag, and on the outer tag kept when the push is skipped
        [ip(1, 60), ip(1, 80, tags=one_tag, tcp=True), ip(1, 90, tags=TWO_TAGS)],
        # VID and PCP on the outer tag, a no-op without a tag
        [ip(2, 64, tags=marked_tags[1:]), ip(2, 100, tags=TWO_TAGS, tcp=True), ip(2, 60),
         other(2, 70, ether_type=0x0806, tags=one_tag)],
        # LABEL and TC on the pushed label, on the top label kept with three, and on a payload that is not IPv4
        [ip(3, 60, ttl=20), ip(3, 80, labels=TC_LABELS[:1], tcp=True), ip(3, 100, tags=one_tag, labels=TC_LABELS[:2]),
         ip(3, 110, labels=TC_LABELS), other(3, 64)],
        # LABEL and TC on the top label, a no-op without a label
        [ip(4, 70, labels=TC_LABELS[:1]), ip(4, 120, tags=TWO_TAGS, labels=TC_LABELS, tcp=True), ip(4, 60),
         other(4, 80, labels=TC_LABELS[:2])],
        # label swap: the pushed label takes the second label's TTL, 1 in the third frame, so it is dropped
        [ip(5, 64, labels=TC_LABELS[:2]), ip(5, 100, labels=TC_LABELS, tcp=True),
         ip(5, 80, labels=((1000, 64, 1), (2000, 1, 0))), ip(5, 70, tags=one_tag, labels=TC_LABELS[:2]),
         ip(5, 64, labels=TC_LABELS[:1])],
        # two-tag pop with push: the new tag takes the inner PCP and VID without DEI
        [ip(6, 64, tags=marked_tags), ip(6, 100, tags=TWO_TAGS, tcp=True), ip(6, 60, tags=one_tag)],
        [ip(7, 70, tags=TWO_TAGS), ip(7, 90, tags=marked_tags, labels=TC_LABELS[:1], tcp=True), ip(7, 60)],
        # packet-in behind a tag and two labels
        [ip(8, 80, tags=one_tag, labels=TC_LABELS[:2]), ip(8, 120, tags=one_tag, labels=TC_LABELS[:2], tcp=True),
         ip(8, 64, tags=one_tag, labels=TC_LABELS[1:])],
    ]
    send_rounds(case, start, flows, 5)
    return case.text()


def setfield_chain():
    case = Case()
    flow = [0x02000000F301 + n for n in range(5)]
    src = 0x020000000B90
    profiles = [
        actions(eth_dst=0x020000EE0020, vlan_vid=0x123),                                            # 0 table 0
        actions(ip_dst=0xAC100002),                                                                 # 1 table 1
        actions(eth_dst=0x020000EE0022),                                                            # 2 table 2
        actions(out=3),                                                                             # 3 table 3
        actions(out=0, eth_src=0x020000EE0023, ip_src=0x0B0B0B0B, l4_src=7, vlan_pcp=7, dscp=10),   # 4
        actions(out=1, ip_dst=0x0A0A0A0A),                                                          # 5 cleared
        actions(eth_dst=0x020000EE0024, mpls_tc=3),                                                 # 6
        actions(out=HOST, mpls_label=0x2A),                                                         # 7 table 3
        actions(out=1, eth_src=0x020000AA0009, ip_src=0xC6336409, l4_src=1234, vlan_vid=0x0F0, dec_ttl=True),
    ]
    entries = [
        (0, flow[0], instr(profile=0, goto=1, counter=110)), (1, flow[0], instr(profile=1, goto=2, counter=111)),
        (2, flow[0], instr(profile=2, goto=3, counter=112)), (3, flow[0], instr(profile=3, counter=113)),
        (0, flow[1], instr(profile=4, goto=1, counter=114)), (1, flow[1], instr(profile=5, clear=True, counter=115)),
        (0, flow[2], instr(profile=4, goto=1, counter=116)), (1, flow[2], instr(profile=6, goto=2, counter=117)),
        (2, flow[2], instr(profile=3, clear=True, counter=118)),
        (0, flow[3], instr(profile=0, goto=1, counter=120)), (1, flow[3], instr(profile=1, goto=2, counter=121)),
        (2, flow[3], instr(profile=2, goto=3, counter=122)), (3, flow[3], instr(profile=7, counter=123)),
        (0, flow[4], instr(profile=8, counter=124)),
    ]
    start = pin_setup(case, [(table, ETH_DST_MASK) for table in range(4)], profiles, entries) + 10000
    one_tag = TWO_TAGS[1:]
    ip, other = flow_frames(flow, src, 9800, 0xB1)

    flows = [
        # four tables: the ETH_DST of table 2 replaces that of table 0, VLAN_VID of table 0 and IP_DST of table 1
        # are both applied
        [ip(0, 64, tags=one_tag), ip(0, 100, tags=TWO_TAGS, tcp=True), ip(0, 80),
         ip(0, 90, tags=one_tag, labels=TC_LABELS[:1], tcp=True)],
        # clear-actions in table 1 keeps only its own IP_DST and output
        [ip(1, 70, tags=one_tag, tcp=True), ip(1, 64), ip(1, 90, labels=TC_LABELS[:2])],
        # clear-actions in table 2 leaves only the output, so the frame leaves unchanged
        [ip(2, 80, tags=one_tag, labels=TC_LABELS[:1]), ip(2, 100, tcp=True)],
        # four tables ending in packet-in from table 3
        [ip(3, 90, tags=one_tag, labels=TC_LABELS[:2]), ip(3, 70, tcp=True)],
    ]
    send_rounds(case, start, flows, 4)

    # packet-out through table 0 with set-fields, tagged, untagged TCP and IHL 15
    for number, options in enumerate([dict(tags=one_tag), dict(tcp=True), dict(options=40, tags=TWO_TAGS)]):
        case.add(f"packetout {start + 40000 + 6000 * number} 7 {ip(4, 96, **options).hex()}")
    return case.text()


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases and their expected results")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    options = parser.parse_args()
    out = options.out
    out.mkdir(parents=True, exist_ok=True)
    for name, build in CASES:
        text = build()
        (out / f"{name}.case").write_text(text)
        lines = expected_lines(text)
        header = f"# expected results of {name}.case, written by the reference model"
        (out / f"{name}.expect").write_text("\n".join([header] + lines) + "\n")


CASES = [("tb_basic", basic), ("tb_race", race), ("tb_reset", reset), ("tb_link", link), ("tb_usb_cut", usb_cut),
         ("tb_hostrate", hostrate), ("tb_counters", counters), ("tb_tos_fields", tos_fields),
         ("tb_tos_headers", tos_headers), ("tb_tos_tags", tos_tags), ("tb_tos_mixed", tos_mixed),
         ("tb_rules72", rules72), ("tb_setfield_rewrite", setfield_rewrite), ("tb_setfield_headers", setfield_headers),
         ("tb_setfield_chain", setfield_chain)]


if __name__ == "__main__":
    main()
