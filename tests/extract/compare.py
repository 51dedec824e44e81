#!/usr/bin/env python3
"""Resistance and capacitance of chosen nets in two SPEF files"""

import argparse
import sys

UNITS = {"PF": 1.0, "FF": 1e-3, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}


def read_nets(path, wanted):
    """Return {net: (total capacitance in pF, summed resistance in ohm)} for the wanted nets"""
    names = {}
    nets = {}
    capacitance_unit = resistance_unit = None
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                capacitance_unit = float(value) * UNITS[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                resistance_unit = float(value) * UNITS[unit.upper()]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                name = names.get(name, name).replace("\\", "")
                net = name if name in wanted else None
                if net:
                    nets[net] = [float(total) * capacitance_unit, 0.0]
                section = None
            elif net and line.startswith("*END"):
                net = None
            elif net and line.startswith("*"):
                section = line.split()[0]
            elif net and section == "*RES" and line.strip():
                nets[net][1] += float(line.split()[-1]) * resistance_unit
            elif not nets and line[:1] == "*" and len(line.split()) == 2 and line.split()[0][1:].isdigit():
                key, name = line.split()
                names[key] = name
    if capacitance_unit is None or resistance_unit is None:
        raise SystemExit(f"extract: FAIL no units in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ours")
    parser.add_argument("reference")
    parser.add_argument("nets", nargs="+")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percent")
    args = parser.parse_args()

    ours = read_nets(args.ours, set(args.nets))
    reference = read_nets(args.reference, set(args.nets))
    status = 0
    for net in args.nets:
        if net not in ours or net not in reference:
            print(f"extract: FAIL {net} is missing from {args.ours if net not in ours else args.reference}")
            status = 1
            continue
        for index, (quantity, unit, scale) in enumerate((("C", "fF", 1e3), ("R", "ohm", 1.0))):
            mine = ours[net][index]
            theirs = reference[net][index]
            difference = 100.0 * (mine - theirs) / theirs if theirs else float("inf")
            verdict = "ok" if abs(difference) <= args.tolerance else "FAIL"
            if verdict == "FAIL":
                status = 1
            print(f"extract: {verdict:4} {net} {quantity} {mine * scale:10.2f} {unit} against "
                  f"{theirs * scale:10.2f} {unit} ({difference:+.2f}%)")
    print(f"extract: {'PASS' if status == 0 else 'FAIL'} within {args.tolerance}% of {args.reference}")
    return status


if __name__ == "__main__":
    sys.exit(main())
