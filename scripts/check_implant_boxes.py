#!/usr/bin/env python3
# ==============================================================================
# check_implant_boxes.py : implant changes held inside the resized cells
# ==============================================================================
"""Compare the flattened top cells of two GDS files on the given implant
layers and fail where their XOR reaches outside the placed boxes of the
resized cells. The box list is the one that check_footprint.py writes.
A missing file, an unparsed box line or an empty box list fails.
"""

import argparse
import sys

import klayout.db as db


def read_boxes(path):
    boxes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            try:
                x0, y0, x1, y1 = (float(value) for value in words[-4:])
            except ValueError:
                sys.exit(f"check_implant_boxes: unparsed line {number} of {path}")
            if len(words) < 5 or x0 >= x1 or y0 >= y1:
                sys.exit(f"check_implant_boxes: unparsed line {number} of {path}")
            boxes.append((words[0], db.DBox(x0, y0, x1, y1)))
    if not boxes:
        sys.exit(f"check_implant_boxes: no cell boxes in {path}")
    return boxes


def flat_region(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--cells", required=True, help="resized cells with their placed boxes in um")
    parser.add_argument("--layers", nargs="+", required=True, help="LAYER/DATATYPE of each implant")
    args = parser.parse_args()

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as fault:
            sys.exit(f"check_implant_boxes: {fault}")
        layouts.append(layout)
    if layouts[0].dbu != layouts[1].dbu:
        sys.exit("check_implant_boxes: the layouts differ in database unit")
    dbu = layouts[0].dbu

    boxes = read_boxes(args.cells)
    inside = db.Region()
    for _, box in boxes:
        inside.insert(box.to_itype(dbu))
    inside.merge()

    failed = 0
    for item in args.layers:
        layer, datatype = (int(value) for value in item.split("/"))
        before = flat_region(layouts[0], layer, datatype)
        after = flat_region(layouts[1], layer, datatype)
        changed = before ^ after
        outside = changed - inside
        touched = sum(1 for _, box in boxes if not (changed & db.Region(box.to_itype(dbu))).is_empty())
        area = changed.area() * dbu * dbu
        if outside.is_empty():
            print(f"PASS  {item} changed only inside the swapped cells  "
                  f"(XOR {area:.4f} um2 in {touched} of {len(boxes)} cells)")
        else:
            first = outside.bbox().to_dtype(dbu)
            print(f"FAIL  {item} changed outside the swapped cells  "
                  f"({outside.area() * dbu * dbu:.4f} um2 outside, first at ({first.left:.3f}, {first.bottom:.3f}))")
            failed += 1
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
