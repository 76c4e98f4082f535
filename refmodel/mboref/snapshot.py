import functools
import struct

from .feed import STAMP_MASK
from .store import BUCKETS, buckets

# SNAPSHOT GROUP MESSAGE TYPES
SN_ORDER = 0x17
SN_START = 0x18
SN_END = 0x19


def snapshot_order(side, outside, order_id, price, qty, stamp, valid_at):
    return struct.pack(">BBBBIiIQQ", SN_ORDER, side, 1 if outside else 0, 0, order_id, price, qty,
                       stamp & STAMP_MASK, valid_at)


def cycle_start(cycle, valid_at):
    return struct.pack(">B3xI8xQ8x", SN_START, cycle & 0xFFFFFFFF, valid_at)


def cycle_end(cycle, count, valid_at):
    return struct.pack(">B3xII4xQ8x", SN_END, cycle & 0xFFFFFFFF, count & 0xFFFFFFFF, valid_at)


def snapshot_address(config):
    """Group and UDP port of a partition's snapshot frames, as its SNAP_GROUP and SNAP_UDP_PORT hold them."""
    return config.snap_group, config.snap_port


@functools.lru_cache(maxsize=1 << 18)
def primary_bucket(order_id):
    return buckets(order_id)[0]


class SnapshotMessage:
    def __init__(self, raw):
        self.raw = raw
        self.type = raw[0]
        if self.type == SN_ORDER:
            (_, self.side, self.flags, _, self.order_id, self.price, self.qty, self.stamp,
             self.valid_at) = struct.unpack(">BBBBIiIQQ", raw)
        elif self.type == SN_START:
            self.cycle, self.valid_at = struct.unpack(">4xI8xQ8x", raw)
        elif self.type == SN_END:
            self.cycle, self.count, self.valid_at = struct.unpack(">4xII4xQ8x", raw)


class Cycler:
    """Snapshot cycler walking the table in bucket order beside an engine.

    The walk is ordered by primary bucket, because the model has no slots. It
    skips orders that are pending in the open interval. Each order carries the
    last conflated sequence number published before it was read.
    """

    def __init__(self, engine):
        self.engine = engine
        self.cycle = 0
        self.cursor = None

    def readable(self, order_id):
        return order_id not in self.engine.pending

    def start(self):
        self.cursor = 0
        self.count = 0
        return [cycle_start(self.cycle, self.engine.next_seq - 1)]

    def step(self, span):
        """Read the next ``span`` buckets. Returns the messages sent."""
        if self.cursor is None:
            return self.start()
        engine = self.engine
        stop = min(self.cursor + span, BUCKETS)
        found = []
        for order_id, order in engine.live.items():
            if not self.readable(order_id):
                continue
            bucket = primary_bucket(order_id)
            if self.cursor <= bucket < stop:
                found.append((bucket, order_id, order))
        found.sort()
        valid_at = engine.next_seq - 1
        messages = []
        for bucket, order_id, order in found:
            outside = engine.config.level(order.side, order.price)[1]
            messages.append(snapshot_order(order.side, outside, order_id, order.price, order.qty,
                                           order.stamp, valid_at))
        self.count += len(messages)
        self.cursor = stop
        if stop == BUCKETS:
            messages.append(cycle_end(self.cycle, self.count, valid_at))
            self.cycle += 1
            self.cursor = None
        return messages
