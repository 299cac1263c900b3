#!/usr/bin/env python3
# ==============================================================================
# eco_base.py : rebuilt base layout against its recorded checksums
# ==============================================================================

import argparse
import hashlib
import struct
import sys

# GDS records that carry the time of writing: BGNLIB and BGNSTR
DATED_RECORDS = (0x0102, 0x0502)


def def_checksum(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def gds_checksum(path):
    """sha256 of the stream with the dates of BGNLIB and BGNSTR set to zero."""
    digest = hashlib.sha256()
    dated = 0
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: stream ends inside a record header")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
            dated += 1
        digest.update(record)
        offset += length
        if kind == 0x0400:
            break
    if not dated:
        raise ValueError(f"{path}: no BGNLIB or BGNSTR record")
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="rebuilt base layout against its recorded checksums")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--expected", required=True, help="file of 'def SHA' and 'gds SHA' lines")
    parser.add_argument("--write", action="store_true", help="print the checksums in that form and stop")
    args = parser.parse_args()
    try:
        found = {"def": def_checksum(args.def_file), "gds": gds_checksum(args.gds)}
        if args.write:
            for kind, value in found.items():
                print(f"{kind} {value}")
            return
        expected = {}
        with open(args.expected) as handle:
            for line in handle:
                fields = line.split()
                if fields and not fields[0].startswith("#"):
                    expected[fields[0]] = fields[1]
    except (OSError, ValueError, IndexError) as error:
        print(f"eco_base: {error}", file=sys.stderr)
        sys.exit(1)
    failed = False
    for kind in ("def", "gds"):
        if kind not in expected:
            print(f"eco_base: FAIL {args.expected} records no {kind} checksum")
            failed = True
        elif expected[kind] != found[kind]:
            print(f"eco_base: FAIL {kind} checksum {found[kind][:16]} is not the recorded {expected[kind][:16]}")
            failed = True
        else:
            print(f"eco_base: {kind} checksum {found[kind][:16]} as recorded")
    if failed:
        sys.exit(1)
    print("eco_base: the rebuilt base layout is the recorded one")


if __name__ == "__main__":
    main()
