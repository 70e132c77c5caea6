#!/usr/bin/env python3
# ==============================================================================
# break_chain.py : netlist copy with one scan flop bypassed
# ==============================================================================

import argparse
import re
import sys

from scan_chains import Netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    flops, _ = netlist.trace(args.chain)
    if not 0 < args.position < len(flops):
        sys.exit(f"break_chain: chain {args.chain} has {len(flops)} flops")

    # The flop after the bypassed one takes the bypassed one's scan input
    bypassed = flops[args.position - 1]
    receiver = flops[args.position]
    new_net = netlist.pins[bypassed]["SI"]
    old_net = netlist.pins[receiver]["SI"]

    with open(args.netlist) as handle:
        text = handle.read()
    head = re.escape(receiver) + r"\s*\("
    match = re.search(r"^\s*\w+\s+" + head + r".*?\);", text, re.S | re.M)
    if not match:
        sys.exit(f"break_chain: no instance {receiver}")
    block = match.group(0)
    changed = block.replace(f".SI({old_net})", f".SI({new_net})")
    if changed == block:
        sys.exit(f"break_chain: no .SI({old_net}) on {receiver}")

    with open(args.out, "w") as handle:
        handle.write(text[: match.start()] + changed + text[match.end():])
    print(f"break_chain: chain {args.chain} bypasses {bypassed}, "
          f"{receiver} now shifts from {new_net}")


if __name__ == "__main__":
    main()
