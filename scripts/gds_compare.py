#!/usr/bin/env python3
"""Compare two GDS files record by record, leaving out the date stamps.

A stream writer stamps the library (BGNLIB) and every structure (BGNSTR) with
the time of writing, so two builds of one layout never match byte for byte.
Those two record types hold nothing but dates. Every other record must match
in type and content, and the files must hold the same number of records.

Exit status 0 when only dates differ, 1 on any other difference or when a
file cannot be read to its end.
"""
import argparse
import struct
import sys

DATE_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}
ENDLIB = 0x04


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: broken record at byte {offset}")
        yield offset, kind >> 8, data[offset + 4:offset + length]
        offset += length
        if kind >> 8 == ENDLIB:
            return
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    counts = {"records": 0, "dates": 0}
    first = records(args.first)
    second = records(args.second)
    try:
        while True:
            a = next(first, None)
            b = next(second, None)
            if a is None and b is None:
                break
            if a is None or b is None:
                print(f"FAIL gds: {args.first if a is None else args.second} ends first, "
                      f"after {counts['records']} records")
                return 1
            counts["records"] += 1
            if a[1] != b[1] or a[2] != b[2]:
                if a[1] == b[1] and a[1] in DATE_RECORDS:
                    counts["dates"] += 1
                    continue
                print(f"FAIL gds: record {counts['records']} differs (type 0x{a[1]:02x} at byte {a[0]}, "
                      f"type 0x{b[1]:02x} at byte {b[0]})")
                return 1
    except ValueError as error:
        print(f"FAIL gds: {error}")
        return 1
    print(f"PASS gds: {counts['records']} records compared, all equal but {counts['dates']} that differ "
          f"only in their date stamps (BGNLIB, BGNSTR)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
