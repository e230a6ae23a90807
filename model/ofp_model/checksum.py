def ones_add(a, b):
    total = a + b
    return (total & 0xFFFF) + (total >> 16)


def ones_sum(words):
    total = 0
    for word in words:
        total = ones_add(total, word)
    return total


def rfc1624_update(checksum, old_word, new_word):
    """HC' = ~(~HC + ~m + m') in one's complement arithmetic (RFC 1624, equation 3)."""
    total = ones_add(ones_add(~checksum & 0xFFFF, ~old_word & 0xFFFF), new_word)
    return ~total & 0xFFFF


def update_for_field(checksum, old_value, new_value, width):
    """Apply the 16-bit update once per word of a field of 16 or 32 bits."""
    for shift in range(width - 16, -1, -16):
        checksum = rfc1624_update(checksum, (old_value >> shift) & 0xFFFF, (new_value >> shift) & 0xFFFF)
    return checksum


def joined_update(checksum, terms):
    """One update from all ~m and m' terms of a frame's edits, as the retire unit folds their sum into one delta and
    the egress lane adds it to ~HC."""
    return ~ones_add(~checksum & 0xFFFF, ones_sum(terms)) & 0xFFFF


def full_checksum(data):
    """Internet checksum of a byte string, the checksum field already zero."""
    if len(data) % 2:
        data = bytes(data) + b"\x00"
    words = [(data[index] << 8) | data[index + 1] for index in range(0, len(data), 2)]
    return ~ones_sum(words) & 0xFFFF


def ipv4_header_checksum(frame, l3_off):
    """Header checksum of the IPv4 header at l3_off computed from scratch over its IHL words, whatever its
    checksum field holds."""
    header = bytearray(frame[l3_off:l3_off + 4 * (frame[l3_off] & 0xF)])
    header[10:12] = b"\x00\x00"
    return full_checksum(header)
