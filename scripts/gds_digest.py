#!/usr/bin/env python3
"""GDS digest without dates"""

import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry modification and access dates
DATED_RECORDS = {0x0102, 0x0502}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    records = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise SystemExit(f"gds_digest: {path}: bad record at byte {position}")
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        position += length
        records += 1
        if kind == 0x0400:
            break
    if records == 0 or kind != 0x0400:
        raise SystemExit(f"gds_digest: {path}: no ENDLIB record")
    return sha.hexdigest()


if len(sys.argv) < 2:
    raise SystemExit("usage: gds_digest.py FILE.gds...")
for name in sys.argv[1:]:
    print(f"{digest(name)}  {name}")
