#!/usr/bin/env python3
# ==============================================================================
# cells_by_unit.py : cell count of each unit from a path-named netlist
# ==============================================================================
"""Count the cells of a flat netlist whose names begin with their unit's path.

gatesyn writes such a netlist with the hierarchy kept and `write_netlist -flat
-paths`. Cells without a path belong to the top module itself.
"""

import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$.\[\]]+)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
MACROS = ("fakeram",)
MAX_LISTED = 8


def unit_path(name, depth):
    name = name.lstrip("\\")
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) == 1:
        return "(top)"
    return ".".join(parts[: min(depth, len(parts) - 1)])


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: cells_by_unit.py NETLIST.v")
    units = Counter()
    children = Counter()
    macros = Counter()
    with open(sys.argv[1]) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, name = match.groups()
            if cell.startswith(MACROS):
                macros[cell] += 1
                continue
            units[unit_path(name, 1)] += 1
            child = unit_path(name, 2)
            if child.count(".") == 1:
                children[child] += 1
    total = sum(units.values())
    print(f"{'unit':<34} {'cells':>8} {'share':>7}")
    for unit, count in sorted(units.items(), key=lambda item: -item[1]):
        print(f"{unit:<34} {count:>8} {100.0 * count / total:>6.1f}%")
        own = sorted(((child, number) for child, number in children.items()
                      if child.startswith(unit + ".")), key=lambda item: -item[1])
        if len(own) > MAX_LISTED:
            print(f"  {len(own)} parts, largest {own[0][0]} with {own[0][1]}")
            continue
        for child, child_count in own:
            print(f"  {child:<32} {child_count:>8}")
    print(f"{'total standard cells':<34} {total:>8}")
    for cell, count in sorted(macros.items()):
        print(f"{cell:<34} {count:>8}")


if __name__ == "__main__":
    main()
