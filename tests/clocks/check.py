#!/usr/bin/env python3
"""Skew and mean insertion delay of a clock against bounds, from a clock report of make clock-report."""

import argparse
import re
import sys


def read_register_line(report, clock):
    name = report.split("/")[-1]
    try:
        lines = open(report).read().splitlines()
    except OSError as error:
        print(f"clocks: FAIL {name}: {error}")
        return None
    pattern = re.compile(rf"^CLOCKS: {re.escape(clock)}\s+\S+\s+(\d+) registers\s+insertion ([\d.]+) to ([\d.]+) ns, "
                         r"mean ([\d.]+)\s+skew ([\d.]+) ns$")
    found = [pattern.match(line) for line in lines if line.startswith(f"CLOCKS: {clock} ") and "registers" in line]
    if len(found) != 1 or found[0] is None:
        print(f"clocks: FAIL {name}: expected one parsable register line for {clock}, found {len(found)}")
        return None
    return found[0].groups()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--max-skew", type=float, required=True)
    parser.add_argument("--max-mean", type=float, required=True)
    parser.add_argument("--same-as", help="a second report, such as one on the database read back from the DEF")
    parser.add_argument("--tolerance", type=float, default=0.010)
    args = parser.parse_args()

    name = args.report.split("/")[-1]
    found = read_register_line(args.report, args.clock)
    if found is None:
        return 1
    registers, first, last, mean, skew = found
    print(f"clocks: {name}: {args.clock} {registers} registers, insertion {first} to {last} ns, mean {mean} ns, "
          f"skew {skew} ns")
    failures = []
    if float(skew) > args.max_skew:
        failures.append(f"skew {skew} ns over {args.max_skew} ns")
    if float(mean) > args.max_mean:
        failures.append(f"mean insertion {mean} ns over {args.max_mean} ns")
    if args.same_as:
        other = read_register_line(args.same_as, args.clock)
        if other is None:
            return 1
        other_name = args.same_as.split("/")[-1]
        print(f"clocks: {other_name}: mean {other[3]} ns, skew {other[4]} ns")
        for figure, ours, theirs in (("skew", skew, other[4]), ("mean insertion", mean, other[3])):
            if abs(float(ours) - float(theirs)) > args.tolerance:
                failures.append(f"{figure} {ours} ns differs from {theirs} ns in {other_name} by more than "
                                f"{args.tolerance} ns")
    if failures:
        print(f"clocks: FAIL {name}: " + ", ".join(failures))
        return 1
    agreement = f", within {args.tolerance} ns of {args.same_as.split('/')[-1]}" if args.same_as else ""
    print(f"clocks: PASS {name}: skew at most {args.max_skew} ns, mean at most {args.max_mean} ns{agreement}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
