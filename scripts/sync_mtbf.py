#!/usr/bin/env python3
# ==============================================================================
# sync_mtbf.py : synchronizer MTBF from measured tau and T0
# ==============================================================================

import argparse
import csv
import math
import pathlib
import re
import sys

SECONDS_PER_YEAR = 365.25 * 24 * 3600

# Highest event rate at each synchronizer's input, in Hz
REQUEST_RATE = 100e6
RESET_RATE = 1 / 30e-9
RATES = {
    "u_apb.u_cdc.u_req_sync": REQUEST_RATE,
    "u_apb.u_cdc.u_ack_sync": REQUEST_RATE,
    "u_apb.u_cdc.u_apb_rst_core": RESET_RATE,
    "u_apb.u_cdc.u_apb_rst_back": RESET_RATE,
    "u_apb.u_cdc.u_core_rst_apb": RESET_RATE,
    "u_apb.u_cdc.u_core_rst_back": RESET_RATE,
    "u_core_reset_sync": RESET_RATE,
    "u_apb_reset_sync": RESET_RATE,
}

# The reset synchronizers' first stage goes metastable on the release of
# its asynchronous pin, the others on D
ASYNC_RELEASE = {"u_core_reset_sync", "u_apb_reset_sync"}

CORNERS = ("SS", "TT", "FF")


def fail(text):
    sys.exit(f"sync_mtbf: {text}")


def read_metastability(path):
    """Worst tau and T0 over the data edges, by (cell, threshold, corner, input)."""
    needed = {"cell", "threshold", "corner", "input", "tau_ps", "t0_ps"}
    worst = {}
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#") and line.strip()]
    rows = list(csv.DictReader(lines, delimiter="\t"))
    if not rows or not needed <= set(rows[0]):
        fail(f"{path} lacks the columns {', '.join(sorted(needed))}")
    for row in rows:
        if row["input"] == "worst":
            continue
        try:
            tau, t0 = float(row["tau_ps"]), float(row["t0_ps"])
        except ValueError:
            fail(f"unparsed tau or T0 in {path}: {row}")
        if tau <= 0 or t0 <= 0:
            fail(f"tau {tau} ps or T0 {t0} ps in {path}: {row}")
        kind = "D" if row["input"] == "D" else "async"
        key = (row["cell"], row["threshold"], row["corner"], kind)
        old_tau, old_t0 = worst.get(key, (0.0, 0.0))
        worst[key] = (max(old_tau, tau), max(old_t0, t0))
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="settling table of one layout")
    parser.add_argument("--metastability", required=True, help="measured tau and T0")
    parser.add_argument("--layout", required=True, help="name of the layout in the report")
    parser.add_argument("--instances", type=int, default=8, help="instances in the column")
    parser.add_argument("--required-years", type=float, default=1000.0)
    parser.add_argument("--enforce", action="store_true", help="exit 1 when SS misses the requirement")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    measured = read_metastability(args.metastability)
    with open(args.timing) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    seen = {(row["synchronizer"], row["corner"]) for row in rows}
    missing = [f"{name} at {corner}" for name in RATES for corner in CORNERS if (name, corner) not in seen]
    if missing:
        fail(f"no settling time of {', '.join(missing)}")
    unknown = sorted({row["synchronizer"] for row in rows} - set(RATES))
    if unknown:
        fail(f"no event rate for {', '.join(unknown)}")

    # Per synchronizer and corner
    lines = [f"Synchronizer MTBF of {args.layout}", ""]
    header = (f"{'synchronizer':28} {'corner':6} {'first stage':24} {'input':6} {'settle ps':>9} "
              f"{'tau ps':>7} {'T0 ps':>8} {'f_clk MHz':>9} {'f_data MHz':>10} {'log10 MTBF y':>12}")
    lines.append(header)
    rates = {corner: 0.0 for corner in CORNERS}
    limiting = {corner: ("", math.inf) for corner in CORNERS}
    for row in sorted(rows, key=lambda row: (CORNERS.index(row["corner"]), row["synchronizer"])):
        name, corner, master = row["synchronizer"], row["corner"], row["first_master"]
        match = re.fullmatch(r"(\w+?)_ASAP7_75t_(SL|L|R)", master)
        if not match:
            fail(f"{name}: first stage {master} is no ASAP7 cell")
        kind = "async" if name in ASYNC_RELEASE else "D"
        key = (match.group(1), match.group(2), corner, kind)
        if key not in measured:
            fail(f"{name} at {corner}: no measured tau of {master} ({kind})")
        tau, t0 = measured[key]
        settle = float(row["settle_ps"])
        if settle <= 0:
            fail(f"{name} at {corner}: settling time {settle} ps")
        clock_hz = 1e12 / float(row["period_ps"])
        data_hz = RATES[name]
        log_seconds = settle / tau / math.log(10) - math.log10(t0 * 1e-12 * clock_hz * data_hz)
        log_years = log_seconds - math.log10(SECONDS_PER_YEAR)
        rates[corner] += 10 ** -min(log_years, 300.0)
        if log_years < limiting[corner][1]:
            limiting[corner] = (name, log_years)
        lines.append(f"{name:28} {corner:6} {master:24} {kind:6} {settle:9.1f} {tau:7.2f} {t0:8.3f} "
                     f"{clock_hz / 1e6:9.1f} {data_hz / 1e6:10.1f} {log_years:12.2f}")

    # Column of instances
    lines.append("")
    lines.append(f"Column of {args.instances} instances, every synchronizer, against "
                 f"{args.required_years:g} years at SS")
    verdict = "PASS"
    for corner in CORNERS:
        column_years = 1 / (args.instances * rates[corner])
        result = ""
        if corner == "SS":
            result = "PASS" if column_years >= args.required_years else "FAIL"
            verdict = result
        name, log_years = limiting[corner]
        lines.append(f"{result or '    '}  {corner}  column MTBF {column_years:10.3g} years, "
                     f"limiting {name} at {10 ** log_years:.3g} years for one instance")

    lines.append("")
    lines.append("MTBF = exp(settle / tau) / (T0 f_clk f_data), tau and T0 the worst of the data edges")
    lines.append(f"f_data: {REQUEST_RATE / 1e6:g} MHz for request and acknowledge, "
                 f"{RESET_RATE / 1e6:.1f} MHz for reset releases and reset states")
    text = "\n".join(lines) + "\n"
    pathlib.Path(args.out).write_text(text)
    print(text, end="")
    if args.enforce and verdict != "PASS":
        sys.exit(f"sync_mtbf: {args.layout} misses {args.required_years:g} years at SS")


if __name__ == "__main__":
    main()
