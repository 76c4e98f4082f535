import struct
import zlib

# FULL FEED MESSAGE TYPES
MT_ADD = 0x01
MT_DELETE = 0x02
MT_AMEND = 0x03
MT_EXECUTE = 0x04
MT_HEARTBEAT = 0x0F

# CONFLATED FEED MESSAGE TYPES
CT_ADD = 0x11
CT_REPLACE = 0x12
CT_REDUCE = 0x13
CT_DELETE = 0x14
CT_INTERVAL = 0x15
CT_STATUS = 0x16
CT_HEARTBEAT = 0x1F

ST_BOOK_RESET = 1
ST_GAP = 2

MSG_BYTES = 32
HEADER_BYTES = 16
ETH_BYTES = 14
IP_BYTES = 20
UDP_BYTES = 8
PAYLOAD_OFFSET = ETH_BYTES + IP_BYTES + UDP_BYTES
MIN_FRAME = 60
MAX_FRAME = 9018
STAMP_MASK = (1 << 40) - 1


# CHECKSUMS

def crc32(data):
    return zlib.crc32(data) & 0xFFFFFFFF


def fcs(data):
    """FCS bytes as sent on the wire after the frame."""
    return struct.pack("<I", crc32(data))


def ones_sum(data):
    if len(data) % 2:
        data = data + b"\x00"
    total = 0
    for (word,) in struct.iter_unpack(">H", data):
        total += word
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ip_checksum(header):
    """Checksum of an IPv4 header whose checksum field is zero."""
    return ~ones_sum(header) & 0xFFFF


# ADDRESSES

def multicast_mac(group):
    return bytes([0x01, 0x00, 0x5E, (group >> 16) & 0x7F, (group >> 8) & 0xFF, group & 0xFF])


def mac_from_registers(high, low):
    return struct.pack(">HI", high & 0xFFFF, low & 0xFFFFFFFF)


def ip_value(text):
    parts = [int(part) for part in text.split(".")]
    return (parts[0] << 24) | (parts[1] << 16) | (parts[2] << 8) | parts[3]


# FRAMES

def udp_frame(dst_mac, src_mac, src_ip, dst_ip, src_port, dst_port, payload, ttl=16):
    udp_length = UDP_BYTES + len(payload)
    header = struct.pack(">BBHHHBBHII", 0x45, 0, IP_BYTES + udp_length, 0, 0x4000,
                         ttl, 17, 0, src_ip, dst_ip)
    header = header[:10] + struct.pack(">H", ip_checksum(header)) + header[12:]
    udp = struct.pack(">HHHH", src_port, dst_port, udp_length, 0)
    return dst_mac + src_mac + b"\x08\x00" + header + udp + payload


def feed_payload(partition, count, seq, word12, messages):
    body = b"".join(messages)
    return struct.pack(">HHQI", partition, count, seq, word12) + body


class Frame:
    """Parsed Ethernet, IPv4 and UDP fields of one frame, plus the feed payload."""

    def __init__(self, data):
        self.data = data
        self.error = None
        if len(data) < PAYLOAD_OFFSET + HEADER_BYTES:
            self.error = "short frame (%d bytes)" % len(data)
            return
        self.dst_mac = data[0:6]
        self.src_mac = data[6:12]
        self.ethertype = struct.unpack(">H", data[12:14])[0]
        ip = data[ETH_BYTES:ETH_BYTES + IP_BYTES]
        (self.version_ihl, self.tos, self.ip_length, self.ident, self.frag, self.ttl,
         self.protocol, self.ip_sum, self.src_ip, self.dst_ip) = struct.unpack(">BBHHHBBHII", ip)
        self.ip_header = ip
        udp = data[ETH_BYTES + IP_BYTES:PAYLOAD_OFFSET]
        self.src_port, self.dst_port, self.udp_length, self.udp_sum = struct.unpack(">HHHH", udp)
        self.partition, self.count, self.seq, self.word12 = struct.unpack(
            ">HHQI", data[PAYLOAD_OFFSET:PAYLOAD_OFFSET + HEADER_BYTES])

    def ip_checksum_ok(self):
        return ones_sum(self.ip_header) == 0xFFFF

    def expected_udp_length(self):
        return UDP_BYTES + HEADER_BYTES + MSG_BYTES * max(self.count, 1)

    def messages(self):
        start = PAYLOAD_OFFSET + HEADER_BYTES
        end = PAYLOAD_OFFSET + self.udp_length - UDP_BYTES
        body = self.data[start:end]
        return [body[i:i + MSG_BYTES] for i in range(0, len(body) - MSG_BYTES + 1, MSG_BYTES)]


# FULL FEED MESSAGES

def full_add(order_id, side, price, qty):
    return struct.pack(">BBHIiIQQ", MT_ADD, side, 0, order_id, price, qty, 0, 0)


def full_delete(order_id):
    return struct.pack(">BBHIiIQQ", MT_DELETE, 0, 0, order_id, 0, 0, 0, 0)


def full_amend(order_id, price, qty):
    return struct.pack(">BBHIiIQQ", MT_AMEND, 0, 0, order_id, price, qty, 0, 0)


def full_message(kind, order_id=0, side=0, price=0, qty=0):
    return struct.pack(">BBHIiIQQ", kind, side, 0, order_id, price, qty, 0, 0)


def full_heartbeat():
    return struct.pack(">B31x", MT_HEARTBEAT)


def parse_full(message):
    """(type, side, order ID, price, quantity) of a full-feed message."""
    kind, side, _, order_id, price, qty = struct.unpack(">BBHIiI", message[:16])
    return kind, side, order_id, price, qty


# CONFLATED FEED MESSAGES

def conflated_order(kind, side, outside, order_id, price, qty, stamp):
    return struct.pack(">BBBBIiIQQ", kind, side, 1 if outside else 0, 0, order_id, price, qty,
                       stamp & STAMP_MASK, 0)


def conflated_delete(order_id):
    return struct.pack(">B3xI24x", CT_DELETE, order_id)


def interval_end(flags, interval, count, last_seq):
    return struct.pack(">BB2xIIIQQ", CT_INTERVAL, flags, interval & 0xFFFFFFFF,
                       count & 0xFFFFFFFF, 0, last_seq, 0)


def status_book_reset():
    return struct.pack(">BB2xIQQQ", CT_STATUS, ST_BOOK_RESET, 0, 0, 0, 0)


def status_gap(gaps, first, lost):
    return struct.pack(">BB2xIQQQ", CT_STATUS, ST_GAP, gaps & 0xFFFFFFFF, first, lost, 0)


def conflated_heartbeat():
    return struct.pack(">B31x", CT_HEARTBEAT)


class Conflated:
    """Fields of one conflated message."""

    def __init__(self, raw):
        self.raw = raw
        self.type = raw[0]
        if self.type in (CT_ADD, CT_REPLACE, CT_REDUCE):
            (_, self.side, self.flags, _, self.order_id, self.price, self.qty,
             self.stamp, _) = struct.unpack(">BBBBIiIQQ", raw)
        elif self.type == CT_DELETE:
            self.order_id = struct.unpack(">I", raw[4:8])[0]
        elif self.type == CT_INTERVAL:
            (_, self.flags, self.interval, self.count, _, self.last_seq,
             _) = struct.unpack(">BB2xIIIQQ", raw)
        elif self.type == CT_STATUS:
            (_, self.code, self.gaps, self.gap_first, self.gap_lost,
             _) = struct.unpack(">BB2xIQQQ", raw)

    def describe(self):
        names = {CT_ADD: "add", CT_REPLACE: "replace", CT_REDUCE: "reduce", CT_DELETE: "delete",
                 CT_INTERVAL: "interval end", CT_STATUS: "status", CT_HEARTBEAT: "heartbeat"}
        name = names.get(self.type, "type 0x%02x" % self.type)
        if self.type in (CT_ADD, CT_REPLACE, CT_REDUCE):
            return "%s id=%d side=%d flags=%d price=%d qty=%d stamp=%d" % (
                name, self.order_id, self.side, self.flags, self.price, self.qty, self.stamp)
        if self.type == CT_DELETE:
            return "delete id=%d" % self.order_id
        if self.type == CT_INTERVAL:
            return "interval end %d flags=%d count=%d last_seq=%d" % (
                self.interval, self.flags, self.count, self.last_seq)
        if self.type == CT_STATUS:
            return "status code=%d gaps=%d first=%d lost=%d" % (
                self.code, self.gaps, self.gap_first, self.gap_lost)
        return name
