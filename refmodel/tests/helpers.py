from mboref.arbiter import OP_ADD, OP_AMEND, OP_DELETE, OP_GAP, OP_OTHER, Op
from mboref.engine import Engine
from mboref.feed import Conflated
from mboref.registers import PartitionConfig


class Script:
    """Feeds operations with running sequence numbers into an engine."""

    def __init__(self, writes=(), start=1):
        self.config = PartitionConfig(0, writes)
        self.engine = Engine(self.config)
        self.seq = start

    def _apply(self, op):
        self.engine.apply(op)
        self.seq = op.last + 1
        return op.seq

    def add(self, order_id, side, price, qty):
        return self._apply(Op(OP_ADD, self.seq, side, order_id, price, qty))

    def delete(self, order_id):
        return self._apply(Op(OP_DELETE, self.seq, 0, order_id))

    def amend(self, order_id, price, qty):
        return self._apply(Op(OP_AMEND, self.seq, 0, order_id, price, qty))

    def other(self):
        return self._apply(Op(OP_OTHER, self.seq))

    def gap(self, lost):
        return self._apply(Op(OP_GAP, self.seq, qty=lost, last=self.seq + lost - 1))

    def seal(self, flags=0):
        first_seq, messages = self.engine.seal(self.seq - 1, flags)
        return [Conflated(message) for message in messages]

    def body(self):
        """Order messages of the next flush as (type, id, price, qty, stamp) tuples."""
        result = []
        for message in self.seal()[:-1]:
            if message.type in (0x11, 0x12, 0x13):
                result.append((message.type, message.order_id, message.price, message.qty, message.stamp))
            elif message.type == 0x14:
                result.append((0x14, message.order_id))
        return result
