#!/usr/bin/env python3
# ==========================================================================
# gds_compare.py  layer-by-layer comparison of two GDS files
# ==========================================================================
"""Compares a GDS file with the one it was changed from.

Every cell of the library must be unchanged, and the top cell must hold the
same instances in the same places. Each layer is then flattened, merged and
compared (XOR) on the top cell's wiring and vias; a layer that must not
change but whose wiring differs is compared again as a whole mask, library
cells included, since a new via's enclosure can lie inside a cell's pin. The script lists each layer
that differs, with its name from the platform's layer properties, and fails
on a changed instance, a changed library cell, or a changed layer whose
name is not in --allow.

--move-instance CELL shifts the first instance of a library cell in the new
layout by one site before the comparison, to see the check fail on a moved
cell.
"""

import argparse
import re
import sys

import klayout.db as db


def layer_names(properties):
    names = {}
    with open(properties) as handle:
        text = handle.read()
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\w+)\s*</name>", text):
        names[(int(match.group(1)), int(match.group(2)))] = (match.group(3), match.group(4))
    return names


def is_via(cell):
    return cell.name.startswith("VIA")


def instances(cell):
    found = {}
    for instance in cell.each_inst():
        if is_via(instance.cell):
            continue
        name = instance.property("name") or ""
        key = (instance.cell.name, str(instance.trans), name)
        found[key] = found.get(key, 0) + 1
    return found


def wiring_layers(layout, top):
    # the top cell's own shapes and its vias, flattened and merged
    vias = [cell.cell_index() for cell in layout.each_cell() if is_via(cell)]
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_all_cells()
        shapes.select_cells(vias + [top.cell_index()])
        region = db.Region(shapes)
        region.merge()
        texts = sorted(str(shape.text) for shape in top.shapes(index).each(db.Shapes.STexts))
        if not region.is_empty() or texts:
            layers[(info.layer, info.datatype)] = (region, texts)
    return layers


def mask_layer(layout, top, layer):
    # every shape on the layer, through the whole hierarchy, merged
    index = layout.find_layer(layer[0], layer[1])
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


def cell_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.shapes(index))
        texts = sorted(str(shape.text) for shape in cell.shapes(index).each(db.Shapes.STexts))
        if not region.is_empty() or texts:
            shapes[(info.layer, info.datatype)] = (region, texts)
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--properties", required=True, help="the platform's .lyp file")
    parser.add_argument("--allow", nargs="+", required=True, help="layer names that may change")
    parser.add_argument("--top", default="trakai_rla")
    parser.add_argument("--move-instance")
    parser.add_argument("--report", required=True)
    parser.add_argument("--windows", help="file for the DRC windows (column,row) that hold a change")
    parser.add_argument("--grid", default="27,18", help="DRC windows across and up the die")
    arguments = parser.parse_args()

    names = layer_names(arguments.properties)
    old = db.Layout()
    old.read(arguments.old)
    new = db.Layout()
    new.read(arguments.new)
    faults = []
    lines = []

    # library cells
    old_cells = {cell.name: cell for cell in old.each_cell()}
    new_cells = {cell.name: cell for cell in new.each_cell()}
    for name in sorted(set(old_cells) ^ set(new_cells)):
        faults.append(f"cell {name} is in one layout only")
    for name in sorted(set(old_cells) & set(new_cells)):
        if name == arguments.top:
            continue
        old_shapes = cell_shapes(old, old_cells[name])
        new_shapes = cell_shapes(new, new_cells[name])
        for layer in sorted(set(old_shapes) | set(new_shapes)):
            if layer not in old_shapes or layer not in new_shapes:
                faults.append(f"library cell {name} differs on {layer}")
                continue
            if not (old_shapes[layer][0] ^ new_shapes[layer][0]).is_empty() \
                    or old_shapes[layer][1] != new_shapes[layer][1]:
                faults.append(f"library cell {name} differs on {layer}")

    # instances of the top cell
    old_top = old_cells[arguments.top]
    new_top = new_cells[arguments.top]
    if arguments.move_instance:
        moved = False
        for instance in new_top.each_inst():
            if instance.cell.name == arguments.move_instance:
                instance.transform(db.Trans(db.Vector(216, 0)))
                moved = True
                break
        if not moved:
            raise SystemExit(f"gds_compare: no instance {arguments.move_instance}")
    old_instances = instances(old_top)
    new_instances = instances(new_top)
    changed = sorted(set(old_instances.items()) ^ set(new_instances.items()))
    for (cell, trans, name), _ in changed[:20]:
        faults.append(f"instance {name or cell} at {trans} differs")
    if len(changed) > 20:
        faults.append(f"{len(changed) - 20} more instance differences")
    lines.append(f"instances of {arguments.top}: {len(old_instances)} and {len(new_instances)} "
                 f"placements, {len(changed)} differ")

    # Wiring and vias of the top cell, layer by layer. Where they differ on
    # a layer that must not change, the whole mask layer is compared, since
    # a via's enclosure can lie inside a cell's pin.
    old_shapes = wiring_layers(old, old_top)
    new_shapes = wiring_layers(new, new_top)
    changed_layers = 0
    columns, rows = (int(value) for value in arguments.grid.split(","))
    die = old_top.dbbox()
    windows = set()
    for layer in sorted(set(old_shapes) | set(new_shapes)):
        name, purpose = names.get(layer, (f"{layer[0]}/{layer[1]}", "unnamed"))
        old_region, old_texts = old_shapes.get(layer, (db.Region(), []))
        new_region, new_texts = new_shapes.get(layer, (db.Region(), []))
        difference = old_region ^ new_region
        if difference.is_empty() and old_texts == new_texts:
            continue
        allowed = name in arguments.allow
        if not allowed and old_texts == new_texts:
            old_mask = mask_layer(old, old_top, layer)
            new_mask = mask_layer(new, new_top, layer)
            mask_difference = old_mask ^ new_mask
            lines.append(f"wiring of {name} {purpose} differs by {difference.count()} shapes, "
                         f"its mask by {mask_difference.count()}")
            if mask_difference.is_empty():
                continue
            difference = mask_difference
        changed_layers += 1
        for polygon in difference.each():
            box = polygon.bbox().to_dtype(old.dbu)
            for column in range(int((box.left - die.left) / die.width() * columns),
                                int((box.right - die.left) / die.width() * columns) + 1):
                for row in range(int((box.bottom - die.bottom) / die.height() * rows),
                                 int((box.top - die.bottom) / die.height() * rows) + 1):
                    windows.add((min(column, columns - 1), min(row, rows - 1)))
        area = difference.area() * old.dbu * old.dbu
        lines.append(f"{'changed' if allowed else 'FORBIDDEN'} {name:4s} {purpose:9s} "
                     f"{layer[0]:3d}/{layer[1]:<3d} XOR {area:10.4f} um2, "
                     f"{old_region.count():8d} -> {new_region.count():8d} shapes")
        if not allowed:
            faults.append(f"layer {name} {purpose} ({layer[0]}/{layer[1]}) changed")
    lines.append(f"layers of {arguments.top} that differ: {changed_layers}")
    lines.append(f"DRC windows of a {columns} x {rows} grid that hold a change: {len(windows)} "
                 + " ".join(f"({c},{r})" for c, r in sorted(windows)))
    if arguments.windows:
        with open(arguments.windows, "w") as handle:
            for column, row in sorted(windows):
                handle.write(f"{column},{row}\n")

    verdict = "FAIL" if faults else "PASS"
    with open(arguments.report, "w") as handle:
        for line in lines + faults:
            handle.write(line + "\n")
            print(line)
        handle.write(f"{verdict}  gds-compare\n")
    print(f"{verdict}  gds-compare")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
