#!/usr/bin/env python3
# ==============================================================================
# check_summary.py : result tables of the hand-off checks
# ==============================================================================

import argparse
import pathlib
import re
import sys

CORNERS = ("ss", "tt", "ff")
MODES = (("func", "liberty"), ("shift", "liberty_shift"))


def read(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as fault:
        sys.exit(f"check_summary: {fault}")


def match(pattern, text, what):
    found = re.search(pattern, text, re.M)
    if not found:
        sys.exit(f"check_summary: no {what}")
    return found


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checks", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reset-clk-minimum", type=int, required=True)
    parser.add_argument("--reset-apb-minimum", type=int, required=True)
    args = parser.parse_args()
    checks = pathlib.Path(args.checks)

    # Scan chains
    traced = {}
    for line in read(checks / "scan/chains.txt").splitlines()[1:]:
        chain, clock, length, _, output = line.split()
        traced[int(chain)] = (clock, int(length), output)
    simulated = {}
    scan_log = read(checks / "scan/sim.log")
    for found in re.finditer(r"^\s*(\d+)\s+(\d+)\s+(\w+)\s+(\d+)\s+(\d+)\s+(pass|FAIL)$", scan_log, re.M):
        simulated[int(found.group(1))] = (int(found.group(4)), found.group(6))
    if sorted(traced) != list(range(16)) or sorted(simulated) != list(range(16)):
        sys.exit("check_summary: the scan results do not cover 16 chains")
    shifts = match(r"^scan flush finished after (\d+) shifts", scan_log, "end of the scan flush").group(1)
    chain_rows = [(chain, *traced[chain], *simulated[chain]) for chain in range(16)]

    # Reset
    reset_rows = []
    for name, folder in (("RTL", "reset"), ("Netlist, scan_out not checked", "reset_netlist")):
        log = read(checks / folder / "sim.log")
        found = match(r"^resets released at \d+ ps after (\d+) clk and (\d+) apb_pclk edges",
                      log, f"reset release in {folder}")
        clk_held, apb_held = int(found.group(1)), int(found.group(2))
        found = match(r"^reset check: (\d+) valid beats, (\d+) reads, (\d+) faults",
                      log, f"reset result in {folder}")
        result = "pass"
        if found.group(3) != "0":
            result = "FAIL"
        if clk_held < args.reset_clk_minimum or apb_held < args.reset_apb_minimum:
            result = "FAIL"
            print(f"check_summary: {name} reset held for {clk_held} clk and {apb_held} apb_pclk, "
                  f"minimum {args.reset_clk_minimum} clk and {args.reset_apb_minimum} apb_pclk",
                  file=sys.stderr)
        reset_rows.append((name, clk_held, apb_held, *found.groups(), result))

    # Liberty
    liberty_rows = []
    for mode, folder in MODES:
        for corner in CORNERS:
            found = match(r"compare_liberty: (\w+) (\w+): (\d+) values, worst difference ([-+.\d]+) ps at (.*), limit",
                          read(checks / folder / f"compare_{corner}.log"), f"{mode} {corner} comparison")
            passed = (checks / folder / f"passed_{corner}").exists()
            liberty_rows.append((*found.groups(), "pass" if passed else "FAIL"))

    # Bad inputs
    failing_rows = []
    for name, folder in (("Chain 5 with one flop bypassed", "scan_broken"),
                         ("RTL without the fwd_out_tvalid reset", "reset_broken"),
                         ("SS view with one setup arc moved by 20 ps", "liberty_broken"),
                         ("FF shift view with the scan_in[0] or the scan_en hold arc moved by 20 ps", "liberty_shift_broken"),
                         (f"Reset log with rst_n held for {args.reset_clk_minimum - 4} clk", "summary_broken")):
        seen = (checks / folder / "failed").exists()
        failing_rows.append((name, "failed as required" if seen else "NOT SEEN"))

    text = "\n\n".join([
        f"The scan chains of the hand-off netlist were shifted {shifts} times with "
        "``scan_en`` and ``test_mode`` at 1.",
        table(("Chain", "Clock", "Length", "Output", "Bits compared", "Result"), chain_rows),
        f"Both resets were held from an all-X start, against a minimum of {args.reset_clk_minimum} clk "
        f"and {args.reset_apb_minimum} apb_pclk cycles.",
        table(("Design", "clk", "apb_pclk", "Valid beats", "Reads", "Faults", "Result"), reset_rows),
        "Each Liberty view was compared with the flat netlist and its SPEF "
        "under the constraints of its own mode, with a limit of 10 ps.",
        table(("Mode", "Corner", "Values", "Worst (ps)", "At", "Result"), liberty_rows),
        "Each check was run once on a bad input.",
        table(("Bad input", "Outcome"), failing_rows),
    ]) + "\n"
    pathlib.Path(args.out).write_text(text)

    bad = [row for row in chain_rows if row[-1] != "pass"] + \
          [row for row in reset_rows + liberty_rows if row[-1] != "pass"] + \
          [row for row in failing_rows if row[-1] != "failed as required"]
    if bad:
        sys.exit(f"check_summary: {len(bad)} results fail")


if __name__ == "__main__":
    main()
