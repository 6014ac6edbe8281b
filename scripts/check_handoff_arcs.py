#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_handoff_arcs.py    Top Liberty arcs against routed timing
# ----------------------------------------------------------------------

import argparse
import bisect
import re
import sys


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

def liberty_groups(text):
    """Nested groups as (name, argument, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:([A-Za-z_][\w]*)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_][\w]*)\s*:\s*("[^"]*"|[^;]*);|([A-Za-z_][\w]*)\s*\(([^)]*)\)\s*;)', re.S)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise CheckError("Liberty: cannot read near %r" % text[position:position + 60])
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(0).strip() == "}":
            if len(stack) == 1:
                raise CheckError("Liberty: unbalanced braces")
            stack.pop()
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
        else:
            stack[-1][2].setdefault(match.group(5), []).append(match.group(6))
    if len(stack) != 1:
        raise CheckError("Liberty: unbalanced braces at the end")
    return root


def numbers(argument):
    return [float(value) for value in argument.replace('"', "").replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        name, template_name, attributes, _ = group
        if template_name == "scalar":
            self.variables = []
            self.axes = []
        else:
            if template_name not in templates:
                raise CheckError("Liberty: no template %s" % template_name)
            variables, axes = templates[template_name]
            self.variables = list(variables)
            self.axes = [list(axis) for axis in axes]
        for key in ("index_1", "index_2"):
            if key in attributes:
                position = int(key[-1]) - 1
                self.axes[position] = numbers(attributes[key][0])
        values = numbers(" ".join(attributes.get("values", [])))
        rows = len(self.axes[0]) if self.axes else 1
        columns = len(self.axes[1]) if len(self.axes) > 1 else 1
        if len(values) != rows * columns:
            raise CheckError("Liberty: table %s holds %d values, not %d" % (name, len(values), rows * columns))
        self.values = [values[row * columns:(row + 1) * columns] for row in range(rows)]

    def lookup(self, **point):
        def weights(axis, value):
            if len(axis) == 1:
                return 0, 0, 0.0
            index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
            return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])

        def read(row, column):
            return self.values[row][column]

        if not self.axes:
            return self.values[0][0]
        first = point[self.variables[0]]
        a0, a1, fa = weights(self.axes[0], first)
        if len(self.axes) == 1:
            return read(a0, 0) + fa * (read(a1, 0) - read(a0, 0))
        second = point[self.variables[1]]
        b0, b1, fb = weights(self.axes[1], second)
        low = read(a0, b0) + fb * (read(a0, b1) - read(a0, b0))
        high = read(a1, b0) + fb * (read(a1, b1) - read(a1, b0))
        return low + fa * (high - low)


def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError("Liberty: %s" % error)
    root = liberty_groups(text)
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise CheckError("Liberty: %d library groups in %s" % (len(libraries), path))
    library = libraries[0]
    templates = {}
    for group in library[3]:
        if group[0] == "lu_table_template":
            attributes = group[2]
            variables = [attributes[key] for key in ("variable_1", "variable_2") if key in attributes]
            axes = [numbers(attributes[key][0]) for key in ("index_1", "index_2") if key in attributes]
            templates[group[1]] = (variables, axes)
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise CheckError("Liberty: %d cells in %s" % (len(cells), path))

    # Bus bits stand as pin groups inside their bus group
    members = []
    for group in cells[0][3]:
        if group[0] == "pin":
            members.append(group)
        elif group[0] == "bus":
            if any(child[0] == "timing" for child in group[3]):
                raise CheckError("Liberty: bus %s carries timing of its own" % group[1])
            members.extend(child for child in group[3] if child[0] == "pin")
    pins = {}
    for pin in members:
        arcs = []
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            tables = {child[0]: Table(child, templates) for child in timing[3]}
            arcs.append({
                "related": timing[2].get("related_pin", ""),
                "type": timing[2].get("timing_type", ""),
                "early": "sdf_cond" in timing[2],
                "tables": tables,
            })
        pins[pin[1]] = {"direction": pin[2].get("direction", ""),
                        "capacitance": float(pin[2].get("capacitance", "0")),
                        "arcs": arcs}
    return pins


# ----------------------------------------------------------------------
# Timing report
# ----------------------------------------------------------------------

ROW = re.compile(r"^\s*(?P<cap>-?\d+\.\d+)?\s+(?P<slew>-?\d+\.\d+)?\s+(?P<delay>-?\d+\.\d+)\s+(?P<time>-?\d+\.\d+)\s+(?P<mark>[\^v])?\s*(?P<text>.*)$")


def report_blocks(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError("report: %s" % error)
    blocks = re.split(r"^#### port ", text, flags=re.M)
    if len(blocks) < 2:
        raise CheckError("report: no port sections in %s" % path)
    for block in blocks[1:]:
        head, _, body = block.partition("\n")
        fields = head.split()
        if len(fields) != 4:
            raise CheckError("report: cannot read section head %r" % head)
        yield fields, body


def read_path(body):
    """Rows of the launch and capture halves of one report_checks path."""
    if "No paths found" in body or "data arrival time" not in body:
        raise CheckError("no path")
    launch_text, _, rest = body.partition("data arrival time")
    capture_text = rest.partition("data required time")[0]
    halves = []
    for part in (launch_text, capture_text):
        rows = []
        for line in part.splitlines():
            match = ROW.match(line)
            if match:
                row = match.groupdict()
                for key in ("cap", "slew", "delay", "time"):
                    row[key] = float(row[key]) if row[key] is not None else None
                row["text"] = row["text"].strip()
                rows.append(row)
        halves.append(rows)
    return halves


def header(body, name):
    match = re.search(r"^%s: (\S+)" % name, body, flags=re.M)
    if not match:
        raise CheckError("no %s" % name)
    return match.group(1)


def find_row(rows, pattern, what):
    found = [row for row in rows if re.search(pattern, row["text"])]
    if not found:
        raise CheckError("no %s line" % what)
    return found[0]


def pin_rows(rows):
    return [row for row in rows if row["mark"]]


def figure_from_report(direction, delay, body, port):
    """The report's figure for one arc, and the slews and load at which
    the Liberty table stands for the same conditions."""
    launch, capture = read_path(body)
    clock_pattern = r"^core_clk \(in\)$"
    if direction == "input":
        port_row = find_row(launch, r"^%s \(in\)$" % re.escape(port), "port")
        data_end = pin_rows(launch)[-1]
        clock_port = find_row(capture, clock_pattern, "clock port")
        clock_pin = pin_rows(capture)[-1]
        if clock_pin is clock_port:
            raise CheckError("no register clock pin")
        data = data_end["time"] - port_row["time"]
        clock = clock_pin["time"] - clock_port["time"]
        if delay == "max":
            library = -find_row(capture, r"^library setup time$", "setup time")["delay"]
            figure = data + library - clock
        else:
            library = find_row(capture, r"^library hold time$", "hold time")["delay"]
            figure = clock + library - data
        point = {"related_pin_transition": clock_port["slew"],
                 "constrained_pin_transition": port_row["slew"]}
        detail = "data %.3f, clock %.3f, library %.3f" % (data, clock, library)
        return figure, point, header(body, "Endpoint"), detail
    clock_port = find_row(launch, clock_pattern, "clock port")
    out_row = find_row(launch, r"^%s \(out\)$" % re.escape(port), "port")
    rows = pin_rows(launch)
    driver = rows[rows.index(out_row) - 1]
    if driver["cap"] is None:
        raise CheckError("no load on the port's driver")
    figure = out_row["time"] - clock_port["time"]
    point = {"input_net_transition": clock_port["slew"],
             "total_output_net_capacitance": driver["cap"]}
    detail = "load %.3f fF" % driver["cap"]
    return figure, point, header(body, "Startpoint"), detail


# ----------------------------------------------------------------------
# Derates of the constraints
# ----------------------------------------------------------------------

# The model's delay arcs come without the constraints' cell delay derate,
# which a session that reads the model applies to them as to any cell,
# while its setup and hold arcs already hold the derated paths. The
# block-wide derates are read here to apply them the same way.
def cell_derates(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError("constraints: %s" % error)
    derates = {}
    for line in text.splitlines():
        words = line.split("#")[0].split()
        if words[:1] != ["set_timing_derate"] or "-cell_delay" not in words:
            continue
        if len(words) != 4:
            continue
        for side in ("-early", "-late"):
            if side in words:
                derates.setdefault(side[1:], []).append(float(words[words.index(side) + 1]))
    for side in ("early", "late"):
        if len(derates.get(side, [])) != 1:
            raise CheckError("constraints: %d block-wide %s cell delay derates in %s"
                             % (len(derates.get(side, [])), side, path))
    return {side: values[0] for side, values in derates.items()}


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

def liberty_figure(pins, port, direction, edge, delay):
    if port not in pins:
        raise CheckError("no Liberty pin")
    arcs = [arc for arc in pins[port]["arcs"] if arc["related"] == "core_clk"]
    if direction == "input":
        wanted = "setup_rising" if delay == "max" else "hold_rising"
        chosen = [arc for arc in arcs if arc["type"] == wanted]
        table_name = "%s_constraint" % edge
    else:
        chosen = [arc for arc in arcs if arc["type"] == "rising_edge" and arc["early"] == (delay == "min")]
        table_name = "cell_%s" % edge
        wanted = "rising_edge %s" % ("early" if delay == "min" else "late")
    if len(chosen) != 1:
        raise CheckError("%d Liberty arcs %s to core_clk" % (len(chosen), wanted))
    if table_name not in chosen[0]["tables"]:
        raise CheckError("Liberty arc %s has no %s" % (wanted, table_name))
    return chosen[0]["tables"][table_name]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--sdc", required=True, help="constraints of the report")
    parser.add_argument("--ports", required=True, help="port name patterns, as regular expressions")
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--result", required=True)
    options = parser.parse_args()

    lines = []
    misses = []

    def note(text):
        lines.append(text)
        print(text)

    try:
        pins = read_liberty(options.liberty)
        blocks = list(report_blocks(options.report))
        derates = cell_derates(options.sdc)
    except CheckError as error:
        note("FAIL  %s" % error)
        open(options.result, "w").write("\n".join(lines) + "\n")
        return 1

    pattern = re.compile(options.ports)
    expected = sorted(name for name in pins if pattern.fullmatch(name))
    seen = {}
    unloaded = set()
    compared = 0
    over = 0
    worst = 0.0
    worst_name = ""
    note("cell delay derates: early %.3f, late %.3f, applied to the clock-to-output arcs" % (derates["early"], derates["late"]))
    note("")
    row = "%-16s %-6s %-4s %-3s %10s %10s %10s %7s  %s"
    note(row % ("port", "dir", "edge", "chk", "liberty", "applied", "report", "diff", "endpoint or start"))
    for (port, direction, edge, delay), body in blocks:
        if not pattern.fullmatch(port):
            continue
        seen[port] = seen.get(port, 0) + 1
        key = "%s %s %s" % (port, edge, delay)
        # A port that no register reads or drives has neither a path nor
        # an arc; it is listed, and a path or an arc alone is a miss.
        if "No paths found" in body and port in pins and not pins[port]["arcs"]:
            unloaded.add(port)
            note(row % (port, direction, edge, delay, "-", "-", "-", "-", "no path, no arc"))
            continue
        try:
            figure, point, end, detail = figure_from_report(direction, delay, body, port)
            table = liberty_figure(pins, port, direction, edge, delay)
            raw = table.lookup(**point)
        except (CheckError, KeyError) as error:
            misses.append("%s: %s" % (key, error))
            note(row % (port, direction, edge, delay, "-", "-", "-", "-", "MISS %s" % error))
            continue
        model = raw
        if direction == "output":
            model = raw * derates["late" if delay == "max" else "early"]
        difference = model - figure
        compared += 1
        note((row.replace("%10s", "%10.3f").replace("%7s", "%7.3f"))
             % (port, direction, edge, delay, raw, model, figure, difference, "%s (%s)" % (end, detail)))
        if abs(difference) > abs(worst):
            worst = difference
            worst_name = key
        if abs(difference) > options.tolerance:
            over += 1
            misses.append("%s: Liberty %.3f ps, report %.3f ps, %.3f ps apart" % (key, model, figure, difference))

    for port in expected:
        if port not in seen:
            misses.append("%s: in the Liberty, not in the report" % port)
        elif seen[port] != 4:
            misses.append("%s: %d paths in the report, not 4" % (port, seen[port]))
    for port in sorted(seen):
        if port not in pins:
            misses.append("%s: in the report, not in the Liberty" % port)

    note("")
    note("ports          %d in the Liberty, %d in the report" % (len(expected), len(seen)))
    note("unloaded       %d ports with no path and no arc: %s" % (len(unloaded), " ".join(sorted(unloaded, key=natural)) or "none"))
    note("compared       %d arcs, %d over %.1f ps" % (compared, over, options.tolerance))
    note("worst          %.3f ps at %s" % (worst, worst_name))
    for miss in misses:
        note("MISS  %s" % miss)
    note("%s  east port arcs, %d misses" % ("FAIL" if misses else "PASS", len(misses)))
    open(options.result, "w").write("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
