#!/usr/bin/env python3
# ==============================================================================
# compare_lef.py : two LEF abstracts shown to be the same
# ==============================================================================
"""Show that two LEF files are the same, byte for byte or but for comment lines.

A line whose first character other than a blank is '#' is a LEF comment and
carries no geometry. Exit 0 only when the files are the same.
"""

import argparse
import difflib
import sys

SHOWN_DIFFERENCES = 12


def read_lines(path):
    with open(path, "rb") as handle:
        data = handle.read()
    return data, data.decode("ascii").splitlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="LEF of the released layout")
    parser.add_argument("--after", required=True, help="LEF of the changed layout")
    args = parser.parse_args()

    try:
        data_before, lines_before = read_lines(args.before)
        data_after, lines_after = read_lines(args.after)
    except (OSError, UnicodeDecodeError) as fault:
        print(f"FAIL  input unreadable: {fault}")
        return 1
    for path, lines in ((args.before, lines_before), (args.after, lines_after)):
        if not any(line.split()[:1] == ["MACRO"] for line in lines):
            print(f"FAIL  no MACRO in {path}")
            return 1

    if data_before == data_after:
        print(f"PASS  abstracts byte-identical, {len(lines_before)} lines")
        return 0

    # Comment lines only
    kept_before = [line for line in lines_before if not line.lstrip().startswith("#")]
    kept_after = [line for line in lines_after if not line.lstrip().startswith("#")]
    for path, lines in ((args.before, lines_before), (args.after, lines_after)):
        for number, line in enumerate(lines, 1):
            if line.lstrip().startswith("#"):
                print(f"dropped {path}:{number}: {line}")

    if kept_before == kept_after:
        print(f"PASS  abstracts identical but for comment lines, {len(kept_before)} lines compared")
        return 0

    difference = list(difflib.unified_diff(kept_before, kept_after, args.before, args.after,
                                           n=1, lineterm=""))
    removed = sum(1 for line in difference[2:] if line.startswith("-"))
    added = sum(1 for line in difference[2:] if line.startswith("+"))
    for line in difference[:SHOWN_DIFFERENCES]:
        print(line)
    if len(difference) > SHOWN_DIFFERENCES:
        print(f"... {len(difference) - SHOWN_DIFFERENCES} more lines of difference")
    print(f"FAIL  abstracts differ outside comment lines (-{removed} +{added})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
