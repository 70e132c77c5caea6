#!/usr/bin/env python3
# ==============================================================================
# check_layout.py : placed layout against floorplan and scan targets
# ==============================================================================
"""Hold a placed or routed DEF and the layout settings to the floorplan and scan rules.

Exit 0 only when every check passes; a missing or unreadable input fails.
"""

import argparse
import glob
import math
import os
import re
import sys
from collections import defaultdict

SOUTH_BAND_PINS = ("fb_in_",)
NORTH_BAND_PINS = ("fwd_in_",)
WEST_PINS = ("fwd_in_", "fb_in_", "apb_", "clk", "rst_n", "scan_en", "test_mode", "scan_in")
EAST_PINS = ("fwd_out_", "scan_out")
CHAIN_COUNT = 16
APB_CHAIN = 15
SPARE_PREFIX = "spare_"
FILL_MASTERS = ("FILLER", "DECAP")
TAP_REACH_UM = 30.0
MAX_SLVT_SHARE = 0.28


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(\S+)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_pin_layers": set()}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section is not None:
                statement.extend(words)
                if words[-1] == ";":
                    take_statement(design, section, statement)
                    statement = []
    return design


def take_statement(design, section, words):
    if words[0] != "-":
        return
    name = words[1]
    if section == "COMPONENTS":
        master = words[2]
        location = None
        orient = None
        status = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                location = (int(words[index + 2]), int(words[index + 3]))
                orient = words[index + 5]
                status = word
        design["components"][name] = {"master": master, "at": location, "orient": orient, "status": status}
    elif section == "PINS":
        pin = {"layers": [], "at": None, "special": "SPECIAL" in words, "shape": None, "direction": None}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
                if pin["shape"] is None and words[index + 2] == "(":
                    pin["shape"] = (int(words[index + 3]), int(words[index + 4]),
                                    int(words[index + 7]), int(words[index + 8]))
            elif word in ("PLACED", "FIXED"):
                pin["at"] = (int(words[index + 2]), int(words[index + 3]))
        if pin["special"]:
            design["special_pin_layers"].update(pin["layers"])
        else:
            design["pins"][name] = pin
    elif section == "NETS":
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][name] = connections


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Checks:
    def __init__(self):
        self.failures = 0
        self.count = 0

    def expect(self, condition, label, detail=""):
        self.count += 1
        status = "PASS" if condition else "FAIL"
        if not condition:
            self.failures += 1
        print(f"{status}  {label}{'  (' + detail + ')' if detail else ''}")


def unescape(name):
    return name.replace("\\", "")


def check_outline(checks, design, masters, settings):
    dbu = design["dbu"]
    lx, ly, ux, uy = design["die"]
    width = (ux - lx) / dbu
    height = (uy - ly) / dbu
    aspect = float(settings["aspect"])
    checks.expect(abs(width / height - aspect) < 0.02 * aspect,
                  "outline 2.5:1, long axis west to east", f"{width:.2f} x {height:.2f} um")
    margin = float(settings["core_margin"])
    frozen_width = int(settings["core_sites"]) * float(settings["site_width"]) + 2 * margin
    frozen_height = int(settings["core_rows"]) * float(settings["row_height"]) + 2 * margin
    checks.expect(abs(width - frozen_width) < 1e-3 and abs(height - frozen_height) < 1e-3,
                  "die is the frozen outline",
                  f"{width:.3f} x {height:.3f} um against {frozen_width:.3f} x {frozen_height:.3f}")

    rows = design["rows"]
    row_height = round(float(settings["row_height"]) * dbu)
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    core_origin = (round(margin * dbu), round(margin * dbu))
    checks.expect(core[:2] == core_origin and len({row[1] for row in rows}) == int(settings["core_rows"])
                  and (core[2] - core[0]) == round(int(settings["core_sites"]) * float(settings["site_width"]) * dbu),
                  "core is the frozen one, one margin inside the die",
                  f"{(core[2] - core[0]) / dbu:.3f} x {(core[3] - core[1]) / dbu:.3f} um, "
                  f"{len({row[1] for row in rows})} rows")
    # Fill and decap cells of a routed DEF stay out, so that it reads as placed
    placed = 0.0
    for component in design["components"].values():
        if component["master"].startswith(FILL_MASTERS):
            continue
        size = masters[component["master"]]["size"]
        placed += size[0] * size[1]
    utilization = placed / core_area
    checks.expect(0.50 <= utilization <= 0.72, "placed utilization within 50 to 72 %",
                  f"{100 * utilization:.1f} %")
    return core


def check_macros(checks, design, masters, settings, core):
    dbu = design["dbu"]
    halo = float(settings["macro_halo"]) * dbu
    macros = {name: part for name, part in design["components"].items()
              if masters[part["master"]]["class"] == "BLOCK"}
    stores = sorted((part["at"][0], name, part) for name, part in macros.items()
                    if part["master"] == settings["store_master"])
    tables = sorted((part["at"][1], name, part) for name, part in macros.items()
                    if part["master"] == settings["table_master"])
    checks.expect(len(stores) == 4, "four configuration stores", f"{len(stores)} found")
    checks.expect(4 <= len(tables) <= 6, "four to six branch tables", f"{len(tables)} found")

    track = round(float(settings["m4_pitch"]) * dbu)
    checks.expect(all(0 <= part["at"][1] - core[1] < track for _, _, part in stores),
                  "stores on the south core edge, within one M4 track",
                  " ".join(f"{(part['at'][1] - core[1]) / dbu:.3f}" for _, _, part in stores))
    off_grid = [name for name, part in macros.items() if part["at"][1] % track]
    checks.expect(not off_grid, "every macro on the M4 track grid, so its pins meet the tracks",
                  " ".join(off_grid[:4]))
    orients = [part["orient"] for _, _, part in stores]
    checks.expect(orients == ["FN", "N", "FN", "N"],
                  "stores in mirrored pairs facing their channels", " ".join(orients))

    store_width = masters[settings["store_master"]]["size"][0] * dbu
    pair_channels = []
    for left, right in ((stores[0], stores[1]), (stores[2], stores[3])):
        pair_channels.append(right[2]["at"][0] - (left[2]["at"][0] + store_width))
    checks.expect(all(channel >= 14.0 * dbu + 2 * halo for channel in pair_channels),
                  "store channels wide enough for tapped rows",
                  " ".join(f"{channel / dbu:.2f}" for channel in pair_channels))

    core_width = core[2] - core[0]
    table_x = {part["at"][0] for _, _, part in tables}
    checks.expect(len(table_x) == 1, "branch tables in one column")
    if table_x:
        share = (min(table_x) - core[0]) / core_width
        checks.expect(0.25 <= share <= 0.42, "table column at about a third of the width",
                      f"{100 * share:.0f} %")
    table_height = masters[settings["table_master"]]["size"][1] * dbu
    table_pitch = round(table_height + float(settings["table_gap"]) * dbu)
    stacked = all(tables[index + 1][0] - tables[index][0] == table_pitch
                  for index in range(len(tables) - 1))
    checks.expect(stacked, "branch tables stacked three M4 tracks apart")
    column_middle = (tables[0][0] + tables[-1][0] + table_height) / 2 if tables else 0
    core_middle = (core[1] + core[3]) / 2
    checks.expect(abs(column_middle - core_middle) < 0.1 * (core[3] - core[1]),
                  "table column across the band boundary")
    checks.expect(all(part["orient"] == "FN" for _, _, part in tables),
                  "branch table pins face east")

    boxes = []
    for part in macros.values():
        width, height = masters[part["master"]]["size"]
        boxes.append((part["at"][0] - halo, part["at"][1] - halo,
                      part["at"][0] + width * dbu + halo, part["at"][1] + height * dbu + halo))
    inside = []
    for name, part in design["components"].items():
        if masters[part["master"]]["class"] == "BLOCK" or part["at"] is None:
            continue
        width, height = masters[part["master"]]["size"]
        x0, y0 = part["at"]
        x1, y1 = x0 + width * dbu, y0 + height * dbu
        for box in boxes:
            if x0 < box[2] - 1 and x1 > box[0] + 1 and y0 < box[3] - 1 and y1 > box[1] + 1:
                inside.append(name)
                break
    checks.expect(not inside, "no cell inside a macro keep-out",
                  f"{len(inside)} such as {unescape(inside[0])}" if inside else "")


def check_pins(checks, design, settings):
    dbu = design["dbu"]
    lx, ly, ux, uy = design["die"]
    pins = {unescape(name): pin for name, pin in design["pins"].items()}
    misplaced = []
    for name, pin in pins.items():
        if pin["at"] is None:
            misplaced.append(name + " unplaced")
            continue
        x, y = pin["at"]
        shape = pin["shape"] or (0, 0, 0, 0)
        if name.startswith(EAST_PINS):
            if x + shape[2] != ux:
                misplaced.append(name + " not ending at the east edge")
        elif name.startswith(WEST_PINS):
            if x + shape[0] != lx:
                misplaced.append(name + " not ending at the west edge")
        else:
            misplaced.append(name + " has no side")
    checks.expect(not misplaced, "every pin flush with its west or east edge, none north or south",
                  ", ".join(misplaced[:4]))

    layers = {layer for pin in pins.values() for layer in pin["layers"]}
    checks.expect(layers == {settings["pin_layer"]}, "signal pins on M4", " ".join(sorted(layers)))

    offsets = []
    for index in range(32):
        source = pins.get(f"fwd_in_tdata[{index}]")
        target = pins.get(f"fwd_out_tdata[{index}]")
        if source is None or target is None or source["at"][1] != target["at"][1]:
            offsets.append(index)
    if pins["fwd_in_tvalid"]["at"][1] != pins["fwd_out_tvalid"]["at"][1]:
        offsets.append("tvalid")
    checks.expect(not offsets, "each forward output at its input's offset",
                  "bits " + " ".join(str(bit) for bit in offsets[:8]) if offsets else "")

    middle = (ly + uy) / 2
    track = float(settings["m4_pitch"]) * dbu
    checks.expect(abs(pins["clk"]["at"][1] - middle) <= track,
                  "clk at the middle of the west edge")

    def heights(prefixes):
        return [pin["at"][1] for name, pin in pins.items() if name.startswith(prefixes)]

    forward = heights(NORTH_BAND_PINS)
    feedback = heights(SOUTH_BAND_PINS)
    apb = heights(("apb_",))
    checks.expect(min(forward) > middle, "forward pins in the north band")
    checks.expect(max(feedback) < middle, "feedback pins in the south band")
    checks.expect(max(feedback) < min(apb) and max(apb) < min(forward),
                  "APB pins between the streams")


def threshold_family(master):
    """Master name without its threshold suffix, the same for every twin."""
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)


def check_taps(checks, design, masters, settings):
    dbu = design["dbu"]
    # A tap swapped to another threshold twin is still a tap
    tap_family = threshold_family(settings["tap_master"])
    taps_by_row = defaultdict(list)
    cells_by_row = defaultdict(list)
    for name, part in design["components"].items():
        master = masters[part["master"]]
        if master["class"] == "BLOCK" or part["at"] is None:
            continue
        width = master["size"][0] * dbu
        centre = part["at"][0] + width / 2
        if threshold_family(part["master"]) == tap_family:
            taps_by_row[part["at"][1]].append(centre)
        else:
            cells_by_row[part["at"][1]].append((centre, name))
    far = []
    reach = TAP_REACH_UM * dbu
    for row, cells in cells_by_row.items():
        taps = sorted(taps_by_row.get(row, []))
        for centre, name in cells:
            nearest = min((abs(centre - tap) for tap in taps), default=math.inf)
            if nearest > reach:
                far.append(name)
    checks.expect(not far, "every cell within 30 um of a tap in its row",
                  f"{len(far)} such as {unescape(far[0])}" if far else "")

    bare_rows = [row for row in design["rows"]
                 if not any(row[0] <= tap < row[0] + row[2] * row[3] for tap in taps_by_row.get(row[1], []))]
    checks.expect(not bare_rows, "every row piece holds a tap", f"{len(bare_rows)} without")


def clock_root(net_of_pin, nets, design, masters, pin_name):
    net = net_of_pin.get(pin_name)
    for _ in range(16):
        if net is None:
            return None
        driver = None
        for inst, pin in nets[net]:
            if inst == "PIN":
                return unescape(pin)
            master = masters[design["components"][inst]["master"]]
            if master["pins"].get(pin) == "OUTPUT":
                driver = (inst, master)
        if driver is None:
            return None
        inst, master = driver
        source = "CLK" if "CLK" in master["pins"] else "A"
        net = net_of_pin.get((inst, source))
    return None


def check_scan(checks, design, masters, settings, used_spares=()):
    nets = design["nets"]
    net_of_pin = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of_pin[(inst, pin)] = net
            if inst == "PIN":
                net_of_pin[unescape(pin)] = net
    scan_flops = {name for name, part in design["components"].items()
                  if part["master"].startswith("SDFH") and (not name.startswith(SPARE_PREFIX) or name in used_spares)}
    spare_flops = {name for name, part in design["components"].items()
                   if part["master"].startswith("SDFH") and name.startswith(SPARE_PREFIX)} - scan_flops
    plain_flops = [name for name, part in design["components"].items()
                   if part["master"].startswith(("DFF", "DHL", "DLL"))]
    checks.expect(all(design["components"][name]["master"].startswith("DFFASRHQN") for name in plain_flops)
                  and len(plain_flops) == 4,
                  "only the two reset synchronizers off the chains", f"{len(plain_flops)} plain flops")

    first_stage = settings["sync_first_stage"].strip("{}").replace("*", "")
    chains = {}
    lengths = {}
    broken = []
    visited = set()
    def next_stage(net, chain):
        """The scan flop, spare flop or port that a net feeds, through buffers and inverters."""
        frontier = [net]
        for _ in range(8):
            following = []
            for current in frontier:
                for inst, pin in nets.get(current, []):
                    if inst == "PIN" and unescape(pin) == f"scan_out[{chain}]":
                        return "port"
                    if (inst in scan_flops or inst in spare_flops) and pin == "SI":
                        return inst
                    master = design["components"].get(inst, {}).get("master", "")
                    if pin == "A" and master.startswith(("BUF", "HB", "INV", "CKINVDC")):
                        following.append(net_of_pin.get((inst, "Y")))
            frontier = [item for item in following if item is not None]
        return None

    # The trace walks on through a spare flop, so that an unlisted one shows
    # as a chain fault of its own and not as a cut chain
    for chain in range(CHAIN_COUNT):
        net = net_of_pin.get(f"scan_in[{chain}]")
        members = []
        unlisted = []
        reached_port = False
        while net is not None:
            stage = next_stage(net, chain)
            if stage == "port":
                reached_port = True
                break
            if stage is None or stage in visited:
                break
            visited.add(stage)
            if stage in spare_flops:
                unlisted.append(unescape(stage))
            else:
                members.append(stage)
            net = net_of_pin.get((stage, "QN"))
        if not reached_port:
            broken.append(str(chain))
        elif unlisted:
            broken.append(f"{chain} of {len(members) + len(unlisted)} flops through unlisted spare "
                          + " ".join(unlisted))
        chains[chain] = members
        lengths[chain] = len(members) + len(unlisted)
    checks.expect(not broken, "sixteen chains from scan_in to scan_out",
                  "broken " + ", ".join(broken) if broken else "")

    stitched = sum(len(members) for members in chains.values())
    checks.expect(stitched == len(scan_flops), "every scan flop on a chain",
                  f"{stitched} of {len(scan_flops)}")

    clocks_ok = True
    for chain, members in chains.items():
        expected = "apb_pclk" if chain == APB_CHAIN else "clk"
        for inst in members:
            if clock_root(net_of_pin, nets, design, masters, (inst, "CLK")) != expected:
                clocks_ok = False
                break
    checks.expect(clocks_ok, "chain 15 holds the apb_pclk flops, chains 0 to 14 the clk flops")

    core_lengths = [lengths[chain] for chain in range(CHAIN_COUNT) if chain != APB_CHAIN]
    checks.expect(core_lengths and max(core_lengths) - min(core_lengths) <= 1, "core chains balanced",
                  f"{min(core_lengths, default=0)} to {max(core_lengths, default=0)}")

    bad_ends = [chain for chain, members in chains.items()
                if members and first_stage in unescape(members[-1])]
    checks.expect(not bad_ends, "no chain ends on a synchronizer's first stage",
                  " ".join(map(str, bad_ends)))

    scan_en_net = net_of_pin.get("scan_en")
    fanout = len(nets.get(scan_en_net, [])) - 1
    checks.expect(0 < fanout <= 64, "scan_en buffered into a tree", f"port drives {fanout} pins")


def check_spares(checks, design, masters, core, used_spares=None):
    dbu = design["dbu"]
    spares = {name: part for name, part in design["components"].items() if name.startswith(SPARE_PREFIX)}
    cells = sum(1 for name, part in design["components"].items()
                if masters[part["master"]]["class"] == "CORE" and not part["master"].startswith(("TAPCELL",) + FILL_MASTERS))
    share = len(spares) / max(cells, 1)
    checks.expect(0.008 <= share <= 0.015, "spare cells about 1 % of the cells",
                  f"{len(spares)} of {cells}, {100 * share:.2f} %")

    middle = (core[1] + core[3]) / 2
    north = sum(1 for part in spares.values() if part["at"][1] >= middle)
    checks.expect(0 < north < len(spares), "spare cells in both bands",
                  f"{north} north, {len(spares) - north} south")

    tie_nets = {net for net, connections in design["nets"].items()
                if any(inst.startswith(SPARE_PREFIX) and design["components"][inst]["master"].startswith("TIELO")
                       for inst, _ in connections if inst in design["components"])}
    # An unlisted spare must be untouched, its output included
    loose = []
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst not in spares or inst in (used_spares or ()) or spares[inst]["master"].startswith("TIE"):
                continue
            if pin in ("Y", "QN"):
                if len(connections) > 1:
                    loose.append(f"{inst}/{pin} in use")
            elif pin != "CLK" and net not in tie_nets:
                loose.append(f"{inst}/{pin}")
    checks.expect(not loose, "spare inputs tied low", " ".join(loose[:4]))

    if used_spares is not None:
        check_used_spares(checks, design, masters, spares, used_spares)


def check_used_spares(checks, design, masters, spares, used_spares):
    unknown = sorted(name for name in used_spares if name not in spares)
    checks.expect(used_spares and not unknown, "used spare list names spare cells of the layout",
                  f"{len(used_spares)} listed" + (", unknown " + " ".join(unknown[:4]) if unknown else ""))

    # A spare input left on its tie net still counts as driven, because a
    # constant input can be part of the change (an inverter as a tie-high)
    net_of_pin = {}
    drivers = defaultdict(int)
    loads = defaultdict(int)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of_pin[(inst, pin)] = net
            if inst == "PIN":
                direction = design["pins"].get(pin, {}).get("direction")
                if direction == "INPUT":
                    drivers[net] += 1
                else:
                    loads[net] += 1
            elif masters[design["components"][inst]["master"]]["pins"].get(pin) == "OUTPUT":
                drivers[net] += 1
            else:
                loads[net] += 1
    faults = []
    for name in sorted(name for name in used_spares if name in spares):
        pins = masters[spares[name]["master"]]["pins"]
        for pin, direction in sorted(pins.items()):
            net = net_of_pin.get((name, pin))
            if direction == "INPUT" and net is None:
                faults.append(f"{name}/{pin} unconnected")
            elif direction == "INPUT" and drivers[net] == 0:
                faults.append(f"{name}/{pin} on undriven net {unescape(net)}")
            elif direction == "OUTPUT" and (net is None or loads[net] == 0):
                faults.append(f"{name}/{pin} drives nothing")
    checks.expect(not faults, "used spares driven and driving a load",
                  ", ".join(faults[:6]) + (f" and {len(faults) - 6} more" if len(faults) > 6 else ""))


def check_unread(checks, design, masters):
    """Every cell but taps, macros and spares drives at least one load."""
    load_count = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            load_count[(inst, pin)] = len(connections) - 1
    unread = []
    for name, part in design["components"].items():
        master = masters[part["master"]]
        if master["class"] == "BLOCK" or part["master"].startswith(("TAPCELL", "FILLER", "DECAP")) \
                or name.startswith(SPARE_PREFIX):
            continue
        outputs = [pin for pin, direction in master["pins"].items() if direction == "OUTPUT"]
        if outputs and all(load_count.get((name, pin), 0) == 0 for pin in outputs):
            unread.append(name)
    checks.expect(not unread, "no cell left without a load",
                  f"{len(unread)} such as {unescape(unread[0])}" if unread else "")


def check_vt(checks, design):
    counts = defaultdict(int)
    for part in design["components"].values():
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", part["master"])
        if match and not part["master"].startswith("TAPCELL"):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    share = counts["SL"] / total if total else 1.0
    checks.expect(share <= MAX_SLVT_SHARE, "SLVT at most 28 % of cells", f"{100 * share:.1f} %")


def check_layers(checks, design, settings):
    top = settings["signal_layers"].split("-")[-1]
    checks.expect(int(top.lstrip("M")) <= 7, "signal routing limited to M1 to M7", settings["signal_layers"])
    checks.expect({"M8", "M9"} <= design["special_pin_layers"],
                  "supply pins on M8 and M9", " ".join(sorted(design["special_pin_layers"])))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--used-spares", help="spare cells that a metal change has put to use, one a line")
    arguments = parser.parse_args()

    for path in (arguments.def_file, arguments.config) + ((arguments.used_spares,) if arguments.used_spares else ()):
        if not os.path.isfile(path):
            print(f"FAIL  input missing: {path}")
            return 1
    lef_files = sorted(glob.glob(os.path.join(arguments.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    lef_files += sorted(glob.glob(os.path.join(arguments.lef_dir, "fakeram*.lef")))
    if not lef_files:
        print(f"FAIL  no LEF in {arguments.lef_dir}")
        return 1

    settings = read_settings(arguments.config)
    used_spares = None
    if arguments.used_spares:
        with open(arguments.used_spares) as handle:
            used_spares = {line.split("#", 1)[0].strip() for line in handle} - {""}
    masters = read_lef(lef_files)
    design = read_def(arguments.def_file)
    missing = sorted({part["master"] for part in design["components"].values()} - set(masters))
    if missing or "die" not in design or not design["rows"]:
        print(f"FAIL  DEF unreadable or masters without LEF: {' '.join(missing[:4])}")
        return 1

    checks = Checks()
    core = check_outline(checks, design, masters, settings)
    check_macros(checks, design, masters, settings, core)
    check_pins(checks, design, settings)
    check_taps(checks, design, masters, settings)
    check_scan(checks, design, masters, settings, used_spares or set())
    check_unread(checks, design, masters)
    check_spares(checks, design, masters, core, used_spares)
    check_vt(checks, design)
    check_layers(checks, design, settings)

    print(f"{checks.count - checks.failures} passed, {checks.failures} failed")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
