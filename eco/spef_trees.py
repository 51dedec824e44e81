#!/usr/bin/env python3
# Connectivity of the RC networks of nets in a SPEF file

import argparse
import sys


class SpefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Return each net's pins (instance/pin or port) and its resistors as pairs of node names."""
    names = {}
    nets = {}
    delimiter = ":"
    section = None
    current = None
    with open(path, encoding="utf-8") as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            if keyword == "*DELIMITER":
                delimiter = words[1]
            elif keyword == "*NAME_MAP":
                section = "map"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword == "*D_NET":
                if current is not None:
                    raise SpefError(f"{path}:{number}: *D_NET inside the net {current}")
                current = plain(names.get(words[1], words[1]))
                nets[current] = {"pins": [], "resistors": []}
                section = None
            elif keyword == "*END":
                current = None
                section = None
            elif keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
                if current is None:
                    raise SpefError(f"{path}:{number}: {keyword} outside a net")
                section = keyword
            elif section == "map" and keyword.startswith("*") and len(words) == 2:
                names[keyword] = words[1]
            elif section == "*CONN" and keyword in ("*I", "*P"):
                nets[current]["pins"].append(words[1])
            elif section == "*RES" and len(words) == 4:
                nets[current]["resistors"].append((words[1], words[2]))
            elif section in ("*CAP", "*INDUC", "ports") or current is None and section != "map" and keyword.startswith("*"):
                continue
            else:
                raise SpefError(f"{path}:{number}: unparsed line: {line.strip()[:60]}")
    if current is not None:
        raise SpefError(f"{path}: net {current} has no *END")

    def full(node):
        if delimiter in node:
            owner, pin = node.rsplit(delimiter, 1)
            return f"{plain(names.get(owner, owner))}/{pin}"
        return plain(names.get(node, node))

    return {net: {"pins": [full(pin) for pin in body["pins"]],
                  "resistors": [(full(a), full(b)) for a, b in body["resistors"]]}
            for net, body in nets.items()}


def pieces(pins, resistors):
    """Group the pins by the pieces of the resistor network that they sit on."""
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second in resistors:
        parent[root(first)] = root(second)
    groups = {}
    for pin in pins:
        groups.setdefault(root(pin), []).append(pin)
    return sorted(groups.values(), key=len, reverse=True)


def main():
    parser = argparse.ArgumentParser(description="Check that each listed net's RC network joins all its pins.")
    parser.add_argument("spef")
    parser.add_argument("pins", help="nets to check, one a line: NET INSTANCE/PIN ...")
    arguments = parser.parse_args()

    try:
        expected = {}
        with open(arguments.pins, encoding="utf-8") as stream:
            for line in stream:
                words = line.split()
                if words:
                    expected[plain(words[0])] = [plain(word) for word in words[1:]]
        if not expected:
            raise SpefError(f"no nets listed in {arguments.pins}")
        print(f"trees: reading {arguments.spef}", flush=True)
        nets = read_spef(arguments.spef)
    except (OSError, SpefError) as error:
        print(f"trees: FAIL {error}")
        return 1

    split = 0
    for name, pins in expected.items():
        if name not in nets:
            print(f"trees:   {name}: no parasitics")
            split += 1
            continue
        written = nets[name]["pins"]
        missing = sorted(set(pins) - set(written))
        if missing:
            print(f"trees:   {name}: pins without parasitics: {' '.join(missing)}")
            split += 1
            continue
        groups = pieces(pins, nets[name]["resistors"])
        if len(groups) > 1:
            detail = " | ".join(" ".join(group) for group in groups)
            print(f"trees:   {name}: {len(groups)} pieces: {detail}")
            split += 1
    if split:
        print(f"trees: FAIL {split} of {len(expected)} nets split or without parasitics")
        return 1
    print(f"trees: PASS {len(expected)} nets, each with its pins in one RC network")
    return 0


if __name__ == "__main__":
    sys.exit(main())
