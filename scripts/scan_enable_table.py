#!/usr/bin/env python3
# ==============================================================================
# scan_enable_table.py : scan_en timing and test pin settings
# ==============================================================================

import argparse
import re
import sys

from compare_liberty import CAP_SCALE, TIME_SCALE, LibertyError, parse, table_value
from pin_table import rst_table

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
CORNER_ORDER = ("SS", "TT", "FF")


# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

def scan_enable_checks(path):
    """Capacitance of scan_en and its worst setup and hold for each clock."""
    with open(path) as handle:
        library = parse(handle.read())
    time_unit = library.get("time_unit", "").strip('"').lower()
    cap_unit = library.get("capacitive_load_unit")
    if TIME_SCALE.get(time_unit) != 1.0 or not cap_unit or \
            float(cap_unit[0]) * CAP_SCALE.get(cap_unit[1].lower(), 0.0) != 1.0:
        raise LibertyError(f"{path} is not in 1ps and 1fF")
    templates = {group.args[0]: group for group in library.find("lu_table_template")}

    cells = library.find("cell")
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells in {path}")
    pins = [pin for pin in cells[0].find("pin") if pin.args[0] == "scan_en"]
    if len(pins) != 1:
        raise LibertyError(f"no pin scan_en in {path}")
    pin = pins[0]
    if pin.get("capacitance") is None:
        raise LibertyError(f"scan_en has no capacitance in {path}")

    # Ideal edges at both pins, as the comparison with flat timing takes them
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
    checks = {}
    for arc in pin.find("timing"):
        kind = CHECKS.get(arc.get("timing_type"))
        if kind is None:
            raise LibertyError(f"scan_en has a {arc.get('timing_type')} arc in {path}")
        clock = arc.get("related_pin", "").strip('"')
        values = [table_value(table, templates, point)
                  for table_kind in ("rise_constraint", "fall_constraint")
                  for table in arc.find(table_kind)]
        if not values:
            raise LibertyError(f"scan_en {kind} to {clock} has no tables in {path}")
        checks.setdefault(clock, {})[kind] = max(values)

    if not checks:
        raise LibertyError(f"scan_en has no setup or hold arc in {path}")
    for clock, kinds in checks.items():
        if set(kinds) != set(CHECKS.values()):
            raise LibertyError(f"scan_en has only {', '.join(kinds)} to {clock} in {path}")
    return float(pin.get("capacitance")), checks


# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

def port_setting(text, port):
    """Case value of a port, or the clock that its input delay names."""
    case = re.findall(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?%s\}?\]" % port, text, re.M)
    if len(set(case)) > 1:
        raise ValueError(f"{port} is set to {', '.join(sorted(set(case)))}")
    if case:
        return case[0]
    clocks = re.findall(r"^\s*set_input_delay\s.*-clock\s+\[get_clocks\s+\{?(\w+)\}?\].*"
                        r"\[get_ports\s+\{?%s\}?\]\s*$" % port, text, re.M)
    if clocks:
        return "timed on " + ", ".join(sorted(set(clocks)))
    raise ValueError(f"{port} has neither a case value nor an input delay")


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", action="append", required=True, metavar="CORNER=LIB",
                        help="shift-mode Liberty view of one corner")
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--run", required=True, help="run whose layout the views were built on")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    views = {}
    for item in args.view:
        corner, _, path = item.partition("=")
        if corner not in CORNER_ORDER or not path:
            sys.exit(f"scan_enable_table: --view wants SS=, TT= or FF=, not {item!r}")
        views[corner] = path
    missing = [corner for corner in CORNER_ORDER if corner not in views]
    if missing:
        sys.exit(f"scan_enable_table: no view at {', '.join(missing)}")

    rows = []
    clocks_seen = None
    try:
        for corner in CORNER_ORDER:
            capacitance, checks = scan_enable_checks(views[corner])
            clocks = sorted(checks, key=lambda name: (name != "clk", name))
            if clocks_seen is not None and clocks != clocks_seen:
                raise LibertyError(f"scan_en reaches {', '.join(clocks)} at {corner} "
                                   f"but {', '.join(clocks_seen)} before")
            clocks_seen = clocks
            # A blank first cell would continue the row above
            for clock in clocks:
                rows.append([corner, f"{capacitance:.2f}", f"``{clock}``",
                             f"{checks[clock]['setup']:.1f}", f"{checks[clock]['hold']:.1f}"])
    except (LibertyError, OSError, ValueError) as fault:
        sys.exit(f"scan_enable_table: {fault}")

    mode_rows = []
    try:
        texts = {}
        for mode, path in (("func", args.func_sdc), ("shift", args.shift_sdc)):
            with open(path) as handle:
                texts[mode] = handle.read()
        for port in ("test_mode", "scan_en"):
            mode_rows.append([f"``{port}``", port_setting(texts["func"], port),
                              port_setting(texts["shift"], port)])
    except (OSError, ValueError) as fault:
        sys.exit(f"scan_enable_table: {fault}")

    with open(args.out, "w") as handle:
        handle.write(f""".. Generated by scripts/scan_enable_table.py from the views built on the layout
.. of run {args.run}; rerun it rather than editing this file.

The setup and hold of ``scan_en`` in shift mode are listed below for each
corner and each clock that it reaches, as the shift-mode Liberty views give
them. Each time is the larger of the rising and falling check at ideal edges,
counted from the edge at the block's clock pin. The capacitance is that of
the pin in the view of the corner.

.. table::

{rst_table(["Corner", "Capacitance (fF)", "Clock", "Setup (ps)", "Hold (ps)"], rows)}

The two test pins are set as below in the SDC of each mode that is handed to
the top.

.. table::

{rst_table(["Pin", "Functional", "Shift"], mode_rows)}
""")


if __name__ == "__main__":
    main()
