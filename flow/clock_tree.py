#!/usr/bin/env python3
"""Clock tree by level and by gate, from the table of flow/clock_tree.tcl."""

import collections
import csv
import sys


def read_power(path):
    power = {}
    for row in csv.DictReader(open(path), delimiter="\t"):
        power[row["instance"]] = float(row["total_w"])
    if not power:
        print(f"TREE: error: no instance in {path}")
        sys.exit(1)
    return power


def print_power_levels(tree, power):
    # Cells, repeaters, wire and power at each level, with the nets' switching on their drivers
    print("TREE:   level, above the gates | below the gates: cells, one-load cells, wire um, mW")
    levels = collections.defaultdict(lambda: {"free": [0, 0, 0.0, 0.0], "gated": [0, 0, 0.0, 0.0]})
    gates = [0, 0.0, 0.0]
    for row in tree:
        if row["kind"] not in ("buffer", "gate"):
            continue
        name = row["instance"].replace("\\", "")
        if row["kind"] == "gate":
            gates[0] += 1
            gates[1] += float(row["wire_um"])
            gates[2] += power.get(name, 0.0) * 1e3
            continue
        if name not in power:
            print(f"TREE: error: clock cell {name} has no power in the run")
            sys.exit(1)
        side = "free" if row["gate"] == "-" else "gated"
        entry = levels[int(row["level"])][side]
        entry[0] += 1
        entry[1] += row["fanout"] == "1"
        entry[2] += float(row["wire_um"])
        entry[3] += power[name] * 1e3
    totals = {"free": [0, 0, 0.0, 0.0], "gated": [0, 0, 0.0, 0.0]}
    for level in sorted(levels):
        text = []
        for side in ("free", "gated"):
            cells, single, wire, watts = levels[level][side]
            text.append(f"{cells:5d} {single:4d} {wire:8.0f} {watts:6.3f}")
            totals[side] = [total + value for total, value in zip(totals[side], levels[level][side])]
        print(f"TREE:   {level:5d}  {text[0]} | {text[1]}")
    text = [f"{int(c):5d} {int(s):4d} {w:8.0f} {p:6.3f}" for c, s, w, p in (totals["free"], totals["gated"])]
    print(f"TREE:   {'all':>5s}  {text[0]} | {text[1]}")
    print(f"TREE:   clock gates {gates[0]}, wire {gates[1]:.0f} um, {gates[2]:.3f} mW")

    # Cells above the gates by what they clock further down: free registers and macros, gates, or both
    children = collections.defaultdict(list)
    for row in tree:
        children[row["parent"]].append(row)
    reach = {}

    def loads(name):
        if name not in reach:
            found = set()
            for child in children[name]:
                if child["kind"] == "gate":
                    found.add("gates")
                elif child["kind"] in ("sink", "macro"):
                    found.add("registers")
                elif child["gate"] == "-":
                    found |= loads(child["instance"])
            reach[name] = found
        return reach[name]

    kinds = collections.OrderedDict((kind, [0, 0.0]) for kind in ("registers", "gates", "both"))
    for row in tree:
        if row["kind"] == "buffer" and row["gate"] == "-":
            found = loads(row["instance"])
            kind = "both" if len(found) == 2 else (found.pop() if found else "registers")
            kinds[kind][0] += 1
            kinds[kind][1] += power[row["instance"].replace("\\", "")] * 1e3
    print("TREE:   cells above the gates that clock free registers and macros only, gates only, or both: "
          + ", ".join(f"{kind} {count} cells {watts:.3f} mW" for kind, (count, watts) in kinds.items()))


def main():
    if len(sys.argv) not in (2, 3):
        print("TREE: error: usage: clock_tree.py TREE_TSV [POWER_TSV]")
        sys.exit(1)
    rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
    power = read_power(sys.argv[2]) if len(sys.argv) == 3 else None
    if not rows:
        print("TREE: error: empty tree table")
        sys.exit(1)
    for clock in sorted({row["clock"] for row in rows}):
        tree = [row for row in rows if row["clock"] == clock]
        cells = [row for row in tree if row["kind"] == "buffer"]
        repeaters = [row for row in cells if row["fanout"] == "1"]
        masters = collections.Counter(row["master"] for row in cells)
        print(f"TREE: {clock}: {len(cells)} tree cells, {len(repeaters)} of them with one load, "
              f"{sum(1 for row in tree if row['kind'] == 'gate')} clock gates, "
              f"depth {max(int(row['level']) for row in tree) + 1}")
        print("TREE:   cells " + ", ".join(f"{name.replace('sg13g2_', '')} {count}" for name, count in masters.most_common()))

        # Cells at each level
        levels = collections.defaultdict(collections.Counter)
        for row in tree:
            kind = "repeater" if row["kind"] == "buffer" and row["fanout"] == "1" else row["kind"]
            levels[int(row["level"])][kind] += 1
        print("TREE:   level  buffers repeaters gates sinks macros")
        for level in sorted(levels):
            counts = levels[level]
            print(f"TREE:   {level:5d} {counts['buffer']:8d} {counts['repeater']:9d} {counts['gate']:5d} "
                  f"{counts['sink']:5d} {counts['macro']:6d}")
        if power is not None:
            print_power_levels(tree, power)

        # Sink arrivals behind each gate and on the free tree
        sinks = [row for row in tree if row["kind"] == "sink" and row["arrival_ns"]]
        if not sinks:
            continue
        arrivals = sorted(float(row["arrival_ns"]) for row in sinks)
        print(f"TREE:   registers {len(arrivals)}, arrival {arrivals[0]:.3f} to {arrivals[-1]:.3f} ns, "
              f"mean {sum(arrivals) / len(arrivals):.3f}, middle 98% {arrivals[len(arrivals) // 100]:.3f} "
              f"to {arrivals[-1 - len(arrivals) // 100]:.3f}")
        gates = {row["instance"]: row for row in tree if row["kind"] == "gate"}
        branches = collections.defaultdict(list)
        for row in sinks:
            branches[row["gate"]].append(float(row["arrival_ns"]))
        table = sorted((min(values), max(values), len(values), gate) for gate, values in branches.items())
        print("TREE:   branch  registers  first  last  gate level  gate clock in")
        shown = table if len(table) <= 10 else table[:5] + table[-5:]
        for first, last, count, gate in shown:
            level = gates[gate]["level"] if gate in gates else "-"
            arrival = gates[gate]["arrival_ns"] if gate in gates else ""
            name = gate.replace("\\", "") if gate != "-" else "(free tree)"
            clock_in = f"{float(arrival):.3f}" if arrival else "-"
            print(f"TREE:   {name:48s} {count:5d} {first:.3f} {last:.3f} {level:>5s} {clock_in:>6s}")


if __name__ == "__main__":
    main()
