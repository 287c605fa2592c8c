#!/usr/bin/env python3
"""Checksums of a GDS stream apart from its write time.

A GDS file carries the time it was written in its library header and in
every structure header, so two writes of the same layout differ in those
bytes alone. This script reads the stream record by record and:

* prints the sha256 of the stream with every such date set to zero (the
  content checksum), and the write times that it found;
* with --date, prints the sha256 of the stream with every date set to that
  time, which is the plain file checksum of the same layout written then;
* with --find PREFIX --from T0 --to T1, tries every second from T0 to T1
  and prints the time whose checksum starts with PREFIX, or fails.

It fails on a stream that it cannot parse to its end, and on a stream
without a library header.
"""

import argparse
import datetime
import hashlib
import multiprocessing
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def read_stream(path):
    """Return the stream and the offsets of its date fields."""
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    offsets = []
    position = 0
    ended = False
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: header of length {length} at byte {position}, not 28")
            offsets.append(position + 4)
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no end of library record")
    if not offsets or struct.unpack(">HH", data[0:4])[1] != 0x0002:
        raise ValueError(f"{path}: no stream header")
    if not any(struct.unpack(">H", data[offset - 2:offset])[0] == BGNLIB for offset in offsets):
        raise ValueError(f"{path}: no library header")
    return data, offsets


def dated(data, offsets, when):
    """The stream with every date set to when (a datetime or None for zero)."""
    if when is None:
        field = bytes(24)
    else:
        one = struct.pack(">6H", when.year, when.month, when.day, when.hour, when.minute, when.second)
        field = one + one
    copy = bytearray(data)
    for offset in offsets:
        copy[offset:offset + 24] = field
    return copy


def dates(data, offsets):
    found = set()
    for offset in offsets:
        values = struct.unpack(">12H", data[offset:offset + 24])
        found.add("%04d-%02d-%02dT%02d:%02d:%02d" % values[:6])
        found.add("%04d-%02d-%02dT%02d:%02d:%02d" % values[6:])
    return sorted(found)


SEARCH = {}


def try_second(second):
    when = SEARCH["start"] + datetime.timedelta(seconds=second)
    digest = hashlib.sha256(dated(SEARCH["data"], SEARCH["offsets"], when)).hexdigest()
    return when if digest.startswith(SEARCH["prefix"]) else None


def main():
    parser = argparse.ArgumentParser(description="Checksums of a GDS stream apart from its write time")
    parser.add_argument("gds")
    parser.add_argument("--date", help="set every date to this time, YYYY-MM-DDTHH:MM:SS")
    parser.add_argument("--find", metavar="PREFIX", help="sha256 prefix of the file to find a write time for")
    parser.add_argument("--from", dest="start", help="first time to try")
    parser.add_argument("--to", dest="end", help="last time to try")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    try:
        data, offsets = read_stream(arguments.gds)
    except (OSError, ValueError) as error:
        print(f"gds checksum: FAIL {error}")
        return 1
    content = hashlib.sha256(dated(data, offsets, None)).hexdigest()
    print(f"gds checksum: {arguments.gds}: {len(offsets)} dated headers, written at {', '.join(dates(data, offsets))}")
    print(f"gds checksum: file {hashlib.sha256(data).hexdigest()[:16]} content {content[:16]}")
    if arguments.date:
        when = datetime.datetime.fromisoformat(arguments.date)
        print(f"gds checksum: written at {arguments.date}: {hashlib.sha256(dated(data, offsets, when)).hexdigest()[:16]}")
    if arguments.find:
        if not (arguments.start and arguments.end):
            print("gds checksum: FAIL --find needs --from and --to")
            return 1
        start = datetime.datetime.fromisoformat(arguments.start)
        end = datetime.datetime.fromisoformat(arguments.end)
        seconds = int((end - start).total_seconds())
        if seconds < 0:
            print("gds checksum: FAIL --to lies before --from")
            return 1
        SEARCH.update(data=data, offsets=offsets, start=start, prefix=arguments.find.lower())
        with multiprocessing.Pool(arguments.jobs) as pool:
            for when in pool.imap_unordered(try_second, range(seconds + 1), chunksize=16):
                if when is not None:
                    pool.terminate()
                    print(f"gds checksum: PASS {arguments.find} is this layout written at {when.isoformat()}")
                    return 0
        print(f"gds checksum: FAIL no write time from {arguments.start} to {arguments.end} gives {arguments.find}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
