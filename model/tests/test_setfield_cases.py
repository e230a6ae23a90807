import pathlib

import pytest

from action_rules import Headers, egress, merged
from ofp_model import expected_lines

CASES = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases"
HOST = 4
ADDRESS_FIELDS = {"ip_src", "ip_dst", "l4_src", "l4_dst"}


def read(name):
    """Action profiles, exact instructions by table and destination MAC, and the frames of a case as (input
    port, number, bytes)."""
    words, instructions, frames = {}, {}, []
    numbers = [0] * 5
    for line in (CASES / f"{name}.case").read_text().splitlines():
        kind, *fields = line.split()
        if kind == "action":
            words[int(fields[1])] = int(fields[2], 16)
        elif kind == "exact":
            instructions[int(fields[1]), int(fields[3], 16) >> 76] = int(fields[4], 16)
        elif kind in ("frame", "packetout"):
            port = int(fields[1]) if kind == "frame" else HOST
            assert kind == "frame" or fields[1] == "7", line
            frames.append((port, numbers[port], bytes.fromhex(fields[2])))
            numbers[port] += 1
    return words, instructions, frames


def results(name):
    """Egress and packet-in frames of the expected results by input port and number, after checking that the
    results are the model's."""
    lines = (CASES / f"{name}.expect").read_text().splitlines()
    assert lines[1:] == expected_lines((CASES / f"{name}.case").read_text())
    sent = {}
    for words in (line.split() for line in lines[1:]):
        assert words[0] != "either", words
        if words[0] == "egress":
            out, port, number, data = words[1:]
            sent[int(port), int(number)] = (int(out), bytes.fromhex(data), None)
        elif words[0] == "packetin":
            reason, port, table, number, data = words[1:]
            sent[int(port), int(number)] = (HOST, bytes.fromhex(data), (int(reason), int(table)))
    return sent


def covered(frame, actions, port, tables, cleared, out):
    """What one frame of a case shows, in the terms of the case list."""
    headers = Headers(frame)
    tags, labels, fields = len(headers.tags), len(headers.labels), set(actions["fields"])
    kind = {6: "TCP", 17: "UDP", 1: "ICMP"}.get(headers.protocol) if headers.ipv4 else "no IPv4"
    pops_and_pushes = all(actions[flag] for flag in ("pop_vlan", "push_vlan", "pop_mpls", "push_mpls"))
    seen = set()
    if len(fields) == 10 and pops_and_pushes and actions["dec_nw_ttl"] and actions["dec_mpls_ttl"]:
        seen.add(f"every set-field with a pop and a push of each kind behind {tags} tags and {labels} labels")
    if {"eth_src", "eth_dst", "vlan_vid"} <= fields and actions["dec_nw_ttl"] and tags:
        seen.add("router rewrite")
    if {"ip_src", "l4_src"} <= fields and kind in ("TCP", "UDP"):
        seen.add(f"NAT outbound on {kind}")
    if {"ip_dst", "l4_dst"} <= fields and kind in ("TCP", "UDP"):
        seen.add(f"NAT inbound on {kind}")
    if kind == "ICMP" and fields & {"ip_src", "ip_dst"}:
        seen.add("address set on ICMP")
    if kind == "UDP" and fields & {"ip_src", "ip_dst"}:
        where = headers.ihl_bytes + 6
        if headers.rest[where:where + 2] == b"\x00\x00":
            seen.add("address set on a zero UDP checksum")
    if headers.ipv4 and headers.ihl_bytes == 60 and fields & ADDRESS_FIELDS:
        seen.add("IHL 15 with address set-fields")
    if kind == "no IPv4" and ADDRESS_FIELDS <= fields:
        seen.add("IPv4 and L4 set-fields without IPv4")
    if (actions["set_dscp"] or actions["set_ecn"]) and {"vlan_pcp", "mpls_label", "mpls_tc"} <= fields and \
            fields & {"l4_src", "l4_dst"} and tags and labels and kind in ("TCP", "UDP"):
        seen.add("TOS beside VLAN_PCP, MPLS_LABEL, MPLS_TC and an L4 port")
    if {"vlan_vid", "vlan_pcp"} <= fields and tags + actions["push_vlan"]:
        seen.add("VID and PCP on a pushed tag" if actions["push_vlan"] and tags < 2 else "VID and PCP on a kept tag")
    if {"mpls_label", "mpls_tc"} <= fields and labels + actions["push_mpls"]:
        pushed = actions["push_mpls"] and labels < 3
        seen.add("LABEL and TC on a pushed label" if pushed else "LABEL and TC on a kept label")
    if actions["pop_mpls"] and actions["push_mpls"] and labels == 2:
        seen.add("label swap on two labels")
    if actions["pop_vlan"] and actions["push_vlan"] and tags == 2:
        seen.add("two-tag pop with push")
    if out == HOST and tags == 1 and labels == 2 and fields:
        seen.add("packet-in behind a tag and two labels")
    if len(tables) == 4 and fields:
        seen.add("set-fields through four tables" + (" to the host" if out == HOST else ""))
    if cleared:
        seen.add(f"clear-actions in table {cleared[-1]}")
    if port == HOST and fields:
        seen.add("packet-out through table 0 with set-fields")
    return seen


def rebuilt(name):
    """Checks every frame of a case against the frame that its tables give by the action set rules, and gives
    what the case covers and the number of frames dropped for their TTL."""
    words, instructions, frames = read(name)
    sent = results(name)
    seen, expired = set(), 0
    for port, number, frame in frames:
        chain, tables, cleared, table = [], [], [], 0
        while True:
            instruction = instructions[table, int.from_bytes(frame[:6], "big")]
            tables.append(table)
            if instruction >> 32 & 1:
                chain.append(None)
                cleared.append(table)
            assert instruction >> 31 & 1
            chain.append(words[instruction >> 22 & 0x1FF])
            if not instruction >> 35 & 1:
                break
            table = instruction >> 33 & 3
        actions = merged(chain)
        assert actions["output_valid"] and not actions["drop"]
        out = actions["out_port"]
        expected = egress(frame, actions)
        if expected is None:
            assert (port, number) not in sent
            expired += 1
            continue
        assert sent.pop((port, number)) == (out, expected, (1, table) if out == HOST else None), (port, number)
        seen |= covered(frame, actions, port, tables, cleared, out)
    assert not sent
    return seen, expired


def test_setfield_rewrite_frames_follow_the_action_set_rules():
    seen, expired = rebuilt("tb_setfield_rewrite")
    assert expired == 1
    assert {"router rewrite", "NAT outbound on TCP", "NAT outbound on UDP", "NAT inbound on TCP", "NAT inbound on UDP",
            "address set on ICMP", "address set on a zero UDP checksum", "IHL 15 with address set-fields",
            "IPv4 and L4 set-fields without IPv4", "TOS beside VLAN_PCP, MPLS_LABEL, MPLS_TC and an L4 port"} <= seen


def test_setfield_headers_frames_follow_the_action_set_rules():
    seen, expired = rebuilt("tb_setfield_headers")
    assert expired == 1
    assert {"every set-field with a pop and a push of each kind behind 2 tags and 2 labels",
            "VID and PCP on a pushed tag", "VID and PCP on a kept tag", "LABEL and TC on a pushed label",
            "LABEL and TC on a kept label", "label swap on two labels", "two-tag pop with push",
            "packet-in behind a tag and two labels"} <= seen


def test_setfield_chain_frames_follow_the_action_set_rules():
    seen, expired = rebuilt("tb_setfield_chain")
    assert expired == 0
    assert {"set-fields through four tables", "set-fields through four tables to the host", "clear-actions in table 1",
            "clear-actions in table 2", "packet-out through table 0 with set-fields"} <= seen


@pytest.mark.parametrize("name", ["tb_setfield_rewrite", "tb_setfield_headers", "tb_setfield_chain"])
def test_setfield_cases_spread_their_frames_over_the_ports(name):
    _, _, frames = read(name)
    assert {port for port, _, _ in frames if port < HOST} == {0, 1, 2, 3}
    outputs = {out for out, _, _ in results(name).values()}
    assert len(outputs) >= 3
