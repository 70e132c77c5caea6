#!/usr/bin/env python3
# ==============================================================================
# leakage_summary.py : leakage by cell class and corner
# ==============================================================================

import argparse
import json
import math
import pathlib
import sys

CORNERS = ("SS", "TT", "FF")
CLASSES = (
    ("flops", "Flops"),
    ("clock_tree", "Clock tree"),
    ("ties", "Tie cells"),
    ("unused_spares", "Unused spare cells"),
    ("physical", "Decap, fill and taps"),
    ("other", "Other logic"),
)
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}
TIE_CLASSES = {"CORE TIEHIGH", "CORE TIELOW"}
THRESHOLDS = (("SLVT", "_ASAP7_75t_SL"), ("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R"))
HEADER = ["instance", "master", "leakage_w"]


def fail(message):
    sys.exit(f"leakage_summary: {message}")


def open_text(path):
    try:
        return open(path, encoding="utf-8")
    except OSError as fault:
        fail(str(fault))


def unescape(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_lef(paths):
    """Class, output pins and clock input of each master."""
    masters = {}
    for path in paths:
        macro = pin = None
        direction = {}
        properties = False
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO":
                    macro = {"class": None, "outputs": set(), "clocked": False}
                    masters[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "DIRECTION" and pin is not None:
                    direction[pin] = words[1]
                    if words[1] == "OUTPUT":
                        macro["outputs"].add(pin)
                elif words[0] == "USE" and pin is not None and words[1] == "CLOCK":
                    if direction.get(pin) == "INPUT":
                        macro["clocked"] = True
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif masters.get(words[1]) is macro:
                        macro = pin = None
                        direction = {}
    for name, macro in masters.items():
        if macro["class"] is None:
            fail(f"LEF macro {name} has no CLASS")
    if not masters:
        fail("no LEF macro read")
    return masters


def def_statements(handle, section):
    """Statements of one DEF section, each joined up to its semicolon."""
    inside = False
    words = []
    for line in handle:
        if not inside:
            if line.startswith(section + " "):
                inside = True
                count = int(line.split()[1])
            continue
        if line.startswith("END " + section):
            if words:
                fail(f"DEF {section} ends inside a statement")
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield count, words
            words = []
    fail(f"DEF has no complete {section} section")


def read_def(path):
    """Components and the instances that drive a clock net."""
    components = {}
    clock_pins = []
    with open_text(path) as handle:
        count = None
        for count, words in def_statements(handle, "COMPONENTS"):
            if words[0] != "-" or len(words) < 3:
                fail(f"DEF component not parsed: {' '.join(words[:6])}")
            components[unescape(words[1])] = words[2]
        if count is None or len(components) != count:
            fail(f"DEF lists {count} components, {len(components)} read")

        nets = 0
        for count, words in def_statements(handle, "NETS"):
            if words[0] != "-":
                fail(f"DEF net not parsed: {' '.join(words[:6])}")
            nets += 1
            pins = []
            index = 2
            while index < len(words) and words[index] == "(":
                end = words.index(")", index)
                pins.append((unescape(words[index + 1]), words[index + 2]))
                index = end + 1
            rest = words[index:]
            if any(rest[i] == "USE" and rest[i + 1] == "CLOCK" for i in range(len(rest) - 1)):
                clock_pins.extend(pins)
        if nets != count:
            fail(f"DEF lists {count} nets, {nets} read")
    return components, clock_pins


def read_used_spares(path, components):
    used = set()
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 1:
                fail(f"{path}:{number}: not one instance name")
            name = unescape(words[0])
            if not name.startswith("spare_") or name not in components:
                fail(f"{path}:{number}: {name} is no spare instance of the layout")
            used.add(name)
    if not used:
        fail(f"{path} lists no used spare")
    return used


def read_leakage(path, components):
    """Corner, database and watts of each instance of one report."""
    fields = {}
    watts = {}
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if text.startswith("#"):
                words = text[1:].split(None, 1)
                if len(words) == 2:
                    fields[words[0]] = words[1].strip()
                continue
            if "header" not in fields:
                if text.split("\t") != HEADER:
                    fail(f"{path}:{number}: expected the header {' '.join(HEADER)}")
                fields["header"] = True
                continue
            columns = text.split("\t")
            if len(columns) != 3:
                fail(f"{path}:{number}: not three columns")
            name, master, value = columns
            if components.get(name) != master:
                fail(f"{path}:{number}: {name} {master} is not a component of the DEF")
            if name in watts:
                fail(f"{path}:{number}: {name} listed twice")
            if value == "none":
                watts[name] = None
                continue
            try:
                watts[name] = float(value)
            except ValueError:
                fail(f"{path}:{number}: leakage {value} is not a number")
            if not math.isfinite(watts[name]) or watts[name] < 0.0:
                fail(f"{path}:{number}: leakage {value} out of range")
    for key in ("corner", "database", "header"):
        if key not in fields:
            fail(f"{path}: no {key} line")
    if len(watts) != len(components):
        fail(f"{path}: {len(watts)} instances of the {len(components)} in the DEF")
    return fields["corner"], fields["database"], watts


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

def classify(components, masters, clock_pins, used):
    clock_drivers = set()
    for name, pin in clock_pins:
        if name == "PIN":
            continue
        master = masters.get(components.get(name))
        if master is None:
            fail(f"clock net pin {name}/{pin} has no known master")
        if pin in master["outputs"]:
            clock_drivers.add(name)

    # Unused spares are taken before flops and tie cells, and clock gates
    # before flops, so that each cell falls in one class
    classes = {}
    for name, master_name in components.items():
        master = masters.get(master_name)
        if master is None:
            fail(f"{name}: master {master_name} is in no LEF read")
        if master["class"].startswith("BLOCK"):
            kind = "macros"
        elif master["class"] in PHYSICAL_CLASSES or master["class"].startswith("ENDCAP"):
            kind = "physical"
        elif name.startswith("spare_") and name not in used:
            kind = "unused_spares"
        elif name in clock_drivers or master_name.startswith("ICG"):
            kind = "clock_tree"
        elif master["clocked"]:
            kind = "flops"
        elif master["class"] in TIE_CLASSES:
            kind = "ties"
        else:
            kind = "other"
        classes[name] = kind
    return classes


def threshold_share(components, classes):
    counts = {label: 0 for label, _ in THRESHOLDS}
    for name, master in components.items():
        if classes[name] in ("macros", "physical"):
            continue
        for label, suffix in THRESHOLDS:
            if master.endswith(suffix):
                counts[label] += 1
                break
        else:
            fail(f"{name}: master {master} has no SLVT, LVT or RVT suffix")
    total = sum(counts.values())
    return {
        "counted": ("standard cells with a Liberty view (flops, clock tree, ties, spares "
                    "and other logic), decap, filler and tap cells left out"),
        "cells": total,
        "by_threshold": {label: {"cells": count, "share": count / total if total else 0.0}
                         for label, count in counts.items()},
    }


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(f"{str(cell):<{width}}" if index == 0 else f"{str(cell):>{width}}"
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def uw(value):
    if value is None:
        return "-"
    return f"{value:.3f}" if value >= 1.0 or value == 0.0 else f"{value:.3g}"


def ratio(after, before):
    if after is None or before is None or before == 0.0:
        return "-"
    return f"{after / before:.3f}"


def summary_rows(figures, corners):
    rows = []
    for key, label in CLASSES:
        entry = figures["classes"][key]
        rows.append([label, entry["cells"]] + [uw(entry["leakage_uw"][c]) for c in corners])
    entry = figures["standard_cells"]
    rows.append(["Standard cells total", entry["cells"]] + [uw(entry["leakage_uw"][c]) for c in corners])
    entry = figures["macros"]
    rows.append(["SRAM macros (estimate)", entry["cells"]] + [uw(entry["leakage_uw"][c]) for c in corners])
    entry = figures["block"]
    rows.append(["Block total", entry["cells"]] + [uw(entry["leakage_uw"][c]) for c in corners])
    return rows


def entry(figures, key, what):
    found = figures.get("classes", {}).get(key) or figures.get(key)
    if not isinstance(found, dict) or "leakage_uw" not in found:
        fail(f"{what} summary has no class {key}")
    return found


def compare(before, after, corners, target):
    labels = dict(CLASSES)
    labels.update(standard_cells="Standard cells total", macros="SRAM macros (estimate)")
    rows = []
    for key in labels:
        old = entry(before, key, "the earlier")["leakage_uw"]
        new = entry(after, key, "this")["leakage_uw"]
        row = [labels[key]]
        for corner in corners:
            if corner not in old:
                fail(f"the earlier summary has no corner {corner}")
            row += [uw(old[corner]), uw(new[corner]), ratio(new[corner], old[corner])]
        rows.append(row)
    header = ["Class"] + [f"{c} {part}" for c in corners for part in ("before", "after", "ratio")]

    if "SS" not in corners:
        fail("the target is set at SS, which is not among the corners")
    old = entry(before, "standard_cells", "the earlier")["leakage_uw"]["SS"]
    new = entry(after, "standard_cells", "this")["leakage_uw"]["SS"]
    if not old:
        fail("the earlier summary has no standard-cell leakage at SS")
    value = new / old
    verdict = "met" if value <= target else "not met"
    line = (f"Standard-cell leakage at SS, after/before: {value:.3f} "
            f"(target at most {target:.2f}), {verdict}")
    return table(header, rows), line, value


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--leakage", action="append", required=True,
                        help="per-instance report of one corner, once for each corner")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--used-spares", help="spare cells that a metal change has put to use, if any")
    parser.add_argument("--json", required=True)
    parser.add_argument("--before", help="summary JSON of the earlier layout")
    parser.add_argument("--target", type=float, default=0.60)
    parser.add_argument("--no-target", action="store_true",
                        help="compare without a target, as between two grades")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    components, clock_pins = read_def(args.def_file)
    used = read_used_spares(args.used_spares, components) if args.used_spares else set()
    classes = classify(components, masters, clock_pins, used)

    reports = {}
    database = None
    for path in args.leakage:
        corner, source, watts = read_leakage(path, components)
        if corner not in args.corners:
            fail(f"{path}: corner {corner} is not one of {' '.join(args.corners)}")
        if corner in reports:
            fail(f"{path}: corner {corner} given twice")
        if database is not None and source != database:
            fail(f"{path}: database {source}, not {database}")
        database = source
        reports[corner] = (path, watts)
    for corner in args.corners:
        if corner not in reports:
            fail(f"no leakage report for corner {corner}")
    corners = list(args.corners)

    # Sums in uW, where None stays for a class whose cells have no view
    keys = [key for key, _ in CLASSES] + ["macros"]
    cells = {key: 0 for key in keys}
    sums = {key: {corner: None for corner in corners} for key in keys}
    for name, kind in classes.items():
        cells[kind] += 1
        for corner in corners:
            value = reports[corner][1][name]
            if value is None:
                if kind != "physical":
                    fail(f"{name} has no leakage at {corner}")
                continue
            sums[kind][corner] = (sums[kind][corner] or 0.0) + value * 1e6

    def total(selected):
        return {corner: sum(sums[key][corner] or 0.0 for key in selected) for corner in corners}

    standard = [key for key, _ in CLASSES]
    figures = {
        "generator": "scripts/leakage_summary.py",
        "database": database,
        "def": args.def_file,
        "used_spares": args.used_spares,
        "reports": {corner: reports[corner][0] for corner in corners},
        "corners": corners,
        "classes": {key: {"cells": cells[key], "leakage_uw": sums[key]} for key in standard},
        "standard_cells": {"cells": sum(cells[key] for key in standard), "leakage_uw": total(standard)},
        "macros": {"cells": cells["macros"], "leakage_uw": total(["macros"]), "estimate": True,
                   "masters": sorted({components[n] for n, k in classes.items() if k == "macros"})},
        "block": {"cells": len(components), "leakage_uw": total(standard + ["macros"])},
        "threshold_share": threshold_share(components, classes),
    }
    if figures["standard_cells"]["cells"] == 0 or cells["flops"] == 0:
        fail("no standard cell or no flop classified")

    lines = [f"Leakage by cell class of {database}, in uW", ""]
    lines.append(table(["Class", "Cells"] + corners, summary_rows(figures, corners)))
    lines.append("")
    for corner in corners:
        lines.append(f"Read {corner}: {reports[corner][0]}")
    lines.append(f"Read DEF: {args.def_file}, {len(clock_pins)} pins on clock nets")
    if args.used_spares:
        lines.append(f"Read used spares: {args.used_spares}, {len(used)} instances")
    else:
        lines.append("No used spares given, so every spare cell counts as unused.")
    if sums["physical"][corners[0]] is None:
        lines.append("Decap, filler and tap cells have no Liberty view, so they add no leakage.")
    lines.append("The SRAM macros have a typical view only, which every corner takes, so their "
                 "figure is an estimate.")
    lines.append("Pin states come from the functional clocks and the default input activity, "
                 "not from a workload.")

    share = figures["threshold_share"]
    lines.append("")
    lines.append(f"Threshold share of {share['cells']} cells ({share['counted']}):")
    lines.append("")
    lines.append(table(["Threshold", "Cells", "Share"],
                       [[label, entry["cells"], f"{100.0 * entry['share']:.1f}%"]
                        for label, entry in share["by_threshold"].items()]))

    if args.before:
        try:
            before = json.loads(pathlib.Path(args.before).read_text())
        except (OSError, ValueError) as fault:
            fail(f"{args.before}: {fault}")
        comparison, target_line, value = compare(before, figures, corners, args.target)
        lines += ["", f"Before: {before.get('database')}", f"After:  {database}", "", comparison]
        if not args.no_target:
            lines += ["", target_line]
        figures["before"] = args.before
        figures["standard_cells_ratio_ss"] = value

    pathlib.Path(args.json).write_text(json.dumps(figures, indent=2) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
