#!/usr/bin/env python3
"""Manifest of the hand-off set (each view's size and SHA-256), and its comparison with the committed one."""
import argparse
import csv
import hashlib
import os
import struct
import sys

FIELDS = ["view", "bytes", "sha256", "compared_sha256"]

# GDS records that carry the time of writing: BGNLIB and BGNSTR, twelve 2-byte integers each.
DATED_RECORDS = (0x01, 0x05)


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_hash(path):
    """SHA-256 of a GDS with the dates of its BGNLIB and BGNSTR records zeroed."""
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    view = memoryview(data)
    position, copied = 0, 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: truncated record at byte {position}")
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise ValueError(f"{path}: bad record length at byte {position}")
        if record in DATED_RECORDS:
            digest.update(view[copied:position + 4])
            digest.update(bytes(length - 4))
            copied = position + length
        position += length
    digest.update(view[copied:])
    return digest.hexdigest()


def write(folder, views, manifest):
    rows = []
    for name in views:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            print(f"manifest: FAIL, no view {path}")
            return 1
        size = os.path.getsize(path)
        if size == 0:
            print(f"manifest: FAIL, {path} is empty")
            return 1
        whole = file_hash(path)
        compared = gds_hash(path) if name.endswith(".gds") else whole
        rows.append(dict(view=name, bytes=size, sha256=whole, compared_sha256=compared))
    with open(manifest, "w", newline="") as handle:
        handle.write("# hand-off manifest, made by scripts/handoff_manifest.py; compared_sha256 is that of the file, "
                     "but for a GDS with its BGNLIB and BGNSTR dates zeroed\n")
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    total = sum(row["bytes"] for row in rows)
    print(f"manifest: {len(rows)} views, {total / 1e6:.1f} MB, in {manifest}")
    return 0


def read(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows or set(rows[0]) != set(FIELDS):
        raise ValueError(f"{path} is not a manifest with the columns {', '.join(FIELDS)}")
    return {row["view"]: row for row in rows}


def compare(built_path, committed_path):
    try:
        built, committed = read(built_path), read(committed_path)
    except (OSError, ValueError) as error:
        print(f"handoff compare: FAIL, {error}")
        return 1
    differ = []
    for name in sorted(set(built) | set(committed)):
        if name not in built:
            differ.append(f"{name}: committed, but not built")
            continue
        if name not in committed:
            differ.append(f"{name}: built, but not in the committed manifest")
            continue
        new, old = built[name], committed[name]
        if new["compared_sha256"] != old["compared_sha256"] or new["bytes"] != old["bytes"]:
            differ.append(f"{name}: {old['bytes']} bytes {old['compared_sha256'][:12]} committed, "
                          f"{new['bytes']} bytes {new['compared_sha256'][:12]} built")
        elif new["sha256"] != old["sha256"]:
            print(f"handoff compare: {name} differs only in its BGNLIB and BGNSTR dates")
    dated = [name for name in built if name.endswith(".gds")]
    if dated:
        print("handoff compare: a GDS carries the time it was written in its BGNLIB and BGNSTR records, so "
              f"{', '.join(dated)} are compared by a SHA-256 taken with those dates zeroed")
    for line in differ:
        print(f"handoff compare: differs, {line}")
    if differ:
        print(f"handoff compare: FAIL, {len(differ)} of {len(set(built) | set(committed))} views differ")
        return 1
    print(f"handoff compare: PASS, all {len(built)} views equal those of {committed_path}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writing = commands.add_parser("write")
    writing.add_argument("--folder", required=True)
    writing.add_argument("--out", required=True)
    writing.add_argument("views", nargs="+")
    comparing = commands.add_parser("compare")
    comparing.add_argument("built")
    comparing.add_argument("committed")
    args = parser.parse_args()
    if args.command == "write":
        try:
            return write(args.folder, args.views, args.out)
        except ValueError as error:
            print(f"manifest: FAIL, {error}")
            return 1
    return compare(args.built, args.committed)


if __name__ == "__main__":
    sys.exit(main())
