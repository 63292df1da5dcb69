#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

CAP_PS = 350.0
TARGET_PS = 300.0
GROUPS = ("register", "sram", "regfile")
HEADER = ("insertion delay of clk", "def", "parasitics", "units ps")


class CheckError(Exception):
    pass


def read_report(path):
    lines = Path(path).read_text().splitlines()
    if len(lines) < len(HEADER) + 1:
        raise CheckError(f"{path} is too short")
    for line, expected in zip(lines, HEADER):
        if not line.startswith(expected):
            raise CheckError(f"{path}: header line '{line}' is not '{expected} ...'")
    if lines[-1] != "end":
        raise CheckError(f"{path} is cut short (no end line)")
    parasitics = lines[2].split()
    if parasitics[1:2] == ["extract"]:
        if len(parasitics) != 6 or parasitics[2] != "unrouted" or not parasitics[3].isdigit() or not parasitics[5].isdigit():
            raise CheckError(f"{path}: cannot read '{lines[2]}'")
        if parasitics[3] != "0" or parasitics[5] == "0":
            raise CheckError(f"{parasitics[3]} of {parasitics[5]} clock leaf nets have no wires to extract")
    elif parasitics[1:] != ["estimate"]:
        raise CheckError(f"{path}: cannot read '{lines[2]}'")

    sinks = {group: [] for group in GROUPS}
    for number, line in enumerate(lines[len(HEADER):-1], start=len(HEADER) + 1):
        words = line.split()
        if len(words) != 5 or words[0] != "sink" or words[1] not in GROUPS:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        try:
            arrival = float(words[4])
        except ValueError:
            raise CheckError(f"{path}:{number}: no arrival in '{line}'")
        if not math.isfinite(arrival) or arrival <= 0.0:
            raise CheckError(f"{path}:{number}: arrival {words[4]} is not a propagated clock arrival")
        sinks[words[1]].append((arrival, words[3]))
    for group in GROUPS:
        if not sinks[group]:
            raise CheckError(f"{path} lists no {group} clock pin")
    return sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        sinks = read_report(args.report)
    except (CheckError, OSError) as error:
        print(f"CHECK insertion-delay: FAIL {error}")
        return 1

    print(f"{'sinks':10} {'count':>6} {'min ps':>8} {'mean ps':>8} {'max ps':>8}  latest")
    for group in GROUPS:
        arrivals = sorted(sinks[group])
        mean = sum(arrival for arrival, _ in arrivals) / len(arrivals)
        print(f"{group:10} {len(arrivals):6d} {arrivals[0][0]:8.1f} {mean:8.1f} {arrivals[-1][0]:8.1f}  {arrivals[-1][1]}")

    registers = [arrival for arrival, _ in sinks["register"]]
    mean = sum(registers) / len(registers)
    worst = max(arrival for group in GROUPS for arrival, _ in sinks[group])
    figures = (f"register mean {mean:.1f} ps, worst register {max(registers):.1f} ps, "
               f"worst sink {worst:.1f} ps; target {TARGET_PS:.0f} ps "
               f"({'met' if worst <= TARGET_PS else 'missed'}), cap {CAP_PS:.0f} ps")
    if worst > CAP_PS:
        print(f"CHECK insertion-delay: FAIL over the cap: {figures}")
        return 1
    print(f"CHECK insertion-delay: PASS {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
