# ----------------------------------------------------------------------
# run_drc.py    Kit DRC deck over a whole GDS, markers per rule
# ----------------------------------------------------------------------

import argparse
import os
import re
import resource
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("--deck", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=0, help="seconds, 0 for none")
parser.add_argument("--examples", type=int, default=3)
parser.add_argument("--report", help="parse this marker database, without a run")
parser.add_argument("--skip-rule", action="append", default=[], help="rule whose output lines are left out")
args = parser.parse_args()

RUN_FAILED = 2
MARKERS_FOUND = 1


def fail(message):
    print(f"DRC ERROR {args.top}: {message}")
    sys.exit(RUN_FAILED)


# Marker counts of the rules that a stopped run finished, from the deck's
# verbose log, which gives each output's shape count. The report itself
# is written only at the end of a run.
def log_counts(log_file, deck_file):
    with open(deck_file) as deck:
        deck_lines = deck.read().splitlines()
    text_start = next(number for number, line in enumerate(deck_lines) if "<text>" in line)
    with open(log_file, errors="replace") as log:
        log_lines = log.read().splitlines()
    found = []
    for number, line in enumerate(log_lines):
        match = re.match(r'"output" in: [^:]+:(\d+)$', line)
        if not match:
            continue
        source = deck_lines[text_start + int(match.group(1)) - 1]
        rule = re.search(r'\.output\(\s*"([^"]*)"', source)
        for stats in log_lines[number + 1:number + 4]:
            counts = re.search(r"(\d+) \(flat\)\s+(\d+) \(hierarchical\)", stats)
            if counts:
                found.append((rule.group(1) if rule else "?", int(counts.group(1)), int(counts.group(2))))
                break
    return found


def fail_with_log(message):
    found = log_counts(log_file, deck_file)
    print(f"finished outputs in the log: {len(found)} of the deck's {len(deck_rules)} rules")
    for rule, flat, hierarchical in found:
        if flat:
            print(f"  {rule!r:<24} {flat:>8} in the die {hierarchical:>6} reported")
    fail(message)


# Deck and its rule names
if not os.path.isfile(args.deck):
    fail(f"no deck {args.deck}")
os.makedirs(args.out, exist_ok=True)

# A rule left out runs from a copy of the deck in the output folder,
# without the lines that write that rule. Every such rule is named in the
# summary.
deck_file = os.path.abspath(args.deck)
skipped = {}
if args.skip_rule:
    with open(args.deck) as deck:
        deck_lines = deck.readlines()
    kept_lines = []
    for line in deck_lines:
        rule = next((name for name in args.skip_rule if f'.output("{name}"' in line), None)
        if rule:
            skipped[rule] = skipped.get(rule, 0) + 1
        else:
            kept_lines.append(line)
    for rule in args.skip_rule:
        if rule not in skipped:
            fail(f"rule {rule} to leave out is not in the deck")
    deck_file = os.path.abspath(os.path.join(args.out, "deck.lydrc"))
    with open(deck_file, "w") as deck:
        deck.writelines(kept_lines)

try:
    deck_text = ElementTree.parse(deck_file).getroot().findtext("text")
except ElementTree.ParseError as error:
    fail(f"deck {args.deck} unreadable: {error}")
if not deck_text:
    fail(f"deck {args.deck} has no script text")

# The deck sets its thread count in its own text and reads no variable for
# it, so the stage checks that count against the one asked for.
thread_lines = re.findall(r"^\s*threads\((\d+)\)", deck_text, re.MULTILINE)
if len(thread_lines) != 1:
    fail(f"deck sets its thread count {len(thread_lines)} times, expected once")
if int(thread_lines[0]) != args.threads:
    fail(f"deck runs {thread_lines[0]} threads, the stage asks for {args.threads}")

# Rules the deck writes, outside its grid section (OFFGRID, off in the
# kit). Adjacent string literals are one name, as Ruby joins them.
checked_text = deck_text.split("\nif OFFGRID", 1)[0]
deck_rules = set()
for literals in re.findall(r'\.output\(\s*((?:"[^"]*"\s*)+)', checked_text):
    deck_rules.add("".join(re.findall(r'"([^"]*)"', literals)))
if not deck_rules:
    fail("no rule outputs found in the deck")

# ----------------------------------------------------------------------
# Deck run
# ----------------------------------------------------------------------

report_file = os.path.abspath(args.report or os.path.join(args.out, f"{args.top}.lyrdb"))
log_file = os.path.join(args.out, "drc.log")
elapsed = None
peak_gib = None

if not args.report:
    if not os.path.isfile(args.gds) or os.path.getsize(args.gds) == 0:
        fail(f"no GDS {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"GDS top cells {tops}, expected {args.top}")
    del layout

    if os.path.exists(report_file):
        os.remove(report_file)
    command = ["klayout", "-b", "-r", deck_file,
               "-rd", f"in_gds={os.path.abspath(args.gds)}",
               "-rd", f"report_file={report_file}"]
    print("run: " + " ".join(command))
    sys.stdout.flush()
    start = time.monotonic()
    with open(log_file, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=args.out)
        try:
            status = process.wait(timeout=args.timeout or None)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            fail_with_log(f"deck stopped after the time limit of {args.timeout} s ({log_file})")
    elapsed = time.monotonic() - start
    peak_gib = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 ** 2
    if status != 0:
        fail_with_log(f"deck exited {status} ({log_file})")
    with open(log_file, errors="replace") as log:
        errors = [line.strip() for line in log if re.search(r"\bERROR\b|Exception", line)]
    if errors:
        fail(f"deck log holds errors, first: {errors[0]}")

# ----------------------------------------------------------------------
# Marker database
# ----------------------------------------------------------------------

if not os.path.isfile(report_file) or os.path.getsize(report_file) == 0:
    fail(f"no marker database {report_file}")
database = rdb.ReportDatabase("")
try:
    database.load(report_file)
except Exception as error:
    fail(f"marker database {report_file} unreadable: {error}")
if database.top_cell_name != args.top:
    fail(f"marker database is of {database.top_cell_name!r}, expected {args.top}")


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


categories = {}
for category in database.each_category():
    categories[category.rdb_id()] = category
report_rules = {category.name() for category in categories.values()}
missing = sorted(deck_rules - report_rules)
if missing:
    fail(f"{len(missing)} of the deck's {len(deck_rules)} rules have no category in the report, first {missing[0]!r}")


# Placements of a cell in the top: the transformations of every copy
placements = {}


def cell_placements(cell_id, depth=0):
    if cell_id in placements:
        return placements[cell_id]
    cell = database.cell_by_id(cell_id)
    if cell is None or depth > 64:
        fail(f"marker cell {cell_id} has no path to the top")
    if cell.name() == args.top and not cell.variant():
        found = [db.DCplxTrans()]
    else:
        found = []
        for reference in cell.each_reference():
            for parent in cell_placements(reference.parent_cell_id, depth + 1):
                found.append(parent * reference.trans)
        if not found:
            fail(f"marker cell {cell.qname()} has no reference to the top")
    placements[cell_id] = found
    return found


def marker_box(item):
    box = db.DBox()
    for value in item.each_value():
        if value.is_box():
            box += value.box()
        elif value.is_polygon():
            box += value.polygon().bbox()
        elif value.is_edge():
            box += value.edge().bbox()
        elif value.is_edge_pair():
            box += value.edge_pair().bbox()
        elif value.is_path():
            box += value.path().bbox()
    if box.empty():
        fail(f"a marker of {categories[item.category_id()].name()!r} holds no shape")
    return box


counts = {}
for item in database.each_item():
    category = categories.get(item.category_id())
    if category is None:
        fail("a marker names no category")
    label = rule_label(category)
    entry = counts.setdefault(label, {"reported": 0, "die": 0, "cells": {}, "examples": []})
    copies = cell_placements(item.cell_id())
    cell = database.cell_by_id(item.cell_id())
    box = marker_box(item)
    entry["reported"] += 1
    entry["die"] += len(copies)
    entry["cells"][cell.name()] = entry["cells"].get(cell.name(), 0) + len(copies)
    for trans in copies:
        if len(entry["examples"]) < args.examples:
            centre = trans * box.center()
            entry["examples"].append(f"({centre.x:.3f}, {centre.y:.3f}) in {cell.name()}")

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

lines = [f"DRC {args.top}  deck {args.deck}  threads {args.threads}"]
lines.append(f"gds     {args.gds}")
lines.append(f"report  {report_file}")
if elapsed is not None:
    lines.append(f"run     {elapsed:.0f} s wall, peak memory {peak_gib:.2f} GiB")
lines.append(f"rules   {len(deck_rules)} in the deck, {len(report_rules)} categories in the report")
for rule, count in sorted(skipped.items()):
    lines.append(f"left out  {rule} ({count} output lines of the deck)")
lines.append("")
lines.append(f"{'Rule':<22} {'Reported':>9} {'In die':>8}  Cells (die count), examples (um, top coordinates)")
total_reported = 0
total_die = 0
for label in sorted(counts):
    entry = counts[label]
    total_reported += entry["reported"]
    total_die += entry["die"]
    cells = ", ".join(f"{name} {count}" for name, count in sorted(entry["cells"].items(), key=lambda pair: -pair[1])[:4])
    lines.append(f"{label:<22} {entry['reported']:>9} {entry['die']:>8}  {cells}")
    for example in entry["examples"]:
        lines.append(f"{'':<42}{example}")
lines.append(f"{'total':<22} {total_reported:>9} {total_die:>8}")
lines.append("")
if total_die:
    verdict = f"DRC FAIL {args.top}: {total_die} markers in the die ({total_reported} reported) under {len(counts)} rules"
else:
    verdict = f"DRC PASS {args.top}: no marker under {len(deck_rules)} rules"
lines.append(verdict)

with open(os.path.join(args.out, "drc_counts.txt"), "w") as summary:
    summary.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(MARKERS_FOUND if total_die else 0)
