#!/usr/bin/env python3
# ==========================================================================
# drc_windows.py  windows of the die that sign-off DRC runs have covered
# ==========================================================================
"""Count the 10 um windows of the die that one or more sign-off DRC runs
checked. Each run leaves its windows as clips (window*.gds) in its drc
folder. A clip's window is found from the median centre of those of its
layers whose shapes span under 14 um (cells cut by the clip reach
further), on the sign-off's grid of windows of at most 10 um a side over
the die's box (27 x 18 on the L, 22 x 15 on the rectangle). The count is a
report: two windows of one run can fall on one grid cell, so it may read
a few low.

Usage: drc_windows.py [--missing] [--box W H] DRC_FOLDER [DRC_FOLDER ...]   (in
$PYTHON_EXE, which has the klayout module); --missing maps the windows and
lists those that no run checked; --box gives the die's box in um (the
L's by default)
"""
import glob
import math
import statistics
import sys

import klayout.db as db

BOX = (262.872, 175.230)
GRID = (27, 18)


def set_box(width, height):
    global BOX, GRID
    BOX = (width, height)
    GRID = (math.ceil(width / 10.0 - 1e-9), math.ceil(height / 10.0 - 1e-9))


def windows(folder):
    clips = sorted(glob.glob(folder + "/window*.gds"))
    if not clips:
        sys.exit(f"drc_windows.py: no window*.gds in {folder}")
    keys = set()
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        top = layout.top_cell()
        centres = []
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if not box.empty() and box.width() < 14 and box.height() < 14:
                centres.append(((box.left + box.right) / 2, (box.bottom + box.top) / 2))
        if not centres:
            sys.exit(f"drc_windows.py: no layer of {clip} lies within one window")
        x = statistics.median(c[0] for c in centres)
        y = statistics.median(c[1] for c in centres)
        keys.add((int(x / (BOX[0] / GRID[0])), int(y / (BOX[1] / GRID[1]))))
    return len(clips), keys


def main():
    arguments = sys.argv[1:]
    missing = "--missing" in arguments
    arguments = [argument for argument in arguments if argument != "--missing"]
    if "--box" in arguments:
        at = arguments.index("--box")
        set_box(float(arguments[at + 1]), float(arguments[at + 2]))
        del arguments[at:at + 3]
    folders = arguments
    if not folders:
        sys.exit(__doc__)
    union = set()
    for folder in folders:
        count, keys = windows(folder)
        union |= keys
        print(f"{folder}: {count} clips on {len(keys)} windows, {len(union)} covered so far")
    print(f"{len(union)} of {GRID[0] * GRID[1]} windows covered by {len(folders)} runs")
    if missing:
        width, height = BOX[0] / GRID[0], BOX[1] / GRID[1]
        for row in reversed(range(GRID[1])):
            print("".join("#" if (column, row) in union else "." for column in range(GRID[0])))
        for column in range(GRID[0]):
            for row in range(GRID[1]):
                if (column, row) not in union:
                    print(f"unchecked ({column},{row}) x {column * width:.1f}-{(column + 1) * width:.1f} "
                          f"y {row * height:.1f}-{(row + 1) * height:.1f} um")


if __name__ == "__main__":
    main()
