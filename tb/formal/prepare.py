#!/usr/bin/env python3
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--rename", help="new module name")
    parser.add_argument("--edit", help="file whose first line is replaced by its second, once")
    args = parser.parse_args()

    text = open(args.source).read()

    # the formal front end reads no concurrent assertions, and sign-off's mutants carry none
    # the newline after each one stays, so that back-to-back assertions all match
    text = re.sub(r"\n\s*\w+:\s*assert property\s*\(.*?\);(?=\n)", "", text, flags=re.S)

    if args.rename:
        text = re.sub(r"^module \w+", f"module {args.rename}", text, count=1, flags=re.M)
    if args.edit:
        old, new = open(args.edit).read().splitlines()[:2]
        if text.count(old) != 1:
            raise SystemExit(f"{args.edit}: the line to replace occurs {text.count(old)} times in {args.source}")
        text = text.replace(old, new)
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
