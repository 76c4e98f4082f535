from .feed import ip_value, mac_from_registers, multicast_mac

PARTITION_BASE = (0x0100, 0x0200)
COUNTER_OFFSET = 0x80

# PARTITION REGISTER OFFSETS
P_CTRL = 0x00
PARTITION_ID = 0x04
INTERVAL_CYCLES = 0x08
GAP_TIMEOUT_CYCLES = 0x0C
MAX_MSGS = 0x10
BID_BASE = 0x14
ASK_BASE = 0x18
IN_GROUP_A = 0x1C
IN_GROUP_B = 0x20
IN_UDP_PORT = 0x24
OUT_GROUP = 0x28
OUT_UDP_PORT = 0x2C
OUT_SRC_IP = 0x30
OUT_SRC_MAC_HI = 0x34
OUT_SRC_MAC_LO = 0x38
HEARTBEAT_CYCLES = 0x3C
OCC_THRESHOLD = 0x40
STASH_THRESHOLD = 0x44
PENDING_CAP = 0x48
SNAP_GROUP = 0x4C
SNAP_UDP_PORT = 0x50

# Counter word numbers, as in the RTL's shared definitions
COUNTERS = [
    "rxa_frames", "rxb_frames", "rxa_errors", "rxb_errors", "rxa_overflows", "rxb_overflows",
    "filtered", "duplicates", "gaps", "msgs_lost", "msgs_in", "protocol_errors", "unsupported",
    "live_orders", "occupancy", "stash_count", "stash_peak", "moves", "stall_cycles",
    "ecc_corrected", "ecc_fatal", "outside_ladder", "intervals", "pressure", "deferred",
    "slip_cycles", "conflated_msgs", "frames_out", "sram_busy", "core_cycles", "engine_busy",
    "insert_stalls",
]


def reset_values():
    values = {0x0000: 0x00010000, 0x0004: 0x4D424F31, 0x0008: 0, 0x0010: 0}
    for p, base in enumerate(PARTITION_BASE):
        values.update({
            base + P_CTRL: 1,
            base + PARTITION_ID: p,
            base + INTERVAL_CYCLES: 900000,
            base + GAP_TIMEOUT_CYCLES: 9000,
            base + MAX_MSGS: 45,
            base + BID_BASE: 100000,
            base + ASK_BASE: 96000,
            base + IN_GROUP_A: ip_value("239.1.0.%d" % p),
            base + IN_GROUP_B: ip_value("239.2.0.%d" % p),
            base + IN_UDP_PORT: 30000 + p,
            base + OUT_GROUP: ip_value("239.3.0.%d" % p),
            base + OUT_UDP_PORT: 31000 + p,
            base + OUT_SRC_IP: ip_value("10.0.0.%d" % (10 + p)),
            base + OUT_SRC_MAC_HI: 0x000002AA,
            base + OUT_SRC_MAC_LO: 0xBB000000 | p,
            base + HEARTBEAT_CYCLES: 90000000,
            base + OCC_THRESHOLD: 216900,
            base + STASH_THRESHOLD: 48,
            base + PENDING_CAP: 16384,
        })
    return values


def snapshot_reset_values():
    """Registers that only the upgrade image has. The shipping image reads them as 0."""
    values = {}
    for p, base in enumerate(PARTITION_BASE):
        values[base + SNAP_GROUP] = ip_value("239.4.0.%d" % p)
        values[base + SNAP_UDP_PORT] = 32000 + p
    return values


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def counter_address(partition, name):
    return PARTITION_BASE[partition] + COUNTER_OFFSET + 4 * COUNTERS.index(name)


class PartitionConfig:
    """Settings of one partition after the case's register writes."""

    def __init__(self, partition, writes=()):
        values = reset_values()
        values.update(snapshot_reset_values())
        for address, value in writes:
            values[address] = value & 0xFFFFFFFF
        base = PARTITION_BASE[partition]

        def reg(offset):
            return values[base + offset]

        self.partition = partition
        self.enabled = bool(reg(P_CTRL) & 1)
        self.partition_id = reg(PARTITION_ID) & 0xFFFF
        self.interval_cycles = reg(INTERVAL_CYCLES)
        self.gap_timeout_cycles = reg(GAP_TIMEOUT_CYCLES)
        self.max_msgs = reg(MAX_MSGS)
        self.bid_base = signed32(reg(BID_BASE))
        self.ask_base = signed32(reg(ASK_BASE))
        self.in_group = (reg(IN_GROUP_A), reg(IN_GROUP_B))
        self.in_port = reg(IN_UDP_PORT) & 0xFFFF
        self.out_group = reg(OUT_GROUP)
        self.out_port = reg(OUT_UDP_PORT) & 0xFFFF
        self.out_src_ip = reg(OUT_SRC_IP)
        self.out_src_mac = mac_from_registers(reg(OUT_SRC_MAC_HI), reg(OUT_SRC_MAC_LO))
        self.out_dst_mac = multicast_mac(self.out_group)
        self.heartbeat_cycles = reg(HEARTBEAT_CYCLES)
        self.pending_cap = reg(PENDING_CAP) & 0x3FFFF
        self.snap_group = reg(SNAP_GROUP)
        self.snap_port = reg(SNAP_UDP_PORT) & 0xFFFF

    def level(self, side, price):
        """Ladder index of a price and whether it lies outside the ladder."""
        index = self.bid_base - price if side == 0 else price - self.ask_base
        if index < 0:
            return 0, True
        if index > 4095:
            return 4095, True
        return index, False
