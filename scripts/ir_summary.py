#!/usr/bin/env python3
# ==============================================================================
# ir_summary.py : worst static drop by place
# ==============================================================================

import argparse
import csv
import sys

# Places by their box in um, x0 y0 x1 y1
PLACES = {
    "block": (0.0, 0.0, 1e9, 1e9),
    "table column cells": (80.0, 36.0, 112.0, 68.0),
    "south-west corner": (0.0, 0.0, 30.0, 20.0),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("voltage_files", nargs="+", help="LABEL=FILE")
    args = parser.parse_args()

    print(f"{'run':24s} {'worst':>12s} {'at':>18s} " +
          " ".join(f"{place:>20s}" for place in PLACES if place != "block"))
    for item in args.voltage_files:
        label, path = item.split("=", 1)
        worst = {place: (0.0, "") for place in PLACES}
        rows = 0
        with open(path) as handle:
            for row in csv.DictReader(handle):
                rows += 1
                drop = abs(float(row["Voltage"]) - args.supply)
                x, y = float(row["X location"]), float(row["Y location"])
                macro = "u_macro" in row["Instance"] or row["Instance"].endswith("u_ram")
                for place, (x0, y0, x1, y1) in PLACES.items():
                    if place != "block" and macro:
                        continue
                    if x0 <= x <= x1 and y0 <= y <= y1 and drop > worst[place][0]:
                        worst[place] = (drop, f"{x:.1f},{y:.1f}")
        if rows == 0:
            sys.exit(f"ir_summary: {path} holds no pin")
        cells = " ".join(f"{1e3 * worst[place][0]:17.1f} mV" for place in PLACES if place != "block")
        print(f"{label:24s} {1e3 * worst['block'][0]:9.1f} mV {worst['block'][1]:>18s} {cells}")


if __name__ == "__main__":
    main()
