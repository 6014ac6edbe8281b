#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_handoff_selftest.py    East port arc check on spoilt inputs
# ----------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_handoff_arcs.py")


def pin_span(text, pin):
    start = text.index('pin("%s")' % pin)
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return start, position + 1
    raise SystemExit("selftest: pin %s has no end" % pin)


def timing_groups(text, start, end):
    """Spans of the timing groups inside one pin, with their type."""
    groups = []
    position = start
    while True:
        found = text.find("timing()", position, end)
        if found < 0:
            return groups
        depth = 0
        for close in range(text.index("{", found), end):
            if text[close] == "{":
                depth += 1
            elif text[close] == "}":
                depth -= 1
                if depth == 0:
                    break
        kind = re.search(r"timing_type : (\w+);", text[found:close]).group(1)
        groups.append((found, close + 1, kind))
        position = close + 1


def shift_setup(text, pin, step):
    """Every rise setup value of one pin moved by step (ps)."""
    start, end = pin_span(text, pin)
    for found, close, kind in timing_groups(text, start, end):
        if kind != "setup_rising":
            continue
        group = text[found:close]
        table = re.search(r"rise_constraint\(\w+\) \{(.*?)\}", group, re.S)
        values = re.sub(r"-?\d+(?:\.\d+)?", lambda match: "%.2f" % (float(match.group(0)) + step),
                        table.group(1).split("values", 1)[1])
        group = group[:table.start(1)] + table.group(1).split("values", 1)[0] + "values" + values + group[table.end(1):]
        return text[:found] + group + text[close:]
    raise SystemExit("selftest: %s has no setup arc" % pin)


def drop_hold(text, pin):
    start, end = pin_span(text, pin)
    for found, close, kind in timing_groups(text, start, end):
        if kind == "hold_rising":
            return text[:found] + text[close:]
    raise SystemExit("selftest: %s has no hold arc" % pin)


def run(liberty, report, sdc, ports, result):
    completed = subprocess.run([sys.executable, CHECK, "--liberty", liberty, "--report", report, "--sdc", sdc,
                                "--ports", ports, "--result", result], capture_output=True, text=True)
    return completed.returncode, completed.stdout + completed.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    text = open(options.liberty).read()
    failures = 0

    def expect(name, liberty, report, ports, status, pattern):
        nonlocal failures
        code, output = run(liberty, report, options.sdc, ports, os.path.join(options.out, name + ".txt"))
        good = code == status and re.search(pattern, output, re.M)
        print("%s  %-14s exit %d, expected %d and /%s/" % ("PASS" if good else "FAIL", name, code, status, pattern))
        if not good:
            failures += 1
            print(output[-2000:])

    # Untouched views: the port's own arcs agree
    expect("untouched", options.liberty, options.report, r"post_data\[38\]", 0, r"^PASS")

    # Setup 3 ps later at one port, which leaves 2 ps or more whatever the
    # untouched difference within the tolerance
    spoilt = os.path.join(options.out, "setup_shifted.lib")
    open(spoilt, "w").write(shift_setup(text, "post_data[38]", 3.0))
    expect("setup_shifted", spoilt, options.report, r"post_data\[38\]", 1,
           r"^MISS  post_data\[38\] rise max: Liberty .* [234]\.\d+ ps apart")

    # Hold arc taken out
    spoilt = os.path.join(options.out, "hold_missing.lib")
    open(spoilt, "w").write(drop_hold(text, "post_valid"))
    expect("hold_missing", spoilt, options.report, r"post_valid", 1,
           r"^MISS  post_valid rise min: 0 Liberty arcs hold_rising")

    # Report absent
    expect("no_report", options.liberty, os.path.join(options.out, "absent.rpt"), r"post_valid", 1, r"^FAIL  report")

    print("%s  check_handoff_selftest, %d of 4 cases wrong" % ("FAIL" if failures else "PASS", failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
