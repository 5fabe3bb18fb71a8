#!/usr/bin/env python3
# ==========================================================================
# eco_nets.py  finds the nets of a functional ECO by simulation
# ==========================================================================
"""Finds the nets of a flat netlist that compute given functions of its
registers.

Every register output, macro output and input port gets random values, the
logic between them is evaluated with the Liberty functions of the cells,
and each net's values are compared with the functions that the ECO needs,
written over the register values. A net matches a function when it gives
the same value, or its complement, in every pattern. The ECO is proved
afterwards by the equivalence checks of its sign-off; this search only
points at candidates.
"""

import argparse
import gzip
import json
import random
import re
import sys

# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("{", index)
                close = text.find("}", index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[start:index]
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body))
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                pin_end = body.find("\n    }", pin_start)
                chunk = body[pin_start:pin_end if pin_end != -1 else None]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", chunk)
                pins[pin.group(1)] = (
                    direction.group(1) if direction else "",
                    function.group(1) if function else None,
                )
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def python_function(function):
    if function.strip() in ("0", "1"):
        return "MASK" if function.strip() == "1" else "0"
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = expression.replace("^", " ^ ")
    return expression


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.find(");", text.find("module")) + 2:]
    instances = []
    for match in INSTANCE.finditer(body):
        kind, name, pins = match.groups()
        if kind in ("input", "output", "wire", "assign", "module", "endmodule"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            net = net.strip()
            if net.startswith("{"):
                # a bus of a macro, most significant bit first
                parts = [part.strip().lstrip("\\") for part in net[1:-1].split(",")]
                for position, part in enumerate(reversed(parts)):
                    connections[f"{pin}[{position}]"] = part
            elif net:
                connections[pin] = net.lstrip("\\")
        instances.append((kind, name.lstrip("\\"), connections))
    aliases = {}
    for left, right in re.findall(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", body):
        aliases[left.strip().lstrip("\\")] = right.strip().lstrip("\\")
    inputs = []
    for declaration in re.findall(r"\binput\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", text):
        high, low, name = declaration
        name = name.lstrip("\\")
        if high:
            for bit in range(int(low), int(high) + 1):
                inputs.append(f"{name}[{bit}]")
        else:
            inputs.append(name)
    return instances, aliases, inputs


# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------


def simulate(cells, instances, aliases, inputs, width, seed):
    generator = random.Random(seed)
    mask = (1 << width) - 1
    values = {"1'b0": 0, "1'b1": mask}
    registers = {}
    gates = []
    for net in inputs:
        values[net] = generator.getrandbits(width)
    for kind, name, connections in instances:
        cell = cells.get(kind)
        if cell is None:
            continue
        outputs = [(pin, function) for pin, (direction, function) in cell["pins"].items()
                   if direction == "output" and pin in connections]
        if cell["sequential"] or any(function is None for _, function in outputs):
            for pin, _ in outputs:
                values[connections[pin]] = generator.getrandbits(width)
            if cell["sequential"]:
                registers[name] = {pin: connections[pin] for pin, _ in outputs}
            continue
        for pin, function in outputs:
            gates.append((connections[pin], python_function(function), connections, name))

    # Macro outputs, whose Liberty gives buses, drive nets that no gate or
    # register drives; they count as free inputs.
    driven = set(values) | {output for output, _, _, _ in gates}
    for kind, name, connections in instances:
        known = cells.get(kind, {"pins": {}})["pins"]
        if any(pin not in known for pin in connections):
            for net in connections.values():
                if net not in driven:
                    values[net] = generator.getrandbits(width)
                    driven.add(net)

    # evaluate in dependency order
    pending = gates
    while pending:
        waiting = []
        for output, expression, connections, name in pending:
            scope = {"MASK": mask}
            ready = True
            for pin in re.findall(r"[A-Za-z_]\w*", expression.replace("MASK", "")):
                net = connections.get(pin)
                net = aliases.get(net, net)
                if net is None or net not in values:
                    ready = False
                    break
                scope[pin] = values[net]
            if not ready:
                waiting.append((output, expression, connections, name))
                continue
            values[output] = eval(expression, {}, scope) & mask if expression.strip() else 0
        if len(waiting) == len(pending):
            raise SystemExit(f"eco_nets: {len(waiting)} gates have an undriven input or a loop, "
                             f"first {waiting[0][3]}")
        pending = waiting
    for left, right in aliases.items():
        if right in values:
            values[left] = values[right]
    return values, registers, mask, gates


# --------------------------------------------------------------------------
# Register values
# --------------------------------------------------------------------------


class Registers:
    def __init__(self, registers, values, mask):
        self.value = {}
        self.mask = mask
        for name, outputs in registers.items():
            base = name.split("$")[0]
            if "QN" in outputs:
                self.value[base] = ~values[outputs["QN"]] & mask
            elif "Q" in outputs:
                self.value[base] = values[outputs["Q"]]

    def bit(self, name):
        if name not in self.value:
            raise SystemExit(f"eco_nets: no register {name}")
        return self.value[name]

    def word(self, name, width):
        return [self.bit(f"{name}[{index}]") for index in range(width)]

    def select(self, words, index_bits):
        # words[i] is a signature; index_bits a list of signatures, LSB first
        result = 0
        for position, word in enumerate(words):
            term = word
            for bit, index in enumerate(index_bits):
                term &= index if (position >> bit) & 1 else ~index
            result |= term
        return result & self.mask

    def equals(self, bits, constant):
        result = self.mask
        for position, bit in enumerate(bits):
            result &= bit if (constant >> position) & 1 else ~bit
        return result & self.mask


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--targets", required=True, help="Python file defining targets(r)")
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="JSON of every match")
    parser.add_argument("--tcl", help="the same as a Tcl dict eco_nets")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    instances, aliases, inputs = read_netlist(arguments.netlist)
    values, registers, mask, gates = simulate(cells, instances, aliases, inputs,
                                              arguments.width, arguments.seed)
    fanin = {}
    for output, expression, connections, name in gates:
        fanin[output] = [connections[pin] for pin in connections
                         if pin in re.findall(r"[A-Za-z_]\w*", expression)]
    state = Registers(registers, values, mask)
    scope = {}
    exec(open(arguments.targets).read(), scope)
    targets = scope["targets"](state)

    by_value = {}
    for net, value in values.items():
        by_value.setdefault(value, []).append(net)
    anchors = scope.get("anchors", {})
    found = {}
    ordered = sorted(targets.items(), key=lambda item: item[0] in anchors)
    for name, value in ordered:
        value &= mask
        entry = {
            "true": sorted(by_value.get(value, [])),
            "complement": sorted(by_value.get(~value & mask, [])),
            "ones": bin(value).count("1"),
            "pairs": [],
        }
        # A function that no single net gives is looked for as the AND or
        # OR of two nets in the cone of an anchor net.
        if not entry["true"] and not entry["complement"] and name in anchors:
            anchor = found[anchors[name]]["true"][0]
            cone = []
            frontier = [anchor]
            for _ in range(4):
                frontier = [net for parent in frontier for net in fanin.get(parent, [])]
                cone.extend(net for net in frontier if net not in cone)
            for first in range(len(cone)):
                for second in range(first + 1, len(cone)):
                    a = values[cone[first]]
                    b = values[cone[second]]
                    for gate, result in (("and", a & b), ("or", a | b)):
                        if result == value:
                            entry["pairs"].append([gate, "true", cone[first], cone[second]])
                        elif result == ~value & mask:
                            entry["pairs"].append([gate, "complement", cone[first], cone[second]])
        found[name] = entry
        print(f"{name:24s} ones {entry['ones']:6d}  true {entry['true'][:4]}"
              f"  complement {entry['complement'][:4]}  pairs {entry['pairs'][:2]}")
    with open(arguments.out, "w") as handle:
        json.dump(found, handle, indent=1, sort_keys=True)
    if arguments.tcl:
        with open(arguments.tcl, "w") as handle:
            handle.write(f"# Written by scripts/eco_nets.py from {arguments.netlist}\n")
            handle.write("set eco_nets [dict create]\n")
            for name, entry in sorted(found.items()):
                pairs = " ".join("{" + " ".join(pair) + "}" for pair in entry["pairs"])
                handle.write(f"dict set eco_nets {name} true {{{' '.join(entry['true'])}}}\n")
                handle.write(f"dict set eco_nets {name} complement {{{' '.join(entry['complement'])}}}\n")
                handle.write(f"dict set eco_nets {name} pairs {{{pairs}}}\n")


if __name__ == "__main__":
    sys.exit(main())
