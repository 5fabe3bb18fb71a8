#!/usr/bin/env python3
# ==========================================================================
# check_lef.py  LEF abstract of the block against its final DEF
# ==========================================================================

import argparse
import re
import sys
from collections import defaultdict


class CheckError(Exception):
    pass


# --------------------------------------------------------------------------
# Regions
# --------------------------------------------------------------------------

# A region is a list of rectangles (x0, y0, x1, y1) in database units. The
# operations cut both operands into horizontal slabs at every y edge and
# combine the x spans of each slab.

def merge_spans(spans):
    merged = []
    for x0, x1 in sorted(spans):
        if merged and x0 <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], x1)
        else:
            merged.append([x0, x1])
    return [tuple(span) for span in merged]


def subtract_spans(spans, cuts):
    result = []
    for x0, x1 in spans:
        start = x0
        for c0, c1 in cuts:
            if c1 <= start or c0 >= x1:
                continue
            if c0 > start:
                result.append((start, c0))
            start = max(start, c1)
        if start < x1:
            result.append((start, x1))
    return result


def intersect_spans(first, second):
    result = []
    for a0, a1 in first:
        for b0, b1 in second:
            low, high = max(a0, b0), min(a1, b1)
            if low < high:
                result.append((low, high))
    return result


def combine(first, second, operation):
    edges = sorted({y for rect in first + second for y in (rect[1], rect[3])})
    result = []
    for y0, y1 in zip(edges, edges[1:]):
        spans_a = merge_spans([(r[0], r[2]) for r in first if r[1] <= y0 and r[3] >= y1])
        spans_b = merge_spans([(r[0], r[2]) for r in second if r[1] <= y0 and r[3] >= y1])
        if operation == "minus":
            spans = subtract_spans(spans_a, spans_b)
        elif operation == "and":
            spans = intersect_spans(spans_a, spans_b)
        else:
            spans = merge_spans(spans_a + spans_b)
        result.extend((x0, y0, x1, y1) for x0, x1 in spans)
    return result


def area(region):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in region)


def polygon_region(points):
    edges = sorted({y for _, y in points})
    vertical = [(a[0], min(a[1], b[1]), max(a[1], b[1]))
                for a, b in zip(points, points[1:] + points[:1]) if a[0] == b[0]]
    if any(a[0] != b[0] and a[1] != b[1] for a, b in zip(points, points[1:] + points[:1])):
        raise CheckError("outline polygon is not rectilinear")
    region = []
    for y0, y1 in zip(edges, edges[1:]):
        middle = (y0 + y1) / 2
        crossings = sorted(x for x, low, high in vertical if low < middle < high)
        region.extend((x0, y0, x1, y1) for x0, x1 in zip(crossings[0::2], crossings[1::2]))
    return region


def bloat(rect, amount):
    return (rect[0] - amount, rect[1] - amount, rect[2] + amount, rect[3] + amount)


def um(value, dbu):
    return f"{value / dbu:.3f}"


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------

ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
}

ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NEW", "SHIELD"}


def statements(lines):
    """Statements of a DEF section, each a token list without its ';'."""
    tokens = []
    for line in lines:
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        raise CheckError(f"unterminated statement: {' '.join(tokens[:8])}")


def via_shapes(tokens):
    """Metal and cut rectangles of a DEF via, by layer, about its origin."""
    shapes = defaultdict(list)
    if "VIARULE" in tokens:
        value = {}
        index = 0
        while index < len(tokens):
            key = tokens[index]
            if key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                value[key] = (int(tokens[index + 1]), int(tokens[index + 2]))
                index += 3
            elif key == "ENCLOSURE":
                value[key] = tuple(int(t) for t in tokens[index + 1:index + 5])
                index += 5
            elif key == "LAYERS":
                value[key] = tuple(tokens[index + 1:index + 4])
                index += 4
            elif key in ("OFFSET", "PATTERN"):
                raise CheckError(f"via {tokens[1]}: {key} is not handled")
            else:
                index += 1
        rows, columns = value["ROWCOL"]
        cut_x, cut_y = value["CUTSIZE"]
        space_x, space_y = value["CUTSPACING"]
        origin_x, origin_y = value.get("ORIGIN", (0, 0))
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        bottom, cut, top = value["LAYERS"]
        enclosure = value["ENCLOSURE"]
        for layer, ex, ey in ((bottom, enclosure[0], enclosure[1]), (top, enclosure[2], enclosure[3])):
            half_x, half_y = width // 2 + ex, height // 2 + ey
            if (width + 2 * ex) % 2 or (height + 2 * ey) % 2:
                raise CheckError(f"via {tokens[1]}: {layer} enclosure off the grid")
            shapes[layer].append((origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y))
        shapes[cut].append((origin_x - width // 2, origin_y - height // 2, origin_x + width // 2, origin_y + height // 2))
    else:
        for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(tokens)):
            layer, *corners = match.groups()
            x0, y0, x1, y1 = (int(c) for c in corners)
            shapes[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        if not shapes:
            raise CheckError(f"via {tokens[1]} has no shapes that can be read")
    return dict(shapes)


def tech_via_layers(path):
    layers = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                layers[name] = set()
            elif name and len(words) >= 2 and words[0] == "LAYER":
                layers[name].add(words[1])
            elif name and words[:2] == ["END", name]:
                name = None
    return layers


def read_def(path, tech_vias):
    layout = {
        "pins": {},
        "special": defaultdict(lambda: defaultdict(list)),
        "special_vias": defaultdict(lambda: defaultdict(list)),
        "special_layers": set(),
        "net_layers": set(),
    }
    vias = {}
    section = None
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] == "DESIGN":
                    layout["design"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    points = list(zip(numbers[0::2], numbers[1::2]))
                    if len(points) == 2:
                        (x0, y0), (x1, y1) = points
                        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                    layout["outline"] = points
                elif words[0] in ("VIAS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                    lines = []
                continue
            if words[:2] == ["END", section]:
                if section == "VIAS":
                    for tokens in statements(lines):
                        vias[tokens[1]] = via_shapes(tokens)
                elif section == "PINS":
                    for tokens in statements(lines):
                        name, pin = read_pin(tokens)
                        layout["pins"][name] = pin
                elif section == "SPECIALNETS":
                    for tokens in statements(lines):
                        read_special_net(tokens, vias, layout)
                section = None
                continue
            if section == "NETS":
                read_route_layers(line, vias, tech_vias, layout["net_layers"])
            else:
                lines.append(line)
    for key in ("design", "dbu", "outline"):
        if key not in layout:
            raise CheckError(f"{path} has no {key}")
    return layout


def read_pin(tokens):
    name = tokens[1]
    pin = {"direction": None, "use": "SIGNAL", "special": False, "ports": []}
    shapes = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            index += 1
            continue
        if token in ("NET", "DIRECTION", "USE"):
            pin[token.lower()] = tokens[index + 1]
            index += 2
        elif token == "SPECIAL":
            pin["special"] = True
            index += 1
        elif token == "PORT":
            shapes = []
            index += 1
        elif token == "LAYER":
            layer = tokens[index + 1]
            index += 2
            while tokens[index] != "(":
                if tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                else:
                    raise CheckError(f"pin {name}: '{tokens[index]}' after LAYER is not handled")
            x0, y0, x1, y1 = (int(tokens[i]) for i in (index + 1, index + 2, index + 5, index + 6))
            shapes.append((layer, (x0, y0, x1, y1)))
            index += 8
        elif token in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            if orient not in ORIENT:
                raise CheckError(f"pin {name}: orientation {orient} is not handled")
            placed = []
            for layer, (x0, y0, x1, y1) in shapes:
                ax, ay = ORIENT[orient](x0, y0)
                bx, by = ORIENT[orient](x1, y1)
                placed.append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
            pin["ports"].append(placed)
            index += 6
        else:
            raise CheckError(f"pin {name}: '{token}' is not handled")
    return name, pin


def read_special_net(tokens, vias, layout):
    name = tokens[1]
    index = 2
    while index < len(tokens) and tokens[index] not in ROUTE_KEYWORDS and tokens[index] != "+":
        index += 1
    layer = width = extension = None
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            index += 1
        elif token in ROUTE_KEYWORDS:
            layer, width = tokens[index + 1], int(tokens[index + 2])
            layout["special_layers"].add(layer)
            last = None
            index += 3
        elif token in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT"):
            index += 2
        elif token == "(":
            x = tokens[index + 1]
            y = tokens[index + 2]
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            extension = 0
            if tokens[index + 3] != ")":
                extension = int(tokens[index + 3])
                index += 1
            point = (x, y)
            if last is not None:
                half = width // 2
                if last[1] == y:
                    rect = (min(last[0], x) - extension, y - half, max(last[0], x) + extension, y + half)
                elif last[0] == x:
                    rect = (x - half, min(last[1], y) - extension, x + half, max(last[1], y) + extension)
                else:
                    raise CheckError(f"special net {name}: diagonal wire on {layer}")
                layout["special"][name][layer].append(rect)
            last = point
            index += 4
        elif token in vias:
            if index + 1 < len(tokens) and tokens[index + 1] == "DO":
                raise CheckError(f"special net {name}: via arrays are not handled")
            for via_layer, rects in vias[token].items():
                layout["special_layers"].add(via_layer)
                for x0, y0, x1, y1 in rects:
                    layout["special_vias"][name][via_layer].append(
                        (last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1))
            index += 1
        elif token in ("RECT", "POLYGON", "VIRTUAL"):
            raise CheckError(f"special net {name}: {token} is not handled")
        else:
            raise CheckError(f"special net {name}: '{token}' is not handled")


ROUTE_LAYER = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|NOSHIELD) (\S+)")
ROUTE_VIA = re.compile(r"\) ([A-Za-z_][^\s;]*)")


def read_route_layers(line, vias, tech_vias, layers):
    layers.update(ROUTE_LAYER.findall(line))
    for name in ROUTE_VIA.findall(line):
        if name in ("RECT", "VIRTUAL", "MASK"):
            continue
        if name in vias:
            layers.update(vias[name])
        elif name in tech_vias:
            layers.update(tech_vias[name])
        else:
            raise CheckError(f"via {name} in the nets is defined nowhere")


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------

def read_lef(path, dbu):
    with open(path) as handle:
        tokens = []
        for line in handle:
            tokens.extend(line.split("#")[0].split())

    def number(text):
        value = float(text) * dbu
        if abs(value - round(value)) > 1e-6:
            raise CheckError(f"LEF value {text} is off the {1 / dbu} um grid")
        return int(round(value))

    def statement(start):
        end = tokens.index(";", start)
        return tokens[start:end], end + 1

    macros = {}
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            _, index = statement(index)
        elif word == "MACRO":
            name = tokens[index + 1]
            macro = {"pins": {}, "obs": defaultdict(list), "obs_polygons": defaultdict(list)}
            macros[name] = macro
            index += 2
            while tokens[index] != "END":
                word = tokens[index]
                if word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
                    words, index = statement(index)
                    macro[word.lower()] = words[1:]
                elif word == "ORIGIN":
                    words, index = statement(index)
                    macro["origin"] = (number(words[1]), number(words[2]))
                elif word == "SIZE":
                    words, index = statement(index)
                    macro["size"] = (number(words[1]), number(words[3]))
                elif word == "PIN":
                    pin_name = tokens[index + 1]
                    pin = {"ports": []}
                    index += 2
                    while tokens[index] != "END":
                        if tokens[index] in ("DIRECTION", "USE", "SHAPE"):
                            words, index = statement(index)
                            pin[words[0].lower()] = words[1]
                        elif tokens[index] == "PORT":
                            shapes, polygons, index = read_geometry(tokens, index + 1, number, statement)
                            if polygons:
                                raise CheckError(f"pin {pin_name} has polygons, which this check does not compare")
                            pin["ports"].append(shapes)
                        else:
                            raise CheckError(f"pin {pin_name}: '{tokens[index]}' is not handled")
                    if tokens[index + 1] != pin_name:
                        raise CheckError(f"pin {pin_name} ends as {tokens[index + 1]}")
                    index += 2
                    macro["pins"][pin_name] = pin
                elif word == "OBS":
                    shapes, polygons, index = read_geometry(tokens, index + 1, number, statement)
                    for layer, rect in shapes:
                        macro["obs"][layer].append(rect)
                    for layer, points in polygons:
                        macro["obs_polygons"][layer].append(points)
                else:
                    raise CheckError(f"macro {name}: '{word}' is not handled")
            if tokens[index + 1] != name:
                raise CheckError(f"macro {name} ends as {tokens[index + 1]}")
            index += 2
        elif word == "END" and tokens[index + 1] == "LIBRARY":
            index += 2
            if index != len(tokens):
                raise CheckError("text after END LIBRARY")
        else:
            raise CheckError(f"'{word}' is not handled at the top level")
    return macros


def read_geometry(tokens, index, number, statement):
    shapes, polygons = [], []
    layer = None
    while tokens[index] != "END":
        words, index = statement(index)
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            x0, y0, x1, y1 = (number(w) for w in words[1:5])
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif words[0] == "POLYGON":
            values = [number(w) for w in words[1:]]
            polygons.append((layer, list(zip(values[0::2], values[1::2]))))
        else:
            raise CheckError(f"'{words[0]}' in a port or obstruction is not handled")
    return shapes, polygons, index + 1


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

class Verdicts:
    def __init__(self):
        self.failed = 0

    def __call__(self, ok, text, details=()):
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        if not ok:
            self.failed += 1
            for line in list(details)[:5]:
                print(f"        {line}")


def edge_names(outline):
    """Each outline edge, named by its side of the box or as the notch's."""
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    box = (min(xs), min(ys), max(xs), max(ys))
    edges = []
    for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
        if ax == bx:
            name = "west" if ax == box[0] else "east" if ax == box[2] else "notch (vertical)"
        else:
            name = "south" if ay == box[1] else "north" if ay == box[3] else "notch (horizontal)"
        edges.append((name, (ax, ay), (bx, by)))
    return edges


def edge_of(rect, edges):
    touched = []
    for name, (ax, ay), (bx, by) in edges:
        if ax == bx and rect[0] <= ax <= rect[2] and rect[1] < max(ay, by) and rect[3] > min(ay, by):
            touched.append(name)
        if ay == by and rect[1] <= ay <= rect[3] and rect[0] < max(ax, bx) and rect[2] > min(ax, bx):
            touched.append(name)
    return "+".join(sorted(touched)) or "none"


def check(arguments):
    verdict = Verdicts()
    tech_vias = tech_via_layers(arguments.tech_lef)
    layout = read_def(arguments.def_file, tech_vias)
    dbu = layout["dbu"]
    macros = read_lef(arguments.lef, dbu)

    # Outline and notch
    design = layout["design"]
    verdict(list(macros) == [design], f"the LEF holds one macro, {design} ({', '.join(macros) or 'none'})")
    if design not in macros:
        return 1
    macro = macros[design]
    outline = layout["outline"]
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    low_x, low_y, high_x, high_y = min(xs), min(ys), max(xs), max(ys)
    origin = macro.get("origin", (0, 0))
    shift_x, shift_y = low_x - origin[0], low_y - origin[1]

    def placed(rect):
        return (rect[0] + shift_x, rect[1] + shift_y, rect[2] + shift_x, rect[3] + shift_y)

    l_region = polygon_region(outline)
    box = [(low_x, low_y, high_x, high_y)]
    notch = combine(box, l_region, "minus")
    if arguments.notch:
        shape = "L"
        notch_box = (min(r[0] for r in notch), min(r[1] for r in notch),
                     max(r[2] for r in notch), max(r[3] for r in notch)) if notch else None
        expected = tuple(int(round(value * dbu)) for value in arguments.notch)
        verdict(notch_box == expected and area(notch) == (expected[2] - expected[0]) * (expected[3] - expected[1]),
                f"the DEF outline leaves out the notch ({', '.join(um(v, dbu) for v in notch_box or ())}),"
                f" expected ({', '.join(f'{v:.3f}' for v in arguments.notch)})")
    else:
        shape = "rectangle"
        expected = (0, 0) + tuple(int(round(value * dbu)) for value in arguments.slot)
        verdict(len(outline) == 4 and not notch and (low_x, low_y, high_x, high_y) == expected,
                f"the DEF outline is the slot's rectangle: {len(outline)} corners, box"
                f" ({', '.join(um(v, dbu) for v in (low_x, low_y, high_x, high_y))}), expected"
                f" (0.000, 0.000, {', '.join(f'{v:.3f}' for v in arguments.slot)})")

    verdict(macro.get("class") == ["BLOCK"], f"CLASS {' '.join(macro.get('class', ['missing']))}")
    size = macro.get("size")
    verdict(size == (high_x - low_x, high_y - low_y),
            f"SIZE {um(size[0], dbu) if size else '?'} BY {um(size[1], dbu) if size else '?'},"
            f" DEF box {um(high_x - low_x, dbu)} x {um(high_y - low_y, dbu)} um")
    verdict(macro.get("foreign", [None])[0] == design, f"FOREIGN {' '.join(macro.get('foreign', ['missing']))}")

    overlap = macro["obs_polygons"].get("OVERLAP", [])
    overlap_region = [r for points in overlap for r in polygon_region([(x + shift_x, y + shift_y) for x, y in points])]
    if arguments.notch:
        same = (len(overlap) == 1 and not combine(overlap_region, l_region, "minus")
                and not combine(l_region, overlap_region, "minus"))
        verdict(same and "OVERLAP" not in macro["obs"],
                f"the OVERLAP layer holds one polygon equal to the DEF outline ({len(overlap)} polygons)")
    else:
        shapes = len(overlap) + len(macro["obs"].get("OVERLAP", []))
        verdict(shapes == 0, f"the OVERLAP layer is empty, since SIZE is the whole outline ({shapes} shapes)")

    # Signal pins
    edges = edge_names(outline)
    def_signals = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    lef_signals = {name: pin for name, pin in macro["pins"].items() if pin.get("use") not in ("POWER", "GROUND")}
    missing = sorted(set(def_signals) - set(lef_signals))
    extra = sorted(set(lef_signals) - set(def_signals))
    verdict(not missing and not extra,
            f"{len(lef_signals)} signal pins in the LEF, {len(def_signals)} in the DEF",
            [f"missing {name}" for name in missing] + [f"not in the DEF {name}" for name in extra])

    differ = []
    off_edge = []
    by_edge = defaultdict(int)
    signal_shapes = defaultdict(list)
    for name in sorted(set(def_signals) & set(lef_signals)):
        def_pin, lef_pin = def_signals[name], lef_signals[name]
        def_shapes = sorted(shape for port in def_pin["ports"] for shape in port)
        lef_shapes = sorted((layer, placed(rect)) for port in lef_pin["ports"] for layer, rect in port)
        if def_pin["direction"] != lef_pin.get("direction"):
            differ.append(f"{name}: direction {lef_pin.get('direction')} in the LEF, {def_pin['direction']} in the DEF")
        if def_pin["use"] != lef_pin.get("use", "SIGNAL"):
            differ.append(f"{name}: use {lef_pin.get('use')} in the LEF, {def_pin['use']} in the DEF")
        if def_shapes != lef_shapes:
            differ.append(f"{name}: LEF {lef_shapes} against DEF {def_shapes}")
        for layer, rect in lef_shapes:
            def_edges = {edge_of(r, edges) for _, r in def_shapes}
            where = edge_of(rect, edges)
            if where == "none" or where not in def_edges:
                off_edge.append(f"{name} on {layer}: {where} in the LEF, {', '.join(sorted(def_edges))} in the DEF")
            by_edge[(where, layer)] += 1
            signal_shapes[layer].append(rect)
    verdict(not differ, "every signal pin has the DEF's direction, use, layer and shape", differ)
    verdict(not off_edge, "every signal pin is on the DEF's edge: " +
            ", ".join(f"{count} {edge} on {layer}" for (edge, layer), count in sorted(by_edge.items())), off_edge)
    if arguments.pin_edges:
        allowed_edges = {tuple(entry.split(":", 1)) for entry in arguments.pin_edges}
        if any(len(entry) != 2 for entry in allowed_edges):
            raise CheckError(f"--pin-edges takes EDGE:LAYER, not {' '.join(arguments.pin_edges)}")
        elsewhere = [f"{count} on {edge} {layer}" for (edge, layer), count in sorted(by_edge.items())
                     if (edge, layer) not in allowed_edges]
        empty = [f"none on {edge} {layer}" for edge, layer in sorted(allowed_edges) if not by_edge.get((edge, layer))]
        verdict(not elsewhere and not empty,
                f"signal pins only on {', '.join(f'{edge} {layer}' for edge, layer in sorted(allowed_edges))},"
                f" and some on each", elsewhere + empty)

    # Supply pins
    supply = {name: pin for name, pin in macro["pins"].items() if pin.get("use") in ("POWER", "GROUND")}
    def_supply = {name: pin for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    verdict(sorted(supply) == sorted(def_supply) and supply,
            f"supply pins {', '.join(sorted(supply)) or 'none'} (DEF {', '.join(sorted(def_supply)) or 'none'})")
    for name in sorted(set(supply) & set(def_supply)):
        pin = supply[name]
        net = def_supply[name].get("net", name)
        problems = []
        if pin.get("direction") != "INOUT" or pin.get("use") != def_supply[name]["use"]:
            problems.append(f"DIRECTION {pin.get('direction')} USE {pin.get('use')}")
        lef_shapes = defaultdict(list)
        vias = 0
        for port in pin["ports"]:
            for layer, rect in port:
                lef_shapes[layer].append(placed(rect))
        if set(lef_shapes) - set(arguments.supply):
            problems.append(f"shapes on {', '.join(sorted(set(lef_shapes) - set(arguments.supply)))}")
        counts = []
        for layer in arguments.supply:
            straps = sorted(layout["special"][net].get(layer, []))
            pin_shapes = sorted(r for port in def_supply[name]["ports"] for l, r in port if l == layer)
            if not straps:
                problems.append(f"{layer}: no straps of {net}")
            if sorted(lef_shapes.get(layer, [])) != straps:
                problems.append(f"{layer}: {len(lef_shapes.get(layer, []))} LEF shapes differ from the {len(straps)} straps of {net}")
            if pin_shapes and pin_shapes != straps:
                problems.append(f"{layer}: the DEF's pin {name} differs from the straps of {net}")
            stray = combine(layout["special_vias"][net].get(layer, []), straps, "minus")
            if stray:
                problems.append(f"{layer}: via metal of {net} outside its straps, {um(area(stray), dbu * dbu)} um2")
            counts.append(f"{len(straps)} on {layer}")
            vias += len(layout["special_vias"][net].get(layer, []))
        verdict(not problems, f"{name} is the straps of {net}: {', '.join(counts)}, with {vias} via pads inside them",
                problems)

    upper = set(arguments.supply)
    allowed = set(arguments.obstruct) | upper
    metal = re.compile(r"^M\d+$")
    stray_layers = sorted(layer for layer in layout["net_layers"] if metal.match(layer) and layer not in arguments.obstruct)
    verdict(not stray_layers, f"signal nets are routed on"
            f" {', '.join(sorted(l for l in layout['net_layers'] if metal.match(l))) or 'no layer'} only, all obstructed", [f"routing on {layer}" for layer in stray_layers])
    stray_layers = sorted(layer for layer in layout["special_layers"] if metal.match(layer) and layer not in allowed)
    verdict(not stray_layers, "supply nets use no metal above the supply pins", stray_layers)

    # Obstructions
    obs = macro["obs"]
    obs_layers = sorted(obs, key=lambda layer: (len(layer), layer))
    verdict(obs_layers == sorted(arguments.obstruct, key=lambda layer: (len(layer), layer))
            and set(macro["obs_polygons"]) <= {"OVERLAP"},
            f"obstructions on {', '.join(obs_layers) or 'no layer'} (expected {', '.join(arguments.obstruct)})")
    clearance = int(round(arguments.clearance * dbu))
    for layer in arguments.obstruct:
        region = [placed(rect) for rect in obs.get(layer, [])]
        pins = signal_shapes.get(layer, [])
        problems = []
        outside = combine(region, l_region, "minus")
        if outside:
            problems.append(f"{um(area(outside), dbu * dbu)} um2 outside the {shape}")
        covered = combine(region, pins, "and")
        if covered:
            problems.append(f"{um(area(covered), dbu * dbu)} um2 over pins")
        free = combine(l_region, region, "minus")
        far = combine(free, [bloat(rect, clearance) for rect in pins], "minus")
        if far:
            problems.append(f"{um(area(far), dbu * dbu)} um2 of the {shape} left free away from pins,"
                            f" first at ({um(far[0][0], dbu)}, {um(far[0][1], dbu)})")
        verdict(not problems, f"{layer} is obstructed over the {shape}, open only around its {len(pins)} pins",
                problems)

    # Notch, or the die box of a rectangle
    shapes = [(f"pin {name}", layer, placed(rect)) for name, pin in macro["pins"].items()
              for port in pin["ports"] for layer, rect in port]
    shapes += [("obstruction", layer, placed(rect)) for layer, rects in obs.items() for rect in rects]
    shapes += [("overlap", "OVERLAP", rect) for rect in overlap_region]
    if arguments.notch:
        inside = [f"{what} on {layer} at ({um(rect[0], dbu)}, {um(rect[1], dbu)})"
                  for what, layer, rect in shapes if combine([rect], notch, "and")]
        verdict(not inside, f"nothing of the LEF in the notch ({len(shapes)} shapes)", inside)
    else:
        beyond = [f"{what} on {layer} at ({um(rect[0], dbu)}, {um(rect[1], dbu)})"
                  for what, layer, rect in shapes if combine([rect], box, "minus")]
        verdict(not beyond, f"nothing of the LEF beyond the die box ({len(shapes)} shapes)", beyond)
    return 1 if verdict.failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the vias of the nets")
    parser.add_argument("--obstruct", nargs="+", required=True, help="layers blocked over the outline")
    parser.add_argument("--supply", nargs="+", required=True, help="layers of the supply pins")
    parser.add_argument("--clearance", type=float, required=True, help="free margin around a pin, um")
    outline = parser.add_mutually_exclusive_group(required=True)
    outline.add_argument("--notch", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                         help="notch that the L leaves out of its box, um")
    outline.add_argument("--slot", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                         help="rectangle from the origin that the outline must be, um")
    parser.add_argument("--pin-edges", nargs="+", metavar="EDGE:LAYER",
                        help="the only edges and layers that may hold signal pins, each with some")
    arguments = parser.parse_args()
    try:
        status = check(arguments)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  {type(error).__name__}: {error}")
        status = 1
    print("LEF PASS" if status == 0 else "LEF FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
