#!/usr/bin/env python3
# Splice of rerouted nets into a layout

import argparse
import sys

import def_nets


def read_names(path):
    with open(path, encoding="utf-8") as stream:
        return [line.strip() for line in stream if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser(description="Copy the named nets of a routed DEF into a patched one.")
    parser.add_argument("patched", help="layout with every net but the changed ones in place")
    parser.add_argument("routed", help="layout that carries the new wires of the changed nets")
    parser.add_argument("nets", help="file with the changed nets, one a line")
    parser.add_argument("out")
    arguments = parser.parse_args()

    try:
        names = read_names(arguments.nets)
        print(f"splice: reading {arguments.patched} and {arguments.routed}", flush=True)
        patched = def_nets.Layout(arguments.patched)
        routed = def_nets.Layout(arguments.routed)

        # Take each changed net from the routed layout, once its pins are seen to match
        replaced = {}
        for name in names:
            for layout in (patched, routed):
                if name not in layout.nets:
                    raise def_nets.DefError(f"net {name} is not in {layout.path}")
            _, old_pins, _, old_options = def_nets.split_statement(patched.text(name))
            _, new_pins, wiring, new_options = def_nets.split_statement(routed.text(name))
            if sorted(old_pins) != sorted(new_pins):
                raise def_nets.DefError(f"net {name} has other pins in {routed.path}")
            if sorted(old_options) != sorted(new_options):
                raise def_nets.DefError(f"net {name} has other options in {routed.path}: {new_options}")
            if not wiring:
                raise def_nets.DefError(f"net {name} has no wires in {routed.path}")
            replaced[name] = routed.text(name)

        head, tail = patched.outside_nets()
        start, _ = patched.sections["NETS"]
        with open(arguments.out, "w", encoding="utf-8") as stream:
            stream.writelines(head)
            stream.write(patched.lines[start])
            for name in patched.nets:
                stream.write(replaced.get(name) or patched.text(name))
            stream.write("END NETS\n")
            stream.writelines(tail)
    except (OSError, def_nets.DefError) as error:
        print(f"splice: FAIL {error}")
        return 1
    print(f"splice: wrote {arguments.out} with the wires of {len(replaced)} nets from {arguments.routed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
