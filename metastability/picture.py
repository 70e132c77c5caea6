#!/usr/bin/env python3
# ==============================================================================
# picture.py : clock-to-output against offset, with the fitted lines
# ==============================================================================

import argparse
import csv
import math
import pathlib
import subprocess
import sys

from fit import read_sweep

WIDTH, HEIGHT = 1100, 520
PANEL_WIDTH = 470
MARGIN_LEFT, MARGIN_TOP, MARGIN_BOTTOM = 80, 50, 70
X_RANGE = (-8.0, 2.0)
COLOURS = {"L": "#1f5fbf", "R": "#c0282d", "SL": "#2e8b3a"}
MARKS = {("D", "rise"): "circle", ("D", "fall"): "square", ("SETN", "rise"): "triangle"}
FONT = "/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf"


def fail(text):
    sys.exit(f"picture: {text}")


def mark(shape, x, y, size=3.2):
    if shape == "circle":
        return f"circle {x:.1f},{y:.1f} {x + size:.1f},{y:.1f}"
    if shape == "square":
        return f"rectangle {x - size:.1f},{y - size:.1f} {x + size:.1f},{y + size:.1f}"
    return f"polygon {x:.1f},{y - size - 1:.1f} {x - size:.1f},{y + size:.1f} {x + size:.1f},{y + size:.1f}"


def panel(draw, left, title, series, y_range):
    top, bottom = MARGIN_TOP, HEIGHT - MARGIN_BOTTOM
    right = left + PANEL_WIDTH

    def px(value):
        return left + (value - X_RANGE[0]) / (X_RANGE[1] - X_RANGE[0]) * PANEL_WIDTH

    def py(value):
        return bottom - (value - y_range[0]) / (y_range[1] - y_range[0]) * (bottom - top)

    # Frame and grid
    draw += ["stroke #d0d0d0", "stroke-width 1", "fill none"]
    for decade in range(int(X_RANGE[0]), int(X_RANGE[1]) + 1):
        draw.append(f"line {px(decade):.1f},{top} {px(decade):.1f},{bottom}")
    for tick in range(int(y_range[0]), int(y_range[1]) + 1, 50):
        draw.append(f"line {left},{py(tick):.1f} {right},{py(tick):.1f}")
    draw += ["stroke black", f"rectangle {left},{top} {right},{bottom}", "stroke none", "fill black",
             "font-size 13"]
    for decade in range(int(X_RANGE[0]), int(X_RANGE[1]) + 1):
        draw.append(f"text {px(decade) - 8:.1f},{bottom + 18} '{decade}'")
    for tick in range(int(y_range[0]), int(y_range[1]) + 1, 50):
        draw.append(f"text {left - 34},{py(tick) + 5:.1f} '{tick}'")
    draw.append(f"text {left + 110},{bottom + 42} 'log10 of offset past balance (ps)'")
    draw.append("font-size 15")
    draw.append(f"text {left + 8},{top - 14} '{title}'")

    for entry in series:
        colour = COLOURS[entry["vt"]]
        shape = MARKS[(entry["input"], entry["edge"])]
        draw += ["stroke none", f"fill {colour}"]
        for x, y in entry["points"]:
            if X_RANGE[0] <= x <= X_RANGE[1] and y_range[0] <= y <= y_range[1]:
                draw.append(mark(shape, px(x), py(y)))
        low, high = entry["decades"]
        draw += [f"stroke {colour}", "stroke-width 1.6", "fill none"]
        start = entry["a"] - entry["tau"] * low * math.log(10)
        end = entry["a"] - entry["tau"] * high * math.log(10)
        draw.append(f"line {px(low):.1f},{py(start):.1f} {px(high):.1f},{py(end):.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, type=pathlib.Path)
    parser.add_argument("--table", required=True, type=pathlib.Path)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--image", default="convert")
    args = parser.parse_args()

    with open(args.table) as handle:
        rows = list(csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"))
    panels = {"SDFHx1": [], "DFFASRHQNx1": []}
    for row in rows:
        if row["corner"] != args.corner or row["input"] == "worst" or row["cell"] not in panels:
            continue
        name = f"{row['cell']}_{row['threshold']}_{row['corner']}_{row['input']}_{row['edge']}"
        _, nominal, points, _ = read_sweep(args.runs / f"{name}.tsv")
        tau, t0 = float(row["tau_ps"]), float(row["t0_ps"])
        low, high = (float(value) for value in row["decades"].split(":"))
        panels[row["cell"]].append({
            "vt": row["threshold"], "input": row["input"], "edge": row["edge"], "points": points,
            "tau": tau, "a": nominal + tau * math.log(t0 / 2), "decades": (low, high),
        })
    if not all(panels.values()):
        fail(f"no {args.corner} rows in {args.table}")

    values = [y for series in panels.values() for entry in series for _, y in entry["points"]]
    y_range = (50 * math.floor(min(values) / 50), 50 * math.ceil(max(values) / 50))

    draw = [f"viewbox 0 0 {WIDTH} {HEIGHT}", "fill white", f"rectangle 0,0 {WIDTH},{HEIGHT}",
            f"font '{FONT}'"]
    for index, (cell, series) in enumerate(panels.items()):
        panel(draw, MARGIN_LEFT + index * (PANEL_WIDTH + 70), f"{cell}, {args.corner}: clock to QN settled (ps)",
              series, y_range)

    # Key
    draw += ["stroke none", "font-size 12"]
    x = MARGIN_LEFT
    for vt, colour in COLOURS.items():
        draw += [f"fill {colour}", f"rectangle {x},{HEIGHT - 16} {x + 14},{HEIGHT - 6}", "fill black",
                 f"text {x + 18},{HEIGHT - 6} '{vt}'"]
        x += 60
    for (pin, edge), shape in MARKS.items():
        draw += ["fill black", mark(shape, x + 5, HEIGHT - 11), f"text {x + 14},{HEIGHT - 6} '{pin} {edge}'"]
        x += 100
    draw.append(f"text {x + 20},{HEIGHT - 6} 'lines: fitted decades'")

    mvg = args.runs / "picture.mvg"
    mvg.write_text("\n".join(draw) + "\n")
    result = subprocess.run([args.image, f"mvg:{mvg}", "-colors", "64", "-strip", str(args.out)],
                            capture_output=True, text=True)
    mvg.unlink()
    if result.returncode != 0 or not args.out.exists():
        fail(f"{args.image} failed: {result.stderr.strip()}")


if __name__ == "__main__":
    main()
