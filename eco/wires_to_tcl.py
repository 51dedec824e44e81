#!/usr/bin/env python3
"""Write the DEF wiring of listed nets as database wire commands

The metal-only revision's views and clock report are taken from the utr_eco database with the
change applied, as for the other revisions, rather than from a database read back from DEF,
whose extraction reads the clock nets 0.08 ns slower for the same shapes. This script turns the
changed nets' wiring of the spliced DEF into a Tcl script that rebuilds each of those wires.
"""

import argparse
import re
import sys


def net_entries(text, names):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    entries = {}
    for entry in text[start:end].split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match:
            name = match.group(1).replace("\\", "")
            if name in names:
                entries[name] = entry
    return entries


def paths(entry):
    """Split a net's routing into paths, each a list of tokens after ROUTED or NEW"""
    tokens = re.findall(r"\(|\)|[^\s()]+", entry)
    result = []
    current = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            current = []
            result.append(current)
            index += 2
            continue
        if token == "NEW" and current is not None:
            current = []
            result.append(current)
            index += 1
            continue
        if token == "+" and current is not None:
            current = None
        if current is not None:
            current.append(token)
        index += 1
    return result


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("nets")
    parser.add_argument("output")
    args = parser.parse_args()

    listed = [line.split() for line in open(args.nets) if line.strip() and not line.startswith("#")]
    names = {words[0] for words in listed}
    text = open(args.def_file).read()
    entries = net_entries(text, names)

    # A net that lost every pin and gained none is removed by the change, and has no wires
    removed = {words[0] for words in listed if len(words) > 1 and all(word[0] == "-" for word in words[1:])}
    missing = sorted(names - set(entries) - removed)
    if missing:
        print(f"wires: FAIL {len(missing)} nets not in {args.def_file}, such as {missing[0]}")
        return 1

    lines = ["set block [ord::get_db_block]", "set tech [ord::get_db_tech]", "set encoder [odb::dbWireEncoder]"]
    shapes = 0
    for name in sorted(entries):
        lines.append(f"set net [$block findNet {tcl_name(name)}]")
        lines.append("if { [$net getWire] ne \"NULL\" } { odb::dbWire_destroy [$net getWire] }")
        lines.append("set wire [odb::dbWire_create $net]")
        lines.append("$encoder begin $wire")
        for path in paths(entries[name]):
            layer = path[0]
            tokens = path[1:]
            while tokens and tokens[0] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                tokens = tokens[2:] if tokens[0] in ("TAPERRULE", "STYLE", "MASK") else tokens[1:]
            lines.append(f"$encoder newPath [$tech findLayer {layer}] ROUTED")
            x = y = None
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = x if values[0] == "*" else int(values[0])
                    y = y if values[1] == "*" else int(values[1])
                    extension = f" {values[2]}" if len(values) > 2 and values[2] != "*" else ""
                    lines.append(f"$encoder addPoint {x} {y}{extension}")
                    shapes += 1
                    index = close + 1
                elif token == "RECT":
                    values = tokens[index + 2:index + 6]
                    lines.append(f"$encoder addRect {' '.join(values)}")
                    shapes += 1
                    index += 7
                elif token == "MASK":
                    index += 2
                elif token == "VIRTUAL":
                    print(f"wires: FAIL net {name} has a VIRTUAL point, which this script does not handle")
                    return 1
                else:
                    lines.append(f"if {{ [set via [$block findVia {token}]] ne \"NULL\" }} "
                                 f"{{ $encoder addVia $via }} else {{ $encoder addTechVia [$tech findVia {token}] }}")
                    shapes += 1
                    index += 1
        lines.append("$encoder end")
    lines.append(f"puts \"MECO: wires of {len(entries)} nets rebuilt from the DEF\"")
    with open(args.output, "w") as handle:
        handle.write("# Wires of the changed nets, generated by eco/wires_to_tcl.py from " + args.def_file + "\n")
        handle.write("\n".join(lines) + "\n")
    print(f"wires: {len(entries)} nets, {shapes} points, rectangles and vias written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
