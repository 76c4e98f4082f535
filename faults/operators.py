"""Fault operators: each takes one line and returns the faulty line, or None if it does not apply."""

import re

CONDITION = re.compile(r"\bif\s*\((.*)\)\s*(begin)?\s*(//.*)?$")
EQUALITY = re.compile(r"(?<![=!<>])(==|!=)(?!=)")
LOGIC = re.compile(r"&&|\|\|")
LITERAL = re.compile(r"(?<![\w'\[:])(\d+)'d(\d+)\b|(?<![\w'.\[:])(\d+)(?![\w'.:\]])")
ASSIGN = re.compile(r"^(\s*(?:assign\s+)?[\w\[\]:.+]+\s*(?:<=|(?<![=!<>])=)(?!=)\s*)([^;]+);(.*)$")
IOTYPE = re.compile(r"IO_TYPE\s*=\s*LVCMOS(25|33)")
SITE = re.compile(r'(LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")([A-Z]+\d+)(")')
FREQUENCY = re.compile(r"(FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([\d.]+)(\s*MHZ)", re.I)
FLOW_OPTION = re.compile(r"--speed\s+8|--85k|CABGA554|-nowidelut")


def negate_condition(line):
    match = CONDITION.search(line)
    if not match or "else" in line[:match.start()]:
        return None
    return line[:match.start(1)] + "!(" + match.group(1) + ")" + line[match.end(1):]


def swap_equality(line):
    match = EQUALITY.search(line)
    if not match or line.lstrip().startswith("//"):
        return None
    other = "!=" if match.group(1) == "==" else "=="
    return line[:match.start()] + other + line[match.end():]


def swap_logic(line):
    match = LOGIC.search(line)
    if not match or line.lstrip().startswith("//"):
        return None
    other = "||" if match.group(0) == "&&" else "&&"
    return line[:match.start()] + other + line[match.end():]


def off_by_one(line):
    code = line.split("//")[0]
    if re.match(r"\s*(input|output|inout|wire|reg|localparam|parameter|integer|`)", code):
        return None
    match = LITERAL.search(code)
    if not match:
        return None
    if match.group(1):
        value = "%s'd%d" % (match.group(1), int(match.group(2)) + 1)
    else:
        value = str(int(match.group(3)) + 1)
    return line[:match.start()] + value + line[match.end():]


def stuck_at_zero(line):
    code = line.split("//")[0]
    if re.match(r"\s*(input|output|inout|wire|reg|localparam|parameter|integer|for\b|`)", code):
        return None
    match = ASSIGN.match(code.rstrip("\n"))
    if not match or match.group(2).strip() in ("0", "'0", "1'b0"):
        return None
    return match.group(1) + "'0;" + match.group(3) + "\n"


def lpf_iotype(line):
    match = IOTYPE.search(line)
    if not match:
        return None
    other = "33" if match.group(1) == "25" else "25"
    return line[:match.start(1)] + other + line[match.end(1):]


def lpf_site(line):
    match = SITE.search(line)
    if not match:
        return None
    pin = match.group(2)
    number = int(re.sub(r"\D", "", pin))
    letters = re.sub(r"\d", "", pin)
    moved = "%s%d" % (letters, number + 1 if number < 20 else number - 1)
    return line[:match.start(2)] + moved + line[match.end(2):]


def lpf_frequency(line):
    match = FREQUENCY.search(line)
    if not match:
        return None
    halved = "%g" % (float(match.group(2)) / 2)
    return line[:match.start(2)] + halved + line[match.end(2):]


def drop_line(line):
    if not re.search(r"^\s*(LOCATE|IOBUF|FREQUENCY)\b", line):
        return None
    return ""


def flow_option(line):
    match = FLOW_OPTION.search(line)
    if not match:
        return None
    replacement = {"--speed 8": "--speed 6", "--85k": "--45k", "CABGA554": "CABGA381", "-nowidelut": ""}
    token = re.sub(r"\s+", " ", match.group(0))
    return line[:match.start()] + replacement[token] + line[match.end():]


RTL_OPERATORS = {
    "negate-condition": negate_condition,
    "swap-equality": swap_equality,
    "swap-logic": swap_logic,
    "off-by-one": off_by_one,
    "stuck-at-zero": stuck_at_zero,
}

CONSTRAINT_OPERATORS = {
    "lpf-iotype": lpf_iotype,
    "lpf-site": lpf_site,
    "lpf-frequency": lpf_frequency,
    "drop-line": drop_line,
}

FLOW_OPERATORS = {
    "flow-option": flow_option,
}

ALL = dict(RTL_OPERATORS, **CONSTRAINT_OPERATORS, **FLOW_OPERATORS)
