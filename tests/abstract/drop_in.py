#!/usr/bin/env python3
"""Pins of a stepping's abstract and pin orders against the base's committed ones."""

import argparse
import sys


def say(message):
    print(f"drop-in: {message}", flush=True)


def read_lef(path):
    """Size, outline obstructions and every pin's direction, use and shapes of the first macro."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"drop-in: FAIL cannot read {path}: {error.strerror}")
    macro = None
    size = None
    pins = {}
    obstructions = []
    pin = None
    layer = None
    in_obstructions = False
    for line in lines:
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO" and macro is None:
            macro = words[1]
        elif macro is None:
            continue
        elif keyword == "SIZE":
            size = (words[1], words[3])
        elif keyword == "PIN" and pin is None and not in_obstructions:
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif keyword == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
            layer = None
        elif keyword == "OBS":
            in_obstructions = True
        elif keyword == "END" and in_obstructions and len(words) == 1:
            in_obstructions = False
            layer = None
        elif keyword == "DIRECTION" and pin is not None:
            pins[pin]["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pins[pin]["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and layer is not None:
            box = tuple(round(float(value), 3) for value in words[-4:])
            if pin is not None:
                pins[pin]["shapes"].append((layer, box))
            elif in_obstructions:
                obstructions.append((layer, box))
    if macro is None or not pins:
        sys.exit(f"drop-in: FAIL no macro with pins in {path}")
    for entry in pins.values():
        entry["shapes"].sort()
    return macro, size, pins, sorted(obstructions)


def read_orders(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"drop-in: FAIL cannot read {path}: {error.strerror}")
    entries = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"drop-in: FAIL unparsed line {number} of {path}: {line}")
        entries.append((fields[0], fields[1], fields[2], round(float(fields[3]), 3), round(float(fields[4]), 3)))
    if not entries:
        sys.exit(f"drop-in: FAIL no pins in {path}")
    return entries


def write_moved_copy(path, copy):
    """Copy an abstract with the first shape of its first signal pin moved by one Metal2 pitch in x."""
    lines = open(path).read().splitlines(keepends=True)
    pin = None
    signal = False
    for index, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            pin, signal = words[1], False
        elif words[:2] == ["USE", "SIGNAL"] and pin is not None:
            signal = True
        elif words[:1] == ["RECT"] and pin is not None and signal:
            x0, y0, x1, y1 = (float(value) for value in words[-4:])
            indent = line[: len(line) - len(line.lstrip())]
            lines[index] = f"{indent}RECT  {x0 + 0.48:.2f} {y0:g} {x1 + 0.48:.2f} {y1:g} ;\n"
            with open(copy, "w") as stream:
                stream.writelines(lines)
            say(f"fault: {copy} is {path} with pin {pin} moved by 0.48 um in x")
            return
    sys.exit(f"drop-in: FAIL no signal pin shape in {path}")


def compare_lef(base_path, stepping_path):
    base_macro, base_size, base_pins, base_obstructions = read_lef(base_path)
    macro, size, pins, obstructions = read_lef(stepping_path)
    problems = []
    if macro != base_macro:
        problems.append(f"macro {macro}, the base's is {base_macro}")
    if size != base_size:
        problems.append(f"size {' by '.join(size)}, the base's is {' by '.join(base_size)}")
    if obstructions != base_obstructions:
        problems.append(f"{len(obstructions)} obstruction shapes differ from the base's {len(base_obstructions)}")
    for name in sorted(set(base_pins) - set(pins)):
        problems.append(f"pin {name} missing")
    for name in sorted(set(pins) - set(base_pins)):
        problems.append(f"pin {name} not in the base")
    shapes = 0
    for name in sorted(set(pins) & set(base_pins)):
        ours, theirs = pins[name], base_pins[name]
        shapes += len(theirs["shapes"])
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                problems.append(f"pin {name} {key} {ours[key]}, the base's is {theirs[key]}")
        if ours["shapes"] != theirs["shapes"]:
            moved = sorted(set(ours["shapes"]) ^ set(theirs["shapes"]))[0]
            problems.append(f"pin {name} shapes differ, first at {moved[0]} {' '.join(map(str, moved[1]))}")
    say(f"{stepping_path}: {len(pins)} pins against {len(base_pins)} in {base_path}, {shapes} shapes compared")
    return problems


def compare_orders(base_path, stepping_path):
    base = read_orders(base_path)
    ours = read_orders(stepping_path)
    problems = []
    if len(ours) != len(base):
        problems.append(f"{stepping_path}: {len(ours)} pins, the base has {len(base)}")
    for index, (mine, theirs) in enumerate(zip(ours, base)):
        if mine != theirs:
            problems.append(f"{stepping_path}: position {index + 1} holds {' '.join(map(str, mine))}, "
                            f"the base has {' '.join(map(str, theirs))}")
            break
    say(f"{stepping_path}: {len(ours)} pins in order against {base_path}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs=2, metavar=("BASE", "STEPPING"), required=True)
    parser.add_argument("--order", nargs=2, metavar=("BASE", "STEPPING"), action="append", default=[])
    parser.add_argument("--moved-copy", metavar="PATH",
                        help="write a copy of the stepping's abstract with one pin moved, and compare that")
    args = parser.parse_args()

    base_lef, stepping_lef = args.lef
    if args.moved_copy:
        write_moved_copy(stepping_lef, args.moved_copy)
        stepping_lef = args.moved_copy
    problems = compare_lef(base_lef, stepping_lef)
    for base, stepping in args.order:
        problems += compare_orders(base, stepping)
    if not args.order:
        problems.append("no pin order files given")
    for problem in problems[:20]:
        say(f"FAIL {problem}")
    if problems:
        return 1
    say("PASS same outline, pins, layers, shapes and pin orders as the base")
    return 0


if __name__ == "__main__":
    sys.exit(main())
