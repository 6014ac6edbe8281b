# ----------------------------------------------------------------------
# compare_drc_selftest.py    ECO DRC comparison on made-up runs
# ----------------------------------------------------------------------

import argparse
import os
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
args = parser.parse_args()
if os.path.isdir(args.out):
    shutil.rmtree(args.out)
os.makedirs(args.out)
compare_script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "compare_drc.py")

# ----------------------------------------------------------------------
# Made-up technology and layouts
# ----------------------------------------------------------------------

LEF = """VERSION 5.8 ;
PROPERTYDEFINITIONS
  LAYER LEF58_WIDTHTABLE STRING ;
END PROPERTYDEFINITIONS
LAYER M1
  TYPE ROUTING ;
  WIDTH 0.018 ;
END M1
LAYER V1
  TYPE CUT ;
END V1
LAYER M2
  TYPE ROUTING ;
  WIDTH 0.018 ;
END M2
VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.009 -0.011 0.009 0.011 ;
  LAYER V1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M2 ;
    RECT -0.014 -0.009 0.014 0.009 ;
END VIA12
MACRO INVx1
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
END INVx1
END LIBRARY
"""

# Net a is rerouted and u3 with its net eco_net is new in the ECO; net
# keep is the same in both
BASE_COMPONENTS = [
    "- u1 INVx1 + PLACED ( 1000 1000 ) N ;",
    "- u2 INVx1 + PLACED ( 3000 1000 ) FS ;",
]
ECO_COMPONENTS = BASE_COMPONENTS + ["- u3 INVx1 + PLACED ( 6000 1000 ) N ;"]
BASE_NETS = [
    "- a ( u1 Y ) ( u2 A ) + USE SIGNAL\n  + ROUTED M2 ( 1100 1100 ) ( 3100 * )\n  NEW M1 ( 1100 1100 ) VIA12 ;",
    "- keep ( u1 A ) ( PIN in ) + USE SIGNAL\n  + ROUTED M2 ( 500 4000 ) ( 5000 * ) ;",
]
ECO_NETS = [
    "- a ( u1 Y ) ( u2 A ) + USE SIGNAL\n  + ROUTED M2 ( 1100 1100 ) ( * 2000 )\n  NEW M2 ( 1100 2000 ) ( 3100 * )\n"
    "  NEW M1 ( 1100 1100 ) VIA12 ;",
    "- keep ( u1 A ) ( PIN in ) + USE SIGNAL\n  + ROUTED M2 ( 500 4000 ) ( 5000 * ) ;",
    "- eco_net ( u2 Y ) ( u3 A ) + USE SIGNAL\n  + ROUTED M1 ( 3100 1200 ) ( * 5000 ) VIA12 ;",
]


def write_def(path, components, nets, end_nets=True, rail_y=0):
    lines = ["VERSION 5.8 ;", "DESIGN tmu_slice ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 10000 10000 ) ;",
             "VIAS 1 ;", "- via_wide + RECT M1 ( -50 -9 ) ( 50 9 ) + RECT M2 ( -50 -9 ) ( 50 9 ) ;", "END VIAS",
             f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS",
             "SPECIALNETS 1 ;", f"- VSS ( * VSS ) + USE GROUND\n  + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 {rail_y} ) ( 10000 * ) ;",
             "END SPECIALNETS", f"NETS {len(nets)} ;"] + nets
    if end_nets:
        lines.append("END NETS")
    lines.append("END DESIGN")
    with open(path, "w") as design:
        design.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------
# Made-up DRC runs
# ----------------------------------------------------------------------

BASE_MARKERS = [
    ("own", "M4.S.5", (8.0, 8.0, 8.05, 8.024)),
    ("own", "M4.S.5", (9.0, 2.0, 9.05, 2.024)),
    ("stock", "GATE.S.1", (0.5, 0.5, 0.52, 0.6)),
]
CLEAN_MARKERS = BASE_MARKERS + [
    ("own", "M4.S.5", (8.5, 8.5, 8.55, 8.524)),
    ("own", "M4.S.5", (2.0, 3.99, 2.05, 4.0)),
]


def write_run(folder, gds, markers, drop_count=None):
    os.makedirs(folder)
    if not os.path.exists(gds):
        with open(gds, "w") as stream:
            stream.write("made-up GDS\n")

    with open(os.path.join(folder, "tile_deck.lydrc"), "w") as deck:
        deck.write("made-up deck copy\n")

    counts = {}
    for kind, rule, box in markers:
        counts.setdefault(rule, {"own": 0, "stock": 0})[kind] += 1
    lines = ["DRC tmu_slice  deck made-up  threads 8 in the deck, 1 per tile", f"gds     {gds}", "",
             f"{'Rule':<22} {'Own':>7} {'Repeat':>7} {'Stock':>7}  Kit cells of the stock markers, own examples (um)"]
    for rule in sorted(counts):
        if rule != drop_count:
            lines.append(f"{rule:<22} {counts[rule]['own']:>7} {0:>7} {counts[rule]['stock']:>7}  ")
    own = sum(entry["own"] for rule, entry in counts.items() if rule != drop_count)
    stock = sum(entry["stock"] for rule, entry in counts.items() if rule != drop_count)
    lines += [f"{'total':<22} {own:>7} {0:>7} {stock:>7}", "",
              f"DRC FAIL tmu_slice: {own} markers in own drawing, {stock} stock markers"]
    with open(os.path.join(folder, "drc_counts.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")

    with open(os.path.join(folder, "own_markers.txt"), "w") as listing:
        for kind, rule, (x1, y1, x2, y2) in markers:
            if kind == "own":
                listing.write(f"{rule:<22} ({(x1 + x2) / 2:.3f}, {(y1 + y2) / 2:.3f})  marker ({x1},{y1};{x2},{y2})"
                              "  shapes: not listed\n")

    items = []
    for kind, rule, (x1, y1, x2, y2) in markers:
        items.append(f"  <item>\n   <category>{kind}.'{rule}'</category>\n   <cell>tmu_slice</cell>\n"
                     f"   <values>\n    <value>polygon: ({x1},{y1};{x1},{y2};{x2},{y2};{x2},{y1})</value>\n"
                     "   </values>\n  </item>")
    with open(os.path.join(folder, "tmu_slice.lyrdb"), "w") as database:
        database.write('<?xml version="1.0" encoding="utf-8"?>\n<report-database>\n <top-cell>tmu_slice</top-cell>\n'
                       " <categories>\n </categories>\n <items>\n" + "\n".join(items) + "\n </items>\n</report-database>\n")


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

# A base marker where the ECO reroutes net a fails as well
OLD_MARKER = ("own", "M4.S.5", (1.0, 1.5, 1.095, 1.52))

# Each case: name, ECO markers, a spoiling step, the line that the
# comparison must print, and the exit status it must end with
CASES = [
    ("clean", CLEAN_MARKERS, None, "COMPARE PASS", 0),
    ("new_rule", CLEAN_MARKERS + [("own", "V2.M3.AUX.2", (9.5, 9.5, 9.52, 9.52))], None,
     "under V2.M3.AUX.2, which the base run does not break", 1),
    ("changed_wire", CLEAN_MARKERS + [("own", "M4.S.5", (2.0, 2.005, 2.05, 2.03))], None, "touches net a M2", 1),
    ("new_net_via", CLEAN_MARKERS + [("own", "M4.S.5", (3.112, 5.0, 3.2, 5.05))], None, "touches net eco_net M2", 1),
    ("new_cell", CLEAN_MARKERS + [("own", "M4.S.5", (6.1, 1.1, 6.12, 1.12))], None, "touches cell u3 INVx1", 1),
    ("old_on_change", CLEAN_MARKERS + [OLD_MARKER], "old_on_change", "(same in the base run) touches net a M2", 1),
    ("no_own_list", CLEAN_MARKERS, "drop_own_list", "check could not run: no file", 1),
    ("no_database", CLEAN_MARKERS, "drop_database", "check could not run: no file", 1),
    ("no_count", CLEAN_MARKERS, "drop_count", "has markers in the database and no count", 1),
    ("no_verdict", CLEAN_MARKERS, "drop_verdict", "the run did not finish", 1),
    ("open_nets", CLEAN_MARKERS, "open_nets", "section NETS has no END", 1),
    ("bad_route", CLEAN_MARKERS, "bad_route", "via 'VIA99' unknown", 1),
    ("same_gds", CLEAN_MARKERS, "same_gds", "both runs read", 1),
    ("moved_rail", CLEAN_MARKERS, "moved_rail", "special nets' routing differs", 1),
    ("stale_run", CLEAN_MARKERS, "stale_run", "is newer than the start of the run", 1),
]

lef_path = os.path.join(args.out, "tech.lef")
with open(lef_path, "w") as lef:
    lef.write(LEF)

misses = []
for name, eco_markers, spoil, expected, status in CASES:
    folder = os.path.join(args.out, name)
    os.makedirs(folder)
    base_def = os.path.join(folder, "base.def")
    eco_def = os.path.join(folder, "eco.def")
    base_gds = os.path.join(folder, "base.gds")
    eco_gds = base_gds if spoil == "same_gds" else os.path.join(folder, "eco.gds")
    write_def(base_def, BASE_COMPONENTS, BASE_NETS)
    eco_nets = ECO_NETS + (["- broken ( u3 Y ) + USE SIGNAL\n  + ROUTED M1 ( 100 100 ) VIA99 ;"] if spoil == "bad_route" else [])
    write_def(eco_def, ECO_COMPONENTS, eco_nets, end_nets=spoil != "open_nets", rail_y=270 if spoil == "moved_rail" else 0)
    write_run(os.path.join(folder, "base"), base_gds, BASE_MARKERS + ([OLD_MARKER] if spoil == "old_on_change" else []))
    write_run(os.path.join(folder, "eco"), eco_gds, eco_markers, drop_count="M4.S.5" if spoil == "drop_count" else None)

    if spoil == "drop_own_list":
        os.remove(os.path.join(folder, "eco", "own_markers.txt"))
    elif spoil == "drop_database":
        os.remove(os.path.join(folder, "eco", "tmu_slice.lyrdb"))
    elif spoil == "stale_run":
        later = os.path.getmtime(os.path.join(folder, "eco", "tile_deck.lydrc")) + 60
        os.utime(eco_def, (later, later))
    elif spoil == "drop_verdict":
        counts_path = os.path.join(folder, "eco", "drc_counts.txt")
        with open(counts_path) as summary:
            kept = [line for line in summary if not line.startswith("DRC FAIL")]
        with open(counts_path, "w") as summary:
            summary.writelines(kept)

    command = [sys.executable, compare_script, "--base", os.path.join(folder, "base"), "--eco", os.path.join(folder, "eco"),
               "--base-def", base_def, "--eco-def", eco_def, "--lef", lef_path,
               "--base-gds", base_gds, "--eco-gds", eco_gds, "--report", os.path.join(folder, "compare.txt")]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(folder, "compare.log"), "w") as log:
        log.write(result.stdout)
    verdict = [line for line in result.stdout.splitlines() if line.startswith("COMPARE ")]
    if result.returncode == status and expected in result.stdout and len(verdict) == 1:
        print(f"CASE {name:<13} exit {result.returncode} as predicted: {verdict[0][:90]}")
    else:
        print(f"CASE {name:<13} exit {result.returncode}, predicted {status} with '{expected}' "
              f"({os.path.join(folder, 'compare.log')})")
        misses.append(name)

if misses:
    print(f"SELFTEST FAIL: {len(misses)} of {len(CASES)} cases not as predicted: {', '.join(misses)}")
    sys.exit(1)
print(f"SELFTEST PASS: {len(CASES)} cases as predicted")
