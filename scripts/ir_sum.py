#!/usr/bin/env python3
"""Static IR drop of the lane and the top added per rail, and the top's bump feed read from its DEF."""

import argparse
import hashlib
import json
import math
import re
import sys

# Targets of the plan: 3% per rail at 1.25 times the workload's power, which is 2.4% at the workload's own power
LIMIT_AT_WORKLOAD = 2.4
LIMIT_AT_SCALED = 3.0
POWER_SCALE = 1.25
RAILS = ("VDD", "VSS")

# Bump plan of the power section: sites on a 50 um grid from half a pitch in at the south-west corner, VDD on that
# site and the nets alternating along every row and column, under M8 and M9 straps at the full 2.0 um width. The
# chip has not given its pad size, and the power section assumes a 16 um square.
BUMP_PITCH = 50.0
STRAP_WIDTH = 2.0
PAD_SIZE = 16.0
MESH_LAYERS = ("M8", "M9")


class Fault(Exception):
    pass


def report(faults, text):
    faults.append(text)
    print(f"FAIL: {text}")


def file_hash(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise Fault(f"cannot read {path}: {error}")
    return digest.hexdigest()


def level_drops(path, level, def_path, faults):
    """Worst drop of each rail that it gives in percent of the supply, from the ir check of a level's sign-off
    report, which must have been made on the level's DEF as it stands."""
    try:
        with open(path) as file:
            contents = json.load(file)
    except (OSError, ValueError) as error:
        raise Fault(f"cannot read {path}: {error}")
    if not isinstance(contents, dict) or not isinstance(contents.get("checks"), dict):
        raise Fault(f"{path} is not a sign-off report")
    if contents.get("top") != level:
        raise Fault(f"{path} is a report of {contents.get('top')}, not of {level}")
    layouts = [digest for name, digest in contents.get("inputs", {}).items() if name.endswith(".def")]
    if file_hash(def_path) not in layouts:
        raise Fault(f"{path} was not made on {def_path} as it stands")
    check = contents["checks"].get("ir")
    if not isinstance(check, dict):
        ran = "ir" not in contents.get("not_run", [])
        raise Fault(f"{path} has no ir section ({'it ran and left none' if ran else 'not run'})")
    drops = {}
    for item in check.get("items", []):
        name = str(item.get("name"))
        if not name.startswith("drop/"):
            continue
        rail = name.split("/", 1)[1]
        match = re.match(r"(\d+(?:\.\d+)?) % ", str(item.get("text")))
        if match:
            drops[rail] = float(match.group(1))
        else:
            report(faults, f"{path}: cannot read the ir item {name}: {item.get('text')!r}")
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        report(faults, f"{path}: no drop of {', '.join(missing)} in the ir section (status {check.get('status')})")
    return drops


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
ROUTE = re.compile(r"^(?:\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|NEW)\s+(\S+)\s+(\d+)"
                   r"((?:\s+\+\s+(?:SHAPE|MASK|STYLE)\s+\S+)*)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)"
                   r"(?:([A-Za-z_][\w.\[\]/$-]*))?\s*(;)?$")
RECT = re.compile(r"^\+\s+RECT\s+(\S+)(?:\s+\+\s+MASK\s+\d+)?\s+" + POINT.pattern + r"\s+" + POINT.pattern + r"\s*(;)?$")
ATTRIBUTE = re.compile(r"^\+\s+(?:USE|SOURCE|WEIGHT|ORIGINAL|PATTERN|ESTCAP|VOLTAGE|FIXEDBUMP|PROPERTY)\b.*?(;)?$")


def mesh_straps(def_path):
    """Die, and the straps of each supply net on M8 and M9 as rectangles in microns, from a DEF."""
    units = None
    die = None
    straps = {(layer, net): [] for layer in MESH_LAYERS for net in RAILS}
    narrow = []
    nets_declared = None
    nets_seen = 0
    net = None
    section = False
    try:
        file = open(def_path)
    except OSError as error:
        raise Fault(f"cannot read {def_path}: {error}")
    with file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not section:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    points = POINT.findall(text)
                    if len(points) != 2 or units is None:
                        raise Fault(f"{def_path}:{number}: cannot read the die area: {text}")
                    die = [float(value) / units for point in points for value in point]
                elif text.startswith("SPECIALNETS"):
                    nets_declared = int(text.split()[1])
                    section = True
                continue
            if text.startswith("END SPECIALNETS"):
                break
            if not text or text == ";":
                net = None if text == ";" else net
                continue
            if text.startswith("- "):
                net = None if text.endswith(";") else text.split()[1]
                nets_seen += 1
                continue
            if net is None:
                raise Fault(f"{def_path}:{number}: routing outside a net: {text}")
            match = ROUTE.match(text)
            if match:
                layer, width, _, points, via, end = match.groups()
                points = POINT.findall(points)
                if via is None and len(points) == 2 and int(width) > 0 and layer in MESH_LAYERS and net in RAILS:
                    (x1, y1), (x2, y2) = points
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    x1, y1, x2, y2 = (float(value) / units for value in (x1, y1, x2, y2))
                    half = int(width) / units / 2
                    if x1 == x2:
                        box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    elif y1 == y2:
                        box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    else:
                        raise Fault(f"{def_path}:{number}: a diagonal wire: {text}")
                    straps[(layer, net)].append(box)
                    if int(width) / units < STRAP_WIDTH - 1e-6:
                        narrow.append(f"{net} {layer} {int(width) / units:.3f} um at line {number}")
                elif via is None and len(points) < 2 and int(width) > 0:
                    raise Fault(f"{def_path}:{number}: a wire with one point: {text}")
                if end:
                    net = None
                continue
            match = RECT.match(text) or ATTRIBUTE.match(text)
            if match:
                if match.groups()[-1]:
                    net = None
                continue
            raise Fault(f"{def_path}:{number}: cannot parse: {text}")
    if units is None or die is None:
        raise Fault(f"{def_path}: no UNITS or DIEAREA line")
    if not section:
        raise Fault(f"{def_path}: no SPECIALNETS section")
    if nets_seen != nets_declared:
        raise Fault(f"{def_path}: SPECIALNETS declares {nets_declared} nets and holds {nets_seen}")
    return die, straps, narrow


def check_bumps(def_path, pad_size, faults):
    """Every bump site's pad covers a full-width strap of its own net on M8 and on M9."""
    die, straps, narrow = mesh_straps(def_path)
    missing = [f"{net} on {layer}" for (layer, net), boxes in straps.items() if not boxes]
    if missing:
        report(faults, f"bumps: {def_path} has no strap of {', '.join(missing)}")
        return
    if narrow:
        report(faults, f"bumps: {len(narrow)} M8 or M9 straps under {STRAP_WIDTH} um, first {narrow[:3]}")
    half = pad_size / 2
    sites = {net: 0 for net in RAILS}
    fewest = {}
    uncovered = []
    # Sites as the IR estimate places them: every one whose centre lies inside the die
    columns = max(0, math.ceil((die[2] - die[0] - BUMP_PITCH / 2) / BUMP_PITCH))
    rows = max(0, math.ceil((die[3] - die[1] - BUMP_PITCH / 2) / BUMP_PITCH))
    for column in range(columns):
        for row in range(rows):
            x = die[0] + BUMP_PITCH / 2 + column * BUMP_PITCH
            y = die[1] + BUMP_PITCH / 2 + row * BUMP_PITCH
            net = RAILS[(column + row) % 2]
            sites[net] += 1
            pad = (x - half, y - half, x + half, y + half)
            for layer in MESH_LAYERS:
                # A strap counts when its whole width lies under the pad and it runs under the site's centre
                full = 0
                for box in straps[(layer, net)]:
                    if box[0] >= pad[0] and box[2] <= pad[2] and box[1] <= y <= box[3]:
                        full += 1
                    elif box[1] >= pad[1] and box[3] <= pad[3] and box[0] <= x <= box[2]:
                        full += 1
                fewest[layer] = min(fewest.get(layer, full), full)
                if full == 0:
                    uncovered.append(f"{net} site ({x:.1f}, {y:.1f}) on {layer}")
    if columns == 0 or rows == 0:
        report(faults, f"bumps: the die of {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um holds no bump site")
    elif uncovered:
        report(faults, f"bumps: {len(uncovered)} pads cover no full strap of their net, first {uncovered[:3]}")
    elif not narrow:
        print(f"pass: bumps: {columns} x {rows} sites on a {BUMP_PITCH:.0f} um checkerboard, {sites['VDD']} VDD and "
              f"{sites['VSS']} VSS, each {pad_size:.0f} um pad over at least {fewest['M8']} M8 and {fewest['M9']} M9 "
              f"straps of its net at {STRAP_WIDTH} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", default="build/signoff/tlsrx_lane/report.json", help="lane sign-off report")
    parser.add_argument("--top", default="build/signoff/tlsrx_top/report.json", help="top sign-off report")
    parser.add_argument("--lane-def", default="build/tlsrx_lane/final.def", help="lane DEF of the lane report")
    parser.add_argument("--top-def", default="build/tlsrx_top/final.def", help="top DEF of the top report")
    parser.add_argument("--pad-size", type=float, default=PAD_SIZE, help="bump pad side in um")
    arguments = parser.parse_args()

    faults = []
    drops = {}
    levels = (("tlsrx_lane", arguments.lane, arguments.lane_def), ("tlsrx_top", arguments.top, arguments.top_def))
    for level, path, def_path in levels:
        try:
            drops[level] = level_drops(path, level, def_path, faults)
        except Fault as fault:
            report(faults, str(fault))
            drops[level] = {}
        for rail, drop in drops[level].items():
            print(f"{level}: {rail} worst drop {drop:.3f}%")
    for rail in RAILS:
        if rail in drops["tlsrx_lane"] and rail in drops["tlsrx_top"]:
            total = drops["tlsrx_lane"][rail] + drops["tlsrx_top"][rail]
            scaled = total * POWER_SCALE
            text = (f"{rail}: lane {drops['tlsrx_lane'][rail]:.3f}% + top {drops['tlsrx_top'][rail]:.3f}% = "
                    f"{total:.3f}% at the workload's power (limit {LIMIT_AT_WORKLOAD}%), {scaled:.3f}% at "
                    f"{POWER_SCALE} times that power (limit {LIMIT_AT_SCALED}%)")
            if total > LIMIT_AT_WORKLOAD + 1e-9 or scaled > LIMIT_AT_SCALED + 1e-9:
                report(faults, text)
            else:
                print(f"pass: {text}")

    try:
        check_bumps(arguments.top_def, arguments.pad_size, faults)
    except Fault as fault:
        report(faults, str(fault))

    if faults:
        print(f"ir_sum: {len(faults)} faults")
        return 1
    print("ir_sum: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
