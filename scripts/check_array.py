#!/usr/bin/env python3
# ==============================================================================
# check_array.py : LEF abstract against the GDS for the column
# ==============================================================================

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

WEST_PINS = ("fwd_in_", "fb_in_", "apb_", "clk", "rst_n", "scan_en", "test_mode", "scan_in")
EAST_PINS = ("fwd_out_", "scan_out")
PIN_LAYER = "M4"
SUPPLY_LAYERS = ("M8", "M9")
BLOCKED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SITE = "asap7sc7p5t"
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
DEF_ORIENTS = {"N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
               "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M135, "FE": db.DTrans.M45}


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF readers
# ------------------------------------------------------------------------------

class Statements:
    def __init__(self, path):
        with open(path) as handle:
            text = "\n".join(line.split("#", 1)[0] for line in handle)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.path = path

    def done(self):
        return self.position >= len(self.tokens)

    def next(self, bare_end=False):
        """One statement up to its ';', or a block opener or END line.

        A PORT or OBS ends on a bare END, every other block on END and its name.
        """
        if self.done():
            raise InputError(f"{self.path}: ends inside a statement")
        first = self.tokens[self.position]
        self.position += 1
        if first == "END" and bare_end:
            return [first], False
        if first in ("PORT", "OBS", "UNITS"):
            return [first], False
        if first in ("END", "MACRO", "PIN"):
            if self.done():
                raise InputError(f"{self.path}: ends after {first}")
            self.position += 1
            return [first, self.tokens[self.position - 1]], False
        words = [first]
        while not self.done():
            token = self.tokens[self.position]
            self.position += 1
            if token == ";":
                return words, True
            words.append(token)
        raise InputError(f"{self.path}: ends inside a statement")


def lef_box(words, path):
    numbers = words[2:] if words[:1] == ["MASK"] else words
    if len(numbers) != 4:
        raise InputError(f"{path}: unreadable RECT {' '.join(words)}")
    x1, y1, x2, y2 = (float(value) for value in numbers)
    return db.DBox(x1, y1, x2, y2)


def lef_polygon(words, path):
    if words[:1] == ["MASK"]:
        words = words[2:]
    if len(words) < 6 or len(words) % 2:
        raise InputError(f"{path}: unreadable POLYGON {' '.join(words)}")
    points = [db.DPoint(float(words[index]), float(words[index + 1])) for index in range(0, len(words), 2)]
    return db.DPolygon(points)


def read_shapes(statements, shapes, context):
    """LAYER, RECT and POLYGON statements up to the END of a PORT or OBS."""
    layer = None
    while True:
        words, closed = statements.next(bare_end=True)
        keyword = words[0]
        if words == ["END"]:
            return
        if not closed:
            raise InputError(f"{statements.path}: unexpected '{' '.join(words)}' in {context}")
        if keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise InputError(f"{statements.path}: shape before LAYER in {context}")
            if keyword == "RECT":
                shapes.append((layer, db.DPolygon(lef_box(words[1:], statements.path))))
            else:
                shapes.append((layer, lef_polygon(words[1:], statements.path)))
        elif keyword != "CLASS":
            raise InputError(f"{statements.path}: unexpected '{' '.join(words)}' in {context}")


def read_abstract(path):
    statements = Statements(path)
    macros = {}
    while not statements.done():
        words, closed = statements.next()
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") and closed:
            continue
        if keyword == "UNITS":
            while words != ["END", "UNITS"]:
                words, closed = statements.next()
                if words and words[0] not in ("DATABASE", "END"):
                    raise InputError(f"{path}: unexpected '{' '.join(words)}' in UNITS")
            continue
        if words == ["END", "LIBRARY"]:
            break
        if keyword != "MACRO" or closed:
            raise InputError(f"{path}: unexpected '{' '.join(words)}'")
        macros[words[1]] = read_macro(statements, words[1])
    if not macros:
        raise InputError(f"{path}: no MACRO")
    return macros


def read_macro(statements, name):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obs": []}
    while True:
        words, closed = statements.next()
        keyword = words[0]
        if words == ["END", name]:
            break
        if keyword == "SIZE" and closed and len(words) == 4 and words[2] == "BY":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN" and closed:
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ") and closed:
            continue
        elif keyword == "PIN" and not closed:
            macro["pins"][words[1]] = read_pin(statements, words[1])
        elif words == ["OBS"]:
            read_shapes(statements, macro["obs"], f"OBS of {name}")
        else:
            raise InputError(f"{statements.path}: unexpected '{' '.join(words)}' in MACRO {name}")
    if macro["size"] is None:
        raise InputError(f"{statements.path}: MACRO {name} has no SIZE")
    return macro


def read_pin(statements, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        words, closed = statements.next()
        keyword = words[0]
        if words == ["END", name]:
            return pin
        if keyword == "DIRECTION" and closed:
            pin["direction"] = words[1]
        elif keyword == "USE" and closed:
            pin["use"] = words[1]
        elif (keyword in ("SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")
              or keyword.startswith("ANTENNA")) and closed:
            continue
        elif words == ["PORT"]:
            read_shapes(statements, pin["shapes"], f"PIN {name}")
        else:
            raise InputError(f"{statements.path}: unexpected '{' '.join(words)}' in PIN {name}")


def read_pitches(path):
    """Routing pitch of each layer of the technology LEF, the larger if two."""
    with open(path) as handle:
        text = re.sub(r'"[^"]*"', '""', handle.read())
    pitches = {}
    layer = None
    for line in text.splitlines():
        words = line.split("#", 1)[0].replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"] and layer is not None and words[1:] == [layer]:
            layer = None
        elif words[:1] == ["PITCH"] and layer is not None:
            pitches[layer] = max(float(value) for value in words[1:])
    if not pitches:
        raise InputError(f"{path}: no layer pitch")
    return pitches


def read_site(path, name):
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if words == ["SITE", name]:
                inside = True
            elif inside and words[:1] == ["SIZE"] and len(words) == 4:
                return float(words[1]), float(words[3])
            elif inside and words == ["END", name]:
                break
    raise InputError(f"{path}: no size of site {name}")


# ------------------------------------------------------------------------------
# DEF reader
# ------------------------------------------------------------------------------

def read_def(path):
    """Die area and pin shapes in microns, up to the end of the PINS section."""
    units = None
    die = None
    pins = {}
    statement = []
    section = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise InputError(f"{path}: the die area is not a rectangle")
                die = numbers
            elif words[0] == "PINS":
                section = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif section:
                statement.extend(words)
                if words[-1] == ";":
                    name, shapes = def_pin(statement, path)
                    pins[name] = shapes
                    statement = []
    if units is None or die is None or not pins:
        raise InputError(f"{path}: no UNITS, DIEAREA or PINS")
    scale = 1.0 / units
    outline = db.DBox(die[0] * scale, die[1] * scale, die[2] * scale, die[3] * scale)
    pins = {name: [(layer, shape * scale) for layer, shape in shapes] for name, shapes in pins.items()}
    return outline, pins


def def_pin(words, path):
    if words[0] != "-":
        raise InputError(f"{path}: unreadable pin '{' '.join(words[:6])}'")
    name = words[1]
    ports = [[]]
    placements = [None]
    index = 2
    while index < len(words) and words[index] != ";":
        if words[index] != "+":
            raise InputError(f"{path}: unreadable pin {name} at '{words[index]}'")
        keyword = words[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            if ports[-1] or placements[-1]:
                ports.append([])
                placements.append(None)
        elif keyword == "LAYER":
            layer = words[index]
            index += 1
            while words[index] != "(":
                index += 2
            x1, y1, x2, y2 = (int(words[index + offset]) for offset in (1, 2, 5, 6))
            ports[-1].append((layer, db.DPolygon(db.DBox(x1, y1, x2, y2))))
            index += 8
        elif keyword in ("FIXED", "PLACED", "COVER"):
            placements[-1] = (int(words[index + 1]), int(words[index + 2]), words[index + 4])
            index += 5
        else:
            raise InputError(f"{path}: pin {name} has '+ {keyword}'")
    shapes = []
    for port, placement in zip(ports, placements):
        if placement is None or placement[2] not in DEF_ORIENTS:
            raise InputError(f"{path}: pin {name} is not placed")
        moved = db.DTrans(db.DVector(placement[0], placement[1])) * DEF_ORIENTS[placement[2]]
        shapes.extend((layer, shape.transformed(moved)) for layer, shape in port)
    return name, shapes


# ------------------------------------------------------------------------------
# GDS reader
# ------------------------------------------------------------------------------

def read_layer_map(path):
    """GDS layer of each LEF/DEF layer and purpose, and the outline layer."""
    root = ElementTree.parse(path).getroot()
    mapping = root.findtext(".//lefdef/layer-map") or ""
    layers = {name: (int(layer), int(datatype))
              for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", mapping)}
    outline = root.findtext(".//lefdef/cell-outline-layer")
    if not layers or outline not in layers:
        raise InputError(f"{path}: no layer map or outline layer")
    return layers, layers[outline]


class Layout:
    def __init__(self, path, name, layer_map, outline_layer):
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1 or tops[0].name != name:
            raise InputError(f"{path}: top cell is not {name} alone")
        self.top = tops[0]
        self.dbu = self.layout.dbu
        self.layer_map = layer_map
        self.outline_layer = outline_layer

    def index(self, gds_layer):
        found = self.layout.find_layer(*gds_layer)
        if found is None:
            return self.layout.layer(*gds_layer)
        return found

    def layer(self, name):
        if name not in self.layer_map:
            raise InputError(f"layer map has no {name}")
        return self.index(self.layer_map[name])

    def outline(self):
        return [shape.dbox for shape in self.top.shapes(self.index(self.outline_layer)).each() if shape.is_box()]

    def covers(self, name, polygon):
        """Whether the drawn metal of the layer covers the polygon."""
        nearby = self.top.begin_shapes_rec_touching(self.layer(name), polygon.bbox())
        return (db.Region(polygon) - db.Region(nearby)).is_empty()

    def pins(self, name):
        """Pin boxes of the top cell by net, and labels, on one metal.

        gds.py moves the top-level labels onto the pin datatype, so labels are
        taken from both the pin and the label layer.
        """
        boxes = {}
        labels = {}
        for purpose in (".PIN", ".LABEL"):
            if name + purpose not in self.layer_map:
                continue
            for shape in self.top.shapes(self.layer(name + purpose)).each():
                if shape.is_text():
                    labels.setdefault(shape.text_string, []).append(shape.text.trans.disp)
                elif shape.is_box() and purpose == ".PIN":
                    boxes.setdefault(str(shape.property(1)), []).append(shape.box)
        return boxes, labels


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Checks:
    def __init__(self):
        self.count = 0
        self.failures = 0

    def expect(self, condition, label, detail=""):
        self.count += 1
        if not condition:
            self.failures += 1
        status = "PASS" if condition else "FAIL"
        print(f"{status}  {label}{'  (' + detail + ')' if detail else ''}")

    @staticmethod
    def note(text):
        print(f"note  {text}")


def to_units(value, dbu, what):
    units = round(value / dbu)
    if abs(units * dbu - value) > dbu * 1e-3:
        raise InputError(f"{what} {value} is off the {dbu} um grid")
    return units


def to_polygon(shape, dbu, what):
    for point in shape.each_point_hull():
        to_units(point.x, dbu, what)
        to_units(point.y, dbu, what)
    return shape.to_itype(dbu)


def edge_of(name):
    if name.startswith(EAST_PINS):
        return "east"
    if name.startswith(WEST_PINS):
        return "west"
    return None


def microns(units, dbu):
    return f"{units * dbu:.3f}"


def check_outline(checks, macro, layout, def_outline, site):
    dbu = layout.dbu
    width, height = (to_units(value, dbu, "SIZE") for value in macro["size"])
    gds_boxes = layout.outline()
    gds_text = " ".join(f"{box.width():.3f} x {box.height():.3f} at {box.left:.3f},{box.bottom:.3f}"
                        for box in gds_boxes) or "none"
    gds_match = len(gds_boxes) == 1 and gds_boxes[0].to_itype(dbu) == db.Box(0, 0, width, height)
    def_match = def_outline.to_itype(dbu) == db.Box(0, 0, width, height)
    checks.expect(macro["origin"] == (0.0, 0.0) and gds_match and def_match,
                  "outline: LEF SIZE is the GDS outline and the DEF die area",
                  f"LEF {microns(width, dbu)} x {microns(height, dbu)}, GDS {gds_text}, "
                  f"DEF {def_outline.width():.3f} x {def_outline.height():.3f}")
    site_width, site_height = (to_units(value, dbu, "site size") for value in site)
    checks.expect(width % site_width == 0 and height % site_height == 0,
                  f"outline: on the {SITE} site grid",
                  f"{width / site_width:g} x {height / site_height:g} sites of "
                  f"{microns(site_width, dbu)} x {microns(site_height, dbu)}")
    return db.Box(0, 0, width, height)


def check_ports(checks, macro, layout, def_pins, outline):
    dbu = layout.dbu
    lef_ports = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    def_ports = {name for name, shapes in def_pins.items() if name not in macro["pins"]
                 or macro["pins"][name]["use"] not in ("POWER", "GROUND")}
    gds_boxes, gds_labels = layout.pins(PIN_LAYER)
    missing_def = sorted(def_ports - set(lef_ports))
    missing_lef = sorted(set(lef_ports) - def_ports)
    unlabelled = sorted(set(lef_ports) - set(gds_labels))
    checks.expect(bool(lef_ports) and not missing_def and not missing_lef and not unlabelled,
                  "ports: LEF signal pins are the DEF pins and the GDS labels",
                  f"{len(lef_ports)} LEF, {len(def_ports)} DEF, {len(gds_labels)} GDS labels on {PIN_LAYER}"
                  + "".join(f", {what} {names[0]}" for what, names in
                            (("not in LEF", missing_def), ("not in DEF", missing_lef),
                             ("no GDS label", unlabelled)) if names))

    spans = {}
    bare = []
    for name in sorted(lef_ports):
        shapes = lef_ports[name]["shapes"]
        layers = sorted({layer for layer, _ in shapes})
        polygons = [to_polygon(shape, dbu, f"pin {name}") for _, shape in shapes]
        region = db.Region(polygons)
        extent = region.bbox()
        problems = []
        if layers != [PIN_LAYER]:
            problems.append(f"layers {' '.join(layers) or 'none'}")
        edge = edge_of(name)
        if edge is None:
            problems.append("no edge rule for this port")
        else:
            edge_x = outline.left if edge == "west" else outline.right
            if not extent.left <= edge_x <= extent.right:
                problems.append(f"does not reach the {edge} edge")
        if not (outline.bottom < extent.bottom and extent.top < outline.top):
            problems.append("reaches the north or south edge")
        gds_region = db.Region(gds_boxes.get(name, []))
        if gds_region.is_empty() or not (gds_region ^ region).is_empty():
            problems.append("GDS pin shape differs")
        labels = [point for point in gds_labels.get(name, []) if extent.contains(point)]
        if not labels:
            problems.append("no GDS label on the pin")
        if not all(layout.covers(PIN_LAYER, polygon) for polygon in polygons):
            bare.append(name)
        def_region = db.Region([to_polygon(shape, dbu, f"DEF pin {name}")
                                for layer, shape in def_pins.get(name, []) if layer == PIN_LAYER])
        if def_region.is_empty() or not (def_region ^ region).is_empty():
            problems.append("DEF pin differs")
        spans[name] = (extent.bottom, extent.top)
        checks.expect(not problems, f"port {name}",
                      f"{' '.join(layers)} {edge or '-'}, y {microns(extent.bottom, dbu)} to "
                      f"{microns(extent.top, dbu)}" + "".join(f", {problem}" for problem in problems))

    # A pin without a wire, such as an unread input, has only its pin shape
    if bare:
        checks.note(f"no drawn {PIN_LAYER} under the GDS pin of {' '.join(bare)}")
    return lef_ports, spans


def check_pairs(checks, spans, dbu):
    """An output bit leaves at the height of the input bit of the same name.

    Both streams carry I in [15:0] and Q in [31:16], so the pair is the bit of
    the same index, and fwd_out_tvalid pairs with fwd_in_tvalid.
    """
    inputs = {name[len("fwd_in_"):] for name in spans if name.startswith("fwd_in_")}
    outputs = {name[len("fwd_out_"):] for name in spans if name.startswith("fwd_out_")}
    if not inputs or not outputs:
        checks.expect(False, "pairs: forward pins", f"{len(inputs)} fwd_in_, {len(outputs)} fwd_out_")
    for suffix in sorted(inputs | outputs):
        source = "fwd_in_" + suffix
        target = "fwd_out_" + suffix
        if source not in spans or target not in spans:
            checks.expect(False, f"pair {target}", f"no {source if source not in spans else target}")
            continue
        low, high = spans[target]
        checks.expect(spans[source] == spans[target], f"pair {target} at {source}",
                      f"y {microns(low, dbu)} to {microns(high, dbu)} against "
                      f"{microns(spans[source][0], dbu)} to {microns(spans[source][1], dbu)}")


def check_supply(checks, macro, layout, def_pins):
    dbu = layout.dbu
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    checks.expect(len(supplies) >= 2 and all(any(layer == target for layer, _ in pin["shapes"])
                                              for pin in supplies.values() for target in SUPPLY_LAYERS)
                  and all(layer in SUPPLY_LAYERS for pin in supplies.values() for layer, _ in pin["shapes"]),
                  "supply: power and ground pins on M8 and M9 only",
                  ", ".join(f"{name} on {' '.join(sorted({layer for layer, _ in pin['shapes']}))}"
                            for name, pin in sorted(supplies.items())) or "none")
    for layer in SUPPLY_LAYERS:
        gds_boxes, _ = layout.pins(layer)
        for name in sorted(supplies):
            rectangles = [to_polygon(shape, dbu, f"pin {name}")
                          for shape_layer, shape in supplies[name]["shapes"] if shape_layer == layer]
            uncovered = [polygon for polygon in rectangles if not layout.covers(layer, polygon)]
            lef_region = db.Region(rectangles)
            gds_region = db.Region(gds_boxes.get(name, []))
            def_region = db.Region([to_polygon(shape, dbu, f"DEF pin {name}")
                                    for shape_layer, shape in def_pins.get(name, []) if shape_layer == layer])
            problems = []
            if not rectangles:
                problems.append("no pin shape")
            if uncovered:
                box = uncovered[0].bbox()
                problems.append(f"{len(uncovered)} not on GDS metal, first at "
                                f"{microns(box.left, dbu)},{microns(box.bottom, dbu)}")
            if not (gds_region ^ lef_region).is_empty():
                problems.append("GDS pin boxes differ")
            if not (def_region ^ lef_region).is_empty():
                problems.append("DEF pin shapes differ")
            checks.expect(not problems, f"supply {name} {layer}",
                          f"{len(rectangles)} straps" + "".join(f", {problem}" for problem in problems))
    return supplies


def check_blockages(checks, macro, layout, outline, pitches):
    dbu = layout.dbu
    for layer in BLOCKED_LAYERS:
        blocked = db.Region([to_polygon(shape, dbu, f"OBS {layer}")
                             for shape_layer, shape in macro["obs"] if shape_layer == layer])
        open_area = db.Region(outline) - blocked

        # Holes are allowed for pin access, within one track pitch of a pin
        if layer not in pitches:
            raise InputError(f"technology LEF has no pitch of {layer}")
        reach = to_units(pitches[layer], dbu, f"{layer} pitch")
        access = db.Region([to_polygon(shape, dbu, "pin") for pin in macro["pins"].values()
                            for shape_layer, shape in pin["shapes"] if shape_layer == layer]).sized(reach)
        left_open = (open_area - access).merged()
        detail = "whole outline" if open_area.is_empty() else \
            f"{open_area.area() * dbu * dbu:.3f} um2 open for pin access"
        if not left_open.is_empty():
            box = left_open.bbox()
            detail = (f"{left_open.area() * dbu * dbu:.3f} um2 open, within "
                      f"{microns(box.left, dbu)},{microns(box.bottom, dbu)} "
                      f"{microns(box.right, dbu)},{microns(box.top, dbu)}")
        checks.expect(left_open.is_empty(), f"obstruction {layer}", detail)


# ------------------------------------------------------------------------------
# Notes on the column
# ------------------------------------------------------------------------------

def note_extents(checks, macro, lef_ports, supplies, outline, dbu):
    beyond = {"west": 0, "east": 0}
    count = 0
    for pin in lef_ports.values():
        extent = db.Region([to_polygon(shape, dbu, "pin") for _, shape in pin["shapes"]]).bbox()
        west = outline.left - extent.left
        east = extent.right - outline.right
        if west > 0 or east > 0:
            count += 1
        beyond["west"] = max(beyond["west"], west)
        beyond["east"] = max(beyond["east"], east)
    if count:
        checks.note(f"{count} signal pins reach beyond the outline, up to "
                    f"{microns(beyond['west'], dbu)} um west and {microns(beyond['east'], dbu)} um east")

    obs_extent = db.Region([to_polygon(shape, dbu, "OBS") for _, shape in macro["obs"]]).bbox()
    if not outline.contains(obs_extent.p1) or not outline.contains(obs_extent.p2):
        checks.note(f"OBS spans x {microns(obs_extent.left, dbu)} to {microns(obs_extent.right, dbu)} and "
                    f"y {microns(obs_extent.bottom, dbu)} to {microns(obs_extent.top, dbu)}, beyond the outline")
    obs_layers = sorted({layer for layer, _ in macro["obs"]} - set(BLOCKED_LAYERS))
    if obs_layers:
        checks.note(f"OBS also on {' '.join(obs_layers)}")

    # Straps that the top joins at the edges
    for layer, first, second in (("M9", "north", "south"), ("M8", "west", "east")):
        region = db.Region([to_polygon(shape, dbu, "pin") for pin in supplies.values()
                            for shape_layer, shape in pin["shapes"] if shape_layer == layer])
        if region.is_empty():
            continue
        extent = region.bbox()
        gaps = {"north": outline.top - extent.top, "south": extent.bottom - outline.bottom,
                "west": extent.left - outline.left, "east": outline.right - extent.right}
        if gaps[first] > 0 or gaps[second] > 0:
            checks.note(f"{layer} supply pins stop {microns(gaps[first], dbu)} um short of the {first} edge "
                        f"and {microns(gaps[second], dbu)} um short of the {second} edge")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="LEF abstract of the block")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--site-lef", required=True, help="cell LEF that defines the placement site")
    parser.add_argument("--layers", required=True, help="technology file (.lyt) with the GDS layer map")
    parser.add_argument("--top", default="pensford_dpd")
    args = parser.parse_args()

    for path in (args.lef, args.gds, args.def_file, args.tech_lef, args.site_lef, args.layers):
        if not os.path.isfile(path):
            print(f"FAIL  input missing: {path}")
            return 1

    try:
        macros = read_abstract(args.lef)
        if args.top not in macros:
            raise InputError(f"{args.lef}: no MACRO {args.top}")
        macro = macros[args.top]
        pitches = read_pitches(args.tech_lef)
        site = read_site(args.site_lef, SITE)
        def_outline, def_pins = read_def(args.def_file)
        layer_map, outline_layer = read_layer_map(args.layers)
        layout = Layout(args.gds, args.top, layer_map, outline_layer)

        checks = Checks()
        outline = check_outline(checks, macro, layout, def_outline, site)
        lef_ports, spans = check_ports(checks, macro, layout, def_pins, outline)
        check_pairs(checks, spans, layout.dbu)
        supplies = check_supply(checks, macro, layout, def_pins)
        check_blockages(checks, macro, layout, outline, pitches)
        note_extents(checks, macro, lef_ports, supplies, outline, layout.dbu)
    except (InputError, OSError, ValueError, IndexError, ElementTree.ParseError) as fault:
        print(f"FAIL  input unreadable: {fault}")
        return 1

    if checks.failures:
        print(f"FAIL  {checks.failures} of {checks.count} items failed")
        return 1
    print(f"PASS  all {checks.count} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
