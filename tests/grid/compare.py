#!/usr/bin/env python3
# Supply grid comparison of two layouts

import argparse
import collections
import re
import sys
import time

TOKEN = re.compile(r"\(|\)|[^\s()]+")
COMMENT = re.compile(r"(^|\s)#.*")
SKIPPED_OPTIONS = {"SOURCE", "FIXEDBUMP", "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT",
                   "PROPERTY", "VOLTAGE"}
WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD"}


class ParseError(Exception):
    pass


class Layout:
    def __init__(self):
        self.units = None
        self.vias = {}
        self.nets = {}
        self.declared = None


def tokens_of(line):
    return TOKEN.findall(COMMENT.sub("", line))


def read_sections(path):
    """Return the units, the VIAS statements and the SPECIALNETS tokens of a DEF."""
    units = None
    vias = {}
    special = None
    section = None
    statement = []
    with open(path, encoding="utf-8", errors="replace") as stream:
        for line in stream:
            words = tokens_of(line)
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "VIAS":
                    section = "VIAS"
                elif words[0] == "SPECIALNETS":
                    section = "SPECIALNETS"
                    special = words
                continue
            if words[:2] == ["END", section]:
                if section == "SPECIALNETS":
                    return units, vias, special + words
                section = None
                continue
            if section == "VIAS":
                statement += words
                if statement[-1] == ";":
                    if statement[0] != "-" or len(statement) < 3:
                        raise ParseError(f"bad via definition: {' '.join(statement[:8])}")
                    vias[statement[1]] = statement[2:]
                    statement = []
            else:
                special += words
    if special is None:
        raise ParseError("no SPECIALNETS section")
    raise ParseError("SPECIALNETS section is not closed")


def via_layers(definition):
    """Return the (bottom, cut, top) layers of a generated via, or None for other vias."""
    if definition is None:
        return None
    if "LAYERS" in definition:
        index = definition.index("LAYERS")
        return tuple(definition[index + 1:index + 4])
    return None


class NetParser:
    def __init__(self, words, vias):
        self.words = words
        self.position = 0
        self.vias = vias

    def peek(self, offset=0):
        index = self.position + offset
        if index >= len(self.words):
            raise ParseError("SPECIALNETS ends early")
        return self.words[index]

    def take(self, expected=None):
        word = self.peek()
        if expected is not None and word != expected:
            raise ParseError(f"expected {expected!r}, found {word!r} near word {self.position}")
        self.position += 1
        return word

    def number(self):
        word = self.take()
        try:
            return int(word)
        except ValueError:
            raise ParseError(f"expected a number, found {word!r} near word {self.position}") from None

    def point(self, previous):
        self.take("(")
        values = []
        while self.peek() != ")":
            values.append(self.take())
        self.take(")")
        if len(values) not in (2, 3):
            raise ParseError(f"bad point ( {' '.join(values)} ) near word {self.position}")
        coordinates = []
        for index, value in enumerate(values[:2]):
            if value == "*":
                if previous is None:
                    raise ParseError(f"'*' without a previous point near word {self.position}")
                coordinates.append(previous[index])
            else:
                coordinates.append(int(value))
        extension = values[2] if len(values) == 3 else None
        return (coordinates[0], coordinates[1]), extension

    def parse(self):
        self.take("SPECIALNETS")
        declared = self.number()
        self.take(";")
        nets = {}
        while self.peek() != "END":
            self.take("-")
            name = self.take()
            if name in nets:
                raise ParseError(f"net {name} appears twice")
            nets[name] = self.net(name)
        self.take("END")
        self.take("SPECIALNETS")
        return declared, nets

    def net(self, name):
        shapes = []

        # Skip the connections
        while self.peek() == "(":
            while self.take() != ")":
                pass

        while self.peek() != ";":
            self.take("+")
            keyword = self.take()
            if keyword in WIRING:
                if keyword == "SHIELD":
                    self.take()
                self.path(shapes)
                while self.peek() == "NEW":
                    self.take()
                    self.path(shapes)
            elif keyword == "RECT":
                layer, mask = self.layer_and_mask()
                first, _ = self.point(None)
                second, _ = self.point(first)
                shapes.append(("rect", layer, 0, "RECT", mask, None, tuple(sorted((first, second)))))
            elif keyword == "POLYGON":
                layer, mask = self.layer_and_mask()
                points = []
                while self.peek() == "(":
                    points.append(self.point(points[-1] if points else None)[0])
                shapes.append(("polygon", layer, 0, "POLYGON", mask, None, tuple(points)))
            elif keyword == "VIA":
                via = self.take()
                mask = None
                if self.peek() == "+":
                    self.take()
                    self.take("MASK")
                    mask = self.take()
                orient = self.take()
                previous = None
                while self.peek() == "(":
                    previous, _ = self.point(previous)
                    shapes.append(self.via_shape(via, None, 0, "VIA", mask, previous, orient, None))
            elif keyword in SKIPPED_OPTIONS:
                while self.peek() not in ("+", ";"):
                    self.take()
            else:
                raise ParseError(f"unexpected + {keyword} in net {name}")
        self.take(";")
        return shapes

    def layer_and_mask(self):
        layer = self.take()
        mask = None
        if self.peek() == "+" and self.peek(1) == "MASK":
            self.position += 2
            mask = self.take()
        return layer, mask

    def via_shape(self, via, layer, width, shape, mask, where, orient, array):
        layers = via_layers(self.vias.get(via))
        cut = layers[1] if layers else (layer or via)
        return ("via", cut, width, shape, mask, via, (where, orient, array))

    def path(self, shapes):
        layer = self.take()
        width = self.number()
        shape = None
        style = None
        while self.peek() == "+":
            option = self.peek(1)
            if option == "SHAPE":
                self.position += 2
                shape = self.take()
            elif option == "STYLE":
                self.position += 2
                style = self.take()
            else:
                break
        if self.peek() != "(":
            raise ParseError(f"no points after {layer} {width} near word {self.position}")

        # Walk the points, splitting the path into segments and vias
        previous = None
        extension = None
        mask = None
        alone = True
        while True:
            word = self.peek()
            if word == "(":
                where, next_extension = self.point(previous)
                if previous is not None:
                    ends = ((previous, extension), (where, next_extension))
                    segment = tuple(sorted(ends, key=lambda end: (end[0], str(end[1]))))
                    shapes.append(("wire", layer, width, shape, mask, style, segment))
                    alone = False
                previous, extension = where, next_extension
                mask = None
            elif word == "MASK":
                self.take()
                mask = self.take()
            elif word in ("NEW", "+", ";"):
                break
            else:
                via = self.take()
                orient = None
                array = None
                if self.peek() in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    orient = self.take()
                if self.peek() == "DO":
                    self.take()
                    columns = self.number()
                    self.take("BY")
                    rows = self.number()
                    self.take("STEP")
                    array = (columns, rows, self.number(), self.number())
                if previous is None:
                    raise ParseError(f"via {via} without a point near word {self.position}")
                shapes.append(self.via_shape(via, layer, width, shape, mask, previous, orient, array))
                mask = None
                alone = False

                # Continue on the far layer of the via, as a following point starts from it
                layers = via_layers(self.vias.get(via))
                if layers and layer in (layers[0], layers[2]):
                    layer = layers[2] if layer == layers[0] else layers[0]
        if alone:
            shapes.append(("wire", layer, width, shape, mask, style, ((previous, extension),)))


def load(path, label):
    start = time.monotonic()
    print(f"grid: reading the {label} layout {path}", flush=True)
    try:
        units, vias, words = read_sections(path)
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}") from None
    if units is None:
        raise ParseError(f"no UNITS DISTANCE MICRONS in {path}")
    layout = Layout()
    layout.units = units
    layout.vias = vias
    layout.declared, layout.nets = NetParser(words, vias).parse()
    if layout.declared != len(layout.nets):
        raise ParseError(f"{path} declares {layout.declared} special nets and holds {len(layout.nets)}")
    total = sum(len(shapes) for shapes in layout.nets.values())
    print(f"grid: {label}: {len(layout.nets)} special nets ({', '.join(layout.nets)}), {total} shapes, "
          f"{len(vias)} vias defined, {time.monotonic() - start:.1f} s", flush=True)
    return layout


def describe(net, key, units):
    kind, layer, width, shape, mask, extra, geometry = key

    def microns(value):
        return f"{value / units:.3f}".rstrip("0").rstrip(".")

    def where(point):
        return f"({microns(point[0])} {microns(point[1])})"

    mask_text = f" mask {mask}" if mask else ""
    if kind == "via":
        point, orient, array = geometry
        text = f"{net} {layer} {shape} via {extra} at {where(point)}"
        if orient:
            text += f" {orient}"
        if array:
            text += f" DO {array[0]} BY {array[1]} STEP {microns(array[2])} {microns(array[3])}"
        return text + mask_text
    if kind == "wire":
        ends = " ".join(where(point) + (f" ext {extension}" if extension else "")
                        for point, extension in geometry)
        style = f" style {extra}" if extra else ""
        return f"{net} {layer} {shape or 'wire'} width {microns(width)} {ends}{style}{mask_text}"
    return f"{net} {layer} {kind} {' '.join(where(point) for point in geometry)}{mask_text}"


def main():
    parser = argparse.ArgumentParser(description="Compare the special wiring of two DEF layouts.")
    parser.add_argument("base")
    parser.add_argument("revised")
    parser.add_argument("--nets", default="VDD,VSS", help="supply nets that must be present")
    parser.add_argument("--layers", default="Metal1,Metal5,TopMetal1",
                        help="layers that must carry wires of every supply net")
    parser.add_argument("--show", type=int, default=20, help="differences to print")
    arguments = parser.parse_args()
    supplies = [net for net in arguments.nets.split(",") if net]
    required_layers = [layer for layer in arguments.layers.split(",") if layer]

    problems = []
    try:
        base = load(arguments.base, "base")
        revised = load(arguments.revised, "ECO")
    except ParseError as error:
        print(f"grid: FAIL {error}")
        return 1
    except (ValueError, IndexError) as error:
        print(f"grid: FAIL unparsable SPECIALNETS: {error}")
        return 1

    # Check the units and the expected nets
    if base.units != revised.units:
        print(f"grid: FAIL database units differ ({base.units} against {revised.units})")
        return 1
    for layout, label in ((base, "base"), (revised, "ECO")):
        if not any(layout.nets.values()):
            problems.append(f"{label} has no special shapes at all")
        for net in supplies:
            shapes = layout.nets.get(net)
            if not shapes:
                problems.append(f"{label} has no shapes on supply net {net}")
                continue
            layers = {key[1] for key in shapes if key[0] == "wire"}
            for layer in required_layers:
                if layer not in layers:
                    problems.append(f"{label} has no {layer} wires on {net}")

    # Count the compared wires and vias
    print("grid: compared shapes per net and layer (base / ECO)")
    print(f"grid:   {'net':<6} {'layer':<10} {'wires':>13} {'vias':>13}")
    counts = collections.defaultdict(lambda: [0, 0, 0, 0])
    for column, layout in enumerate((base, revised)):
        for net, shapes in layout.nets.items():
            for key in shapes:
                counts[(net, key[1])][column + (2 if key[0] == "via" else 0)] += 1
    for (net, layer), (base_wires, eco_wires, base_vias, eco_vias) in sorted(counts.items()):
        wires = f"{base_wires}/{eco_wires}"
        vias = f"{base_vias}/{eco_vias}"
        print(f"grid:   {net:<6} {layer:<10} {wires:>13} {vias:>13}")

    # Compare the shapes net by net
    differences = []
    for net in sorted(set(base.nets) | set(revised.nets)):
        before = collections.Counter(base.nets.get(net, []))
        after = collections.Counter(revised.nets.get(net, []))
        for key, count in (before - after).items():
            differences.extend([("removed", net, key)] * count)
        for key, count in (after - before).items():
            differences.extend([("added", net, key)] * count)
        print(f"grid: {net}: {sum(before.values())} shapes in the base, {sum(after.values())} in the ECO, "
              f"{sum((before - after).values()) + sum((after - before).values())} differ", flush=True)

    # Compare the definitions of the vias in use
    used = {key[5] for layout in (base, revised) for shapes in layout.nets.values()
            for key in shapes if key[0] == "via"}
    changed_vias = sorted(via for via in used if base.vias.get(via) != revised.vias.get(via))
    lef_vias = sorted(via for via in used if via not in base.vias and via not in revised.vias)
    print(f"grid: {len(used)} via definitions in use, {len(used) - len(lef_vias)} of them in the DEF, "
          f"{len(changed_vias)} changed", flush=True)

    differences.sort(key=lambda item: (item[1], item[2][1], str(item[2][6]), item[0]))
    lines = [f"{change} {describe(net, key, base.units)}" for change, net, key in differences]
    lines += [f"via definition changed: {via}" for via in changed_vias]
    for line in lines[:arguments.show]:
        print(f"grid:   {line}")
    if len(lines) > arguments.show:
        print(f"grid:   ... and {len(lines) - arguments.show} more")
    for problem in problems:
        print(f"grid:   {problem}")

    if lines or problems:
        reasons = []
        if lines:
            reasons.append(f"{len(lines)} difference{'s' if len(lines) > 1 else ''}")
        if problems:
            missing = "nets or layers" if len(problems) > 1 else "net or layer"
            reasons.append(f"{len(problems)} missing {missing}")
        print(f"grid: FAIL {' and '.join(reasons)} in the supply grid")
        return 1
    total = sum(counts[key][1] + counts[key][3] for key in counts)
    print(f"grid: PASS {total} shapes of {', '.join(sorted(revised.nets))} unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
