# ----------------------------------------------------------------------
# check_drc_selftest.py    DRC stage on made-up dies and spoilt runs
# ----------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("--deck", required=True)
parser.add_argument("--kit-gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--jobs", type=int, default=6)
args = parser.parse_args()
if os.path.isdir(args.out):
    shutil.rmtree(args.out)
os.makedirs(args.out)


def path(name):
    return os.path.join(args.out, name)


# ----------------------------------------------------------------------
# Made-up dies
# ----------------------------------------------------------------------

# Kit cells with markers of their own (LIG.S.4-5 and M1.S.2 in the scan
# flop, LIG.LISD.S.7 and V0.S.1 in the tie cell), one flop across the
# tile edge at x = 4 um, and a tap cell for the latch-up rule. The bad
# dies add an M2 wire 10 nm wide across that edge, one M2.W.1 marker that
# both tiles find, or leave the tap cell out.
kit = db.Layout()
kit.read(os.path.join(args.kit_gds, "asap7sc7p5t_28_L_220121a.gds"))


def write_die(name, wires, tap=True):
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell("tmu_slice")
    places = [("SDFHx1_ASAP7_75t_L", 1.0, 1.0), ("SDFHx1_ASAP7_75t_L", 3.3, 2.0), ("TIELOx1_ASAP7_75t_L", 6.0, 1.0)]
    if tap:
        places.append(("TAPCELL_ASAP7_75t_L", 0.2, 1.0))
    cells = {}
    for cell_name, x, y in places:
        if cell_name not in cells:
            cells[cell_name] = layout.create_cell(cell_name)
            cells[cell_name].copy_tree(kit.cell(cell_name))
        top.insert(db.DCellInstArray(cells[cell_name].cell_index(), db.DTrans(x, y)))
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 8, 4))
    metal2 = layout.layer(20, 0)
    for bottom in wires:
        top.shapes(metal2).insert(db.DBox(3.0, bottom, 5.0, bottom + 0.010))
    layout.write(path(name))


write_die("stock.gds", [])
write_die("own.gds", [3.200])
write_die("no_tap.gds", [], tap=False)

# A top with one block, a thin M2 wire and a thin M5 wire inside the
# block's interior. The top's run leaves the M2 marker to the block's own
# run, finds the M5 marker in its pass over the upper layers and names it
# a repeat of the block run's marker.
layout = db.Layout()
layout.dbu = kit.dbu
block = layout.create_cell("tmu_slice")
block.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 12, 8))
block.shapes(layout.layer(20, 0)).insert(db.DBox(4.0, 4.0, 6.0, 4.010))
block.shapes(layout.layer(50, 0)).insert(db.DBox(6.0, 3.2, 6.010, 4.8))
block_options = db.SaveLayoutOptions()
block_options.select_cell(block.cell_index())
layout.write(path("block_alone.gds"), block_options)
top = layout.create_cell("tmu_top")
top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 14, 10))
top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(1.0, 1.0)))
layout.write(path("block.gds"))

# Deck that stops with an error in every run
with open(args.deck, newline="") as deck:
    deck_text = deck.read()
broken_deck, count = re.subn(r"^(threads\(\d+\)\s*)$", r'\1raise "selftest: broken deck"\n', deck_text, count=1, flags=re.MULTILINE)
if count != 1:
    print("FAIL  broken deck: no threads line in the deck")
    sys.exit(1)
with open(path("broken.lydrc"), "w", newline="") as deck:
    deck.write(broken_deck)

# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------


def run(gds, out, replace=(), flags=(), deck=args.deck):
    command = [sys.executable, os.path.join(os.path.dirname(__file__), "run_drc.py"),
               "--deck", deck, "--gds", path(gds), "--top", "tmu_slice", "--threads", "8",
               "--out", path(out), "--kit-gds", args.kit_gds, "--tile", "4", "--halo", "2",
               "--jobs", str(args.jobs), "--tile-timeout", "120", "--wide-rule", "ACTIVE.LUP.1", "--wide-tile", "8"]
    for option, value in replace:
        command[command.index(option) + 1] = value
    result = subprocess.run(command + list(flags), capture_output=True, text=True)
    return result.returncode, result.stdout


# Spoilt copies of the bad die's run, read again without a run
def spoil(name, change):
    shutil.copytree(path("run_own"), path(name))
    database = path(os.path.join(name, "tiles", "tile_00_00.lyrdb"))
    with open(database) as source:
        text = source.read()
    with open(database, "w") as target:
        target.write(change(text))


results = []


def check(name, outcome, expected, pattern=None):
    code, output = outcome
    last = (output.strip().splitlines() or ["(no output)"])[-1]
    passed = code == expected and (pattern is None or re.search(pattern, output, re.MULTILINE) is not None)
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name:<26} exit {code}, expected {expected}: {last}")


check("stock markers only", run("stock.gds", "run_stock"), 0,
      r"DRC PASS tmu_slice: no marker in own drawing, [1-9]\d* stock markers")
check("own marker across tiles", run("own.gds", "run_own"), 1,
      r"^M2\.W\.1\s+1\s+0 .*\n(.*\n)*DRC FAIL tmu_slice: 1 markers in own drawing under 1 rules")
check("no tap within 30 um", run("no_tap.gds", "run_no_tap"), 1,
      r"^ACTIVE\.LUP\.1\s+[1-9]\d*\s+0 ")
check("block alone", run("block_alone.gds", "run_block_alone"), 1,
      r"DRC FAIL tmu_slice: 2 markers in own drawing under 2 rules")
check("block interior", run("block.gds", "run_block", [("--top", "tmu_top")],
                            ["--block", "tmu_slice", "--band", "3", "--upper-layers", "m5,v5,m6", "--upper-tile", "8",
                             "--block-report", path("run_block_alone/tmu_slice.lyrdb")]), 1,
      r"^M5\.W\.1\s+1\s+1\s+0 .*\n(.*\n)*DRC FAIL tmu_top: 1 markers in own drawing \(1 repeat tmu_slice's\) under 1 rules")

spoil("run_cut", lambda text: text[: len(text) // 2])
spoil("run_empty", lambda text: "")
spoil("run_no_rule", lambda text: re.sub(r"<category>\s*<name>WELL\.W\.1</name>.*?</category>", "", text, count=1, flags=re.DOTALL))
spoil("run_other_cell", lambda text: text.replace("<top-cell>tile_00_00</top-cell>", "<top-cell>tile_00_01</top-cell>"))
merge = ["--merge-only"]
check("cut tile database", run("own.gds", "run_cut", flags=merge), 2, r"unreadable")
check("empty tile database", run("own.gds", "run_empty", flags=merge), 2, r"no marker database")
check("tile database lacks a rule", run("own.gds", "run_no_rule", flags=merge), 2, r"have no category")
check("tile database of a neighbour", run("own.gds", "run_other_cell", flags=merge), 2, r"expected tile_00_00")
check("tile run fails", run("own.gds", "run_broken", deck=path("broken.lydrc")), 2, r"deck runs failed")
check("tile run times out", run("own.gds", "run_slow", [("--tile-timeout", "1")]), 2, r"stopped after 1 s")
check("missing GDS", run("missing.gds", "run_gds"), 2, r"no GDS")
check("missing kit GDS", run("own.gds", "run_kit", [("--kit-gds", path("no_kit"))]), 2, r"no kit GDS")
check("thread count", run("own.gds", "run_threads", [("--threads", "4")]), 2, r"deck runs 8 threads")
check("other top cell", run("own.gds", "run_top", [("--top", "tmu_top")]), 2, r"expected tmu_top")
print(f"{sum(results)} of {len(results)} cases as expected")
sys.exit(0 if all(results) else 1)
