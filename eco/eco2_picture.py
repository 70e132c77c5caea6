#!/usr/bin/env python3
# ==============================================================================
# eco2_picture.py : threshold map of the placed cells
# ==============================================================================
"""Draw every standard cell of a DEF in the colour of its threshold.

SLVT is red, LVT yellow and RVT blue; fill, decap and tap cells are left
out, and the macros are outlined. Needs KLayout's Python module.
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {"SL": 0xe02020, "L": 0xf0c020, "R": 0x3060c0}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    units = None
    components = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    components.append((match.group(2), int(match.group(3)), int(match.group(4)),
                                       match.group(5)))
    if not units or not components:
        raise ValueError(f"{path}: no units or no components")
    return units, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=2400)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, components = read_components(args.def_path)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("threshold_map")
    layers = {vt: layout.layer(number, 0) for number, vt in enumerate(("SL", "L", "R", "macro"), 1)}
    counts = dict.fromkeys(layers, 0)
    for master, x, y, orient in components:
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + int(round(width * units)), y + int(round(height * units)))
        found = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        kind = found.group(1) if found else "macro"
        top.shapes(layers[kind]).insert(box)
        counts[kind] += 1

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for kind, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        colour = COLOURS.get(kind, 0xffffff)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if kind == "macro" else 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * top.bbox().height() / top.bbox().width()) + 20
    view.save_image(args.png, args.width, height)
    print(f"{args.png}: SLVT {counts['SL']}, LVT {counts['L']}, RVT {counts['R']}, "
          f"macros {counts['macro']}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as fault:
        print(f"FAIL  {fault}")
        sys.exit(1)
