from dataclasses import dataclass, fields as dataclass_fields

# MATCH TUPLE, most significant field first as in tuple_t
TUPLE_LAYOUT = [
    ("in_port", 3), ("eth_dst", 48), ("eth_src", 48), ("vlan_count", 2), ("vlan_vid", 12),
    ("vlan_pcp", 3), ("vlan_inner_vid", 12), ("eth_type", 16), ("mpls_count", 2), ("mpls_label", 20),
    ("mpls_tc", 3), ("mpls_bos", 1), ("mpls_ttl", 8), ("ipv4_valid", 1), ("ip_dscp", 6), ("ip_ecn", 2),
    ("ip_ttl", 8), ("ip_proto", 8), ("ip_src", 32), ("ip_dst", 32), ("ip_frag", 1), ("l4_kind", 2),
    ("l4_src", 16), ("l4_dst", 16),
]
TUPLE_WIDTH = dict(TUPLE_LAYOUT)

L4_NONE, L4_TCP, L4_UDP, L4_ICMP = 0, 1, 2, 3


@dataclass
class Tuple:
    in_port: int = 0
    eth_dst: int = 0
    eth_src: int = 0
    vlan_count: int = 0
    vlan_vid: int = 0
    vlan_pcp: int = 0
    vlan_inner_vid: int = 0
    eth_type: int = 0
    mpls_count: int = 0
    mpls_label: int = 0
    mpls_tc: int = 0
    mpls_bos: int = 0
    mpls_ttl: int = 0
    ipv4_valid: int = 0
    ip_dscp: int = 0
    ip_ecn: int = 0
    ip_ttl: int = 0
    ip_proto: int = 0
    ip_src: int = 0
    ip_dst: int = 0
    ip_frag: int = 0
    l4_kind: int = 0
    l4_src: int = 0
    l4_dst: int = 0


def pack(parts):
    """Concatenate (value, width) pairs, first pair in the most significant bits."""
    value = 0
    for part, width in parts:
        value = (value << width) | (part & ((1 << width) - 1))
    return value


# KEY PROFILES, as key_select in ofp_pkg; an integer is a run of zero bits
KEY_BITS = 144
KEY_MASK = (1 << KEY_BITS) - 1
KEY_PROFILES = {
    0: ["in_port", "vlan_count", "vlan_vid", "vlan_pcp", "eth_dst", "eth_src", "eth_type", 12],
    1: ["in_port", "vlan_vid", "eth_type", "ip_src", "ip_dst", "ip_proto", "l4_kind", "l4_src", "l4_dst",
        "ip_dscp", "ip_frag"],
    2: ["in_port", "mpls_count", "mpls_label", "mpls_tc", "mpls_bos", "eth_dst", "eth_type", "ip_dst", 19],
    3: ["in_port", "ipv4_valid", "vlan_vid", "eth_type", "ip_dst", "ip_src", "ip_proto", "ip_dscp", "ip_ecn",
        "l4_dst", 16],
}


def key_select(profile, tup):
    parts = []
    for item in KEY_PROFILES[profile & 3]:
        if isinstance(item, int):
            parts.append((0, item))
        else:
            parts.append((getattr(tup, item), TUPLE_WIDTH[item]))
    return pack(parts)


def key_fields(profile, **values):
    """Key of a profile built from named tuple fields, the rest zero (host side)."""
    return key_select(profile, Tuple(**values))


# INSTRUCTION WORD
@dataclass(frozen=True)
class Instr:
    goto_valid: int = 0
    goto_table: int = 0
    clear_actions: int = 0
    write_actions: int = 0
    profile: int = 0
    counter: int = 0
    reserved: int = 0

    def encode(self):
        return pack([(self.goto_valid, 1), (self.goto_table, 2), (self.clear_actions, 1),
                     (self.write_actions, 1), (self.profile, 9), (self.counter, 10), (self.reserved, 12)])

    @staticmethod
    def decode(word):
        return Instr(goto_valid=(word >> 35) & 1, goto_table=(word >> 33) & 3, clear_actions=(word >> 32) & 1,
                     write_actions=(word >> 31) & 1, profile=(word >> 22) & 0x1FF, counter=(word >> 12) & 0x3FF,
                     reserved=word & 0xFFF)


# SET-FIELD TYPES, field_e of ofp_pkg
FIELD_NAMES = ("eth_dst", "eth_src", "vlan_vid", "vlan_pcp", "mpls_label", "mpls_tc", "ip_src", "ip_dst", "l4_src",
               "l4_dst")
FIELD_WIDTHS = (48, 48, 12, 3, 20, 3, 32, 32, 16, 16)
FIELD_ETH_DST, FIELD_ETH_SRC, FIELD_VLAN_VID, FIELD_VLAN_PCP, FIELD_MPLS_LABEL = 0, 1, 2, 3, 4
FIELD_MPLS_TC, FIELD_IP_SRC, FIELD_IP_DST, FIELD_L4_SRC, FIELD_L4_DST = 5, 6, 7, 8, 9
NUM_FIELDS = len(FIELD_NAMES)

# ACTION PROFILE, (name, lowest bit, width) as profile_actions in ofp_pkg
PROFILE_BITS = 288
PROFILE_LAYOUT = [
    ("output_valid", 0, 1), ("out_port", 1, 3), ("drop", 4, 1), ("pop_vlan", 5, 1), ("push_vlan", 6, 1),
    ("pop_mpls", 7, 1), ("pop_mpls_type", 8, 16), ("push_mpls", 24, 1), ("dec_mpls_ttl", 25, 1),
    ("dec_nw_ttl", 26, 1), ("field_valid", 27, NUM_FIELDS), ("vlan_vid", 37, 12), ("vlan_pcp", 49, 3),
    ("mpls_label", 52, 20), ("mpls_tc", 72, 3), ("ip_ecn", 80, 2), ("set_ecn", 82, 1), ("ip_dscp", 83, 6),
    ("set_dscp", 89, 1), ("eth_dst", 90, 48), ("eth_src", 138, 48), ("ip_src", 186, 32), ("ip_dst", 218, 32),
    ("l4_src", 250, 16), ("l4_dst", 266, 16),
]


@dataclass(frozen=True)
class ActionSet:
    output_valid: int = 0
    out_port: int = 0
    drop: int = 0
    pop_vlan: int = 0
    push_vlan: int = 0
    pop_mpls: int = 0
    pop_mpls_type: int = 0
    push_mpls: int = 0
    dec_mpls_ttl: int = 0
    dec_nw_ttl: int = 0
    field_valid: int = 0        # bit t for field type t
    eth_dst: int = 0
    eth_src: int = 0
    vlan_vid: int = 0
    vlan_pcp: int = 0
    mpls_label: int = 0
    mpls_tc: int = 0
    ip_src: int = 0
    ip_dst: int = 0
    l4_src: int = 0
    l4_dst: int = 0
    set_dscp: int = 0
    ip_dscp: int = 0
    set_ecn: int = 0
    ip_ecn: int = 0

    def encode(self):
        word = 0
        for name, low, width in PROFILE_LAYOUT:
            word |= (getattr(self, name) & ((1 << width) - 1)) << low
        return word

    @staticmethod
    def decode(word):
        """The action set of a profile word. Bits outside the layout are ignored, as in profile_actions."""
        return ActionSet(**{name: (word >> low) & ((1 << width) - 1) for name, low, width in PROFILE_LAYOUT})

    def has_field(self, field_type):
        return (self.field_valid >> field_type) & 1

    def merge(self, add):
        """merge_actions of ofp_pkg: the output replaces the earlier one, flags accumulate, and every set-field,
        DSCP and ECN replaces only the slot of its own type."""
        values = {item.name: getattr(self, item.name) for item in dataclass_fields(self)}
        if add.output_valid:
            values["output_valid"] = 1
            values["out_port"] = add.out_port
        for flag in ("drop", "pop_vlan", "push_vlan", "push_mpls", "dec_mpls_ttl", "dec_nw_ttl"):
            if getattr(add, flag):
                values[flag] = 1
        if add.pop_mpls:
            values["pop_mpls"] = 1
            values["pop_mpls_type"] = add.pop_mpls_type
        values["field_valid"] = self.field_valid | add.field_valid
        for field_type, name in enumerate(FIELD_NAMES):
            if add.has_field(field_type):
                values[name] = getattr(add, name)
        if add.set_dscp:
            values["set_dscp"] = 1
            values["ip_dscp"] = add.ip_dscp
        if add.set_ecn:
            values["set_ecn"] = 1
            values["ip_ecn"] = add.ip_ecn
        return ActionSet(**values)


def set_fields(**values):
    """An action set that sets the named fields, for example set_fields(ip_dst=0x0a000001, l4_dst=80)."""
    valid = 0
    for name, value in values.items():
        if name not in FIELD_NAMES:
            raise ValueError(f"no set-field type {name!r}")
        width = FIELD_WIDTHS[FIELD_NAMES.index(name)]
        if not 0 <= value < 1 << width:
            raise ValueError(f"{name} value {value:#x} does not fit its {width} bits")
        valid |= 1 << FIELD_NAMES.index(name)
    return ActionSet(field_valid=valid, **values)


# VERDICTS
VERDICT_FORWARD, VERDICT_PARSE, VERDICT_MISS, VERDICT_GOTO = 0, 1, 2, 3
VERDICT_DROP, VERDICT_TTL, VERDICT_QUEUE, VERDICT_HOST = 4, 5, 6, 7
NUM_VERDICTS = 8

# COMMIT STATUS
COMMIT_OK, COMMIT_ERR_BUSY, COMMIT_ERR_GOTO, COMMIT_ERR_INDEX, COMMIT_ERR_OP = 0, 1, 2, 3, 4

# SIZES
NUM_TABLES = 4
NUM_RULES = 72
NUM_PROFILES = 512
TABLE_SLOTS = 1024
NUM_QUEUES = 5
PORT_HOST = 4
PORT_TABLE = 7
MIN_FRAME = 60
MAX_RX_FRAME = 1534
MAX_TX_FRAME = 1542
CELL_BYTES = 256
DEFAULT_QUOTA = [24, 24, 24, 24, 16]
