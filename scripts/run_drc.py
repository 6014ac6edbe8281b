# ----------------------------------------------------------------------
# run_drc.py    Kit DRC deck over a level's GDS in tiles
# ----------------------------------------------------------------------

import argparse
import concurrent.futures
import glob
import math
import os
import re
import resource
import subprocess
import sys
import threading
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("--deck", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--threads", type=int, required=True, help="thread count the deck must set")
parser.add_argument("--out", required=True)
parser.add_argument("--kit-gds", required=True, help="folder of the kit's standard-cell GDS files")
parser.add_argument("--tile", type=float, default=20.0, help="tile edge, um")
parser.add_argument("--halo", type=float, default=2.0, help="context around each tile, um")
parser.add_argument("--jobs", type=int, default=6)
parser.add_argument("--timeout", type=int, default=0, help="whole stage, s, 0 for none")
parser.add_argument("--tile-timeout", type=int, default=600, help="one deck run, s")
parser.add_argument("--block", help="placed block whose interior another run checks")
parser.add_argument("--band", type=float, default=3.0, help="checked band inside each block edge, um")
parser.add_argument("--block-report", help="merged marker database of the block's own run")
parser.add_argument("--skip-rule", action="append", default=[], help="rule whose output lines are left out")
parser.add_argument("--wide-rule", action="append", default=[], help="rule run alone in wide tiles")
parser.add_argument("--wide-tile", type=float, default=40.0, help="tile edge of the wide rules, um")
parser.add_argument("--wide-halo", type=float, default=32.0, help="context of the wide rules, um")
parser.add_argument("--upper-layers", help="deck layers checked over the block interiors, comma-separated")
parser.add_argument("--upper-tile", type=float, default=40.0, help="tile edge over the block interiors, um")
parser.add_argument("--merge-only", action="store_true", help="read the tile databases of an earlier run in --out")
parser.add_argument("--examples", type=int, default=5)
parser.add_argument("--shapes-listed", type=int, default=100, help="own markers of a rule listed with their shapes")
args = parser.parse_args()

RUN_FAILED = 2
MARKERS_FOUND = 1
start = time.monotonic()


def fail(message):
    print(f"DRC ERROR {args.top}: {message}")
    sys.stdout.flush()
    os._exit(RUN_FAILED)


# ----------------------------------------------------------------------
# Deck
# ----------------------------------------------------------------------

if not os.path.isfile(args.deck):
    fail(f"no deck {args.deck}")
os.makedirs(args.out, exist_ok=True)
with open(args.deck, newline="") as deck:
    deck_lines = deck.readlines()

# A rule left out is dropped from the run-time copy of the deck, line by
# line, and named in the summary.
# A wide rule leaves the main copy in the same way and runs from a copy
# of its own.
skipped = {}
wide = {}
kept_lines = []
for line in deck_lines:
    rule = next((name for name in args.skip_rule if f'.output("{name}"' in line), None)
    wide_rule = next((name for name in args.wide_rule if f'.output("{name}"' in line), None)
    if rule:
        skipped[rule] = skipped.get(rule, 0) + 1
    elif wide_rule:
        wide[wide_rule] = wide.get(wide_rule, 0) + 1
    else:
        kept_lines.append(line)
for rule in args.skip_rule + args.wide_rule:
    if rule not in skipped and rule not in wide:
        fail(f"rule {rule} to leave out or run alone is not in the deck")

try:
    deck_text = ElementTree.fromstring("".join(kept_lines)).findtext("text")
except ElementTree.ParseError as error:
    fail(f"deck {args.deck} unreadable: {error}")
if not deck_text:
    fail(f"deck {args.deck} has no script text")

# The deck sets its thread count in its own text and reads no variable
# for it, so the stage checks that count against the one asked for.
thread_lines = re.findall(r"^\s*threads\((\d+)\)", deck_text, re.MULTILINE)
if len(thread_lines) != 1:
    fail(f"deck sets its thread count {len(thread_lines)} times, expected once")
if int(thread_lines[0]) != args.threads:
    fail(f"deck runs {thread_lines[0]} threads, the stage asks for {args.threads}")

# Rules the deck writes, outside comments and its grid section (OFFGRID,
# off in the kit). Adjacent string literals are one name, as Ruby joins
# them.
checked_text = deck_text.split("\nif OFFGRID", 1)[0]
checked_text = re.sub(r"^\s*#.*$", "", checked_text, flags=re.MULTILINE)
deck_rules = set()
for literals in re.findall(r'\.output\(\s*((?:"[^"]*"\s*)+)', checked_text):
    deck_rules.add("".join(re.findall(r'"([^"]*)"', literals)))
if not deck_rules:
    fail("no rule outputs found in the deck")

layer_names = {}
for name, number in re.findall(r"^(\w+) = input\((\d+), 0\)", deck_text, re.MULTILINE):
    layer_names[name] = int(number)


# Each tile runs flat on one thread, since the jobs share the cores. The
# deck's hierarchical mode was slower on a tile (53 s against 34 s).
def tile_copy(lines, name):
    copied = []
    mode_lines = 0
    for line in lines:
        if re.match(r"\s*deep\s*$", line):
            line = line.replace("deep", "flat")
            mode_lines += 1
        elif re.match(r"\s*threads\(\d+\)\s*$", line):
            line = re.sub(r"threads\(\d+\)", "threads(1)", line)
        copied.append(line)
    if mode_lines != 1:
        fail(f"deck selects its mode {mode_lines} times, expected one 'deep' line")
    path = os.path.abspath(os.path.join(args.out, name))
    with open(path, "w", newline="") as deck:
        deck.writelines(copied)
    return path


tile_deck = tile_copy(kept_lines, "tile_deck.lydrc")

# The wide rules' copy keeps no other output, and its tiles hold only the
# layers that those rules read.
wide_deck = None
wide_layers = set()
if wide:
    wide_lines = [line for line in deck_lines
                  if ".output(" not in line or any(f'.output("{name}"' in line for name in wide)]
    wide_deck = tile_copy(wide_lines, "wide_deck.lydrc")
    for line in deck_lines:
        if any(f'.output("{name}"' in line for name in wide):
            wide_layers |= {layer_names[word] for word in re.findall(r"\w+", line) if word in layer_names}

# ----------------------------------------------------------------------
# Layout and kit cells
# ----------------------------------------------------------------------

if not os.path.isfile(args.gds) or os.path.getsize(args.gds) == 0:
    fail(f"no GDS {args.gds}")
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"GDS {args.gds} unreadable: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    fail(f"GDS top cells {tops}, expected {args.top}")
top_cell = layout.top_cell()
dbu = layout.dbu
die = top_cell.bbox()

kit_files = sorted(glob.glob(os.path.join(args.kit_gds, "*.gds")))
if not kit_files:
    fail(f"no kit GDS in {args.kit_gds}")
kit_layouts = []
kit_cells = {}
for path in kit_files:
    kit_layout = db.Layout()
    kit_layout.read(path)
    if abs(kit_layout.dbu - dbu) > 1e-12:
        fail(f"kit GDS {path} has dbu {kit_layout.dbu}, the die {dbu}")
    kit_layouts.append(kit_layout)
    for cell in kit_layout.each_cell():
        kit_cells[cell.name] = cell


# A die cell counts as a kit cell when its drawing equals the kit cell of
# its name on every layer. The GDS merge renames the top's own copies with
# a '$1' suffix.
def same_drawing(cell, kit_cell):
    kit_layout = kit_cell.layout()
    for layer in layout.layer_indexes():
        kit_layer = kit_layout.find_layer(layout.get_info(layer))
        ours = db.Region(cell.begin_shapes_rec(layer))
        theirs = db.Region(kit_cell.begin_shapes_rec(kit_layer)) if kit_layer is not None else db.Region()
        if not (ours ^ theirs).is_empty():
            return False
    for kit_layer in kit_layout.layer_indexes():
        if layout.find_layer(kit_layout.get_info(kit_layer)) is None and not kit_cell.bbox_per_layer(kit_layer).empty():
            return False
    return True


kit_base = {}
changed_cells = []
for cell in layout.each_cell():
    name = re.sub(r"\$\d+$", "", cell.name)
    if name in kit_cells and cell.child_cells() == 0:
        if same_drawing(cell, kit_cells[name]):
            kit_base[cell.cell_index()] = name
        else:
            changed_cells.append(cell.name)

# ----------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------

# Block interiors, less the band inside their edges, are left to the
# block's own run.
left_out = db.Region()
block_count = 0
if args.block:
    block = layout.cell(args.block)
    if block is None:
        fail(f"no block cell {args.block} in the GDS")
    band = int(round(args.band / dbu))
    for instance in top_cell.each_inst():
        if instance.cell_index == block.cell_index():
            left_out.insert(instance.bbox().enlarged(-band, -band))
            block_count += 1
    if not block_count:
        fail(f"block {args.block} is not placed in {args.top}")
checked = db.Region(die) - left_out


def make_tiles(prefix, region, size, context, deck, rules, layers=None):
    columns = max(1, math.ceil(die.width() * dbu / size))
    rows = max(1, math.ceil(die.height() * dbu / size))
    made = []
    for row in range(rows):
        for column in range(columns):
            box = db.Box(die.left + die.width() * column // columns, die.bottom + die.height() * row // rows,
                         die.left + die.width() * (column + 1) // columns, die.bottom + die.height() * (row + 1) // rows)
            core = region & db.Region(box)
            if core.is_empty():
                continue
            made.append({"name": f"{prefix}_{row:02d}_{column:02d}", "core": core,
                         "core_box": core.bbox() if core.is_box() else None,
                         "clip": core.bbox().enlarged(context, context), "deck": deck, "rules": rules, "layers": layers})
    grids.append(f"{prefix}: {len(made)} tiles of {size:g} um, halo {context * dbu:g} um"
                 + (f", layers {', '.join(sorted(layers))}" if layers else ""))
    return made


grids = []
halo = int(round(args.halo / dbu))
tiles = make_tiles("tile", checked, args.tile, halo, tile_deck, deck_rules)
if wide:
    wide_names = {number: name for name, number in layer_names.items()}
    tiles += make_tiles("wide", checked, args.wide_tile, int(round(args.wide_halo / dbu)), wide_deck, set(wide),
                        {wide_names[number] for number in wide_layers})
if args.upper_layers:
    if not args.block:
        fail("upper layers need a block")
    upper = set(args.upper_layers.split(","))
    if not upper <= set(layer_names):
        fail(f"upper layers {sorted(upper - set(layer_names))} are not deck layers")
    tiles += make_tiles("upper", left_out, args.upper_tile, halo, tile_deck, deck_rules, upper)

# Kit cells of the die, each placed alone, 5 um apart, for the deck's
# markers in the kit's own drawing
reference_names = sorted(set(kit_base.values()))
reference = {"name": "kit_reference", "deck": tile_deck, "rules": deck_rules, "gds": os.path.join(args.out, "kit_reference.gds"),
             "report": os.path.join(args.out, "kit_reference.lyrdb"), "log": os.path.join(args.out, "kit_reference.log")}
reference_layout = db.Layout()
reference_layout.dbu = dbu
reference_top = reference_layout.create_cell("kit_reference")
reference_places = []
gap = int(round(5.0 / dbu))
x = 0
y = 0
row_height = 0
for count, name in enumerate(reference_names):
    if count and count % 20 == 0:
        x = 0
        y += row_height + gap
        row_height = 0
    cell = reference_layout.create_cell(name)
    cell.copy_tree(kit_cells[name])
    box = cell.bbox()
    place = db.Trans(x - box.left, y - box.bottom)
    reference_top.insert(db.CellInstArray(cell.cell_index(), place))
    reference_places.append((name, place, box.transformed(place)))
    x += box.width() + gap
    row_height = max(row_height, box.height())
if not args.merge_only and reference_names:
    flat_reference = reference_layout.dup()
    flat_reference.top_cell().flatten(-1, True)
    flat_reference.write(reference["gds"])

tile_dir = os.path.join(args.out, "tiles")
os.makedirs(tile_dir, exist_ok=True)
for tile in tiles:
    tile["gds"] = os.path.join(tile_dir, tile["name"] + ".gds")
    tile["report"] = os.path.join(tile_dir, tile["name"] + ".lyrdb")
    tile["log"] = os.path.join(tile_dir, tile["name"] + ".log")


# Tiles are written flat. A database of a hierarchical run names one
# placement of a cell only, however many the cell has, so its markers
# could not be counted in the die.
def write_tile(tile):
    clipped = layout.cell(layout.clip(top_cell.cell_index(), tile["clip"]))
    clipped.name = tile["name"]
    clipped.flatten(-1, True)
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(clipped.cell_index())
    if tile["layers"]:
        options.deselect_all_layers()
        for name in tile["layers"]:
            index = layout.find_layer(layer_names[name], 0)
            if index is not None:
                options.add_layer(index, db.LayerInfo(layer_names[name], 0))
    layout.write(tile["gds"], options)
    layout.prune_cell(clipped.cell_index(), -1)


# ----------------------------------------------------------------------
# Deck runs
# ----------------------------------------------------------------------

# Tiles are cut while the first ones run. The cutting holds one of the
# cores until it is done.
deadline = start + args.timeout if args.timeout else None
stop = threading.Event()
cores = threading.Semaphore(args.jobs)
peak_kib = 0


def run_deck(job):
    with cores:
        if stop.is_set():
            return "not started"
        problem = deck_run(job)
    if problem:
        stop.set()
    return problem


def deck_run(job):
    limit = args.tile_timeout
    if deadline is not None:
        limit = min(limit, deadline - time.monotonic())
        if limit <= 0:
            return f"stage time limit of {args.timeout} s reached before it started"
    if os.path.exists(job["report"]):
        os.remove(job["report"])
    command = ["klayout", "-b", "-r", job["deck"],
               "-rd", f"in_gds={os.path.abspath(job['gds'])}",
               "-rd", f"report_file={os.path.abspath(job['report'])}"]
    job_start = time.monotonic()
    with open(job["log"], "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
        try:
            status = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            return f"stopped after {limit:.0f} s"
    job["seconds"] = time.monotonic() - job_start
    if status != 0:
        return f"deck exited {status}"
    with open(job["log"], errors="replace") as log:
        errors = [line.strip() for line in log if re.search(r"\bERROR\b|Exception", line)]
    if errors:
        return f"log holds errors, first: {errors[0]}"
    return None


if not args.merge_only:
    print(f"run: {len(tiles)} tiles in {args.jobs} jobs ({'; '.join(grids)})")
    sys.stdout.flush()
    failures = []
    cores.acquire()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {}
        if reference_names:
            futures[pool.submit(run_deck, reference)] = reference

        # Wide tiles first, since they run longest
        for tile in sorted(tiles, key=lambda tile: not tile["name"].startswith("wide")):
            if stop.is_set():
                break
            write_tile(tile)
            futures[pool.submit(run_deck, tile)] = tile
        cores.release()
        for future in concurrent.futures.as_completed(futures):
            problem = future.result()
            if problem and problem != "not started":
                failures.append(f"{futures[future]['name']}: {problem} ({futures[future]['log']})")
    if failures:
        fail(f"{len(failures)} deck runs failed, first {failures[0]}")
    peak_kib = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss
run_seconds = time.monotonic() - start

# ----------------------------------------------------------------------
# Marker databases
# ----------------------------------------------------------------------


# Rule label of a category. The deck names one rule with blanks (M1.S.2)
# and gives some a name joined to their description: the label then comes
# from the description or from the name's part before its colon.
def rule_label(category):
    name = category.name().strip()
    if name and " " not in name:
        return name
    description = category.description.strip()
    if not name and description:
        return description.split(" : ", 1)[0].strip()
    head = name.split(" : ", 1)[0].strip()
    half = len(head) // 2
    if len(head) % 2 == 0 and head[:half] == head[half:]:
        return head[:half]
    return head or repr(category.name())


# Marker shapes in integer die units, in an order-free form so that the
# same marker from two tiles compares equal
def canonical(shape):
    if isinstance(shape, db.EdgePair):
        edges = sorted(tuple(sorted(((edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)))) for edge in (shape.first, shape.second))
        return ("pair",) + tuple(edges)
    if isinstance(shape, db.Edge):
        return ("edge",) + tuple(sorted(((shape.p1.x, shape.p1.y), (shape.p2.x, shape.p2.y))))
    points = [(point.x, point.y) for point in shape.each_point_hull()]
    for hole in range(shape.holes()):
        points += [(point.x, point.y) for point in shape.each_point_hole(hole)]
    return ("polygon",) + tuple(sorted(points))


def item_shapes(item, name):
    shapes = []
    for value in item.each_value():
        if value.is_polygon():
            shapes.append(value.polygon().to_itype(dbu))
        elif value.is_box():
            shapes.append(db.DPolygon(value.box()).to_itype(dbu))
        elif value.is_edge_pair():
            shapes.append(value.edge_pair().to_itype(dbu))
        elif value.is_edge():
            shapes.append(value.edge().to_itype(dbu))
        elif value.is_path():
            shapes.append(value.path().polygon().to_itype(dbu))
    if not shapes:
        fail(f"{name}: a marker holds no shape")
    return shapes


def load_markers(job, top_name):
    if not os.path.isfile(job["report"]) or os.path.getsize(job["report"]) == 0:
        fail(f"no marker database {job['report']}")
    database = rdb.ReportDatabase("")
    try:
        database.load(job["report"])
    except Exception as error:
        fail(f"marker database {job['report']} unreadable: {error}")
    if database.top_cell_name != top_name:
        fail(f"marker database {job['report']} is of {database.top_cell_name!r}, expected {top_name}")
    categories = {category.rdb_id(): category for category in database.each_category()}
    missing = sorted(job["rules"] - {category.name() for category in categories.values()})
    if missing:
        fail(f"{job['report']}: {len(missing)} of the run's {len(job['rules'])} rules have no category, first {missing[0]!r}")

    markers = []
    for item in database.each_item():
        category = categories.get(item.category_id())
        if category is None:
            fail(f"{job['report']}: a marker names no category")
        cell = database.cell_by_id(item.cell_id())
        if cell is None or cell.name() != top_name:
            fail(f"{job['report']}: a marker lies in a cell below {top_name}")
        markers.append((rule_label(category), item_shapes(item, job["report"])))
    return markers


def marker_box(shapes):
    box = db.Box()
    for shape in shapes:
        box += shape.bbox()
    return box


# Die markers: those of each tile that touch its core, once each
die_markers = {}
tile_counts = []
for tile in tiles:
    kept = 0
    for rule, shapes in load_markers(tile, tile["name"]):
        box = marker_box(shapes)
        if tile["core_box"] is not None:
            if not tile["core_box"].touches(box):
                continue
        elif tile["core"].interacting(db.Region(box.enlarged(1, 1))).is_empty():
            continue
        key = (rule,) + tuple(sorted(canonical(shape) for shape in shapes))
        if key not in die_markers:
            die_markers[key] = (rule, shapes, box)
        kept += 1
    tile_counts.append((tile["name"], tile.get("seconds"), kept))

# Kit markers in cell coordinates, by cell and rule
kit_markers = {}
if reference_names:
    for rule, shapes in load_markers(reference, "kit_reference"):
        box = marker_box(shapes)
        owners = [(name, place) for name, place, placed in reference_places if placed.enlarged(gap // 2, gap // 2).touches(box)]
        if len(owners) != 1:
            fail(f"kit marker {rule} at {box} lies by {len(owners)} kit cells")
        name, place = owners[0]
        local = tuple(sorted(canonical(shape.transformed(place.inverted())) for shape in shapes))
        kit_markers.setdefault((name, rule), set()).add(local)

# ----------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------

# A die marker is stock when a kit cell placed there shows the same marker
# alone. Every other marker is in the project's own drawing: routing, vias,
# power grid, block edges, or kit cells in a context that changes them.
kit_targets = list(kit_base)


def owner_name(cell):
    return kit_base.get(cell.cell_index(), cell.name)


# Drawn shapes at a marker on the layers that its rule reads, by the cell
# that draws them. Derived layers of the deck stand for the layers they
# are made of.
layer_numbers = {number: name for name, number in layer_names.items()}
derived = {}
for targets, source in re.findall(r"^\(?\s*(\w+(?:\s*,\s*\w+)*)\s*\)?\s*=\s*(.*)$", checked_text, re.MULTILINE):
    for target in re.findall(r"\w+", targets):
        if target not in layer_names:
            derived[target] = set(re.findall(r"\b[a-z]\w*\b", source))


def rule_layers(rule):
    words = set()
    for line in checked_text.splitlines():
        if re.search(r'\.output\(\s*"' + re.escape(rule) + r'["\s]', line) or \
           (rule.startswith("M1.S.2") and '.output("  "' in line):
            words |= set(re.findall(r"\b[a-z]\w*\b", line))
    found = set()
    seen = set()
    while words:
        word = words.pop()
        if word in seen:
            continue
        seen.add(word)
        if word in layer_names:
            found.add(word)
        elif word in derived:
            words |= derived[word]
    return found


layers_of_rule = {}


def shapes_at(box, rule):
    if rule not in layers_of_rule:
        layers_of_rule[rule] = rule_layers(rule) or set(layer_names)
    layers = [layer for layer in layout.layer_indexes()
              if layout.get_info(layer).datatype == 0
              and layer_numbers.get(layout.get_info(layer).layer) in layers_of_rule[rule]]
    found = {}
    iterator = db.RecursiveShapeIterator(layout, top_cell, layers, box.enlarged(1, 1), False)
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            label = f"{layer_numbers[layout.get_info(iterator.layer()).layer]} of {owner_name(iterator.cell())}"
            found.setdefault(label, []).append(shape.polygon.transformed(iterator.trans()).bbox())
        iterator.next()
    return found


# Own markers of the block's run, in block coordinates, and the block's
# placements. A top marker that equals one of them in a block copy repeats
# the block's marker there.
block_markers = set()
block_places = []
if args.block_report:
    if not args.block:
        fail("a block report needs a block")
    if not os.path.isfile(args.block_report):
        fail(f"no block report {args.block_report}")
    block_database = rdb.ReportDatabase("")
    try:
        block_database.load(args.block_report)
    except Exception as error:
        fail(f"block report {args.block_report} unreadable: {error}")
    if block_database.top_cell_name != args.block:
        fail(f"block report is of {block_database.top_cell_name!r}, expected {args.block}")
    for item in block_database.each_item():
        category = block_database.category_by_id(item.category_id())
        if category.parent() is not None and category.parent().name() == "own":
            block_markers.add((category.name(),) + tuple(sorted(canonical(shape) for shape in item_shapes(item, args.block_report))))
    for instance in top_cell.each_inst():
        if instance.cell_index == block.cell_index():
            block_places.append((instance.bbox(), instance.cplx_trans.inverted()))

# Only rules that some kit cell breaks alone need the search for kit cells
kit_rules = {rule for name, rule in kit_markers}
classified = []
for key, (rule, shapes, box) in sorted(die_markers.items(), key=lambda pair: (pair[1][0], pair[1][2].left, pair[1][2].bottom)):
    stock_cell = None
    if rule in kit_rules:
        iterator = db.RecursiveInstanceIterator(layout, top_cell, box, False)
        iterator.targets = kit_targets
        while not iterator.at_end() and stock_cell is None:
            name = kit_base[iterator.inst_cell().cell_index()]
            place = (iterator.trans() * iterator.inst_trans()).inverted()
            local = tuple(sorted(canonical(shape.transformed(place)) for shape in shapes))
            if local in kit_markers.get((name, rule), ()):
                stock_cell = name
            iterator.next()
    repeat = False
    if not stock_cell and block_markers:
        for outline, place in block_places:
            if outline.touches(box):
                local = (rule,) + tuple(sorted(canonical(shape.transformed(place)) for shape in shapes))
                repeat = repeat or local in block_markers
    classified.append((rule, "stock" if stock_cell else "own", stock_cell, shapes, box, repeat))

# Merged database, one category per class and one below it per rule
database = rdb.ReportDatabase(f"DRC {args.top}")
database.top_cell_name = args.top
database_cell = database.create_cell(args.top)
parents = {}
rule_categories = {}
for rule, kind, stock_cell, shapes, box, repeat in classified:
    if kind not in parents:
        parents[kind] = database.create_category(kind)
    if (kind, rule) not in rule_categories:
        rule_categories[(kind, rule)] = database.create_category(parents[kind], rule)
    item = database.create_item(database_cell.rdb_id(), rule_categories[(kind, rule)].rdb_id())
    for shape in shapes:
        item.add_value(shape.to_dtype(dbu))
merged_report = os.path.join(args.out, f"{args.top}.lyrdb")
database.save(merged_report)

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

counts = {}
own_lines = []
for rule, kind, stock_cell, shapes, box, repeat in classified:
    entry = counts.setdefault(rule, {"own": 0, "stock": 0, "repeat": 0, "cells": {}, "examples": []})
    entry[kind] += 1
    entry["repeat"] += repeat
    centre = box.center().to_dtype(dbu)
    if kind == "stock":
        entry["cells"][stock_cell] = entry["cells"].get(stock_cell, 0) + 1
        continue
    # The shapes at a marker are listed for the first markers of each rule
    # only, since a rule can have a hundred thousand.
    involved = "not listed"
    if entry["own"] <= args.shapes_listed:
        involved = "; ".join(f"{label} " + " ".join(str(shape.to_dtype(dbu)) for shape in shapes[:3])
                             for label, shapes in sorted(shapes_at(box, rule).items()))
    origin = f"  repeats {args.block}'s marker" if repeat else ""
    own_lines.append(f"{rule:<22} ({centre.x:.3f}, {centre.y:.3f})  marker {box.to_dtype(dbu)}{origin}  shapes: {involved}")
    if len(entry["examples"]) < args.examples:
        entry["examples"].append(f"({centre.x:.3f}, {centre.y:.3f})")

lines = [f"DRC {args.top}  deck {args.deck}  threads {args.threads} in the deck, 1 per tile"]
lines.append(f"gds     {args.gds}")
lines.append(f"report  {merged_report}")
for grid in grids:
    lines.append(f"tiles   {grid}")
lines.append(f"jobs    {args.jobs}, each tile on one thread")
if args.block:
    lines.append(f"left out  interiors of the {block_count} {args.block} copies, less a {args.band:g} um band inside each edge")
if not args.merge_only:
    seconds = [tile["seconds"] for tile in tiles]
    lines.append(f"run     {run_seconds:.0f} s wall, tile runs {min(seconds):.0f} to {max(seconds):.0f} s "
                 f"(mean {sum(seconds) / len(seconds):.0f} s), peak memory of one run {peak_kib / 1024 ** 2:.2f} GiB")
lines.append(f"rules   {len(deck_rules)} in the main copy of the deck, {len(wide)} in the wide copy")
for rule, count in sorted(skipped.items()):
    lines.append(f"left out  {rule} ({count} output lines of the deck)")
for rule, count in sorted(wide.items()):
    lines.append(f"wide    {rule} ({count} output lines of the deck) in the wide tiles")
lines.append(f"kit     {len(set(kit_base.values()))} kit cells in the die, {len(reference_names)} run alone for the stock markers")
if args.block_report:
    lines.append(f"block   {len(block_markers)} own markers of {args.block} in {args.block_report}; "
                 f"'Repeat' counts own markers that equal one of them in a {args.block} copy")
if changed_cells:
    lines.append(f"        {len(changed_cells)} cells named as kit cells differ from the kit and count as own drawing: "
                 + ", ".join(sorted(changed_cells)[:8]))
lines.append("")
lines.append(f"{'Rule':<22} {'Own':>7} {'Repeat':>7} {'Stock':>7}  Kit cells of the stock markers, own examples (um)")
total_own = 0
total_repeat = 0
total_stock = 0
for rule in sorted(counts):
    entry = counts[rule]
    total_own += entry["own"]
    total_repeat += entry["repeat"]
    total_stock += entry["stock"]
    cells = ", ".join(f"{name} {count}" for name, count in sorted(entry["cells"].items(), key=lambda pair: -pair[1])[:3])
    lines.append(f"{rule:<22} {entry['own']:>7} {entry['repeat']:>7} {entry['stock']:>7}  {cells}")
    for example in entry["examples"]:
        lines.append(f"{'':<48}own {example}")
lines.append(f"{'total':<22} {total_own:>7} {total_repeat:>7} {total_stock:>7}")
lines.append("")
own_rules = sum(1 for entry in counts.values() if entry["own"])
stock_rules = sum(1 for entry in counts.values() if entry["stock"])
if total_own:
    repeats = f" ({total_repeat} repeat {args.block}'s)" if args.block_report else ""
    verdict = (f"DRC FAIL {args.top}: {total_own} markers in own drawing{repeats} under {own_rules} rules, "
               f"{total_stock} stock markers under {stock_rules} rules")
else:
    verdict = f"DRC PASS {args.top}: no marker in own drawing, {total_stock} stock markers under {stock_rules} rules"
lines.append(verdict)

with open(os.path.join(args.out, "own_markers.txt"), "w") as listing:
    listing.write("\n".join(own_lines) + ("\n" if own_lines else ""))
with open(os.path.join(args.out, "tiles.txt"), "w") as listing:
    for name, seconds, kept in tile_counts:
        listing.write(f"{name}  {'' if seconds is None else f'{seconds:.1f} s'}  {kept} markers\n")
with open(os.path.join(args.out, "drc_counts.txt"), "w") as summary:
    summary.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(MARKERS_FOUND if total_own else 0)
