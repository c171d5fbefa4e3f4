#!/usr/bin/env python3
# ============================================================================
# gds_digest.py    Checksum of a GDS with its record dates set aside
# ============================================================================
"""Print a SHA-256 of each GDS file's records, with the dates of the library
and structure headers (BGNLIB, BGNSTR) zeroed, so that two writes of the same
layout at different times give the same digest."""

import hashlib
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def digest(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if len(data) < 4:
        raise ValueError(f"{path} holds no GDS record")
    sha = hashlib.sha256()
    position = 0
    records = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: a record header is cut off at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = int.from_bytes(data[position + 2:position + 4], "big")
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: a record of {length} bytes at byte {position} does not fit")
        record = data[position:position + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        position += length
        records += 1
        if kind == 0x0400:
            break
    return sha.hexdigest(), records


def main():
    if len(sys.argv) < 2:
        print("usage: gds_digest.py GDS...")
        sys.exit(1)
    status = 0
    for path in sys.argv[1:]:
        try:
            value, records = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds_digest: FAIL {error}")
            status = 1
            continue
        print(f"{value}  {path}  ({records} records)")
    sys.exit(status)


if __name__ == "__main__":
    main()
