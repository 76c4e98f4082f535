from .arbiter import OP_ADD, OP_AMEND, OP_DELETE, OP_GAP
from .feed import (CT_ADD, CT_DELETE, CT_REDUCE, CT_REPLACE, STAMP_MASK, conflated_delete,
                   conflated_order, feed_payload, interval_end, status_book_reset, status_gap)

# PENDING RECORD KINDS
ADD = CT_ADD
REPLACE = CT_REPLACE
REDUCE = CT_REDUCE
DELETE = CT_DELETE

GAP_LOST_LIMIT = (1 << 64) - 1


class Order:
    __slots__ = ("side", "price", "qty", "stamp")

    def __init__(self, side, price, qty, stamp):
        self.side = side
        self.price = price
        self.qty = qty
        self.stamp = stamp


class Record:
    __slots__ = ("kind", "level")

    def __init__(self, kind, level):
        self.kind = kind
        self.level = level


class Engine:
    """Conflation of one partition, interval by interval.

    ``apply`` takes the arbitrated operations and ``seal`` closes the open
    interval and returns its flush in publication order.
    """

    def __init__(self, config):
        self.config = config
        self.live = {}          # order ID to Order
        self.pending = {}       # order ID to Record of the open interval
        self.levels = {}        # (side, index) to list of order IDs, head first
        self.gaps = []
        self.interval = 0
        self.next_seq = 1
        self.counters = {"protocol_errors": 0, "outside_ladder": 0, "ecc_fatal": 0}
        self.damaged = set()    # orders whose open record the next seal finds uncorrectable
        self.dropped = []       # orders that the last seal dropped
        self.reordered = set()  # orders that the last seal published out of list order

    # LEVEL LISTS

    def _level(self, order):
        return (order.side, self.config.level(order.side, order.price)[0])

    def _link_head(self, order_id, level):
        self.levels.setdefault(level, []).insert(0, order_id)

    def _link_tail(self, order_id, level):
        self.levels.setdefault(level, []).append(order_id)

    def _unlink(self, order_id, level):
        members = self.levels[level]
        members.remove(order_id)
        if not members:
            del self.levels[level]

    # OPERATIONS

    def apply(self, op):
        if op.type == OP_ADD:
            self._add(op)
        elif op.type == OP_DELETE:
            self._delete(op)
        elif op.type == OP_AMEND:
            self._amend(op)
        elif op.type == OP_GAP:
            self.gaps.append(op)

    def _error(self):
        self.counters["protocol_errors"] += 1

    def _add(self, op):
        if op.qty == 0 or op.order_id in self.live:
            self._error()
            return
        order = Order(op.side, op.price, op.qty, op.seq & STAMP_MASK)
        if self.config.level(order.side, order.price)[1]:
            self.counters["outside_ladder"] += 1
        self.live[op.order_id] = order
        level = self._level(order)
        record = self.pending.get(op.order_id)
        if record is None:
            self.pending[op.order_id] = Record(ADD, level)
        else:
            # Only a pending delete of an existing order can remain for an ID that is not live
            self._unlink(op.order_id, record.level)
            record.kind = REPLACE
            record.level = level
        self._link_tail(op.order_id, level)

    def _delete(self, op):
        order = self.live.pop(op.order_id, None)
        if order is None:
            self._error()
            return
        record = self.pending.get(op.order_id)
        if record is None:
            level = self._level(order)
            self.pending[op.order_id] = Record(DELETE, level)
            self._link_head(op.order_id, level)
        elif record.kind == ADD:
            self._unlink(op.order_id, record.level)
            del self.pending[op.order_id]
        elif record.kind == REPLACE:
            self._unlink(op.order_id, record.level)
            record.kind = DELETE
            self._link_head(op.order_id, record.level)
        else:
            record.kind = DELETE

    def _amend(self, op):
        order = self.live.get(op.order_id)
        if order is None or op.qty == 0:
            self._error()
            return
        record = self.pending.get(op.order_id)
        if op.price == order.price and op.qty <= order.qty:
            order.qty = op.qty
            if record is None:
                level = self._level(order)
                self.pending[op.order_id] = Record(REDUCE, level)
                self._link_head(op.order_id, level)
            return

        order.price = op.price
        order.qty = op.qty
        order.stamp = op.seq & STAMP_MASK
        if self.config.level(order.side, order.price)[1]:
            self.counters["outside_ladder"] += 1
        level = self._level(order)
        if record is None:
            record = self.pending[op.order_id] = Record(REPLACE, level)
        else:
            self._unlink(op.order_id, record.level)
            if record.kind != ADD:
                record.kind = REPLACE
            record.level = level
        self._link_tail(op.order_id, level)

    # FLUSH

    def damage(self, order_id):
        """Make the open record of an order uncorrectable, and say whether there is one."""
        if order_id not in self.pending:
            return False
        self.damaged.add(order_id)
        return True

    def _flush_order(self, level):
        """The pop order of a level. An uncorrectable record is dropped with its order, and the records
        behind it are popped from the tail backwards, because its links cannot be followed."""
        members = self.levels[level]
        for order_id in [order_id for order_id in members if order_id in self.damaged]:
            position = members.index(order_id)
            behind = members[position + 1:][::-1]
            members = members[:position] + behind
            self.reordered.update(behind)
            self.dropped.append(order_id)
            self.live.pop(order_id, None)
            self.counters["ecc_fatal"] += 1
        return members

    def seal(self, last_seq, flags=0):
        """Close the open interval and return its conflated messages."""
        messages = []
        self.dropped = []
        self.reordered = set()
        if self.interval == 0:
            messages.append(status_book_reset())
        if self.gaps:
            lost = min(sum(gap.qty for gap in self.gaps), GAP_LOST_LIMIT)
            messages.append(status_gap(len(self.gaps), self.gaps[0].seq, lost))
        for level in sorted(self.levels):
            for order_id in self._flush_order(level):
                kind = self.pending[order_id].kind
                if kind == DELETE:
                    messages.append(conflated_delete(order_id))
                    continue
                order = self.live[order_id]
                outside = self.config.level(order.side, order.price)[1]
                messages.append(conflated_order(kind, order.side, outside, order_id,
                                                order.price, order.qty, order.stamp))
        messages.append(interval_end(flags, self.interval, len(messages), last_seq))

        self.pending = {}
        self.levels = {}
        self.gaps = []
        self.damaged = set()
        self.interval += 1
        first_seq = self.next_seq
        self.next_seq += len(messages)
        return first_seq, messages


def packets(config, interval, first_seq, messages):
    """Feed payloads of one interval's flush: full frames, and the last closes after the interval end."""
    payloads = []
    for start in range(0, len(messages), config.max_msgs):
        chunk = messages[start:start + config.max_msgs]
        payloads.append(feed_payload(config.partition_id, len(chunk), first_seq + start,
                                     interval, chunk))
    return payloads
