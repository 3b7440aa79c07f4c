#!/usr/bin/env python3
"""GDS write times"""

import argparse
import mmap
import struct
import sys

# Library and structure headers carry the time of writing (12 two-byte fields)
BGNLIB = 0x01
BGNSTR = 0x05
DATE_BYTES = 24

# 1 January 2000, as modification and access time
FIXED = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)


def fix(path):
    """Overwrite every header time in place, so that one layout gives one file"""
    headers = 0
    with open(path, "r+b") as handle, mmap.mmap(handle.fileno(), 0) as data:
        size = len(data)
        offset = 0
        while offset + 4 <= size:
            length, record = struct.unpack_from(">HB", data, offset)
            if length == 0:
                # padding after the last record
                if any(data[offset:size]):
                    raise ValueError(f"{path}: zero-length record at byte {offset}")
                break
            if length < 4 or offset + length > size:
                raise ValueError(f"{path}: record of {length} bytes at byte {offset} runs past the file")
            if record in (BGNLIB, BGNSTR):
                if length != 4 + DATE_BYTES:
                    raise ValueError(f"{path}: header of {length} bytes at byte {offset}")
                data[offset + 4:offset + 4 + DATE_BYTES] = FIXED
                headers += 1
            offset += length
        data.flush()
    if headers == 0:
        raise ValueError(f"{path}: no library header")
    return headers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    status = 0
    for path in args.gds:
        try:
            count = fix(path)
            print(f"gds_fixed_time: {path}: {count} header times set to 2000-01-01", flush=True)
        except (OSError, ValueError) as error:
            print(f"gds_fixed_time: FAIL {error}", flush=True)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
