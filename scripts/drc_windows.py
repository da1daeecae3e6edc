#!/usr/bin/env python3
"""Which DRC windows a sign-off drc run drew, and what its deck marked in them.

    $PYTHON_EXE scripts/drc_windows.py DRC_FOLDER [DRC_FOLDER ...]

DRC_FOLDER is the drc folder of a sign-off run (build/signoff/NAME/drc), which holds one clipped GDS per window
(windowN.gds) and the markers that the run kept (violations.txt). The sign-off command names the number of windows,
not their places, so each window's place is read from its clip: the bounding box of the cut layers (V0 to V8),
whose shapes are small and end near the clip's edge, unlike wires and cells, which come whole. The box therefore
holds the window and the margin that the clip keeps around it. A window without any cut is printed as such. For
each run the script prints every window's box and the kept markers by rule. The per-window marker databases are
not read, since they also hold markers of shapes cut at the clip's edge, which the run does not keep. With several
folders it also prints how many distinct windows the runs drew together, a window being its box's centre on a 1 um
grid.

The figures describe the runs; the verdict on each is the sign-off command's (report.json beside the folder). The
script fails on a folder without windows or without violations.txt, on a window whose GDS cannot be read, and on a
line of violations.txt that it cannot parse.
"""

import glob
import os
import re
import sys
from collections import Counter

import klayout.db as db

# ASAP7 layer map: the cut layers V0 to V8
CUT_LAYERS = [(18, 0), (21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]


def window_box(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError("%s has %d top cells" % (path, len(tops)))
    box = db.Box()
    for layer, datatype in CUT_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        box += db.Region(tops[0].begin_shapes_rec(index)).bbox()
    if box.empty():
        return None
    return box.to_dtype(layout.dbu)


def violations_by_rule(path):
    counts = Counter()
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                raise RuntimeError("%s:%d: cannot parse %r" % (path, number, line.rstrip()))
            [float(value) for value in fields[1:]]
            counts[fields[0]] += 1
    return counts


def rules_text(counts):
    return ", ".join("%s %d" % (rule, count) for rule, count in sorted(counts.items())) or "none"


def main():
    folders = sys.argv[1:]
    if not folders:
        sys.exit(__doc__)
    drawn = set()
    for folder in folders:
        windows = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                         key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
        if not windows:
            sys.exit("drc_windows: no window in %s" % folder)
        violations = os.path.join(folder, "violations.txt")
        if not os.path.exists(violations):
            sys.exit("drc_windows: %s is missing" % violations)
        print("Run %s: %d windows" % (folder, len(windows)))
        for path in windows:
            name = os.path.basename(path)[:-4]
            box = window_box(path)
            if box is None:
                place = "no cut in the window"
            else:
                centre = box.center()
                drawn.add((round(centre.x), round(centre.y)))
                place = "x %.2f to %.2f, y %.2f to %.2f" % (box.left, box.right, box.bottom, box.top)
            print("  %-9s %s" % (name, place))
        print("  kept markers by rule (violations.txt): %s" % rules_text(violations_by_rule(violations)))
    if len(folders) > 1:
        print("Distinct windows with cuts over the %d runs: %d" % (len(folders), len(drawn)))


if __name__ == "__main__":
    main()
