#!/usr/bin/env python3
# ==========================================================================
# pin_table.py  signal pin places of a layout, as a table
# ==========================================================================
"""Writes the place, layer and size of every signal pin of a DEF as the
table that flow/pins.tcl reads (flow/pin_places.tsv), in microns, with the
pin's centre as its place. Supply pins are left out: the grid script makes
them.

Usage: pin_table.py DEF [SOURCE] > flow/pin_places.tsv
(SOURCE, such as a release and commit, goes into the header line.)
"""
import re
import sys

PIN = re.compile(
    r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(?P<rest>.*?);",
    re.S | re.M,
)
LAYER = re.compile(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def fail(message):
    print(f"FAIL  {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: pin_table.py DEF [SOURCE]")
    source = sys.argv[2] if len(sys.argv) == 3 else sys.argv[1].split("/")[-1]
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        fail(str(error))

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not section:
        fail(f"{sys.argv[1]} has no UNITS or PINS section")
    dbu = int(units.group(1))

    rows = []
    count = 0
    for match in PIN.finditer(section.group(2)):
        count += 1
        name, rest = match.group(1), match.group("rest")
        if "USE POWER" in rest or "USE GROUND" in rest:
            continue
        layers = LAYER.findall(rest)
        place = PLACE.search(rest)
        if len(layers) != 1 or not place:
            fail(f"pin {name} has {len(layers)} shapes and {'a' if place else 'no'} place")
        if place.group(3) != "N":
            fail(f"pin {name} is oriented {place.group(3)}, not N")
        layer, x0, y0, x1, y1 = layers[0]
        x = int(place.group(1)) + (int(x0) + int(x1)) / 2
        y = int(place.group(2)) + (int(y0) + int(y1)) / 2
        width = (int(x1) - int(x0)) / dbu
        height = (int(y1) - int(y0)) / dbu
        rows.append((name, layer, x / dbu, y / dbu, width, height))
    if count != int(section.group(1)):
        fail(f"read {count} pins, the PINS section declares {section.group(1)}")
    if not rows:
        fail("no signal pin found")

    print(f"# Signal pins of {source}, written by scripts/pin_table.py")
    print("# port\tlayer\tx um\ty um\twidth um\theight um")
    for name, layer, x, y, width, height in rows:
        print(f"{name}\t{layer}\t{x:.3f}\t{y:.3f}\t{width:.3f}\t{height:.3f}")


if __name__ == "__main__":
    main()
