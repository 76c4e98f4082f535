import json
import os

from .arbiter import LineFrame
from .registers import PartitionConfig

LINES = ("p0a", "p0b", "p1a", "p1b")


class CaseError(Exception):
    pass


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
