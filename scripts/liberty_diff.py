#!/usr/bin/env python3
# ==============================================================================
# liberty_diff.py : arc by arc difference of two timing views of the block
# ==============================================================================
#
# Reads two Liberty views of the same cell and prints, for each arc (pin,
# related pin, timing type, condition and table), the largest change of any table entry
# between them, at the first view's table points. Arcs or pins found in only one view are printed too, and so
# is a change of a pin's capacitance. Stops on a view it cannot read or on
# two views of different cells.

import argparse
import sys

from compare_liberty import LibertyError, interpolate, numbers, parse

TABLE_KINDS = {
    "cell_rise", "cell_fall", "rise_transition", "fall_transition",
    "rise_constraint", "fall_constraint",
}


def pins_of(cell):
    """Every pin of the cell, bus members included, by name."""
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.args[0]] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            pins[pin.args[0]] = pin
    return pins


def axes_of(table, templates):
    """The index axes of a table, from the table or its template."""
    name = table.args[0] if table.args else "scalar"
    if name == "scalar":
        return []
    if name not in templates:
        raise LibertyError(f"unknown template {name}")
    axes = []
    for n in (1, 2):
        index = table.get(f"index_{n}") or templates[name].get(f"index_{n}")
        if index:
            axes.append(numbers(index[0]))
    return axes


def value_at(axes, rows, point):
    """A table's value at a point of its axes, linear between entries."""
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        return interpolate(axes[0], [value for row in rows for value in row], point[0])
    along_second = [interpolate(axes[1], row, point[1]) for row in rows]
    return interpolate(axes[0], along_second, point[0])


def grid(axes):
    if not axes:
        return [()]
    if len(axes) == 1:
        return [(x,) for x in axes[0]]
    return [(x, y) for x in axes[0] for y in axes[1]]


def arcs_of(path):
    with open(path) as handle:
        library = parse(handle.read())
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells in the view")
    arcs = {}
    caps = {}
    for name, pin in pins_of(cells[0]).items():
        if pin.get("capacitance") is not None:
            caps[name] = float(pin.get("capacitance"))
        for timing in pin.find("timing"):
            related = timing.get("related_pin", "").strip('"')
            kind = timing.get("timing_type", "combinational").strip('"')
            condition = (timing.get("when") or timing.get("sdf_cond") or "always").strip('"')
            for table in timing.groups:
                if table.kind not in TABLE_KINDS:
                    continue
                rows = [numbers(row) for row in table.get("values", [])]
                key = (name, related, kind, condition, table.kind)
                if key in arcs:
                    raise LibertyError(f"{path}: arc {key} appears twice")
                axes = axes_of(table, templates)
                if sum(len(row) for row in rows) != max(1, len(grid(axes))):
                    raise LibertyError(f"{path}: arc {key} does not fit its axes")
                arcs[key] = (axes, rows)
    return cells[0].args[0], arcs, caps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--threshold", type=float, default=0.0,
                        help="print arcs whose largest change exceeds this (view time units)")
    args = parser.parse_args()
    try:
        cell_a, arcs_a, caps_a = arcs_of(args.before)
        cell_b, arcs_b, caps_b = arcs_of(args.after)
    except (OSError, LibertyError, ValueError) as error:
        sys.exit(f"liberty_diff: {error}")
    if cell_a != cell_b:
        sys.exit(f"liberty_diff: cells differ, {cell_a} and {cell_b}")

    only_a = sorted(set(arcs_a) - set(arcs_b))
    only_b = sorted(set(arcs_b) - set(arcs_a))
    changed = []
    for key in sorted(set(arcs_a) & set(arcs_b)):
        (axes_a, rows_a), (axes_b, rows_b) = arcs_a[key], arcs_b[key]
        if len(axes_a) != len(axes_b):
            sys.exit(f"liberty_diff: arc {key} has tables of {len(axes_a)} and {len(axes_b)} axes")
        # Compared at the points of the first view's table, the second
        # interpolated there where its axes differ
        delta = max((value_at(axes_b, rows_b, point) - value_at(axes_a, rows_a, point)
                     for point in grid(axes_a)), key=abs, default=0.0)
        if abs(delta) > args.threshold:
            changed.append((key, delta))
    cap_changed = [(pin, caps_a[pin], caps_b[pin]) for pin in sorted(set(caps_a) & set(caps_b))
                   if caps_a[pin] != caps_b[pin]]

    print(f"arcs: {len(arcs_a)} before, {len(arcs_b)} after, {len(only_a)} only before, "
          f"{len(only_b)} only after, {len(changed)} changed by more than {args.threshold:g}")
    for key in only_a:
        print("only before  " + "  ".join(key))
    for key in only_b:
        print("only after   " + "  ".join(key))
    for key, delta in sorted(changed, key=lambda item: -abs(item[1])):
        print(f"changed      {'  '.join(key)}  {delta:+.3f}")
    print(f"pin capacitance: {len(cap_changed)} changed")
    for pin, before, after in cap_changed:
        print(f"capacitance  {pin}  {before:g} -> {after:g}")


if __name__ == "__main__":
    main()
