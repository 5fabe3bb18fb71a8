#!/usr/bin/env python3
# ==========================================================================
# drc_undrawn.py  the kit's DRC deck on the windows that no draw took
# ==========================================================================
"""Stand-in check for the windows of the die that the sign-off DRC draws
never take. The draws (scripts/drc_windows.py maps them) take windows only
where standard cells stand, so the notch and the windows wholly over the
SRAMs stay out of every draw. This script:

1. finds the windows of the sign-off's grid that none of the given draw
   folders covered;
2. counts the shapes of the final GDS in each of them on the layers that
   the deck reads (its input() lines). A window with none holds nothing
   that a rule could break and is listed as empty;
3. clips every undrawn window that holds shapes, with a 1 um margin, from
   the final GDS, flattens the clip and runs the flow's KLayout deck of the
   kit on it. The same is done for the drawn windows that border them, as
   a reference: the sign-off draws passed those, so any rule that fires in
   them is one that sign-off does not judge (rules that stock blocks break
   too);
4. keeps the markers that touch the window itself (the margin holds the
   cut edges of the clip), and fails if any rule that never fires in the
   reference windows fires in an undrawn window, or if a clip, a deck run
   or a report can't be made or read.

A report is kept from an earlier run where the deck is byte-identical to
the one it was made from and the clip is either byte-identical to that
run's clip or holds the same shapes and texts on every layer (the clip of
that run is kept beside it, with the SHA-256 of clip and deck in a
.sha256 file). A changed layout, even in a few nets, writes its GDS in
another order, so equal windows give clips of other bytes; the deck reads
shapes and texts only. The summary counts the reports kept each way and
the deck runs.

The SRAMs are empty cells in the GDS (the kit has no layout for them), as
they are black boxes to sign-off; the clips hold the wiring and the grid
over them, not their pins.

Usage: drc_undrawn.py --gds GDS --deck DECK --out DIR [--workers N]
                      [--windows C,R] ... [--inject C,R] [--scope FILE]
                      DRAW_FOLDER [DRAW_FOLDER ...]
(in $PYTHON_EXE, which has the klayout module; the deck runs in the
klayout binary). --windows, given once a window, runs only the undrawn
windows named, for a test of the script, and the run then fails.
--scope FILE limits the run to the windows that the file lists, one
"column,row" a line (the windows that an ECO changed, say); the undrawn
among them are run as above.
--inject C,R adds a 10 nm square of M3 (30/0) in the middle of undrawn
window C,R: a test of the check, which must then fail.
"""
import argparse
import collections
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_windows  # noqa: E402

MARGIN = 1.0


def window_box(column, row):
    width = drc_windows.BOX[0] / drc_windows.GRID[0]
    height = drc_windows.BOX[1] / drc_windows.GRID[1]
    return db.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height)


def deck_layers(deck):
    """(layer, datatype) of every input() of the deck"""
    with open(deck) as handle:
        layers = {(int(a), int(b)) for a, b in re.findall(r"\binput\(\s*(\d+)\s*,\s*(\d+)\s*\)", handle.read())}
    if not layers:
        sys.exit(f"FAIL  no input() layer in {deck}")
    return layers


def holds_shapes(layout, top, box, layers):
    """Whether a shape of the given layers touches the box"""
    region = box.to_itype(layout.dbu)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in layers:
            if not top.begin_shapes_rec_touching(index, region).at_end():
                return True
    return False


def write_clip(layout, top, box, path, inject=False):
    """Flattened clip of the box and its margin, written to path"""
    outer = box.enlarged(MARGIN, MARGIN)
    clip_index = layout.clip(top.cell_index(), outer.to_itype(layout.dbu))
    clip = db.Layout()
    clip.dbu = layout.dbu
    target = clip.create_cell(top.name)
    target.copy_tree(layout.cell(clip_index))
    target.flatten(-1, True)
    layout.prune_cell(clip_index, -1)
    if inject:
        layer = clip.layer(30, 0)
        centre = box.center()
        target.shapes(layer).insert(db.DBox(centre.x, centre.y, centre.x + 0.01, centre.y + 0.01))
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    clip.write(path, options)


NUMBER_PAIR = re.compile(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)")


def markers(report, box):
    """Rule names and counts of the markers in a report that touch the box"""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise RuntimeError(f"{report} can't be read: {error}")
    items = root.find("items")
    if items is None:
        raise RuntimeError(f"{report} has no items section")
    found = collections.Counter()
    for item in items:
        category = item.find("category")
        values = item.find("values")
        if category is None or values is None:
            raise RuntimeError(f"{report}: an item without category or values")
        rule = category.text.strip("'").split(" : ")[0].strip()
        points = []
        for value in values:
            points += [(float(x), float(y)) for x, y in NUMBER_PAIR.findall(value.text or "")]
        if not points:
            raise RuntimeError(f"{report}: no coordinates in a marker of {rule}")
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        if max(xs) >= box.left and min(xs) <= box.right and max(ys) >= box.bottom and min(ys) <= box.top:
            found[rule or "(unnamed)"] += 1
    return found


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def same_shapes(path_a, path_b):
    """Whether two flat clips hold the same shapes and texts on every layer"""
    layouts = []
    for path in (path_a, path_b):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    for key in keys:
        regions = []
        texts = []
        for layout in layouts:
            index = layout.find_layer(*key)
            if index is None:
                regions.append(db.Region())
                texts.append(set())
                continue
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index)))
            texts.append({(text.string, text.x, text.y)
                          for text in db.Texts(layout.top_cell().begin_shapes_rec(index)).each()})
        if not (regions[0] ^ regions[1]).is_empty() or texts[0] != texts[1]:
            return False
    return True


def run_deck(deck, clip, report, log):
    """The deck on one clip (written as clip + '.new'); a report of an
    equal clip and deck is kept. Returns how: 'bytes', 'shapes' or 'run'."""
    stamp = report + ".sha256"
    fresh = clip + ".new"
    key = digest(fresh) + " " + digest(deck)
    if os.path.exists(report) and os.path.exists(stamp) and os.path.exists(clip):
        with open(stamp) as handle:
            old_clip, old_deck = (handle.read().split() + ["", ""])[:2]
        if old_deck == digest(deck) and old_clip == digest(clip):
            if old_clip == digest(fresh):
                os.replace(fresh, clip)
                return "bytes"
            if same_shapes(clip, fresh):
                os.replace(fresh, clip)
                with open(stamp, "w") as handle:
                    handle.write(key + "\n")
                return "shapes"
    os.replace(fresh, clip)
    for path in (report, stamp):
        if os.path.exists(path):
            os.remove(path)
    with open(log, "w") as handle:
        # The deck takes a relative report path from the clip's folder.
        status = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={os.path.abspath(clip)}",
                                 "-rd", f"report_file={os.path.abspath(report)}"],
                                stdout=handle, stderr=subprocess.STDOUT, check=False).returncode
    if status != 0 or not os.path.exists(report):
        raise RuntimeError(f"the deck stopped on {clip} (exit {status}), see {log}")
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    return "run"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--workers", type=int, default=2)
    parser.add_argument("--inject")
    parser.add_argument("--windows", action="append")
    parser.add_argument("--scope", help="file of the windows (column,row) to cover; others are left out")
    parser.add_argument("--box", nargs=2, type=float, help="the die's box in um (the L's by default)")
    parser.add_argument("draws", nargs="+")
    arguments = parser.parse_args()
    if arguments.box:
        drc_windows.set_box(*arguments.box)

    for path in [arguments.gds, arguments.deck]:
        if not os.path.isfile(path):
            sys.exit(f"FAIL  {path} is missing")
    os.makedirs(arguments.out, exist_ok=True)

    covered = set()
    for folder in arguments.draws:
        count, keys = drc_windows.windows(folder)
        covered |= keys
    columns, rows = drc_windows.GRID
    undrawn = [(c, r) for c in range(columns) for r in range(rows) if (c, r) not in covered]
    if arguments.scope:
        with open(arguments.scope) as handle:
            scope = {tuple(int(v) for v in line.split(",")) for line in handle if line.strip()}
        if not scope:
            sys.exit(f"FAIL  {arguments.scope} names no window")
        print(f"scope: {len(scope)} windows, {len(scope & covered)} of them drawn: "
              + " ".join(f"({c},{r})" for c, r in sorted(scope & covered)))
        undrawn = [w for w in undrawn if w in scope]
    print(f"{len(covered)} of {columns * rows} windows covered by {len(arguments.draws)} draws, "
          f"{len(undrawn)} undrawn")

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    layers = deck_layers(arguments.deck)
    empty = [w for w in undrawn if not holds_shapes(layout, top, window_box(*w), layers)]
    filled = [w for w in undrawn if w not in empty]
    if arguments.windows:
        chosen = {tuple(int(v) for v in window.split(",")) for window in arguments.windows}
        filled = [w for w in filled if w in chosen]
        print(f"only {len(filled)} of the undrawn windows are run (--windows)")
    neighbours = sorted({(c + dc, r + dr) for c, r in filled for dc in (-1, 0, 1) for dr in (-1, 0, 1)
                         if (c + dc, r + dr) in covered})
    inject = None
    if arguments.inject:
        inject = tuple(int(v) for v in arguments.inject.split(","))
        if inject not in filled:
            sys.exit(f"FAIL  --inject {arguments.inject} is not an undrawn window with shapes")
    print(f"{len(empty)} undrawn windows hold no shape, {len(filled)} hold shapes; "
          f"{len(neighbours)} drawn windows beside them are the reference")

    jobs = []
    for kind, windows in (("undrawn", filled), ("reference", neighbours)):
        for column, row in windows:
            stem = os.path.join(arguments.out, f"{kind}_{column}_{row}")
            write_clip(layout, top, window_box(column, row), stem + ".gds.new", inject == (column, row))
            jobs.append((kind, (column, row), stem))

    results = {}
    failures = 0
    ways = collections.Counter()
    with concurrent.futures.ThreadPoolExecutor(arguments.workers) as pool:
        futures = {pool.submit(run_deck, arguments.deck, stem + ".gds", stem + ".lyrdb", stem + ".log"):
                   (kind, window, stem) for kind, window, stem in jobs}
        for future in concurrent.futures.as_completed(futures):
            kind, window, stem = futures[future]
            try:
                ways[future.result()] += 1
                results[(kind, window)] = markers(stem + ".lyrdb", window_box(*window))
            except RuntimeError as error:
                print(f"FAIL  {error}")
                failures += 1

    unjudged = collections.Counter()
    for (kind, window), found in results.items():
        if kind == "reference":
            unjudged.update(found)
    judged = collections.Counter()
    with open(os.path.join(arguments.out, "windows.txt"), "w") as handle:
        for window in empty:
            handle.write(f"empty     {window[0]},{window[1]}\n")
        for (kind, window), found in sorted(results.items()):
            new = {rule: n for rule, n in found.items() if rule not in unjudged}
            handle.write(f"{kind:9s} {window[0]},{window[1]}  {sum(found.values())} markers, "
                         f"{sum(new.values())} in rules absent from the reference"
                         f"{'  ' + ' '.join(f'{k}:{v}' for k, v in sorted(new.items())) if new else ''}\n")
            if kind == "undrawn":
                for rule, n in new.items():
                    judged[rule] += n
                    print(f"FAIL  {n} markers of {rule} in undrawn window {window[0]},{window[1]}")
    print("rules firing in the reference windows (not judged by sign-off): "
          + ", ".join(f"{k} {v}" for k, v in sorted(unjudged.items())))
    print("map, north up: # drawn by sign-off, + run here, . no shape")
    for row in reversed(range(rows)):
        print("".join("#" if (c, row) in covered else "+" if (c, row) in filled else "." if (c, row) in empty
                      else "?" for c in range(columns)))
    print(f"deck reports: {ways['run']} run here, {ways['bytes']} kept from a byte-identical clip, "
          f"{ways['shapes']} kept from a clip with the same shapes and texts")
    checked = sum(1 for kind, _ in results if kind == "undrawn")
    print(f"{checked} undrawn windows with shapes run, {len(empty)} empty; "
          f"{sum(judged.values())} markers in rules absent from {len(neighbours)} reference windows")
    if failures or judged or checked != len(filled) or arguments.windows:
        print("FAIL  drc_undrawn")
        sys.exit(1)
    print("PASS  drc_undrawn")


if __name__ == "__main__":
    main()
