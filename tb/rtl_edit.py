#!/usr/bin/env python3
import argparse
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", help="RTL file, plusargs, then pairs of a line and its replacement")
    parser.add_argument("out")
    args = parser.parse_args()

    lines = [line.rstrip("\n") for line in open(args.case) if line.strip() and not line.startswith("#")]
    source, plusargs, pairs = lines[0], lines[1], lines[2:]
    if not pairs or len(pairs) % 2:
        raise SystemExit(f"{args.case}: no line and replacement pairs")

    text = open(source).read()
    for old, new in zip(pairs[0::2], pairs[1::2]):
        if text.count(old) != 1:
            raise SystemExit(f"{args.case}: the line to replace occurs {text.count(old)} times in {source}")
        text = text.replace(old, new)

    # the edited copy takes the place of its source in the bench's file list
    os.makedirs(args.out, exist_ok=True)
    edited = os.path.join(args.out, os.path.basename(source))
    open(edited, "w").write(text)
    files = [edited if name.strip() == source else name.strip() for name in open("tb/files.f") if name.strip()]
    open(os.path.join(args.out, "files.f"), "w").write("\n".join(files) + "\n")
    open(os.path.join(args.out, "plusargs"), "w").write(plusargs + "\n")


if __name__ == "__main__":
    main()
