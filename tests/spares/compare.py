#!/usr/bin/env python3
# Spare-cluster cells of a start and a final layout

import argparse
import re
import sys
import time

SPARE = re.compile(r"^spare_c(\d{2,})_(.+)_(\d+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SHOWN = 20


class Layout:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.nets = {}
        self.read()

    def read(self):
        """Keep every spare-cluster component, and every net that reaches one, with all its connections."""
        section = None
        statement = None
        net = None
        connections = []
        with open(self.path, encoding="utf-8", errors="replace") as stream:
            for line in stream:
                stripped = line.strip()
                if section is None:
                    if stripped.startswith("COMPONENTS "):
                        section = "COMPONENTS"
                    elif stripped.startswith("NETS "):
                        section = "NETS"
                    continue
                if stripped.startswith("END " + section):
                    if section == "NETS" and net is not None:
                        self.keep_net(net, connections)
                    section = None
                    continue
                if section == "COMPONENTS":
                    if statement is None and stripped.startswith("- spare_c"):
                        statement = stripped
                    elif statement is not None:
                        statement += " " + stripped
                    if statement is not None and statement.endswith(";"):
                        self.keep_cell(statement)
                        statement = None
                    continue
                if stripped.startswith("- "):
                    if net is not None:
                        self.keep_net(net, connections)
                    net = stripped.split()[1]
                    stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
                    connections = []
                    listing = True
                if net is not None and listing:
                    head = re.split(r"(?:^|\s)\+\s|;", stripped, maxsplit=1)
                    connections.extend(PIN.findall(head[0]))
                    listing = len(head) == 1
        if section is not None:
            raise ValueError(f"{self.path} ends inside its {section} section")

    def keep_cell(self, statement):
        match = COMPONENT.match(statement)
        if not match:
            raise ValueError(f"unparsed component in {self.path}: {statement[:120]}")
        name, master, x, y, orient = match.groups()
        if SPARE.match(name):
            self.cells[name] = (master, int(x), int(y), orient)

    def keep_net(self, net, connections):
        spare_pins = [(cell, pin) for cell, pin in connections if SPARE.match(cell)]
        if not spare_pins:
            return
        self.nets[net] = sorted(connections)
        for cell, pin in spare_pins:
            self.pins[(cell, pin)] = net


def compare(start, final):
    differences = []
    for name, (master, x, y, orient) in sorted(start.cells.items()):
        if name not in final.cells:
            differences.append(f"{name} is missing")
            continue
        other = final.cells[name]
        if other[0] != master:
            differences.append(f"{name} is a {other[0]}, was a {master}")
        if other[1:3] != (x, y) or other[3] != orient:
            differences.append(f"{name} is placed at ({other[1]} {other[2]}) {other[3]}, was at ({x} {y}) {orient}")
    for name in sorted(set(final.cells) - set(start.cells)):
        differences.append(f"{name} is new")
    for key in sorted(set(start.pins) | set(final.pins)):
        if key[0] not in start.cells:
            continue
        before = start.pins.get(key, "no net")
        after = final.pins.get(key, "no net")
        if before != after:
            differences.append(f"{key[0]}/{key[1]} was on {before}, is on {after}")
    for net, connections in sorted(start.nets.items()):
        if net not in final.nets:
            continue
        added = sorted(set(final.nets[net]) - set(connections))
        removed = sorted(set(connections) - set(final.nets[net]))
        if added or removed:
            listed = [f"+{cell}/{pin}" for cell, pin in added] + [f"-{cell}/{pin}" for cell, pin in removed]
            differences.append(f"net {net} changed its connections: {' '.join(listed[:6])}")
    return differences


def write_fault(source, target, start):
    """Copy the final layout with one spare input moved from its tie net onto a net of the logic, as an ECO would."""
    victim = None
    for (cell, pin), net in sorted(start.pins.items()):
        if "_tie" not in cell and "antennanp" not in cell and net in start.nets:
            driver = [other for other, _ in start.nets[net] if re.match(r"^spare_c\d+_tie(lo|hi)_", other)]
            if driver:
                victim = (cell, pin, net)
                break
    if victim is None:
        raise ValueError(f"no tied spare input in {start.path}")
    cell, pin, tie_net = victim
    logic_net = None
    section = None
    with open(source, encoding="utf-8", errors="replace") as stream, open(target, "w") as out:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                section = "NETS"
            elif stripped.startswith("END NETS"):
                section = None
            elif section == "NETS" and stripped.startswith("- "):
                net = stripped.split()[1]
                if net == tie_net:
                    line = re.sub(r"\(\s*" + re.escape(cell) + r"\s+" + re.escape(pin) + r"\s*\)\s?", "", line)
                elif logic_net is None and not SPARE.match(net) and "spare_c" not in line and PIN.search(line):
                    logic_net = net
                    line = line.replace(f"- {net} ", f"- {net} ( {cell} {pin} ) ", 1)
            out.write(line)
    if logic_net is None:
        raise ValueError(f"no net of the logic in {source}")
    return cell, pin, tie_net, logic_net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="layout before the change, such as the routed base")
    parser.add_argument("final", help="layout after the change, such as the ECO")
    parser.add_argument("--fault-copy", metavar="DEF",
                        help="write DEF as the final layout with one spare input reconnected, and expect it to fail")
    args = parser.parse_args()
    began = time.time()

    # Read both layouts
    try:
        print(f"spares: reading {args.start}")
        start = Layout(args.start)
        if not start.cells:
            print(f"spares: FAIL no spare-cluster cells (spare_cNN_*) in {args.start}")
            return 1
        final_path = args.final
        if args.fault_copy:
            cell, pin, tie_net, logic_net = write_fault(args.final, args.fault_copy, start)
            print(f"spares: wrote {args.fault_copy} with {cell}/{pin} moved from {tie_net} to {logic_net}")
            final_path = args.fault_copy
        print(f"spares: reading {final_path}")
        final = Layout(final_path)
    except (OSError, ValueError) as error:
        print(f"spares: FAIL {error}")
        return 1
    clusters = len({SPARE.match(name).group(1) for name in start.cells})
    print(f"spares: start has {len(start.cells)} spare-cluster cells in {clusters} clusters, "
          f"{len(start.pins)} of their pins on {len(start.nets)} nets; final has {len(final.cells)} cells, "
          f"{len(final.pins)} pins on {len(final.nets)} nets")

    # Compare cell by cell, pin by pin and net by net
    differences = compare(start, final)
    for line in differences[:SHOWN]:
        print(f"spares:   {line}")
    if len(differences) > SHOWN:
        print(f"spares:   and {len(differences) - SHOWN} more")
    seconds = time.time() - began

    # Expect exactly the moved pin and its tie net to show up
    if args.fault_copy:
        moved = f"{cell}/{pin} was on {tie_net}, is on {logic_net}"
        if len(differences) == 2 and moved in differences:
            print(f"spares: PASS fault caught, the reconnected {cell}/{pin} fails the comparison ({seconds:.0f} s)")
            return 0
        print(f"spares: FAIL fault missed, expected '{moved}' and the change of {tie_net} alone")
        return 1
    if differences:
        print(f"spares: FAIL {len(differences)} differences in the spare-cluster cells ({seconds:.0f} s)")
        return 1
    print(f"spares: PASS all {len(start.cells)} spare-cluster cells keep their master, place, orientation "
          f"and nets ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
