#!/usr/bin/env python3
"""Print ImageMagick draw commands that frame each spare group of
flow/spare_cells.tcl (build/flow/results/spares.txt) on a picture of the whole
die written by flow/spare_picture.tcl."""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", required=True, help="spares.txt of the placement stage")
    parser.add_argument("--log", required=True, help="log of spare_picture.tcl, with its LAYOUT die line")
    parser.add_argument("--width", type=int, required=True, help="width of the picture in pixels")
    args = parser.parse_args()

    die = [line for line in Path(args.log).read_text().splitlines() if line.startswith("LAYOUT die ")]
    if len(die) != 1:
        sys.exit(f"spare-boxes: {args.log} holds {len(die)} die lines, not 1")
    x0, y0, x1, y1 = (float(value) for value in die[0].split()[2:])
    scale = args.width / (x1 - x0)
    lines = Path(args.spares).read_text().splitlines()
    if not lines or not lines[0].startswith("group cells"):
        sys.exit(f"spare-boxes: {args.spares} has no header")
    draws = []
    for line in lines[1:]:
        match = re.fullmatch(r"(spare_\d+) (\d+) ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", line.strip())
        if not match:
            sys.exit(f"spare-boxes: cannot read '{line}' in {args.spares}")
        left, bottom, right, top = (float(value) for value in match.groups()[2:])
        draws.append(f"rectangle {(left - x0) * scale:.0f},{(y1 - top) * scale:.0f} "
                     f"{(right - x0) * scale:.0f},{(y1 - bottom) * scale:.0f}")
    if not draws:
        sys.exit(f"spare-boxes: {args.spares} lists no group")
    print(" ".join(draws))


if __name__ == "__main__":
    main()
