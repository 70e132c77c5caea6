#!/usr/bin/env python3
# ==============================================================================
# compare_gds_layers.py : two layouts compared layer by layer
# ==============================================================================
"""Compare the flattened top cells of two GDS files on every layer and datatype.

Exit 0 only when every changed layer is one of the allowed ones. A missing or
unreadable file, a layer map without names or nothing to compare fails.

A layer changes where the XOR of its flattened shapes is not empty or where
its texts differ. With --same-counts a changed number of flat shapes is a
change too. With --text-inside, text differences that lie wholly inside the
listed cell boxes are reported as a note and are no change.
"""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

ALLOWED_PURPOSES = ("drawing", "pin", "label")
BOX_GRID_UM = 2.0


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Layer names
# ------------------------------------------------------------------------------

def read_layer_names(paths):
    """Name and purpose of each layer and datatype, the first file naming it first."""
    names = {}
    for path in paths:
        root = ElementTree.parse(path).getroot()
        if root.tag == "layer-properties":
            for properties in root.iter("properties"):
                source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
                words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name") or "").split()
                if source and len(words) >= 2:
                    key = (int(source.group(1)), int(source.group(2)))
                    names.setdefault(key, (words[0], words[1].lower()))
        else:
            mapping = root.findtext(".//lefdef/layer-map") or ""
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", mapping):
                base, _, purpose = name.partition(".")
                names.setdefault((int(layer), int(datatype)), (base, purpose.lower() or "drawing"))
    if not names:
        raise InputError(f"no layer names in {' '.join(paths)}")
    return names


# ------------------------------------------------------------------------------
# Cell boxes for texts
# ------------------------------------------------------------------------------

class CellBoxes:
    """Placed boxes of named cells, found by point on a coarse grid."""

    def __init__(self, path, dbu):
        if not os.path.isfile(path):
            raise InputError(f"missing {path}")
        self.boxes = []
        self.grid = defaultdict(list)
        self.step = round(BOX_GRID_UM / dbu)
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                try:
                    corners = [round(float(value) / dbu) for value in words[-4:]]
                except ValueError:
                    raise InputError(f"unparsed line {number} of {path}: {line.strip()}")
                if len(words) < 5 or corners[0] >= corners[2] or corners[1] >= corners[3]:
                    raise InputError(f"unparsed line {number} of {path}: {line.strip()}")
                index = len(self.boxes)
                self.boxes.append((words[0], " to ".join(words[1:-4]), corners))
                for column in range(corners[0] // self.step, corners[2] // self.step + 1):
                    for row in range(corners[1] // self.step, corners[3] // self.step + 1):
                        self.grid[(column, row)].append(index)
        if not self.boxes:
            raise InputError(f"no cell boxes in {path}")

    def holding(self, x, y):
        """Index of a box that holds the point, its edges included, or None."""
        for index in self.grid.get((x // self.step, y // self.step), ()):
            x0, y0, x1, y1 = self.boxes[index][2]
            if x0 <= x <= x1 and y0 <= y <= y1:
                return index
        return None


def split_texts(texts_a, texts_b, boxes):
    """Text differences outside the boxes, and those inside by box.

    Inside a box, a difference is a copy where the same text stays at the
    same place in both layouts and only its number of copies differs.
    """
    outside = Counter()
    inside = defaultdict(Counter)
    for sign, difference, other in (("-", texts_a - texts_b, texts_b), ("+", texts_b - texts_a, texts_a)):
        for (string, x, y), count in difference.items():
            index = boxes.holding(x, y) if boxes else None
            if index is None:
                outside[(sign, string, x, y)] += count
            else:
                inside[index][(sign, "copy" if other[(string, x, y)] else "text")] += count
    return outside, inside


# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

def read_layout(path):
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as fault:
        raise InputError(f"unreadable {path}: {fault}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def text_layers(layout):
    """Layers on which some cell holds a text, to skip the others."""
    return {index for index in layout.layer_indexes() for cell in layout.each_cell()
            if not cell.shapes(index).is_empty() and any(True for _ in cell.shapes(index).each(db.Shapes.STexts))}


def placements(layout, top):
    """How often each cell is placed in the flattened top cell."""
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if counts.get(index, 0) == 0:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + counts[index] * instance.size()
    return counts


def shape_count(layout, layer, counts):
    """Flat number of polygons, boxes and paths, texts left out.

    Counted from the cells, because a deep region splits large polygons and
    its own count runs high.
    """
    total = 0
    for index, placed in counts.items():
        shapes = layout.cell(index).shapes(layer)
        if placed and not shapes.is_empty():
            total += placed * (shapes.size() - sum(1 for _ in shapes.each(db.Shapes.STexts)))
    return total


def texts(layout, top, layer):
    found = Counter()
    shapes = db.RecursiveShapeIterator(layout, top, layer)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def compare(before, after, store, boxes=None, same_counts=False):
    """Shape and text counts and XOR area of every layer of either layout."""
    (layout_a, top_a), (layout_b, top_b) = before, after
    keys = sorted({(info.layer, info.datatype) for layout in (layout_a, layout_b)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    placed_a = placements(layout_a, top_a)
    placed_b = placements(layout_b, top_b)
    with_texts_a = text_layers(layout_a)
    with_texts_b = text_layers(layout_b)
    # Deep regions keep the cell hierarchy: the whole comparison takes under
    # two minutes and 1 GB, where flat regions took twice as long and 1.8 GB
    rows = []
    for key in keys:
        index_a = layout_a.find_layer(*key)
        index_b = layout_b.find_layer(*key)
        region_a = db.Region(top_a.begin_shapes_rec(index_a), store) if index_a is not None else db.Region()
        region_b = db.Region(top_b.begin_shapes_rec(index_b), store) if index_b is not None else db.Region()
        texts_a = texts(layout_a, top_a, index_a) if index_a in with_texts_a else Counter()
        texts_b = texts(layout_b, top_b, index_b) if index_b in with_texts_b else Counter()
        difference = region_a ^ region_b
        shapes = (shape_count(layout_a, index_a, placed_a) if index_a is not None else 0,
                  shape_count(layout_b, index_b, placed_b) if index_b is not None else 0)
        texts_outside, texts_inside = split_texts(texts_a, texts_b, boxes) if texts_a != texts_b else (Counter(), {})
        polygons_changed = not difference.is_empty() or (same_counts and shapes[0] != shapes[1])
        rows.append({
            "key": key,
            "shapes": shapes,
            "texts": (sum(texts_a.values()), sum(texts_b.values())),
            "xor": difference.area() * layout_a.dbu ** 2,
            "polygons_changed": polygons_changed,
            "texts_outside": texts_outside,
            "texts_inside": texts_inside,
            "changed": polygons_changed or bool(texts_outside),
        })
    return rows


def change_detail(row):
    """Why a layer counts as changed, for the failure line."""
    details = []
    if row["xor"] > 0:
        details.append(f"XOR {row['xor']:.4f} um2")
    if row["shapes"][0] != row["shapes"][1]:
        details.append(f"shapes {row['shapes'][0]} to {row['shapes'][1]}")
    if row["texts_outside"]:
        sign, string, x, y = sorted(row["texts_outside"])[0]
        details.append(f"{sum(row['texts_outside'].values())} texts differ outside the swapped cells, "
                       f"first {sign}{string} at ({x}, {y})")
    return ", ".join(details)


def text_note(row, boxes, label):
    """One line on the texts that differ inside listed cells, by master."""
    totals = Counter()
    for counts in row["texts_inside"].values():
        totals.update(counts)
    removed = totals[("-", "copy")] + totals[("-", "text")]
    added = totals[("+", "copy")] + totals[("+", "text")]
    copies = totals[("-", "copy")] + totals[("+", "copy")]
    cells = Counter(boxes.boxes[index][1] for index in row["texts_inside"])
    listed = ", ".join(f"{name} {count}" for name, count in sorted(cells.items()))
    return (f"NOTE  {row['key'][0]}/{row['key'][1]} {label}: {removed} texts removed and {added} added, "
            f"{copies} of them copies of a text kept at its place, all inside "
            f"{len(row['texts_inside'])} swapped cells ({listed})")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the released layout")
    parser.add_argument("--after", required=True, help="GDS of the changed layout")
    parser.add_argument("--layers", action="append", required=True,
                        help="layer properties (.lyp) or technology (.lyt) of the kit, naming the layers")
    parser.add_argument("--allow", nargs="+", default=[], help="layer names that may change")
    parser.add_argument("--report", required=True, help="list of changed layers")
    parser.add_argument("--same-counts", action="store_true",
                        help="a changed number of flat shapes changes the layer")
    parser.add_argument("--text-inside",
                        help="cell boxes (name, masters, x0 y0 x1 y1 in um, one a line) "
                             "inside which text differences are only noted")
    args = parser.parse_args()

    start = time.time()
    try:
        names = read_layer_names(args.layers)
        before = read_layout(args.before)
        after = read_layout(args.after)
        if before[1].name != after[1].name:
            raise InputError(f"top cells differ: {before[1].name} and {after[1].name}")
        if abs(before[0].dbu - after[0].dbu) > 1e-12:
            raise InputError(f"database units differ: {before[0].dbu} and {after[0].dbu}")
        boxes = CellBoxes(args.text_inside, before[0].dbu) if args.text_inside else None
        store = db.DeepShapeStore()
        rows = compare(before, after, store, boxes, args.same_counts)
    except (InputError, OSError, ElementTree.ParseError) as fault:
        print(f"FAIL  input unreadable: {fault}")
        return 1

    # Table
    print(f"{'layer':<9} {'name':<16} {'shapes before':>14} {'shapes after':>13} "
          f"{'texts before':>13} {'texts after':>12} {'XOR um2':>10}  result")
    outside = []
    changed = []
    notes = []
    for row in rows:
        name, purpose = names.get(row["key"], ("unnamed", ""))
        label = f"{name} {purpose}".strip()
        allowed = name in args.allow and purpose in ALLOWED_PURPOSES
        if row["texts_inside"]:
            notes.append(text_note(row, boxes, label))
        if not row["changed"]:
            result = "texts in swapped cells" if row["texts_inside"] else "same"
        elif allowed:
            result = "changed"
        else:
            result = "CHANGED outside the allowed layers"
            outside.append(row)
        if row["changed"]:
            changed.append((row, label))
        layer = f"{row['key'][0]}/{row['key'][1]}"
        print(f"{layer:<9} {label:<16} {row['shapes'][0]:>14} {row['shapes'][1]:>13} "
              f"{row['texts'][0]:>13} {row['texts'][1]:>12} {row['xor']:>10.4f}  {result}")

    compared = sum(1 for row in rows if any(row["shapes"]) or any(row["texts"]))
    with open(args.report, "w") as handle:
        handle.write(f"# layers changed from {args.before} to {args.after}\n")
        for row, label in changed:
            handle.write(f"{row['key'][0]}/{row['key'][1]}  {label}  XOR {row['xor']:.4f} um2  "
                         f"shapes {row['shapes'][0]} to {row['shapes'][1]}  "
                         f"texts {row['texts'][0]} to {row['texts'][1]}\n")
        if not changed:
            handle.write("# none\n")
        for note in notes:
            handle.write(note + "\n")

    print()
    print(f"{len(rows)} layers, {compared} holding shapes, {len(changed)} changed, "
          f"in {time.time() - start:.0f} s")
    for note in notes:
        print(note)
    if not compared:
        print("FAIL  no shapes to compare")
        return 1
    for row in outside:
        name, purpose = names.get(row["key"], ("unnamed", ""))
        detail = f"  ({change_detail(row)})" if args.same_counts or args.text_inside else ""
        print(f"FAIL  {row['key'][0]}/{row['key'][1]} {name} {purpose} changed, "
              f"outside {' '.join(args.allow) or 'no allowed layers'}".rstrip() + detail)
    if outside:
        return 1
    print(f"PASS  changed layers within {' '.join(args.allow) or 'no allowed layers'}: "
          f"{' '.join(label for _, label in changed) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
