#!/usr/bin/env python3
"""Pin placement of a routed level by port group, read from its final DEF.

    python3 scripts/pin_table.py build/tlsrx_top/final.def

Prints, for each port group, the edge and layer of its pins, their count and their span along the edge in um. The
groups are the top's interfaces of the integration notes; any other port (the lane's) is grouped by its name up to
the first underscore. A group whose pins lie on more than one edge or layer prints a row for each. Fails on a signal
pin without a placed position or a layer, or on a DEF whose PINS count differs from the pins read, so that no pin is
left out of the table silently.
"""

import re
import sys
from collections import OrderedDict

# Port groups of the integration notes, first match wins
GROUPS = [
    ("rx", r"rx_"),
    ("tx", r"tx_"),
    ("scan", r"scan_(in|out|en)\b"),
    ("jtag", r"jtag_"),
    ("test_mode", r"test_mode$"),
    ("clk", r"clk$"),
    ("rst_n", r"rst_n$"),
    ("cm_req", r"cm_req_"),
    ("cm_rsp", r"cm_rsp_"),
    ("ring", r"ring_"),
]


def group_of(name):
    for group, pattern in GROUPS:
        if re.match(pattern, name):
            return group
    return re.split(r"[_\[]", name)[0]


def read_pins(path):
    with open(path) as channel:
        text = channel.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        sys.exit("pin_table: %s has no UNITS, DIEAREA or PINS section" % path)
    scale = float(units.group(1))
    die = [int(v) / scale for v in die.groups()]
    entries = re.split(r"\n\s*- ", "\n" + section.group(2))[1:]
    if len(entries) != int(section.group(1)):
        sys.exit("pin_table: PINS says %s pins, %d read" % (section.group(1), len(entries)))
    pins = []
    for entry in entries:
        name = entry.split()[0]
        if "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not (layer and placed):
            sys.exit("pin_table: pin %s has no layer or placed position" % name)
        pins.append((name, layer.group(1), int(placed.group(1)) / scale, int(placed.group(2)) / scale))
    return die, pins


def edge_of(die, x, y):
    x0, y0, x1, y1 = die
    distance = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distance, key=distance.get)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    die, pins = read_pins(sys.argv[1])
    rows = OrderedDict()
    for name, layer, x, y in pins:
        group = group_of(name)
        edge = edge_of(die, x, y)
        along = y if edge in ("west", "east") else x
        rows.setdefault((group, edge, layer), []).append(along)
    print("Pins of %s: %d signal pins, die %.3f x %.3f um" % (sys.argv[1], len(pins), die[2] - die[0],
                                                                die[3] - die[1]))
    print("%-10s %-6s %-5s %5s  %s" % ("group", "edge", "layer", "pins", "span along the edge (um)"))
    for (group, edge, layer), values in sorted(rows.items(), key=lambda item: (item[0][1], min(item[1]))):
        axis = "y" if edge in ("west", "east") else "x"
        print("%-10s %-6s %-5s %5d  %s %.2f to %.2f" % (group, edge, layer, len(values), axis, min(values),
                                                       max(values)))


if __name__ == "__main__":
    main()
