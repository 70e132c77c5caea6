#!/usr/bin/env python3
# ==============================================================================
# eco3_restore.py : capturing flops sent back to their release 1.2 master
# ==============================================================================
"""Write a swap line for each named instance from its master in the later
DEF to its master in the earlier one. An instance missing from either DEF,
or already at its earlier master, fails.
"""

import argparse
import sys


def masters(path):
    found = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and len(words) >= 3 and words[0] == "-":
                found[words[1].replace("\\", "")] = (words[1], words[2])
    if not found:
        sys.exit(f"eco3_restore: no components in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--names", required=True)
    parser.add_argument("--before", required=True, help="DEF of release 1.2")
    parser.add_argument("--after", required=True, help="DEF of release 1.3")
    args = parser.parse_args()

    before = masters(args.before)
    after = masters(args.after)
    with open(args.names) as handle:
        names = [line.strip().replace("\\", "") for line in handle if line.strip()]
    if not names:
        sys.exit("eco3_restore: no instance to restore")
    for name in names:
        if name not in before or name not in after:
            sys.exit(f"eco3_restore: {name} is not in both layouts")
        raw, master_after = after[name]
        master_before = before[name][1]
        if master_before == master_after:
            sys.exit(f"eco3_restore: {name} is still {master_before}")
        print(f"{raw}\t{master_after}\t{master_before}\t1\trestore")


if __name__ == "__main__":
    main()
