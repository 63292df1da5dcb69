#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--reason", required=True, help="pattern that the closing FAIL line must hold")
    parser.add_argument("--log", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    with open(args.log, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    lines = [line for line in open(args.log, errors="replace").read().splitlines() if line.strip()]
    closing = lines[-1] if lines else ""

    if status == 0:
        print(f"{args.check} case {args.case}: accepted, but must be refused")
        return 1
    if not closing.startswith(f"CHECK {args.check}: FAIL"):
        print(f"{args.check} case {args.case}: stopped without a closing line ({args.log})")
        return 1
    if not re.search(args.reason, closing):
        print(f"{args.check} case {args.case}: refused for another reason: {closing}")
        return 1
    print(f"{args.check} case {args.case}: refused as expected: {closing}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
