ROUND_KEYS = (0x3A5C, 0xC96B, 0x5E1F, 0x91D7)
ANNEX_BUCKET_XOR = 0x1A5A5
BUCKETS = 1 << 17


def rotl16(value, count):
    return ((value << count) | (value >> (16 - count))) & 0xFFFF


def round_function(value, key):
    y = value ^ key
    return (((y + rotl16(y, 5)) & 0xFFFF) ^ rotl16(y, 11)) & 0xFFFF


def permute(order_id):
    left, right = order_id >> 16, order_id & 0xFFFF
    for key in ROUND_KEYS:
        left, right = right, left ^ round_function(right, key)
    return (left << 16) | right


def unpermute(value):
    left, right = value >> 16, value & 0xFFFF
    for key in reversed(ROUND_KEYS):
        left, right = right ^ round_function(left, key), left
    return (left << 16) | right


def alternate_offset(remainder):
    t = (((remainder & 0x3) << 15) | remainder) ^ (((remainder & 0x3FF) << 7) | (remainder >> 8))
    t &= 0x1FFFF
    return t if t else 1


def buckets(order_id, annex=False):
    """Primary bucket, alternate bucket and remainder of an entry."""
    value = permute(order_id)
    primary = value >> 15
    if annex:
        primary ^= ANNEX_BUCKET_XOR
    remainder = value & 0x7FFF
    return primary, primary ^ alternate_offset(remainder), remainder


def sram_word(slot, word):
    return (slot << 2) | word


# SECDED CODE

def _positions():
    positions = []
    candidate = 3
    while len(positions) < 135:
        if candidate & (candidate - 1):
            positions.append(candidate)
        candidate += 1
    return positions


POSITIONS = _positions()


def check_bits(data):
    """c[8:0] of 135 data bits."""
    check = 0
    parity = 0
    for i, position in enumerate(POSITIONS):
        if (data >> i) & 1:
            check ^= position
            parity ^= 1
    check &= 0xFF
    parity ^= bin(check).count("1") & 1
    return (parity << 8) | check


def decode(data, check):
    """(data, status) with status 'ok', 'corrected' or 'uncorrectable'."""
    syndrome = (check_bits(data) ^ check) & 0xFF
    total = (bin(data).count("1") + bin(check).count("1")) & 1
    if total == 0:
        return data, "ok" if syndrome == 0 else "uncorrectable"
    if syndrome == 0 or syndrome in (1 << j for j in range(8)):
        return data, "corrected"
    if syndrome in POSITIONS:
        return data ^ (1 << POSITIONS.index(syndrome)), "corrected"
    return data, "uncorrectable"


def slot_words(data):
    """The four 36-bit SRAM words of a slot, word 0 first."""
    check = check_bits(data)
    return [(check << 27) | (data >> 108), (data >> 72) & 0xFFFFFFFFF,
            (data >> 36) & 0xFFFFFFFFF, data & 0xFFFFFFFFF]
