#!/usr/bin/env python3
# ==============================================================================
# timer_offset.py : swap timer's slack against a sign-off run
# ==============================================================================

import argparse
import json
import re
import sys

VIEW_LINE = re.compile(r"^(func|shift)\s+(SS|TT|FF)\s+(setup|hold) WNS\s+(-?[0-9.]+) ps\s+guard\s+(-?[0-9.]+)$")


def fail(message):
    sys.exit(f"timer_offset: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True, help="timing checks of the unswapped layout")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    args = parser.parse_args()

    timer = {}
    try:
        with open(args.check) as handle:
            for line in handle:
                found = VIEW_LINE.match(line.strip())
                if found:
                    mode, corner, kind, slack, _ = found.groups()
                    timer[(mode, corner, kind)] = float(slack)
                elif " WNS " in line:
                    fail(f"unparsed line '{line.strip()}'")
        with open(args.signoff) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as fault:
        fail(str(fault))

    rows = []
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{corner}_ns"
                if (mode, corner, kind) not in timer:
                    fail(f"no {kind} figure of {mode} {corner} in {args.check}")
                if key not in figures:
                    fail(f"no {key} in {args.signoff}")
                ours = timer[(mode, corner, kind)]
                theirs = 1000.0 * figures[key]
                rows.append((f"{mode} {corner}", kind, ours, theirs, ours - theirs))

    print(f"Swap timer on the unswapped layout against {args.signoff}, in ps")
    print()
    rule = "=========  =====  ========  ========  =========="
    print(rule)
    print("View       Check     Timer  Sign-off  Difference")
    print(rule)
    for view, kind, ours, theirs, difference in rows:
        print(f"{view:<9}  {kind:<5}  {ours:8.1f}  {theirs:8.1f}  {difference:+10.1f}")
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
