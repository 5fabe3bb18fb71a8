#!/usr/bin/env python3
# ==========================================================================
# congestion_map.py  congestion map from global route guides
# ==========================================================================
"""Draws the demand of the global route over the track capacity of each
gcell, summed over M2 to M7, as a PPM picture (convert it to PNG).

Usage: congestion_map.py MAP_OUT SETUP_TCL PICTURE.ppm

Each guide rectangle of a net on a layer adds one wire to every gcell that
it covers. A gcell's capacity on a layer is its width across the layer's
direction over the layer's pitch, less the router's adjustment (0.25, or
the flow's own setting in SETUP_TCL). Blockages of macros and straps are
not taken off, so the map reads low over the SRAMs. The scale runs from
blue (no demand) through green and yellow to red (demand at capacity) and
white (over it); macros are outlined in grey.
"""
import re
import sys

import numpy as np


def main():
    folder, setup, picture = sys.argv[1:4]
    grid = {"layer": {}, "macro": []}
    for line in open(f"{folder}/grid.txt"):
        key, *values = line.split()
        if key == "layer":
            grid["layer"][values[0]] = (values[1], int(values[2]))
        elif key == "macro":
            grid["macro"].append([int(v) for v in values])
        else:
            grid[key] = [int(v) for v in values]
    adjust = {name: 0.25 for name in grid["layer"]}
    for name, value in re.findall(r"set_global_routing_layer_adjustment\s+(M\d)\s+([0-9.]+)", open(setup).read()):
        adjust[name] = float(value)
    xs, ys = np.array(grid["x"] + [grid["die"][2]]), np.array(grid["y"] + [grid["die"][3]])
    columns, rows = len(xs) - 1, len(ys) - 1
    demand = np.zeros((rows, columns))
    capacity = np.zeros((rows, columns))
    widths, heights = np.diff(xs), np.diff(ys)
    layers = [f"M{n}" for n in range(2, 8)]
    for name in layers:
        direction, pitch = grid["layer"][name]
        across = heights[:, None] if direction == "HORIZONTAL" else widths[None, :]
        capacity += np.broadcast_to(across / pitch * (1 - adjust[name]), (rows, columns))
    rects = 0
    net = None
    for line in open(f"{folder}/route.guide"):
        fields = line.split()
        if len(fields) == 5 and fields[4] in layers:
            x0, y0, x1, y1 = (int(v) for v in fields[:4])
            c0 = np.searchsorted(xs, x0, side="right") - 1
            c1 = np.searchsorted(xs, x1, side="left") - 1
            r0 = np.searchsorted(ys, y0, side="right") - 1
            r1 = np.searchsorted(ys, y1, side="left") - 1
            demand[max(r0, 0):r1 + 1, max(c0, 0):c1 + 1] += 1
            rects += 1
    if rects == 0:
        raise SystemExit("congestion_map.py: no guide on M2 to M7")
    ratio = demand / np.maximum(capacity, 1e-9)
    stops = np.array([[0, 0, 128], [0, 160, 255], [0, 200, 0], [255, 230, 0], [255, 0, 0]], float)
    level = np.clip(ratio, 0, 1) * (len(stops) - 1)
    low = np.floor(level).astype(int).clip(0, len(stops) - 2)
    part = (level - low)[..., None]
    image = stops[low] * (1 - part) + stops[low + 1] * part
    image[ratio > 1.0] = 255
    scale = 4
    image = np.repeat(np.repeat(image[::-1], scale, axis=0), scale, axis=1)
    for x0, y0, x1, y1 in grid["macro"]:
        c0, c1 = (np.searchsorted(xs, v) * scale for v in (x0, x1))
        r0, r1 = ((rows - np.searchsorted(ys, v)) * scale for v in (y1, y0))
        image[r0, c0:c1] = image[r1 - 1, c0:c1] = 128
        image[r0:r1, c0] = image[r0:r1, c1 - 1] = 128
    with open(picture, "wb") as out:
        out.write(f"P6 {image.shape[1]} {image.shape[0]} 255\n".encode())
        out.write(image.astype(np.uint8).tobytes())
    over = np.count_nonzero(ratio > 1.0)
    print(f"congestion_map.py: {rects} guides, {rows} x {columns} gcells, "
          f"{over} over capacity ({100.0 * over / ratio.size:.1f}%), worst {ratio.max():.2f}")


if __name__ == "__main__":
    main()
