#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

EXCEPTION = re.compile(r"^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)\b")
NARROWED = re.compile(r"\s-(rise_|fall_)?(through|to)\b")
LISTED = re.compile(r"^\s*\*\s+-\s+``(set_\w+\b[^`]*)``\s*$")
TOLERANCE_PS = 0.01


class CheckError(Exception):
    pass


def normal(text):
    return " ".join(text.split())


def dropped(paths):
    """exceptions with -through or -to, by file and first line"""
    found = {}
    for path in paths:
        lines = Path(path).read_text().splitlines()
        start = 0
        while start < len(lines):
            end = start
            while lines[end].rstrip().endswith("\\") and end + 1 < len(lines):
                end += 1
            text = normal(" ".join(line.rstrip().rstrip("\\") for line in lines[start:end + 1]))
            if EXCEPTION.match(text) and NARROWED.search(text):
                found[f"{path}:{start + 1}"] = text
            start = end + 1
    return found


def listed(path):
    """exceptions named in the first cell of a table row of the integration notes"""
    found = set()
    for line in Path(path).read_text().splitlines():
        match = LISTED.match(line)
        if match:
            found.add(normal(match.group(1)))
    return found


def slack(word, path, number):
    if word == "none":
        return None
    try:
        return float(word)
    except ValueError:
        raise CheckError(f"{path}:{number}: '{word}' is no slack")


def read_timing(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("port timing of mode ") or not lines[0].endswith("units ps"):
        raise CheckError(f"{path}: no port timing header")
    if lines[-1] != "end":
        raise CheckError(f"{path} is cut short (no end line)")
    timing = {"port": {}, "clock": {}, "exception": {}}
    for number, line in enumerate(lines[1:-1], start=2):
        words = line.split()
        if len(words) == 6 and words[0] in ("port", "clock") and words[2] == "max" and words[4] == "min":
            timing[words[0]][words[1]] = (slack(words[3], path, number), slack(words[5], path, number))
        elif len(words) in (5, 8) and words[0] == "exception" and words[2] in ("max", "min"):
            figures = {}
            for index in range(2, len(words), 3):
                figures[words[index]] = (slack(words[index + 1], path, number), int(words[index + 2]))
            timing["exception"][words[1]] = figures
        else:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
    if not timing["port"] or not timing["clock"]:
        raise CheckError(f"{path} gives no port or no clock")
    return timing


def differs(first, second):
    if first is None or second is None:
        return first is not second
    return abs(first - second) > TOLERANCE_PS


def shown(value):
    return "none" if value is None else f"{value:+.1f} ps"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", nargs="+", required=True, help="the committed constraints")
    parser.add_argument("--listed", required=True, help="integration notes that list the exceptions the models leave out")
    parser.add_argument("--timing", nargs=4, action="append", required=True, metavar=("MODE", "CORNER", "FULL", "OPEN"),
                        help="port timing of a mode and corner with every exception, and without those the models leave out")
    args = parser.parse_args()

    faults = []
    summary = []
    try:
        exceptions = dropped(args.sdc)
        named = listed(args.listed)
        texts = set(exceptions.values())
        for place, text in sorted(exceptions.items()):
            if text not in named:
                faults.append(f"exception not listed in {args.listed}: {place} {text}")
        for text in sorted(named - texts):
            faults.append(f"{args.listed} lists an exception that no constraint file holds: {text}")

        for mode, corner, full_path, open_path in args.timing:
            full = read_timing(full_path)
            without = read_timing(open_path)
            for kind in ("port", "clock"):
                if set(full[kind]) != set(without[kind]):
                    faults.append(f"{mode} {corner}: the {kind}s of {full_path} and {open_path} differ")
                    continue
                for name, (late, early) in sorted(full[kind].items()):
                    other_late, other_early = without[kind][name]
                    for delay, first, second in (("setup", late, other_late), ("hold", early, other_early)):
                        if differs(first, second):
                            faults.append(f"{kind} {name} {delay} slack differs in {mode} {corner}: {shown(first)} with "
                                          f"every exception, {shown(second)} without those the models leave out")
            for place in sorted(exceptions):
                if place not in full["exception"] or place not in without["exception"]:
                    faults.append(f"{mode} {corner}: exception {place} was not timed")
                    continue
                for delay, (worst, count) in sorted(full["exception"][place].items()):
                    other_worst, other_count = without["exception"][place].get(delay, (None, 0))
                    check = "setup" if delay == "max" else "hold"
                    summary.append(f"{mode} {corner} {place} {check}: {shown(worst)} at {count} endpoints in the block, "
                                   f"{shown(other_worst)} at {other_count} without it")
    except (CheckError, OSError, ValueError) as error:
        print(f"CHECK view-exceptions: FAIL {error}")
        return 1

    for fault in faults[:10]:
        print(fault)
    if faults:
        print(f"CHECK view-exceptions: FAIL {len(faults)} findings, first: {faults[0]}")
        return 1
    for line in summary:
        print(line)
    ports = len(read_timing(args.timing[0][2])["port"])
    print(f"CHECK view-exceptions: PASS {len(exceptions)} exceptions with -through or -to, each listed; "
          f"{ports} data ports and every clock's own paths time alike without them in {len(args.timing)} "
          f"modes and corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
