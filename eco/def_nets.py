# Nets of a DEF layout, statement by statement

import collections
import re

TOKEN = re.compile(r"\(|\)|;|[^\s();]+")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class DefError(Exception):
    pass


class Layout:
    """A DEF file as its lines, with the span of each section and of each net statement."""

    def __init__(self, path):
        self.path = path
        try:
            with open(path, encoding="utf-8", errors="replace") as stream:
                self.lines = stream.readlines()
        except OSError as error:
            raise DefError(f"cannot read {path}: {error.strerror}") from None
        self.sections = {}
        self.nets = collections.OrderedDict()
        self.vias = {}
        self.units = None
        self._index()

    def _index(self):
        section = None
        start = None
        net = None
        for number, line in enumerate(self.lines):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.units = int(words[3])
                elif words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES",
                                  "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "PINPROPERTIES",
                                  "PROPERTYDEFINITIONS", "SCANCHAINS", "STYLES") and words[-1] == ";":
                    section = words[0]
                    start = number
                continue
            if words[:2] == ["END", section]:
                if net is not None:
                    raise DefError(f"{self.path}:{number + 1}: net {net[0]} is not closed")
                self.sections[section] = (start, number + 1)
                section = None
                continue
            if section == "NETS":
                if net is None:
                    if words[0] != "-" or len(words) < 2:
                        raise DefError(f"{self.path}:{number + 1}: expected a net, found {line.strip()[:60]}")
                    net = (words[1], number)
                if line.rstrip().endswith(";"):
                    if net[0] in self.nets:
                        raise DefError(f"{self.path}:{number + 1}: net {net[0]} appears twice")
                    self.nets[net[0]] = (net[1], number + 1)
                    net = None
            elif section == "VIAS" and words[0] == "-":
                self.vias[words[1]] = words[2:]
        if section is not None:
            raise DefError(f"{self.path}: section {section} is not closed")
        if "NETS" not in self.sections:
            raise DefError(f"{self.path}: no NETS section")
        declared = int(self.lines[self.sections["NETS"][0]].split()[1])
        if declared != len(self.nets):
            raise DefError(f"{self.path}: NETS declares {declared} nets and holds {len(self.nets)}")

    def text(self, net):
        start, end = self.nets[net]
        return "".join(self.lines[start:end])

    def outside_nets(self):
        """Every line but those of the NETS section."""
        start, end = self.sections["NETS"]
        return self.lines[:start], self.lines[end:]


def read_lef_vias(paths):
    """Return the layers of every fixed via in the LEFs, and the order of the layers."""
    vias = {}
    order = []
    for path in paths:
        try:
            stream = open(path, encoding="utf-8", errors="replace")
        except OSError as error:
            raise DefError(f"cannot read {path}: {error.strerror}") from None
        with stream:
            via = None
            skip = None
            for line in stream:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                keyword = words[0].upper()
                if skip is not None:
                    if keyword == "END" and len(words) > 1 and words[1] == skip:
                        skip = None
                    continue
                if via is not None:
                    if keyword == "LAYER" and len(words) > 1:
                        vias[via].append(words[1].rstrip(";"))
                    elif keyword == "END" and len(words) > 1 and words[1] == via:
                        via = None
                    continue
                if keyword == "VIA" and len(words) > 1:
                    via = words[1]
                    vias[via] = []
                elif keyword == "LAYER" and len(words) > 1:
                    if words[1] not in order:
                        order.append(words[1])
                    skip = words[1]
                elif keyword in ("VIARULE", "MACRO", "SITE") and len(words) > 1:
                    skip = words[1]
                elif keyword in ("PROPERTYDEFINITIONS", "UNITS"):
                    skip = keyword
    return vias, order


def def_via_layers(definition):
    if "LAYERS" in definition:
        index = definition.index("LAYERS")
        return definition[index + 1:index + 4]
    return [definition[index + 1] for index, word in enumerate(definition[:-1]) if word in ("RECT", "POLYGON")]


def split_statement(text):
    """Return the connections, the wiring words and the other options of a net statement."""
    words = TOKEN.findall(text)
    if len(words) < 3 or words[0] != "-" or words[-1] != ";":
        raise DefError(f"bad net statement: {' '.join(words[:6])}")
    position = 2
    connections = []
    while words[position] == "(":
        end = words.index(")", position)
        connections.append(tuple(words[position + 1:end]))
        position = end + 1
    wiring = []
    options = []
    current = None
    for word in words[position:-1]:
        if word == "+":
            current = []
            options.append(current)
            continue
        if current is None:
            raise DefError(f"net {words[1]}: unexpected {word}")
        current.append(word)
    kept = []
    for option in options:
        if option and option[0] in WIRING:
            wiring.append(option)
        else:
            kept.append(tuple(option))
    return words[1], connections, wiring, kept


class Shapes:
    """Wires, vias and patches of one net's regular wiring, as hashable keys."""

    def __init__(self, via_layers):
        self.via_layers = via_layers

    def of(self, net, wiring):
        shapes = []
        for option in wiring:
            kind = option[0]
            paths = [[]]
            for word in option[1:]:
                if word == "NEW":
                    paths.append([])
                else:
                    paths[-1].append(word)
            for path in paths:
                shapes.extend(self.path(net, kind, path))
        return shapes

    def path(self, net, kind, words):
        if not words:
            raise DefError(f"net {net}: empty {kind} path")
        layer = words[0]
        position = 1
        rule = None
        shapes = []
        previous = None
        extension = None
        mask = None
        while position < len(words):
            word = words[position]
            if word in ("TAPER", "TAPERRULE", "STYLE"):
                if word == "TAPER":
                    rule = "TAPER"
                    position += 1
                else:
                    rule = f"{word} {words[position + 1]}"
                    position += 2
                continue
            if word == "MASK":
                mask = words[position + 1]
                position += 2
                continue
            if word == "VIRTUAL":
                point, _, position = self.point(net, words, position + 1, previous)
                previous, extension = point, None
                continue
            if word == "RECT":
                if previous is None:
                    raise DefError(f"net {net}: RECT without a point")
                values = words[position + 2:position + 6]
                if words[position + 1] != "(" or words[position + 6] != ")":
                    raise DefError(f"net {net}: bad RECT")
                x0, y0, x1, y1 = (int(value) for value in values)
                box = (previous[0] + x0, previous[1] + y0, previous[0] + x1, previous[1] + y1)
                shapes.append(("rect", layer, box, mask))
                mask = None
                position += 7
                continue
            if word == "(":
                point, point_extension, position = self.point(net, words, position, previous)
                if previous is not None:
                    ends = sorted([(previous, extension), (point, point_extension)], key=str)
                    shapes.append(("wire", layer, tuple(ends), rule, mask))
                    mask = None
                previous, extension = point, point_extension
                continue

            # A via at the last point; the path goes on from its other layer
            via = word
            position += 1
            if position < len(words) and words[position] in ORIENTATIONS:
                via += " " + words[position]
                position += 1
            if previous is None:
                raise DefError(f"net {net}: via {via} without a point")
            layers = self.via_layers.get(via.split()[0])
            if layers is None:
                raise DefError(f"net {net}: via {via} is defined in no LEF or DEF read")
            shapes.append(("via", tuple(layers), (previous, via), mask))
            mask = None
            if layer in layers:
                routing = [name for name in layers if name != layer and name in (layers[0], layers[-1])]
                if routing:
                    layer = routing[0]
        return shapes

    def point(self, net, words, position, previous):
        end = words.index(")", position)
        values = words[position + 1:end]
        if len(values) not in (2, 3):
            raise DefError(f"net {net}: bad point ( {' '.join(values)} )")
        coordinates = []
        for index, value in enumerate(values[:2]):
            if value == "*":
                if previous is None:
                    raise DefError(f"net {net}: '*' without a previous point")
                coordinates.append(previous[index])
            else:
                coordinates.append(int(value))
        return tuple(coordinates), (values[2] if len(values) == 3 else None), end + 1


def shape_layers(shape):
    """Layers that a shape key puts metal or cuts on."""
    if shape[0] == "via":
        return shape[1]
    return (shape[1],)


def via_table(layout_vias, lefs):
    vias, order = read_lef_vias(lefs)
    for name, definition in layout_vias.items():
        vias[name] = def_via_layers(definition)
    return vias, order
