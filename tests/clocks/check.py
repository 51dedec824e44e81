#!/usr/bin/env python3
"""Skew and mean insertion delay of a clock against bounds, from a clock report of make clock-report."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--max-skew", type=float, required=True)
    parser.add_argument("--max-mean", type=float, required=True)
    args = parser.parse_args()

    name = args.report.split("/")[-1]
    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        print(f"clocks: FAIL {name}: {error}")
        return 1
    pattern = re.compile(rf"^CLOCKS: {re.escape(args.clock)}\s+\S+\s+(\d+) registers\s+insertion ([\d.]+) to ([\d.]+) ns, "
                         r"mean ([\d.]+)\s+skew ([\d.]+) ns$")
    found = [pattern.match(line) for line in lines if line.startswith(f"CLOCKS: {args.clock} ") and "registers" in line]
    if len(found) != 1 or found[0] is None:
        print(f"clocks: FAIL {name}: expected one parsable register line for {args.clock}, found {len(found)}")
        return 1
    registers, first, last, mean, skew = found[0].groups()
    print(f"clocks: {name}: {args.clock} {registers} registers, insertion {first} to {last} ns, mean {mean} ns, "
          f"skew {skew} ns")
    failures = []
    if float(skew) > args.max_skew:
        failures.append(f"skew {skew} ns over {args.max_skew} ns")
    if float(mean) > args.max_mean:
        failures.append(f"mean insertion {mean} ns over {args.max_mean} ns")
    if failures:
        print(f"clocks: FAIL {name}: " + ", ".join(failures))
        return 1
    print(f"clocks: PASS {name}: skew at most {args.max_skew} ns, mean at most {args.max_mean} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
