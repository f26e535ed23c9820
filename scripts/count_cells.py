#!/usr/bin/env python3
"""Counts the cells of a mapped netlist by kind and threshold flavour."""
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main(path):
    text = open(path).read()
    module = text.split("endmodule")[0]
    kinds = Counter()
    flavours = Counter()
    for master, _ in CELL.findall(module):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        kinds[master] += 1
        found = FLAVOUR.search(master)
        flavours[found.group(1) if found else "macro or block"] += 1
    standard = sum(count for flavour, count in flavours.items() if flavour != "macro or block")
    flops = sum(count for master, count in kinds.items() if master.startswith(("DFF", "SDF")))
    gates = sum(count for master, count in kinds.items() if master.startswith("ICG"))
    print(f"cells {sum(kinds.values())}")
    print(f"standard cells {standard}")
    print(f"flops {flops}")
    print(f"clock gates {gates}")
    for flavour in ("L", "R", "SL"):
        share = 100.0 * flavours[flavour] / standard if standard else 0.0
        print(f"flavour {flavour} {flavours[flavour]} {share:.1f}%")
    print(f"macros and blocks {flavours['macro or block']}")
    for master, count in sorted(kinds.items()):
        if not FLAVOUR.search(master):
            print(f"  {master} {count}")


if __name__ == "__main__":
    main(sys.argv[1])
