#!/usr/bin/env python3
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--rename", help="new module name")
    parser.add_argument("--edit", action="append", default=[],
                        help="file of line pairs, each first line replaced by its second, once, matched from the start of a line; may repeat")
    parser.add_argument("--gate-enables", action="store_true", help="load gated flops from the free clock under the gate's enable")
    args = parser.parse_args()

    text = open(args.source).read()

    # the formal front end reads no concurrent assertions, and sign-off's mutants carry none
    # the newline after each one stays, so that back-to-back assertions all match
    text = re.sub(r"\n\s*\w+:\s*assert property\s*\(.*?\);(?=\n)", "", text, flags=re.S)

    if args.rename:
        text = re.sub(r"^module \w+", f"module {args.rename}", text, count=1, flags=re.M)
    for edit in args.edit:
        lines = open(edit).read().splitlines()
        if not lines or len(lines) % 2:
            raise SystemExit(f"{edit}: no line and replacement pairs")
        for old, new in zip(lines[0::2], lines[1::2]):
            places = [m.start() for m in re.finditer("^" + re.escape(old), text, flags=re.M)]
            if len(places) != 1:
                raise SystemExit(f"{edit}: the line to replace occurs {len(places)} times in {args.source}")
            text = text[:places[0]] + new + text[places[0] + len(old):]

    # A flop on a gated clock loads at a clock edge exactly when the gate's
    # enable or test enable was high before it, so it is written as a flop on
    # the free clock with that enable. The gate itself is left with no load.
    if args.gate_enables:
        gate = re.compile(r"rac_clock_gate \w+ \(\s*\.clk\s*\((\w+)\),\s*\.enable\s*\((.*?)\),"
                          r"\s*\.test_enable\s*\((.*?)\),\s*\.gated_clk\s*\((\w+)\)\s*\);", flags=re.S)
        for clock, enable, test_enable, gated in gate.findall(text):
            flop = f"always_ff @(posedge {gated}) begin"
            if text.count(flop) == 0:
                raise SystemExit(f"{args.source}: no flop block on {gated}")
            text = text.replace(flop, f"always_ff @(posedge {clock}) if (({enable}) | {test_enable}) begin")
            if re.search(rf"posedge {gated}\b", text):
                raise SystemExit(f"{args.source}: {gated} clocks a block of another form")
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
