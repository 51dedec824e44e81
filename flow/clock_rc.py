#!/usr/bin/env python3
"""Clock net resistance from SPEF files, pin by pin."""

import argparse
import heapq
import re
import sys

UNITS = {"OHM": 1.0, "KOHM": 1000.0}


def fail(message):
    print(f"CLOCK_RC: error: {message}")
    sys.exit(1)


def read_net(path, net):
    names = {}
    scale = 1.0
    section = "header"
    found = None
    pins = []
    resistors = []
    print(f"CLOCK_RC: reading {path}")
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            head = words[0]

            # Header and name map
            if head == "*R_UNIT":
                if len(words) != 3 or words[2] not in UNITS:
                    fail(f"{path}:{number}: unparsed line: {line.strip()}")
                scale = float(words[1]) * UNITS[words[2]]
                continue
            if head == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and re.fullmatch(r"\*\d+", head):
                if len(words) != 2:
                    fail(f"{path}:{number}: unparsed line: {line.strip()}")
                names[words[1].replace("\\", "")] = head
                continue
            if head in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = "other"
                continue

            # Nets
            if head == "*D_NET":
                section = "net"
                key = names.get(net, net)
                found = words[1] == key
                if found:
                    print(f"CLOCK_RC: net {net} is {key} at line {number}, total capacitance {words[2]}")
                continue
            if not found:
                continue
            if head in ("*CONN", "*CAP", "*RES"):
                section = head
                continue
            if head == "*END":
                break
            if section == "*CONN" and head in ("*I", "*P") and len(words) >= 3:
                pins.append((words[1], words[2]))
            elif section == "*CAP" and len(words) in (3, 4):
                pass
            elif section == "*RES" and len(words) == 4:
                resistors.append((words[1], words[2], float(words[3]) * scale))
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if found is None or not pins:
        fail(f"{path}: no net {net}")
    return names, pins, resistors


def path_resistance(pins, resistors):
    drivers = [node for node, direction in pins if direction in ("O", "B")] or [pins[0][0]]
    graph = {}
    for first, second, ohms in resistors:
        graph.setdefault(first, []).append((second, ohms))
        graph.setdefault(second, []).append((first, ohms))
    distance = {drivers[0]: 0.0}
    queue = [(0.0, drivers[0])]
    while queue:
        ohms, node = heapq.heappop(queue)
        if ohms > distance.get(node, float("inf")):
            continue
        for neighbour, step in graph.get(node, []):
            if ohms + step < distance.get(neighbour, float("inf")):
                distance[neighbour] = ohms + step
                heapq.heappush(queue, (ohms + step, neighbour))
    return drivers[0], distance


def plain_name(node, names):
    inverse = {key: name for name, key in names.items()}
    instance, _, pin = node.partition(":")
    return f"{inverse.get(instance, instance)}:{pin}" if pin else inverse.get(instance, instance)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("net")
    parser.add_argument("spef", nargs="+")
    args = parser.parse_args()

    results = []
    for path in args.spef:
        names, pins, resistors = read_net(path, args.net)
        driver, distance = path_resistance(pins, resistors)
        total = sum(ohms for _, _, ohms in resistors)
        print(f"CLOCK_RC: {path}: {len(resistors)} resistors, total {total:.2f} ohm, driver {plain_name(driver, names)}")
        loads = {}
        for node, direction in pins:
            if node == driver:
                continue
            if node not in distance:
                fail(f"{path}: pin {plain_name(node, names)} is not joined to the driver")
            loads[plain_name(node, names)] = distance[node]
        results.append((path, total, loads))

    # Pin by pin, the first file against each other
    first_path, first_total, first_loads = results[0]
    header = "".join(f" {index:>9}" for index in range(len(results)))
    print(f"CLOCK_RC: path resistance from the driver, ohm, file{header}")
    for pin in sorted(first_loads):
        values = []
        for path, _, loads in results:
            if pin not in loads:
                fail(f"{path}: no pin {pin}")
            values.append(loads[pin])
        line = "".join(f" {value:9.2f}" for value in values)
        extra = "".join(f" {value - values[0]:+9.2f}" for value in values[1:])
        print(f"CLOCK_RC:   {pin:<50}{line}{extra}")
    totals = "".join(f" {total:9.2f}" for _, total, _ in results)
    print(f"CLOCK_RC:   {'total':<50}{totals}")
    for index, (path, _, _) in enumerate(results):
        print(f"CLOCK_RC:   file {index} is {path}")


if __name__ == "__main__":
    main()
