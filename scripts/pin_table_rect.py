#!/usr/bin/env python3
"""Pin places of the rectangular derivative from those of the L.

Reads the L's pin table (flow/pin_places.tsv) and writes the derivative's
(flow/rect/pin_places.tsv). Every pin keeps its layer, size and edge, and
the order of the pins along each edge is the L's:

- pins lie in groups, one for each interface's run of pins, split where two
  neighbours stand more than 5 um apart; a group keeps its pins' spacing and is moved as a whole, to the
  L's position scaled by the ratio of the edge lengths (144.720 / 175.230
  um on the west edge, 217.080 / 262.872 um on the south edge), then into
  its interface's span of the edge if that left it outside, by a whole
  number of track steps (0.096 um on M4, 0.048 um on M5), so that every pin
  stays on its track;
- the output stream's group on the south edge is also compressed to 30% of
  its length (never under 0.096 um between pins), so that it ends west of the basis
  stores' halo (the derivative's floorplan, specification section 9).

Each pin is then checked against its interface's span of the edge, as
flow/rect/pins.tcl checks it again in the layout; a pin outside its span
is an error. Usage: pin_table_rect.py L_TABLE OUT_TABLE
"""
import sys

L_W, L_H = 262.872, 175.230
R_W, R_H = 217.080, 144.720
STEP = {"M4": 0.096, "M5": 0.048}
PITCH = 0.096               # the least spacing of two pins on either edge of the L
TRACK = (0.012, 0.048)      # origin and step of the M4 rows and M5 columns of tracks
# Interfaces by edge span, in fractions of the edge (flow/rect/pins.tcl)
SPANS = [("left", 0.04, 0.50, ("chan_",)), ("left", 0.52, 0.58, ("clk", "rst_n")),
         ("left", 0.60, 0.96, ("cfg_",)), ("bottom", 0.02, 0.12, ("scan_", "test_mode")),
         ("bottom", 0.13, 0.40, ("prec_",))]
PREC_SQUEEZE = 0.3          # length of the output stream's group against the L's


def span_of(name, edge):
    for span_edge, low, high, prefixes in SPANS:
        if edge in ("", span_edge) and any(name == p or name.startswith(p) for p in prefixes):
            return low, high
    raise SystemExit(f"pin_table_rect.py: no span for {name} on the {edge} edge")


def steps(value, layer):
    return round(value / STEP[layer]) * STEP[layer]


def groups_of(pins, along):
    groups = []
    for pin in pins:
        if (groups and along(pin) - along(groups[-1][-1]) <= 5.0
                and span_of(pin[0], "") == span_of(groups[-1][-1][0], "")):
            groups[-1].append(pin)
        else:
            groups.append([pin])
    return groups


def place(pins, edge, along, old_length, new_length):
    """Rows of (name, layer, x, y, width, height, edge, length)."""
    rows = []
    for group in groups_of(pins, along):
        name, layer = group[0][0], group[0][1]
        low, high = span_of(name, edge)
        first = along(group[0])
        squeeze = PREC_SQUEEZE if name.startswith("prec_") else 1.0
        offsets = []
        for pin in group:
            offset = steps((along(pin) - first) * squeeze, layer)
            if offsets and offset < offsets[-1] + PITCH - 1e-6:
                offset = offsets[-1] + steps(PITCH, layer)
            offsets.append(offset)
        size = offsets[-1]
        start = first * new_length / old_length
        start = min(max(start, low * new_length + 0.05), high * new_length - size - 0.05)
        start = first + steps(start - first, layer)
        for pin, offset in zip(group, offsets):
            value = start + offset
            x, y = (pin[2], value) if edge == "left" else (value, pin[3])
            rows.append((pin[0], pin[1], x, y, pin[4], pin[5], edge, new_length))
    return rows


def main():
    source, target = sys.argv[1], sys.argv[2]
    pins = []
    for line in open(source):
        if line.startswith("#") or not line.strip():
            continue
        name, layer, x, y, width, height = line.rstrip("\n").split("\t")
        pins.append([name, layer, float(x), float(y), width, height])
    west = sorted((p for p in pins if p[1] == "M4"), key=lambda p: p[3])
    south = sorted((p for p in pins if p[1] == "M5"), key=lambda p: p[2])
    if len(west) + len(south) != len(pins):
        raise SystemExit("pin_table_rect.py: a pin on neither M4 (west) nor M5 (south)")
    for name, layer, x, y, *_ in west:
        if x > 0.1:
            raise SystemExit(f"pin_table_rect.py: {name} is on M4 but not on the west edge")
    for name, layer, x, y, *_ in south:
        if y > 0.1:
            raise SystemExit(f"pin_table_rect.py: {name} is on M5 but not on the south edge")
    rows = place(west, "left", lambda p: p[3], L_H, R_H) + place(south, "bottom", lambda p: p[2], L_W, R_W)
    bad = []
    for edge, pitch in (("left", PITCH), ("bottom", PITCH)):
        places = sorted(r[3] if edge == "left" else r[2] for r in rows if r[6] == edge)
        bad += [f"two pins {b - a:.3f} um apart at {a:.3f} um on the {edge} edge"
                for a, b in zip(places, places[1:]) if b - a < pitch - 1e-6]
    for name, layer, x, y, width, height, edge, length in rows:
        along = y if edge == "left" else x
        if abs((along - TRACK[0]) / TRACK[1] - round((along - TRACK[0]) / TRACK[1])) > 1e-6:
            bad.append(f"{name} at {along:.3f} um is off the {layer} tracks")
        low, high = span_of(name, edge)
        along = y if edge == "left" else x
        if not low * length <= along <= high * length:
            bad.append(f"{name} at {along:.3f} um outside {low}-{high} of the {edge} edge")
    if bad:
        raise SystemExit("pin_table_rect.py: " + "; ".join(bad))
    with open(target, "w") as out:
        out.write("# Signal pins of the rectangular derivative, written by scripts/pin_table_rect.py\n"
                  "# from flow/pin_places.tsv (the L's); do not edit by hand\n"
                  "# port\tlayer\tx um\ty um\twidth um\theight um\n")
        for name, layer, x, y, width, height, edge, length in sorted(rows):
            out.write(f"{name}\t{layer}\t{x:.3f}\t{y:.3f}\t{width}\t{height}\n")
    print(f"pin_table_rect.py: {len(rows)} pins, {len(west)} west and {len(south)} south")


if __name__ == "__main__":
    main()
