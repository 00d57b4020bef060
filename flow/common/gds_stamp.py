#!/usr/bin/env python3
import argparse
import datetime
import struct
import sys

HEADER = 0x0002
BGNLIB = 0x0102
ENDLIB = 0x0400
BGNSTR = 0x0502
ENDSTR = 0x0700
STAMP_LENGTH = 28  # four header bytes and 12 two-byte integers


class GdsError(Exception):
    pass


def fixed_date():
    return datetime.datetime(2000, 1, 1)


def find_stamps(data):
    size = len(data)
    offset = 0
    stamps = []
    libraries = 0
    open_structure = False
    ended = False
    while offset < size:
        if offset + 4 > size:
            raise GdsError(f"truncated record header at byte {offset} ({size - offset} bytes left)")
        length, tag = struct.unpack_from(">HH", data, offset)
        if length < 4 or length % 2:
            raise GdsError(f"record 0x{tag:04x} at byte {offset} has invalid length {length}")
        if offset + length > size:
            raise GdsError(f"record 0x{tag:04x} at byte {offset} is truncated "
                           f"(length {length}, {size - offset} bytes left)")
        if offset == 0 and tag != HEADER:
            raise GdsError(f"file does not start with a HEADER record (found 0x{tag:04x})")
        if tag >> 8 in (BGNLIB >> 8, BGNSTR >> 8) and (tag not in (BGNLIB, BGNSTR) or length != STAMP_LENGTH):
            raise GdsError(f"date record 0x{tag:04x} at byte {offset} has length {length}, not {STAMP_LENGTH}")

        if tag == BGNLIB:
            libraries += 1
            if libraries > 1:
                raise GdsError(f"second BGNLIB record at byte {offset}")
            stamps.append(offset)
        elif tag == BGNSTR:
            if not libraries or open_structure:
                raise GdsError(f"BGNSTR at byte {offset} outside a library or inside another structure")
            open_structure = True
            stamps.append(offset)
        elif tag == ENDSTR:
            if not open_structure:
                raise GdsError(f"ENDSTR at byte {offset} without BGNSTR")
            open_structure = False
        elif tag == ENDLIB:
            if open_structure:
                raise GdsError(f"ENDLIB at byte {offset} inside a structure")
            ended = True
            offset += length
            break
        offset += length

    if not libraries:
        raise GdsError("no BGNLIB record")
    if not ended:
        raise GdsError(f"no ENDLIB record, the file ends at byte {size}")
    # Stream files may be padded with zero bytes after ENDLIB.
    if any(data[offset:]):
        raise GdsError(f"data after ENDLIB at byte {offset}")
    return stamps


def main():
    parser = argparse.ArgumentParser(description="Set every BGNLIB and BGNSTR date of a GDS file to one fixed date, "
                                     "2000-01-01 00:00:00.")
    parser.add_argument("gds", nargs="+")
    parser.add_argument("--check", action="store_true", help="only report dates that differ, and fail on any")
    args = parser.parse_args()

    date = fixed_date()
    field = struct.pack(">6h", date.year, date.month, date.day, date.hour, date.minute, date.second) * 2

    status = 0
    for path in args.gds:
        try:
            with open(path, "rb") as stream:
                data = stream.read()
            stamps = find_stamps(data)
            stale = [offset for offset in stamps if data[offset + 4:offset + STAMP_LENGTH] != field]

            if stale and not args.check:
                with open(path, "r+b") as stream:
                    for offset in stale:
                        stream.seek(offset + 4)
                        stream.write(field)
            action = "differ" if args.check else "changed"
            print(f"gds_stamp: {path}: {len(stamps)} date records (1 BGNLIB, {len(stamps) - 1} BGNSTR), "
                  f"{len(stale)} {action}, date {date:%Y-%m-%d %H:%M:%S}")
            if stale and args.check:
                status = 1
        except (GdsError, OSError) as error:
            print(f"gds_stamp: ERROR: {path}: {error}", file=sys.stderr)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
