#!/usr/bin/env python3
# ==========================================================================
# vt_units.py  SLVT cells and their leakage by design unit
# ==========================================================================

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict


class Failure(Exception):
    pass


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)
LIBERTY_TOKEN = re.compile(
    r"\b([A-Za-z_]\w*)\s*(?:\(([^)]*)\)\s*(\{)?|:\s*(\"[^\"]*\"|[^;{}\"]*?)\s*;)"
    r"|(\})"
)
POWER_UNIT = re.compile(r"^\s*([0-9.]+)\s*(fW|pW|nW|uW|mW|W)\s*$")
UNIT_SCALE = {"fW": 1e-9, "pW": 1e-6, "nW": 1e-3, "uW": 1.0, "mW": 1e3, "W": 1e6}


class Master:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.directions = {}
        self.total_leakage = None
        self.plain_leakage = []
        self.state_leakage = defaultdict(list)
        self.leakage = None


def read_liberty(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read Liberty {path}: {error}")
    text = LIBERTY_COMMENT.sub(" ", text.replace("\\\n", " "))

    library = {"path": path, "unit": None, "voltage": None, "temperature": None}
    masters = {}
    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        keyword, argument, brace, value, closed = match.groups()
        if brace:
            argument = argument.strip().strip('"')
            stack.append((keyword, argument, {}))
            if keyword == "cell" and len(stack) == 2:
                cell = Master(argument, library)
            continue
        if closed:
            if not stack:
                raise Failure(f"unbalanced braces in {path}")
            kind, name, attributes = stack.pop()
            if cell is None:
                continue
            if kind in ("pin", "bus", "bundle") and len(stack) == 2:
                cell.directions[name] = attributes.get("direction", "")
            elif kind == "pg_pin" and len(stack) == 2:
                cell.directions[name] = "power"
            elif kind == "leakage_power" and len(stack) == 2:
                try:
                    amount = float(attributes.get("value", ""))
                except ValueError:
                    raise Failure(f"leakage_power of {cell.name} in {path} has no value")
                if "when" in attributes:
                    cell.state_leakage[attributes.get("related_pg_pin", "")].append(amount)
                else:
                    cell.plain_leakage.append(amount)
            elif kind == "cell" and len(stack) == 1:
                masters[cell.name] = cell
                cell = None
            continue
        if value is None:
            continue
        value = value.strip().strip('"')
        if stack:
            stack[-1][2][keyword] = value
        if len(stack) == 1:
            if keyword == "leakage_power_unit":
                library["unit"] = value
            elif keyword == "nom_voltage":
                library["voltage"] = value
            elif keyword == "nom_temperature":
                library["temperature"] = value
        elif cell is not None and len(stack) == 2 and keyword == "cell_leakage_power":
            cell.total_leakage = float(value)
    if stack:
        raise Failure(f"unbalanced braces in {path}")
    if not masters:
        raise Failure(f"no cell in Liberty {path}")

    # Leakage in uW
    unit = POWER_UNIT.match(library["unit"] or "")
    if not unit:
        raise Failure(f"{path} gives no readable leakage_power_unit ('{library['unit']}')")
    scale = float(unit.group(1)) * UNIT_SCALE[unit.group(2)]
    for cell in masters.values():
        if cell.total_leakage is not None:
            amount = cell.total_leakage
        elif cell.plain_leakage:
            amount = sum(cell.plain_leakage)
        elif cell.state_leakage:
            # Without an overall figure, the mean over the stated conditions
            amount = sum(sum(values) / len(values) for values in cell.state_leakage.values())
        else:
            continue
        cell.leakage = amount * scale
    return library, masters


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

VERILOG_COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|tri|supply0|supply1)\b\s*(?:wire\b\s*)?"
                         r"(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(rf"\s*\.\s*({IDENTIFIER})\s*\(\s*([^()]*?)\s*\)\s*(?:,|$)", re.S)
TERM = re.compile(rf"\s*(?:({IDENTIFIER})\s*(?:\[\s*(-?\d+)\s*(?::\s*(-?\d+)\s*)?\])?"
                  r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+))\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^assign\s+(.*?)\s*=\s*(.*)$", re.S)
HEADER = re.compile(rf"^module\s+({IDENTIFIER})\s*(?:\((.*)\))?$", re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self):
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.aliases = []

    def bits(self, name, high=None, low=None):
        name = plain(name)
        if high is None:
            if name not in self.ranges:
                return [name]
            high, low = self.ranges[name]
        elif low is None:
            return [f"{name}[{high}]"]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self, text):
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            if not text.endswith("}"):
                return None
            text = text[1:-1]
            if "{" in text:
                return None
        nets = []
        position = 0
        while position < len(text):
            match = TERM.match(text, position)
            if not match or match.end() == position:
                return None
            name, high, low, constant = match.groups()
            if constant:
                nets.append(None)
            else:
                nets.extend(self.bits(name, None if high is None else int(high),
                                      None if low is None else int(low)))
            position = match.end()
        return nets

    def declare(self, kind, high, low, names, line):
        for name in names.split(","):
            name = plain(name.strip())
            if not re.fullmatch(r"\S+", name):
                raise Failure(f"line {line}: unparsed declaration")
            if high is not None:
                self.ranges[name] = (int(high), int(low))
            if kind in ("input", "output", "inout"):
                self.directions[name] = kind


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read netlist: {error}")

    netlist = Netlist()
    text = VERILOG_COMMENT.sub(lambda match: "\n" * match.group(0).count("\n"), text)
    line = 1
    modules = 0
    for statement in text.split(";"):
        start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        body = statement.strip()
        while re.match(r"endmodule\b", body):
            body = body[len("endmodule"):].strip()
        if not body:
            continue

        if re.match(r"module\b", body):
            modules += 1
            header = HEADER.match(body)
            if not header:
                raise Failure(f"line {start}: unparsed module header")
            ports = header.group(2) or ""
            if re.search(r"\b(input|output|inout)\b", ports):
                for group in re.split(r"(?=\b(?:input|output|inout)\b)", ports):
                    group = group.strip().rstrip(",")
                    if group:
                        declaration = DECLARATION.match(group)
                        if not declaration:
                            raise Failure(f"line {start}: unparsed port list")
                        netlist.declare(*declaration.groups(), start)
            continue

        declaration = DECLARATION.match(body)
        if declaration:
            netlist.declare(*declaration.groups(), start)
            continue

        assignment = ASSIGN.match(body)
        if assignment:
            left = netlist.expression(assignment.group(1))
            right = netlist.expression(assignment.group(2))
            if left is None or right is None or len(left) != len(right):
                raise Failure(f"line {start}: unparsed assign")
            netlist.aliases.extend(zip(left, right))
            continue

        instance = INSTANCE.match(body)
        if not instance:
            raise Failure(f"line {start}: unparsed statement '{body[:60]}'")
        master, name, connections = instance.groups()
        pins = {}
        position = 0
        while position < len(connections.rstrip()):
            connection = CONNECTION.match(connections, position)
            if not connection or connection.end() == position:
                raise Failure(f"line {start}: unparsed connection of instance {plain(name)}")
            nets = netlist.expression(connection.group(2))
            if nets is None:
                raise Failure(f"line {start}: unparsed net of pin {connection.group(1)} of {plain(name)}")
            pins[plain(connection.group(1))] = nets
            position = connection.end()
        netlist.instances.append((master, plain(name), pins, start))

    if modules != 1:
        raise Failure(f"{path} holds {modules} modules, not one flat module")
    return netlist


# --------------------------------------------------------------------------
# Units by name
# --------------------------------------------------------------------------

UNIT_RULES = [
    (re.compile(r"^g_lane\[(\d+)\]\."), None),
    (re.compile(r"^u_dispatcher\.u_selector\."), "selector"),
    (re.compile(r"^u_dispatcher\."), "dispatcher"),
    (re.compile(r"^u_xbar\.g_bank\["), "banks"),
    (re.compile(r"^u_xbar\.g_basis"), "basis"),
    (re.compile(r"^u_xbar\."), "crossbar"),
    (re.compile(r"^u_ingest\."), "ingest"),
    (re.compile(r"^u_output\."), "output"),
    (re.compile(r"^(u_csr|u_core_status)\."), "configuration"),
    (re.compile(r"^u_\w+\."), "top"),
    (re.compile(r"^(clkbuf_|clkload|cfg_clk_delay_)"), "clock tree"),
    (re.compile(r"^scan_"), "scan"),
    (re.compile(r"^spare_"), "spare"),
]

UNIT_ORDER = ["dispatcher", "selector", "crossbar", "banks", "basis", "ingest", "output",
              "configuration", "top", "clock tree", "scan", "spare", "ports", "unassigned"]


def unit_by_name(name):
    for pattern, unit in UNIT_RULES:
        match = pattern.match(name)
        if match:
            return unit or f"lane {match.group(1)}"
    return None


def unit_key(unit):
    lane = re.fullmatch(r"lane (\d+)", unit)
    if lane:
        return (0, int(lane.group(1)))
    return (1, UNIT_ORDER.index(unit) if unit in UNIT_ORDER else len(UNIT_ORDER))


# --------------------------------------------------------------------------
# Units through the fanout
# --------------------------------------------------------------------------

def assign_units(netlist, masters, named, depth):
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    for left, right in netlist.aliases:
        if left is not None and right is not None and root(left) != root(right):
            parent[root(left)] = root(right)

    drivers = defaultdict(list)
    inputs = [[] for _ in netlist.instances]
    for index, (master, _, pins, _) in enumerate(netlist.instances):
        directions = masters[master].directions
        for pin, nets in pins.items():
            direction = directions[pin]
            for net in nets:
                if net is None:
                    continue
                net = root(net)
                if direction in ("output", "inout"):
                    drivers[net].append(index)
                if direction in ("input", "inout"):
                    inputs[index].append(net)

    units = list(named)
    frontier = [index for index, unit in enumerate(units) if unit]
    port_nets = {root(bit) for name, kind in netlist.directions.items() if kind in ("output", "inout")
                 for bit in netlist.bits(name)}

    # Breadth-first from every named cell and output port back to its drivers.
    # Named buffers are sources too, so that logic in front of a clock or scan
    # buffer takes that unit.
    level = 0
    next_frontier = []
    for net in sorted(port_nets):
        for driver in drivers.get(net, ()):
            if units[driver] is None:
                units[driver] = "ports"
                next_frontier.append(driver)
    while level < depth and (frontier or next_frontier):
        for index in frontier:
            for net in inputs[index]:
                for driver in drivers.get(net, ()):
                    if units[driver] is None:
                        units[driver] = units[index]
                        next_frontier.append(driver)
        frontier, next_frontier = next_frontier, []
        level += 1
    return units


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

THRESHOLD = re.compile(r"^(.+)_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COLUMNS = ["unit", "cells", "SLVT", "SLVT %", "leakage uW", "SLVT extra uW"]


def report(arguments):
    netlist = read_netlist(arguments.netlist)

    libraries = []
    masters = {}
    for path in arguments.liberty:
        library, cells = read_liberty(path)
        libraries.append(library)
        for name, cell in cells.items():
            if name in masters:
                raise Failure(f"{name} is in both {masters[name].library['path']} and {path}")
            masters[name] = cell

    # One corner for every standard cell library
    standard = {id(cell.library) for cell in masters.values() if THRESHOLD.match(cell.name)}
    conditions = {(library["voltage"], library["temperature"]) for library in libraries
                  if id(library) in standard}
    if len(conditions) != 1:
        raise Failure(f"the standard cell Liberty files are of {len(conditions)} conditions, not one")
    voltage, temperature = conditions.pop()

    # Masters, thresholds and pins
    kept = []
    macros = []
    for index, (master, name, pins, line) in enumerate(netlist.instances):
        if PHYSICAL.match(master):
            continue
        if master not in masters:
            raise Failure(f"line {line}: master {master} of {name} is in no Liberty given")
        cell = masters[master]
        for pin in pins:
            if pin not in cell.directions:
                raise Failure(f"line {line}: {master} has no pin {pin} in {cell.library['path']}")
        if cell.leakage is None:
            raise Failure(f"{master} has no leakage in {cell.library['path']}")
        if THRESHOLD.match(master):
            kept.append(index)
        else:
            macros.append(index)
    if not kept:
        raise Failure(f"no standard cell in {arguments.netlist}")
    netlist.instances = [netlist.instances[index] for index in kept + macros]

    named = [unit_by_name(name) for _, name, _, _ in netlist.instances]
    units = assign_units(netlist, masters, named, arguments.depth)

    # Counts and leakage by unit
    cells = Counter()
    slvt = Counter()
    leakage = Counter()
    extra = Counter()
    for (master, _, _, _), unit in zip(netlist.instances[:len(kept)], units):
        unit = unit or "unassigned"
        base, threshold = THRESHOLD.match(master).groups()
        cells[unit] += 1
        leakage[unit] += masters[master].leakage
        if threshold == "SL":
            twin = f"{base}_ASAP7_75t_L"
            if twin not in masters:
                raise Failure(f"{twin}, the LVT twin of {master}, is in no Liberty given")
            slvt[unit] += 1
            extra[unit] += masters[master].leakage - masters[twin].leakage
    macro_leakage = sum(masters[master].leakage for master, _, _, _ in netlist.instances[len(kept):])

    total = sum(cells.values())
    rows = []
    for unit in sorted(cells, key=unit_key):
        rows.append([unit, str(cells[unit]), str(slvt[unit]), f"{100.0 * slvt[unit] / cells[unit]:.1f}",
                     f"{leakage[unit]:.2f}", f"{extra[unit]:.2f}"])
    totals = ["all", str(total), str(sum(slvt.values())), f"{100.0 * sum(slvt.values()) / total:.1f}",
              f"{sum(leakage.values()):.2f}", f"{sum(extra.values()):.2f}"]

    # Text table
    conditions = f"{float(voltage):g} V, {float(temperature):g} C"
    widths = [max(len(row[column]) for row in [COLUMNS, totals] + rows) for column in range(len(COLUMNS))]
    rule = "  ".join("-" * width for width in widths)

    def line_of(row):
        return "  ".join([row[0].ljust(widths[0])] + [row[column].rjust(widths[column])
                                                        for column in range(1, len(row))])

    print(f"netlist  {arguments.netlist}")
    print(f"corner   {arguments.corner} ({conditions})")
    print()
    print(line_of(COLUMNS))
    print(rule)
    for row in rows:
        print(line_of(row))
    print(rule)
    print(line_of(totals))
    print()
    macro_count = len(netlist.instances) - len(kept)
    print(f"{macro_count} macros ({macro_leakage:.1f} uW) and taps, fillers and decaps are not counted")

    unassigned = 100.0 * cells["unassigned"] / total
    if unassigned > arguments.unassigned_limit:
        raise Failure(f"{cells['unassigned']} cells ({unassigned:.2f}%) reach no named cell or output "
                      f"within {arguments.depth} levels, above {arguments.unassigned_limit:g}%")

    # List table for the run record
    if arguments.rst:
        header = ["Unit", "Cells", "SLVT cells", "SLVT share (%)", "Leakage (uW)", "SLVT extra (uW)"]
        lines = [f"The table counts the standard cells of ``{arguments.netlist}`` by design unit and "
                 f"gives their leakage at the {arguments.corner} corner ({conditions}), with the extra "
                 f"leakage of each SLVT cell over its LVT twin.",
                 "",
                 ".. list-table::",
                 "   :header-rows: 1",
                 "   :widths: 24 12 12 14 14 14",
                 ""]
        for row in [header] + rows + [["All"] + totals[1:]]:
            lines.append(f"   * - {row[0]}")
            lines.extend(f"     - {value}" for value in row[1:])
        try:
            with open(arguments.rst, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        except OSError as error:
            raise Failure(f"cannot write {arguments.rst}: {error}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+", help="Liberty of every threshold and macro at one corner")
    parser.add_argument("--corner", default="TT", help="corner name for the report")
    parser.add_argument("--rst", help="reStructuredText list-table to write")
    parser.add_argument("--depth", type=int, default=30, help="levels searched for a named load")
    parser.add_argument("--unassigned-limit", type=float, default=1.0,
                        help="largest unassigned share in percent")
    arguments = parser.parse_args()

    try:
        return report(arguments)
    except Failure as failure:
        print(f"FAIL  {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
