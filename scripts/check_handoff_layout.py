#!/usr/bin/env python3
# ==========================================================================
# check_handoff_layout.py  GDS, netlists and SPEF of the hand-off
# ==========================================================================

import argparse
import hashlib
import json
import re
import sys


class CheckError(Exception):
    pass


def verdict(ok, text, details=()):
    print(f"{'PASS' if ok else 'FAIL'}  {text}")
    if not ok:
        for line in list(details)[:5]:
            print(f"        {line}")
    return ok


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def same_bytes(first, second):
    with open(first, "rb") as a, open(second, "rb") as b:
        while True:
            block_a, block_b = a.read(1 << 20), b.read(1 << 20)
            if block_a != block_b:
                return False
            if not block_a:
                return True


# Escapes differ between DEF, SPEF and Verilog (g_lane\[0\]\.u_lane and
# \g_lane[0].u_lane name the same net), so names are compared without them.
def plain(name):
    return name.replace("\\", "")


# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

def check_gds(arguments):
    with open(arguments.report) as handle:
        report = json.load(handle)
    ok = verdict(report.get("verdict") == "PASS", f"sign-off verdict {report.get('verdict')} in {arguments.report}")
    recorded = {path: digest for path, digest in report.get("inputs", {}).items() if path.endswith(".gds")}
    digest = sha256(arguments.gds)
    ok &= verdict(len(recorded) == 1 and digest in recorded.values(),
                  f"hand-off GDS SHA-256 {digest[:16]} is the signed-off {', '.join(recorded) or 'GDS (none recorded)'}",
                  [f"{path} {value}" for path, value in recorded.items()])
    ok &= verdict(same_bytes(arguments.gds, arguments.signed_off),
                  f"hand-off GDS is byte-identical to {arguments.signed_off}")
    return ok


# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHoOdD][\w]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}


def read_netlist(path):
    """Ports and instances (master, pin -> connection) of a flat netlist."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = [i for i, token in enumerate(tokens) if token == "module"]
    if len(modules) != 1:
        raise CheckError(f"{path} holds {len(modules)} modules, not one")
    index = modules[0] + 1
    name = tokens[index]
    end = tokens.index(";", index)
    ports = [plain(t) for t in tokens[index + 2:end] if t not in ",()"]
    index = end + 1
    instances = {}
    while tokens[index] != "endmodule":
        word = tokens[index]
        if word in KEYWORDS:
            index = tokens.index(";", index) + 1
            continue
        if word == "assign":
            raise CheckError(f"{path} has an assign, which this check does not follow")
        master, instance = word, plain(tokens[index + 1])
        if tokens[index + 2] != "(":
            raise CheckError(f"{path}: cannot read the statement at {master} {instance}")
        index += 3
        pins = {}
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                raise CheckError(f"{path}: {instance} connects by position")
            pin = tokens[index + 1]
            depth, start = 0, index + 2
            index = start
            while True:
                if tokens[index] == "(":
                    depth += 1
                elif tokens[index] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            pins[pin] = " ".join(plain(t) for t in tokens[start + 1:index])
            index += 1
        if tokens[index + 1] != ";":
            raise CheckError(f"{path}: {instance} does not end with ';'")
        index += 2
        if instance in instances:
            raise CheckError(f"{path}: instance {instance} twice")
        instances[instance] = (master, pins)
    return name, ports, instances


def def_components(path):
    components = {}
    section = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                words = line.split()
                if words and words[0] == "-":
                    components[plain(words[1])] = words[2]
    if not components:
        raise CheckError(f"{path} has no components")
    return components


def check_netlist(arguments):
    ok = verdict(same_bytes(arguments.netlist, arguments.signed_off),
                 f"hand-off netlist is byte-identical to {arguments.signed_off}")
    name, ports, instances = read_netlist(arguments.netlist)
    pg_name, pg_ports, pg_instances = read_netlist(arguments.pg_netlist)
    supplies = arguments.supplies

    ok &= verdict(pg_name == name and sorted(pg_ports) == sorted(ports + supplies),
                  f"module {pg_name} has the ports of {name} and {', '.join(supplies)}",
                  [f"only in the supply netlist: {sorted(set(pg_ports) - set(ports))}",
                   f"only in the netlist: {sorted(set(ports) - set(pg_ports))}"])

    differ = []
    for instance, (master, pins) in instances.items():
        if instance not in pg_instances:
            differ.append(f"{instance} missing")
            continue
        pg_master, pg_pins = pg_instances[instance]
        signal_pins = {pin: net for pin, net in pg_pins.items() if pin not in supplies}
        if pg_master != master or signal_pins != pins:
            differ.append(f"{instance}: {pg_master} {signal_pins} against {master} {pins}")
    ok &= verdict(not differ, f"{len(instances)} instances of the netlist connected alike in the supply netlist", differ)

    components = def_components(arguments.def_file)
    unlike = sorted(i for i in set(components) | set(pg_instances)
                    if components.get(i) != pg_instances.get(i, (None,))[0])
    physical = len(pg_instances) - len(instances)
    ok &= verdict(not unlike, f"{len(pg_instances)} instances in the supply netlist, {len(components)} in the DEF"
                  f" ({physical} taps, fillers and decaps beyond the netlist)",
                  [f"{i}: {pg_instances.get(i, ('missing',))[0]} against {components.get(i, 'missing')}" for i in unlike])

    unpowered = [instance for instance, (_, pins) in pg_instances.items()
                 if any(pins.get(supply) != supply for supply in supplies)]
    ok &= verdict(not unpowered, f"every instance has {', '.join(supplies)} on its own supply net", unpowered)
    return ok


# --------------------------------------------------------------------------
# SPEF
# --------------------------------------------------------------------------

def def_nets(path):
    nets = {}
    section = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            words = line.split()
            if words and words[0] == "-":
                name = plain(words[1])
                nets[name] = False
            if name and ("ROUTED" in words or "FIXED" in words):
                nets[name] = True
    if not nets:
        raise CheckError(f"{path} has no nets")
    return nets


def read_spef(path):
    header = []
    names = {}
    nets = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                key = line.split()[1]
                nets.append(plain(names.get(key, key)))
            elif line.startswith("*") and not nets:
                words = line.split(maxsplit=1)
                if words[0][1:].isdigit():
                    names[words[0]] = words[1].strip()
                else:
                    header.append(line.rstrip())
            elif line.startswith("//") and not names:
                header.append(line.rstrip())
    return header, nets


def check_spef(arguments):
    ok = True
    nets = def_nets(arguments.def_file)
    design = None
    with open(arguments.def_file) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                design = line.split()[1]
                break
    for entry in arguments.spef:
        corner, _, path = entry.partition("=")
        header, spef_nets = read_spef(path)
        named = [line for line in header if re.match(rf"//\s*Corner {corner}\b", line)]
        ok &= verdict(bool(named) and corner in path.rsplit("/", 1)[-1],
                      f"{path} names corner {corner} in its file name and header")
        ok &= verdict(f'*DESIGN "{design}"' in header, f"{path} is of design {design}")
        unknown = sorted(set(spef_nets) - set(nets))
        unrouted = sorted(net for net in set(nets) - set(spef_nets) if nets[net])
        ok &= verdict(not unknown and not unrouted and len(spef_nets) == len(set(spef_nets)),
                      f"{path}: {len(spef_nets)} nets with parasitics, every routed net of the {len(nets)} in the DEF",
                      [f"not in the DEF: {net}" for net in unknown[:3]] +
                      [f"routed, without parasitics: {net}" for net in unrouted[:3]])
    return ok


def main():
    parser = argparse.ArgumentParser()
    views = parser.add_subparsers(dest="view", required=True)
    gds = views.add_parser("gds")
    gds.add_argument("gds")
    gds.add_argument("--signed-off", required=True, help="the GDS that the sign-off run read")
    gds.add_argument("--report", required=True, help="report.json of the sign-off run")
    netlist = views.add_parser("netlist")
    netlist.add_argument("netlist")
    netlist.add_argument("pg_netlist")
    netlist.add_argument("--signed-off", required=True, help="the netlist of the sign-off run")
    netlist.add_argument("--def", dest="def_file", required=True)
    netlist.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    spef = views.add_parser("spef")
    spef.add_argument("spef", nargs="+", help="CORNER=FILE")
    spef.add_argument("--def", dest="def_file", required=True)
    arguments = parser.parse_args()

    check = {"gds": check_gds, "netlist": check_netlist, "spef": check_spef}[arguments.view]
    try:
        ok = check(arguments)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  {type(error).__name__}: {error}")
        ok = False
    print(f"{arguments.view.upper()} {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
