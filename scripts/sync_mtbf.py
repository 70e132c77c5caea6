#!/usr/bin/env python3
# ==============================================================================
# sync_mtbf.py : settling time and MTBF of the synchronizers
# ==============================================================================

import argparse
import csv
import gzip
import math
import pathlib
import re
import sys

SECONDS_PER_YEAR = 365.25 * 24 * 3600

# Highest toggle rate of each crossing's source, in Hz
RESET_RATE = 1 / 30e-9
RATES = {
    "u_apb.u_cdc.u_req_sync": (100e6, "request toggle, once per transfer of two apb_pclk cycles"),
    "u_apb.u_cdc.u_ack_sync": (100e6, "acknowledge toggle, once per request"),
    "u_apb.u_cdc.u_apb_rst_core": (RESET_RATE, "APB reset state, once per reset of 30 ns or more"),
    "u_apb.u_cdc.u_apb_rst_back": (RESET_RATE, "APB reset state, once per reset of 30 ns or more"),
    "u_apb.u_cdc.u_core_rst_apb": (RESET_RATE, "core reset state, once per reset of 30 ns or more"),
    "u_apb.u_cdc.u_core_rst_back": (RESET_RATE, "core reset state, once per reset of 30 ns or more"),
    "u_core_reset_sync": (RESET_RATE, "rst_n release, once per reset of 30 ns or more"),
    "u_apb_reset_sync": (RESET_RATE, "apb_presetn release, once per reset of 30 ns or more"),
}

VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def fail(text):
    sys.exit(f"sync_mtbf: {text}")


def numbers(text):
    return [float(value) for value in re.findall(r"[-0-9.eE]+", text)]


def table(block, name):
    match = re.search(name + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*"
                      r"index_2\s*\(\"([^\"]*)\"\);\s*values\s*\((.*?)\);", block, re.S)
    if not match:
        fail(f"no {name} table")
    slews, loads = numbers(match.group(1)), numbers(match.group(2))
    values = numbers(match.group(3).replace("\\", " "))
    if len(values) != len(slews) * len(loads):
        fail(f"{name} table holds {len(values)} values")
    rows = [values[i * len(loads):(i + 1) * len(loads)] for i in range(len(slews))]
    return slews, loads, rows


def interpolate(axis, value):
    index = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= value) - 1))
    fraction = (value - axis[index]) / (axis[index + 1] - axis[index])
    return index, fraction


def lookup(lut, slew, load):
    slews, loads, rows = lut
    i, x = interpolate(slews, slew)
    j, y = interpolate(loads, load)
    low = rows[i][j] + (rows[i][j + 1] - rows[i][j]) * y
    high = rows[i + 1][j] + (rows[i + 1][j + 1] - rows[i + 1][j]) * y
    return low + (high - low) * x


def fo4_delay(lib_dir, vt, corner):
    """Mean rise and fall delay in ps of INVx1 driving four of itself."""
    vt_name = VT_NAMES[vt]
    found = sorted(lib_dir.glob(f"asap7sc7p5t_INVBUF_{vt_name}_{corner}_nldm_2*.lib*"))
    if not found:
        fail(f"no INVBUF {vt_name} Liberty at {corner} in {lib_dir}")
    opener = gzip.open if found[0].suffix == ".gz" else open
    with opener(found[0], "rt") as handle:
        text = handle.read()
    cell = f"INVx1_ASAP7_75t_{vt}"
    start = text.find(f"cell ({cell})")
    if start < 0:
        fail(f"no {cell} in {found[0].name}")
    end = text.find("\n  cell (", start + 1)
    block = text[start:end if end > 0 else len(text)]

    match = re.search(r"pin \(A\)\s*\{[^}]*?capacitance\s*:\s*([0-9.]+)", block)
    if not match:
        fail(f"no input capacitance of {cell}")
    load = 4 * float(match.group(1))

    # The input slew is that of an identical stage, found by iteration
    delays = []
    for delay_name, slew_name in (("cell_rise", "fall_transition"), ("cell_fall", "rise_transition")):
        delay_lut, slew_lut = table(block, delay_name), table(block, slew_name)
        slew = 20.0
        for _ in range(20):
            slew = lookup(slew_lut, slew, load)
        delays.append(lookup(delay_lut, slew, load))
    return sum(delays) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="table of the routed second stages")
    parser.add_argument("--lib-dir", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.timing) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    missing = sorted(set(RATES) - {row["synchronizer"] for row in rows})
    if missing:
        fail(f"no timing of {', '.join(missing)}")
    unknown = sorted({row["synchronizer"] for row in rows} - set(RATES))
    if unknown:
        fail(f"no toggle rate for {', '.join(unknown)}")

    lines = []
    header = (f"{'synchronizer':28} {'clock':8} {'corner':6} {'master':24} {'settle ps':>9} "
              f"{'tau ps':>7} {'T0 ps':>6} {'f_data MHz':>10} {'log10 MTBF s':>12} {'MTBF years':>11}")
    lines.append(header)
    taus = {}
    for row in rows:
        master = row["first_master"]
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not match or row["second_master"] != master:
            fail(f"{row['synchronizer']}: stages {master} and {row['second_master']}")
        key = (match.group(1), row["corner"])
        if key not in taus:
            taus[key] = fo4_delay(args.lib_dir, *key)
        tau = taus[key]

        settle = float(row["settle_ps"])
        window = float(row["setup_ps"]) + float(row["hold_ps"])
        if settle <= 0 or window <= 0:
            fail(f"{row['synchronizer']} at {row['corner']}: settle {settle} ps, window {window} ps")
        clock_hz = 1e12 / float(row["period_ps"])
        data_hz = RATES[row["synchronizer"]][0]
        log_mtbf = settle / tau / math.log(10) - math.log10(window * 1e-12 * clock_hz * data_hz)
        years = log_mtbf - math.log10(SECONDS_PER_YEAR)
        years_text = f"{10 ** years:11.3g}" if years < 300 else f"{'1e' + str(int(years)):>11}"
        lines.append(f"{row['synchronizer']:28} {row['clock']:8} {row['corner']:6} {master:24} "
                     f"{settle:9.1f} {tau:7.2f} {window:6.2f} {data_hz / 1e6:10.1f} "
                     f"{log_mtbf:12.1f} {years_text}")

    lines.append("")
    lines.append("tau: FO4 delay of INVx1 of the flops' threshold at the corner (Liberty)")
    lines.append("T0: setup plus hold of the second stage's D (Liberty at the routed slews)")
    for name, (rate, reason) in RATES.items():
        lines.append(f"f_data {name}: {rate / 1e6:.1f} MHz, {reason}")

    text = "\n".join(lines) + "\n"
    pathlib.Path(args.out).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
