#!/usr/bin/env python3
"""SHA-256 of a GDS file with the dates of its library and structures set to zero."""

import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def digest(path):
    """The hash of every record, with the twelve date words of BGNLIB and BGNSTR zeroed."""
    sha = hashlib.sha256()
    dates = 0
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: date record of {length} bytes at byte {offset}")
            record = record[:4] + bytes(24)
            dates += 1
        sha.update(record)
        offset += length
        if kind == 0x04:
            break
    return sha.hexdigest(), dates


def main():
    if len(sys.argv) != 3:
        print("usage: gds_dates.py A.gds B.gds")
        return 2
    try:
        results = [digest(path) for path in sys.argv[1:]]
    except (OSError, ValueError) as error:
        print(f"GDS COMPARE FAILED: {error}")
        return 1
    for path, (value, dates) in zip(sys.argv[1:], results):
        print(f"{value}  {path} ({dates} date records zeroed)")
    if results[0][0] != results[1][0]:
        print("GDS COMPARE FAILED: the two files differ beyond their dates")
        return 1
    print("same apart from dates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
