# ----------------------------------------------------------------------
# check_drc_selftest.py    DRC stage's parser on spoilt marker databases
# ----------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("--deck", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

deck_text = ElementTree.parse(args.deck).getroot().findtext("text")
checked_text = deck_text.split("\nif OFFGRID", 1)[0]
rules = sorted({"".join(re.findall(r'"([^"]*)"', literals))
                for literals in re.findall(r'\.output\(\s*((?:"[^"]*"\s*)+)', checked_text)})


# Marker database with every rule, and markers under the first rule
def write_database(path, markers, top="tmu_slice"):
    database = rdb.ReportDatabase("selftest")
    database.top_cell_name = top
    cell = database.create_cell(top)
    categories = [database.create_category(rule) for rule in rules]
    for number in range(markers):
        item = database.create_item(cell.rdb_id(), categories[0].rdb_id())
        item.add_value(db.DBox(number, 0, number + 0.1, 0.1))
    database.save(path)


def path(name):
    return os.path.join(args.out, name)


write_database(path("clean.lyrdb"), 0)
write_database(path("two.lyrdb"), 2)
write_database(path("other_top.lyrdb"), 0, top="tmu_top")
open(path("empty.lyrdb"), "w").close()
with open(path("clean.lyrdb")) as source:
    text = source.read()
with open(path("cut.lyrdb"), "w") as cut:
    cut.write(text[: len(text) // 2])
with open(path("no_rule.lyrdb"), "w") as short:
    short.write(re.sub(r"<category>\s*<name>[^<]*</name>.*?</category>", "", text, count=1, flags=re.DOTALL))

cases = [
    ("clean database", ["--report", path("clean.lyrdb")], 0),
    ("two markers", ["--report", path("two.lyrdb")], 1),
    ("missing database", ["--report", path("missing.lyrdb")], 2),
    ("empty database", ["--report", path("empty.lyrdb")], 2),
    ("cut database", ["--report", path("cut.lyrdb")], 2),
    ("rule missing", ["--report", path("no_rule.lyrdb")], 2),
    ("other top cell", ["--report", path("other_top.lyrdb")], 2),
    ("missing GDS", ["--gds", path("missing.gds")], 2),
    ("thread count", ["--threads", "4"], 2),
]
failed = 0
for name, extra, expected in cases:
    command = [sys.executable, os.path.join(os.path.dirname(__file__), "run_drc.py"),
               "--deck", args.deck, "--gds", path("none.gds"), "--top", "tmu_slice",
               "--threads", "8", "--out", path("run")]
    for index in range(0, len(extra), 2):
        if extra[index] in command:
            command[command.index(extra[index]) + 1] = extra[index + 1]
        else:
            command += extra[index:index + 2]
    result = subprocess.run(command, capture_output=True, text=True)
    verdict = "PASS" if result.returncode == expected else "FAIL"
    failed += verdict == "FAIL"
    last = (result.stdout.strip().splitlines() or ["(no output)"])[-1]
    print(f"{verdict}  {name:<18} exit {result.returncode}, expected {expected}: {last}")
print(f"{len(cases) - failed} of {len(cases)} cases as expected")
sys.exit(1 if failed else 0)
