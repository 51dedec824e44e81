#!/usr/bin/env python3
"""Released layouts against their checksums."""

import argparse
import hashlib
import pathlib
import shutil
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_list(path):
    entries = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or len(fields[1]) != 64:
            sys.exit(f"released: FAIL unparsed line {number} of {path}: {line}")
        entries.append(fields)
    if not entries:
        sys.exit(f"released: FAIL no entry in {path}")
    return entries


def move_one_wire(source, copy):
    # Shift the first routed point of the first net by one database unit
    with open(source) as handle, open(copy, "w") as out:
        changed = False
        for line in handle:
            if not changed and line.lstrip().startswith("+ ROUTED"):
                fields = line.split()
                open_at = fields.index("(")
                fields[open_at + 1] = str(int(fields[open_at + 1]) + 1)
                line = "    " + " ".join(fields) + "\n"
                changed = True
            out.write(line)
    if not changed:
        sys.exit(f"released: FAIL no routed wire in {source}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("checksums", nargs="+", help="lists of checksums, one for each release")
    parser.add_argument("--root", default=".", help="folder the listed paths count from")
    parser.add_argument("--fault-copy", help="compare a copy of the first DEF with one wire moved")
    args = parser.parse_args()

    entries = [entry for checksums in args.checksums for entry in read_list(checksums)]
    failures = 0
    for revision, expected, relative in entries:
        path = pathlib.Path(args.root) / relative
        if args.fault_copy and failures == 0 and revision == "utr":
            move_one_wire(path, args.fault_copy)
            print(f"released: {revision} compared as a copy with one wire moved, {args.fault_copy}")
            path = pathlib.Path(args.fault_copy)
        if not path.is_file():
            print(f"released: FAIL {revision} {path} missing")
            failures += 1
            continue
        actual = digest(path)
        if actual == expected:
            print(f"released: {revision} equal to the release ({actual[:16]})")
        else:
            print(f"released: FAIL {revision} {path} is {actual[:16]}, the release has {expected[:16]}")
            failures += 1
    if failures:
        print(f"released: FAIL {failures} layout(s) differ from the release")
        sys.exit(1)
    print("released: PASS every released layout is unchanged")


if __name__ == "__main__":
    main()
