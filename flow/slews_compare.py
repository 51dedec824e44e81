#!/usr/bin/env python3
"""Transitions of the same pins under two sources of parasitics"""

import statistics
import sys


def read(path):
    slews = {}
    for line in open(path):
        pin, slew = line.split("\t")
        slews[pin] = float(slew)
    return slews


def main():
    if len(sys.argv) != 4:
        print("usage: slews_compare.py REFERENCE.tsv OTHER.tsv FLOOR_NS")
        return 2
    reference = read(sys.argv[1])
    other = read(sys.argv[2])
    floor = float(sys.argv[3])
    pins = [pin for pin, slew in reference.items() if slew >= floor and pin in other]
    if not pins:
        print(f"slews: FAIL no pin at or over {floor} ns in both lists")
        return 1
    ratios = sorted(reference[pin] / other[pin] for pin in pins)
    worst = max(pins, key=lambda pin: reference[pin])
    print(f"slews: {len(pins)} pins at or over {floor} ns in {sys.argv[1]}")
    print(f"slews: ratio to {sys.argv[2]}: median {statistics.median(ratios):.3f}, "
          f"least {ratios[0]:.3f}, most {ratios[-1]:.3f}")
    print(f"slews: slowest {worst} {reference[worst]:.3f} ns against {other[worst]:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
