#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}


class AbstractError(Exception):
    pass


def read_straps(path, layers):
    straps = {layer: [] for layer in layers}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6:
            raise AbstractError(f"{path}:{number}: cannot read '{line}'")
        net, layer = words[:2]
        if net not in SUPPLY_USE:
            raise AbstractError(f"{path}:{number}: {net} is no supply of the block")
        if layer in straps:
            straps[layer].append((net, tuple(float(value) for value in words[2:])))
    return straps


def supply_pins(text):
    """layers and use of the VDD and VSS pins of the raw abstract"""
    found = {}
    for name in SUPPLY_USE:
        match = re.search(rf"^  PIN {name}\n(.*?)^  END {name}\n", text, re.M | re.S)
        if not match:
            raise AbstractError(f"the abstract has no pin {name}")
        body = match.group(1)
        use = re.search(r"USE (\w+) ;", body)
        found[name] = (use.group(1) if use else None, sorted(set(re.findall(r"LAYER (\S+) ;", body))))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="abstract with every used layer blocked")
    parser.add_argument("--straps", required=True, help="supply straps on the open layers")
    parser.add_argument("--blocked", nargs="+", required=True, help="layers blocked over the whole block")
    parser.add_argument("--open", nargs="+", required=True, help="layers blocked only under the straps")
    parser.add_argument("--pin-layer", required=True, help="layer of the supply pins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = Path(args.raw).read_text()
        size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
        if not size:
            raise AbstractError(f"{args.raw}: no SIZE")
        width, height = size.groups()
        for name, (use, layers) in supply_pins(text).items():
            if use != SUPPLY_USE[name] or layers != [args.pin_layer]:
                raise AbstractError(f"pin {name} has USE {use} on {', '.join(layers) or 'no layer'}, "
                                    f"not USE {SUPPLY_USE[name]} on {args.pin_layer}")
        straps = read_straps(args.straps, args.open)
        if not straps[args.pin_layer]:
            raise AbstractError(f"{args.straps}: no strap on {args.pin_layer}")
        obstruction = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
        if not obstruction:
            raise AbstractError(f"{args.raw}: no OBS section")
    except (AbstractError, OSError, ValueError) as error:
        print(f"abstract_lef: {error}", file=sys.stderr)
        return 1

    # M1 to M7 blocked whole, and on the power layers only the straps that
    # are no pins; the pins themselves keep other nets away
    lines = ["  OBS"]
    for layer in args.blocked:
        lines += [f"    LAYER {layer} ;", f"     RECT 0 0 {width} {height} ;"]
    for layer in args.open:
        if layer == args.pin_layer:
            continue
        lines.append(f"    LAYER {layer} ;")
        for _, box in sorted(straps[layer], key=lambda entry: entry[1]):
            lines.append("     RECT " + " ".join(f"{value:g}" for value in box) + " ;")
    lines.append("  END")
    result = text[:obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():]
    Path(args.out).write_text(result)
    counts = ", ".join(f"{len(straps[layer])} on {layer}" for layer in args.open)
    print(f"abstract_lef: {width} x {height} um, obstructions on {args.blocked[0]} to {args.blocked[-1]}, "
          f"supply straps {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
