#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

# CLOCK DOMAINS
RX = ("p0_rxa_rxc", "p0_rxb_rxc", "p1_rxa_rxc", "p1_rxb_rxc")
CORE = ("clk_core",)
SRAM = ("clk_sram",)
TX = ("clk_tx",)
MGMT = ("clk50",)
PIN = ("pin",)
PLL = ("pll",)

SEQUENTIAL = ("TRELLIS_FF", "DP16KD", "IOLOGIC", "SIOLOGIC")
COMBINATIONAL = ("TRELLIS_COMB", "TRELLIS_RAMW")
CLOCK_PINS = ("CLK", "CLKA", "CLKB", "WCK", "ECLK")
SETTLE_NS = 5.0             # left to the first stage before the second samples it


class Crossing:
    def __init__(self, name, kind, sink, source_domains, sink_domains, instances,
                 source=None, width=None, flag=None, sources=1):
        self.name = name
        self.kind = kind
        self.sink = re.compile(sink)
        self.source = re.compile(source) if source else None
        self.source_domains = source_domains
        self.sink_domains = sink_domains
        self.instances = instances
        self.width = width              # bits per instance
        self.flag = flag                # level crossing that qualifies handshake data
        self.sources = sources          # foreign flops allowed into one first stage
        self.stages = kind in ("gray", "level", "input", "reset")


# The instance group of a pattern names one FIFO, handshake or line. The sink
# is matched on the cell name, which nextpnr takes from the flop's output net.
CROSSINGS = [
    # RX FRAME FIFOS, RX TO CORE
    Crossing("rx_frame_count", "gray", r"(?P<inst>part\[\d\]\.line\[\d\])\.fifo\.sync_frame\.meta", RX, CORE, 4, width=13),
    Crossing("rx_error_count", "gray", r"(?P<inst>part\[\d\]\.line\[\d\])\.fifo\.sync_error\.meta", RX, CORE, 4, width=4),
    Crossing("rx_overflow_count", "gray", r"(?P<inst>part\[\d\]\.line\[\d\])\.fifo\.sync_ovf\.meta", RX, CORE, 4, width=4),
    Crossing("rx_clear_ack", "level", r"(?P<inst>part\[\d\]\.line\[\d\])\.fifo\.sync_ack\.meta", RX, CORE, 4),
    Crossing("rx_want_clear", "level", r"(?P<inst>part\[\d\]\.line\[\d\])\.fifo\.sync_want\.meta", RX, CORE, 4, sources=2),
    Crossing("rx_up", "level", r"rx_up_sync\.meta", RX, CORE, 4),
    Crossing("rx_frame_memory", "memory", r"(?P<inst>part\[\d\]\.line\[\d\])\.fifo\.memory", RX, CORE, 4),

    # RX FRAME FIFOS, CORE TO RX
    Crossing("rx_read_pointer", "gray", r"(?P<inst>part\[\d\]\.line\[\d\])\.fifo\.sync_rd\.meta", CORE, RX, 4, width=13),
    Crossing("rx_clear_request", "level", r"(?P<inst>part\[\d\]\.line\[\d\])\.fifo\.sync_clear_req\.meta", CORE, RX, 4),

    # TX FRAME FIFOS, CORE TO TX
    Crossing("tx_frame_count", "gray", r"(?P<inst>part\[\d\])\.tx_fifo\.sync_frame\.meta", CORE, TX, 2, width=14),
    Crossing("tx_clear_request", "level", r"(?P<inst>part\[\d\])\.tx_fifo\.sync_req\.meta", CORE, TX, 2),
    Crossing("tx_frame_memory", "memory", r"(?P<inst>part\[\d\])\.tx_fifo\.slice", CORE, TX, 2),

    # TX FRAME FIFOS, TX TO CORE
    Crossing("tx_read_pointer", "gray", r"(?P<inst>part\[\d\])\.tx_fifo\.sync_rd\.meta", TX, CORE, 2, width=14),
    Crossing("tx_clear_ack", "level", r"(?P<inst>part\[\d\])\.tx_fifo\.sync_ack\.meta", TX, CORE, 2),
    Crossing("tx_want_clear", "level", r"(?P<inst>part\[\d\])\.tx_fifo\.sync_want\.meta", TX, CORE, 2, sources=2),

    # SETTINGS, MGMT TO CORE
    Crossing("config_request", "level", r"management\.(?P<inst>p[01])_crossing\.req_sync", MGMT, CORE, 2),
    Crossing("config_acknowledge", "level", r"management\.(?P<inst>p[01])_crossing\.ack_sync", CORE, MGMT, 2),
    Crossing("config_data", "handshake", r".", MGMT, CORE, 2,
             source=r"management\.(?P<inst>p[01])_crossing\.shadow", flag="config_request"),

    # COUNTER SAMPLES, MGMT AND CORE
    Crossing("counter_request", "level", r"management\.counters\.req_sync(?P<inst>)", MGMT, CORE, 1),
    Crossing("counter_acknowledge", "level", r"management\.counters\.ack_sync(?P<inst>)", CORE, MGMT, 1),
    Crossing("counter_select", "handshake", r"management\.counters\.pick(?P<inst>)", MGMT, CORE, 1,
             source=r"management\.counters\.select_", flag="counter_request"),
    Crossing("counter_value", "handshake", r"management\.counters\.value(?P<inst>)", CORE, MGMT, 1,
             source=r"management\.counters\.sample", flag="counter_acknowledge"),

    # LINK SUPERVISION, RX TO MGMT
    Crossing("frame_toggle", "level", r"management\.supervisor\.rx_line\[\d\]\.toggle_sync", RX, MGMT, 4),
    Crossing("clock_presence", "level", r"rx_clock\[\d\]\.monitor\.sync_level\.meta", RX, MGMT, 4),

    # PLLS AND RESETS
    Crossing("pll_lock", "level", r"clocks\.(?P<inst>core|tx)_lock_sync", PLL, MGMT, 2),
    Crossing("domain_reset", "reset", r"(?!clocks\.(mgmt_sync|rst_mgmt))", MGMT, CORE + TX + RX, 6, source=r"clocks\.(hold|core_hold)"),
    Crossing("board_reset", "reset", r"clocks\.(?P<inst>)(mgmt_sync|rst_mgmt)", PIN, MGMT, 1),
    Crossing("sram_clock_enable", "phase", r"(?P<inst>s[01])_clk\$tr_io\$IOL", CORE, SRAM, 2),

    # ASYNCHRONOUS INPUTS
    Crossing("spi_inputs", "input", r"management\.spi\.(?P<inst>sck|cs_n|mosi)_sync", PIN, MGMT, 3),
    Crossing("phy_interrupt", "input", r"management\.phy_int_sync(?P<inst>[01])", PIN, MGMT, 2),
    Crossing("mdio_input", "input", r"management\.mdio\.mdio_sync(?P<inst>[01])", PIN, MGMT, 2),

    # SOURCE-SYNCHRONOUS PINS, TIMED BY THE INTERFACE BUDGETS
    Crossing("rgmii_receive", "interface", r"(?P<inst>p[01]_rx[ab])_(rxd\[\d\]|rx_ctl)\$tr_io\$IOL", PIN, RX, 4),
    Crossing("sram_data_in", "interface", r"(?P<inst>sram[01])\.lane\[\d+\]\.pad\$IOL", PIN, CORE, 2),
]


def fail(message):
    print("cdc_bounds: FAIL: " + message)
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    cut = [m.start() for m in re.finditer(r"(?<!\\)/", text)]
    if not cut:
        raise ValueError(text)
    return unescape(text[:cut[-1]]), text[cut[-1] + 1:]


def triple(text):
    low, _, high = text.strip("()").split(":")
    return float(low) / 1000.0, float(high) / 1000.0


# ROUTED DELAYS
def read_sdf(path):
    wires = {}
    arcs = {}
    checks = {}
    cell = None
    pattern_wire = re.compile(r"^\(INTERCONNECT (\S+) (\S+) (\([\d.:]+\)) \([\d.:]+\)\)$")
    pattern_arc = re.compile(r"^\(IOPATH (\S+) (\S+) (\([\d.:]+\)) \([\d.:]+\)\)$")
    pattern_check = re.compile(r"^\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \(posedge (\S+)\) (\([\d.:]+\)) (\([\d.:]+\))\)$")
    pattern_instance = re.compile(r"^\(INSTANCE ?(.*)\)$")
    framing = ("(DELAYFILE", "(SDFVERSION", "(DESIGN", "(VENDOR", "(PROGRAM", "(DIVIDER", "(CELL",
               "(CELLTYPE", "(DELAY", "(ABSOLUTE", "(TIMINGCHECK", ")")
    timescale = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("(TIMESCALE"):
                timescale = line
            elif line.startswith("(INTERCONNECT"):
                match = pattern_wire.match(line)
                if not match:
                    fail("%s:%d: unparsed line: %s" % (path, number, line))
                wires[split_pin(match.group(1)) + split_pin(match.group(2))] = triple(match.group(3))
            elif line.startswith("(INSTANCE"):
                cell = unescape(pattern_instance.match(line).group(1))
            elif line.startswith("(IOPATH"):
                match = pattern_arc.match(line)
                if not match:
                    fail("%s:%d: unparsed line: %s" % (path, number, line))
                arcs[(cell, match.group(1), match.group(2))] = triple(match.group(3))
            elif line.startswith("(SETUPHOLD"):
                match = pattern_check.match(line)
                if not match:
                    fail("%s:%d: unparsed line: %s" % (path, number, line))
                setup = triple(match.group(3))[1]
                hold = triple(match.group(4))[1]
                key = (cell, match.group(1))
                previous = checks.get(key, (0.0, 0.0))
                checks[key] = (max(previous[0], setup), max(previous[1], hold))
            elif line and line.split()[0] not in framing:
                fail("%s:%d: unparsed line: %s" % (path, number, line))
    if timescale != "(TIMESCALE 1ps)":
        fail("%s: expected a TIMESCALE of 1ps, found %s" % (path, timescale))
    if not wires:
        fail("%s holds no routed delays" % path)
    return wires, arcs, checks


def read_periods(lpf):
    periods = {}
    with open(lpf) as handle:
        for line in handle:
            match = re.match(r'\s*FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHZ', line, re.I)
            if match:
                periods[match.group(1)] = 1000.0 / float(match.group(2))
    if not periods:
        fail("no FREQUENCY line in %s" % lpf)
    return periods


# NETLIST
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            design = json.load(handle)
        top = [m for m in design["modules"].values() if "top" in m.get("attributes", {})]
        module = top[0] if top else design["modules"].get("top")
        if module is None:
            fail("no top module in %s" % path)
        self.cells = module["cells"]
        self.routed = str(module.get("settings", {}).get("route", "0")).strip().lstrip("0") == "1"
        self.names = {}
        for name, entry in module["netnames"].items():
            for index, bit in enumerate(entry["bits"]):
                if isinstance(bit, str):
                    continue
                label = name if len(entry["bits"]) == 1 else "%s[%d]" % (name, index)
                hidden = entry.get("hide_name", 0)
                if bit not in self.names or (self.names[bit][1] and not hidden):
                    self.names[bit] = (label, hidden)
        self.driver = {}
        self.loads = defaultdict(list)
        for cell_name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if not bits or isinstance(bits[0], str):
                    continue
                if cell["port_directions"][port] == "output":
                    self.driver[bits[0]] = (cell_name, port)
                else:
                    self.loads[bits[0]].append((cell_name, port))
        self.domains_memo = {}

    def net(self, cell, port):
        bits = self.cells[cell]["connections"].get(port)
        if not bits or isinstance(bits[0], str):
            return None
        return bits[0]

    def clock(self, cell, port):
        bit = self.net(cell, port)
        if bit is None:
            return None
        name = self.names[bit][0]
        return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")

    def sink_domain(self, cell, port):
        entry = self.cells[cell]
        kind = entry["type"]
        if kind == "DP16KD":
            return self.clock(cell, "CLKA" if re.match(r"(AD|DI|CS)A|CEA|WEA|OCEA|RSTA", port) else "CLKB")
        if kind == "TRELLIS_COMB":
            return self.clock(cell, "WCK")
        return self.clock(cell, "CLK")

    def source_domain(self, cell, port):
        kind = self.cells[cell]["type"]
        if kind == "TRELLIS_FF" or kind in ("IOLOGIC", "SIOLOGIC"):
            return self.clock(cell, "CLK")
        if kind == "DP16KD":
            return self.clock(cell, "CLKA" if port.startswith("DOA") else "CLKB")
        if kind == "TRELLIS_IO":
            return "pin"
        if kind == "EHXPLLL" and port == "LOCK":
            return "pll"
        if kind in ("DCCA", "EHXPLLL"):
            return "clock"
        return None

    def is_async(self, cell, port):
        entry = self.cells[cell]
        return entry["type"] == "TRELLIS_FF" and port == "LSR" and entry["parameters"].get("SRMODE") == "ASYNC"

    def domains(self, bit):
        # Clock domains of the flops and pins in the fan-in cone of a net.
        if bit in self.domains_memo:
            return self.domains_memo[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.domains_memo:
                stack.pop()
                continue
            if current not in self.driver:
                self.domains_memo[current] = frozenset()
                stack.pop()
                continue
            cell, port = self.driver[current]
            entry = self.cells[cell]
            if entry["type"] not in COMBINATIONAL:
                domain = self.source_domain(cell, port)
                self.domains_memo[current] = frozenset([domain]) if domain else frozenset()
                stack.pop()
                continue
            inputs = [bits[0] for name, bits in entry["connections"].items()
                      if entry["port_directions"][name] == "input" and name not in CLOCK_PINS
                      and bits and not isinstance(bits[0], str)]
            waiting = [b for b in inputs if b not in self.domains_memo]
            if waiting:
                stack.extend(waiting)
                continue
            found = set()
            for b in inputs:
                found |= self.domains_memo[b]
            if entry["parameters"].get("MODE") == "DPRAM":
                found.add(self.clock(cell, "WCK"))
            self.domains_memo[current] = frozenset(found)
            stack.pop()
        return self.domains_memo[bit]


# PATHS
class Timer:
    def __init__(self, netlist, wires, arcs, checks):
        self.netlist = netlist
        self.wires = wires
        self.arcs = arcs
        self.checks = checks
        self.memo = {}

    def wire(self, driver, load):
        key = driver + load
        if key not in self.wires:
            fail("no routed delay for %s.%s -> %s.%s" % (driver + load))
        return self.wires[key]

    def launch(self, cell, port):
        kind = self.netlist.cells[cell]["type"]
        if kind in ("TRELLIS_IO", "EHXPLLL", "DCCA"):
            return (0.0, 0.0)
        for clock in CLOCK_PINS:
            if (cell, clock, port) in self.arcs:
                return self.arcs[(cell, clock, port)]
        fail("no clock-to-output delay for %s.%s" % (cell, port))

    def arrivals(self, bit, load, foreign):
        """{(source cell, port): (min, max, logic levels)} at the load pin."""
        netlist = self.netlist
        cell, port = netlist.driver[bit]
        low, high = self.wire((cell, port), load)
        result = {}
        for source, (a, b, levels) in self.output(cell, port, foreign).items():
            result[source] = (a + low, b + high, levels)
        return result

    def output(self, cell, port, foreign):
        key = (cell, port, foreign)
        if key in self.memo:
            return self.memo[key]
        netlist = self.netlist
        entry = netlist.cells[cell]
        result = {}
        if entry["type"] not in COMBINATIONAL:
            if netlist.source_domain(cell, port) in foreign:
                low, high = self.launch(cell, port)
                result[(cell, port)] = (low, high, 0)
        else:
            for name, bits in entry["connections"].items():
                if entry["port_directions"][name] != "input" or not bits or isinstance(bits[0], str):
                    continue
                through = self.arcs.get((cell, name, port))
                if through is None or not (netlist.domains(bits[0]) & foreign):
                    continue
                for source, (a, b, levels) in self.arrivals(bits[0], (cell, name), foreign).items():
                    low, high = a + through[0], b + through[1]
                    if source in result:
                        old = result[source]
                        result[source] = (min(old[0], low), max(old[1], high),
                                          levels + 1 if high > old[1] else old[2])
                    else:
                        result[source] = (low, high, levels + 1)
        self.memo[key] = result
        return result


def pll_lag(netlist, launch_clock, capture_clock):
    """Capture edge after the launch edge, in ns, for two outputs of one PLL."""
    outputs = {}
    for name, cell in netlist.cells.items():
        if cell["type"] != "EHXPLLL":
            continue
        for port in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
            bit = netlist.net(name, port)
            if bit is not None:
                outputs[netlist.names[bit][0]] = (cell["parameters"], port)
    if launch_clock not in outputs or capture_clock not in outputs:
        fail("%s and %s are not outputs of one PLL" % (launch_clock, capture_clock))

    def phase(clock):
        parameters, port = outputs[clock]
        value = lambda key: int(str(parameters.get(port + key, "0")).strip(), 2)
        return value("_DIV"), value("_CPHASE") + value("_FPHASE") / 8.0

    launch_divider, launch_phase = phase(launch_clock)
    capture_divider, capture_phase = phase(capture_clock)
    if outputs[launch_clock][0] is not outputs[capture_clock][0] or launch_divider != capture_divider:
        fail("%s and %s do not share a PLL and divider" % (launch_clock, capture_clock))
    return launch_divider, capture_phase - launch_phase


# CHECKS
def main():
    parser = argparse.ArgumentParser(description="Check every clock crossing of a routed netlist against its bound.")
    parser.add_argument("routed", help="routed netlist written by nextpnr-ecp5 --write")
    parser.add_argument("out", help="folder for the delay file and the crossing table")
    parser.add_argument("--lpf", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "constraints", "mbo.lpf"))
    parser.add_argument("--sdf", help="delay file already written from this netlist")
    parser.add_argument("--derate", type=float, default=1.0, help="factor on every routed delay")
    parser.add_argument("--log", help="nextpnr log of the route, whose cross-domain paths must agree")
    args = parser.parse_args()

    if not os.path.isfile(args.routed):
        fail("no routed netlist %s" % args.routed)
    if not os.path.isfile(args.lpf):
        fail("no constraint file %s" % args.lpf)
    os.makedirs(args.out, exist_ok=True)
    periods = read_periods(args.lpf)
    netlist = Netlist(args.routed)
    if not netlist.routed:
        fail("%s is not a routed netlist" % args.routed)

    # nextpnr analyses no timing when it loads a routed netlist without
    # routing it, and routing it again fails on the global clocks. Its delay
    # file carries the routed delay of every net arc, so it is written instead.
    sdf = args.sdf
    if sdf is None:
        sdf = os.path.join(args.out, "routed.sdf")
        log = os.path.join(args.out, "sdf.log")
        if os.path.exists(sdf):
            os.remove(sdf)
        command = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
                   "--json", args.routed, "--lpf", args.lpf, "--no-place", "--no-route",
                   "--sdf", sdf, "--log", log]
        try:
            status = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode
        except OSError as error:
            fail("cannot run nextpnr-ecp5: %s" % error)
        if status != 0 or not os.path.isfile(sdf):
            fail("nextpnr-ecp5 wrote no delay file, see %s" % log)
    if not os.path.isfile(sdf):
        fail("no delay file %s" % sdf)

    wires, arcs, checks = read_sdf(sdf)
    if args.derate != 1.0:
        scale = lambda table: {k: (v[0] * args.derate, v[1] * args.derate) for k, v in table.items()}
        wires, arcs = scale(wires), scale(arcs)
    timer = Timer(netlist, wires, arcs, checks)
    for clock in set(RX + CORE + SRAM + TX + MGMT):
        if clock not in periods:
            fail("no period for %s in %s" % (clock, args.lpf))

    # Every load pin whose fan-in cone holds a flop or pin of another domain
    found = []
    for cell_name, cell in netlist.cells.items():
        kind = cell["type"]
        is_ram = kind == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM"
        if kind not in SEQUENTIAL and not is_ram:
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "input" or port in CLOCK_PINS:
                continue
            if not bits or isinstance(bits[0], str) or bits[0] not in netlist.driver:
                continue
            if is_ram and not re.match(r"WD|WAD|WRE", port):
                continue
            domain = netlist.sink_domain(cell_name, port)
            foreign = netlist.domains(bits[0]) - {domain}
            if foreign:
                found.append((cell_name, port, domain, frozenset(foreign)))

    # Block RAMs written in one domain and read in another
    memories = []
    for cell_name, cell in netlist.cells.items():
        if cell["type"] == "DP16KD":
            write, read = netlist.clock(cell_name, "CLKA"), netlist.clock(cell_name, "CLKB")
            if write != read:
                memories.append((cell_name, write, read))

    problems = []
    listed = defaultdict(list)

    def entry_for(cell, source_cells, foreign):
        for crossing in CROSSINGS:
            if crossing.kind == "memory":
                continue
            match = crossing.sink.match(cell)
            if not match:
                continue
            if crossing.source:
                hits = [crossing.source.match(s) for s in source_cells]
                if not any(hits):
                    continue
                groups = [h.groupdict().get("inst") for h in hits if h]
                instance = groups[0] if groups[0] is not None else match.groupdict().get("inst")
            else:
                instance = match.groupdict().get("inst")
            if instance is None:
                instance = netlist.clock(cell, "CLK") if crossing.kind == "reset" else "/".join(sorted(foreign))
            return crossing, instance
        return None, None

    for cell, port, domain, foreign in found:
        paths = timer.arrivals(netlist.net(cell, port), (cell, port), foreign)
        if not paths:
            problems.append("%s.%s has a %s source but no timed path" % (cell, port, "/".join(sorted(foreign))))
            continue
        crossing, instance = entry_for(cell, [s[0] for s in paths], foreign)
        if crossing is None:
            problems.append("unlisted crossing %s -> %s.%s (%s)" % (
                ", ".join(sorted("%s.%s" % s for s in paths)), cell, port, "/".join(sorted(foreign))))
            continue
        listed[crossing.name].append((instance, cell, port, domain, foreign, paths))

    for cell, write, read in memories:
        for crossing in CROSSINGS:
            match = crossing.sink.match(cell) if crossing.kind == "memory" else None
            if match:
                listed[crossing.name].append((match.group("inst"), cell, "CLKA", read, frozenset([write]), {}))
                break
        else:
            problems.append("unlisted block RAM crossing %s, written on %s and read on %s" % (cell, write, read))

    # Bounds
    rows = []
    flags = {}
    for crossing in CROSSINGS:
        entries = listed.get(crossing.name, [])
        if not entries:
            problems.append("%s: not found in the netlist" % crossing.name)
            continue
        instances = defaultdict(list)
        for entry in entries:
            instances[entry[0]].append(entry)
        if len(instances) != crossing.instances:
            problems.append("%s: %d instances, expected %d (%s)" % (
                crossing.name, len(instances), crossing.instances, ", ".join(sorted(map(str, instances)))))

        for instance, members in sorted(instances.items(), key=lambda item: str(item[0])):
            sink_domains = set()
            low = high = None
            levels = 0
            for _, cell, port, domain, foreign, paths in members:
                sink_domains.add(domain)
                if not set(foreign) <= set(crossing.source_domains):
                    problems.append("%s %s: %s.%s has sources in %s" % (
                        crossing.name, instance, cell, port, "/".join(sorted(foreign))))
                if domain not in crossing.sink_domains:
                    problems.append("%s %s: %s.%s is clocked by %s" % (crossing.name, instance, cell, port, domain))
                if len(foreign) > 1:
                    problems.append("%s %s: %s.%s mixes %s" % (crossing.name, instance, cell, port, "/".join(sorted(foreign))))
                if crossing.kind == "gray" and (len(paths) != 1 or max(p[2] for p in paths.values()) > 0):
                    problems.append("%s %s: %s.%s is not driven by one flop without logic" % (
                        crossing.name, instance, cell, port))
                if crossing.kind in ("level", "input") and len(paths) > crossing.sources:
                    problems.append("%s %s: %s.%s is reached from %d flops, at most %d allowed" % (
                        crossing.name, instance, cell, port, len(paths), crossing.sources))
                pin_setup = checks.get((cell, port))
                if pin_setup is None and crossing.kind in ("gray", "level", "handshake", "phase", "reset"):
                    problems.append("%s %s: no setup figure for %s.%s" % (crossing.name, instance, cell, port))
                    pin_setup = (0.0, 0.0)
                pin_setup = pin_setup or (0.0, 0.0)
                for a, b, depth in paths.values():
                    b += pin_setup[0]
                    if high is None or b > high:
                        high, levels = b, depth
                    low = a if low is None else min(low, a)
                if crossing.kind in ("level", "input", "reset") and crossing.flag is None:
                    flags[(crossing.name, instance)] = (low, checks.get((cell, port), (0.0, 0.0))[1])

            bits = len(members)
            destination = sorted(sink_domains)[0]
            period = periods.get(destination)
            fastest = min([periods[d] for d in sink_domains | set().union(*[m[4] for m in members]) if d in periods])
            bound = None
            measure = high
            note = ""
            if crossing.kind == "gray":
                if crossing.width and bits != crossing.width:
                    problems.append("%s %s: %d bits, expected %d" % (crossing.name, instance, bits, crossing.width))
                skew = high - low
                bound = fastest
                note = "skew %.2f" % skew
                if skew >= bound:
                    problems.append("%s %s: skew %.2f ns, bound %.2f ns" % (crossing.name, instance, skew, bound))
            elif crossing.kind in ("level", "reset"):
                bound = period
            elif crossing.kind == "handshake":
                flag = flags.get((crossing.flag, instance))
                if flag is None:
                    problems.append("%s %s: no %s crossing to qualify it" % (crossing.name, instance, crossing.flag))
                    continue
                bound = flag[0] - flag[1] + 2 * period
                note = "%d bits" % bits
            elif crossing.kind == "phase":
                source_clock = sorted(set().union(*[m[4] for m in members]))[0]
                divider, lag = pll_lag(netlist, source_clock, destination)
                bound = periods[destination] * (lag % divider) / divider
                note = "capture %.2f ns after launch" % bound
            elif crossing.kind == "memory":
                measure = None
                note = "%d block RAMs, ordered by the frame count" % bits
            elif crossing.kind in ("input", "interface"):
                note = "pin, no bound"

            if bound is not None and measure is not None and measure > bound:
                problems.append("%s %s: %.2f ns, bound %.2f ns" % (crossing.name, instance, measure, bound))

            # second stage of a synchronizer
            settle = None
            if crossing.stages:
                first = [m[1] for m in members]
                if crossing.kind == "reset":
                    # The first stage feeds another flop of the synchronizer
                    # and is not fed by one; a later stage is not bounded.
                    chain = [c for c in first if any(
                        l[0] in first and l[0] != c and l[1] in ("M", "DI")
                        for l in netlist.loads[netlist.net(c, "Q")])]
                    fed = lambda c: any(
                        netlist.driver.get(netlist.net(c, p), (None,))[0] in first
                        for p in ("M", "DI"))
                    first = [c for c in chain if not fed(c)]
                if not first:
                    problems.append("%s %s: no first-stage flop feeds a second" % (crossing.name, instance))
                for cell in first:
                    loads = netlist.loads[netlist.net(cell, "Q")]
                    if len(loads) != 1 or loads[0][1] not in ("M", "DI") or \
                            netlist.cells[loads[0][0]]["type"] != "TRELLIS_FF" or \
                            netlist.clock(loads[0][0], "CLK") != netlist.clock(cell, "CLK"):
                        problems.append("%s %s: %s drives %s, not one second-stage flop" % (
                            crossing.name, instance, cell, ", ".join("%s.%s" % l for l in loads) or "nothing"))
                        continue
                    launch = timer.launch(cell, "Q")[1]
                    wire = timer.wire((cell, "Q"), loads[0])[1]
                    stage = launch + wire + checks.get(loads[0], (0.0, 0.0))[0]
                    settle = stage if settle is None else max(settle, stage)
                limit = periods[netlist.clock(first[0], "CLK")] - SETTLE_NS if first else None
                if settle is not None and settle > limit:
                    problems.append("%s %s: second stage reached after %.2f ns, bound %.2f ns" % (
                        crossing.name, instance, settle, limit))

            rows.append({
                "crossing": crossing.name, "kind": crossing.kind, "instance": instance or "-",
                "from": "/".join(sorted(set().union(*[m[4] for m in members]))),
                "to": "/".join(sorted(sink_domains)), "bits": bits,
                "min_ns": low, "max_ns": measure, "levels": levels, "bound_ns": bound,
                "settle_ns": settle, "note": note,
            })

    # Agreement with the router's own cross-domain report
    if args.log:
        if args.derate != 1.0:
            fail("--log needs the routed delays as written, without --derate")
        try:
            with open(args.log, errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            fail("cannot read %s: %s" % (args.log, error))
        clean = lambda name: name.replace("posedge ", "").replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
        reported = {}
        for block in re.finditer(r"Critical path report for cross-domain path '([^']+)' -> '([^']+)':\n(.*?)\n\n", text, re.S):
            totals = re.findall(r"^Info:\s+\S+\s+[\d.]+\s+([\d.]+) ", block.group(3), re.M)
            if not totals:
                fail("%s: unparsed cross-domain report %s -> %s" % (args.log, block.group(1), block.group(2)))
            reported[(clean(block.group(1)), clean(block.group(2)))] = float(totals[-1])
        if not reported:
            fail("%s has no cross-domain path report" % args.log)
        measured = defaultdict(float)
        for row in rows:
            if row["max_ns"] is None or row["kind"] in ("input", "interface") or row["from"] in ("pin", "pll"):
                continue
            key = (row["from"], row["to"])
            measured[key] = max(measured[key], row["max_ns"])
        for key, value in sorted(reported.items()):
            if "<async>" in key:
                continue
            if key not in measured:
                problems.append("router reports %s -> %s (%.2f ns), no crossing measured there" % (key + (value,)))
            elif abs(measured[key] - value) > 0.011:
                problems.append("%s -> %s: router %.2f ns, measured %.2f ns" % (key + (value, measured[key])))
            else:
                print("router agrees on %s -> %s: %.2f ns" % (key + (value,)))
        for key in sorted(set(measured) - set(reported)):
            problems.append("measured %s -> %s, router reports no such path" % key)

    # Report
    table = os.path.join(args.out, "crossings.json")
    with open(table, "w") as handle:
        json.dump({"routed": os.path.abspath(args.routed), "derate": args.derate,
                   "rows": rows, "problems": problems}, handle, indent=1)
    number = lambda value: "-" if value is None else "%.2f" % value
    print("%-20s %-9s %-16s %-10s %-10s %4s %6s %6s %3s %7s %7s  %s" % (
        "crossing", "kind", "instance", "from", "to", "bits", "min", "max", "lut", "bound", "stage2", "note"))
    for row in rows:
        print("%-20s %-9s %-16s %-10s %-10s %4d %6s %6s %3d %7s %7s  %s" % (
            row["crossing"], row["kind"], row["instance"], row["from"], row["to"], row["bits"],
            number(row["min_ns"]), number(row["max_ns"]), row["levels"], number(row["bound_ns"]),
            number(row["settle_ns"]), row["note"]))
    print("%d crossing kinds, %d instances, %d load pins checked" % (
        len(CROSSINGS), len(rows), sum(row["bits"] for row in rows)))
    if problems:
        for problem in problems:
            print("cdc_bounds: FAIL: " + problem)
        sys.exit(1)
    print("cdc_bounds: every crossing found and within its bound")


if __name__ == "__main__":
    main()
