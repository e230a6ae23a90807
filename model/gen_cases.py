#!/usr/bin/env python3
import argparse
import dataclasses
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from gen_hash import candidates                         # noqa: E402
from ofp_model.checksum import full_checksum            # noqa: E402
from ofp_model.fields import (                          # noqa: E402
    FIELD_NAMES, Instr, KEY_MASK, key_fields, L4_TCP, L4_UDP, set_fields,
)
from ofp_model.hashing import place                     # noqa: E402
from ofp_model.sim import expected_lines, RULE_WRITE_NS  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
FULL_MASK = KEY_MASK
WRITE_GAP = 4000
RETIRE_GAP = 4000       # a write into a valid slot keeps the writer busy a little longer
RULE_GAP = RULE_WRITE_NS + 4500
QUIET = 20000           # no frame comes this close to a write unless it is meant to race it


# FRAME BUILDING
def mac(value):
    return value.to_bytes(6, "big")


def ipv4(src, dst, proto, payload, ttl=64, tos=0, ident=0x1234, flags=0, fragment=0, options=b"",
         ihl=None, total=None, version=4):
    if ihl is None:
        ihl = 5 + len(options) // 4
    if total is None:
        total = 20 + len(options) + len(payload)
    header = bytearray(20 + len(options))
    header[0] = (version << 4) | (ihl & 0xF)
    header[1] = tos
    header[2:4] = total.to_bytes(2, "big")
    header[4:6] = ident.to_bytes(2, "big")
    header[6:8] = ((flags << 13) | fragment).to_bytes(2, "big")
    header[8] = ttl
    header[9] = proto
    header[12:16] = src.to_bytes(4, "big")
    header[16:20] = dst.to_bytes(4, "big")
    header[20:] = options
    header[10:12] = full_checksum(header).to_bytes(2, "big")
    return bytes(header) + payload


def pseudo_header(src, dst, proto, length):
    return src.to_bytes(4, "big") + dst.to_bytes(4, "big") + bytes([0, proto]) + length.to_bytes(2, "big")


def tcp(src_ip, dst_ip, sport, dport, payload=b"", data_offset=5):
    header = bytearray(20)
    header[0:2] = sport.to_bytes(2, "big")
    header[2:4] = dport.to_bytes(2, "big")
    header[4:8] = (0x01020304).to_bytes(4, "big")
    header[12] = data_offset << 4
    header[13] = 0x18
    header[14:16] = (4096).to_bytes(2, "big")
    segment = bytes(header) + payload
    checksum = full_checksum(pseudo_header(src_ip, dst_ip, 6, len(segment)) + segment)
    return segment[:16] + checksum.to_bytes(2, "big") + segment[18:]


def udp(src_ip, dst_ip, sport, dport, payload=b"", zero_checksum=False):
    length = 8 + len(payload)
    header = sport.to_bytes(2, "big") + dport.to_bytes(2, "big") + length.to_bytes(2, "big") + b"\x00\x00"
    datagram = header + payload
    if zero_checksum:
        return datagram
    checksum = full_checksum(pseudo_header(src_ip, dst_ip, 17, length) + datagram) or 0xFFFF
    return datagram[:6] + checksum.to_bytes(2, "big") + datagram[8:]


def icmp(kind, code, payload=b""):
    message = bytes([kind, code, 0, 0]) + payload
    return message[:2] + full_checksum(message).to_bytes(2, "big") + message[4:]


def ethernet(dst, src, ether_type, body, tags=(), labels=(), length=60):
    """tags: (tpid, pcp, vid); labels: (label, tc, ttl), bottom of stack set on the last."""
    frame = bytearray(mac(dst) + mac(src))
    for tpid, pcp, vid in tags:
        frame += tpid.to_bytes(2, "big") + ((pcp << 13) | vid).to_bytes(2, "big")
    if labels:
        frame += (0x8847).to_bytes(2, "big")
        for number, (label, tc, ttl) in enumerate(labels):
            bottom = 1 if number == len(labels) - 1 else 0
            frame += ((label << 12) | (tc << 9) | (bottom << 8) | ttl).to_bytes(4, "big")
    else:
        frame += ether_type.to_bytes(2, "big")
    frame += body
    if len(frame) < length:
        frame += bytes(FILL.getrandbits(8) for _ in range(length - len(frame)))
    return bytes(frame)


# payload and padding bytes, reseeded for every case from --seed and the case name
FILL = random.Random()


def payload_for(total, used):
    """Payload bytes that bring a frame of used bytes to total bytes."""
    return bytes(FILL.getrandbits(8) for _ in range(max(0, total - used)))


# ACTIONS AND INSTRUCTIONS
def actions(**fields):
    """Profile word of an action set. A field type named here is set (eth_dst=..., l4_src=...)."""
    values = {name: fields.pop(name) for name in FIELD_NAMES if name in fields}
    return dataclasses.replace(set_fields(**values), **fields).encode()


def output(port, **fields):
    return actions(output_valid=1, out_port=port, **fields)


def instr(profile=0, counter=0, goto=None, clear=0, write=1):
    return Instr(goto_valid=int(goto is not None), goto_table=goto or 0, clear_actions=clear,
                 write_actions=write, profile=profile, counter=counter).encode()


# CASE WRITER
class Case:
    def __init__(self, name, title, seed, length):
        self.name = name
        self.title = title
        self.entries = []
        self.pending = []
        FILL.seed(f"{seed}:{name}")
        self.length = length
        self.write_time = 1000
        self.last_rule = None
        self.port_free = [0] * 4
        self.occupied = [dict() for _ in range(4)]
        self.words = {}

    def add(self, time, text):
        for note in self.pending:
            self.entries.append((time, len(self.entries), f"# {note}"))
        self.pending = []
        self.entries.append((time, len(self.entries), text))

    def comment(self, text):
        self.pending.append(text)

    def next_write(self, at=None, rule=False):
        time = self.write_time if at is None else max(at, self.write_time)
        if rule and self.last_rule is not None:
            time = max(time, self.last_rule + RULE_GAP)
        self.write_time = time + WRITE_GAP
        if rule:
            self.last_rule = time
        return time

    def write(self, text, at=None, rule=False):
        time = self.next_write(at, rule)
        self.add(time, text.format(time=time))
        return time

    def profile(self, table, profile, mask=FULL_MASK, at=None):
        return self.write(f"profile {{time}} {table} {profile} {mask:036x}", at)

    def all_profiles(self, profiles=(0, 1, 2, 3)):
        for table, profile in enumerate(profiles):
            self.profile(table, profile)

    def action(self, index, profile, at=None):
        return self.write(f"action {{time}} {index} {profile:036x}", at)

    def exact(self, table, key, word, slot=None, at=None, refused=False):
        """Place a key by the cuckoo routine unless a slot is given; gives the slot written last."""
        if refused:
            slot = slot if slot is not None else candidates(key)[0]
            self.write(f"exact {{time}} {table} {slot} {key:036x} {word:09x}", at)
            return slot
        if slot is not None:
            writes = [(slot, key)]
        else:
            writes = place(self.occupied[table], key)
            if writes is None:
                raise RuntimeError("table full")
        self.words[(table, key)] = word
        for target, moving in writes:
            replaced = self.occupied[table].get(target) not in (None, moving)
            self.write(f"exact {{time}} {table} {target} {moving:036x} {self.words[(table, moving)]:09x}", at)
            self.occupied[table][target] = moving
            if replaced:
                self.write_time += RETIRE_GAP
        return writes[-1][0]

    def delete(self, table, slot, at=None):
        self.occupied[table].pop(slot, None)
        return self.write(f"delete {{time}} {table} {slot}", at)

    def rule(self, index, table, value, care, word, at=None):
        return self.write(f"rule {{time}} {index} {table} {value & care:036x} {care:036x} {word:09x}", at, rule=True)

    def unrule(self, index, at=None):
        return self.write(f"unrule {{time}} {index}", at, rule=True)

    def quota(self, queue, cells, at=None):
        return self.write(f"quota {{time}} {queue} {cells}", at)

    def start_traffic(self, delay=QUIET):
        begin = self.write_time + delay
        self.port_free = [max(free, begin) for free in self.port_free]
        return begin

    def send(self, port, data, at=None, gap=1000, kind="frame"):
        time = self.port_free[port] if at is None else max(at, self.port_free[port])
        self.add(time, f"{kind} {time} {port} {data.hex()}")
        self.port_free[port] = time + 8 * (len(data) + 24) + gap
        return time

    def packetout(self, out_port, data, at):
        self.add(at, f"packetout {at} {out_port} {data.hex()}")

    def after_traffic(self, delay=QUIET):
        """Start of a new phase once every port has finished the last one."""
        begin = max(self.port_free) + delay
        self.port_free = [begin] * 4
        return begin

    def quiet_writes(self, delay=QUIET):
        """Writes after this point stay clear of the traffic sent so far."""
        self.write_time = max(self.write_time, max(self.port_free) + delay)

    def text(self):
        lines = [f"# {self.title}"] + [text for _, _, text in sorted(self.entries)]
        return "\n".join(lines) + "\n"


# FLOWS
def headroom(tags, labels, l4_bytes, options=b""):
    return 14 + 4 * len(tags) + 4 * len(labels) + 20 + len(options) + l4_bytes


def udp_frame(dst, src, ip_src, ip_dst, sport, dport, length=60, tags=(), labels=(), ttl=64, tos=0,
              zero_checksum=False, options=b""):
    payload = payload_for(length, headroom(tags, labels, 8, options))
    body = ipv4(ip_src, ip_dst, 17, udp(ip_src, ip_dst, sport, dport, payload, zero_checksum), ttl=ttl, tos=tos,
                options=options)
    return ethernet(dst, src, 0x0800, body, tags, labels)


def tcp_frame(dst, src, ip_src, ip_dst, sport, dport, length=60, tags=(), labels=(), ttl=64, tos=0, options=b""):
    payload = payload_for(length, headroom(tags, labels, 20, options))
    body = ipv4(ip_src, ip_dst, 6, tcp(ip_src, ip_dst, sport, dport, payload), ttl=ttl, tos=tos, options=options)
    return ethernet(dst, src, 0x0800, body, tags, labels)


def key0(in_port, dst, src, eth_type=0x0800, tags=()):
    vid = tags[0][2] if tags else 0
    pcp = tags[0][1] if tags else 0
    return key_fields(0, in_port=in_port, vlan_count=len(tags), vlan_vid=vid, vlan_pcp=pcp, eth_dst=dst,
                      eth_src=src, eth_type=eth_type)


def key1(in_port, ip_src, ip_dst, proto, kind, sport, dport, vid=0, eth_type=0x0800, dscp=0, frag=0):
    return key_fields(1, in_port=in_port, vlan_vid=vid, eth_type=eth_type, ip_src=ip_src, ip_dst=ip_dst,
                      ip_proto=proto, l4_kind=kind, l4_src=sport, l4_dst=dport, ip_dscp=dscp, ip_frag=frag)


HOST_A = 0x0200_0000_0A01
HOST_B = 0x0200_0000_0B02
HOST_C = 0x0200_0000_0C03
HOST_D = 0x0200_0000_0D04
IP_A = 0x0A00_0001
IP_B = 0x0A00_0102
IP_C = 0xC0A8_0A0B
IP_D = 0xC0A8_1400


# CASES
def case_basic_forward(case):
    case.all_profiles((0, 0, 0, 0))
    case.action(1, output(1))
    case.action(2, output(3))
    case.exact(0, key0(0, HOST_B, HOST_A), instr(profile=1, counter=10))
    case.exact(0, key0(2, HOST_D, HOST_C), instr(profile=2, counter=11))
    case.action(3, output(2))
    case.exact(0, key0(4, HOST_B, HOST_A), instr(profile=3, counter=12))
    case.start_traffic()
    for repeat in range(case.length):
        for size in (60, 64, 128, 255, 256, 257, 1000, 1534):
            case.send(0, udp_frame(HOST_B, HOST_A, IP_A, IP_B, 1000 + repeat, 2000, size))
            case.send(2, tcp_frame(HOST_D, HOST_C, IP_C, IP_D, 80, 3000 + repeat, size))
        case.comment("no entry: miss")
        case.send(1, udp_frame(HOST_B, HOST_A, IP_A, IP_B, 1000, 2000, 60))
    start = case.after_traffic()
    for repeat in range(case.length):
        case.comment("packet-out straight to port 0, then through table 0 from port 4")
        case.packetout(0, udp_frame(HOST_B, HOST_A, IP_A, IP_B, 1, 2, 64 + repeat), start + 40000 * repeat)
        case.packetout(7, udp_frame(HOST_B, HOST_A, IP_A, IP_B, 1, 2, 90 + repeat), start + 40000 * repeat + 20000)


def case_chain_two(case):
    case.all_profiles((0, 1, 0, 0))
    case.action(1, actions(eth_src=0x0200_00FF_FF01))
    case.action(2, output(2))
    case.action(3, output(0, dec_nw_ttl=1))
    case.exact(0, key0(0, HOST_B, HOST_A), instr(profile=1, counter=1, goto=1))
    case.exact(0, key0(3, HOST_B, HOST_C), instr(profile=0, counter=2, goto=1, write=0))
    case.exact(1, key1(0, IP_A, IP_B, 17, L4_UDP, 5000, 53), instr(profile=2, counter=3))
    case.exact(1, key1(3, IP_C, IP_B, 6, L4_TCP, 443, 6000), instr(profile=3, counter=4))
    case.start_traffic()
    for repeat in range(case.length):
        case.send(0, udp_frame(HOST_B, HOST_A, IP_A, IP_B, 5000, 53, 80))
        case.send(3, tcp_frame(HOST_B, HOST_C, IP_C, IP_B, 443, 6000, 200, ttl=9))
        case.comment("hits table 0, misses table 1")
        case.send(0, udp_frame(HOST_B, HOST_A, IP_A, IP_B, 5001, 53, 80))
        case.send(3, tcp_frame(HOST_B, HOST_C, IP_C, IP_B, 443, 6000, 1534, ttl=2))


def case_chain_four(case):
    case.all_profiles((0, 1, 2, 3))
    case.action(1, output(1))
    case.action(2, actions(push_vlan=1))
    case.action(3, output(2, dec_nw_ttl=1))
    case.action(4, actions(ip_dst=0xC633_6401))
    case.action(5, output(3, push_mpls=1))
    flow = dict(dst=HOST_B, src=HOST_A, ip_src=IP_A, ip_dst=IP_B, sport=7000, dport=8000)
    case.exact(0, key0(1, HOST_B, HOST_A), instr(profile=1, counter=20, goto=1))
    case.exact(1, key1(1, IP_A, IP_B, 17, L4_UDP, 7000, 8000), instr(profile=2, counter=21, goto=2))
    case.exact(2, key_fields(2, in_port=1, eth_dst=HOST_B, eth_type=0x0800, ip_dst=IP_B),
               instr(profile=3, counter=22, goto=3, clear=1))
    case.exact(3, key_fields(3, in_port=1, ipv4_valid=1, eth_type=0x0800, ip_dst=IP_B, ip_src=IP_A, ip_proto=17,
                             l4_dst=8000), instr(profile=4, counter=23))
    case.comment("a second flow skips table 1 and ends on a wildcard rule in table 3")
    case.exact(0, key0(2, HOST_B, HOST_C), instr(profile=1, counter=24, goto=2))
    case.exact(2, key_fields(2, in_port=2, eth_dst=HOST_B, eth_type=0x0800, ip_dst=IP_D),
               instr(profile=2, counter=25, goto=3))
    case.rule(0, 3, key_fields(3, ip_dst=IP_D), key_fields(3, ip_dst=0xFFFF_FF00), instr(profile=5))
    case.start_traffic()
    for repeat in range(case.length):
        for size in (60, 256, 1534):
            case.send(1, udp_frame(length=size, **flow))
            case.send(2, udp_frame(HOST_B, HOST_C, IP_C, IP_D, 9, 9, size, ttl=33))
        case.comment("misses in table 2")
        case.send(1, udp_frame(HOST_B, HOST_A, IP_A, IP_B, 7000, 8000, 60, tos=4))
        case.send(2, udp_frame(HOST_B, HOST_C, IP_C, IP_D + 1, 9, 9, 60))


def case_exact_wildcard(case):
    case.all_profiles((1, 0, 0, 0))
    for port in range(4):
        case.action(port + 1, output(port))
    exact_key = key1(0, IP_A, IP_B, 17, L4_UDP, 100, 200)
    prefix_care = key_fields(1, ip_dst=0xFFFF_0000)
    host_care = key_fields(1, ip_dst=0xFFFF_FFFF, ip_proto=0xFF)
    case.exact(0, exact_key, instr(profile=2, counter=1))
    case.comment("overlapping rules: 2 is the narrowest, 9 the widest, and the lowest index wins")
    case.rule(9, 0, key_fields(1, ip_dst=IP_B), key_fields(1, ip_dst=0xFF00_0000), instr(profile=1))
    case.rule(5, 0, key_fields(1, ip_dst=IP_B), prefix_care, instr(profile=3))
    case.rule(2, 0, key_fields(1, ip_dst=IP_B, ip_proto=17), host_care, instr(profile=4))
    case.comment("the same value tagged for table 1 never matches in table 0")
    case.rule(1, 1, key_fields(1, ip_dst=IP_B), prefix_care, instr(profile=4))
    case.start_traffic()
    for repeat in range(case.length):
        case.comment("exact over rules 2, 5 and 9")
        case.send(0, udp_frame(HOST_B, HOST_A, IP_A, IP_B, 100, 200, 64))
        case.comment("rule 2")
        case.send(0, udp_frame(HOST_B, HOST_A, IP_A, IP_B, 101, 200, 64))
        case.comment("rule 5")
        case.send(1, tcp_frame(HOST_B, HOST_A, IP_A, IP_B, 101, 200, 64))
        case.send(1, udp_frame(HOST_B, HOST_A, IP_A, IP_B + 7, 101, 200, 64))
        case.comment("rule 9")
        case.send(2, udp_frame(HOST_B, HOST_A, IP_A, IP_B + 0x10000, 101, 200, 64))
        case.comment("no rule")
        case.send(3, udp_frame(HOST_B, HOST_A, IP_A, 0x0B00_0102, 101, 200, 64))


def case_table_miss(case):
    case.all_profiles((0, 1, 0, 0))
    case.action(1, output(4))
    case.action(2, output(1))
    case.exact(0, key0(0, HOST_B, HOST_A), instr(profile=2, counter=1))
    case.exact(0, key0(1, HOST_B, HOST_A), instr(counter=2, goto=1, write=0))
    case.exact(0, key0(2, HOST_C, HOST_A), instr(profile=1, counter=3))
    case.start_traffic()
    flows = [
        (0, udp_frame(HOST_B, HOST_A, IP_A, IP_B, 1, 2, 70)),
        (0, udp_frame(HOST_D, HOST_A, IP_A, IP_B, 1, 2, 70)),
        (1, udp_frame(HOST_B, HOST_A, IP_A, IP_B, 1, 2, 90)),
        (2, udp_frame(HOST_C, HOST_A, IP_A, IP_B, 1, 2, 100)),
    ]
    case.comment("no table-miss entry: misses are dropped, the action output still reaches the host")
    for repeat in range(case.length):
        for port, data in flows:
            case.send(port, data)
    case.quiet_writes()
    case.comment("table-miss entries for tables 0 and 1 send to the host with reason 0")
    case.rule(63, 0, 0, 0, instr(profile=1))
    case.rule(62, 1, 0, 0, instr(profile=1))
    case.start_traffic()
    for repeat in range(case.length):
        for port, data in flows:
            case.send(port, data)


def case_goto_refused(case):
    case.all_profiles((0, 0, 0, 0))
    case.action(1, output(1))
    key_a = key0(0, HOST_B, HOST_A)
    key_b = key0(0, HOST_C, HOST_A)
    key_c = key0(0, HOST_D, HOST_A)
    case.exact(0, key_a, instr(counter=1, goto=1, write=0))
    case.exact(0, key_b, instr(counter=2, goto=2, write=0))
    case.exact(0, key_c, instr(counter=3, goto=3, write=0))
    case.comment("refused at commit: goto to its own table, to a lower table, from table 3")
    case.exact(1, key_a, instr(profile=1, counter=4, goto=1), refused=True)
    case.exact(2, key_b, instr(profile=1, counter=5, goto=0), refused=True)
    case.exact(3, key_c, instr(profile=1, counter=6, goto=3), refused=True)
    case.rule(0, 2, 0, 0, instr(profile=1, goto=1))
    case.comment("refused at commit: slot not one of the key's candidates")
    bad_slot = next(slot for slot in range(1024) if slot not in candidates(key_a))
    case.exact(1, key_a, instr(profile=1, counter=7), slot=bad_slot, refused=True)
    case.start_traffic()
    for repeat in range(case.length):
        case.send(0, udp_frame(HOST_B, HOST_A, IP_A, IP_B, 1, 2, 60))
        case.send(0, udp_frame(HOST_C, HOST_A, IP_A, IP_B, 1, 2, 60))
        case.send(0, udp_frame(HOST_D, HOST_A, IP_A, IP_B, 1, 2, 60))
    case.quiet_writes()
    case.comment("accepted afterwards: the same entries without the bad gotos")
    case.exact(1, key_a, instr(profile=1, counter=4))
    case.exact(3, key_c, instr(profile=1, counter=6))
    case.start_traffic()
    for repeat in range(case.length):
        case.send(0, udp_frame(HOST_B, HOST_A, IP_A, IP_B, 1, 2, 60))
        case.send(0, udp_frame(HOST_D, HOST_A, IP_A, IP_B, 1, 2, 60))


def edit_flows(case, flows, port=0, size=60):
    """flows: (frame keywords, action profile); one exact entry per flow on table 0, profile 0."""
    sent = []
    for number, (shape, profile) in enumerate(flows):
        dst = 0x0200_0000_1000 + number
        tags = shape.get("tags", ())
        labels = shape.get("labels", ())
        length = shape.get("length", size)
        if "data" in shape:
            data = shape["data"]
        elif shape.get("l4") == "tcp":
            data = tcp_frame(dst, HOST_A, IP_A, IP_B, 1024 + number, 80, length, tags, labels,
                             ttl=shape.get("ttl", 64))
        elif shape.get("l4") == "none":
            body = bytes([0x00, 0x00, 0x12, 0x34])
            data = ethernet(dst, HOST_A, shape.get("type", 0x0806), body, tags, labels, length)
        else:
            data = udp_frame(dst, HOST_A, IP_A, IP_B, 1024 + number, 53, length, tags, labels,
                             ttl=shape.get("ttl", 64), zero_checksum=shape.get("zero", False),
                             options=shape.get("options", b""))
        eth_type = 0x8847 if labels else (shape.get("type", 0x0806) if shape.get("l4") == "none" else 0x0800)
        case.action(number + 1, profile)
        case.exact(0, key0(port, dst, HOST_A, eth_type, tags), instr(profile=number + 1, counter=number))
        sent.append(data)
    case.start_traffic()
    for repeat in range(case.length):
        for data in sent:
            case.send(port, data)


TAG = (0x8100, 5, 100)
TAG2 = (0x8100, 2, 200)
LABEL = (16001, 3, 40)
LABEL2 = (16002, 1, 30)
LABEL3 = (16003, 0, 20)


def case_vlan_mpls_min(case):
    case.all_profiles((0, 0, 0, 0))
    edit_flows(case, [
        (dict(tags=(TAG,)), output(1, pop_vlan=1)),
        (dict(labels=(LABEL,)), output(1, pop_mpls=1, pop_mpls_type=0x0800)),
        (dict(), output(1, push_vlan=1)),
        (dict(), output(1, push_mpls=1)),
        (dict(tags=(TAG,), labels=(LABEL,)), output(1, pop_vlan=1, pop_mpls=1, pop_mpls_type=0x0800)),
        (dict(tags=(TAG, TAG2)), output(1, push_vlan=1)),
        (dict(labels=(LABEL, LABEL2, LABEL3)), output(1, push_mpls=1)),
        (dict(labels=(LABEL, LABEL2)), output(1, pop_mpls=1, pop_mpls_type=0x0800)),
        (dict(tags=(TAG,)), output(1, push_vlan=1)),
        (dict(labels=(LABEL, LABEL2)), output(1, push_mpls=1)),
        (dict(labels=(LABEL,)), output(1, pop_mpls=1, pop_mpls_type=0x0800, push_mpls=1)),
        (dict(tags=(TAG,)), output(1, pop_vlan=1, push_vlan=1)),
        (dict(tags=(TAG,), labels=(LABEL,)), output(1, pop_vlan=1, push_vlan=1, pop_mpls=1,
                                                   pop_mpls_type=0x0800, push_mpls=1)),
        (dict(l4="none"), output(1, push_mpls=1)),
        (dict(l4="none", tags=(TAG,)), output(1, pop_vlan=1)),
    ])


def case_vlan_mpls_max(case):
    case.all_profiles((0, 0, 0, 0))
    edit_flows(case, [
        (dict(), output(2, push_vlan=1, push_mpls=1)),
        (dict(tags=(TAG,)), output(2, push_vlan=1, push_mpls=1)),
        (dict(tags=(TAG, TAG2)), output(2, push_mpls=1)),
        (dict(labels=(LABEL, LABEL2)), output(2, push_vlan=1, push_mpls=1)),
        (dict(tags=(TAG, TAG2), labels=(LABEL, LABEL2, LABEL3)), output(2, pop_vlan=1, pop_mpls=1,
                                                                        pop_mpls_type=0x0800)),
    ], size=1534)


def case_ttl(case):
    case.all_profiles((0, 0, 0, 0))
    flows = []
    for ttl in (0, 1, 2):
        flows.append((dict(ttl=ttl), output(3, dec_nw_ttl=1)))
    for ttl in (0, 1, 2):
        flows.append((dict(labels=((17000, 0, ttl),)), output(3, dec_mpls_ttl=1)))
    flows += [
        (dict(labels=(LABEL,), ttl=1), output(3, dec_nw_ttl=1)),
        (dict(labels=(LABEL,), ttl=2), output(3, dec_nw_ttl=1, dec_mpls_ttl=1)),
        (dict(ttl=2), output(3, push_mpls=1, dec_mpls_ttl=1)),
        (dict(ttl=1), output(3, push_mpls=1, dec_mpls_ttl=1)),
        (dict(labels=((17001, 0, 1), LABEL2)), output(3, pop_mpls=1, dec_mpls_ttl=1)),
        (dict(l4="none"), output(3, dec_nw_ttl=1, dec_mpls_ttl=1)),
        (dict(ttl=1), output(3, dec_nw_ttl=1, drop=1)),
        (dict(ttl=200, l4="tcp"), output(3, dec_nw_ttl=1)),
    ]
    edit_flows(case, flows, port=1, size=74)


def zero_sum_port(frame_data, l4_offset):
    """A UDP destination port that makes the updated checksum come out as zero."""
    from ofp_model.checksum import update_for_field
    checksum = (frame_data[l4_offset + 6] << 8) | frame_data[l4_offset + 7]
    old = (frame_data[l4_offset + 2] << 8) | frame_data[l4_offset + 3]
    for value in range(65536):
        if update_for_field(checksum, old, value, 16) == 0:
            return value
    raise RuntimeError("no port gives a zero sum")


def case_setfield_checksum(case):
    case.all_profiles((0, 0, 0, 0))

    probe = udp_frame(0x0200_0000_1000 + 14, HOST_A, IP_A, IP_B, 1024 + 14, 53, 80)
    edit_flows(case, [
        (dict(), output(2, eth_dst=0x0A0B_0C0D_0E0F)),
        (dict(), output(2, eth_src=0x0211_2233_4455)),
        (dict(tags=(TAG,)), output(2, vlan_vid=0xABC)),
        (dict(tags=(TAG,)), output(2, vlan_pcp=6)),
        (dict(), output(2, vlan_vid=0x123)),
        (dict(labels=(LABEL, LABEL2)), output(2, mpls_label=0xFEDCB)),
        (dict(labels=(LABEL,)), output(2, mpls_tc=7)),
        (dict(l4="tcp"), output(2, ip_src=0x6440_0001)),
        (dict(), output(2, ip_dst=0xAC10_FFFE)),
        (dict(zero=True), output(2, ip_dst=0xAC10_FFFE)),
        (dict(l4="tcp"), output(2, l4_src=0xFFFF)),
        (dict(), output(2, l4_dst=0x0000)),
        (dict(zero=True), output(2, l4_src=4242)),
        (dict(options=bytes(range(1, 9))), output(2, ip_dst=0x0102_0304)),
        (dict(data=probe), output(2, l4_dst=zero_sum_port(probe, 34))),
        (dict(labels=(LABEL,)), output(2, ip_src=0x0909_0909)),
        (dict(l4="none"), output(2, ip_dst=0x0102_0304)),
        (dict(tags=(TAG,)), output(2, push_vlan=1, vlan_vid=7)),
    ], size=80)


def case_parse_bad(case):
    case.all_profiles((0, 0, 0, 0))
    case.action(1, output(1))
    case.rule(0, 0, 0, 0, instr(profile=1))
    case.start_traffic()
    udp_body = udp(IP_A, IP_B, 1, 2, bytes(20))
    tcp_body = tcp(IP_A, IP_B, 1, 2)
    frames = [
        ("third tag", ethernet(HOST_B, HOST_A, 0x0800, ipv4(IP_A, IP_B, 17, udp_body),
                               tags=(TAG, TAG2, (0x8100, 0, 3)))),
        ("third tag after 88a8", ethernet(HOST_B, HOST_A, 0x0800, ipv4(IP_A, IP_B, 17, udp_body),
                                          tags=((0x88A8, 0, 1), TAG, (0x88A8, 0, 3)))),
        ("three labels without bottom of stack",
         ethernet(HOST_B, HOST_A, 0x8847, bytes.fromhex("03e8102803e8202803e83028") + bytes(40))),
        ("version 6 behind 0x0800", ethernet(HOST_B, HOST_A, 0x0800, ipv4(IP_A, IP_B, 17, udp_body, version=6))),
        ("IHL 4", ethernet(HOST_B, HOST_A, 0x0800, ipv4(IP_A, IP_B, 17, udp_body, ihl=4))),
        ("total length below the header", ethernet(HOST_B, HOST_A, 0x0800,
                                                   ipv4(IP_A, IP_B, 17, udp_body, total=19))),
        ("total length beyond the frame", ethernet(HOST_B, HOST_A, 0x0800,
                                                   ipv4(IP_A, IP_B, 17, udp_body, total=120))),
        ("TCP header cut by total length", ethernet(HOST_B, HOST_A, 0x0800,
                                                    ipv4(IP_A, IP_B, 6, tcp_body, total=39))),
        ("TCP data offset 4", ethernet(HOST_B, HOST_A, 0x0800, ipv4(IP_A, IP_B, 6, tcp(IP_A, IP_B, 1, 2,
                                                                                       data_offset=4)))),
        ("UDP header cut", ethernet(HOST_B, HOST_A, 0x0800, ipv4(IP_A, IP_B, 17, udp_body, total=27))),
        ("ICMP header cut", ethernet(HOST_B, HOST_A, 0x0800, ipv4(IP_A, IP_B, 1, icmp(8, 0, bytes(8)), total=23))),
        ("IHL 3 behind a label", ethernet(HOST_B, HOST_A, 0, ipv4(IP_A, IP_B, 17, udp_body, ihl=3),
                                         labels=(LABEL,))),
        ("good: two tags, three labels and IPv4 with 40 bytes of options and TCP",
         ethernet(HOST_B, HOST_A, 0x0800, ipv4(IP_A, IP_B, 6, tcp_body, options=bytes(40)),
                  tags=((0x88A8, 1, 10), TAG), labels=(LABEL, LABEL2, LABEL3), length=128)),
        ("good: no IPv4 behind the bottom label",
         ethernet(HOST_B, HOST_A, 0, bytes(8), labels=(LABEL, LABEL2))),
        ("good: later fragment with a short room, no L4",
         ethernet(HOST_B, HOST_A, 0x0800, ipv4(IP_A, IP_B, 6, bytes(8), fragment=100))),
        ("good: first fragment, L4 parsed", ethernet(HOST_B, HOST_A, 0x0800,
                                                      ipv4(IP_A, IP_B, 17, udp_body, flags=1))),
        ("good: protocol 47, no L4", ethernet(HOST_B, HOST_A, 0x0800, ipv4(IP_A, IP_B, 47, bytes(4)))),
        ("good: ICMP", ethernet(HOST_B, HOST_A, 0x0800, ipv4(IP_A, IP_B, 1, icmp(8, 0, bytes(8))))),
        ("good: not IP", ethernet(HOST_B, HOST_A, 0x88CC, bytes(46))),
    ]
    for repeat in range(case.length):
        for note, data in frames:
            case.comment(note)
            case.send(0, data)


def case_packetin_quota(case):
    case.all_profiles((0, 0, 0, 0))
    case.action(1, output(4))
    case.action(2, output(2))
    case.quota(4, 4)
    case.quota(2, 8)
    case.rule(0, 0, key0(0, HOST_B, 0), key0(0, 0xFFFF_FFFF_FFFF, 0), instr(profile=1))
    case.rule(1, 0, 0, 0, instr(profile=2))
    case.start_traffic()
    case.comment("four cells fit an empty host queue, five never do")
    for repeat in range(case.length):
        case.send(0, udp_frame(HOST_B, HOST_A, IP_A, IP_B, 1, 2, 1024), gap=40000)
        case.send(0, udp_frame(HOST_B, HOST_A, IP_A, IP_B, 1, 2, 1025), gap=40000)
        case.send(0, udp_frame(HOST_B, HOST_A, IP_A, IP_B, 1, 2, 769), gap=40000)
    start = case.after_traffic(100000)
    case.comment("a burst from four ports: each frame may find the host queue full")
    for port in range(4):
        for repeat in range(2 * case.length):
            case.send(port, udp_frame(HOST_B, HOST_A, IP_A, IP_B, port, repeat, 600), at=start, gap=0)
    start = case.after_traffic(100000)
    case.comment("the same on port 2 with a share of eight cells")
    for port in (1, 2, 3):
        for repeat in range(2 * case.length):
            case.send(port, udp_frame(HOST_C, HOST_A, IP_A, IP_B, port, repeat, 1100), at=start, gap=0)


def case_short_frames(case):
    case.all_profiles((0, 0, 0, 0))
    for port in range(4):
        case.action(port + 1, output((port + 1) % 4))
        case.exact(0, key0(port, HOST_B, HOST_A + port), instr(counter=port, goto=1, write=0))
        case.exact(1, key0(port, HOST_B, HOST_A + port), instr(profile=port + 1, counter=port + 4))
    start = case.start_traffic()
    for port in range(4):
        for repeat in range(12 * case.length):
            data = udp_frame(HOST_B, HOST_A + port, IP_A, IP_B, port, repeat, 60)
            if repeat == 3:
                case.send(port, data, at=start, gap=0, kind="bad")
            elif repeat == 7:
                case.send(port, data[:50 - port], at=start, gap=0)
            elif repeat == 9 and port == 2:
                case.send(port, udp_frame(HOST_B, HOST_A + port, IP_A, IP_B, port, repeat, 1535), at=start, gap=0)
            else:
                case.send(port, data, at=start, gap=0)


def race_start(case, before=12, spacing=1500):
    """Time of a write that the traffic meets after before frames of each flow."""
    return case.start_traffic() + before * case.length * spacing


def race_traffic(case, flows, write_time, before=12, after=12, spacing=1500):
    """Frames every spacing ns around a write; flows: (port, data)."""
    for step in range(-before * case.length, after * case.length + 1):
        for port, data in flows:
            case.send(port, data, at=write_time + step * spacing, gap=0)


def case_replace_exact(case):
    case.all_profiles((0, 0, 0, 0))
    case.action(1, output(1))
    case.action(2, output(2))
    key_a = key0(0, HOST_B, HOST_A)
    slot = case.exact(0, key_a, instr(profile=1, counter=1))
    source = HOST_C
    while slot not in candidates(key0(1, HOST_B, source)):
        source += 1
    key_b = key0(1, HOST_B, source)
    write_time = race_start(case)
    case.comment("slot holding flow A is given flow B's key: frames near the write may see either")
    case.exact(0, key_b, instr(profile=2, counter=2), slot=slot, at=write_time)
    race_traffic(case, [(0, udp_frame(HOST_B, HOST_A, IP_A, IP_B, 1, 2, 100)),
                        (1, udp_frame(HOST_B, source, IP_A, IP_B, 1, 2, 100))], write_time, 12, 12)


def case_replace_instruction(case):
    case.all_profiles((0, 0, 0, 0))
    case.action(1, output(1))
    case.action(2, output(2, eth_dst=HOST_D))
    key = key0(2, HOST_B, HOST_A)
    slot = case.exact(0, key, instr(profile=1, counter=5))
    write_time = race_start(case)
    case.comment("only the instruction of the live flow changes")
    case.exact(0, key, instr(profile=2, counter=5), slot=slot, at=write_time)
    race_traffic(case, [(2, udp_frame(HOST_B, HOST_A, IP_A, IP_B, 1, 2, 64))], write_time, 12, 12)


def case_replace_rule(case):
    case.all_profiles((1, 0, 0, 0))
    case.action(1, output(1))
    case.action(2, output(3))
    case.action(3, output(0))
    care = key_fields(1, ip_dst=0xFFFF_FFFF)
    case.rule(4, 0, key_fields(1, ip_dst=IP_B), care, instr(profile=1))
    case.rule(8, 0, key_fields(1, ip_dst=IP_B), key_fields(1, ip_dst=0xFFFF_0000), instr(profile=2))
    write_time = race_start(case)
    case.comment("rule 4 moves from IP_B to IP_B + 1 with a new output while both flows run")
    case.rule(4, 0, key_fields(1, ip_dst=IP_B + 1), care, instr(profile=3), at=write_time)
    race_traffic(case, [(0, udp_frame(HOST_B, HOST_A, IP_A, IP_B, 1, 2, 64)),
                        (3, udp_frame(HOST_B, HOST_A, IP_A, IP_B + 1, 1, 2, 64))], write_time, 12, 12)


def case_cuckoo_move(case):
    case.all_profiles((0, 0, 0, 0))
    for port in range(4):
        case.action(port + 1, output(port))
    new_key = key0(0, HOST_D, HOST_A)
    flows = []
    source = 0x0200_0001_0000
    for number, slot in enumerate(candidates(new_key)):
        while slot not in candidates(key0(1, HOST_C, source)):
            source += 1
        case.exact(0, key0(1, HOST_C, source), instr(profile=number % 4 + 1, counter=100 + number), slot=slot)
        flows.append((1, udp_frame(HOST_C, source, IP_A, IP_B, number, 9, 64)))
        source += 1
    write_time = race_start(case, 4, 2500)
    case.comment("all four candidates of the new key are taken: the placement moves entries along a chain")
    case.exact(0, new_key, instr(profile=3, counter=200), at=write_time)
    race_traffic(case, flows, write_time, 4, 16, spacing=2500)
    case.send(0, udp_frame(HOST_D, HOST_A, IP_A, IP_B, 1, 2, 64), at=case.write_time + QUIET)


CASES = [
    ("basic_forward", "one table, exact entries to two ports, sizes 60 to 1534", case_basic_forward),
    ("chain_two", "two-table chain with set-field and TTL", case_chain_two),
    ("chain_four", "four-table chain with every key profile and a clear", case_chain_four),
    ("exact_wildcard", "exact over wildcard and overlapping rule priority", case_exact_wildcard),
    ("table_miss", "table miss without and with table-miss entries", case_table_miss),
    ("goto_refused", "gotos that are not higher and slots that are not candidates", case_goto_refused),
    ("vlan_mpls_min", "VLAN and MPLS push and pop on minimum frames", case_vlan_mpls_min),
    ("vlan_mpls_max", "VLAN and MPLS push and pop on 1534-byte frames", case_vlan_mpls_max),
    ("ttl", "TTL 0, 1 and 2 on IPv4 and MPLS", case_ttl),
    ("setfield_checksum", "set-field with IPv4, TCP and UDP checksum updates", case_setfield_checksum),
    ("parse_bad", "contradictory headers and their legal neighbours", case_parse_bad),
    ("packetin_quota", "host and port queue shares", case_packetin_quota),
    ("short_frames", "minimum frames at line rate on four ports with a bad FCS, a runt and a giant",
     case_short_frames),
    ("replace_exact", "exact slot given another key while both flows run", case_replace_exact),
    ("replace_instruction", "instruction of a live exact flow replaced", case_replace_instruction),
    ("replace_rule", "wildcard rule rewritten while its flow runs", case_replace_rule),
    ("cuckoo_move", "cuckoo moves under traffic keep every flow", case_cuckoo_move),
]


def main():
    parser = argparse.ArgumentParser(description="write the test cases and their expected results")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--length", type=int, default=1, help="traffic repeats per case")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    options = parser.parse_args()
    options.out.mkdir(parents=True, exist_ok=True)
    chosen = [entry for entry in CASES if not options.names or entry[0] in options.names]
    if options.names and len(chosen) != len(options.names):
        parser.error("unknown case name")
    for name, title, build in chosen:
        case = Case(name, title, options.seed, options.length)
        build(case)
        text = case.text()
        lines = expected_lines(text)
        header = f"# written by model/gen_cases.py --seed {options.seed} --length {options.length} from {name}.case"
        (options.out / f"{name}.case").write_text(text)
        (options.out / f"{name}.expect").write_text("\n".join([header] + lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
