#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_same.py : two builds' layouts compared, GDS dates aside
# ----------------------------------------------------------------------------
"""Compares the files of one layout stage in two build folders: DEF and
netlists byte for byte, GDS record by record with the dates of the library
and structure headers blanked, since the stream writer stamps the time.
Prints one line a file and 'layout_same: PASS' or 'layout_same: FAIL'."""

import hashlib
import os
import sys

DATED = (b"\x01\x02", b"\x05\x02")


def gds_digest(path):
    data = open(path, "rb").read()
    digest = hashlib.sha256()
    position = 0
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            raise SystemExit(f"layout_same: FAIL, unread record at byte {position} of {path}")
        record = data[position:position + length]
        if record[2:4] in DATED:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
    return digest.hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: layout_same.py BUILD_A BUILD_B FILE...")
    first, second, files = sys.argv[1], sys.argv[2], sys.argv[3:]
    failed = 0
    for name in files:
        paths = [os.path.join(first, name), os.path.join(second, name)]
        missing = [path for path in paths if not os.path.isfile(path)]
        if missing:
            print(f"layout_same: {name} missing in {missing[0]}")
            failed += 1
            continue
        same = file_digest(paths[0]) == file_digest(paths[1])
        print(f"layout_same: {name} {'same' if same else 'DIFFERENT'}")
        failed += not same
    print(f"layout_same: {'PASS' if not failed else 'FAIL'}, {len(files) - failed} of {len(files)} files the same")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
