"""Draw the placement of a routed nextpnr-ecp5 JSON as a small PNG, one colour per design unit."""

import json
import re
import struct
import sys
import zlib

# UNIT COLOURS
# The first matching prefix of a cell's hierarchical name picks its colour.
UNITS = [
    ("part[0].u_engine", (214, 39, 40)),
    ("part[1].u_engine", (255, 152, 150)),
    ("part[0].u_publisher", (31, 119, 180)),
    ("part[1].u_publisher", (174, 199, 232)),
    ("part[0].u_arbiter", (44, 160, 44)),
    ("part[1].u_arbiter", (152, 223, 138)),
    ("part[0].u_sram", (148, 103, 189)),
    ("part[1].u_sram", (197, 176, 213)),
    ("", (127, 127, 127)),
]
SCALE = 5


def unit_colour(name):
    for prefix, colour in UNITS:
        if prefix and re.sub(r"\.pipeline", "", name).startswith(prefix):
            return colour
        if not prefix:
            return colour


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[y] for value in pixel)
                    for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    routed, out = sys.argv[1], sys.argv[2]
    cells = json.load(open(routed))["modules"]
    cells = next(iter(cells.values()))["cells"]
    votes = {}
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            tile = (int(match.group(1)), int(match.group(2)))
            colour = unit_colour(name)
            votes.setdefault(tile, {}).setdefault(colour, 0)
            votes[tile][colour] += 1
    if not votes:
        sys.exit("no placed cells in " + routed)
    width = (max(x for x, _ in votes) + 1) * SCALE
    height = (max(y for _, y in votes) + 1) * SCALE
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for (x, y), counts in votes.items():
        colour = max(counts, key=counts.get)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour
    write_png(out, width, height, pixels)
    print("%s: %d tiles, %dx%d pixels" % (out, len(votes), width, height))


if __name__ == "__main__":
    main()
