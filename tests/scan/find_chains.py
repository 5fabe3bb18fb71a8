#!/usr/bin/env python3
# ==========================================================================
# find_chains.py  scan chains of a flat netlist, traced
# ==========================================================================

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDFH")
OTHER_FLOP = re.compile(r"^(DFF|SDFL)")
LATCH = re.compile(r"^(DLL|DHL)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SPARE_FLOP = re.compile(r"^(spare_c\d+_r\d+)_flop$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


# --------------------------------------------------------------------------
# Netlist reader
# --------------------------------------------------------------------------

def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read the netlist near: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        found.append(value)
    return found


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            words = tokens(handle.read())
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.alias = {}
        self.top_found = False
        self.read(words, top)
        if not self.top_found:
            raise NetlistError(f"module {top} is not in {path}")
        loads = defaultdict(list)
        for net, entries in self.loads.items():
            loads[self.net(net)].extend(entries)
        self.loads = loads

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def join(self, first, second):
        first = self.net(first)
        second = self.net(second)
        if first != second:
            self.alias[second] = first

    # Bits of a connection: a net, a bit of one, a constant or a concatenation
    def expression(self, words, at):
        if words[at] == "{":
            bits = []
            at += 1
            while words[at] != "}":
                more, at = self.expression(words, at)
                bits.extend(more)
                if words[at] == ",":
                    at += 1
            return bits, at + 1
        name = words[at]
        at += 1
        if at < len(words) and words[at] == "[":
            if words[at + 2] == ":":
                high, low = int(words[at + 1]), int(words[at + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], at + 5
            name = f"{name}[{words[at + 1]}]"
            at += 3
        return [name], at

    def read(self, words, top):
        at = 0
        in_top = False
        buses = {}
        while at < len(words):
            word = words[at]
            if word == "module":
                in_top = words[at + 1] == top
                self.top_found |= in_top
                at = words.index(";", at) + 1
            elif word == "endmodule":
                in_top = False
                at += 1
            elif not in_top:
                at += 1
            elif word in ("input", "output", "inout", "wire"):
                end = words.index(";", at)
                if words[at + 1] == "[":
                    buses.update({name: (int(words[at + 2]), int(words[at + 4]))
                                  for name in words[at + 6:end:2]})
                at = end + 1
            elif word == "assign":
                left, at = self.expression(words, at + 1)
                right, at = self.expression(words, at + 1)
                for one, other in zip(self.expand(left, buses), self.expand(right, buses)):
                    self.join(one, other)
                at += 1
            else:
                master, name = word, words[at + 1]
                at += 3
                connections = {}
                while words[at] != ")":
                    pin = words[at + 1]
                    if words[at + 3] == ")":
                        bits, at = [], at + 4
                    else:
                        bits, at = self.expression(words, at + 3)
                        at += 1
                    bits = self.expand(bits, buses)
                    if len(bits) == 1:
                        connections[pin] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            connections[f"{pin}[{index}]"] = bit
                    if words[at] == ",":
                        at += 1
                at += 2
                self.cells[name] = master
                self.pins[name] = connections
                for pin, net in connections.items():
                    self.loads[net].append((name, pin))

    @staticmethod
    def expand(bits, buses):
        expanded = []
        for bit in bits:
            if bit in buses:
                high, low = buses[bit]
                step = -1 if high >= low else 1
                expanded.extend(f"{bit}[{index}]" for index in range(high, low + step, step))
            else:
                expanded.append(bit)
        return expanded

    def pin_net(self, cell, pin):
        net = self.pins[cell].get(pin)
        return None if net is None else self.net(net)


# --------------------------------------------------------------------------
# Chain tracing
# --------------------------------------------------------------------------

def next_elements(netlist, net, scan_outputs):
    """Scan inputs reached from a net through buffers and inverters."""
    found = []
    waiting = [(net, 0, ())]
    seen = set()
    while waiting:
        net, inversions, passed = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in scan_outputs:
            found.append(("port", scan_outputs[net], inversions, passed))
        for cell, pin in netlist.loads.get(net, []):
            master = netlist.cells[cell]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", cell, inversions, passed))
            elif LATCH.match(master) and pin == "D":
                found.append(("latch", cell, inversions, passed))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = netlist.pin_net(cell, "Y")
                if output is not None:
                    odd = 1 if INVERTER.match(master) else 0
                    waiting.append((output, inversions + odd, passed + (cell,)))
    return found


def trace(netlist, index, scan_outputs):
    start = netlist.net(f"scan_in[{index}]")
    chain = {"flops": [], "latches": [], "buffers": 0, "inverters": 0, "inversion": 0}
    net = start
    visited = set()
    while True:
        found = next_elements(netlist, net, scan_outputs)
        if len(found) != 1:
            where = chain["flops"][-1] if chain["flops"] else f"scan_in[{index}]"
            names = ", ".join(f"{kind} {name}" for kind, name, _, _ in found[:4]) or "nothing"
            raise NetlistError(f"chain {index}: after {where} the scan path reaches {names}")
        kind, name, inversions, passed = found[0]
        chain["inverters"] += inversions
        chain["buffers"] += len(passed) - inversions
        chain["inversion"] ^= inversions & 1
        if kind == "port":
            if name != index:
                raise NetlistError(f"chain {index} ends at scan_out[{name}]")
            return chain
        if name in visited:
            raise NetlistError(f"chain {index} loops at {name}")
        visited.add(name)
        if kind == "flop":
            chain["flops"].append(name)
            chain["inversion"] ^= 1
            net = netlist.pin_net(name, "QN")
        else:
            chain["latches"].append(name)
            net = netlist.pin_net(name, "Q")
        if net is None:
            raise NetlistError(f"chain {index}: {name} has no output net")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="trakai_rla")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", required=True, help="file of simulator arguments to write")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, arguments.top)
        scan_outputs = {netlist.net(f"scan_out[{index}]"): index for index in range(arguments.chains)}
        chains = [trace(netlist, index, scan_outputs) for index in range(arguments.chains)]
    except (OSError, NetlistError) as error:
        print(f"FAIL  {error}")
        return 1

    failures = 0
    print(f"{'chain':>5} {'flops':>6} {'latches':>7} {'inverters':>9} {'buffers':>7}  output")
    for index, chain in enumerate(chains):
        polarity = "inverted" if chain["inversion"] else "true"
        print(f"{index:>5} {len(chain['flops']):>6} {len(chain['latches']):>7} "
              f"{chain['inverters']:>9} {chain['buffers']:>7}  {polarity}")
        if not chain["flops"]:
            print(f"FAIL  chain {index} holds no scan flop")
            failures += 1

    # Full scan: every flop of the netlist stands on a chain.
    chained = {name for chain in chains for name in chain["flops"]}
    scan_flops = [name for name, master in netlist.cells.items() if SCAN_FLOP.match(master)]
    # Spare flops stay off the chains, every input on their group's tie,
    # until a metal fix takes one into a chain as a scan flop.
    spares = [name for name in scan_flops if SPARE_FLOP.match(name) and name not in chained]
    used = [name for name in scan_flops if SPARE_FLOP.match(name) and name in chained]
    untied = []
    for name in spares:
        tie = SPARE_FLOP.match(name).group(1) + "_tie"
        pins = netlist.pins.get(name, {})
        for pin in ("D", "SI", "SE", "CLK"):
            if pin not in pins or netlist.net(pins[pin]) != netlist.net(tie):
                untied.append(f"{name}/{pin}")
    scan_flops = [name for name in scan_flops if name not in set(spares)]
    loose = sorted(set(scan_flops) - chained)
    others = sorted(name for name, master in netlist.cells.items() if OTHER_FLOP.match(master))
    print(f"{len(chained)} of {len(scan_flops)} scan flops on the chains, {len(others)} other flops, "
          f"{len(spares)} spare flops off the chains, {len(used)} on them ({', '.join(used)})")
    if untied:
        print(f"FAIL  {len(untied)} spare flop inputs not on their group's tie, such as {', '.join(untied[:3])}")
        failures += 1
    if loose:
        print(f"FAIL  {len(loose)} scan flops on no chain, such as {', '.join(loose[:3])}")
        failures += 1
    if others:
        print(f"FAIL  {len(others)} flops are no SDFH scan flops, such as {', '.join(others[:3])}")
        failures += 1

    with open(arguments.plusargs, "w") as handle:
        handle.write(f"+chains={arguments.chains}\n")
        for index, chain in enumerate(chains):
            handle.write(f"+length{index}={len(chain['flops'])}\n+invert{index}={chain['inversion']}\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
