#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pin_map.py    Pin map of an abstract by edge and bus
# ----------------------------------------------------------------------

import argparse
import collections
import re
import sys


def read_pins(path):
    size = None
    pins = {}
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = {"direction": "", "use": "SIGNAL", "shapes": []}
        elif name and words[0] == "DIRECTION":
            pins[name]["direction"] = words[1].lower()
        elif name and words[0] == "USE":
            pins[name]["use"] = words[1]
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            pins[name]["shapes"].append((layer, *map(float, words[1:5])))
        elif name and words[0] == "END" and words[1:2] == [name]:
            name = None
    if size is None:
        sys.exit("pin_map: no SIZE in %s" % path)
    return size, pins


def edge_of(shape, size):
    layer, x0, y0, x1, y1 = shape
    gaps = {"west": x0, "east": size[0] - x1, "south": y0, "north": size[1] - y1}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    options = parser.parse_args()
    size, pins = read_pins(options.lef)
    print("outline %.3f x %.3f um" % size)
    groups = collections.OrderedDict()
    for name, pin in sorted(pins.items(), key=lambda item: item[0]):
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({shape[0] for shape in pin["shapes"]})
            print("supply %s %s, %d shapes on %s" % (name, pin["use"].lower(), len(pin["shapes"]), " ".join(layers)))
            continue
        if not pin["shapes"]:
            sys.exit("pin_map: %s has no shape" % name)
        shape = pin["shapes"][0]
        edge = edge_of(shape, size)
        bus = re.sub(r"\[\d+\]$", "", name)
        key = (edge, bus)
        position = (shape[2] + shape[4]) / 2 if edge in ("east", "west") else (shape[1] + shape[3]) / 2
        entry = groups.setdefault(key, {"count": 0, "layers": set(), "direction": set(), "low": 1e9, "high": -1e9})
        entry["count"] += 1
        entry["layers"].add(shape[0])
        entry["direction"].add(pin["direction"])
        entry["low"] = min(entry["low"], position)
        entry["high"] = max(entry["high"], position)
    print("%-6s %-14s %5s %-8s %-7s %9s %9s" % ("edge", "bus", "pins", "layer", "dir", "from_um", "to_um"))
    for (edge, bus), entry in sorted(groups.items(), key=lambda item: (item[0][0], item[1]["low"])):
        print("%-6s %-14s %5d %-8s %-7s %9.3f %9.3f" % (edge, bus, entry["count"], ",".join(sorted(entry["layers"])),
              ",".join(sorted(entry["direction"])), entry["low"], entry["high"]))


if __name__ == "__main__":
    main()
