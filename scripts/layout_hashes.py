#!/usr/bin/env python3
"""Content hashes of the filled layouts, and their check against a committed list.

A DEF's hash is the sha256 of its bytes. A GDS carries the time at which it was written in each library and structure
header (BGNLIB, BGNSTR), so its hash is the sha256 of its bytes with those dates set to zero: two GDS files of one
layout, written at different times, then hash alike, and any other byte that differs gives another hash.

  layout_hashes.py hash FILE...             prints 'HASH  FILE' for each
  layout_hashes.py check LIST ROOT [PREFIX...]
                                            holds ROOT/FILE to each 'HASH  FILE' of LIST whose FILE starts with a
                                            PREFIX (all without one); fails on any difference
  layout_hashes.py copy GDS OUT dates|shape writes a copy of GDS with new dates in its first header, or with one
                                            coordinate of its first boundary moved by one database unit (bad cases)
"""
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
DATES = 24  # twelve two-byte integers: modification and access time


def gds_hash(path):
    with open(path, "rb") as file:
        data = bytearray(file.read())
    position = 0
    records = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"{path}: record header cut short at byte {position}")
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            sys.exit(f"{path}: record of length {length} at byte {position} does not fit the file")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATES:
                sys.exit(f"{path}: header record of length {length} at byte {position}, expected {4 + DATES}")
            data[position + 4:position + 4 + DATES] = bytes(DATES)
        records += 1
        position += length
        if kind == 0x04:  # ENDLIB; what follows is padding
            break
    if records < 2:
        sys.exit(f"{path}: not a GDS stream")
    return hashlib.sha256(data).hexdigest()


def file_hash(path):
    if path.endswith(".gds"):
        return gds_hash(path)
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()


def copy(source, target, change):
    with open(source, "rb") as file:
        data = bytearray(file.read())
    position = 0
    changed = False
    while not changed and position + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            break
        if change == "dates" and kind in (BGNLIB, BGNSTR):
            struct.pack_into(">H", data, position + 4, struct.unpack_from(">H", data, position + 4)[0] + 1)
            changed = True
        if change == "shape" and kind == 0x10:  # XY of the first element
            struct.pack_into(">i", data, position + 4, struct.unpack_from(">i", data, position + 4)[0] + 1)
            changed = True
        position += length
    if not changed:
        sys.exit(f"{source}: nothing to change for {change}")
    with open(target, "wb") as file:
        file.write(data)
    print(f"{target}: copy of {source} with {'new dates' if change == 'dates' else 'one coordinate moved'}")
    return 0


def main():
    if len(sys.argv) >= 3 and sys.argv[1] == "hash":
        for path in sys.argv[2:]:
            print(f"{file_hash(path)}  {path}")
        return 0
    if len(sys.argv) == 5 and sys.argv[1] == "copy" and sys.argv[4] in ("dates", "shape"):
        return copy(*sys.argv[2:])
    if len(sys.argv) >= 4 and sys.argv[1] == "check":
        listed, root, prefixes = sys.argv[2], sys.argv[3], sys.argv[4:]
        rows = []
        with open(listed) as file:
            for number, line in enumerate(file, 1):
                if not line.strip() or line.startswith("#"):
                    continue
                parts = line.split()
                if len(parts) != 2 or len(parts[0]) != 64:
                    sys.exit(f"{listed}:{number}: not 'HASH  FILE': {line.rstrip()}")
                if not prefixes or any(parts[1].startswith(prefix) for prefix in prefixes):
                    rows.append(parts)
        if not rows:
            sys.exit(f"{listed}: no files listed{' under ' + ' '.join(prefixes) if prefixes else ''}")
        status = 0
        for expected, name in rows:
            path = f"{root}/{name}"
            try:
                found = file_hash(path)
            except OSError as error:
                print(f"{name}: cannot be read ({error.strerror})")
                status = 1
                continue
            if found == expected:
                print(f"{name}: equal")
            else:
                print(f"{name}: differs ({found[:16]} against {expected[:16]})")
                status = 1
        print(f"{len(rows)} files, {'all equal' if status == 0 else 'not all equal'}")
        return status
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main())
