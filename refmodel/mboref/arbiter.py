import bisect

from .feed import (HEADER_BYTES, MAX_FRAME, MIN_FRAME, MSG_BYTES, MT_ADD, MT_AMEND, MT_DELETE,
                   PAYLOAD_OFFSET, UDP_BYTES, Frame, parse_full)

# ENGINE OPERATIONS
OP_OTHER = 0
OP_ADD = 1
OP_DELETE = 2
OP_AMEND = 3
OP_GAP = 5

QTY_SATURATE = 0xFFFFFFFF


class Op:
    """One engine operation. ``last`` is the last sequence number it covers."""

    __slots__ = ("type", "side", "order_id", "price", "qty", "seq", "last")

    def __init__(self, kind, seq, side=0, order_id=0, price=0, qty=0, last=None):
        self.type = kind
        self.seq = seq
        self.side = side
        self.order_id = order_id
        self.price = price
        self.qty = qty
        self.last = seq if last is None else last

    def __repr__(self):
        return "Op(%d, seq=%d, side=%d, id=%d, price=%d, qty=%d, last=%d)" % (
            self.type, self.seq, self.side, self.order_id, self.price, self.qty, self.last)


def message_op(seq, message):
    kind, side, order_id, price, qty = parse_full(message)
    if kind == MT_ADD:
        return Op(OP_ADD, seq, side & 1, order_id, price, qty)
    if kind == MT_DELETE:
        return Op(OP_DELETE, seq, 0, order_id)
    if kind == MT_AMEND:
        return Op(OP_AMEND, seq, 0, order_id, price, qty)
    return Op(OP_OTHER, seq)


class LineFrame:
    __slots__ = ("t_ns", "flags", "data", "line")

    def __init__(self, t_ns, flags, data, line):
        self.t_ns = t_ns
        self.flags = flags
        self.data = data
        self.line = line


class Packet:
    __slots__ = ("t_ns", "line", "seq", "count", "messages")

    def __init__(self, t_ns, line, seq, count, messages):
        self.t_ns = t_ns
        self.line = line
        self.seq = seq
        self.count = count
        self.messages = messages


def accept(frame, config, line):
    """The feed packet carried by a received frame, or None and the reason it is dropped."""
    if "badfcs" in frame.flags or "runt" in frame.flags:
        return None, "rx error"
    data = frame.data
    if len(data) < MIN_FRAME or len(data) > MAX_FRAME:
        return None, "rx error"
    parsed = Frame(data)
    if parsed.error:
        return None, "filtered"
    if parsed.ethertype != 0x0800 or parsed.version_ihl != 0x45 or parsed.protocol != 17:
        return None, "filtered"
    if parsed.dst_ip != config.in_group[line] or parsed.dst_port != config.in_port:
        return None, "filtered"
    if parsed.partition != config.partition_id:
        return None, "filtered"
    if parsed.udp_length != parsed.expected_udp_length():
        return None, "filtered"
    if len(data) < PAYLOAD_OFFSET + parsed.udp_length - UDP_BYTES:
        return None, "filtered"
    start = PAYLOAD_OFFSET + HEADER_BYTES
    messages = [data[start + MSG_BYTES * i:start + MSG_BYTES * (i + 1)] for i in range(parsed.count)]
    return Packet(frame.t_ns, line, parsed.seq, parsed.count, messages), None


class Arbitration:
    """Merged message stream of one partition over one reset segment.

    The lines are merged by sequence number, so the result does not depend on
    arrival times as long as no hole stays open for the gap timeout.
    ``worst_lag_ns`` is the longest time a message arrived after a later one. The first accepted packet sets the starting sequence number
    unless the caller gives it.
    """

    def __init__(self, config, frames_a, frames_b, start=None):
        self.counters = {"rxa_errors": 0, "rxb_errors": 0, "filtered": 0, "duplicates": 0,
                         "gaps": 0, "msgs_lost": 0, "msgs_in": 0, "unsupported": 0}
        packets = []
        for line, frames in ((0, frames_a), (1, frames_b)):
            for frame in frames:
                packet, reason = accept(frame, config, line)
                if packet is not None:
                    packets.append(packet)
                elif reason == "rx error":
                    self.counters["rxa_errors" if line == 0 else "rxb_errors"] += 1
                else:
                    self.counters["filtered"] += 1
        packets.sort(key=lambda packet: (packet.t_ns, packet.line))

        if start is None and packets:
            start = packets[0].seq
        self.start = start
        self.ops = []
        self.worst_lag_ns = 0
        if not packets:
            return
        messages = {}
        end = self.start
        reveal_times = []
        reveal_seqs = []
        for packet in packets:
            top = packet.seq + packet.count - 1 if packet.count else packet.seq
            if not reveal_seqs or top > reveal_seqs[-1]:
                reveal_times.append(packet.t_ns)
                reveal_seqs.append(top)
            if packet.count == 0:
                end = max(end, packet.seq)
                continue
            for i, message in enumerate(packet.messages):
                seq = packet.seq + i
                if seq < self.start or seq in messages:
                    self.counters["duplicates"] += 1
                    continue
                messages[seq] = message
                revealed = reveal_times[bisect.bisect_right(reveal_seqs, seq)] \
                    if reveal_seqs[-1] > seq else packet.t_ns
                self.worst_lag_ns = max(self.worst_lag_ns, packet.t_ns - revealed)
            end = max(end, packet.seq + packet.count)

        # Walk the sequence space once, declaring each hole as one gap
        seq = self.start
        for present in sorted(messages):
            if present > seq:
                self._gap(seq, present - seq)
            self._message(present, messages[present])
            seq = present + 1
        if end > seq:
            self._gap(seq, end - seq)

    def _gap(self, first, lost):
        self.ops.append(Op(OP_GAP, first, qty=min(lost, QTY_SATURATE), last=first + lost - 1))
        self.counters["gaps"] += 1
        self.counters["msgs_lost"] += lost

    def _message(self, seq, message):
        op = message_op(seq, message)
        if op.type == OP_OTHER:
            self.counters["unsupported"] += 1
        self.counters["msgs_in"] += 1
        self.ops.append(op)

    def last_seq(self):
        """Last sequence number that the segment's input reaches, or None."""
        return self.ops[-1].last if self.ops else None
