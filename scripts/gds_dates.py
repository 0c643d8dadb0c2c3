#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gds_dates.py
# Fixed modification and access dates in a GDS
# ----------------------------------------------------------------------

import argparse
import os
import struct
import sys
import time

HEADER = 0x0002
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATED = (BGNLIB, BGNSTR)
DATES_LENGTH = 4 + 12 * 2


class GdsError(Exception):
    pass


# KLayout stamps every BGNLIB and BGNSTR with the time of writing and
# ignores SOURCE_DATE_EPOCH, so two merges of one layout differ there alone.
def stamp(epoch):
    moment = time.gmtime(epoch)
    fields = moment[:6]
    return struct.pack(">12h", *fields, *fields)


def set_dates(data, dates):
    if len(data) < 4 or struct.unpack_from(">H", data, 2)[0] != HEADER:
        raise GdsError("no HEADER record at the start")
    position = 0
    libraries = structures = 0
    while True:
        if position + 4 > len(data):
            raise GdsError(f"file ends at byte {len(data)} before ENDLIB")
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            raise GdsError(f"record of length {length} at byte {position} overruns the file")
        if kind in DATED:
            if length != DATES_LENGTH:
                raise GdsError(f"date record of length {length} at byte {position}")
            data[position + 4:position + length] = dates
            libraries += kind == BGNLIB
            structures += kind == BGNSTR
        position += length
        if kind == ENDLIB:
            break
    if any(data[position:]):
        raise GdsError(f"data after ENDLIB at byte {position}")
    if libraries != 1:
        raise GdsError(f"{libraries} BGNLIB records")
    return structures


def main():
    parser = argparse.ArgumentParser(description="Write a GDS with fixed BGNLIB and BGNSTR dates.")
    parser.add_argument("source", help="GDS from the merge")
    parser.add_argument("target", help="GDS to write, which may be the source")
    args = parser.parse_args()

    epoch = int(os.environ.get("SOURCE_DATE_EPOCH", "0"))
    dates = stamp(epoch)
    partial = f"{args.target}.partial"
    try:
        with open(args.source, "rb") as stream:
            data = bytearray(stream.read())
        structures = set_dates(data, dates)
        with open(partial, "wb") as stream:
            stream.write(data)
        os.replace(partial, args.target)
    except (OSError, GdsError) as error:
        print(f"gds_dates: ERROR {args.source}: {error}")
        if os.path.exists(partial):
            os.remove(partial)
        return 1

    written = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(epoch))
    print(f"gds_dates: {args.target} dated {written} in its library and {structures} structures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
