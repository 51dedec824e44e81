#!/usr/bin/env python3
"""Find nets of a routed netlist by their function

Each net of the fan-in cone of a pin is evaluated by random simulation over the cone's
leaves (register outputs, ports and macro outputs) and compared with a target expression
over named leaves, as itself or as its complement. The metal-only ECO uses it to find the
existing nets it taps; the mapping onto spare cells stays in eco/meco.tcl.
"""

import argparse
import random
import re
import sys


def read_functions(liberty):
    """Return {cell: {output pin: function}} from a Liberty file"""
    functions = {}
    cell = None
    pin = None
    with open(liberty) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                functions.setdefault(cell, {})
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions[cell][pin] = match.group(1)
    return functions


def python_expression(function):
    text = function.replace("!", "~").replace("*", " & ").replace("+", " | ").strip()
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)


def read_netlist(path):
    """Return the cell instances as (master, name, {pin: net})"""
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = []
    pattern = re.compile(r"(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
    for master, name, pins in pattern.findall(body):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            net = net.strip()
            if net:
                connections[pin] = net.lstrip("\\")
        instances.append((master, name.lstrip("\\"), connections))
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("--start", required=True, nargs="+", help="nets whose cones are searched")
    parser.add_argument("--target", required=True, help="Python expression over leaf nets, as l['NET']")
    parser.add_argument("--depth", type=int, default=10)
    parser.add_argument("--words", type=int, default=64, help="64-bit random words")
    parser.add_argument("--check", help="net that must equal the target, else exit 1")
    parser.add_argument("--complement", action="store_true", help="the checked net equals the target's complement")
    parser.add_argument("--sparse", default="^$", help="leaves, by regular expression, that are 1 in one pattern of 16")
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    instances = read_netlist(args.netlist)
    driver = {}
    for master, name, connections in instances:
        outputs = functions.get(master, {})
        for pin, net in connections.items():
            if pin in outputs and outputs[pin] not in ("IQ", "IQN") and not outputs[pin].startswith("CLK"):
                driver[net] = (master, name, pin, connections)
    print(f"find_nets: {len(instances)} cells, {len(driver)} nets driven by logic")

    # Collect the cone, stopping at registers, macros and ports
    cone = []
    seen = set()
    frontier = list(args.start)
    for _ in range(args.depth):
        following = []
        for net in frontier:
            if net in seen:
                continue
            seen.add(net)
            cone.append(net)
            if net in driver:
                master, _, pin, connections = driver[net]
                for input_pin, input_net in connections.items():
                    if input_pin != pin and input_pin not in ("VDD", "VSS"):
                        following.append(input_net)
        frontier = following
    leaves = [net for net in cone if net not in driver]
    print(f"find_nets: {len(cone)} nets in the cone, {len(leaves)} leaves")

    # Simulate with random leaf values, 64 patterns to a word
    mask = (1 << (64 * args.words)) - 1
    generator = random.Random(1)
    value = {}
    for net in leaves:
        value[net] = generator.getrandbits(64 * args.words)
        if re.search(args.sparse, net):
            for _ in range(3):
                value[net] &= generator.getrandbits(64 * args.words)
    value["1'b0"] = 0
    value["1'b1"] = mask

    compiled = {}

    def evaluate(net):
        if net in value:
            return value[net]
        if net not in driver:
            value[net] = generator.getrandbits(64 * args.words)
            return value[net]
        master, _, pin, connections = driver[net]
        key = (master, pin)
        if key not in compiled:
            compiled[key] = compile(python_expression(functions[master][pin]), master, "eval")
        inputs = {input_pin: evaluate(input_net) for input_pin, input_net in connections.items()
                  if input_pin != pin and input_pin not in ("VDD", "VSS")}
        value[net] = eval(compiled[key], {}, {"v": inputs}) & mask
        return value[net]

    sys.setrecursionlimit(100000)
    for net in cone:
        evaluate(net)
    try:
        target = eval(args.target, {}, {"l": value, "mask": mask}) & mask
    except KeyError as error:
        print(f"find_nets: FAIL leaf {error} is not in the cone")
        return 1
    if args.check:
        if args.check not in value:
            print(f"find_nets: FAIL {args.check} is not in the cone")
            return 1
        expected = target ^ mask if args.complement else target
        form = "the target's complement" if args.complement else "the target"
        if value[args.check] != expected:
            print(f"find_nets: FAIL {args.check} differs from {form}")
            return 1
        print(f"find_nets: PASS {args.check} equals {form}")
        return 0
    found = 0
    for net in cone:
        if value[net] == target:
            print(f"find_nets: {net} equals the target")
            found += 1
        elif value[net] == target ^ mask:
            print(f"find_nets: {net} equals the target's complement")
            found += 1
    print(f"find_nets: {found} nets found")
    return 0 if found else 1


if __name__ == "__main__":
    sys.exit(main())
