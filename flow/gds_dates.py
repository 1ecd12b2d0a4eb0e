#!/usr/bin/env python3
"""GDS date clearing"""

import argparse
import os
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
INT16 = 0x02
DATE_BYTES = 24


def fail(path, message):
    print(f"gds_dates: FAIL {path}: {message}", flush=True)
    sys.exit(1)


def clear_dates(path):
    data = bytearray(open(path, "rb").read())
    position = 0
    cleared = 0
    ended = False

    # Walk the records and zero the library's and every structure's dates
    while position < len(data):
        if position + 4 > len(data):
            fail(path, f"record header cut short at byte {position}")
        length, record, kind = struct.unpack(">HBB", data[position:position + 4])
        if length < 4 or length % 2:
            fail(path, f"record of length {length} at byte {position}")
        if position + length > len(data):
            fail(path, f"record at byte {position} runs past the end")
        if record in (BGNLIB, BGNSTR):
            if kind != INT16 or length - 4 != DATE_BYTES:
                fail(path, f"date record of type {kind} and length {length} at byte {position}")
            data[position + 4:position + length] = bytes(DATE_BYTES)
            cleared += 1
        position += length
        if record == ENDLIB:
            ended = True
            break

    # Keep only the padding that may follow the last record
    if not ended:
        fail(path, "no end of library")
    if any(data[position:]):
        fail(path, f"{len(data) - position} bytes after the end of library are not padding")
    if cleared == 0:
        fail(path, "no library header")

    # Replace the file in one step
    temporary = path + ".dates"
    with open(temporary, "wb") as handle:
        handle.write(data)
    os.replace(temporary, path)
    print(f"gds_dates: {path}: cleared {cleared} dates", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    for path in args.gds:
        clear_dates(path)


if __name__ == "__main__":
    main()
