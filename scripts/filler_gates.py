#!/usr/bin/env python3
# ==========================================================================
# filler_gates.py  gate lines that end short of both neighbours
# ==========================================================================
"""Lists every place in a layout where the kit's GATE.S.1 check (exact
54 nm gate pitch) can fire on cells that keep the pitch: a gate line that
ends short of the gate lines on both sides of it.

The kit's cells draw their gates (GATE, 7/0) a few nanometres beyond the
cell's bottom and top edges, and not all by the same amount. Most logic
cells end them 5.0 nm below and 5.5 nm above the cell, the fillers,
decaps and taps 5.0 nm below and 5.0 nm above, and some masters draw one
or all of their lines 3.5 nm or 5.5 nm below, or 3.5 nm above. Where a row
continues beyond a cell edge, the gates of the two rows overlap and merge
into one line. Where it does not (a row along an SRAM halo, the notch or
the core edge), the gate lines end there, and a line that ends short of
both its neighbours leaves them facing each other across it. The deck
measures the space between gates by projection, so over that strip it
sees two gates 88 nm apart and marks it, though every gate stands on the
pitch.

The script reads the gate layer of the final GDS, flattened and merged,
takes every end of a merged gate line over the whole die, and reports
each one whose two neighbours at 54 nm both reach past it, with the cell
of the DEF that draws the short line, the edge of that cell, the step and
the 10 um DRC window that holds it.

Usage: filler_gates.py --lef LEF [--lef LEF ...] DEF GDS   (in $PYTHON_EXE,
which has the klayout module); --expect N fails unless exactly N places
are found.
"""
import argparse
import bisect
import collections
import math
import re
import sys

import klayout.db as db

BOX = (262.872, 175.230)
GRID = (27, 18)
GATE = (7, 0)
GATE_WIDTH = 0.020
PITCH = 0.054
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


def read_lef(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            master = None
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        sys.exit(f"filler_gates.py: {path} has no UNITS line")
    units = int(match.group(1))
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        sys.exit(f"filler_gates.py: {path} has no COMPONENTS section")
    components = []
    for statement in section.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            if "UNPLACED" in statement:
                continue
            sys.exit(f"filler_gates.py: unparsed component '{statement[:80]}'")
        name, master, x, y, orient = match.groups()
        components.append((name, master, int(x) / units, int(y) / units, orient))
    return components


class Cells:
    """Standard cells by row, to find the cell that draws a gate."""

    def __init__(self, components, sizes, height):
        self.rows = collections.defaultdict(list)
        self.height = height
        for name, master, x, y, orient in components:
            width, cell_height = sizes.get(master, (0.0, 0.0))
            if abs(cell_height - height) < 1e-6:
                self.rows[round(y * 1000)].append((x, x + width, name, master, orient, y))
        for cells in self.rows.values():
            cells.sort()
        self.starts = {row: [cell[0] for cell in cells] for row, cells in self.rows.items()}

    def at(self, x, y):
        for row in self.rows:
            bottom = row / 1000
            if bottom <= y < bottom + self.height:
                index = bisect.bisect_right(self.starts[row], x) - 1
                if index >= 0 and self.rows[row][index][1] > x:
                    return self.rows[row][index]
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells, for their sizes")
    parser.add_argument("--expect", type=int)
    parser.add_argument("--box", nargs=2, type=float, help="the die's box in um (the L's by default)")
    arguments = parser.parse_args()
    if arguments.box:
        global BOX, GRID
        BOX = tuple(arguments.box)
        GRID = tuple(math.ceil(value / 10.0 - 1e-9) for value in BOX)

    sizes = read_lef(arguments.lef)
    components = read_def(arguments.def_file)
    dbu, lines = gate_lines(arguments.gds)

    # Line ends: the horizontal edges one gate wide. Hulls run clockwise,
    # so an edge drawn to the right has the line below it (a top end).
    width = round(GATE_WIDTH / dbu)
    pitch = round(PITCH / dbu)
    ends = []
    for edge in lines.edges().with_angle(0, False).each():
        if abs(edge.dx()) != width:
            continue
        middle = (edge.p1.x + edge.p2.x) // 2
        ends.append((middle, edge.p1.y, "top" if edge.dx() > 0 else "bottom"))

    # Both neighbours must cover a probe that straddles the end
    def probes(offset):
        region = db.Region()
        for x, y, _ in ends:
            region.insert(db.Box(x + offset - 2, y - 2, x + offset + 2, y + 2))
        return {(box.left + 2 - offset, box.bottom + 2) for box in (polygon.bbox() for polygon in region.inside(lines).each())}

    covered = probes(-pitch) & probes(pitch)
    short = [end for end in ends if (end[0], end[1]) in covered]

    # The step: the shorter neighbour's reach past the end, up to 50 nm
    def reach(x, y, kind):
        band = db.Region(db.Box(x - width, y - round(0.05 / dbu), x + width, y + round(0.05 / dbu)))
        box = (lines & band).bbox()
        return y - box.bottom if kind == "bottom" else box.top - y

    standard_height = collections.Counter(size[1] for size in sizes.values()).most_common(1)[0][0]
    cells = Cells(components, sizes, standard_height)
    places = []
    for x, y, kind in short:
        step = min(reach(x - pitch, y, kind), reach(x + pitch, y, kind)) * dbu * 1000
        inward = round(0.010 / dbu) * (1 if kind == "bottom" else -1)
        cell = cells.at(x * dbu, (y + inward) * dbu)
        left = cells.at((x - pitch) * dbu, (y + inward) * dbu)
        right = cells.at((x + pitch) * dbu, (y + inward) * dbu)
        column = int(x * dbu / (BOX[0] / GRID[0]))
        row = int(y * dbu / (BOX[1] / GRID[1]))
        places.append((column, row, x * dbu, y * dbu, kind, step, cell, left, right))

    for column, row, x, y, kind, step, cell, left, right in sorted(places):
        if cell is None:
            print(f"{column:2d},{row:2d}  x {x:9.3f}  y {y:9.4f}  {kind} end {step:.1f} nm short, no cell of the DEF")
            continue
        name, master, orient = cell[2], cell[3], cell[4]
        # the master's own edge, where the orientation flips the cell
        own = kind if orient in ("N", "FN") else {"bottom": "top", "top": "bottom"}[kind]
        beside = " and ".join("its own" if neighbour and neighbour[2] == name
                              else neighbour[2] if neighbour else "no cell" for neighbour in (left, right))
        print(f"{column:2d},{row:2d}  x {x:9.3f}  y {y:9.4f}  {kind} end {step:.1f} nm short: "
              f"{master} {name} {orient} at x {cell[0]:.3f} y {cell[5]:.3f}, its {own} edge, "
              f"between gates of {beside}")
    windows = sorted({(place[0], place[1]) for place in places})
    print(f"{len(ends)} gate line ends; {len(places)} short of both neighbours, "
          f"in {len(windows)} windows: " + " ".join(f"({c},{r})" for c, r in windows))
    if arguments.expect is not None and len(places) != arguments.expect:
        print(f"FAIL  expected {arguments.expect}, found {len(places)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
