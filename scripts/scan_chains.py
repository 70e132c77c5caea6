#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py : trace the scan chains of a netlist
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 16
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^(){},]*?)\s*\)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.masters = {}
        self.pins = {}
        self.loads = defaultdict(list)
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            connections = dict(PIN.findall(body))
            self.masters[name] = master
            self.pins[name] = connections
            for pin, net in connections.items():
                if pin not in ("Y", "QN", "Q", "GCLK") and net:
                    self.loads[net].append((name, pin))

    def successor(self, net, end_net):
        """Next scan flop reached from net through buffers and inverters,
        or None at the chain's output port, with the inversions on the way."""
        found = []
        reached_end = False
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inversions = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == end_net:
                reached_end = True
            for name, pin in self.loads.get(current, []):
                master = self.masters[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append((name, inversions))
                elif BUFFER.match(master) and pin == "A":
                    frontier.append((self.pins[name].get("Y"), inversions))
                elif INVERTER.match(master) and pin == "A":
                    frontier.append((self.pins[name].get("Y"), inversions + 1))
        if len(found) > 1:
            names = ", ".join(name for name, _ in found)
            raise ValueError(f"net {net} reaches several scan inputs: {names}")
        if found and reached_end:
            raise ValueError(f"net {net} reaches both a scan input and {end_net}")
        if found:
            return found[0]
        if reached_end:
            return None, 0
        raise ValueError(f"net {net} reaches neither a scan input nor {end_net}")

    def trace(self, chain):
        start_net = f"scan_in[{chain}]"
        end_net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        net = start_net
        limit = len(self.masters)
        while True:
            flop, extra = self.successor(net, end_net)
            inversions += extra
            if flop is None:
                return flops, inversions
            if flop in flops or len(flops) > limit:
                raise ValueError(f"chain {chain} loops at {flop}")
            flops.append(flop)
            net = self.pins[flop].get("QN")
            if not net:
                raise ValueError(f"scan flop {flop} has no net on QN")


def plain(name):
    """Instance name without Verilog or database escapes."""
    return name.replace("\\", "")


def read_stitch_report(path):
    lengths = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:3] != ["chain", "clock", "length"]:
            sys.exit(f"scan_chains: {path} has no chain table")
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5 or not fields[0].isdigit():
                sys.exit(f"scan_chains: unparsed line in {path}: {line.rstrip()}")
            lengths[int(fields[0])] = (fields[1], int(fields[2]), fields[3], fields[4])
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"scan_chains: {path} lists chains {sorted(lengths)}")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain table of the stitch")
    parser.add_argument("--plusargs", required=True, help="lengths for the testbench")
    parser.add_argument("--table", help="chain table traced from the netlist")
    args = parser.parse_args()

    stitched = read_stitch_report(args.report)
    netlist = Netlist(args.netlist)

    failures = 0
    rows = []
    with open(args.plusargs, "w") as plusargs:
        for chain in range(CHAINS):
            clock, length, first, last = stitched[chain]
            try:
                flops, inversions = netlist.trace(chain)
            except ValueError as fault:
                print(f"scan_chains: chain {chain}: {fault}")
                failures += 1
                continue
            if len(flops) != length:
                print(f"scan_chains: chain {chain} has {len(flops)} flops in the netlist "
                      f"and {length} in the stitch report")
                failures += 1
            if flops and (plain(flops[0]) != plain(first) or plain(flops[-1]) != plain(last)):
                print(f"scan_chains: chain {chain} runs from {flops[0]} to {flops[-1]} "
                      f"in the netlist, not from {first} to {last}")
                failures += 1
            # The testbench expects the stitch report's length
            plusargs.write(f"+chain_length_{chain}={length}\n")
            plusargs.write(f"+chain_inversions_{chain}={inversions}\n")
            polarity = "inverted" if (length + inversions) % 2 else "true"
            rows.append(f"{chain:<6d} {clock:<9s} {len(flops):>7d} {inversions:>11d}  {polarity}")

    if args.table:
        with open(args.table, "w") as table:
            table.write(f"{'chain':<6s} {'clock':<9s} {'length':>7s} {'inversions':>11s}  output\n")
            table.write("\n".join(rows) + "\n")

    if failures:
        sys.exit(f"scan_chains: {failures} faults")
    print(f"scan_chains: {CHAINS} chains traced, "
          f"{sum(stitched[chain][1] for chain in range(CHAINS))} scan flops")


if __name__ == "__main__":
    main()
