#!/usr/bin/env python3
# ==============================================================================
# shift_liberty_arc.py : Liberty copy with one arc moved
# ==============================================================================

import argparse
import re
import sys


def shifted(values, amount):
    return re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                  lambda match: f"{float(match.group(0)) + amount:.4f}", values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--related-pin", help="clock of the arc, where the pin has several")
    parser.add_argument("--shift", type=float, required=True, help="in the file's time unit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.liberty) as handle:
        text = handle.read()

    pin_at = text.find(f'pin("{args.pin}")')
    if pin_at < 0:
        sys.exit(f"shift_liberty_arc: no pin {args.pin}")
    next_pin = text.find("pin(", pin_at + 1)
    pin_end = next_pin if next_pin >= 0 else len(text)

    # A pin may hold the same check against several clocks
    found = []
    kind = f"timing_type : {args.timing_type};"
    type_at = text.find(kind, pin_at, pin_end)
    while type_at >= 0:
        group_at = text.rfind("timing()", pin_at, type_at)
        related = re.search(r'related_pin : "([^"]*)";', text[group_at:type_at])
        if args.related_pin is None or (related and related.group(1) == args.related_pin):
            found.append(type_at)
        type_at = text.find(kind, type_at + 1, pin_end)
    arc = f"{args.timing_type} arc" + (f" to {args.related_pin}" if args.related_pin else "")
    if not found:
        sys.exit(f"shift_liberty_arc: pin {args.pin} has no {arc}")
    if len(found) > 1:
        sys.exit(f"shift_liberty_arc: pin {args.pin} has {len(found)} {args.timing_type} arcs, name the clock")
    type_at = found[0]

    # Every table of that timing group up to its closing brace
    group_end = text.find("\n      }", type_at)
    group = text[type_at:group_end]
    moved, count = re.subn(r'values\((.*?)\);',
                           lambda match: f"values({shifted(match.group(1), args.shift)});",
                           group, flags=re.S)
    if count == 0:
        sys.exit(f"shift_liberty_arc: no tables in the {arc} of {args.pin}")

    with open(args.out, "w") as handle:
        handle.write(text[:type_at] + moved + text[group_end:])
    print(f"shift_liberty_arc: {count} tables of {args.pin} {arc} moved by {args.shift}")


if __name__ == "__main__":
    main()
