#!/usr/bin/env python3
# Layout copy with one spare cluster taken out

import argparse
import os
import re
import sys

SPARE = re.compile(r"^spare_c(\d{2,})_(.+)_(\d+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_masters(lefs):
    masters = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": ""}
            elif name and words[:1] == ["CLASS"] and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and len(words) >= 4 and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters


def statements(lines):
    """Group the lines of a DEF into statements; an item of a section starts with a dash and ends at its semicolon."""
    statement = []
    for line in lines:
        if not statement and not line.lstrip().startswith("-"):
            yield [line]
            continue
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield statement
            statement = []
    if statement:
        yield statement


def read_layout(path, masters):
    unit = None
    clusters = {}
    logic = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                break
        for statement in statements(stream):
            text = " ".join(part.strip() for part in statement)
            if text.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(text)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master not in masters or masters[master]["size"] is None:
                sys.exit(f"physical: FAIL no LEF size for {master}")
            width, height = masters[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            centre = (int(x) / unit + width / 2, int(y) / unit + height / 2)
            spare = SPARE.match(name)
            if spare:
                clusters.setdefault(spare.group(1), []).append(centre)
            elif masters[master]["class"] not in ("BLOCK", "CORE SPACER"):
                logic.append(centre)
    return clusters, logic


def diagonals(members):
    sums = [x + y for x, y in members]
    differences = [x - y for x, y in members]
    return min(sums), max(sums), min(differences), max(differences)


def distance(cell, bounds):
    x, y = cell
    sum_low, sum_high, difference_low, difference_high = bounds
    return max(x + y - sum_low, sum_high - x - y, x - y - difference_low, difference_high - x + y)


def worst_without(clusters, logic):
    """Farthest logic cell from its nearest cluster, for the whole set and for each cluster taken out."""
    bounds = {number: diagonals(members) for number, members in clusters.items()}
    overall = 0.0
    without = {number: 0.0 for number in clusters}
    for cell in logic:
        ranked = sorted((distance(cell, box), number) for number, box in bounds.items())
        nearest, number = ranked[0]
        second = ranked[1][0] if len(ranked) > 1 else float("inf")
        overall = max(overall, nearest)
        without[number] = max(without[number], second)
    return overall, {number: max(value, overall) for number, value in without.items()}


def write_copy(source, target, dropped):
    def is_dropped(name):
        spare = SPARE.match(name)
        return bool(spare) and (dropped == "all" or spare.group(1) == dropped)

    pin = re.compile(r"\(\s*(\S+)\s+\S+\s*\)\s*")
    removed = {"components": 0, "nets": 0}
    with open(source) as stream, open(target + ".body", "w") as body:
        section = None
        for statement in statements(stream):
            first = statement[0].strip()
            if section is None:
                if first.startswith("COMPONENTS ") or first.startswith("NETS "):
                    section = first.split()[0]
                    body.write("@" + section + "@\n")
                    continue
                body.writelines(statement)
                continue
            if first.startswith("END "):
                section = None
                body.writelines(statement)
                continue
            name = first.split()[1] if first.startswith("-") else ""
            if section == "COMPONENTS" and is_dropped(name):
                removed["components"] += 1
                continue
            if section == "NETS":
                kept = [pin.sub(lambda match: "" if is_dropped(match.group(1)) else match.group(0), line)
                        for line in statement]
                if kept != statement:
                    connections = re.split(r"\s\+\s|;", " ".join(kept).split(name, 1)[1])[0]
                    if not pin.search(connections):
                        removed["nets"] += 1
                        continue
                statement = kept
            body.writelines(statement)
    return removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lefs", required=True, help="LEF files, separated by spaces")
    parser.add_argument("--cluster", default="worst", help="cluster number, worst or all")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    # Find the cluster to take out
    masters = read_masters(args.lefs.split())
    clusters, logic = read_layout(args.source, masters)
    if not clusters:
        print(f"physical: FAIL no spare clusters in {args.source}")
        return 1
    dropped = args.cluster
    if dropped != "all":
        overall, without = worst_without(clusters, logic)
        if dropped == "worst":
            dropped = max(without, key=lambda number: without[number])
        if dropped not in clusters:
            print(f"physical: FAIL no cluster c{dropped} in {args.source}")
            return 1
        print(f"physical: taking out c{dropped} of {len(clusters)} clusters moves the farthest logic cell "
              f"from {overall:.1f} um to {without[dropped]:.1f} um of its nearest cluster")
    else:
        print(f"physical: taking out all {len(clusters)} spare clusters")

    # Write the copy, then put the new counts into its section lines
    removed = write_copy(args.source, args.target, dropped)
    counts = {}
    with open(args.source) as stream:
        for line in stream:
            if line.startswith(("COMPONENTS ", "NETS ")):
                counts[line.split()[0]] = int(line.split()[1])
    counts["COMPONENTS"] -= removed["components"]
    counts["NETS"] -= removed["nets"]
    with open(args.target + ".body") as body, open(args.target, "w") as target:
        for line in body:
            if line.startswith("@") and line.strip("@\n") in counts:
                section = line.strip("@\n")
                target.write(f"{section} {counts[section]} ;\n")
            else:
                target.write(line)
    os.remove(args.target + ".body")
    print(f"physical: wrote {args.target} without {removed['components']} components and {removed['nets']} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
