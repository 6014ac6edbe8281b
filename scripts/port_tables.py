#!/usr/bin/env python3
# ----------------------------------------------------------------------
# port_tables.py    Port arc tables of a view at the outside's points
# ----------------------------------------------------------------------

import argparse
import fnmatch
import json
import re
import sys

from check_handoff_arcs import CheckError, read_liberty

CHECK_TYPES = {"setup_rising": "max", "hold_rising": "min"}
CHECK_TABLES = ("rise_constraint", "fall_constraint")
DELAY_TABLES = ("cell_rise", "cell_fall")

# Points closer than this (ps or fF) to an outside point give way to it
MERGE = 0.5

# Ramps at 0 and beyond the driving cells' reach
RAMPS = (0.0, 80.0, 160.0)


def merged(base, outside):
    keep = [value for value in base if all(abs(value - point) >= MERGE for point in outside)]
    return sorted(set(round(value, 4) for value in keep + outside))


def padded(points, count):
    return points + [points[-1]] * (count - len(points))


def sdc_drivers(path):
    """Driving cells that the constraints give the inputs."""
    cells = []
    for line in open(path):
        words = line.split("#")[0].split()
        if words[:1] == ["set_driving_cell"] and "-lib_cell" in words:
            cells.append(words[words.index("-lib_cell") + 1])
    if not cells:
        raise CheckError("constraints: no set_driving_cell in %s" % path)
    return cells


def read_outside(path):
    outside = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        kind, name, values = words[0], words[1].strip("{}"), [float(value) for value in words[2:]]
        if len(values) != {"clock": 4, "output": 2}.get(kind):
            raise CheckError("outside: cannot read '%s'" % line.strip())
        outside[name] = (kind, values)
    return outside


# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------

def selected_arcs(pins, patterns):
    """Ports to be timed again, each with its one clock port and arcs."""
    chosen = {}
    for name, pin in pins.items():
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns) or not pin["arcs"]:
            continue
        kinds = {arc["type"] for arc in pin["arcs"]}
        wanted = set(CHECK_TYPES) if pin["direction"] == "input" else {"rising_edge"}
        if not kinds <= wanted:
            raise CheckError("%s has arcs of type %s, which are not timed again"
                             % (name, " ".join(sorted(kinds - wanted))))
        related = {arc["related"] for arc in pin["arcs"]}
        if len(related) != 1:
            raise CheckError("%s has arcs from %d clocks" % (name, len(related)))
        chosen[name] = (related.pop(), pin)
    if not chosen:
        raise CheckError("no port with arcs matches %s" % " ".join(patterns))
    return chosen


def plan(options):
    pins = read_liberty(options.liberty)
    outside = read_outside(options.outside)
    chosen = selected_arcs(pins, options.ports)

    # Clock slews: the view's own points and the outside's rise slews
    clock_base = {}
    for name, (clock, pin) in chosen.items():
        for arc in pin["arcs"]:
            for table in arc["tables"].values():
                if table.axes and table.variables[0] in ("related_pin_transition", "input_net_transition"):
                    clock_base.setdefault(clock, set()).update(table.axes[0])
    clock_axes = {}
    for clock, base in clock_base.items():
        if outside.get(clock, ("",))[0] != "clock":
            raise CheckError("outside: no slews of clock port %s" % clock)
        clock_axes[clock] = merged(sorted(base), outside[clock][1][:2])

    # Loads of each output
    axes = {}
    ramp_top = 0.0
    for name, (clock, pin) in chosen.items():
        if pin["direction"] == "input":
            for arc in pin["arcs"]:
                for table_name in CHECK_TABLES:
                    table = arc["tables"].get(table_name)
                    if table is None or len(table.axes) != 2:
                        raise CheckError("%s: no two-axis %s" % (name, table_name))
                    ramp_top = max(ramp_top, table.axes[1][-1])
            continue
        if name not in outside:
            raise CheckError("outside: no points of %s" % name)
        # Output loads count the pin's own capacitance, as the view does
        capacitance = pin["capacitance"]
        base = set()
        for arc in pin["arcs"]:
            for table_name in DELAY_TABLES:
                table = arc["tables"].get(table_name)
                if table is None or len(table.axes) != 2:
                    raise CheckError("%s: no two-axis %s" % (name, table_name))
                base.update(value for value in table.axes[1] if value >= capacitance)
        axes[name] = merged(sorted(base), [round(capacitance + value, 4) for value in outside[name][1]])

    # Data slews: ramps at 0 and beyond the cells, driving cells between
    drivers = sdc_drivers(options.sdc)
    cells = list(dict.fromkeys(options.drivers + drivers))
    drives = [["ramp", value] for value in RAMPS if value < ramp_top] + [["ramp", round(ramp_top, 4)]] + \
             [["cell", cell] for cell in cells]

    clock_count = max(len(points) for points in clock_axes.values())
    output_count = max([len(points) for points in axes.values()] or [1])
    with open(options.plan, "w") as channel:
        for clock, points in sorted(clock_axes.items()):
            channel.write("clock %s {%s}\n" % (clock, " ".join("%g" % value for value in padded(points, clock_count))))
        for kind, value in drives:
            channel.write("drive %s %s\n" % (kind, value))
        for name, (clock, pin) in sorted(chosen.items()):
            if pin["direction"] == "input":
                channel.write("input {%s} %s\n" % (name, clock))
            else:
                loads = [value - pin["capacitance"] for value in padded(axes[name], output_count)]
                channel.write("output {%s} %s {%s}\n" % (name, clock, " ".join("%.4f" % max(value, 0.0) for value in loads)))
    with open(options.axes, "w") as channel:
        json.dump({"clocks": clock_axes,
                   "ports": {name: clock for name, (clock, pin) in chosen.items()},
                   "drives": drives, "outside_drivers": drivers,
                   "loads": axes}, channel, indent=1)
    print("port_tables: %d ports, %d clock slews, %d data slews, %d output loads"
          % (len(chosen), clock_count, len(drives), output_count))
    return 0


# ----------------------------------------------------------------------
# Tables written back
# ----------------------------------------------------------------------

def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise CheckError("Liberty: group at %d has no end" % start)


def table_text(name, template, rows, columns, values, indent):
    lines = ["%s(%s) {" % (name, template),
             '  index_1("%s");' % ", ".join("%.4f" % value for value in rows),
             '  index_2("%s");' % ", ".join("%.4f" % value for value in columns),
             "  values(%s);" % (", \\\n" + indent + "    ").join(
                 '"%s"' % ", ".join("%.3f" % value for value in row) for row in values),
             "}"]
    return ("\n" + indent).join(lines)


def write(options):
    saved = json.load(open(options.axes))
    clock_axes = saved["clocks"]
    ports = saved["ports"]
    drives = saved["drives"]
    loads = saved["loads"]
    outside_points = {point for point, (kind, value) in enumerate(drives)
                      if kind == "cell" and value in saved["outside_drivers"]}

    # Results: input NAME SLEW POINT, then for rise and fall the setup, the
    # hold and the late and early slew at the port; output NAME SLEW POINT
    # late_rise late_fall early_rise early_fall
    figures = {}
    for line in open(options.results):
        words = line.split()
        if not words or len(words) != {"input": 12, "output": 8}.get(words[0]):
            raise CheckError("results: cannot read '%s'" % line.strip())
        figures[(words[1].strip("{}"), int(words[2]), int(words[3]))] = [float(value) for value in words[4:]]

    def figure(name, row, point, column):
        key = (name, row, point)
        if key not in figures:
            raise CheckError("results: no figure of %s at point %d, %d" % (name, row, point))
        return figures[key][column]

    def input_grid(name, table_name, check):
        """Columns sorted by the slew measured at the port. A ramp that
        does not lie beyond every cell's slew is left out, and of two
        points closer than MERGE the outside's own driver stays."""
        base = CHECK_TABLES.index(table_name) * 4
        column = base + (0 if check == "max" else 1)
        slew_column = base + (2 if check == "max" else 3)
        measured = [(figure(name, 0, point, slew_column), point) for point in range(len(drives))]
        cell_top = max(slew for slew, point in measured if drives[point][0] == "cell")
        kept = []
        for slew, point in sorted(measured):
            if drives[point][0] == "ramp" and 0 < slew <= cell_top + MERGE:
                continue
            if kept and slew - kept[-1][0] < MERGE:
                if kept[-1][1] in outside_points:
                    continue
                kept.pop()
            kept.append((slew, point))
        rows = clock_axes[ports[name]]
        values = [[figure(name, row, point, column) for slew, point in kept] for row in range(len(rows))]
        return rows, [slew for slew, point in kept], values

    def output_grid(name, column):
        rows = clock_axes[ports[name]]
        points = loads[name]
        values = [[figure(name, row, point, column) for point in range(len(points))] for row in range(len(rows))]
        return rows, points, values

    text = open(options.liberty).read()
    templates = ('  lu_table_template(port_check) {\n'
                 '    variable_1 : related_pin_transition;\n'
                 '    variable_2 : constrained_pin_transition;\n'
                 '    index_1("0, 1");\n    index_2("0, 1");\n  }\n'
                 '  lu_table_template(port_delay) {\n'
                 '    variable_1 : input_net_transition;\n'
                 '    variable_2 : total_output_net_capacitance;\n'
                 '    index_1("0, 1");\n    index_2("0, 1");\n  }\n')
    first = text.index("  lu_table_template(")
    text = text[:first] + templates + text[first:]

    rewritten = 0
    for name in sorted(ports):
        match = re.search(r'^(\s*)pin\("%s"\) \{' % re.escape(name), text, flags=re.M)
        if not match:
            raise CheckError("Liberty: no pin %s" % name)
        start, end = match.start(), group_end(text, match.start())
        body = text[start:end]
        pieces = []
        position = 0
        for timing in re.finditer(r"timing\(\) \{", body):
            if timing.start() < position:
                continue
            close = group_end(body, timing.start())
            group = body[timing.start():close]
            kind = re.search(r"timing_type : (\w+);", group).group(1)
            early = "sdf_cond" in group
            # Last table first, so that the earlier ones keep their place
            for table in reversed(list(re.finditer(r"^(\s*)(\w+)\((\w+)\) \{", group, flags=re.M))):
                table_name = table.group(2)
                if kind in CHECK_TYPES and table_name in CHECK_TABLES:
                    rows, points, values = input_grid(name, table_name, CHECK_TYPES[kind])
                    template = "port_check"
                elif kind == "rising_edge" and table_name in DELAY_TABLES:
                    column = DELAY_TABLES.index(table_name) + (2 if early else 0)
                    rows, points, values = output_grid(name, column)
                    template = "port_delay"
                else:
                    continue
                table_end = group_end(group, table.start())
                replacement = table.group(1) + table_text(table_name, template, rows, points, values, table.group(1))
                group = group[:table.start()] + replacement + group[table_end:]
                rewritten += 1
            pieces.append(body[position:timing.start()] + group)
            position = close
        pieces.append(body[position:])
        text = text[:start] + "".join(pieces) + text[end:]

    with open(options.output, "w") as channel:
        channel.write(text)
    print("port_tables: %d tables of %d ports timed again in %s" % (rewritten, len(ports), options.output))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("plan", "write"))
    parser.add_argument("--liberty", required=True, help="view as written")
    parser.add_argument("--outside", help="slews and loads of the full constraints")
    parser.add_argument("--ports", nargs="+", default=[], help="port name patterns")
    parser.add_argument("--sdc", help="full constraints, for their driving cells")
    parser.add_argument("--drivers", nargs="+", default=[], help="driving cells for the data slews")
    parser.add_argument("--plan", help="points for the timing session")
    parser.add_argument("--axes", required=True, help="table axes, written by plan")
    parser.add_argument("--results", help="figures of the timing session")
    parser.add_argument("--output", help="view with the tables timed again")
    options = parser.parse_args()
    try:
        if options.step == "plan":
            return plan(options)
        return write(options)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print("port_tables: %s" % error, file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
