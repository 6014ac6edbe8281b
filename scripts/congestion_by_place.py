#!/usr/bin/env python3
# ----------------------------------------------------------------------
# congestion_by_place.py    Slice route overflow summed by place
# ----------------------------------------------------------------------

import re
import sys
from collections import defaultdict

USAGE = "congestion_by_place.py CONGESTION_RPT DEF LEF..."


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def macro_boxes(def_file, sizes):
    dbu = None
    boxes = []
    place = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        match = place.match(line)
        if match and match.group(2) in sizes:
            width, height = sizes[match.group(2)]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0 = int(match.group(3)) / dbu
            y0 = int(match.group(4)) / dbu
            boxes.append((match.group(2), x0, y0, x0 + width, y0 + height))
    if dbu is None or not boxes:
        sys.exit("congestion_by_place: no units or no macros read from " + def_file)
    return boxes


def main():
    if len(sys.argv) < 4:
        sys.exit(USAGE)
    report, def_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]
    boxes = macro_boxes(def_file, macro_sizes(lef_files))

    # Columns west to east, paired around the three channels
    columns = sorted({(round(b[1], 3), round(b[3], 3), b[0]) for b in boxes})
    if len(columns) != 6:
        sys.exit("congestion_by_place: expected 6 macro columns, found %d" % len(columns))
    channel_names = ["search channel A", "search channel B", "handle channel"]
    channels = [(columns[2 * k][1], columns[2 * k + 1][0], channel_names[k]) for k in range(3)]
    band_y = max(b[4] for b in boxes if b[0] == "fakeram7_128x64")

    def place_of(x, y):
        if y >= band_y:
            return "spine band"
        for box in boxes:
            if box[1] <= x <= box[3] and box[2] <= y <= box[4]:
                kind = "search" if box[0] == "fakeram7_128x64" else "handle"
                return "over the %s macro columns" % kind
        for box in boxes:
            if box[1] <= x <= box[3]:
                return "between macros of a column"
        for x0, x1, name in channels:
            if x0 <= x <= x1:
                return name
        sys.exit("congestion_by_place: no place for (%.2f, %.2f)" % (x, y))

    # Each entry: type line, sources, comment with usage over capacity, box
    totals = defaultdict(lambda: [0, 0, 0])
    kind = None
    over = None
    entries = 0
    for line in open(report):
        text = line.strip()
        if text.startswith("violation type:"):
            kind = 0 if "Horizontal" in text else 1
            over = None
        elif text.startswith("comment:"):
            match = re.search(r"capacity:(\d+)\s+usage:(\d+)", text)
            if not match:
                sys.exit("congestion_by_place: unreadable line: " + text)
            over = max(0, int(match.group(2)) - int(match.group(1)))
        elif text.startswith("bbox"):
            numbers = [float(v) for v in re.findall(r"-?\d+\.?\d*", text.split("on Layer")[0])]
            if kind is None or over is None or len(numbers) != 4:
                sys.exit("congestion_by_place: unreadable entry at: " + text)
            x = (numbers[0] + numbers[2]) / 2
            y = (numbers[1] + numbers[3]) / 2
            place = place_of(x, y)
            totals[place][kind] += over
            totals[place][2] += 1
            entries += 1
            kind = None
    if entries == 0:
        sys.exit("congestion_by_place: no entries in " + report)

    print("%-34s %10s %10s %10s" % ("place", "horizontal", "vertical", "edges"))
    for place in sorted(totals, key=lambda p: -(totals[p][0] + totals[p][1])):
        h, v, n = totals[place]
        print("%-34s %10d %10d %10d" % (place, h, v, n))
    print("%-34s %10d %10d %10d" % ("total", sum(t[0] for t in totals.values()),
                                    sum(t[1] for t in totals.values()), entries))


if __name__ == "__main__":
    main()
