#!/usr/bin/env python3
# ----------------------------------------------------------------------
# congestion_by_place.py    Slice global route overflow summed by place
# ----------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--floorplan-log", required=True)
parser.add_argument("--report", required=True, help="congestion report of the route stage")
args = parser.parse_args()

# Macro boxes from the floorplan log
sizes = {"fakeram7_128x64": (16.72, 21.6), "fakeram7_256x32": (8.36, 42.0)}
macros = []
outline = None
with open(args.floorplan_log) as log:
    for line in log:
        match = re.match(r"outline\s+([\d.]+) x ([\d.]+) um", line)
        if match:
            outline = (float(match.group(1)), float(match.group(2)))
        match = re.match(r"macro\s+(\S+)\s+([\d.]+)\s+([\d.]+)\s+(\S+)", line)
        if match:
            name = match.group(1)
            kind = "fakeram7_256x32" if "handle" in name or "u_handle" in name else "fakeram7_128x64"
            width, height = sizes[kind]
            x, y = float(match.group(2)), float(match.group(3))
            macros.append((x, y, x + width, y + height))
if outline is None or len(macros) != 20:
    sys.exit(f"congestion_by_place: outline or 20 macros not found in {args.floorplan_log}")

# Columns from west to east, by their x extent
columns = sorted({(box[0], box[2]) for box in macros})
top_of = {column: max(box[3] for box in macros if (box[0], box[2]) == column) for column in columns}
if len(columns) != 6:
    sys.exit(f"congestion_by_place: expected 6 macro columns, found {len(columns)}")
channel_names = ["channel A", "channel B", "channel C"]
channels = [(columns[2 * k][1], columns[2 * k + 1][0]) for k in range(3)]


def place_of(x, y):
    for box in macros:
        if box[0] <= x < box[2] and box[1] <= y < box[3]:
            return f"over column {columns.index((box[0], box[2]))}"
    for index, (x0, x1) in enumerate(channels):
        left, right = columns[2 * index], columns[2 * index + 1]
        if x0 <= x < x1 and y < max(top_of[left], top_of[right]):
            return channel_names[index]
    for column in columns:
        if column[0] <= x < column[1] and y < top_of[column]:
            return f"gap in column {columns.index(column)}"
    return "spine band"


totals = {}
kind = None
with open(args.report) as report:
    for line in report:
        if line.startswith("violation type:"):
            kind = "H" if "Horizontal" in line else "V"
            congestion = 0
        match = re.search(r"congestion:(\d+)", line)
        if match:
            congestion = int(match.group(1))
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            x = (float(match.group(1)) + float(match.group(3))) / 2
            y = (float(match.group(2)) + float(match.group(4))) / 2
            key = (place_of(x, y), kind)
            totals[key] = totals.get(key, 0) + congestion
if not totals:
    sys.exit(f"congestion_by_place: no congestion entries in {args.report}")

places = sorted({place for place, _ in totals})
print(f"{'Place':<22} {'H':>8} {'V':>8}")
for place in places:
    print(f"{place:<22} {totals.get((place, 'H'), 0):>8} {totals.get((place, 'V'), 0):>8}")
print(f"{'Total':<22} {sum(v for (p, k), v in totals.items() if k == 'H'):>8} "
      f"{sum(v for (p, k), v in totals.items() if k == 'V'):>8}")
