#!/usr/bin/env python3
# ==========================================================================
# gds_timestamps.py  zero the BGNLIB and BGNSTR dates of a GDS
# ==========================================================================

# The GDS merge writes the time of writing into BGNLIB and into the BGNSTR of
# every cell, and two builds of one commit differ in those records alone.
# Both dates of each are set to zero, as KLayout writes them with its
# timestamp option off, and every other byte is copied unchanged.

import os
import struct
import sys

HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
SHORT_INTEGER = 0x02

# Twelve two-byte fields: modification and access date, each as year,
# month, day, hour, minute and second
DATE_LENGTH = 4 + 24


def fail(text):
    sys.exit(f"gds_timestamps.py: {text}")


def zero_dates(data):
    position = 0
    libraries = 0
    cells = 0

    while True:
        if position + 4 > len(data):
            fail(f"no ENDLIB record before byte {position}")
        length, kind, data_type = struct.unpack_from(">HBB", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            fail(f"record of {length} bytes at byte {position} does not fit")
        if position == 0 and kind != HEADER:
            fail("the file does not start with a HEADER record")

        if kind in (BGNLIB, BGNSTR):
            if length != DATE_LENGTH or data_type != SHORT_INTEGER:
                fail(f"date record of {length} bytes, data type {data_type}, at byte {position}")
            data[position + 4:position + DATE_LENGTH] = bytes(DATE_LENGTH - 4)
            if kind == BGNLIB:
                libraries += 1
            else:
                cells += 1

        position += length
        if kind == ENDLIB:
            break

    # Only zero padding may follow ENDLIB.
    if any(data[position:]):
        fail(f"data after ENDLIB at byte {position}")
    if libraries != 1 or cells == 0:
        fail(f"{libraries} BGNLIB and {cells} BGNSTR records")
    return cells


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_timestamps.py IN_GDS OUT_GDS")
    source, target = sys.argv[1:]

    with open(source, "rb") as stream:
        data = bytearray(stream.read())
    cells = zero_dates(data)

    partial = target + ".partial"
    with open(partial, "wb") as stream:
        stream.write(data)
    os.replace(partial, target)
    print(f"gds_timestamps.py: dates of the library and {cells} cells set to zero in {target}")


if __name__ == "__main__":
    main()
