#!/usr/bin/env python3
# ==========================================================================
# gate_ends.py  gate line ends of the kit's cells, by site
# ==========================================================================
"""Writes the Tcl table that the ECO stage reads to find gate lines that
end short of both neighbours at a row edge with no row beyond it.

For every master of the given cell GDS files, the table holds two lists
with one entry a site, from left to right in the master's own orientation
(R0): how far the site's gate line reaches below the cell's bottom edge
and above its top edge, in nm. The masters of the L and SL libraries draw
the same gates, so each is listed once, without its threshold suffix, and
the script fails if two libraries disagree or a gate stands off a site
centre.

Usage: gate_ends.py CELL_GDS [CELL_GDS ...] > flow/gate_ends.tcl
(in $PYTHON_EXE, which has the klayout module)
"""
import os
import re
import sys

import klayout.db as db

GATE = (7, 0)
SITE = 54.0
HEIGHT = 270.0
SUFFIX = re.compile(r"_(L|SL|R)$")


def masters(path):
    layout = db.Layout()
    layout.read(path)
    index = layout.find_layer(*GATE)
    scale = layout.dbu * 1000
    table = {}
    for cell in layout.each_cell():
        lines = db.Region(cell.begin_shapes_rec(index)).merged()
        if lines.is_empty():
            continue
        sites = {}
        for polygon in lines.each():
            box = polygon.bbox()
            position = ((box.left + box.right) / 2 * scale - SITE / 2) / SITE
            if abs(position - round(position)) > 1e-6 or polygon.num_points() != 4:
                sys.exit(f"gate_ends.py: {cell.name} has a gate off a site centre or not a rectangle")
            sites[round(position)] = (-box.bottom * scale, box.top * scale - HEIGHT)
        if sorted(sites) != list(range(len(sites))):
            sys.exit(f"gate_ends.py: {cell.name} has a site without a gate")
        table[SUFFIX.sub("", cell.name)] = [sites[site] for site in range(len(sites))]
    return table


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    merged = {}
    for path in sys.argv[1:]:
        for name, sites in masters(path).items():
            if name in merged and merged[name] != sites:
                sys.exit(f"gate_ends.py: {name} differs between libraries ({path})")
            merged[name] = sites

    sources = " ".join(os.path.basename(path) for path in sys.argv[1:])
    print("# " + "=" * 74)
    print("# gate_ends.tcl  gate line ends of the kit's cells, by site")
    print("# " + "=" * 74)
    print()
    print("# Written by scripts/gate_ends.py from the kit's cell GDS:")
    print(f"# {sources}")
    print("# Master without its threshold suffix, then the reach of each site's")
    print("# gate below the bottom edge and above the top edge (nm, R0, left to right).")
    print("set ::gate_ends {")
    for name in sorted(merged):
        bottoms = " ".join(f"{bottom:.1f}" for bottom, _ in merged[name])
        tops = " ".join(f"{top:.1f}" for _, top in merged[name])
        print(f"    {name} {{{{{bottoms}}} {{{tops}}}}}")
    print("}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
