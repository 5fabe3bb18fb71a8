#!/usr/bin/env python3
# ==========================================================================
# vt_share.py  threshold voltage mix of the final netlist
# ==========================================================================

import argparse
import re
import sys
from collections import Counter

# Instance lines of a flat netlist: MASTER NAME (
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(", re.MULTILINE)
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(SL|L|R|SRAM)$")
MACRO = re.compile(r"^fakeram")

# Taps, fillers and decaps carry no logic and are not counted.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=28.0, help="SLVT share limit in percent")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL  {error}")
        return 1

    counts = Counter()
    unknown = Counter()
    macros = 0
    physical = 0
    for master, _ in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        match = CELL.match(master)
        if MACRO.match(master):
            macros += 1
        elif PHYSICAL.match(master):
            physical += 1
        elif match:
            counts[match.group(1)] += 1
        else:
            unknown[master] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"FAIL  no standard cell found in {arguments.netlist}")
        return 1
    if unknown:
        names = ", ".join(sorted(unknown)[:5])
        print(f"FAIL  {sum(unknown.values())} instances of masters with no threshold suffix: {names}")
        return 1

    print(f"{'threshold':<10} {'cells':>8} {'share':>7}")
    for suffix, name in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"), ("SRAM", "SRAM")):
        print(f"{name:<10} {counts[suffix]:>8} {100.0 * counts[suffix] / total:>6.2f}%")
    print(f"{'all':<10} {total:>8}  ({macros} macros and {physical} tap, filler and decap cells not counted)")

    share = 100.0 * counts["SL"] / total
    if share > arguments.limit:
        print(f"FAIL  SLVT share {share:.2f}% is above {arguments.limit:g}%")
        return 1
    print(f"PASS  SLVT share {share:.2f}% is within {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
