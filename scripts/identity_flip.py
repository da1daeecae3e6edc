#!/usr/bin/env python3
"""Flips identity bits of a routed top in its DEF and netlist, by moving each bit's V1 via and swapping its cells."""

import argparse
import re
import sys

FIELDS = {
    "u_idcode_version.g_bit": 4,
    "u_idcode_manufacturer.g_bit": 11,
    "u_node_number.g_bit": 6,
    "u_id_revision.g_bit": 8,
}
CELL_PINS = {"u_high": "H", "u_low": "L"}
# The bar reaches this far past each pin's centre, as flow/identity_wires.tcl draws it
BAR_OVERHANG = 5


def fail(message):
    print(f"Identity flip: {message}")
    sys.exit(1)


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def all_bits():
    return [f"{field}[{index}]" for field, width in FIELDS.items() for index in range(width)]


def flip_def(text, bit):
    """The bit's net takes the other cell and the stub the cell of the old value; the via moves to the other pin."""
    name = def_name(bit)
    statements = {}
    for kind in ("bit", "stub"):
        pattern = re.compile(r"^    - " + re.escape(f"{name}.{kind}") + r" .*?;\n", re.M | re.S)
        found = pattern.findall(text)
        if len(found) != 1:
            fail(f"{bit}: {len(found)} statements for net {kind} in the DEF")
        statements[kind] = found[0]
    cells = {}
    for kind, statement in statements.items():
        found = re.findall(r"\( " + re.escape(name) + r"\.(u_high|u_low) ([HL]) \)", statement)
        if len(found) != 1 or CELL_PINS[found[0][0]] != found[0][1]:
            fail(f"{bit}: the {kind} net holds tie pins {found}")
        cells[kind] = found[0][0]
    if cells["bit"] == cells["stub"]:
        fail(f"{bit}: both nets are on {cells['bit']}")

    new = {}
    for kind, statement in statements.items():
        old_cell = cells[kind]
        new_cell = cells["stub" if kind == "bit" else "bit"]
        new[kind] = statement.replace(f"( {name}.{old_cell} {CELL_PINS[old_cell]} )",
                                      f"( {name}.{new_cell} {CELL_PINS[new_cell]} )")
    bars = re.findall(r"\+ FIXED M2 \( (\d+) (\d+) \) \( (\d+) \* \)", new["bit"])
    if len(bars) != 1:
        fail(f"{bit}: {len(bars)} fixed M2 bars on the bit's net, expected one")
    west, y, east = (int(value) for value in bars[0])
    pins = (west + BAR_OVERHANG, east - BAR_OVERHANG)
    vias = [int(x) for x in re.findall(r"NEW M1 \( (\d+) " + str(y) + r" \) VIA12", new["bit"]) if int(x) in pins]
    if len(vias) != 1:
        fail(f"{bit}: {len(vias)} vias on the bar at the pins {pins}, expected one")
    other = pins[1] if vias[0] == pins[0] else pins[0]
    new["bit"] = new["bit"].replace(f"NEW M1 ( {vias[0]} {y} ) VIA12", f"NEW M1 ( {other} {y} ) VIA12")
    if "+ FIXED" in new["stub"] or "+ ROUTED" in new["stub"]:
        fail(f"{bit}: the stub net has wire")
    for kind in statements:
        text = text.replace(statements[kind], new[kind])
    return text, cells["bit"], new_cell_of(cells["bit"])


def new_cell_of(cell):
    return "u_low" if cell == "u_high" else "u_high"


def flip_netlist(text, bit):
    lines = 0
    for cell, pin in CELL_PINS.items():
        pattern = re.compile(r"(\\" + re.escape(f"{bit}.{cell}") + r"  \(\." + pin + r"\(\\" + re.escape(bit)
                             + r"\.)(bit|stub)( \)\);)")
        found = pattern.findall(text)
        if len(found) != 1:
            fail(f"{bit}: {len(found)} netlist lines for {cell}")
        text = pattern.sub(lambda match: match.group(1) + ("stub" if match.group(2) == "bit" else "bit")
                           + match.group(3), text)
        lines += 1
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("bits", nargs="*", help="bits such as u_idcode_version.g_bit[0], or none for every bit")
    arguments = parser.parse_args()

    bits = arguments.bits or all_bits()
    for bit in bits:
        if bit not in all_bits():
            fail(f"{bit} is no identity bit")
    def_text = open(arguments.def_file).read()
    netlist_text = open(arguments.netlist).read()
    for bit in bits:
        def_text, old_cell, new_cell = flip_def(def_text, bit)
        netlist_text = flip_netlist(netlist_text, bit)
        print(f"Identity flip: {bit} from {old_cell} to {new_cell}")
    open(arguments.out_def, "w").write(def_text)
    open(arguments.out_netlist, "w").write(netlist_text)
    print(f"Identity flip: {len(bits)} bits flipped, written to {arguments.out_def} and {arguments.out_netlist}")


if __name__ == "__main__":
    main()
