#!/usr/bin/env python3
# ==============================================================================
# area_by_unit.py : Liberty cell area by unit and cell kind
# ==============================================================================

import argparse
import collections
import glob
import gzip
import heapq
import os
import re
import sys

KINDS = (
    ("flops", r"^(DFF|SDF|ICG|DHL|DLL)"),
    ("adders, MAJ, XOR", r"^(FA|HA|MAJ|XOR|XNOR)"),
    ("inverters, buffers", r"^(INV|BUF|HB)"),
    ("AOI, OAI", r"^(AOI|OAI)"),
    ("AO, OA", r"^(AO|OA)"),
    ("NAND, NOR", r"^(NAND|NOR)"),
    ("AND, OR", r"^(AND|OR)"),
    ("ties", r"^TIE"),
)
THRESHOLDS = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
MACRO_PREFIX = "fakeram"

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[\w$]+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
NET = re.compile(r"\\\S+|[\w$]+(?:\[\d+\])?")
CELL_NAME = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
CELL_AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")


def fail(message):
    sys.exit(f"area_by_unit: {message}")


def read_areas(lib_dir):
    areas = {}
    files = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_nldm_2*.lib*")))
    files += sorted(glob.glob(os.path.join(lib_dir, f"{MACRO_PREFIX}*.lib")))
    if not files:
        fail(f"no Liberty files in {lib_dir}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = CELL_NAME.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = CELL_AREA.match(line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
                    cell = None
    return areas


def read_netlist(path):
    cells = []
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = (match.group(1), match.group(2).lstrip("\\"), {})
                continue
            match = PIN.match(line)
            if match:
                current[2][match.group(1)] = NET.findall(match.group(2))
            elif line.strip().startswith(");"):
                cells.append(current)
                current = None
    if not cells:
        fail(f"no cells read from {path}")
    return cells


def unit_of(name, depth):
    parts = re.split(r"\.(?![^\[]*\])", name)
    return ".".join(parts[:min(depth, len(parts) - 1)]) if len(parts) > 1 else None


def kind_of(cell):
    if cell.startswith(MACRO_PREFIX):
        return "macros"
    for kind, pattern in KINDS:
        if re.match(pattern, cell):
            return kind
    return "other"


def threshold_of(cell):
    for suffix, name in THRESHOLDS:
        if cell.endswith(suffix):
            return name
    return "none"


def is_sequential(cell):
    return cell.startswith(MACRO_PREFIX) or re.match(KINDS[0][1], cell) is not None


def assign_units(cells, depth):
    # Unnamed gates go to the unit of the nearest register or macro that they
    # feed, by levels of logic; what feeds only ports stays with the top.
    driver = {}
    for index, (cell, _, pins) in enumerate(cells):
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS or (cell.startswith(MACRO_PREFIX) and "out" in pin):
                for net in nets:
                    driver[net] = index
    units = [None] * len(cells)
    queue = []
    for index, (cell, name, pins) in enumerate(cells):
        if not is_sequential(cell):
            continue
        units[index] = unit_of(name, depth) or "(top)"
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS or (cell.startswith(MACRO_PREFIX) and "out" in pin):
                continue
            for net in nets:
                if net in driver:
                    heapq.heappush(queue, (1, index, driver[net]))
    while queue:
        level, source, index = heapq.heappop(queue)
        if units[index] is not None:
            continue
        units[index] = units[source]
        for pin, nets in cells[index][2].items():
            if pin in OUTPUT_PINS:
                continue
            for net in nets:
                if net in driver and units[driver[net]] is None:
                    heapq.heappush(queue, (level + 1, source, driver[net]))
    return [unit or "(top)" for unit in units]


def summarize(path, areas, depth):
    cells = read_netlist(path)
    units = assign_units(cells, depth)
    by_unit = collections.Counter()
    by_kind = collections.Counter()
    by_unit_kind = collections.Counter()
    by_threshold = collections.Counter()
    missing = set()
    for (cell, _, _), unit in zip(cells, units):
        if cell not in areas:
            missing.add(cell)
            continue
        area = areas[cell]
        kind = kind_of(cell)
        by_unit[unit] += area
        by_kind[kind] += area
        by_unit_kind[(unit, kind)] += area
        by_threshold[threshold_of(cell)] += area
    if missing:
        fail(f"{path}: no Liberty area for {', '.join(sorted(missing))}")
    return {"unit": by_unit, "kind": by_kind, "unit_kind": by_unit_kind,
            "threshold": by_threshold, "cells": len(cells)}


def table(title, keys, columns, key_width=30):
    names = list(columns)
    lines = [title, f"{'':<{key_width}}" + "".join(f"{name:>12}" for name in names)
             + f"{'change':>10}"]
    for key in keys:
        values = [columns[name].get(key, 0.0) for name in names]
        lines.append(f"{key:<{key_width}}" + "".join(f"{value:>12.1f}" for value in values)
                     + f"{values[-1] - values[-2]:>+10.1f}")
    totals = [sum(columns[name].values()) for name in names]
    lines.append(f"{'total':<{key_width}}" + "".join(f"{value:>12.1f}" for value in totals)
                 + f"{totals[-1] - totals[-2]:>+10.1f}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Liberty cell area of netlists by unit, kind and threshold")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--depth", type=int, default=1, help="levels of the unit path")
    parser.add_argument("--top-kinds", type=int, default=3,
                        help="kinds listed under each unit, by change")
    parser.add_argument("netlists", nargs="+", metavar="LABEL=NETLIST",
                        help="the last two are compared")
    args = parser.parse_args()
    if len(args.netlists) < 2:
        fail("give at least two netlists")
    areas = read_areas(args.lib_dir)
    results = {}
    for item in args.netlists:
        label, _, path = item.partition("=")
        if not path or not os.path.isfile(path):
            fail(f"not a LABEL=NETLIST pair of an existing file: {item}")
        results[label] = summarize(path, areas, args.depth)

    labels = list(results)
    last, before = results[labels[-1]], results[labels[-2]]
    unit_keys = sorted(set().union(*(result["unit"] for result in results.values())),
                       key=lambda unit: -(last["unit"].get(unit, 0) - before["unit"].get(unit, 0)))
    kind_keys = [kind for kind, _ in KINDS] + ["other", "macros"]
    print(table("Area by unit (um2)", unit_keys,
                {label: result["unit"] for label, result in results.items()}))
    print()
    print(table("Area by cell kind (um2)", kind_keys,
                {label: result["kind"] for label, result in results.items()}))
    print()
    print(table("Area by threshold (um2)", ["LVT", "RVT", "SLVT", "none"],
                {label: result["threshold"] for label, result in results.items()}))
    print()
    print(f"Largest changes by kind within each unit, {labels[-2]} to {labels[-1]} (um2)")
    for unit in unit_keys:
        changes = sorted(((kind, last["unit_kind"].get((unit, kind), 0.0)
                           - before["unit_kind"].get((unit, kind), 0.0)) for kind in kind_keys),
                         key=lambda item: -abs(item[1]))[:args.top_kinds]
        listed = ", ".join(f"{kind} {change:+.1f}" for kind, change in changes)
        print(f"{unit:<30}{listed}")


if __name__ == "__main__":
    main()
