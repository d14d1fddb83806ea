#!/usr/bin/env python3
"""Digests of routed layouts, to show that a rebuilt layout equals a release's.

A DEF is digested as it is. A GDS is digested with the dates of its library
and structure records set to zero, since the writer stamps the time of each
run into them.
"""

import argparse
import hashlib
import struct
import sys
from pathlib import Path

DATED_RECORDS = {0x0102, 0x0502}  # BGNLIB, BGNSTR


def gds_digest(path):
    data = Path(path).read_bytes()
    digest = hashlib.sha256()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        body = data[offset + 4:offset + length]
        if record in DATED_RECORDS:
            body = bytes(len(body))
        digest.update(data[offset:offset + 4])
        digest.update(body)
        offset += length
        if record == 0x0400:  # ENDLIB; the rest is padding
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def digest(path):
    if str(path).endswith(".gds"):
        return gds_digest(path)
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def named_files(pairs):
    files = {}
    for pair in pairs:
        name, _, path = pair.partition("=")
        if not path:
            raise SystemExit(f"expected NAME=PATH, got {pair}")
        files[name] = path
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("table", help="the digest table, one 'NAME DIGEST' a line")
    parser.add_argument("files", nargs="+", help="NAME=PATH")
    parser.add_argument("--title", default="", help="comment line of a written table")
    args = parser.parse_args()
    files = named_files(args.files)

    if args.action == "write":
        lines = [f"# {args.title}"] if args.title else []
        lines += [f"{name} {digest(path)}" for name, path in files.items()]
        Path(args.table).write_text("\n".join(lines) + "\n")
        return 0

    expected = {}
    for line in Path(args.table).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        name, value = line.split()
        expected[name] = value
    failed = 0
    for name, path in files.items():
        if name not in expected:
            print(f"FAIL: {name} has no digest in {args.table}")
            failed += 1
            continue
        try:
            found = digest(path)
        except (OSError, ValueError) as error:
            print(f"FAIL: {name}: {error}")
            failed += 1
            continue
        same = found == expected[name]
        print(f"{'equal' if same else 'FAIL: differs'}: {name} {path} {found[:16]}")
        failed += not same
    print(f"layout digests: {len(files) - failed} of {len(files)} equal to {args.table}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
