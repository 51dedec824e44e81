#!/usr/bin/env python3
# Cut of the wires at the lost pins of changed nets

import argparse
import collections
import sys

import def_nets


def wiring_lines(layout, name):
    """Split a net statement into its leading lines and its wiring lines, one shape path a line."""
    start, end = layout.nets[name]
    lines = layout.lines[start:end]
    head = []
    wiring = []
    for line in lines:
        words = line.split()
        if words[:2] == ["+", "ROUTED"] or words[:1] == ["NEW"]:
            wiring.append(line)
        elif wiring:
            raise def_nets.DefError(f"net {name}: option after its wiring: {line.strip()[:60]}")
        else:
            head.append(line)
    return head, wiring


def line_shapes(shapes, name, line):
    words = def_nets.TOKEN.findall(line)
    if words[:2] == ["+", "ROUTED"]:
        words = words[2:]
    elif words[:1] == ["NEW"]:
        words = words[1:]
    if words and words[-1] == ";":
        words = words[:-1]
    if "NEW" in words or "+" in words:
        raise def_nets.DefError(f"net {name}: more than one path on a line: {line.strip()[:60]}")
    return shapes.path(name, "ROUTED", words)


def join_statement(head, wiring):
    """Rebuild a net statement from its leading lines and the wiring lines kept."""
    lines = list(head) + list(wiring)
    if wiring and wiring[0].lstrip().startswith("NEW "):
        indent = wiring[0][:len(wiring[0]) - len(wiring[0].lstrip())]
        lines[len(head)] = indent + "+ ROUTED " + wiring[0].lstrip()[4:]
    if not lines[-1].rstrip().endswith(";"):
        lines[-1] = lines[-1].rstrip("\n").rstrip() + " ;\n"
    return lines


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def cut(library, places, shapes, name, head, wiring, pins, lost, prune_layers, cover):
    """Return the wiring lines kept, the entries cut and the shapes of the lines kept."""
    lost_boxes = [box for instance, pin in lost for box in def_nets.pin_boxes(library, places, instance, pin)]
    kept_pins = [box for instance, pin in pins if (instance, pin) not in lost and instance != "PIN"
                 for box in def_nets.pin_boxes(library, places, instance, pin)]
    entries = []
    for line in wiring:
        keys = line_shapes(shapes, name, line)
        boxes = [box for key in keys for box in def_nets.shape_boxes(library, key)]
        entries.append((line, keys, boxes))

    def meets(boxes, others):
        return any(layer == other_layer and def_nets.touches(box, other)
                   for layer, box in boxes for other_layer, other in others)

    # Cut every Metal1 shape and Via1 that lies on a lost pin's own metal, and every Metal2 shape
    # over the pin, which would shut the pin to its new net
    bottom = {layer for layer, _ in lost_boxes}
    removed = set()
    covering = []
    for index, (_, keys, boxes) in enumerate(entries):
        if meets([item for item in boxes if item[0] in bottom], lost_boxes):
            removed.add(index)
        elif all(layer in prune_layers for key in keys for layer in def_nets.shape_layers(key)) and any(
                layer == cover and overlaps(box, pin) for layer, box in boxes for _, pin in lost_boxes):
            covering.append(index)

    # A covering shape that meets a via above the layers allowed stays, with the covering shapes
    # that meet it, so that the via keeps its own wire
    anchored = set()
    grown = True
    while grown:
        grown = False
        for index in covering:
            if index in anchored:
                continue
            nearby = [other for other in range(len(entries))
                      if other != index and meets(entries[index][2], entries[other][2])]
            if any(other in anchored or any(layer not in prune_layers for key in entries[other][1]
                                            for layer in def_nets.shape_layers(key)) for other in nearby):
                anchored.add(index)
                grown = True
    removed.update(index for index in covering if index not in anchored)

    # Cut the branch that led only to a lost pin, back to its first fork or to a kept pin that it
    # alone served, and the patches left on it. A dead end left over the pin would shut the pin
    # to its new net. The branch stops at the wire that meets a via above the layers allowed, so
    # that the via keeps its own wire.
    def neighbours(index, boxes):
        return [other for other, entry in enumerate(entries)
                if other != index and other not in removed and meets(boxes, entry[2])]

    def groups(indices):
        """Count the groups of shapes that touch one another, as a via and wires at one point do."""
        left = list(indices)
        count = 0
        while left:
            count += 1
            group = [left.pop()]
            while group:
                current = group.pop()
                joined = [other for other in left if meets(entries[current][2], entries[other][2])]
                for other in joined:
                    left.remove(other)
                group.extend(joined)
        return count

    def is_patch(index):
        return all(key[0] == "rect" for key in entries[index][1])

    changed = bool(removed)
    while changed:
        changed = False
        for index, (_, keys, boxes) in enumerate(entries):
            if index in removed:
                continue
            if any(layer not in prune_layers for key in keys for layer in def_nets.shape_layers(key)):
                continue
            cut_boxes = [box for other in removed for box in entries[other][2]]
            if not meets(boxes, cut_boxes):
                continue
            nearby = neighbours(index, boxes)
            if any(layer not in prune_layers for other in nearby for key in entries[other][1]
                   for layer in def_nets.shape_layers(key)):
                continue
            wires = [other for other in nearby if not is_patch(other)]
            on_pin = meets(boxes, kept_pins)
            if is_patch(index) and not wires or not is_patch(index) and groups(wires) <= (0 if on_pin else 1):
                removed.add(index)
                changed = True
    kept = [entry[0] for index, entry in enumerate(entries) if index not in removed]
    gone = [entry for index, entry in enumerate(entries) if index in removed]
    kept_boxes = [entry[2] for index, entry in enumerate(entries) if index not in removed]
    return kept, gone, kept_boxes


def anchors(library, places, pins, lost, gained, kept_boxes):
    """One old pin for each part of the kept wires, the one nearest to the new pins first."""
    old = [pin for pin in pins if pin not in lost and pin not in gained and pin[0] != "PIN"]
    items = [boxes for boxes in kept_boxes] + [def_nets.pin_boxes(library, places, *pin) for pin in old]
    parent = list(range(len(items)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(items)):
        for second in range(first + 1, len(items)):
            if root(first) != root(second) and any(
                    layer == other_layer and def_nets.touches(box, other)
                    for layer, box in items[first] for other_layer, other in items[second]):
                parent[root(first)] = root(second)
    targets = [box for pin in gained for _, box in def_nets.pin_boxes(library, places, *pin)]

    def distance(pin):
        box = def_nets.pin_boxes(library, places, *pin)[0][1]
        x, y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
        return sum(abs(x - (target[0] + target[2]) // 2) + abs(y - (target[1] + target[3]) // 2)
                   for target in targets)

    parts = {}
    for number, pin in enumerate(old):
        parts.setdefault(root(len(kept_boxes) + number), []).append(pin)
    chosen = [min(members, key=distance) for members in parts.values()]
    return sorted(chosen, key=distance)


def main():
    parser = argparse.ArgumentParser(description="Remove the wires of changed nets that touch the pins they lost.")
    parser.add_argument("patched", help="layout with the netlist edits made and the old wires in place")
    parser.add_argument("changes", help="changed nets with the pins they gained and lost")
    parser.add_argument("out")
    parser.add_argument("--lef", action="append", default=[], help="LEF, repeated: technology, cells, macros")
    parser.add_argument("--cut-list", help="file to list the cut lines in")
    parser.add_argument("--layers", default="Metal1,Via1,Metal2,Via2,Metal3",
                        help="layers on which a dead branch may be cut")
    parser.add_argument("--cover", default="Metal2", help="layer above the pins, cut where it covers a lost pin")
    parser.add_argument("--extend-list", help="file to list each net to extend with the old pins it starts from")
    arguments = parser.parse_args()

    try:
        print(f"cut: reading {arguments.patched}", flush=True)
        changes = def_nets.read_changes(arguments.changes)
        layout = def_nets.Layout(arguments.patched)
        library = def_nets.Library(arguments.lef, layout.units)
        vias, _ = def_nets.via_table(layout.vias, arguments.lef)
        shapes = def_nets.Shapes(vias)
        places = def_nets.placements(layout)
        prune_layers = set(arguments.layers.split(","))

        # Cut each net that lost pins and keeps its wires, and find the old pins that a net with new
        # pins or with its wires cut apart is extended from
        replaced = {}
        listing = []
        extended = []
        totals = collections.Counter()
        for name, (gained, lost) in changes.items():
            if name not in layout.nets:
                if gained:
                    raise def_nets.DefError(f"net {name} gains pins and is not in the layout")
                print(f"cut: {name} is not in the layout, so all its wires are gone")
                continue
            net, pins, _, options = def_nets.split_statement(layout.text(name))
            head, wiring = wiring_lines(layout, name)
            if not wiring:
                continue
            if any(option and option[0] == "NONDEFAULTRULE" for option in options):
                raise def_nets.DefError(f"net {name} has a non-default rule, which the cut does not handle")
            still = [pin for pin in lost if pin in pins]
            missing = [pin for pin in gained if pin not in pins]
            if still or missing:
                pin = (still or missing)[0]
                raise def_nets.DefError(f"net {name} {'still holds' if still else 'lacks'} the pin {'/'.join(pin)}")
            kept, gone, kept_boxes = cut(library, places, shapes, name, head, wiring, pins, lost, prune_layers,
                                         arguments.cover)
            starts = anchors(library, places, pins, lost, gained, kept_boxes)
            if gone:
                layers = collections.Counter(layer for _, keys, _ in gone for key in keys
                                             for layer in def_nets.shape_layers(key))
                totals.update(layers)
                detail = " ".join(f"{layer} -{count}" for layer, count in sorted(layers.items()))
                print(f"cut: {name}: {len(gone)} of {len(wiring)} shapes cut at {len(lost)} lost pins ({detail}), "
                      f"{len(starts)} parts left")
                listing.extend(f"{name} {line.strip()}\n" for line, _, _ in gone)
                replaced[name] = "".join(join_statement(head, kept))
            if kept and (gained or len(starts) > 1):
                extended.append(" ".join([name] + ["/".join(pin) for pin in starts]) + "\n")
    except (OSError, def_nets.DefError) as error:
        print(f"cut: FAIL {error}")
        return 1

    # Write the layout with the cut nets in place of the old ones
    head, tail = layout.outside_nets()
    start, _ = layout.sections["NETS"]
    with open(arguments.out, "w", encoding="utf-8") as stream:
        stream.writelines(head)
        stream.write(layout.lines[start])
        for name in layout.nets:
            stream.write(replaced.get(name) or layout.text(name))
        stream.write("END NETS\n")
        stream.writelines(tail)
    if arguments.extend_list:
        with open(arguments.extend_list, "w", encoding="utf-8") as stream:
            stream.writelines(extended)
    if arguments.cut_list:
        with open(arguments.cut_list, "w", encoding="utf-8") as stream:
            stream.writelines(listing)
    detail = " ".join(f"{layer} -{count}" for layer, count in sorted(totals.items()))
    print(f"cut: wrote {arguments.out}, {len(replaced)} nets cut ({detail or 'nothing'}), {len(extended)} to extend")
    return 0


if __name__ == "__main__":
    sys.exit(main())
