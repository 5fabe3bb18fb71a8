#!/usr/bin/env python3
# ==========================================================================
# filler_gates.py  one-gate fillers between logic cells, by DRC window
# ==========================================================================
"""Lists every place in a layout where the kit's GATE.S.1 check (exact
54 nm gate pitch) can fire on cells that keep the pitch: a one-site filler
between two logic cells, at the end of a gate line.

The kit's logic cells draw their gates (GATE, 7/0) from 5.0 nm below to
275.5 nm above the cell origin, its fillers, decaps and taps from 5.0 nm
below to 275.0 nm. Where a row continues beyond a cell edge, the gates of
the two rows overlap and merge into one line. Where it does not (a row
along an SRAM, the notch or the core edge), the gate lines end, and a
one-site filler (FILLERxp5, one gate) between two logic cells leaves its
gate 0.5 nm short of both of theirs. The deck's GATE.S.1 check measures
the space between gates by projection, so over that 0.5 nm it sees the
two logic cells' gates 88 nm apart and marks it, though all three gates
stand on the 54 nm pitch.

The script reads the gate layer of the final GDS, flattened and merged,
and reports each one-site filler in the DEF whose merged gate line ends
short of the lines on both sides of it, with the 10 um DRC window that
holds it.

Usage: filler_gates.py --lef LEF [--lef LEF ...] DEF GDS   (in $PYTHON_EXE,
which has the klayout module); --expect N fails unless exactly N places
are found.
"""
import argparse
import math
import collections
import re
import sys

import klayout.db as db

BOX = (262.872, 175.230)
GRID = (27, 18)
GATE = (7, 0)
ROW = 0.27
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def gate_lines(path):
    layout = db.Layout()
    layout.read(path)
    index = layout.find_layer(*GATE)
    if index is None:
        sys.exit(f"filler_gates.py: {path} has no GATE layer {GATE}")
    region = db.Region(layout.top_cell().begin_shapes_rec(index))
    if region.is_empty():
        sys.exit(f"filler_gates.py: {path} has no gate")
    return layout.dbu, region.merged()


def line_at(lines, dbu, x, bottom, top):
    """The gate line through x within the row from bottom to top, clipped
    to 30 nm beyond the row, as its (bottom, top) in um."""
    clip = db.Region(db.Box(round((x - 0.005) / dbu), round((bottom - 0.03) / dbu),
                            round((x + 0.005) / dbu), round((top + 0.03) / dbu)))
    probe = db.Box(round(x / dbu) - 1, round((bottom + top) / 2 / dbu) - 1,
                   round(x / dbu) + 1, round((bottom + top) / 2 / dbu) + 1)
    hits = lines.interacting(db.Region(probe))
    if hits.count() != 1:
        return None
    box = (hits & clip).bbox()
    return box.bottom * dbu, box.top * dbu


def read_def(path):
    units = None
    sizes = {}
    rows = collections.defaultdict(list)
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        sys.exit(f"filler_gates.py: {path} has no UNITS line")
    units = int(match.group(1))
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        sys.exit(f"filler_gates.py: {path} has no COMPONENTS section")
    for statement in section.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            if "UNPLACED" in statement:
                continue
            sys.exit(f"filler_gates.py: unparsed component '{statement[:80]}'")
        name, master, x, y, _ = match.groups()
        rows[int(y)].append((int(x), master, name))
    return units, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells, for their widths")
    parser.add_argument("--expect", type=int)
    parser.add_argument("--box", nargs=2, type=float, help="the die's box in um (the L's by default)")
    arguments = parser.parse_args()
    if arguments.box:
        global BOX, GRID
        BOX = tuple(arguments.box)
        GRID = tuple(math.ceil(value / 10.0 - 1e-9) for value in BOX)

    widths = {}
    for path in arguments.lef:
        with open(path) as handle:
            master = None
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    widths[master] = float(words[1])
    units, rows = read_def(arguments.def_file)
    dbu, lines = gate_lines(arguments.gds)

    places = []
    candidates = 0
    for y, cells in rows.items():
        cells.sort()
        for left, middle, right in zip(cells, cells[1:], cells[2:]):
            if not middle[1].startswith("FILLERxp5"):
                continue
            if any(master not in widths for master in (left[1], middle[1], right[1])):
                sys.exit(f"filler_gates.py: no width for one of {left[1]}, {middle[1]}, {right[1]}")
            if left[0] + round(widths[left[1]] * units) != middle[0]:
                continue
            if middle[0] + round(widths[middle[1]] * units) != right[0]:
                continue
            candidates += 1

            # the filler's gate and the nearest gate on each side, 54 nm away
            x = middle[0] / units + 0.027
            bottom = y / units
            own = line_at(lines, dbu, x, bottom, bottom + ROW)
            before = line_at(lines, dbu, x - 0.054, bottom, bottom + ROW)
            after = line_at(lines, dbu, x + 0.054, bottom, bottom + ROW)
            if own is None or before is None or after is None:
                sys.exit(f"filler_gates.py: no single gate line at {middle[2]} or beside it")
            short_top = own[1] < before[1] and own[1] < after[1]
            short_bottom = own[0] > before[0] and own[0] > after[0]
            if short_top or short_bottom:
                places.append((middle[2], middle[1], left[1], right[1], x, y / units,
                               int(x / (BOX[0] / GRID[0])), int((y / units) / (BOX[1] / GRID[1]))))

    for place in sorted(places, key=lambda entry: (entry[6], entry[7], entry[4])):
        name, master, left, right, x, y, column, row = place
        print(f"{column:2d},{row:2d}  x {x:9.3f}  y {y:8.3f}  {master} {name} between {left} and {right}")
    windows = sorted({(place[6], place[7]) for place in places})
    print(f"{candidates} one-site fillers between two cells; {len(places)} of them at a gate line's end, "
          f"in {len(windows)} windows: " + " ".join(f"({c},{r})" for c, r in windows))
    if arguments.expect is not None and len(places) != arguments.expect:
        print(f"FAIL  expected {arguments.expect}, found {len(places)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
