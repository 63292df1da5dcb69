#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# write_timing_model counts the port's driving cell into every arc of the
# view, and the chip level adds its own driver, so the views are written from
# copies of the constraints without set_driving_cell
DRIVING_CELL = re.compile(r"^\s*set_driving_cell\b")


def strip(text):
    kept = []
    removed = []
    continued = False
    for line in text.splitlines():
        if continued or DRIVING_CELL.match(line):
            removed.append(line)
            continued = line.rstrip().endswith("\\")
            continue
        kept.append(line)
    return "\n".join(kept) + "\n", removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    total = 0
    drivers = []
    for name in args.sdc:
        source = Path(name)
        try:
            text, removed = strip(source.read_text())
        except OSError as error:
            print(f"view_sdc: {error}", file=sys.stderr)
            return 1
        (out / source.name).write_text(text)
        total += len(removed)
        drivers += removed
        for line in removed:
            print(f"view_sdc: {source}: dropped '{line.strip()}'")
    if total == 0:
        print("view_sdc: no set_driving_cell line found in " + " ".join(args.sdc), file=sys.stderr)
        return 1

    # the dropped lines, so that the model session can time the clocks as sign-off does
    (out / "drivers.sdc").write_text("\n".join(drivers) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
