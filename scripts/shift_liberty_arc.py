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
    parser.add_argument("--shift", type=float, required=True, help="in the file's time unit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.liberty) as handle:
        text = handle.read()

    pin_at = text.find(f'pin("{args.pin}")')
    if pin_at < 0:
        sys.exit(f"shift_liberty_arc: no pin {args.pin}")
    type_at = text.find(f"timing_type : {args.timing_type};", pin_at)
    next_pin = text.find("pin(", pin_at + 1)
    if type_at < 0 or (0 <= next_pin < type_at):
        sys.exit(f"shift_liberty_arc: pin {args.pin} has no {args.timing_type} arc")

    # Every table of that timing group up to its closing brace
    group_end = text.find("\n      }", type_at)
    group = text[type_at:group_end]
    moved, count = re.subn(r'values\((.*?)\);',
                           lambda match: f"values({shifted(match.group(1), args.shift)});",
                           group, flags=re.S)
    if count == 0:
        sys.exit(f"shift_liberty_arc: no tables in the {args.timing_type} arc of {args.pin}")

    with open(args.out, "w") as handle:
        handle.write(text[:type_at] + moved + text[group_end:])
    print(f"shift_liberty_arc: {count} tables of {args.pin} {args.timing_type} moved by {args.shift}")


if __name__ == "__main__":
    main()
