#!/usr/bin/env python3
# ==============================================================================
# eco1_splice.py : routed ECO nets into the held layout
# ==============================================================================
"""Copies the wiring of the ECO's nets from the scratch route into the edited
layout, whose other nets keep the wiring of release 1.1 line for line."""

import argparse
import sys


def net_blocks(path):
    """Text of each regular net, by name, and the lines outside NETS."""
    blocks = {}
    order = []
    head = []
    tail = []
    section = head
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if section is head and words[:1] == ["NETS"]:
                head.append(line)
                section = blocks
                continue
            if section is blocks:
                if words[:2] == ["END", "NETS"]:
                    section = tail
                    tail.append(line)
                    continue
                if words[:1] == ["-"]:
                    name = words[1]
                    order.append(name)
                    blocks[name] = []
                if name is None:
                    raise ValueError(f"{path}: text before the first net")
                blocks[name].append(line)
                continue
            section.append(line)
    if section is not tail:
        raise ValueError(f"{path}: no complete NETS section")
    return head, order, blocks, tail


def vias(lines):
    inside = False
    found = []
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
        elif line.startswith("END VIAS"):
            inside = False
        elif inside:
            found.append(line)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--routes", required=True, help="the ECO nets' text alone")
    args = parser.parse_args()

    with open(args.nets) as handle:
        eco_nets = [line.strip() for line in handle if line.strip()]

    head, order, blocks, tail = net_blocks(args.edited)
    routed_head, _, routed_blocks, _ = net_blocks(args.routed)

    if vias(routed_head) != vias(head):
        print("FAIL  the scratch route made vias that the layout lacks")
        return 1

    missing = [name for name in eco_nets if name not in blocks]
    if missing:
        print(f"FAIL  ECO nets not in the edited layout: {' '.join(missing[:5])}")
        return 1

    spliced = 0
    for name in eco_nets:
        routed = routed_blocks.get(name)
        edited_pins = blocks[name][0].split("+")[0].split()
        if routed is None:
            # A tie net left with its tie cell alone has no wire to route
            if len(edited_pins) > 6:
                print(f"FAIL  ECO net {name} missing from the scratch route")
                return 1
            continue
        if routed[0].split("+")[0].split() != edited_pins:
            print(f"FAIL  ECO net {name} has other pins in the scratch route")
            return 1
        blocks[name] = routed
        spliced += 1

    with open(args.out, "w") as handle:
        handle.writelines(head)
        for name in order:
            handle.writelines(blocks[name])
        handle.writelines(tail)
    with open(args.routes, "w") as handle:
        for name in eco_nets:
            handle.writelines(blocks[name])
    print(f"spliced {spliced} of {len(eco_nets)} ECO nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
