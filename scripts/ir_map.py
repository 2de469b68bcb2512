#!/usr/bin/env python3
"""IR-drop map of a level from sign-off's node voltages, as a PNG."""

import argparse
import csv
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
from plot import Canvas  # noqa: E402

# Cool to hot, by share of the limit
STOPS = [(0.0, (40, 60, 170)), (0.5, (40, 170, 90)), (0.8, (240, 210, 40)),
         (1.0, (240, 120, 30)), (1.5, (200, 20, 20))]


def colour(share):
    share = min(max(share, 0.0), STOPS[-1][0])
    for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(int(a + weight * (b - a)) for a, b in zip(low_colour, high_colour))
    return STOPS[-1][1]


def drops(path, supply, ground):
    points = []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            voltage = float(row["Voltage"])
            drop = supply - voltage if not ground else voltage
            points.append((float(row["X location"]), float(row["Y location"]), 100.0 * drop / supply))
    if not points:
        sys.exit(f"ir_map: {path} has no nodes")
    return np.array(points)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vdd", type=Path, required=True, help="VDD.voltage.csv")
    parser.add_argument("--vss", type=Path, required=True, help="VSS.voltage.csv")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit", type=float, required=True, help="drop limit in percent")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    maps = [("VDD", drops(args.vdd, args.supply, False)), ("VSS", drops(args.vss, args.supply, True))]
    x0 = min(points[:, 0].min() for _, points in maps)
    x1 = max(points[:, 0].max() for _, points in maps)
    y0 = min(points[:, 1].min() for _, points in maps)
    y1 = max(points[:, 1].max() for _, points in maps)
    scale = (args.width - 40) / (x1 - x0)
    panel_height = int((y1 - y0) * scale) + 1
    canvas = Canvas(args.width, 2 * panel_height + 110)
    canvas.text(20, 10, args.title, scale=2)

    for index, (net, points) in enumerate(maps):
        top = 40 + index * (panel_height + 30)
        columns = np.clip(((points[:, 0] - x0) * scale).astype(int), 0, args.width - 41)
        rows = np.clip(((y1 - points[:, 1]) * scale).astype(int), 0, panel_height - 1)
        worst = np.full((panel_height, args.width - 40), -1.0)
        np.maximum.at(worst, (rows, columns), points[:, 2])
        for row in range(panel_height):
            for column in np.nonzero(worst[row] >= 0)[0]:
                canvas.pixels[top + row, 20 + column] = colour(worst[row, column] / args.limit)
        peak = points[:, 2].max()
        over = 100.0 * np.mean(points[:, 2] > args.limit)
        canvas.text(20, top - 12, f"{net} WORST {peak:.2f} PCT, {over:.1f} PCT OF NODES OVER {args.limit:g}")

    legend = 2 * panel_height + 80
    for step in range(300):
        share = STOPS[-1][0] * step / 299
        canvas.pixels[legend:legend + 12, 20 + step] = colour(share)
    canvas.text(20, legend + 16, f"0 TO {STOPS[-1][0] * args.limit:g} PCT, LIMIT {args.limit:g} PCT AT ORANGE")
    canvas.write(args.out, f"IR drop map, {args.title}")


if __name__ == "__main__":
    main()
