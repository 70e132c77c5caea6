#!/usr/bin/env python3
# ==============================================================================
# gds.py : GDS of the routed block from DEF and cell GDS
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--empty", action="append", default=[], help="cells left without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF reader
    technology = db.Technology()
    technology.load(args.layers)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False

    # Top-level pin labels go on the pin datatype, as in the cell library
    mapping = re.sub(r"(M\d\.LABEL : \d+)/2\b", r"\1/251", lefdef.layer_map.to_string())
    lefdef.layer_map = db.LayerMap.from_string(mapping)
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds.py: no cell {args.top} in {args.def_file}")

    # Cell views from the kit
    masters = {}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            masters[cell.name] = cell
    for cell in masters.values():
        cell.clear()
    for gds_file in args.gds:
        layout.read(gds_file)

    unfilled = []
    for name, cell in masters.items():
        if cell.is_empty() and not any(name.startswith(prefix) for prefix in args.empty):
            unfilled.append(name)
    if unfilled:
        sys.exit(f"gds.py: no layout for {len(unfilled)} cells, first {sorted(unfilled)[:5]}")

    # Only the block and what it places
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    writing = db.SaveLayoutOptions()
    writing.gds2_write_timestamps = False
    result.write(args.out, writing)

    empty = sorted(name for name in masters if masters[name].is_empty())
    print(f"gds.py: wrote {args.out}, {len(masters)} cell views, empty: {', '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()
