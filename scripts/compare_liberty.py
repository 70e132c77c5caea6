#!/usr/bin/env python3
# ==============================================================================
# compare_liberty.py : timing view against flat port timing
# ==============================================================================

import argparse
import bisect
import re
import sys

TIME_SCALE = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
CAP_SCALE = {"ff": 1.0, "pf": 1000.0}
CLOCK_ONLY = {"min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"}
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}():;,])|([^\s{}():;,"]+))')


class LibertyError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise LibertyError(f"unreadable text at {text[position:position + 40]!r}")
            return
        position = match.end()
        value = match.group(1) or match.group(2) or match.group(3)
        if match.group(1):
            yield ("string", value[1:-1])
        elif match.group(2):
            yield ("punct", value)
        else:
            yield ("word", value)


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise LibertyError("unexpected end of file")
        token = stream[index]
        if expected and token[1] != expected:
            raise LibertyError(f"expected {expected!r}, found {token[1]!r}")
        index += 1
        return token

    def body(group):
        nonlocal index
        while True:
            kind, name = take()
            if name == "}" and kind == "punct":
                return
            _, mark = take()
            if mark == ":":
                parts = []
                while stream[index][1] != ";":
                    parts.append(take()[1])
                take(";")
                group.attributes[name] = " ".join(parts)
            elif mark == "(":
                args = []
                while stream[index][1] != ")":
                    token = take()
                    if token[1] != ",":
                        args.append(token[1])
                take(")")
                if stream[index][1] == "{":
                    take("{")
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    if stream[index][1] == ";":
                        take(";")
                    group.attributes[name] = args
            else:
                raise LibertyError(f"unexpected {mark!r} after {name!r}")

    _, kind = take()
    take("(")
    args = []
    while stream[index][1] != ")":
        token = take()
        if token[1] != ",":
            args.append(token[1])
    take(")")
    take("{")
    library = Group(kind, args)
    body(library)
    return library


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def interpolate(axis, values, point):
    """Linear interpolation along one axis, extrapolated past its ends."""
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    weight = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + weight * (values[upper] - values[lower])


def table_value(table, templates, point):
    template_name = table.args[0] if table.args else "scalar"
    rows = [numbers(row) for row in table.get("values", [])]
    if not rows:
        raise LibertyError(f"table {table.kind} has no values")
    if template_name == "scalar":
        return rows[0][0]
    if template_name not in templates:
        raise LibertyError(f"unknown template {template_name}")
    template = templates[template_name]
    variables = [template.get(f"variable_{n}") for n in (1, 2) if template.get(f"variable_{n}")]
    axes = []
    for n in range(1, len(variables) + 1):
        index = table.get(f"index_{n}") or template.get(f"index_{n}")
        if not index:
            raise LibertyError(f"template {template_name} has no index_{n}")
        axes.append(numbers(index[0]))
    for variable in variables:
        if variable not in point:
            raise LibertyError(f"no value for table variable {variable}")
    if len(variables) == 1:
        flat = [value for row in rows for value in row]
        return interpolate(axes[0], flat, point[variables[0]])
    if len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows):
        raise LibertyError(f"table {table.kind} does not fit template {template_name}")
    along_second = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
    return interpolate(axes[0], along_second, point[variables[0]])


# ------------------------------------------------------------------------------
# Port timing of a view
# ------------------------------------------------------------------------------

def view_timing(path, load):
    with open(path) as handle:
        library = parse(handle.read())
    time_unit = library.get("time_unit", "").strip('"').lower()
    cap_unit = library.get("capacitive_load_unit")
    if time_unit not in TIME_SCALE:
        raise LibertyError(f"unknown time unit {time_unit!r}")
    if not cap_unit or cap_unit[1].lower() not in CAP_SCALE:
        raise LibertyError(f"unknown capacitance unit {cap_unit!r}")
    time_scale = TIME_SCALE[time_unit]
    cap_scale = float(cap_unit[0]) * CAP_SCALE[cap_unit[1].lower()]

    # The top reads the view beside the PDK's cells, which are in ps and fF
    if time_scale != 1.0 or cap_scale != 1.0:
        raise LibertyError(f"view is in {time_unit} and {cap_unit[0]} {cap_unit[1]}, not 1ps and 1fF")

    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells in the view")

    # No driver, so ideal edges at the pins
    point = {
        "related_pin_transition": 0.0,
        "constrained_pin_transition": 0.0,
        "input_net_transition": 0.0,
    }

    pins = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        pins.extend(bus.find("pin"))

    timing = {}
    for pin in pins:
        name = pin.args[0]
        delay_groups = {}

        # The delay tables count the port's own wire, given as the output
        # pin's capacitance, in the total load beside the SDC's load
        own_wire = float(pin.get("capacitance", "0"))
        point["total_output_net_capacitance"] = own_wire + load / cap_scale
        for arc in pin.find("timing"):
            related = arc.get("related_pin", "").strip('"')
            kind = arc.get("timing_type", "combinational")
            if kind in CLOCK_ONLY:
                continue
            if kind in CHECKS:
                for table_kind, edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    for table in arc.find(table_kind):
                        value = table_value(table, templates, point) * time_scale
                        timing[(name, related, CHECKS[kind], edge)] = value
            elif kind == "rising_edge":
                delay_groups.setdefault(related, []).append(arc)
            else:
                raise LibertyError(f"pin {name}: timing type {kind} is not compared")

        # Early delays stand in the group with an sdf_cond, late ones in the
        # other; a lone group serves both
        for related, arcs in delay_groups.items():
            early = [arc for arc in arcs if arc.get("sdf_cond")] or arcs
            late = [arc for arc in arcs if not arc.get("sdf_cond")] or arcs
            if len(early) != 1 or len(late) != 1:
                raise LibertyError(f"pin {name}: {len(arcs)} delay groups to {related}")
            for kind, arc in (("delay_min", early[0]), ("delay_max", late[0])):
                for table_kind, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    for table in arc.find(table_kind):
                        value = table_value(table, templates, point) * time_scale
                        timing[(name, related, kind, edge)] = value
    return timing


def netlist_timing(path):
    timing = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["pin", "clock", "kind", "edge", "ps"]:
            raise LibertyError(f"{path} has no port timing table")
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                raise LibertyError(f"unparsed line in {path}: {line.rstrip()}")
            timing[tuple(fields[:4])] = float(fields[4])
    return timing


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True, help="constraint mode of the view, func or shift")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist-timing", required=True)
    parser.add_argument("--load", type=float, required=True, help="output load in fF")
    parser.add_argument("--limit", type=float, default=10.0, help="largest difference in ps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    label = f"{args.mode} {args.corner}"

    try:
        view = view_timing(args.liberty, args.load)
        flat = netlist_timing(args.netlist_timing)
    except (LibertyError, OSError, ValueError) as fault:
        sys.exit(f"compare_liberty: {label}: {fault}")

    if not view or not flat:
        sys.exit(f"compare_liberty: {label}: nothing to compare")

    rows = []
    faults = 0
    worst = (0.0, None)
    for key in sorted(set(view) | set(flat)):
        if key not in view or key not in flat:
            where = "view" if key not in view else "netlist"
            rows.append(f"{' '.join(key):<44s} missing in the {where}")
            faults += 1
            continue
        difference = view[key] - flat[key]
        if abs(difference) > abs(worst[0]) or worst[1] is None:
            worst = (difference, key)
        status = "FAIL" if abs(difference) > args.limit else "ok"
        if status == "FAIL":
            faults += 1
        rows.append(f"{key[0]:<22s} {key[1]:<9s} {key[2]:<9s} {key[3]:<5s} "
                    f"{view[key]:10.2f} {flat[key]:10.2f} {difference:8.2f}  {status}")

    with open(args.report, "w") as report:
        report.write(f"{'pin':<22s} {'clock':<9s} {'kind':<9s} {'edge':<5s} "
                     f"{'view ps':>10s} {'flat ps':>10s} {'diff':>8s}\n")
        report.write("\n".join(rows) + "\n")

    summary = (f"compare_liberty: {label}: {len(rows)} values, worst difference "
               f"{worst[0]:+.2f} ps at {' '.join(worst[1])}, limit {args.limit:.0f} ps")
    print(summary)
    if faults:
        for row in rows:
            if row.endswith("FAIL") or "missing" in row:
                print(f"  {row}")
        sys.exit(f"compare_liberty: {label}: {faults} values differ or are missing")


if __name__ == "__main__":
    main()
