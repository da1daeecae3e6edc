"""Draw a unit map of a placed level as a PNG from the boxes that scripts/unit_map.tcl writes."""

import struct
import sys
import zlib

COLOURS = [(90, 90, 90), (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
           (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212), (0, 128, 128)]
MACRO = (40, 60, 40)


def png(width, height, rows):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")


def main(boxes_file, png_file, pixels_per_um):
    lines = open(boxes_file).read().split("\n")
    kind, die_x, die_y = lines[0].split()
    if kind != "die":
        sys.exit("unit_map.py: " + boxes_file + " has no die line")
    scale = float(pixels_per_um) / 1000.0
    width = int(int(die_x) * scale) + 1
    height = int(int(die_y) * scale) + 1
    rows = [[(0, 0, 0)] * width for _ in range(height)]

    # Macros first, then cells over them
    entries = [line.split() for line in lines[1:] if line]
    entries.sort(key=lambda words: words[0] != "M")
    for unit, x0, y0, x1, y1 in entries:
        colour = MACRO if unit == "M" else COLOURS[int(unit) % len(COLOURS)]
        left = int(int(x0) * scale)
        right = max(left + 1, int(int(x1) * scale))
        bottom = int(int(y0) * scale)
        top = max(bottom + 1, int(int(y1) * scale))
        for y in range(max(0, bottom), min(height, top)):
            row = rows[height - 1 - y]
            for x in range(max(0, left), min(width, right)):
                row[x] = colour
    open(png_file, "wb").write(png(width, height, rows))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: unit_map.py BOXES PNG PIXELS_PER_UM")
    main(*sys.argv[1:])
