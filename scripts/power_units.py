#!/usr/bin/env python3
# ==========================================================================
# power_units.py  sign-off power and register activity by design unit
# ==========================================================================
#
# Reads the sign-off's per-instance power table (power/instances.tsv), the
# pin activity that it was computed with (activity/activity.tcl) and the
# final netlist, groups the instances into the design units of make
# vt-units (same rules, same fanout search) and writes, for each unit:
#   - internal, switching and leakage power, and the total, in mW;
#   - the same split by cell class: register (flops and latches), clock
#     (clock gates and the buffers named by the clock tree builder),
#     combinational, macro;
#   - its registers' activity on the workload: the share of cycles in which
#     a register is clocked (rising edges at its clock pin over the cycles
#     of clk) and the share in which its output changes (toggles of Q or QN
#     over the cycles). A register whose output changes in fewer cycles
#     than it is clocked loads its old value in the others.
#   - the registers that are clocked in at least 90% of the cycles and
#     change in at most 10%, with their power: the candidates for a gate.
#
# Every instance of the power table must be in the netlist and every
# register must have activity on its clock pin; anything else fails.

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vt_units  # noqa: E402
from vt_units import Failure  # noqa: E402

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|cfg_clk_delay_)")
CLOCK_PINS = ("CLK", "CK")
OUTPUT_PINS = ("QN", "Q")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
CLASSES = ["register", "clock", "combinational", "macro"]
KINDS = ["internal", "switching", "leakage"]


def read_activity(path):
    activity = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip():
                    continue
                if line.startswith("foreach {objects setter}"):
                    # the loop that applies the table to pins and ports ends it
                    break
                match = ACTIVITY.match(line.strip())
                if not match:
                    raise Failure(f"{path} line {number}: unparsed '{line.strip()[:60]}'")
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if not activity:
        raise Failure(f"{path} holds no activity")
    return activity


def read_power(path):
    rows = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                raise Failure(f"{path}: unexpected header {header}")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    raise Failure(f"{path} line {number}: {len(fields)} fields, not 6")
                try:
                    rows[fields[0]] = (fields[1], [float(value) * 1e3 for value in fields[2:5]])
                except ValueError:
                    raise Failure(f"{path} line {number}: unparsed power")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if not rows:
        raise Failure(f"{path} holds no instance")
    return rows


def classify(master, name):
    if REGISTER.match(master):
        return "register"
    if CLOCK_GATE.match(master) or CLOCK_NAME.match(name):
        return "clock"
    if not vt_units.THRESHOLD.match(master):
        return "macro"
    return "combinational"


def report(arguments):
    netlist = vt_units.read_netlist(arguments.netlist)
    masters = {}
    for path in arguments.liberty:
        _, cells = vt_units.read_liberty(path)
        masters.update(cells)
    power = read_power(arguments.power)
    activity = read_activity(arguments.activity)
    cycles_per_s = arguments.frequency_mhz * 1e6

    instances = [entry for entry in netlist.instances if not vt_units.PHYSICAL.match(entry[0])]
    for master, name, _, line in instances:
        if master not in masters:
            raise Failure(f"line {line}: master {master} of {name} is in no Liberty given")
    netlist.instances = instances
    named = [vt_units.unit_by_name(name) for _, name, _, _ in instances]
    units = vt_units.assign_units(netlist, masters, named, arguments.depth)

    table = defaultdict(lambda: defaultdict(float))
    registers = defaultdict(int)
    clocked = defaultdict(float)
    changed = defaultdict(float)
    idle = defaultdict(int)
    idle_power = defaultdict(float)
    seen = set()
    for (master, name, pins, _), unit in zip(instances, units):
        unit = unit or "unassigned"
        if name not in power:
            raise Failure(f"{name} ({master}) has no row in {arguments.power}")
        seen.add(name)
        cell, values = power[name]
        if cell != master:
            raise Failure(f"{name} is {master} in the netlist and {cell} in {arguments.power}")
        kind = classify(master, name)
        for label, value in zip(KINDS, values):
            table[unit][label] += value
            table[unit][kind] += value
            table["all"][label] += value
            table["all"][kind] += value
        if kind != "register" or unit == "spare":
            # spare registers stand unconnected until an ECO uses them
            continue
        clock_pin = next((pin for pin in CLOCK_PINS if pin in pins), None)
        output_pin = next((pin for pin in OUTPUT_PINS if pin in pins), None)
        if clock_pin is None or output_pin is None:
            raise Failure(f"register {name} ({master}) has no clock or output pin")
        key = f"{name}.{clock_pin}"
        if key not in activity:
            raise Failure(f"no activity on {key}")
        share_clocked = activity[key] / 2.0 / cycles_per_s
        share_changed = activity.get(f"{name}.{output_pin}", 0.0) / cycles_per_s
        for group in (unit, "all"):
            registers[group] += 1
            clocked[group] += share_clocked
            changed[group] += share_changed
            if share_clocked >= 0.9 and share_changed <= 0.1:
                idle[group] += 1
                idle_power[group] += sum(values)
    missing = [name for name, (cell, _) in power.items()
               if name not in seen and not vt_units.PHYSICAL.match(cell)]
    if missing:
        raise Failure(f"{len(missing)} instances of {arguments.power} are not in the netlist "
                      f"(first {missing[0]})")

    order = sorted((unit for unit in table if unit != "all"), key=vt_units.unit_key) + ["all"]
    columns = ["unit", "internal", "switching", "leakage", "total", "register", "clock",
               "combin.", "macro", "regs", "clocked %", "changed %", "idle regs", "idle mW"]
    rows = []
    for unit in order:
        entry = table[unit]
        count = registers[unit]
        rows.append([unit] + [f"{entry[label]:.3f}" for label in KINDS]
                    + [f"{sum(entry[label] for label in KINDS):.3f}"]
                    + [f"{entry[kind]:.3f}" for kind in CLASSES]
                    + [str(count),
                       f"{100.0 * clocked[unit] / count:.1f}" if count else "-",
                       f"{100.0 * changed[unit] / count:.1f}" if count else "-",
                       str(idle[unit]), f"{idle_power[unit]:.3f}"])
    widths = [max(len(row[column]) for row in [columns] + rows) for column in range(len(columns))]

    def line_of(row):
        return "  ".join([row[0].ljust(widths[0])] + [row[column].rjust(widths[column])
                                                        for column in range(1, len(row))])

    print(f"power     {arguments.power}")
    print(f"activity  {arguments.activity} (clk {arguments.frequency_mhz:g} MHz)")
    print(f"netlist   {arguments.netlist}")
    print("mW by unit; register activity as a share of clk cycles; idle: clocked >= 90%, changed <= 10%")
    print()
    print(line_of(columns))
    print("  ".join("-" * width for width in widths))
    for row in rows[:-1]:
        print(line_of(row))
    print("  ".join("-" * width for width in widths))
    print(line_of(rows[-1]))

    if arguments.rst:
        lines = [".. list-table::", "   :header-rows: 1", ""]
        header = ["Unit", "Internal", "Switching", "Leakage", "Total", "Registers (mW)", "Clock (mW)",
                  "Combinational (mW)", "Macros (mW)", "Registers", "Clocked (%)", "Changed (%)",
                  "Idle registers", "Idle (mW)"]
        for row in [header] + rows:
            lines.append(f"   * - {row[0]}")
            lines.extend(f"     - {value}" for value in row[1:])
        with open(arguments.rst, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("power", help="the sign-off's power/instances.tsv")
    parser.add_argument("activity", help="the sign-off's activity/activity.tcl")
    parser.add_argument("liberty", nargs="+", help="Liberty of every threshold and macro at one corner")
    parser.add_argument("--frequency-mhz", type=float, default=1150.0)
    parser.add_argument("--rst")
    parser.add_argument("--depth", type=int, default=30)
    arguments = parser.parse_args()
    try:
        return report(arguments)
    except Failure as failure:
        print(f"FAIL  {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
