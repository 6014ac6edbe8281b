# ----------------------------------------------------------------------
# hit_slack.py    Sign-off slack at the slice's hit registers
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--run", action="append", required=True, help="NAME=sign-off run folder")
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
args = parser.parse_args()

# The 16 hit registers' D pins, one per compare
HIT_PIN = re.compile(r"u_row_store\.g_channel\[([01])\]\.u_channel/hit\[([0-7])\]\$_SDFF_PP0_/D$")

failed = False
print(f"{'run':<16} {'mode':<6} {'corner':<6} {'setup ps':>9} {'hold ps':>9}  worst setup at")
for run in args.run:
    name, folder = run.split("=", 1)
    for mode in args.modes:
        for corner in args.corners:
            path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
            if not os.path.isfile(path):
                print(f"{name:<16} {mode:<6} {corner:<6} no report {path}")
                failed = True
                continue
            worst = {}
            found = set()
            with open(path) as file:
                for line in file:
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] != "slack" or len(fields) < 6:
                        continue
                    match = HIT_PIN.search(fields[5])
                    if not match:
                        continue
                    kind = fields[2]
                    slack = float(fields[4]) * 1000.0
                    found.add((kind, match.groups()))
                    if kind not in worst or slack < worst[kind][0]:
                        worst[kind] = (slack, "channel %s column %s" % match.groups())
            # Every compare must be timed for setup and hold
            if len(found) != 32:
                print(f"{name:<16} {mode:<6} {corner:<6} {len(found)} of 32 hit checks timed")
                failed = True
                continue
            print(f"{name:<16} {mode:<6} {corner:<6} {worst['setup'][0]:9.1f} {worst['hold'][0]:9.1f}  {worst['setup'][1]}")
sys.exit(1 if failed else 0)
