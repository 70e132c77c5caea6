#!/usr/bin/env python3
# ==============================================================================
# sweep.py : clock-to-output against data offset, by transistor simulation
# ==============================================================================

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent

VT_MODELS = {"L": "lvt", "R": "rvt", "SL": "slvt"}
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CORNERS = ("SS", "TT", "FF")

# Pin order of the kit's extracted netlists
INSTANCES = {
    "SDFHx1": "xff 0 vdd clk scan d scan qn {cell}",
    "DFFASRHQNx1": "xff 0 vdd clk d vdd setn qn {cell}",
}

# The SETN case releases the set with D tied low, as in the reset synchronizer
CASES = [
    ("SDFHx1", "D", "rise"),
    ("SDFHx1", "D", "fall"),
    ("DFFASRHQNx1", "D", "rise"),
    ("DFFASRHQNx1", "D", "fall"),
    ("DFFASRHQNx1", "SETN", "rise"),
]

# Stimulus in ps
RAMP = 25.0                 # 0 to 100 %, so 20 ps from 10 to 90 %
DATA_SETTLE = 5.0
CLK_FIRST = 20.0
CLK_FALL = 150.0
CLK_EDGE = 300.0
CLK_HALF = CLK_EDGE + RAMP / 2
NOMINAL_OFFSET = 100.0
EARLY_OFFSET = -60.0
WINDOW = {"SS": 700.0, "TT": 450.0, "FF": 350.0}

# Bisection stops at this bracket, in ps, then a log sweep fills the decades
BRACKET = 1e-7
SWEEP_DECADES = [exponent / 2 for exponent in range(-14, 3)]

# Every node gets 1 Gohm to ground because the compiled model adds no gmin, and the
# floating stack nodes of the scan mux otherwise stall the time step
OPTIONS = "reltol=1e-5 vntol=1e-7 abstol=1e-10 rshunt=1e9 method=gear"
STEP = 0.1
MAX_STEP = 0.5
RUN_SECONDS = 600

# Clock-to-output ends where QN is within this share of the supply from its final rail. The 50 %
# point will not do, because a metastable slave can hold QN past it (DFFASRHQNx1, D rising).
SETTLED = 0.05


def fail(text):
    sys.exit(f"sweep: {text}")


# ------------------------------------------------------------------------------
# Kit files
# ------------------------------------------------------------------------------

def rewrite_netlist(source, target, cells):
    """Keep the cells and their parasitic subcircuits, as N devices without W."""
    joined = []
    for line in source.read_text().split("\n"):
        if line.startswith("+") and joined:
            joined[-1] += " " + line[1:]
        else:
            joined.append(line)

    kept = []
    inside = False
    devices = 0
    for line in joined:
        if line.startswith(".subckt"):
            name = line.split()[1]
            inside = name.split("%")[0].removeprefix("PM_") in cells
        if inside:
            # Drop the extractor's $X, $Y and layer annotations
            line = line.split(" $")[0].rstrip()
            if line and not line.startswith("*"):
                line = line.replace("%", "_pm_")
                if line[0] in "Mm":
                    fields = line.split()
                    line = " ".join(["N" + fields[0]] + [field for field in fields[1:]
                                                         if not field.upper().startswith("W=")])
                    devices += 1
                kept.append(line)
        if line.startswith(".ends"):
            inside = False

    found = {line.split()[1] for line in kept if line.startswith(".subckt")}
    missing = sorted(set(cells) - found)
    if missing:
        fail(f"no {', '.join(missing)} in {source}")
    target.write_text("\n".join(kept) + "\n")
    return devices


def liberty(lib_dir, vt, corner, cells):
    found = sorted(lib_dir.glob(f"asap7sc7p5t_SEQ_{VT_NAMES[vt]}_{corner}_nldm_*.lib"))
    if not found:
        fail(f"no SEQ {VT_NAMES[vt]} Liberty at {corner} in {lib_dir}")
    text = found[0].read_text()
    header = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"\n\s*{key}\s*:\s*([-0-9.]+)\s*;", text)
        if not match:
            fail(f"no {key} in {found[0].name}")
        header[key] = float(match.group(1))

    loads = {}
    for cell in cells:
        start = text.find(f"cell ({cell}_ASAP7_75t_{vt})")
        end = text.find("\n  cell (", start + 1)
        block = text[start:end if end > 0 else len(text)]
        pin = block.find("pin (D)")
        match = re.search(r"\n\s*capacitance\s*:\s*([0-9.]+)\s*;", block[pin:]) if start >= 0 and pin >= 0 else None
        if not match:
            fail(f"no D capacitance of {cell}_ASAP7_75t_{vt} in {found[0].name}")
        loads[cell] = float(match.group(1))
    return header["nom_voltage"], header["nom_temperature"], loads, found[0].name


# ------------------------------------------------------------------------------
# One transient run
# ------------------------------------------------------------------------------

def seconds(ps):
    return f"{ps * 1e-12:.17g}"


def deck(case, offset):
    vdd = case["vdd"]
    edge = CLK_HALF - offset
    rising = case["edge"] == "rise"
    low, high = (0.0, vdd) if rising else (vdd, 0.0)
    values = {
        "title": f"{case['cell']}_ASAP7_75t_{case['vt']} {case['corner']} {case['input']} {case['edge']} "
                 f"offset {offset:.12f} ps",
        "model_card": case["model_card"],
        "cells": case["cells"],
        "temp": f"{case['temp']:g}",
        "vdd": f"{vdd:g}",
        "clk_first": seconds(CLK_FIRST),
        "clk_first_top": seconds(CLK_FIRST + RAMP),
        "clk_fall": seconds(CLK_FALL),
        "clk_fall_bottom": seconds(CLK_FALL + RAMP),
        "clk_edge": seconds(CLK_EDGE),
        "clk_top": seconds(CLK_EDGE + RAMP),
        "data_from": f"{vdd if case['input'] == 'SETN' else low:g}",
        "data_to": f"{vdd if case['input'] == 'SETN' else high:g}",
        "data_settle": seconds(DATA_SETTLE),
        "data_start": seconds(edge - RAMP / 2),
        "data_end": seconds(edge + RAMP / 2),
        "setn_from": f"{low if case['input'] == 'SETN' else vdd:g}",
        "setn_to": f"{high if case['input'] == 'SETN' else vdd:g}",
        "setn_start": seconds(edge - RAMP / 2),
        "setn_end": seconds(edge + RAMP / 2),
        "instance": INSTANCES[case["cell"]].format(cell=f"{case['cell']}_ASAP7_75t_{case['vt']}"),
        "load": f"{case['load']:g}f",
        "options": OPTIONS,
        "step": seconds(STEP),
        "stop": seconds(CLK_HALF + WINDOW[case["corner"]]),
        "max_step": seconds(MAX_STEP),
        "osdi": case["osdi"],
        "half": f"{vdd / 2:g}",
        "settled": f"{case['qn_after'] + (SETTLED if case['qn_after'] < vdd / 2 else -SETTLED) * vdd:g}",
    }
    if case["input"] == "SETN":
        # D tied low, so the flop starts set and the release lets it capture 0
        values["data_from"] = values["data_to"] = "0"
    return case["template"].format(**values)


def simulate(case, offset):
    work = case["work"]
    path = work / f"{case['name']}.cir"
    path.write_text(deck(case, offset))
    try:
        result = subprocess.run(["ngspice", "-b", path.name], cwd=work, capture_output=True,
                                text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"{case['name']}: ngspice timed out at offset {offset} ps")
    match = re.search(r"^RESULT\s+(\S+)\s+(\S+)\s+(\S+)\s*$", result.stdout, re.M)
    if result.returncode != 0 or not match:
        (work / f"{case['name']}.log").write_text(result.stdout + result.stderr)
        fail(f"{case['name']}: no result at offset {offset} ps (see {case['name']}.log)")
    tcq, tcq_half, qn_end = (float(value) for value in match.groups())
    changed = abs(qn_end - case["qn_after"]) < abs(qn_end - case["qn_before"])
    settled = min(abs(qn_end - case["qn_after"]), abs(qn_end - case["qn_before"])) < case["vdd"] / 4
    if not (changed and settled and tcq > 0):
        return changed, settled, None, None
    return changed, settled, tcq * 1e12, tcq_half * 1e12


# ------------------------------------------------------------------------------
# Balance point and log sweep
# ------------------------------------------------------------------------------

def measure(case):
    points = []

    def probe(offset):
        changed, settled, tcq, tcq_half = simulate(case, offset)
        points.append((offset, changed, settled, tcq, tcq_half))
        return changed

    if not probe(NOMINAL_OFFSET):
        fail(f"{case['name']}: no capture at {NOMINAL_OFFSET} ps")
    if probe(EARLY_OFFSET):
        fail(f"{case['name']}: capture at {EARLY_OFFSET} ps")

    low, high = EARLY_OFFSET, NOMINAL_OFFSET
    while high - low > BRACKET:
        middle = (low + high) / 2
        if probe(middle):
            high = middle
        else:
            low = middle
    balance = (low + high) / 2

    for exponent in SWEEP_DECADES:
        probe(balance + 10 ** exponent)

    lines = [f"# {case['name']} balance_ps {balance:.15f} nominal_offset_ps {NOMINAL_OFFSET:g} "
             f"vdd {case['vdd']:g} temp {case['temp']:g} load_ff {case['load']:g} liberty {case['liberty']}"]
    lines.append("offset_ps\tchanged\tsettled\ttcq_ps\ttcq_half_ps")
    for offset, changed, settled, tcq, tcq_half in points:
        times = "\t" if tcq is None else f"{tcq:.6f}\t{tcq_half:.6f}"
        lines.append(f"{offset:.15f}\t{int(changed)}\t{int(settled)}\t{times}")
    (case["work"] / f"{case['name']}.tsv").write_text("\n".join(lines) + "\n")
    return case["name"], balance, len(points)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, type=pathlib.Path)
    parser.add_argument("--lib-dir", required=True, type=pathlib.Path)
    parser.add_argument("--osdi", required=True, type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", default="", help="comma list of case names")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    template = (HERE / "flop.cir").read_text()
    cell_names = sorted(INSTANCES)

    cases = []
    for vt in VT_MODELS:
        netlist = args.work / f"cells_{vt}.sp"
        rewrite_netlist(args.kit / "netlist" / f"asap7sc7p5t_28_{vt}.sp", netlist,
                        [f"{cell}_ASAP7_75t_{vt}" for cell in cell_names])
        for corner in CORNERS:
            vdd, temp, loads, lib_name = liberty(args.lib_dir, vt, corner, cell_names)
            model_card = args.kit / "models" / "ngspice" / f"7nm_{corner}.pm"
            if not model_card.exists():
                fail(f"no {model_card}")
            for cell, pin, edge in CASES:
                # QN holds the complement of the stored bit, and SETN low stores 1
                before = vdd if (pin, edge) == ("D", "rise") else 0.0
                cases.append({
                    "name": f"{cell}_{vt}_{corner}_{pin}_{edge}",
                    "cell": cell, "vt": vt, "corner": corner, "input": pin, "edge": edge,
                    "vdd": vdd, "temp": temp, "load": loads[cell], "liberty": lib_name,
                    "model_card": str(model_card), "cells": str(netlist.resolve()),
                    "osdi": str(args.osdi.resolve()), "template": template, "work": args.work,
                    "qn_before": before, "qn_after": vdd - before,
                })

    cases.sort(key=lambda case: CORNERS.index(case["corner"]))
    if args.only:
        wanted = set(args.only.split(","))
        cases = [case for case in cases if case["name"] in wanted]
        if not cases:
            fail(f"no case named {args.only}")

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, balance, runs in pool.map(measure, cases):
            print(f"{name:36} balance {balance:+.9f} ps  {runs} runs", flush=True)


if __name__ == "__main__":
    main()
