# ----------------------------------------------------------------------
# equiv_netlist.py    Netlist copy for the equivalence check
# ----------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    sys.exit(f"equiv_netlist: {message}")


def closing_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced parentheses")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cells", default="")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.search(r"\bmodule\s+" + re.escape(args.module) + r"\s*\(", text)
    if not header:
        fail(f"no module {args.module} in {args.netlist}")
    body_start = header.start()
    body_end = text.find("endmodule", body_start)
    if body_end < 0:
        fail(f"module {args.module} has no end")
    module = text[body_start:body_end]

    # Output ports become internal wires
    for port in args.remove_port:
        list_end = closing_paren(module, header.end() - 1 - body_start)
        ports = module[:list_end]
        names = re.compile(r"(\(\s*|,\s*)" + re.escape(port) + r"(?=\s*[,)])")
        ports, count = names.subn(lambda match: match.group(1), ports, count=1)
        if count != 1:
            fail(f"port {port} not in the port list of {args.module}")
        ports = re.sub(r"\(\s*,", "(", ports)
        ports = re.sub(r",\s*,", ",", ports)
        ports = re.sub(r",\s*$", "", ports)
        module = ports + module[list_end:]
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        module, count = declaration.subn(r"\1wire\2" + port + ";", module, count=1)
        if count != 1:
            fail(f"no output declaration of {port} in {args.module}")

    # Physical-only cells without connections
    dropped = 0
    if args.drop_cells:
        cell = re.compile(r"^\s*(?:" + args.drop_cells + r")\w*\s+\S+\s*\(\s*\)\s*;\n", re.M)
        module, dropped = cell.subn("", module)

    text = text[:body_start] + module + text[body_end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"equiv_netlist: {args.module}, ports removed {len(args.remove_port)}, "
          f"cells dropped {dropped}")


if __name__ == "__main__":
    main()
