#!/usr/bin/env python3
# ==============================================================================
# vt_twins.py : threshold twins of the ASAP7 standard cells
# ==============================================================================
"""Write the map of each ASAP7 master to its SLVT, LVT and RVT twins.

A base name joins the map only when its three LEF macros are equal line for
line once the threshold suffix, FOREIGN and the implant layers' names are
taken out. Leakage and delay
come from the SS Liberty: leakage is the mean of the state-dependent values,
delay the largest cell_rise or cell_fall at 20 ps input slew and 2.88 fF.
"""

import argparse
import glob
import gzip
import os
import re
import sys

VTS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))
SUFFIX = "_ASAP7_75t_"
GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")


# ------------------------------------------------------------------------------
# LEF macros
# ------------------------------------------------------------------------------

def read_macros(path, vt):
    """Body of each macro, with its own name and suffix made neutral."""
    macros = {}
    name = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if name is None:
                if words[:1] == ["MACRO"]:
                    name = words[1]
                    body = []
                continue
            if words[:2] == ["END", name]:
                if not name.endswith(SUFFIX + vt):
                    raise ValueError(f"{path}: macro {name} lacks the suffix {SUFFIX}{vt}")
                macros[name[: -len(SUFFIX + vt)]] = body
                name = None
                continue
            if words[:1] == ["FOREIGN"]:
                continue
            line = " ".join(words).replace(name, "@")
            body.append(re.sub(r"\b(?:SLVT|LVT|RVT)([NP])\b", r"VT\1", line))
    if not macros:
        raise ValueError(f"{path}: no macros")
    return macros


# ------------------------------------------------------------------------------
# Liberty figures
# ------------------------------------------------------------------------------

LOAD = 2.88


def at_load(values, loads, load):
    """Linear in load between the two nearest indexes, or beyond the end ones."""
    upper = next((number for number, index in enumerate(loads) if index >= load), len(loads) - 1)
    upper = max(upper, 1)
    lower = upper - 1
    slope = (values[upper] - values[lower]) / (loads[upper] - loads[lower])
    return values[lower] + slope * (load - loads[lower])

def read_liberty(path):
    """Mean leakage (pW) and nominal delay (ps) of each cell."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    if 'leakage_power_unit : "1pW"' not in text or 'time_unit : "1ps"' not in text:
        raise ValueError(f"{path}: units are not pW and ps")
    figures = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"\n\s*cell \((\w+)\)", text)]
    for number, (start, cell) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
        body = text[start:end]
        leakage = [float(value) for value in
                   re.findall(r"leakage_power \(\) \{[^}]*?value : ([-\d.eE+]+)", body)]
        delays = []
        for table in re.finditer(r"cell_(?:rise|fall) \(\w+\) \{(.*?)\}", body, re.S):
            index_1 = re.search(r'index_1 \("([^"]*)"\)', table.group(1))
            index_2 = re.search(r'index_2 \("([^"]*)"\)', table.group(1))
            rows = re.findall(r'"([^"]*)"', table.group(1).split("values", 1)[1])
            slews = [float(value) for value in index_1.group(1).split(",")]
            loads = [float(value) for value in index_2.group(1).split(",")]
            if slews[2] != 20:
                raise ValueError(f"{path}: {cell} has other slew indexes")
            delays.append(at_load([float(value) for value in rows[2].split(",")], loads, LOAD))
        if not leakage:
            raise ValueError(f"{path}: {cell} has no leakage")
        figures[cell] = (sum(leakage) / len(leakage), max(delays) if delays else None)
    return figures


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="the ASAP7 platform folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lefs = {}
    for vt, _ in VTS:
        path = os.path.join(args.kit, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
        lefs[vt] = read_macros(path, vt)

    figures = {}
    for vt, long_vt in VTS:
        for group in GROUPS:
            found = sorted(glob.glob(os.path.join(args.kit, "lib", "NLDM",
                                                  f"asap7sc7p5t_{group}_{long_vt}_SS_nldm_2*.lib*")))
            if not found:
                raise ValueError(f"no {group} {long_vt} Liberty at SS")
            figures.update(read_liberty(found[0]))

    bases = sorted(set(lefs["SL"]) | set(lefs["L"]) | set(lefs["R"]))
    rows = []
    unequal = []
    for base in bases:
        bodies = [lefs[vt].get(base) for vt, _ in VTS]
        if None in bodies or bodies.count(bodies[0]) != 3:
            unequal.append(base)
            continue
        masters = [f"{base}{SUFFIX}{vt}" for vt, _ in VTS]
        cells = [figures.get(master) for master in masters]
        if all(cell is None for cell in cells):
            rows.append(masters + ["-"] * 6)
            continue
        if None in cells:
            raise ValueError(f"{base}: Liberty for only some thresholds")
        leakage = [f"{cell[0] / 1000:.4f}" for cell in cells]
        delay = [f"{cell[1]:.2f}" if cell[1] is not None else "-" for cell in cells]
        rows.append(masters + leakage + delay)

    with open(args.out, "w") as handle:
        handle.write("# Threshold twins of the ASAP7 standard cells, generated by eco/vt_twins.py from\n")
        handle.write("# the kit's LEF and SS Liberty (0.63 V, 100 C); do not edit.\n")
        handle.write("# Leakage in nW (mean over states), delay in ps (worst arc, 20 ps slew, 2.88 fF).\n")
        handle.write("# '-' marks physical cells, which have no Liberty.\n")
        handle.write("\t".join(["slvt", "lvt", "rvt", "leak_slvt", "leak_lvt", "leak_rvt",
                                "delay_slvt", "delay_lvt", "delay_rvt"]) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"{len(rows)} twin sets written to {args.out}; {len(unequal)} left out, "
          f"their macros differ: {' '.join(unequal) or 'none'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as fault:
        print(f"FAIL  {fault}")
        sys.exit(1)
