TAG_TYPES = (0x8100, 0x88A8)
MPLS_TYPES = (0x8847, 0x8848)
NAMES = ("eth_dst", "eth_src", "vlan_vid", "vlan_pcp", "mpls_label", "mpls_tc", "ip_src", "ip_dst", "l4_src",
         "l4_dst")
WIDTHS = (48, 48, 12, 3, 20, 3, 32, 32, 16, 16)

# PROFILE LAYOUT, lowest bit of each value
VALUE_BITS = dict(zip(NAMES, (90, 138, 37, 49, 52, 72, 186, 218, 250, 266)))
VALID_BIT = {name: 27 + number for number, name in enumerate(NAMES)}
FLAG_BITS = {"drop": 4, "pop_vlan": 5, "push_vlan": 6, "pop_mpls": 7, "push_mpls": 24, "dec_mpls_ttl": 25,
             "dec_nw_ttl": 26}


def bits(word, low, width):
    return word >> low & (1 << width) - 1


def from_word(word):
    """The actions of a 288-bit profile, read by the layout of the interface notes."""
    actions = {flag: bits(word, bit, 1) for flag, bit in FLAG_BITS.items()}
    actions.update(output_valid=bits(word, 0, 1), out_port=bits(word, 1, 3), pop_mpls_type=bits(word, 8, 16),
                   set_dscp=bits(word, 89, 1), ip_dscp=bits(word, 83, 6), set_ecn=bits(word, 82, 1),
                   ip_ecn=bits(word, 80, 2), fields={})
    for name, width in zip(NAMES, WIDTHS):
        if bits(word, VALID_BIT[name], 1):
            actions["fields"][name] = bits(word, VALUE_BITS[name], width)
    return actions


def from_action_set(action_set):
    actions = {name: getattr(action_set, name) for name in list(FLAG_BITS) + [
        "output_valid", "out_port", "pop_mpls_type", "set_dscp", "ip_dscp", "set_ecn", "ip_ecn"]}
    actions["fields"] = {name: getattr(action_set, name) for number, name in enumerate(NAMES)
                         if action_set.field_valid >> number & 1}
    return actions


def merged(words):
    """Write-actions of a chain's profiles by the merge rules, as one action dictionary; None clears the set."""
    result = from_word(0)
    for word in words:
        if word is None:
            result = from_word(0)
            continue
        add = from_word(word)
        for flag in FLAG_BITS:
            result[flag] |= add[flag]
        if add["output_valid"]:
            result.update(output_valid=1, out_port=add["out_port"])
        if add["pop_mpls"]:
            result["pop_mpls_type"] = add["pop_mpls_type"]
        if add["set_dscp"]:
            result.update(set_dscp=1, ip_dscp=add["ip_dscp"])
        if add["set_ecn"]:
            result.update(set_ecn=1, ip_ecn=add["ip_ecn"])
        result["fields"] = {**result["fields"], **add["fields"]}
    return result


# HEADERS
class Headers:
    """A frame cut up by the parse rules: tags, EtherType, labels and the rest."""

    def __init__(self, frame):
        self.addresses = bytearray(frame[:12])
        offset = 12
        self.tags = []
        while int.from_bytes(frame[offset:offset + 2], "big") in TAG_TYPES:
            self.tags.append(bytearray(frame[offset:offset + 4]))
            offset += 4
        self.ether_type = int.from_bytes(frame[offset:offset + 2], "big")
        offset += 2
        self.labels = []
        if self.ether_type in MPLS_TYPES:
            while not (self.labels and self.labels[-1][2] & 1):
                self.labels.append(bytearray(frame[offset:offset + 4]))
                offset += 4
        self.rest = bytearray(frame[offset:])
        if self.labels:
            self.ipv4 = len(self.rest) > 0 and self.rest[0] >> 4 == 4
        else:
            self.ipv4 = self.ether_type == 0x0800

    @property
    def ihl_bytes(self):
        return 4 * (self.rest[0] & 0xF)

    @property
    def protocol(self):
        """6, 17 or 1 when that L4 header is there, else None."""
        if not self.ipv4 or int.from_bytes(self.rest[6:8], "big") & 0x1FFF:
            return None
        return self.rest[9] if self.rest[9] in (1, 6, 17) else None

    def l4_checksum_offset(self):
        return self.ihl_bytes + {6: 16, 17: 6}[self.protocol]

    def join(self):
        frame = self.addresses + b"".join(self.tags) + self.ether_type.to_bytes(2, "big")
        return bytes(frame + b"".join(self.labels) + self.rest)


def tci(tag):
    return int.from_bytes(tag[2:4], "big")


def set_tci(tag, value):
    tag[2:4] = value.to_bytes(2, "big")


def label_entry(label):
    return int.from_bytes(label, "big")


# CHECKSUMS FROM SCRATCH
def internet_checksum(data):
    data = bytes(data) + b"\x00" * (len(data) % 2)
    total = sum(int.from_bytes(data[index:index + 2], "big") for index in range(0, len(data), 2))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ipv4_checksum(rest):
    header = bytearray(rest[:4 * (rest[0] & 0xF)])
    header[10:12] = b"\x00\x00"
    return internet_checksum(header)


def l4_checksum(rest):
    """TCP or UDP checksum over the pseudo-header and the segment, a UDP zero sent as 0xFFFF."""
    protocol = rest[9]
    start = 4 * (rest[0] & 0xF)
    where = start + (16 if protocol == 6 else 6)
    segment = bytearray(rest[start:int.from_bytes(rest[2:4], "big")])
    segment[where - start:where - start + 2] = b"\x00\x00"
    value = internet_checksum(rest[12:20] + bytes([0, protocol]) + len(segment).to_bytes(2, "big") + segment)
    return 0xFFFF if protocol == 17 and value == 0 else value


# EGRESS FRAME
def egress(frame, actions):
    """The frame that leaves under an action dictionary, None for verdict TTL. Every checksum is computed from
    scratch, so the frame given must carry correct ones."""
    headers = Headers(frame)
    tags, labels, rest = headers.tags, headers.labels, headers.rest
    fields = actions["fields"]

    # pops
    if actions["pop_vlan"] and tags:
        tags.pop(0)
    if actions["pop_mpls"] and labels:
        if labels.pop(0)[2] & 1:
            headers.ether_type = actions["pop_mpls_type"]

    # pushes
    if actions["push_mpls"] and len(labels) < 3:
        ttl = labels[0][3] if labels else rest[8] if headers.ipv4 else 64
        labels.insert(0, bytearray((int(not labels) << 8 | ttl).to_bytes(4, "big")))
        headers.ether_type = 0x8847
    if actions["push_vlan"] and len(tags) < 2:
        copied = tci(tags[0]) & 0xEFFF if tags else 0
        tags.insert(0, bytearray((0x8100 << 16 | copied).to_bytes(4, "big")))

    # TTL decrements
    if actions["dec_mpls_ttl"] and labels:
        if labels[0][3] <= 1:
            return None
        labels[0][3] -= 1
    if actions["dec_nw_ttl"] and headers.ipv4:
        if rest[8] <= 1:
            return None
        rest[8] -= 1

    # set-fields
    if "eth_dst" in fields:
        headers.addresses[0:6] = fields["eth_dst"].to_bytes(6, "big")
    if "eth_src" in fields:
        headers.addresses[6:12] = fields["eth_src"].to_bytes(6, "big")
    if tags and "vlan_vid" in fields:
        set_tci(tags[0], tci(tags[0]) & 0xF000 | fields["vlan_vid"])
    if tags and "vlan_pcp" in fields:
        set_tci(tags[0], tci(tags[0]) & 0x1FFF | fields["vlan_pcp"] << 13)
    if labels and "mpls_label" in fields:
        labels[0][:] = (label_entry(labels[0]) & 0xFFF | fields["mpls_label"] << 12).to_bytes(4, "big")
    if labels and "mpls_tc" in fields:
        labels[0][:] = (label_entry(labels[0]) & ~(7 << 9) | fields["mpls_tc"] << 9).to_bytes(4, "big")
    if headers.ipv4:
        for name, offset in (("ip_src", 12), ("ip_dst", 16)):
            if name in fields:
                rest[offset:offset + 4] = fields[name].to_bytes(4, "big")
        if headers.protocol in (6, 17):
            for name, offset in (("l4_src", 0), ("l4_dst", 2)):
                if name in fields:
                    where = headers.ihl_bytes + offset
                    rest[where:where + 2] = fields[name].to_bytes(2, "big")
        dscp = actions["ip_dscp"] if actions["set_dscp"] else rest[1] >> 2
        ecn = actions["ip_ecn"] if actions["set_ecn"] else rest[1] & 3
        rest[1] = dscp << 2 | ecn

        # checksums
        rest[10:12] = ipv4_checksum(rest).to_bytes(2, "big")
        if headers.protocol in (6, 17):
            where = headers.l4_checksum_offset()
            if not (headers.protocol == 17 and rest[where:where + 2] == b"\x00\x00"):
                rest[where:where + 2] = l4_checksum(rest).to_bytes(2, "big")

    data = headers.join()
    return data + bytes(max(0, 60 - len(data)))
