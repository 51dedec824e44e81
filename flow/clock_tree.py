#!/usr/bin/env python3
"""Clock tree by level and by gate, from the table of flow/clock_tree.tcl."""

import collections
import csv
import sys


def main():
    if len(sys.argv) != 2:
        print("TREE: error: usage: clock_tree.py TREE_TSV")
        sys.exit(1)
    rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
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
