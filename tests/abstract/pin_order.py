#!/usr/bin/env python3
"""Pin order of a derivative's edge against the base's."""

import argparse
import sys


def read_pins(path):
    pins = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"pin order: FAIL cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"pin order: FAIL unparsed line {number} of {path}: {line}")
        try:
            float(fields[3]), float(fields[4])
        except ValueError:
            sys.exit(f"pin order: FAIL unparsed position on line {number} of {path}: {line}")
        pins.append(tuple(fields[:3]))
    if not pins:
        sys.exit(f"pin order: FAIL no pins in {path}")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("derivative")
    parser.add_argument("--swap-first", action="store_true", help="swap the derivative's first two pins")
    args = parser.parse_args()

    base = read_pins(args.base)
    derivative = read_pins(args.derivative)
    if args.swap_first:
        derivative[0], derivative[1] = derivative[1], derivative[0]
        print(f"pin order: {args.derivative} read with its first two pins swapped")
    print(f"pin order: {args.derivative}, {len(derivative)} pins against {len(base)} in {args.base}")
    if len(base) != len(derivative):
        sys.exit(f"pin order: FAIL {len(derivative)} pins, the base has {len(base)}")
    for index, (ours, theirs) in enumerate(zip(derivative, base)):
        if ours != theirs:
            sys.exit(f"pin order: FAIL position {index + 1} holds {' '.join(ours)}, the base has {' '.join(theirs)}")
    edges = sorted({edge for edge, _, _ in base})
    print(f"pin order: PASS same pins, layers and order on {', '.join(edges)}")


if __name__ == "__main__":
    main()
