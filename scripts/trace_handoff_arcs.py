#!/usr/bin/env python3
# ----------------------------------------------------------------------
# trace_handoff_arcs.py    East port arc differences split by cause
# ----------------------------------------------------------------------

import argparse
import collections
import copy
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_handoff_arcs import (CheckError, cell_derates, figure_from_report, liberty_figure,
                                natural, read_liberty, report_blocks)

SIDES = (("rise", "max"), ("fall", "max"), ("rise", "min"), ("fall", "min"))


def group_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def output_arcs(pins, pattern):
    """Output ports with clock-to-output arcs from core_clk."""
    found = {}
    for name, pin in pins.items():
        if pin["direction"] != "output" or not pattern.fullmatch(name):
            continue
        if any(arc["related"] == "core_clk" and arc["type"] == "rising_edge" for arc in pin["arcs"]):
            found[name] = pin
    if not found:
        raise CheckError("Liberty: no clock-to-output arcs at the ports")
    return found


def output_load(path):
    loads = []
    for line in open(path).read().splitlines():
        words = line.split("#")[0].split()
        if words[:1] == ["set_load"] and words[2:] == ["[all_outputs]"]:
            loads.append(float(words[1]))
    if len(loads) != 1:
        raise CheckError("constraints: %d set_load lines on all outputs in %s" % (len(loads), path))
    return loads[0]


def check_points(report, ports):
    """Late and early core_clk slews of each output port in the check's report."""
    slews = {}
    for (port, direction, edge, delay), body in report_blocks(report):
        if port not in ports:
            continue
        _, point, _, _ = figure_from_report(direction, delay, body, port)
        key = (port, delay)
        value = point["input_net_transition"]
        if key in slews and abs(slews[key] - value) > 0.001:
            raise CheckError("report: %s %s paths start at two clock slews" % (port, delay))
        slews[key] = value
    for port in ports:
        for delay in ("max", "min"):
            if (port, delay) not in slews:
                raise CheckError("report: no %s path at %s" % (delay, port))
    return slews


def table_axes(pin):
    rows, columns = set(), set()
    for arc in pin["arcs"]:
        if arc["related"] != "core_clk" or arc["type"] != "rising_edge":
            continue
        for name in ("cell_rise", "cell_fall"):
            rows.update(arc["tables"][name].axes[0])
            columns.update(arc["tables"][name].axes[1])
    return sorted(rows), sorted(columns)


def outside_load(column, pin):
    return round(max(column - pin["capacitance"], 0.0), 4)


# ----------------------------------------------------------------------
# Inputs of the runs
# ----------------------------------------------------------------------

def prepare(options):
    pins = read_liberty(options.liberty)
    ports = output_arcs(pins, re.compile(options.ports))
    slews = check_points(options.report, ports)
    load = output_load(options.sdc)
    derates = cell_derates(options.sdc)
    os.makedirs(options.out, exist_ok=True)

    # Table points, grouped by slew, then the check's own point
    lines = []
    rows = sorted(set(row for pin in ports.values() for row in table_axes(pin)[0]))
    for row in rows:
        for port in sorted(ports, key=natural):
            row_set, columns = table_axes(ports[port])
            if row not in row_set:
                continue
            for column in columns:
                lines.append("%g %g {%s} %.4f %.4f" % (row, row, port, outside_load(column, ports[port]), load))
    for port in sorted(ports, key=natural):
        lines.append("%.3f %.3f {%s} %.4f %.4f" % (slews[(port, "max")], slews[(port, "min")], port, load, load))
    open(os.path.join(options.out, "points.txt"), "w").write("\n".join(lines) + "\n")

    # Ideal ramps of one slew at every input, no load outside the outputs
    views = open(options.views_sdc).read()
    for slew in options.grid:
        text = views + "\n# Grid point\nset_input_transition %g [all_inputs]\nset_load 0 [all_outputs]\n" % slew
        open(os.path.join(options.out, "grid_%g.sdc" % slew), "w").write(text)

    # The Liberty as one cell of a wrapper, at the check's slews and load
    late = sorted(set(value for (port, delay), value in slews.items() if delay == "max"))
    early = sorted(set(value for (port, delay), value in slews.items() if delay == "min"))
    if len(late) != 1 or len(early) != 1:
        raise CheckError("report: the output paths start at %d late and %d early clock slews" % (len(late), len(early)))
    write_wrapper(pins, os.path.join(options.out, "wrapper.v"))
    sdc = [
        "create_clock -name core_clk -period 1000 [get_ports core_clk]",
        "set_propagated_clock [all_clocks]",
        "set_input_transition -max %.3f [get_ports core_clk]" % late[0],
        "set_input_transition -min %.3f [get_ports core_clk]" % early[0],
        "set_load %g [all_outputs]" % load,
        "set_timing_derate -early %.3f -cell_delay" % derates["early"],
        "set_timing_derate -late  %.3f -cell_delay" % derates["late"],
    ]
    open(os.path.join(options.out, "readback.sdc"), "w").write("\n".join(sdc) + "\n")
    print("trace prepare: %d points at %d ports, %d grid files" % (len(lines), len(ports), len(options.grid)))
    return 0


def write_wrapper(pins, path):
    buses = collections.OrderedDict()
    for name, pin in sorted(pins.items(), key=lambda item: natural(item[0])):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        low, high, direction = buses.get(base, (bit, bit, pin["direction"]))
        if bit is not None:
            low, high = min(low, bit), max(high, bit)
        buses[base] = (low, high, direction)
    ports = list(buses)
    declarations = ["  %s %s%s;" % (direction, "" if low is None else "[%d:%d] " % (high, low), name)
                    for name, (low, high, direction) in buses.items()]
    connections = ", ".join(".%s(%s)" % (name, name) for name in ports)
    text = "module tmu_top_wrapper (%s);\n%s\n  tmu_top u_top (%s);\nendmodule\n" % (
        ", ".join(ports), "\n".join(declarations), connections)
    open(path, "w").write(text)


# ----------------------------------------------------------------------
# Results of the runs
# ----------------------------------------------------------------------

def read_points(path):
    points = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError("points: %s" % error)
    for line in lines:
        words = line.split()
        if len(words) != 11:
            raise CheckError("points: cannot read %r" % line)
        late, early, port, load = float(words[0]), float(words[1]), words[2].strip("{}"), float(words[3])
        values = [float(value) for value in words[5:11]]
        clock = {"max": values[4], "min": values[5]}
        points[(late, early, port, round(load, 4))] = {
            side: values[index] - clock[side[1]] for index, side in enumerate(SIDES)}
    if not points:
        raise CheckError("points: %s is empty" % path)
    return points


def read_readback(path):
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError("readback: %s" % error)
    for line in lines:
        words = line.split()
        if len(words) != 5:
            raise CheckError("readback: cannot read %r" % line)
        for index, side in enumerate(SIDES):
            found[(words[0],) + side] = float(words[index + 1])
    if not found:
        raise CheckError("readback: %s is empty" % path)
    return found


def check_figures(liberty_pins, report, derates, keep):
    """The check's own figures: Liberty as read and applied, and the report's."""
    figures = {}
    for (port, direction, edge, delay), body in report_blocks(report):
        if not keep(port, direction):
            continue
        if "No paths found" in body and port in liberty_pins and not liberty_pins[port]["arcs"]:
            continue
        figure, point, _, _ = figure_from_report(direction, delay, body, port)
        table = liberty_figure(liberty_pins, port, direction, edge, delay)
        model = table.lookup(**point)
        if direction == "output":
            model *= derates["late" if delay == "max" else "early"]
        figures[(port, edge, delay)] = (model, figure, point, table)
    if not figures:
        raise CheckError("report: no arcs compared in %s" % report)
    return figures


def span(values):
    if not values:
        return "%5s %17s" % ("-", "")
    return "%5d %+8.3f %+8.3f" % (len(values), min(values), max(values))


def report(options):
    pins = read_liberty(options.liberty)
    pattern = re.compile(options.ports)
    ports = output_arcs(pins, pattern)
    derates = cell_derates(options.sdc)
    points = read_points(options.points)
    readback = read_readback(options.readback)
    slews = check_points(options.report, ports)
    figures = check_figures(pins, options.report, derates,
                            lambda port, direction: direction == "output" and port in ports)
    load = output_load(options.sdc)
    lines = []

    def note(text=""):
        lines.append(text)
        print(text)

    # Readback: the timer's own reading of the Liberty against the check's
    apart = []
    for (port, edge, delay), (model, _, _, _) in figures.items():
        key = (port, edge, delay)
        if key not in readback:
            raise CheckError("readback: no %s %s at %s" % (edge, delay, port))
        apart.append((abs(readback[key] - model), "%s %s %s" % key))
    worst = max(apart)
    note("readback       %d output arcs, the timer's reading of the Liberty within %.3f ps of the check's (%s)"
         % (len(apart), worst[0], worst[1]))
    note()

    # Outputs: the table at its own points, interpolation and the port driver
    # The check's difference is the table's offset read at the check's point,
    # plus the interpolation, plus the driver part. The check less the
    # interpolation is what an exact grid would leave.
    rows = collections.defaultdict(lambda: collections.defaultdict(list))
    spreads = []
    for port, pin in ports.items():
        for arc in pin["arcs"]:
            if arc["related"] != "core_clk" or arc["type"] != "rising_edge":
                continue
            delay = "min" if arc["early"] else "max"
            derate = derates["early" if arc["early"] else "late"]
            for edge in ("rise", "fall"):
                side = (edge, delay)
                table = arc["tables"]["cell_%s" % edge]
                timer = copy.copy(table)
                timer.values = []
                offsets = []
                for row in table.axes[0]:
                    values = []
                    for column, value in zip(table.axes[1], table.values[table.axes[0].index(row)]):
                        key = (row, row, port, outside_load(column, pin))
                        if key not in points:
                            raise CheckError("points: no %g ps, %.4f fF at %s" % (row, key[3], port))
                        values.append(points[key][side] / derate)
                        offsets.append((value - values[-1]) * derate)
                    timer.values.append(values)
                spreads.append(max(offsets) - min(offsets))
                model, figure, point, _ = figures[(port, edge, delay)]
                ideal = points[(slews[(port, "max")], slews[(port, "min")], port, round(load, 4))][side]
                label = (group_name(port), "late" if delay == "max" else "early")
                rows[label]["check"].append(model - figure)
                rows[label]["offset"].extend(offsets)
                rows[label]["interpolation"].append(timer.lookup(**point) * derate - ideal)
                rows[label]["driver"].append(ideal - figure)
                rows[label]["exact"].append(model - figure - rows[label]["interpolation"][-1])
    head = "%-12s %-5s | %-23s | %-23s | %-23s | %-23s"
    note(head % ("ports", "arc", "check (Liberty-report)", "table at its points", "interpolation", "driving cell"))
    for label in sorted(rows):
        data = rows[label]
        note(head % (label[0], label[1], span(data["check"]), span(data["offset"]),
                     span(data["interpolation"]), span(data["driver"])))
    note()
    note("tables         %d, offset within one table spread at most %.3f ps" % (len(spreads), max(spreads)))
    for label in sorted(rows):
        data = rows[label]
        note("%-12s %-5s  over 1 ps %3d as read; less interpolation %s, over 1 ps %3d"
             % (label[0], label[1], sum(abs(value) > 1.0 for value in data["check"]), span(data["exact"]),
                sum(abs(value) > 1.0 for value in data["exact"])))
    note()

    # Inputs at the grid points of every input slew
    for item in options.grid_report:
        slew, _, path = item.partition("=")
        slew = float(slew)
        grid = check_figures(pins, path, derates, lambda port, direction: direction == "input")
        by_group = collections.defaultdict(list)
        off_grid = 0
        for (port, edge, delay), (model, figure, point, table) in grid.items():
            if any(abs(point[variable] - slew) > 0.001 for variable in point):
                raise CheckError("%s: %s %s %s not at %g ps" % (path, port, edge, delay, slew))
            if not all(any(abs(value - slew) < 1e-6 for value in axis) for axis in table.axes):
                off_grid += 1
                continue
            by_group[(group_name(port), "setup" if delay == "max" else "hold")].append(model - figure)
        note("inputs at %g ps on both pins (%d arcs off the grid)" % (slew, off_grid))
        for label in sorted(by_group):
            values = by_group[label]
            note("  %-12s %-5s %s  over 1 ps %d" % (label[0], label[1], span(values),
                                                    sum(abs(value) > 1.0 for value in values)))
    open(options.result, "w").write("\n".join(lines) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--liberty", required=True)
    first.add_argument("--report", required=True, help="report of the east port arc check")
    first.add_argument("--sdc", required=True, help="constraints of the report")
    first.add_argument("--views-sdc", required=True, help="constraints of the view sessions")
    first.add_argument("--ports", required=True)
    first.add_argument("--grid", type=float, nargs="+", required=True)
    first.add_argument("--out", required=True)
    second = commands.add_parser("report")
    second.add_argument("--liberty", required=True)
    second.add_argument("--report", required=True, help="report of the east port arc check")
    second.add_argument("--sdc", required=True, help="constraints of the report")
    second.add_argument("--ports", required=True)
    second.add_argument("--points", required=True)
    second.add_argument("--readback", required=True)
    second.add_argument("--grid-report", action="append", default=[], help="SLEW=report")
    second.add_argument("--result", required=True)
    options = parser.parse_args()
    try:
        return prepare(options) if options.command == "prepare" else report(options)
    except (CheckError, KeyError, ValueError) as error:
        print("FAIL  trace: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
