#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# the exit status of timeout(1) when it stops a command
TIMED_OUT = "124"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True, help="name on the closing line")
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", required=True, help="exit status of the simulation")
    args = parser.parse_args()

    try:
        lines = Path(args.log).read_text(errors="replace").splitlines()
    except OSError as error:
        print(f"CHECK {args.check}: FAIL {error}")
        return 1

    if args.status == TIMED_OUT:
        print(f"CHECK {args.check}: FAIL simulation timed out, see {args.log}")
        return 1
    if args.status != "0":
        print(f"CHECK {args.check}: FAIL simulation exited with {args.status}, see {args.log}")
        return 1
    failed = [line for line in lines if line.startswith("BENCH FAIL")]
    if failed:
        print(f"CHECK {args.check}: FAIL the test did not pass ({failed[0]})")
        return 1
    if not any(line.strip() == "BENCH PASS" for line in lines[-20:]):
        print(f"CHECK {args.check}: FAIL the test did not pass (no BENCH PASS at the end of {args.log})")
        return 1
    header = next((line for line in lines if line.startswith("rac_slice_tb test ")), "")
    print(f"{args.check}: the test passed ({header or args.log})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
