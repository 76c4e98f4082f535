import bisect

from .arbiter import OP_ADD, OP_AMEND, OP_DELETE
from .feed import CT_ADD, CT_DELETE, CT_REDUCE, CT_REPLACE, CT_STATUS, STAMP_MASK, ST_BOOK_RESET
from .snapshot import SN_END, SN_ORDER, SN_START


class FullBook:
    """Book given by the arbitrated full feed. Orders map to (side, price, qty, stamp)."""

    def __init__(self):
        self.orders = {}

    def apply(self, op):
        orders = self.orders
        if op.type == OP_ADD:
            if op.qty and op.order_id not in orders:
                orders[op.order_id] = (op.side, op.price, op.qty, op.seq & STAMP_MASK)
        elif op.type == OP_DELETE:
            orders.pop(op.order_id, None)
        elif op.type == OP_AMEND:
            current = orders.get(op.order_id)
            if current is None or op.qty == 0:
                return
            side, price, qty, stamp = current
            if op.price != price or op.qty > qty:
                stamp = op.seq & STAMP_MASK
            orders[op.order_id] = (side, op.price, op.qty, stamp)


class Subscriber:
    """Book held by a receiver of the conflated feed.

    A strict subscriber has seen the feed from its book reset, so every add
    or replace must land at the tail of its level and every reduce or delete
    must find its order. A joiner is not strict and places orders by stamp.
    """

    def __init__(self, strict=True):
        self.strict = strict
        self.orders = {}
        self.levels = {}        # (side, price) to sorted list of (stamp, order ID)

    def clear(self):
        self.orders = {}
        self.levels = {}

    def _remove(self, order_id):
        side, price, qty, stamp = self.orders.pop(order_id)
        members = self.levels[(side, price)]
        del members[bisect.bisect_left(members, (stamp, order_id))]
        if not members:
            del self.levels[(side, price)]

    def _place(self, message):
        """Insert an order by stamp and say whether it went to the tail."""
        key = (message.side, message.price)
        members = self.levels.setdefault(key, [])
        entry = (message.stamp, message.order_id)
        position = bisect.bisect_left(members, entry)
        members.insert(position, entry)
        self.orders[message.order_id] = (message.side, message.price, message.qty, message.stamp)
        return position == len(members) - 1

    def apply(self, message):
        """Apply one conflated message and return a list of problems found."""
        problems = []
        kind = message.type
        if kind in (CT_ADD, CT_REPLACE):
            known = message.order_id in self.orders
            if known:
                self._remove(message.order_id)
            if self.strict and kind == CT_ADD and known:
                problems.append("add of order %d that the subscriber holds" % message.order_id)
            if self.strict and kind == CT_REPLACE and not known:
                problems.append("replace of unknown order %d" % message.order_id)
            at_tail = self._place(message)
            if self.strict and not at_tail:
                problems.append("order %d (stamp %d) placed ahead of later orders at price %d"
                                % (message.order_id, message.stamp, message.price))
        elif kind == CT_REDUCE:
            current = self.orders.get(message.order_id)
            if current is None:
                if self.strict:
                    problems.append("reduce of unknown order %d" % message.order_id)
                self._place(message)
            elif current[0] != message.side or current[1] != message.price or current[3] != message.stamp:
                problems.append("reduce of order %d changes side, price or stamp" % message.order_id)
                self._remove(message.order_id)
                self._place(message)
            else:
                self.orders[message.order_id] = (current[0], current[1], message.qty, current[3])
        elif kind == CT_DELETE:
            if message.order_id in self.orders:
                self._remove(message.order_id)
            elif self.strict:
                problems.append("delete of unknown order %d" % message.order_id)
        elif kind == CT_STATUS and message.code == ST_BOOK_RESET:
            self.clear()
        return problems


def compare(held, expected, limit=5):
    """Differences between two order maps, as text lines."""
    if held == expected:
        return []
    lines = []
    missing = [order_id for order_id in expected if order_id not in held]
    extra = [order_id for order_id in held if order_id not in expected]
    wrong = [order_id for order_id in expected if order_id in held and held[order_id] != expected[order_id]]
    if missing:
        lines.append("%d orders missing, first %s" % (len(missing), sorted(missing)[:limit]))
    if extra:
        lines.append("%d orders extra, first %s" % (len(extra), sorted(extra)[:limit]))
    for order_id in sorted(wrong)[:limit]:
        lines.append("order %d held as %s, full feed gives %s" % (order_id, held[order_id], expected[order_id]))
    if len(wrong) > limit:
        lines.append("%d orders differ in all" % len(wrong))
    return lines


class Joiner(Subscriber):
    """Receiver that starts late, from a snapshot cycle.

    It buffers the conflated feed from the moment it joins, takes the first
    snapshot cycle that starts no earlier than its buffer does, then replays
    the buffer. A buffered message for an order is skipped when the snapshot
    already reflects it, which its tag tells.
    """

    def __init__(self):
        super().__init__(strict=False)
        self.buffer = []
        self.first_seq = None
        self.start_seq = None
        self.tags = {}
        self.ready = False

    def conflated(self, seq, message):
        if self.ready:
            return self.apply(message)
        if self.first_seq is None:
            self.first_seq = seq
        self.buffer.append((seq, message))
        return []

    def snapshot(self, message):
        if self.ready:
            return
        if message.type == SN_START:
            if self.first_seq is not None and message.valid_at + 1 >= self.first_seq:
                self.start_seq = message.valid_at
                self.clear()
                self.tags = {}
        elif message.type == SN_ORDER and self.start_seq is not None:
            self._place(message)
            self.tags[message.order_id] = message.valid_at
        elif message.type == SN_END and self.start_seq is not None:
            for seq, buffered in self.buffer:
                if seq <= self.start_seq:
                    continue
                order_id = getattr(buffered, "order_id", None)
                if order_id is not None and seq <= self.tags.get(order_id, -1):
                    continue
                self.apply(buffered)
            self.buffer = []
            self.ready = True
