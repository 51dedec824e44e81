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


class Library:
    """Wire widths, via shapes and pin shapes of the LEFs, in DEF units."""

    def __init__(self, paths, units):
        self.units = units
        self.widths = {}
        self.vias = {}
        self.macros = {}
        for path in paths:
            self._read(path)

    def _scale(self, words):
        return tuple(int(round(float(word) * self.units)) for word in words)

    def _read(self, path):
        try:
            stream = open(path, encoding="utf-8", errors="replace")
        except OSError as error:
            raise DefError(f"cannot read {path}: {error.strerror}") from None
        with stream:
            lines = [line.split("#", 1)[0].replace(";", " ; ").split() for line in stream]
        block = []
        for words in lines:
            if not words:
                continue
            keyword = words[0].upper()
            if not block:
                if keyword in ("LAYER", "VIA", "MACRO") and len(words) > 1:
                    block = [(keyword, words[1])]
                elif keyword in ("VIARULE", "SITE", "PROPERTYDEFINITIONS", "UNITS"):
                    block = [("SKIP", words[1] if keyword in ("VIARULE", "SITE") else keyword)]
                continue
            kind, name = block[0]
            if keyword == "END" and len(words) > 1 and words[1] == name:
                self._block(kind, name, block[1:])
                block = []
            else:
                block.append(words)

    def _block(self, kind, name, body):
        if kind == "LAYER":
            for words in body:
                if words[0].upper() == "WIDTH" and len(words) == 3 and name not in self.widths:
                    self.widths[name] = self._scale(words[1:2])[0]
        elif kind == "VIA":
            boxes = []
            layer = None
            for words in body:
                if words[0].upper() == "LAYER":
                    layer = words[1]
                elif words[0].upper() == "RECT" and layer is not None:
                    boxes.append((layer, self._scale(words[1:5])))
            self.vias[name] = boxes
        elif kind == "MACRO":
            size = None
            pins = {}
            pin = None
            layer = None
            for words in body:
                keyword = words[0].upper()
                if keyword == "SIZE" and len(words) >= 4:
                    size = self._scale([words[1], words[3]])
                elif keyword == "PIN" and pin is None:
                    pin = words[1]
                    pins[pin] = []
                elif keyword == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
                    layer = None
                elif pin is not None and keyword == "LAYER":
                    layer = words[1]
                elif pin is not None and keyword == "RECT" and layer is not None:
                    values = [word for word in words[1:] if word != ";"]
                    if values[0].upper() == "MASK":
                        values = values[2:]
                    pins[pin].append((layer, self._scale(values[:4])))
                elif pin is not None and keyword == "POLYGON" and layer is not None:
                    values = self._scale([word for word in words[1:] if word != ";"])
                    xs, ys = values[0::2], values[1::2]
                    pins[pin].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            self.macros[name] = (size, pins)


def placements(layout):
    """Master, origin and orientation of every placed component."""
    start, end = layout.sections["COMPONENTS"]
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in layout.lines[start + 1:end - 1]:
        match = pattern.match(line)
        if match:
            places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return places


def pin_boxes(library, places, instance, pin):
    """Shapes of one instance pin in the layout, as (layer, box) pairs."""
    if instance not in places:
        raise DefError(f"instance {instance} is not placed")
    master, x, y, orientation = places[instance]
    if master not in library.macros:
        raise DefError(f"master {master} is in no LEF read")
    size, pins = library.macros[master]
    if pin not in pins:
        raise DefError(f"master {master} has no pin {pin}")
    width, height = size
    boxes = []
    for layer, (x0, y0, x1, y1) in pins[pin]:
        if orientation == "N":
            box = (x + x0, y + y0, x + x1, y + y1)
        elif orientation == "S":
            box = (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
        elif orientation == "FN":
            box = (x + width - x1, y + y0, x + width - x0, y + y1)
        elif orientation == "FS":
            box = (x + x0, y + height - y1, x + x1, y + height - y0)
        else:
            raise DefError(f"instance {instance} has orientation {orientation}, which is not handled")
        boxes.append((layer, box))
    return boxes


def shape_boxes(library, shape):
    """Metal and cut rectangles of a shape key, as (layer, box) pairs."""
    if shape[0] == "rect":
        return [(shape[1], shape[2])]
    if shape[0] == "wire":
        layer = shape[1]
        if layer not in library.widths:
            raise DefError(f"layer {layer} has no width in the LEFs")
        half = library.widths[layer] // 2
        ((x0, y0), extension0), ((x1, y1), extension1) = shape[2]
        if shape[3] is not None:
            raise DefError(f"wire on {layer} with {shape[3]}, which is not handled")
        start = half if extension0 is None else int(extension0)
        end = half if extension1 is None else int(extension1)
        if y0 == y1:
            return [(layer, (min(x0, x1) - (start if x0 <= x1 else end), y0 - half,
                             max(x0, x1) + (end if x0 <= x1 else start), y0 + half))]
        if x0 == x1:
            return [(layer, (x0 - half, min(y0, y1) - (start if y0 <= y1 else end),
                             x0 + half, max(y0, y1) + (end if y0 <= y1 else start)))]
        raise DefError(f"diagonal wire on {layer}")
    (x, y), via = shape[2]
    name = via.split()[0]
    if name not in library.vias or len(via.split()) > 1 and via.split()[1] != "N":
        raise DefError(f"via {via} has no shapes in the LEFs")
    return [(layer, (x + x0, y + y0, x + x1, y + y1)) for layer, (x0, y0, x1, y1) in library.vias[name]]


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def read_changes(path):
    """Changed nets, each with the pins it gained and lost (NET +INST/PIN -INST/PIN)."""
    changes = collections.OrderedDict()
    try:
        stream = open(path, encoding="utf-8")
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}") from None
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            gained, lost = [], []
            for word in words[1:]:
                instance, slash, pin = word[1:].rpartition("/")
                if word[0] not in "+-" or not slash or not instance or not pin:
                    raise DefError(f"{path}:{number}: cannot read '{word}', expected +INST/PIN or -INST/PIN")
                (gained if word[0] == "+" else lost).append((instance, pin))
            changes[words[0]] = (gained, lost)
    return changes
