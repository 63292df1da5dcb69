#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SUMMARY = re.compile(r"^xcheck_tb: samples (\d+) unknown (\d+)$")
FINDING = re.compile(r"^xcheck_tb: (\w+) unknown at ([\d.]+) ns$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", required=True, help="exit status of the simulation")
    args = parser.parse_args()

    try:
        lines = Path(args.log).read_text(errors="replace").splitlines()
    except OSError as error:
        print(f"CHECK xcheck: FAIL {error}")
        return 1
    summaries = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
    findings = [FINDING.match(line) for line in lines if FINDING.match(line)]

    if args.status != "0":
        print(f"CHECK xcheck: FAIL simulation exited with {args.status}, see {args.log}")
        return 1
    if len(summaries) != 1:
        print(f"CHECK xcheck: FAIL no summary line in {args.log}")
        return 1
    samples, unknown = int(summaries[0].group(1)), int(summaries[0].group(2))
    if samples == 0:
        print("CHECK xcheck: FAIL no sample was taken")
        return 1
    if unknown:
        outputs = sorted({match.group(1) for match in findings})
        first = findings[0].group(2) if findings else "?"
        print(f"CHECK xcheck: FAIL {unknown} unknown control outputs in {samples} samples "
              f"({', '.join(outputs)}), first at {first} ns")
        return 1
    print(f"CHECK xcheck: PASS 9 control outputs known in all {samples} core-clock samples after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
