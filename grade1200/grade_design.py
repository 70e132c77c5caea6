#!/usr/bin/env python3
# ==============================================================================
# grade_design.py : design description of the 1.2 GHz grade's copy
# ==============================================================================
"""Takes the design description of the patched copy (as design_paths.py
writes it) and gives it the grade's clk period, its functional constraints
and the testbench's period plusarg on every run."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    raise SystemExit("grade_design: no single clk in " + args.design)
clocks[0]["period_ns"] = args.period_ns
clocks[0]["target_ns"] = args.period_ns

if design["flow"]["sdc"] != ["constraints/func.sdc"]:
    raise SystemExit("grade_design: unexpected constraints " + repr(design["flow"]["sdc"]))
design["flow"]["sdc"] = [args.sdc]

runs = design["bench"]["plusargs"]
if not runs or any("+period_ns=" in run for run in runs):
    raise SystemExit("grade_design: runs missing or already given a period")
design["bench"]["plusargs"] = [f"{run} +period_ns={args.period_ns:g}" for run in runs]

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
