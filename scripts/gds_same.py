#!/usr/bin/env python3
"""Tell whether two GDSII files hold the same layout record for record, their dates aside.

Usage: gds_same.py A.gds B.gds

A GDSII stream stamps the library (BGNLIB) and each structure (BGNSTR) with the dates it was written,
so two streams of one layout written at different times differ there. This compares every record's type
and data in order and leaves out only those twelve date words of each BGNLIB and BGNSTR record. It prints
GDS SAME with the record count, or GDS DIFFERENT with the first record that differs, and fails on a file
that it cannot read or that ends inside a record.
"""
import sys

DATED = {0x01, 0x05}  # BGNLIB, BGNSTR: 12 two-byte date words, nothing else


def records(path):
    try:
        data = open(path, "rb").read()
    except OSError as error:
        sys.exit(f"GDS FAIL: {error}")
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"GDS FAIL: {path} ends inside a record header at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = data[offset + 2]
        if length < 4 or offset + length > len(data):
            sys.exit(f"GDS FAIL: {path}: record of length {length} at byte {offset}")
        body = data[offset + 4:offset + length]
        yield offset, kind, (b"" if kind in DATED else body)
        offset += length
        if kind == 0x04:  # ENDLIB; what follows is padding
            return
    sys.exit(f"GDS FAIL: {path} has no ENDLIB record")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    count = 0
    first, second = records(sys.argv[1]), records(sys.argv[2])
    for a, b in zip(first, second):
        count += 1
        if a[1:] != b[1:]:
            print(f"GDS DIFFERENT: record {count} (byte {a[0]} of {sys.argv[1]}, byte {b[0]} of {sys.argv[2]}), types {a[1]:#04x} and {b[1]:#04x}")
            return 1
    rest = sum(1 for _ in first) + sum(1 for _ in second)
    if rest:
        print(f"GDS DIFFERENT: one file has {rest} records more after record {count}")
        return 1
    print(f"GDS SAME: {count} records, dates of BGNLIB and BGNSTR aside")
    return 0


if __name__ == "__main__":
    sys.exit(main())
