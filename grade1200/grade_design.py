#!/usr/bin/env python3
# ==============================================================================
# grade_design.py : design description of the 1.2 GHz grade's copy
# ==============================================================================
"""Takes the design description of the patched copy (as design_paths.py
writes it) and gives it the grade's clk period, its functional constraints,
the plusargs that the release's testbench patch adds to some runs, and the
testbench's period plusarg on every run."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--runs", required=True, help="lines of a test name and the plusargs added to its run")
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

# The bench allows twelve runs, so further tests ride on existing runs
with open(args.runs) as handle:
    additions = [line.split(None, 1) for line in handle if line.strip() and not line.startswith("#")]
if not additions:
    raise SystemExit("grade_design: no addition in " + args.runs)
for addition in additions:
    if len(addition) != 2:
        raise SystemExit("grade_design: no plusargs in " + " ".join(addition))
    test, plusargs = addition[0], addition[1].strip()
    hosts = [index for index, run in enumerate(runs) if run.split()[0] == "+test=" + test]
    if len(hosts) != 1:
        raise SystemExit(f"grade_design: {len(hosts)} runs of test {test}")
    runs[hosts[0]] = runs[hosts[0]] + " " + plusargs
design["bench"]["plusargs"] = [f"{run} +period_ns={args.period_ns:g}" for run in runs]

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
