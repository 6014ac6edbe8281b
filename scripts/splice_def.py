# ----------------------------------------------------------------------
# splice_def.py    Routed nets of one DEF into another
# ----------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"splice_def: {message}", file=sys.stderr)
    sys.exit(1)


def section(lines, name):
    """Index of a section's first entry line and of its END line"""
    start = next((i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)), None)
    if start is None:
        fail(f"no {name} section")
    end = next((i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}")), None)
    if end is None:
        fail(f"{name} section has no end")
    return start, end


def entries(lines, start, end):
    """Entries of a section by name, each a list of lines"""
    result = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if current is None:
            if not match:
                fail(f"line outside an entry: {line.strip()[:60]}")
            current = [line]
            name = match.group(1)
        else:
            current.append(line)
        if line.rstrip().endswith(";"):
            result[name] = current
            order.append(name)
            current = None
    if current is not None:
        fail("last entry has no end")
    return result, order


with open(args.base) as file:
    base = file.read().split("\n")
with open(args.routed) as file:
    routed = file.read().split("\n")
with open(args.nets) as file:
    nets = [line.strip() for line in file if line.strip()]

# Nets: the changed ones take the routed session's entries
base_start, base_end = section(base, "NETS")
routed_start, routed_end = section(routed, "NETS")
base_nets, base_order = entries(base, base_start, base_end)
routed_nets, _ = entries(routed, routed_start, routed_end)

# DEF writes escaped names; the list holds the database's names
escaped = {name.replace("\\", ""): name for name in base_nets}
spliced = 0
for net in nets:
    key = escaped.get(net.replace("\\", ""))
    if key is None:
        fail(f"net {net} is not in {args.base}")
    if key not in routed_nets:
        fail(f"net {net} is not among the routed session's nets")
    if not any("ROUTED" in line for line in routed_nets[key]):
        fail(f"net {net} has no routing in {args.routed}")
    base_nets[key] = routed_nets[key]
    spliced += 1

net_lines = [base[base_start]]
for name in base_order:
    net_lines.extend(base_nets[name])
merged = base[:base_start] + net_lines + base[base_end:]

# Vias that the routed session made and the base lacks
via_start, via_end = section(merged, "VIAS")
routed_via_start, routed_via_end = section(routed, "VIAS")
base_vias, via_order = entries(merged, via_start, via_end)
routed_vias, routed_via_order = entries(routed, routed_via_start, routed_via_end)
added = [name for name in routed_via_order if name not in base_vias]
via_lines = [f"VIAS {len(via_order) + len(added)} ;"]
for name in via_order:
    via_lines.extend(base_vias[name])
for name in added:
    via_lines.extend(routed_vias[name])
merged = merged[:via_start] + via_lines + merged[via_end:]

with open(args.out, "w") as file:
    file.write("\n".join(merged))
print(f"spliced {spliced} nets, {len(added)} vias added")
