ROUND_KEYS = (0x3A5C, 0xC96B, 0x5E1F, 0x91D7)
ANNEX_BUCKET_XOR = 0x1A5A5
BUCKETS = 1 << 17
MAX_PATH = 31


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


# BUCKET FILL

class Occupancy:
    """Bucket fill of the order store, enough to count displacement moves.

    Live orders and pending deletes hold a slot. Annexes and hidden entries
    are left out, and a displacement takes the shortest path.
    """

    def __init__(self):
        self.contents = {}      # bucket to the order IDs in it
        self.home = {}          # order ID to its bucket
        self.way = {}           # order ID to its way in that bucket
        self.moves = 0

    def other(self, order_id, bucket):
        primary, alternate, _ = buckets(order_id)
        return alternate if bucket == primary else primary

    def fill(self, bucket):
        return len(self.contents.get(bucket, ()))

    def place(self, order_id, bucket):
        taken = {self.way.get(entry) for entry in self.contents.get(bucket, ())}
        self.contents.setdefault(bucket, []).append(order_id)
        self.home[order_id] = bucket
        self.way[order_id] = 0 if 0 not in taken else 1

    def remove(self, order_id):
        bucket = self.home.pop(order_id)
        self.way.pop(order_id, None)
        self.contents[bucket].remove(order_id)

    def choose(self, order_id):
        """The bucket that a new entry takes, or None when both are full."""
        primary, alternate, _ = buckets(order_id)
        if self.fill(primary) >= 2 and self.fill(alternate) >= 2:
            return None
        return alternate if self.fill(alternate) < self.fill(primary) else primary

    def insert(self, order_id):
        primary, alternate, _ = buckets(order_id)
        bucket = self.choose(order_id)
        if bucket is not None:
            self.place(order_id, bucket)
            return

        # Breadth-first search for a free slot, then move back from the far end
        parent = {primary: None, alternate: None}
        frontier = [primary, alternate]
        found = None
        for _ in range(MAX_PATH):
            following = []
            for bucket in frontier:
                for entry in self.contents[bucket]:
                    target = self.other(entry, bucket)
                    if target in parent:
                        continue
                    parent[target] = (bucket, entry)
                    if len(self.contents.get(target, ())) < 2:
                        found = target
                        break
                    following.append(target)
                if found is not None:
                    break
            if found is not None or not following:
                break
            frontier = following
        if found is None:
            raise RuntimeError("occupancy: no displacement path for order %d" % order_id)
        bucket = found
        while parent[bucket] is not None:
            source, entry = parent[bucket]
            self.remove(entry)
            self.place(entry, bucket)
            self.moves += 1
            bucket = source
        self.place(order_id, bucket)

    def follow(self, order_id, held):
        """Insert or free one order's slot after an operation."""
        if held and order_id not in self.home:
            self.insert(order_id)
        elif not held and order_id in self.home:
            self.remove(order_id)
