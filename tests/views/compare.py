#!/usr/bin/env python3
"""Liberty arc changes between two timing views of one block"""

import argparse
import re
import sys

KINDS = {
    "setup_rising": "setup",
    "setup_falling": "setup",
    "hold_rising": "hold",
    "hold_falling": "hold",
    "rising_edge": "clock-to-output",
    "falling_edge": "clock-to-output",
    "max_clock_tree_path": "clock tree path",
    "min_clock_tree_path": "clock tree path",
}
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint", "rise_transition", "fall_transition")


def read_templates(text):
    """Return {template: (index_1, index_2)}"""
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        indexes = [parse_values(index.group(0)) for index in re.finditer(r"index_\d\s*\([^)]*\)", body)]
        templates[match.group(1)] = indexes
    return templates


def read_arcs(path):
    """Return {(pin, related pin, timing type, condition, table): (indexes, values)}"""
    arcs = {}
    text = open(path).read()
    templates = read_templates(text)
    pin = None
    timing = None
    table = None
    depth = 0
    pin_depth = timing_depth = table_depth = None
    values = ""
    in_values = False
    for line in text.splitlines():
        stripped = line.strip()
        if in_values:
            values += stripped
            if ");" in stripped:
                in_values = False
                arcs[timing_key(pin, timing, table)] = (indexes, parse_values(values))
            continue
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if match:
            pin = match.group(1)
            pin_depth = depth
        elif re.match(r"timing\s*\(\s*\)\s*\{", stripped):
            timing = {}
            timing_depth = depth
        elif timing is not None and table is None:
            match = re.match(r'(related_pin|timing_type|sdf_cond)\s*:\s*"?([^";]+)"?\s*;', stripped)
            if match:
                timing[match.group(1)] = match.group(2).strip()
            match = re.match(r"(\w+)\s*\(\s*(\w*)\s*\)\s*\{", stripped)
            if match and match.group(1) in TABLES:
                table = match.group(1)
                table_depth = depth
                indexes = templates.get(match.group(2), [])
        if table is not None and stripped.startswith("index_"):
            indexes = list(indexes)
            position = int(stripped[6]) - 1
            while len(indexes) <= position:
                indexes.append([])
            indexes[position] = parse_values(stripped)
        if table is not None and stripped.startswith("values"):
            values = stripped
            if ");" in stripped:
                arcs[timing_key(pin, timing, table)] = (indexes, parse_values(values))
            else:
                in_values = True
        depth += stripped.count("{") - stripped.count("}")
        if table is not None and depth <= table_depth:
            table = None
        if timing is not None and depth <= timing_depth:
            timing = None
        if pin is not None and depth <= pin_depth:
            pin = None
    return arcs


def timing_key(pin, timing, table):
    return (pin, timing.get("related_pin", ""), timing.get("timing_type", "combinational"),
            timing.get("sdf_cond", ""), table)


def lookup(indexes, values, point):
    """Value of a table at a point, linear between and beyond its index values"""
    if not indexes:
        return values[0]

    def bracket(index, x):
        if len(index) == 1:
            return 0, 0, 0.0
        low = 0
        while low < len(index) - 2 and x > index[low + 1]:
            low += 1
        return low, low + 1, (x - index[low]) / (index[low + 1] - index[low])

    if len(indexes) == 1:
        low, high, share = bracket(indexes[0], point[0])
        return values[low] + (values[high] - values[low]) * share
    columns = len(indexes[1])
    row_low, row_high, row_share = bracket(indexes[0], point[0])
    column_low, column_high, column_share = bracket(indexes[1], point[1])

    def at(row, column):
        return values[row * columns + column]

    low = at(row_low, column_low) + (at(row_low, column_high) - at(row_low, column_low)) * column_share
    high = at(row_high, column_low) + (at(row_high, column_high) - at(row_high, column_low)) * column_share
    return low + (high - low) * row_share


def grid(indexes):
    """Points of a table's own index values"""
    if not indexes:
        return [()]
    if len(indexes) == 1:
        return [(x,) for x in indexes[0]]
    return [(x, y) for x in indexes[0] for y in indexes[1]]


def parse_values(text):
    inside = text[text.index("(") + 1:text.rindex(")")]
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", inside.replace("\\", " "))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()

    old = read_arcs(args.old)
    new = read_arcs(args.new)
    if not old or not new:
        print(f"views: FAIL no timing arcs read from {args.old if not old else args.new}")
        return 1
    missing = sorted(set(old) ^ set(new))
    if missing:
        print(f"views: FAIL {len(missing)} arcs stand in only one view, such as {missing[0]}")
        return 1

    largest = {}
    for key, (old_indexes, old_values) in old.items():
        new_indexes, new_values = new[key]
        kind = KINDS.get(key[2])
        if kind is None or "transition" in key[4]:
            continue
        for point in grid(old_indexes):
            before = lookup(old_indexes, old_values, point)
            after = lookup(new_indexes, new_values, point)
            change = after - before
            if kind not in largest or abs(change) > abs(largest[kind][0]):
                largest[kind] = (change, before, after, key)

    print(f"views: {len(old)} tables compared, {args.old} against {args.new}")
    for kind in ("setup", "hold", "clock-to-output", "clock tree path"):
        if kind not in largest:
            print(f"views: {kind:16} no arc")
            continue
        change, before, after, key = largest[kind]
        early = " (early)" if key[3] else ""
        print(f"views: {kind:16} {change * 1000:+8.1f} ps, {before:.4f} to {after:.4f} ns, "
              f"{key[0]} from {key[1]} {key[4]}{early}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
