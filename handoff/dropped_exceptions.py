#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# the timing model writer leaves out every path exception that has -through
# or -to, so the copies written here hold the constraints as the models see them
EXCEPTION = re.compile(r"^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)\b")
NARROWED = re.compile(r"\s-(rise_|fall_)?(through|to)\b")


def commands(lines):
    """each command with its first line number and its continued lines"""
    start = 0
    while start < len(lines):
        end = start
        while lines[end].rstrip().endswith("\\") and end + 1 < len(lines):
            end += 1
        yield start, end
        start = end + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the copies and the list of dropped exceptions")
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    dropped = []
    for name in args.sdc:
        source = Path(name)
        try:
            lines = source.read_text().splitlines()
        except OSError as error:
            print(f"dropped_exceptions: {error}", file=sys.stderr)
            return 1
        kept = []
        for start, end in commands(lines):
            text = " ".join(line.rstrip().rstrip("\\").strip() for line in lines[start:end + 1])
            if EXCEPTION.match(text) and NARROWED.search(text):
                dropped.append(f"{name}:{start + 1}\t{' '.join(text.split())}")
                continue
            kept += lines[start:end + 1]
        (out / source.name).write_text("\n".join(kept) + "\n")

    (out / "exceptions.txt").write_text("".join(line + "\n" for line in dropped))
    for line in dropped:
        print(f"dropped_exceptions: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
