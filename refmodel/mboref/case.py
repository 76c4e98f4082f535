import json
import os

from .arbiter import LineFrame
from .registers import P_CTRL, PARTITION_BASE, PartitionConfig

LINES = ("p0a", "p0b", "p1a", "p1b")


class CaseError(Exception):
    pass


def register_number(item):
    return int(item, 0) if isinstance(item, str) else int(item)


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise CaseError("cannot read %s: %s" % (path, error.strerror))
    except ValueError as error:
        raise CaseError("cannot parse %s: %s" % (path, error))


def read_frames(path, line_index, output=False):
    """Frames of a line file, or of a testbench output file when output is set."""
    frames = []
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CaseError("cannot read %s: %s" % (path, error.strerror))
    for number, row in enumerate(text.splitlines(), 1):
        if not row.strip():
            continue
        fields = row.split()
        try:
            if len(fields) != 3:
                raise ValueError("expected 3 fields")
            t_ns = int(fields[0])
            data = bytes.fromhex(fields[2])
            if output:
                if fields[1] not in ("0", "1"):
                    raise ValueError("fcs_ok must be 0 or 1")
                flags = fields[1]
            else:
                flags = set() if fields[1] == "." else set(fields[1].split(","))
                if flags - {"badfcs", "runt"}:
                    raise ValueError("unknown flags %s" % sorted(flags - {"badfcs", "runt"}))
        except ValueError as error:
            raise CaseError("%s:%d: %s" % (path, number, error))
        frames.append(LineFrame(t_ns, flags, data, line_index))
    return frames


class Case:
    def __init__(self, path):
        self.path = path
        spec = read_json(os.path.join(path, "case.json"))
        try:
            self.description = spec.get("description", "")
            self.run_us = spec["run_us"]
            self.registers = [(int(address), int(value)) for address, value in spec.get("registers", [])]
            self.events = list(spec.get("events", []))
            self.expect = dict(spec.get("expect", {}))
            self.joiners = int(spec.get("joiners", 0))
            self.fast_clear = spec.get("fast_clear", False)
            if not isinstance(self.fast_clear, bool):
                raise ValueError("fast_clear is not true or false")
            rx = spec.get("rx", {})
        except (KeyError, TypeError, ValueError) as error:
            raise CaseError("%s: malformed case.json (%s)" % (path, error))
        self.configs = [PartitionConfig(p, self.registers) for p in (0, 1)]
        self.lines = {}
        for name in LINES:
            entry = rx.get(name, {})
            file_name = entry.get("file")
            if file_name is None:
                self.lines[name] = []
                continue
            self.lines[name] = read_frames(os.path.join(path, file_name), LINES.index(name) % 2)

    def core_resets(self):
        return sorted(event["t_ns"] for event in self.events
                      if event.get("type") == "reset" and event.get("domain") in ("core", "board"))

    def restarts(self, partition):
        """Times after which a partition starts again at conflated sequence 1, each with its enable or None.

        A core or board reset restarts both partitions. A write of 0 to P_CTRL
        holds one partition in reset from its own time, and the next write of
        1 starts it again.
        """
        control = PARTITION_BASE[partition] + P_CTRL
        found = [(t_ns, None) for t_ns in self.core_resets()]
        disabled = None
        for event in sorted(self.events, key=lambda event: event["t_ns"]):
            if event.get("type") != "write" or register_number(event["address"]) != control:
                continue
            if not register_number(event["value"]) & 1:
                disabled = event["t_ns"] if disabled is None else disabled
            elif disabled is not None:
                found.append((disabled, event["t_ns"]))
                disabled = None
        return sorted(found, key=lambda restart: restart[0])
