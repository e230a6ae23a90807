from dataclasses import dataclass

from .checksum import joined_update
from .fields import (
    FIELD_ETH_DST, FIELD_ETH_SRC, FIELD_VLAN_VID, FIELD_VLAN_PCP, FIELD_MPLS_LABEL, FIELD_MPLS_TC,
    FIELD_IP_SRC, FIELD_IP_DST, FIELD_L4_SRC, FIELD_L4_DST, L4_TCP, L4_UDP, MIN_FRAME, PORT_HOST,
    VERDICT_FORWARD, VERDICT_DROP, VERDICT_TTL,
)


@dataclass
class Layout:
    """Where the headers of a frame sit while its edits are applied."""
    vlan_count: int
    type_off: int
    mpls_count: int
    l3_off: int         # 0 when no IPv4 header was parsed
    l4_off: int
    l4_kind: int

    def shift(self, delta):
        self.type_off += delta
        if self.l3_off:
            self.l3_off += delta
        if self.l4_off:
            self.l4_off += delta


@dataclass
class Result:
    verdict: int
    port: int           # output queue 0-4, None when dropped
    frame: bytes


def read16(frame, offset):
    return (frame[offset] << 8) | frame[offset + 1]


def write16(frame, offset, value):
    frame[offset] = (value >> 8) & 0xFF
    frame[offset + 1] = value & 0xFF


def read32(frame, offset):
    return int.from_bytes(frame[offset:offset + 4], "big")


def write32(frame, offset, value):
    frame[offset:offset + 4] = value.to_bytes(4, "big")


# STEPS OF THE ACTION SET
def pop_vlan(frame, layout):
    if layout.vlan_count == 0:
        return
    del frame[12:16]
    layout.vlan_count -= 1
    layout.shift(-4)


def pop_mpls(frame, layout, pop_type):
    if layout.mpls_count == 0:
        return
    label_off = layout.type_off + 2
    bottom = (frame[label_off + 2] & 1) == 1
    del frame[label_off:label_off + 4]
    layout.mpls_count -= 1
    if layout.l3_off:
        layout.l3_off -= 4
    if layout.l4_off:
        layout.l4_off -= 4
    if bottom:
        write16(frame, layout.type_off, pop_type)


def push_mpls(frame, layout):
    if layout.mpls_count == 3:
        return
    label_off = layout.type_off + 2
    if layout.mpls_count:
        ttl = frame[label_off + 3]
    elif layout.l3_off:
        ttl = frame[layout.l3_off + 8]
    else:
        ttl = 64
    bottom = 1 if layout.mpls_count == 0 else 0
    write16(frame, layout.type_off, 0x8847)
    frame[label_off:label_off] = ((bottom << 8) | ttl).to_bytes(4, "big")
    layout.mpls_count += 1
    if layout.l3_off:
        layout.l3_off += 4
    if layout.l4_off:
        layout.l4_off += 4


def push_vlan(frame, layout):
    if layout.vlan_count == 2:
        return
    tci = 0
    if layout.vlan_count:
        old = read16(frame, 14)
        tci = old & 0xEFFF
    frame[12:12] = ((0x8100 << 16) | tci).to_bytes(4, "big")
    layout.vlan_count += 1
    layout.shift(4)


def dec_mpls_ttl(frame, layout):
    """False when the TTL has expired."""
    if layout.mpls_count == 0:
        return True
    ttl_off = layout.type_off + 5
    if frame[ttl_off] <= 1:
        return False
    frame[ttl_off] -= 1
    return True


def dec_ipv4_ttl(frame, layout, ip_terms):
    if not layout.l3_off:
        return True
    ttl_off = layout.l3_off + 8
    if frame[ttl_off] <= 1:
        return False
    old_word = read16(frame, ttl_off)
    frame[ttl_off] -= 1
    ip_terms += [~old_word & 0xFFFF, read16(frame, ttl_off)]
    return True


def address_terms(old, new):
    return [~old >> 16 & 0xFFFF, ~old & 0xFFFF, new >> 16, new & 0xFFFF]


def set_fields(frame, layout, actions, ip_terms, l4_terms):
    """Every set-field of the set, on the headers that the pops and pushes left."""
    if actions.has_field(FIELD_ETH_DST):
        frame[0:6] = (actions.eth_dst & 0xFFFF_FFFF_FFFF).to_bytes(6, "big")
    if actions.has_field(FIELD_ETH_SRC):
        frame[6:12] = (actions.eth_src & 0xFFFF_FFFF_FFFF).to_bytes(6, "big")

    # outer tag
    if layout.vlan_count:
        tci = read16(frame, 14)
        if actions.has_field(FIELD_VLAN_VID):
            tci = (tci & 0xF000) | (actions.vlan_vid & 0xFFF)
        if actions.has_field(FIELD_VLAN_PCP):
            tci = (tci & 0x1FFF) | ((actions.vlan_pcp & 7) << 13)
        write16(frame, 14, tci)

    # top label
    if layout.mpls_count:
        label_off = layout.type_off + 2
        entry = read32(frame, label_off)
        if actions.has_field(FIELD_MPLS_LABEL):
            entry = (entry & 0xFFF) | ((actions.mpls_label & 0xFFFFF) << 12)
        if actions.has_field(FIELD_MPLS_TC):
            entry = (entry & 0xFFFFF1FF) | ((actions.mpls_tc & 7) << 9)
        write32(frame, label_off, entry)

    # IPv4 addresses, which the TCP and UDP pseudo-header covers too
    transport = layout.l4_kind in (L4_TCP, L4_UDP)
    if layout.l3_off:
        for field_type, offset, value in ((FIELD_IP_SRC, 12, actions.ip_src), (FIELD_IP_DST, 16, actions.ip_dst)):
            if actions.has_field(field_type):
                new = value & 0xFFFF_FFFF
                terms = address_terms(read32(frame, layout.l3_off + offset), new)
                write32(frame, layout.l3_off + offset, new)
                ip_terms += terms
                if transport:
                    l4_terms += terms

    # TCP and UDP ports
    if transport:
        for field_type, offset, value in ((FIELD_L4_SRC, 0, actions.l4_src), (FIELD_L4_DST, 2, actions.l4_dst)):
            if actions.has_field(field_type):
                new = value & 0xFFFF
                l4_terms += [~read16(frame, layout.l4_off + offset) & 0xFFFF, new]
                write16(frame, layout.l4_off + offset, new)


def update_l4_checksum(frame, layout, terms):
    offset = layout.l4_off + (16 if layout.l4_kind == L4_TCP else 6)
    checksum = read16(frame, offset)
    if layout.l4_kind == L4_UDP and checksum == 0:
        return
    checksum = joined_update(checksum, terms)

    # RFC 768: a computed UDP checksum of zero is sent as all ones, because zero means none
    if layout.l4_kind == L4_UDP and checksum == 0:
        checksum = 0xFFFF
    write16(frame, offset, checksum)


def set_tos(frame, layout, actions, ip_terms):
    if not layout.l3_off:
        return
    offset = layout.l3_off + 1
    old = frame[offset]
    dscp = actions.ip_dscp if actions.set_dscp else old >> 2
    ecn = actions.ip_ecn if actions.set_ecn else old & 3
    frame[offset] = dscp << 2 | ecn

    # The terms go in even when the byte keeps its value, as in the retire unit, so a checksum of 0xFFFF
    # still leaves as zero.
    ip_terms += [~old & 0xFFFF, frame[offset]]


POP_VLAN, POP_MPLS, PUSH_MPLS, PUSH_VLAN, DEC_TTL, SET_FIELD, OUTPUT = range(7)

# OpenFlow Switch Specification 1.3, section 5.10
EXECUTION_ORDER = (POP_VLAN, POP_MPLS, PUSH_MPLS, PUSH_VLAN, DEC_TTL, SET_FIELD, OUTPUT)


def execute(frame, parsed, actions):
    """Apply an action set to a frame; gives the verdict, the queue and the edited, padded frame."""
    data = bytearray(frame)
    tup = parsed.tuple
    layout = Layout(vlan_count=tup.vlan_count, type_off=parsed.type_off, mpls_count=tup.mpls_count,
                    l3_off=parsed.l3_off, l4_off=parsed.l4_off, l4_kind=tup.l4_kind)
    ip_terms = []
    l4_terms = []

    for step in EXECUTION_ORDER:
        if step == POP_VLAN and actions.pop_vlan:
            pop_vlan(data, layout)
        elif step == POP_MPLS and actions.pop_mpls:
            pop_mpls(data, layout, actions.pop_mpls_type)
        elif step == PUSH_MPLS and actions.push_mpls:
            push_mpls(data, layout)
        elif step == PUSH_VLAN and actions.push_vlan:
            push_vlan(data, layout)
        elif step == DEC_TTL:
            if actions.dec_mpls_ttl and not dec_mpls_ttl(data, layout):
                return Result(VERDICT_TTL, None, bytes(data))
            if actions.dec_nw_ttl and not dec_ipv4_ttl(data, layout, ip_terms):
                return Result(VERDICT_TTL, None, bytes(data))
        elif step == SET_FIELD:
            set_fields(data, layout, actions, ip_terms, l4_terms)
            if actions.set_dscp or actions.set_ecn:
                set_tos(data, layout, actions, ip_terms)
        elif step == OUTPUT:
            if ip_terms:
                checksum_off = layout.l3_off + 10
                write16(data, checksum_off, joined_update(read16(data, checksum_off), ip_terms))
            if l4_terms:
                update_l4_checksum(data, layout, l4_terms)
            if actions.drop or not actions.output_valid or actions.out_port > PORT_HOST:
                return Result(VERDICT_DROP, None, bytes(data))

    if len(data) < MIN_FRAME:
        data.extend(bytes(MIN_FRAME - len(data)))
    return Result(VERDICT_FORWARD, actions.out_port, bytes(data))
