#!/usr/bin/env python3
# ==============================================================================
# check_footprint.py : threshold swap against the placed layout
# ==============================================================================
"""Show that a layout differs from its release only in threshold-voltage twins.

Both DEFs must hold the same components, each at the same location,
orientation and placement status. A component whose master changed must have
taken the same master with another threshold suffix (_ASAP7_75t_SL, _L, _R),
and the two masters must have the same LEF footprint: class, size, site,
symmetry, origin, pins and their shapes, and obstructions. Exit 0 only then.
Nets and wiring are left to the sign-off.
"""

import argparse
import os
import re
import sys
from collections import Counter

TWIN_SUFFIX = re.compile(r"^(.+)_ASAP7_75t_(SL|L|R)$")
SEQUENTIAL_PREFIXES = ("DFF", "DHL", "DLL", "ICG", "SDF")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
CLASSES = ("sequential", "logic", "physical")
THRESHOLD_LAYER = re.compile(r"^LAYER (SLVT|LVT|RVT)([NP])$")
SHOWN_FAULTS = 20


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF footprints
# ------------------------------------------------------------------------------

def read_lef(paths):
    """Footprint of every macro, the fields named as in LEF."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"missing {path}")
        name = None
        pin = None
        geometry = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                keyword = words[0]
                if keyword == "MACRO":
                    name = words[1]
                    macro = masters[name] = {"CLASS": "", "SIZE": "", "SITE": "", "SYMMETRY": "",
                                             "ORIGIN": "", "PIN": {}, "OBS": []}
                    pin = geometry = None
                elif name is None:
                    continue
                elif keyword == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif keyword == "PIN":
                    pin = words[1]
                    macro["PIN"][pin] = []
                    geometry = macro["PIN"][pin]
                elif keyword == "OBS":
                    pin = None
                    geometry = macro["OBS"]
                elif keyword == "END" and len(words) > 1 and words[1] == pin:
                    pin = geometry = None
                elif geometry is not None:
                    # The implant obstruction of each twin sits on its own
                    # threshold layer, so only its shape is compared
                    if keyword != "END":
                        geometry.append(THRESHOLD_LAYER.sub(r"LAYER threshold \2", " ".join(words).rstrip(" ;")))
                elif keyword in ("CLASS", "SIZE", "SITE", "SYMMETRY", "ORIGIN"):
                    macro[keyword] = " ".join(words[1:]).rstrip(" ;")
    if not masters:
        raise InputError(f"no MACRO in {' '.join(paths)}")
    return masters


def footprint_difference(before, after):
    """Names of the footprint fields in which two macros differ."""
    fields = [field for field in ("CLASS", "SIZE", "SITE", "SYMMETRY", "ORIGIN")
              if before[field] != after[field]]
    if sorted(before["PIN"]) != sorted(after["PIN"]):
        fields.append("PIN names")
    elif any(before["PIN"][pin] != after["PIN"][pin] for pin in before["PIN"]):
        fields.append("PIN shapes")
    if before["OBS"] != after["OBS"]:
        fields.append("OBS")
    return fields


# ------------------------------------------------------------------------------
# DEF components
# ------------------------------------------------------------------------------

def read_components(path):
    """Units, die area and placed components of a DEF, up to END COMPONENTS."""
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    design = {"units": None, "die": None, "components": {}}
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if inside:
                if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                    break
                statement.extend(words)
                if statement[-1] == ";":
                    take_component(design, statement, path)
                    statement = []
            elif words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = tuple(int(value) for value in re.findall(r"-?\d+", line))
            elif words[0] == "COMPONENTS":
                inside = True
                design["declared"] = int(words[1])
        else:
            raise InputError(f"no END COMPONENTS in {path}")
    if statement:
        raise InputError(f"unterminated component in {path}: {' '.join(statement[:6])}")
    if design["units"] is None or design["die"] is None:
        raise InputError(f"no UNITS or DIEAREA in {path}")
    if len(design["components"]) != design["declared"]:
        raise InputError(f"{path} declares {design['declared']} components and holds "
                         f"{len(design['components'])}")
    return design


def take_component(design, words, path):
    if words[0] != "-" or len(words) < 4:
        raise InputError(f"unparsed component in {path}: {' '.join(words[:6])}")
    place = ("UNPLACED", None, None, None)
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
            place = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
        elif word == "UNPLACED":
            place = (word, None, None, None)
    design["components"][words[1]] = (words[2],) + place


# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

def cell_class(master):
    if master.startswith(SEQUENTIAL_PREFIXES):
        return "sequential"
    if master.startswith(PHYSICAL_PREFIXES):
        return "physical"
    return "logic"


def placed_box(component, masters, units):
    """Lower-left and upper-right corner of a placed cell, in um."""
    master, _, x, y, orient = component
    width, height = (float(value) for value in masters[master]["SIZE"].split(" BY "))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units, y / units, x / units + width, y / units + height


def compare(before, after, masters):
    faults = []
    swaps = []
    for name, old in before["components"].items():
        new = after["components"].get(name)
        if new is None:
            faults.append(("missing", f"{name} ({old[0]}) missing from the new layout"))
            continue
        if old[1:] != new[1:]:
            faults.append(("moved", f"{name} moved: {describe(old)} to {describe(new)}"))
        if old[0] == new[0]:
            continue
        old_twin = TWIN_SUFFIX.match(old[0])
        new_twin = TWIN_SUFFIX.match(new[0])
        if not (old_twin and new_twin and old_twin.group(1) == new_twin.group(1)):
            faults.append(("resized", f"{name} resized: {old[0]} to {new[0]}"))
            continue
        unknown = [master for master in (old[0], new[0]) if master not in masters]
        if unknown:
            faults.append(("no LEF", f"{name}: no LEF for {' '.join(unknown)}"))
            continue
        fields = footprint_difference(masters[old[0]], masters[new[0]])
        if fields:
            faults.append(("footprint", f"{name}: {old[0]} and {new[0]} differ in {', '.join(fields)}"))
            continue
        swaps.append((name, old, new, old_twin.group(2), new_twin.group(2)))
    for name, new in after["components"].items():
        if name not in before["components"]:
            faults.append(("added", f"{name} ({new[0]}) added in the new layout"))
    return faults, swaps


def describe(component):
    master, status, x, y, orient = component
    return status if x is None else f"{status} ( {x} {y} ) {orient}"


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def write_report(path, args, before, swaps):
    steps = Counter((old_vt, new_vt) for _, _, _, old_vt, new_vt in swaps)
    by_class = Counter((old_vt, new_vt, cell_class(old[0])) for _, old, _, old_vt, new_vt in swaps)
    pairs = Counter((old[0], new[0]) for _, old, new, _, _ in swaps)
    lines = [f"# threshold swaps from {args.before} to {args.after}",
             "# written by scripts/check_footprint.py",
             f"components  {len(before['components']):>8}",
             f"swapped     {len(swaps):>8}",
             "",
             f"{'step':<8}" + "".join(f"{label:>12}" for label in CLASSES + ("total",))]
    for (old_vt, new_vt), total in sorted(steps.items()):
        counts = [by_class[(old_vt, new_vt, label)] for label in CLASSES]
        lines.append(f"{old_vt + '->' + new_vt:<8}" + "".join(f"{count:>12}" for count in counts + [total]))
    totals = [sum(by_class[key] for key in by_class if key[2] == label) for label in CLASSES]
    lines.append(f"{'total':<8}" + "".join(f"{count:>12}" for count in totals + [len(swaps)]))
    lines += ["", f"{'master before':<28} {'master after':<28} {'count':>7}"]
    for (old_master, new_master), count in sorted(pairs.items()):
        lines.append(f"{old_master:<28} {new_master:<28} {count:>7}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


def write_boxes(path, swaps, masters, units):
    with open(path, "w") as handle:
        handle.write("# instance, master before and after, placed box x0 y0 x1 y1 in um\n")
        handle.write("# written by scripts/check_footprint.py\n")
        for name, old, new, _, _ in sorted(swaps):
            box = placed_box(new, masters, units)
            handle.write(f"{name} {old[0]} {new[0]} " + " ".join(f"{value:.4f}" for value in box) + "\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF of the released layout")
    parser.add_argument("--after", required=True, help="DEF of the swapped layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files of the kit")
    parser.add_argument("--report", required=True, help="swap counts by step, class and master")
    parser.add_argument("--swapped", help="placed boxes of the swapped instances, for the mask check")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        before = read_components(args.before)
        after = read_components(args.after)
    except (InputError, OSError, ValueError, IndexError) as fault:
        print(f"FAIL  input unreadable: {fault}")
        return 1
    print(f"read {len(before['components'])} components from {args.before}, "
          f"{len(after['components'])} from {args.after}, {len(masters)} LEF macros")

    if (before["units"], before["die"]) != (after["units"], after["die"]):
        print(f"FAIL  database units or die area differ: {before['units']} {before['die']} "
              f"and {after['units']} {after['die']}")
        return 1
    if not before["components"]:
        print("FAIL  no components to compare")
        return 1

    faults, swaps = compare(before, after, masters)
    lines = write_report(args.report, args, before, swaps)
    print()
    print("\n".join(line for line in lines if not line.startswith("#")))
    print()
    if args.swapped:
        write_boxes(args.swapped, swaps, masters, before["units"])

    for _, text in faults[:SHOWN_FAULTS]:
        print(f"FAIL  {text}")
    if len(faults) > SHOWN_FAULTS:
        kinds = Counter(kind for kind, _ in faults)
        print(f"FAIL  {len(faults) - SHOWN_FAULTS} more faults not shown, "
              f"{', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))} in all")
    if faults:
        return 1
    print(f"PASS  {len(before['components'])} components in place, {len(swaps)} swapped "
          f"to a threshold twin of the same footprint")
    return 0


if __name__ == "__main__":
    sys.exit(main())
