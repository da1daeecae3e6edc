#!/usr/bin/env python3
"""Writes a bad input for flat timing: a copy of a lane netlist whose BIST select register drives its first
inverters and buffers through the kit's weakest cells of the same function (INVxp33, HB1xp67), so that the select's
switch to the SRAM multiplexers misses the period in mbist while func, which holds the select, is unchanged.

    scripts/select_bad_netlist.py LANE_NETLIST OUT_NETLIST
"""
import re
import sys

SELECT = "u_march.active"
WEAKEST = {"INV": "INVxp33", "BUF": "HB1xp67"}


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    # One instance: master, name, pin list up to the closing ");"
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    select_net = None
    for match in instance.finditer(text):
        if match.group(2).lstrip("\\").startswith(SELECT + "$"):
            pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
            select_net = pins.get("QN")
    if not select_net:
        sys.exit("select_bad_netlist: no %s register with a QN pin in %s" % (SELECT, source))
    swapped = []
    pieces = []
    position = 0
    for match in instance.finditer(text):
        master, name = match.group(1), match.group(2)
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        kind = re.match(r"(INV|BUF)x\d+\w*_ASAP7_75t_(\w)$", master)
        if kind and pins.get("A", "").strip() == select_net:
            weak = "%s_ASAP7_75t_%s" % (WEAKEST[kind.group(1)], kind.group(2))
            pieces.append(text[position:match.start(1)])
            pieces.append(weak)
            position = match.end(1)
            swapped.append("%s %s -> %s" % (name, master, weak))
    pieces.append(text[position:])
    if not swapped:
        sys.exit("select_bad_netlist: no inverter or buffer on the select net %s" % select_net)
    open(target, "w").write("".join(pieces))
    for line in swapped:
        print("select_bad_netlist: %s" % line)


if __name__ == "__main__":
    main()
