# ----------------------------------------------------------------------
# compare_drc.py    ECO slice DRC markers against the release run
# ----------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="DRC stage folder of the release slice")
parser.add_argument("--eco", required=True, help="DRC stage folder of the ECO slice")
parser.add_argument("--base-def", required=True)
parser.add_argument("--eco-def", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF, repeatable")
parser.add_argument("--base-gds", help="GDS that the base run must have read")
parser.add_argument("--eco-gds", help="GDS that the ECO run must have read")
parser.add_argument("--top", default="tmu_slice")
parser.add_argument("--listed", type=int, default=40, help="markers new in the ECO run printed, the report holds all")
parser.add_argument("--report", help="copy of the printed report")
args = parser.parse_args()

report_lines = []


class CheckError(Exception):
    pass


def say(line="", printed=True):
    report_lines.append(line)
    if printed:
        print(line)


def finish(status):
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as report:
            report.write("\n".join(report_lines) + "\n")
    sys.stdout.flush()
    sys.exit(status)


def need_file(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"no file {path}")
    return path


# ----------------------------------------------------------------------
# DRC stage outputs
# ----------------------------------------------------------------------

NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
POINT = re.compile(rf"({NUMBER}),({NUMBER})")
SHAPE_KINDS = ("polygon", "box", "edge-pair", "edge")


def read_counts(path):
    counts = {}
    total = None
    verdict = None
    gds = None
    in_table = False
    with open(need_file(path)) as summary:
        for number, line in enumerate(summary, 1):
            line = line.rstrip("\n")
            if line.startswith("gds "):
                gds = line.split(None, 1)[1].strip()
            elif re.match(r"Rule\s+Own\s+Repeat\s+Stock\b", line):
                in_table = True
            elif in_table:
                row = re.match(r"(\S+)\s+(\d+)\s+(\d+)\s+(\d+)(?:\s.*)?$", line)
                if line.startswith("total"):
                    if not row:
                        raise CheckError(f"{path}:{number}: total line unreadable")
                    total = (int(row.group(2)), int(row.group(4)))
                    in_table = False
                elif row:
                    if row.group(1) in counts:
                        raise CheckError(f"{path}:{number}: rule {row.group(1)} counted twice")
                    counts[row.group(1)] = {"own": int(row.group(2)), "stock": int(row.group(4))}
                elif not re.match(r"\s+own \(", line):
                    raise CheckError(f"{path}:{number}: line in the count table unreadable: {line.strip()[:60]}")
            elif re.match(r"DRC (PASS|FAIL) ", line):
                verdict = line
    if gds is None:
        raise CheckError(f"{path}: no gds line")
    if total is None:
        raise CheckError(f"{path}: no count table or no total line")
    if verdict is None:
        raise CheckError(f"{path}: no DRC PASS or DRC FAIL line, the run did not finish")
    for kind, index in (("own", 0), ("stock", 1)):
        if sum(entry[kind] for entry in counts.values()) != total[index]:
            raise CheckError(f"{path}: {kind} counts per rule do not add up to the total {total[index]}")
    return counts, gds, verdict


def marker_shapes(text, where):
    kind, _, points = text.partition(": ")
    if kind not in SHAPE_KINDS:
        raise CheckError(f"{where}: marker value of kind {kind!r} unreadable")
    found = [(float(x), float(y)) for x, y in POINT.findall(points)]
    if len(found) < 2:
        raise CheckError(f"{where}: marker value holds {len(found)} points: {text[:60]}")
    return found


def read_database(path):
    try:
        root = ElementTree.parse(need_file(path)).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"{path} unreadable: {error}")
    if root.tag != "report-database":
        raise CheckError(f"{path} is no marker database")
    if root.findtext("top-cell") != args.top:
        raise CheckError(f"{path} is of {root.findtext('top-cell')!r}, expected {args.top}")
    items = root.find("items")
    if items is None:
        raise CheckError(f"{path}: no items section")

    markers = []
    for number, item in enumerate(items.findall("item"), 1):
        where = f"{path} item {number}"
        category = re.fullmatch(r"(own|stock)\.(?:'(.*)'|([^.']+))", item.findtext("category", ""))
        if not category:
            raise CheckError(f"{where}: category {item.findtext('category')!r} is neither own nor stock")
        kind = category.group(1)
        rule = category.group(2) if category.group(2) is not None else category.group(3)
        points = []
        for value in item.iter("value"):
            points += marker_shapes(value.text or "", where)
        if not points:
            raise CheckError(f"{where}: marker holds no shape")
        xs = [x for x, y in points]
        ys = [y for x, y in points]
        place = tuple(sorted((round(x * 1e5), round(y * 1e5)) for x, y in points))
        markers.append({"kind": kind, "rule": rule, "box": (min(xs), min(ys), max(xs), max(ys)), "place": place})
    return markers


def read_own_list(path):
    listed = {}
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            row = re.match(r"(\S+)\s+\(", line)
            if not row or " marker (" not in line:
                raise CheckError(f"{path}:{number}: own marker line unreadable")
            listed[row.group(1)] = listed.get(row.group(1), 0) + 1
    return listed


def read_run(folder, expected_gds, design):
    counts, gds, verdict = read_counts(os.path.join(folder, "drc_counts.txt"))
    markers = read_database(os.path.join(folder, f"{args.top}.lyrdb"))
    own_listed = read_own_list(os.path.join(folder, "own_markers.txt"))

    # Three outputs of one run must agree
    found = {}
    for marker in markers:
        entry = found.setdefault(marker["rule"], {"own": 0, "stock": 0})
        entry[marker["kind"]] += 1
    for rule in sorted(set(found) | set(counts)):
        if rule not in counts:
            raise CheckError(f"{folder}: rule {rule} has markers in the database and no count")
        if rule not in found:
            found[rule] = {"own": 0, "stock": 0}
        for kind in ("own", "stock"):
            if found[rule][kind] != counts[rule][kind]:
                raise CheckError(f"{folder}: {rule} has {found[rule][kind]} {kind} markers in the database, "
                                 f"{counts[rule][kind]} counted")
        if own_listed.get(rule, 0) != counts[rule]["own"]:
            raise CheckError(f"{folder}: {rule} has {own_listed.get(rule, 0)} lines in own_markers.txt, "
                             f"{counts[rule]['own']} own markers counted")
    if set(own_listed) - set(counts):
        raise CheckError(f"{folder}: own_markers.txt names rules without a count: {sorted(set(own_listed) - set(counts))}")

    # The run must be of the expected GDS, and the GDS and DEF must be
    # older than the run's start. The stage writes its deck copy first, and
    # a GDS rewritten while the tiles ran is caught only by that time.
    if expected_gds and os.path.realpath(gds) != os.path.realpath(need_file(expected_gds)):
        raise CheckError(f"{folder} is a run of {gds}, expected {expected_gds}")
    start = os.path.getmtime(need_file(os.path.join(folder, "tile_deck.lydrc")))
    for source in ([expected_gds] if expected_gds else []) + [design]:
        if os.path.getmtime(need_file(source)) > start:
            raise CheckError(f"{source} is newer than the start of the run in {folder}")
    return {"counts": counts, "markers": markers, "gds": gds, "verdict": verdict, "folder": folder}


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

def read_lefs(paths):
    widths = {}
    vias = {}
    sizes = {}
    for path in paths:
        with open(need_file(path)) as lef:
            lines = [line.split("#", 1)[0].split() for line in lef]
        block = None
        name = None
        layer = None
        for number, words in enumerate(lines, 1):
            if not words:
                continue
            if block is None:
                if words[0] in ("PROPERTYDEFINITIONS", "UNITS"):
                    block, name = words[0], words[0]
                elif words[0] in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE") and len(words) >= 2:
                    block, name, layer = words[0], words[1], None
                    if block == "VIA":
                        vias[name] = []
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == name:
                block = None
                continue
            if block == "LAYER" and words[0] == "WIDTH" and name not in widths:
                widths[name] = float(words[1])
            elif block == "VIA" and words[0] == "LAYER":
                layer = words[1]
            elif block == "VIA" and words[0] == "RECT":
                try:
                    corners = [float(word) for word in words[1:5]]
                except ValueError:
                    raise CheckError(f"{path}:{number}: via rectangle unreadable")
                vias[name].append((layer, corners))
            elif block == "MACRO" and words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise CheckError(f"{path}:{number}: macro size unreadable")
                sizes.setdefault(name, (float(words[1]), float(words[3])))
        if block is not None:
            raise CheckError(f"{path}: {block} {name} has no END")
    for name, rects in vias.items():
        if not rects:
            raise CheckError(f"LEF via {name} has no rectangle")
    if not widths or not vias or not sizes:
        raise CheckError("LEF files give no layer widths, vias or macro sizes")
    return widths, vias, sizes


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def orient_rect(rect, orient):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turned = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
              "W": lambda x, y: (-y, x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
              "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}[orient]
    points = [turned(x, y) for x, y in corners]
    return (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))


def sections(path):
    found = {}
    name = None
    lines = []
    with open(need_file(path)) as design:
        for line in design:
            words = line.split(None, 1)
            if not words:
                continue
            if name is None and words[0] in ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS", "UNITS"):
                if words[0] == "UNITS":
                    found["UNITS"] = line.split()
                    continue
                name = words[0]
                lines = []
            elif name is not None and words[0] == "END" and line.split()[1:2] == [name]:
                found[name] = lines
                name = None
            elif name is not None:
                lines.append(line)
    if name is not None:
        raise CheckError(f"{path}: section {name} has no END")
    for needed in ("UNITS", "COMPONENTS", "NETS"):
        if needed not in found:
            raise CheckError(f"{path}: no {needed} section")
    return found


def statements(lines, where):
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                if not words or words[0] != "-":
                    raise CheckError(f"{where}: statement without a name: {' '.join(words[:6])}")
                yield words
                words = []
            else:
                words.append(word)
    if words:
        raise CheckError(f"{where}: last statement has no ';'")


def def_vias(lines, where, units):
    vias = {}
    for words in statements(lines, where):
        name = words[1]
        fields = {}
        rects = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise CheckError(f"{where}: via {name} unreadable at {words[index]!r}")
            key = words[index + 1]
            index += 2
            if key == "RECT":
                numbers = [float(word) / units for word in words[index + 2:index + 9] if word not in "()"]
                rects.append((words[index], numbers[:4]))
                index += 9
                continue
            values = []
            while index < len(words) and words[index] != "+":
                values.append(words[index])
                index += 1
            fields[key] = values
        if "VIARULE" in fields:
            try:
                cut_x, cut_y = (float(value) for value in fields["CUTSIZE"])
                space_x, space_y = (float(value) for value in fields["CUTSPACING"])
                bottom, cut, top = fields["LAYERS"]
                enclosure = [float(value) for value in fields["ENCLOSURE"]]
                rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
                origin = [float(value) for value in fields.get("ORIGIN", ["0", "0"])]
                offset = [float(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
            except (KeyError, ValueError):
                raise CheckError(f"{where}: generated via {name} unreadable")
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for layer, enclose_x, enclose_y, shift_x, shift_y in (
                    (bottom, enclosure[0], enclosure[1], offset[0], offset[1]), (cut, 0, 0, 0, 0),
                    (top, enclosure[2], enclosure[3], offset[2], offset[3])):
                x = origin[0] + shift_x
                y = origin[1] + shift_y
                rects.append((layer, [(x - half_x - enclose_x) / units, (y - half_y - enclose_y) / units,
                                      (x + half_x + enclose_x) / units, (y + half_y + enclose_y) / units]))
        if not rects:
            raise CheckError(f"{where}: via {name} gives no rectangle")
        vias[name] = rects
    return vias


def read_components(lines, where):
    components = {}
    for words in statements(lines, where):
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                if words[index + 1] != "(" or words[index + 4] != ")" or words[index + 5] not in ORIENTS:
                    raise CheckError(f"{where}: placement of {words[1]} unreadable")
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        components[words[1]] = (words[2], place)
    return components


# A net is its pins and its routed pieces, each piece in its own order
def net_parts(words, where):
    connections = []
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] != "(":
            raise CheckError(f"{where}: connection of net {words[1]} unreadable")
        end = words.index(")", index)
        connections.append(" ".join(words[index + 1:end]))
        index = end + 1
    pieces = []
    while index < len(words):
        key = words[index + 1] if index + 1 < len(words) else ""
        if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index += 2
            piece = []
            while index < len(words) and words[index] != "+":
                if words[index] == "NEW":
                    pieces.append(tuple(piece))
                    piece = []
                else:
                    piece.append(words[index])
                index += 1
            pieces.append(tuple(piece))
        elif key in ("USE", "SOURCE", "WEIGHT", "PATTERN"):
            index += 3
        else:
            raise CheckError(f"{where}: net {words[1]} has an unhandled property {key!r}")
    return tuple(sorted(connections)), tuple(sorted(piece for piece in pieces if piece))


def read_nets(lines, where, keep_from=None):
    digests = {}
    kept = {}
    for words in statements(lines, where):
        parts = net_parts(words, where)
        digest = hashlib.sha1(repr(parts).encode()).digest()
        digests[words[1]] = digest
        if keep_from is not None and keep_from.get(words[1]) != digest:
            kept[words[1]] = parts
    return digests, kept


# Routed rectangles of one piece in um: wires are extended by half their
# width at both ends, as the DEF default
def piece_rects(piece, widths, vias, units, net):
    if not piece or piece[0] not in widths:
        raise CheckError(f"net {net}: routing layer {piece[0] if piece else None!r} has no LEF width")
    layer = piece[0]
    half = widths[layer] / 2
    rects = []
    point = None
    index = 1
    while index < len(piece):
        word = piece[index]
        if word == "(":
            end = piece.index(")", index)
            values = piece[index + 1:end]
            if len(values) not in (2, 3):
                raise CheckError(f"net {net}: point {' '.join(values)} unreadable")
            try:
                x = point[0] if values[0] == "*" else int(values[0]) / units
                y = point[1] if values[1] == "*" else int(values[1]) / units
                extension = max(half, int(values[2]) / units) if len(values) == 3 else half
            except (TypeError, ValueError):
                raise CheckError(f"net {net}: point {' '.join(values)} unreadable")
            if point is not None:
                rects.append((layer, min(point[0], x) - extension, min(point[1], y) - extension,
                              max(point[0], x) + extension, max(point[1], y) + extension))
            point = (x, y)
            index = end + 1
        elif word == "RECT":
            if point is None or piece[index + 1] != "(" or piece[index + 6] != ")":
                raise CheckError(f"net {net}: patch rectangle unreadable")
            dx1, dy1, dx2, dy2 = (int(value) / units for value in piece[index + 2:index + 6])
            rects.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
            index += 7
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif word == "VIRTUAL":
            raise CheckError(f"net {net}: virtual points are not handled")
        else:
            if word not in vias or point is None:
                raise CheckError(f"net {net}: via {word!r} unknown or not at a point")
            orient = "N"
            if index + 1 < len(piece) and piece[index + 1] in ORIENTS:
                orient = piece[index + 1]
                index += 1
            for via_layer, rect in vias[word]:
                x1, y1, x2, y2 = orient_rect(rect, orient)
                rects.append((via_layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
            index += 1
    if point is None:
        raise CheckError(f"net {net}: routed piece without a point")
    return rects


# ----------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------

GRID = 2.0


def cells_of(box):
    x1, y1, x2, y2 = box
    for column in range(int(x1 // GRID), int(x2 // GRID) + 1):
        for row in range(int(y1 // GRID), int(y2 // GRID) + 1):
            yield column, row


def touches(first, second, margin=1e-6):
    return first[0] <= second[2] + margin and second[0] <= first[2] + margin and \
        first[1] <= second[3] + margin and second[1] <= first[3] + margin


def centre(box):
    return f"({(box[0] + box[2]) / 2:.3f}, {(box[1] + box[3]) / 2:.3f})"


def box_text(box):
    return f"({box[0]:.3f},{box[1]:.3f};{box[2]:.3f},{box[3]:.3f})"


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

def compare():
    failures = []
    base = read_run(args.base, args.base_gds, args.base_def)
    eco = read_run(args.eco, args.eco_gds, args.eco_def)
    if os.path.realpath(base["gds"]) == os.path.realpath(eco["gds"]):
        raise CheckError(f"both runs read {base['gds']}")
    say(f"base  {base['folder']}  gds {base['gds']}")
    say(f"      {base['verdict']}")
    say(f"eco   {eco['folder']}  gds {eco['gds']}")
    say(f"      {eco['verdict']}")

    # Changed nets and new cells
    widths, vias, sizes = read_lefs(args.lef)
    base_sections = sections(args.base_def)
    eco_sections = sections(args.eco_def)
    units = None
    for where, found in ((args.base_def, base_sections), (args.eco_def, eco_sections)):
        words = found["UNITS"]
        if words[:3] != ["UNITS", "DISTANCE", "MICRONS"]:
            raise CheckError(f"{where}: UNITS line unreadable")
        if units is not None and int(words[3]) != units:
            raise CheckError("the two DEF files have different units")
        units = int(words[3])
    all_vias = dict(vias)
    all_vias.update(def_vias(eco_sections.get("VIAS", []), f"{args.eco_def} VIAS", units))

    base_nets, _ = read_nets(base_sections.pop("NETS"), f"{args.base_def} NETS")
    eco_nets, changed = read_nets(eco_sections.pop("NETS"), f"{args.eco_def} NETS", base_nets)
    if not base_nets or not eco_nets:
        raise CheckError("a NETS section holds no net")
    added_nets = sorted(name for name in changed if name not in base_nets)
    removed_nets = sorted(set(base_nets) - set(eco_nets))

    base_cells = read_components(base_sections["COMPONENTS"], f"{args.base_def} COMPONENTS")
    eco_cells = read_components(eco_sections["COMPONENTS"], f"{args.eco_def} COMPONENTS")
    new_cells = sorted(name for name, entry in eco_cells.items() if base_cells.get(name) != entry)
    removed_cells = sorted(set(base_cells) - set(eco_cells))

    index = {}
    shape_count = 0
    for net in sorted(changed):
        for piece in changed[net][1]:
            for layer, *box in piece_rects(piece, widths, all_vias, units, net):
                shape_count += 1
                for cell in cells_of(box):
                    index.setdefault(cell, []).append((box, f"net {net} {layer}"))
    for name in new_cells:
        macro, place = eco_cells[name]
        if macro not in sizes or place is None:
            raise CheckError(f"new cell {name} ({macro}) has no LEF size or no placement")
        width, height = sizes[macro]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = place[0] / units
        y = place[1] / units
        box = (x, y, x + width, y + height)
        for cell in cells_of(box):
            index.setdefault(cell, []).append((box, f"cell {name} {macro}"))

    # Power routing must be the same, since its shapes are not indexed. The
    # ECO's DEF lists the power pins one by one, so pins are left out here.
    power = []
    for where, found in ((args.base_def, base_sections), (args.eco_def, eco_sections)):
        power.append([(words[1], words[words.index("+"):] if "+" in words else [])
                      for words in statements(found.get("SPECIALNETS", []), f"{where} SPECIALNETS")])
    if power[0] != power[1]:
        raise CheckError("the special nets' routing differs between the DEF files, and this check reads no special net")
    say(f"nets  {len(changed)} changed ({len(added_nets)} new), {shape_count} routed shapes; "
        f"{len(removed_nets)} nets removed; special nets' routing the same ({len(power[1])} nets)")
    say(f"cells {len(new_cells)} new or moved, {len(removed_cells)} removed")
    say()

    # Counts side by side
    base_own = {rule for rule, entry in base["counts"].items() if entry["own"]}
    base_places = {(marker["kind"], marker["rule"], marker["place"]) for marker in base["markers"]}
    new_markers = [marker for marker in eco["markers"]
                   if (marker["kind"], marker["rule"], marker["place"]) not in base_places]
    rules = sorted(set(base["counts"]) | set(eco["counts"]))
    say(f"{'Rule':<22} {'Base own':>9} {'ECO own':>9} {'Base stock':>11} {'ECO stock':>10} {'New in ECO':>11}")
    zero = {"own": 0, "stock": 0}
    totals = [0, 0, 0, 0, 0]
    for rule in rules:
        row = [base["counts"].get(rule, zero)["own"], eco["counts"].get(rule, zero)["own"],
               base["counts"].get(rule, zero)["stock"], eco["counts"].get(rule, zero)["stock"],
               sum(1 for marker in new_markers if marker["rule"] == rule)]
        totals = [total + value for total, value in zip(totals, row)]
        say(f"{rule:<22} {row[0]:>9} {row[1]:>9} {row[2]:>11} {row[3]:>10} {row[4]:>11}")
    say(f"{'total':<22} {totals[0]:>9} {totals[1]:>9} {totals[2]:>11} {totals[3]:>10} {totals[4]:>11}")
    say()

    # Own markers under new rules or on the ECO's changes
    for rule in sorted(rule for rule, entry in eco["counts"].items() if entry["own"] and rule not in base_own):
        failures.append(f"{eco['counts'][rule]['own']} own markers under {rule}, which the base run does not break")
    on_change = []
    for marker in eco["markers"]:
        if marker["kind"] != "own":
            continue
        hits = set()
        for cell in cells_of(marker["box"]):
            for box, label in index.get(cell, ()):
                if touches(marker["box"], box):
                    hits.add(label)
        if hits:
            on_change.append((marker, sorted(hits)))
    for marker, hits in on_change:
        origin = "same in the base run" if (marker["kind"], marker["rule"], marker["place"]) in base_places else "new"
        failures.append(f"own {marker['rule']} at {centre(marker['box'])} marker {box_text(marker['box'])} ({origin}) "
                        f"touches {', '.join(hits[:3])}" + (f" and {len(hits) - 3} more" if len(hits) > 3 else ""))

    say(f"{len(new_markers)} markers of the ECO run are not at the same place in the base run"
        + (f", first {args.listed} printed:" if len(new_markers) > args.listed else ":" if new_markers else ""))
    ordered = sorted(new_markers, key=lambda marker: (marker["kind"], marker["rule"], marker["box"]))
    for number, marker in enumerate(ordered):
        say(f"  {marker['kind']:<6} {marker['rule']:<22} {centre(marker['box'])}  marker {box_text(marker['box'])}",
            number < args.listed)
    eco_places = {(marker["kind"], marker["rule"], marker["place"]) for marker in eco["markers"]}
    gone = [marker for marker in base["markers"] if (marker["kind"], marker["rule"], marker["place"]) not in eco_places]
    say(f"{len(gone)} markers of the base run are not at the same place in the ECO run"
        + (f", first {args.listed} printed:" if len(gone) > args.listed else ":" if gone else ""))
    for number, marker in enumerate(sorted(gone, key=lambda marker: (marker["kind"], marker["rule"], marker["box"]))):
        say(f"  {marker['kind']:<6} {marker['rule']:<22} {centre(marker['box'])}  marker {box_text(marker['box'])}",
            number < args.listed)
    say()
    return failures


try:
    problems = compare()
except CheckError as error:
    say(f"COMPARE FAIL: check could not run: {error}")
    finish(1)
except Exception as error:
    say(f"COMPARE FAIL: check crashed: {type(error).__name__}: {error}")
    finish(1)
for problem in problems:
    say(f"FAIL {problem}")
if problems:
    say(f"COMPARE FAIL: {len(problems)} findings against the ECO's DRC requirement")
    finish(1)
say("COMPARE PASS: no own marker under a new rule, none on a changed net or new cell")
finish(0)
