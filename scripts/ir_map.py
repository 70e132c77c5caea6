#!/usr/bin/env python3
# ==============================================================================
# ir_map.py : maps of static drop and power density
# ==============================================================================

import argparse
import csv
import json
import struct
import sys
import zlib

import numpy as np

SCALE = 4          # pixels per bin
BIN_UM = 2.0


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colours(values, top):
    """Dark blue at 0, through green and yellow, to red at top; grey where empty."""
    stops = np.array([[20, 30, 110], [30, 150, 200], [60, 190, 80], [240, 220, 40], [220, 30, 30]], float)
    share = np.nan_to_num(np.clip(values / top, 0.0, 1.0)) * (len(stops) - 1)
    low = np.floor(share).astype(int).clip(0, len(stops) - 2)
    part = (share - low)[..., None]
    rgb = stops[low] * (1 - part) + stops[low + 1] * part
    rgb[np.isnan(values)] = (235, 235, 235)
    return rgb


def picture(grid, top, path):
    rgb = colours(grid, top)
    rgb = np.repeat(np.repeat(rgb[::-1], SCALE, axis=0), SCALE, axis=1)
    # Scale bar along the bottom edge, 0 to the top value
    bar = np.linspace(0.0, top, rgb.shape[1])[None, :].repeat(3 * SCALE, axis=0)
    write_png(path, np.concatenate([rgb, np.full((SCALE, rgb.shape[1], 3), 255.0), colours(bar, top)]))


def read_power(path):
    watts = {}
    if path.endswith(".json"):
        with open(path) as handle:
            for item in json.load(handle)["instances"]:
                watts[item["name"].replace("\\", "")] = float(item["total"])
    else:
        with open(path) as handle:
            for name, value in csv.reader(handle):
                watts[name.replace("\\", "")] = float(value)
    if not watts:
        sys.exit(f"ir_map: {path} holds no instance power")
    return watts


def read_def(path, sizes):
    """Die size and the outline of each macro instance in um."""
    boxes = {}
    die = None
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = float(words[3])
            if words[:1] == ["DIEAREA"]:
                die = (float(words[6]) / units, float(words[7]) / units)
            if len(words) > 2 and words[0] == "-" and words[2] in sizes:
                at = words.index("(")
                x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
                width, height = sizes[words[2]]
                if words[at + 4] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                boxes[words[1].replace("\\", "")] = (x, y, x + width, y + height)
    if die is None:
        sys.exit(f"ir_map: no DIEAREA in {path}")
    return die, boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltage", required=True, help="voltage file of the drop analysis")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--power", required=True, help="instance power, CSV or JSON")
    parser.add_argument("--drop-top-mv", type=float, default=14.0)
    parser.add_argument("--density-top", type=float, default=20.0, help="uW/um2")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF, for the macros")
    parser.add_argument("--macro-size", action="append", default=[], metavar="MASTER=WxH",
                        help="spreads a macro's power over its outline")
    parser.add_argument("--drop-png", required=True)
    parser.add_argument("--power-png", required=True)
    args = parser.parse_args()

    sizes = {}
    for item in args.macro_size:
        master, size = item.split("=")
        sizes[master] = tuple(float(value) for value in size.split("x"))
    die, macros = read_def(args.def_path, sizes)
    columns = int(np.ceil(die[0] / BIN_UM))
    rows = int(np.ceil(die[1] / BIN_UM))
    drop = np.full((rows, columns), np.nan)
    power = np.zeros((rows, columns))
    watts = read_power(args.power)
    if sizes and not macros:
        sys.exit(f"ir_map: no macro of {', '.join(sizes)} in {args.def_path}")
    for name, (x0, y0, x1, y1) in macros.items():
        share = 1e6 * watts.pop(name, 0.0) / ((x1 - x0) * (y1 - y0))
        for line in range(int(y0 / BIN_UM), min(int(np.ceil(y1 / BIN_UM)), rows)):
            for column in range(int(x0 / BIN_UM), min(int(np.ceil(x1 / BIN_UM)), columns)):
                overlap_x = min(x1, (column + 1) * BIN_UM) - max(x0, column * BIN_UM)
                overlap_y = min(y1, (line + 1) * BIN_UM) - max(y0, line * BIN_UM)
                power[line, column] += share * max(overlap_x, 0.0) * max(overlap_y, 0.0)

    seen = 0
    with open(args.voltage) as handle:
        for row in csv.DictReader(handle):
            x, y = float(row["X location"]), float(row["Y location"])
            column, line = min(int(x / BIN_UM), columns - 1), min(int(y / BIN_UM), rows - 1)
            value = 1e3 * abs(float(row["Voltage"]) - args.supply)
            drop[line, column] = value if np.isnan(drop[line, column]) else max(drop[line, column], value)
            power[line, column] += 1e6 * watts.get(row["Instance"].replace("\\", ""), 0.0)
            seen += 1
    if seen == 0:
        sys.exit(f"ir_map: {args.voltage} holds no pin")

    density = power / BIN_UM ** 2
    density[density == 0.0] = np.nan
    picture(drop, args.drop_top_mv, args.drop_png)
    picture(density, args.density_top, args.power_png)
    print(f"ir_map: {seen} pins, worst drop {np.nanmax(drop):.1f} mV, "
          f"densest bin {np.nanmax(density):.1f} uW/um2, mean {np.nansum(power) / (die[0] * die[1]):.2f} uW/um2")


if __name__ == "__main__":
    main()
