#!/usr/bin/env python3
"""Write the flow's copy of the synthesized netlist with scan flops in place of plain ones."""

import argparse
import re
import sys

FLOP = re.compile(r"^(\s*)DFFHQNx([1-3])_(ASAP7_75t_L) (\S+)\s+\($")
REGISTER = re.compile(r"^\s*(DFF|SDF|ASYNC|DHL|DLL)\w*_ASAP7_75t_\w+ ")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        lines = handle.read().split("\n")

    # SDFH has the pins of DFFHQN plus SE and SI; SI stays open until the chains are stitched
    output = []
    swapped = 0
    inside = False
    others = []
    for number, line in enumerate(lines, 1):
        match = FLOP.match(line)
        if match:
            indent, drive, suffix, name = match.groups()
            output.append(f"{indent}SDFHx{drive}_{suffix} {name} (")
            output.append(f"{indent}  .SE({arguments.scan_enable}),")
            output.append(f"{indent}  .SI(),")
            swapped += 1
            inside = True
            continue
        if REGISTER.match(line) and not line.lstrip().startswith("SDFH"):
            others.append(f"line {number}: {line.strip()}")
        if inside and line.strip() == ");":
            inside = False
        output.append(line)

    if inside:
        print(f"scan-netlist: {arguments.netlist} ends inside a flop instance", file=sys.stderr)
        return 1
    if others:
        print(f"scan-netlist: registers without a scan twin, first {others[0]} ({len(others)} in all)", file=sys.stderr)
        return 1
    if swapped == 0:
        print(f"scan-netlist: no DFFHQN flops in {arguments.netlist}", file=sys.stderr)
        return 1
    if not re.search(rf"^\s*input {re.escape(arguments.scan_enable)};", "\n".join(lines), re.M):
        print(f"scan-netlist: {arguments.netlist} has no input {arguments.scan_enable}", file=sys.stderr)
        return 1

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"scan-netlist: {swapped} flops swapped to SDFH")
    return 0


if __name__ == "__main__":
    sys.exit(main())
