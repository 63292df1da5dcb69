#!/usr/bin/env python3
"""sha256 of a GDS stream with the dates of its library and structure records left out."""

import argparse
import hashlib
import sys

DATED = (0x01, 0x05)


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    offset = 0
    records = 0
    while offset < len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record at byte {offset} has length {length}")
        record = data[offset:offset + length]
        sha.update(record[:4] if record[2] in DATED else record)
        offset += length
        records += 1
        if record[2] == 0x04:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return sha.hexdigest(), records


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    arguments = parser.parse_args()
    status = 0
    for path in arguments.gds:
        try:
            value, records = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds-digest: {error}", file=sys.stderr)
            status = 1
            continue
        print(f"{value}  {path}  ({records} records)")
    return status


if __name__ == "__main__":
    sys.exit(main())
