#!/usr/bin/env python3
"""Write the design description of the patched copy, with its sources under the copy's folder."""

import argparse
import json
import os
import sys

COPIED = ("rtl/", "tb/")


def moved(path, root):
    if path.startswith(COPIED):
        return os.path.join(root, path)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--root", required=True, help="folder of the patched copy, relative to the project")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    bench = design.get("bench")
    if not isinstance(design.get("files"), list) or not isinstance(bench, dict):
        print(f"eco-src: {arguments.design} has no file list or no bench", file=sys.stderr)
        return 1

    lists = [design, bench]
    for entry in lists:
        for key in ("files", "inc", "data"):
            if key in entry and entry[key] is not None:
                entry[key] = [moved(path, arguments.root) for path in entry[key]]
    for entry in lists:
        for path in entry.get("files", []):
            if not os.path.isfile(path):
                print(f"eco-src: {path} is missing from the copy", file=sys.stderr)
                return 1

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
