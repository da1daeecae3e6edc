#!/usr/bin/env python3
"""Whether two GDS files hold the same layout, shape by shape.

    $PYTHON_EXE scripts/gds_same.py A.gds B.gds

A streamed GDS carries the time it was written, so two streams of one layout differ as files. This compares the
layouts (cells, instances, shapes and texts on every layer), prints whether they are the same, and exits 0 only if
they are. It does not say where they differ, and fails on a file that cannot be read.
"""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    layouts = []
    for path in sys.argv[1:]:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    same = db.LayoutDiff().compare(layouts[0], layouts[1], db.LayoutDiff.Silent | db.LayoutDiff.NoTextOrientation)
    print("%s: %s and %s" % ("same layout" if same else "layouts differ", sys.argv[1], sys.argv[2]))
    sys.exit(0 if same else 1)


if __name__ == "__main__":
    main()
