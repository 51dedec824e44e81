#!/usr/bin/env python3
# Splice of rerouted nets into a layout

import argparse
import sys

import def_nets


def read_routed(path):
    routed = {}
    with open(path, encoding="utf-8") as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2 or words[1] not in ("whole", "extended"):
                raise def_nets.DefError(f"{path}:{number}: expected NET whole or NET extended")
            routed[words[0]] = words[1]
    return routed


def path_text(line):
    words = line.split()
    if words[:2] == ["+", "ROUTED"]:
        words = words[2:]
    elif words[:1] == ["NEW"]:
        words = words[1:]
    if words and words[-1] == ";":
        words = words[:-1]
    return " ".join(words)


def new_wiring(text):
    """Wiring lines of a routed statement, each written as a NEW path."""
    lines = []
    for line in text.splitlines(keepends=True):
        words = line.split()
        if words[:2] == ["+", "ROUTED"]:
            indent = line[:len(line) - len(line.lstrip())]
            line = indent + "NEW " + line.lstrip()[len("+ ROUTED "):]
        elif words[:1] != ["NEW"]:
            if lines:
                raise def_nets.DefError(f"option after the wiring: {line.strip()[:60]}")
            continue
        lines.append(line)
    if lines:
        last = lines[-1].rstrip()
        if last.endswith(";"):
            lines[-1] = last[:-1].rstrip() + "\n"
    return lines


def drop_clashing_vias(library, shapes, name, old_wiring, lines, spacing=220):
    """Drop a new via that lies closer than the cut spacing to an old via of the same net.

    The router lands on an old pin beside the old via, which it could not see. The new wire
    keeps the connection through the old via's pad, which it must overlap, and a patch over both
    pads fills the notch between them."""
    old_vias = []
    clash_point = {}
    for shape in shapes.of(name, old_wiring):
        if shape[0] == "via":
            boxes = def_nets.shape_boxes(library, shape)
            old_vias.append(boxes)
            clash_point[id(boxes)] = shape[2]
    kept = []
    dropped = 0
    for line in lines:
        words = def_nets.TOKEN.findall(path_text(line))
        keys = shapes.path(name, "ROUTED", words)
        if len(keys) != 1 or keys[0][0] != "via":
            kept.append(line)
            continue
        layers = keys[0][1]
        boxes = def_nets.shape_boxes(library, keys[0])
        clash = None
        for old in old_vias:
            for (layer, box), (old_layer, old_box) in ((a, b) for a in boxes for b in old):
                if layer == old_layer == layers[1] and near(box, old_box, spacing):
                    clash = old
        if clash is None:
            kept.append(line)
            continue
        top = [box for layer, box in boxes if layer == layers[2]]
        old_top = [box for layer, box in clash if layer == layers[2]]
        if not any(def_nets.touches(box, other) for box in top for other in old_top):
            raise def_nets.DefError(f"net {name}: new via {path_text(line)} clashes with an old via it does not overlap")

        # Fill the notch between the two pads with one patch around both
        (x, y), _ = clash_point[id(clash)]
        hull = [min(box[0] for box in top + old_top), min(box[1] for box in top + old_top),
                max(box[2] for box in top + old_top), max(box[3] for box in top + old_top)]
        indent = line[:len(line) - len(line.lstrip())]
        kept.append(f"{indent}NEW {layers[2]} ( {x} {y} ) RECT ( {hull[0] - x} {hull[1] - y} {hull[2] - x} {hull[3] - y} )\n")
        dropped += 1
    return kept, dropped


def trim_overlaps(shapes, name, old_wiring, lines):
    """Cut from each new wire the stretch that runs inside an old wire of the same layer and track.

    OpenROAD's extractor breaks a net apart where a new wire doubles an old one, so the new wire is
    shortened to end at the old wire's end point, where the two join. The metal stays the same,
    because both wires have the default width and end extension."""
    runs = {}
    for shape in shapes.of(name, old_wiring):
        if shape[0] != "wire" or shape[3] is not None:
            continue
        ((x0, y0), first), ((x1, y1), second) = shape[2]
        if first is not None or second is not None:
            continue
        if y0 == y1:
            runs.setdefault((shape[1], "y", y0), []).append((min(x0, x1), max(x0, x1)))
        elif x0 == x1:
            runs.setdefault((shape[1], "x", x0), []).append((min(y0, y1), max(y0, y1)))
    kept = []
    trimmed = 0
    for line in lines:
        words = def_nets.TOKEN.findall(path_text(line))
        keys = shapes.path(name, "ROUTED", words)
        if len(keys) != 1 or keys[0][0] != "wire" or keys[0][3] is not None or keys[0][4] is not None:
            kept.append(line)
            continue
        layer = keys[0][1]
        ((x0, y0), first), ((x1, y1), second) = keys[0][2]
        if first is not None or second is not None or (x0 != x1) == (y0 != y1):
            kept.append(line)
            continue
        track = ("y", y0) if y0 == y1 else ("x", x0)
        start, end = (min(x0, x1), max(x0, x1)) if track[0] == "y" else (min(y0, y1), max(y0, y1))
        pieces = [(start, end)]
        for low, high in runs.get((layer,) + track, []):
            pieces = [piece for begin, finish in pieces
                      for piece in ((begin, min(finish, low)), (max(begin, high), finish)) if piece[1] > piece[0]]
        if pieces == [(start, end)]:
            kept.append(line)
            continue
        trimmed += 1
        indent = line[:len(line) - len(line.lstrip())]
        for begin, finish in pieces:
            if track[0] == "y":
                kept.append(f"{indent}NEW {layer} ( {begin} {track[1]} ) ( {finish} * )\n")
            else:
                kept.append(f"{indent}NEW {layer} ( {track[1]} {begin} ) ( * {finish} )\n")
    return kept, trimmed


def near(first, second, spacing):
    dx = max(second[0] - first[2], first[0] - second[2], 0)
    dy = max(second[1] - first[3], first[1] - second[3], 0)
    return dx * dx + dy * dy < spacing * spacing


def extend(old_text, added):
    """Put the added wiring lines after the old ones, before the closing semicolon."""
    lines = old_text.splitlines(keepends=True)
    last = lines[-1].rstrip()
    if not last.endswith(";"):
        raise def_nets.DefError("statement does not end in a semicolon")
    ending = lines[-1][len(last):]
    lines[-1] = last[:-1].rstrip() + ending
    added = list(added)
    added[-1] = added[-1].rstrip("\n") + " ;\n"
    return "".join(lines + added)


def main():
    parser = argparse.ArgumentParser(description="Copy the routed nets of a scratch DEF into a layout.")
    parser.add_argument("patched", help="layout with every net but the routed ones in place")
    parser.add_argument("routed", help="layout that carries the new wires of the routed nets")
    parser.add_argument("nets", help="routed nets, one a line, each 'whole' or 'extended'")
    parser.add_argument("out")
    parser.add_argument("--lef", action="append", default=[], help="LEF, repeated: technology and cells")
    parser.add_argument("--cut-spacing", type=int, default=220, help="least space between two cuts, DEF units")
    arguments = parser.parse_args()

    try:
        kinds = read_routed(arguments.nets)
        print(f"splice: reading {arguments.patched} and {arguments.routed}", flush=True)
        patched = def_nets.Layout(arguments.patched)
        routed = def_nets.Layout(arguments.routed)

        # Take each net from the routed layout, once its pins and options are seen to fit
        lefs = arguments.lef
        vias, _ = def_nets.via_table({**patched.vias, **routed.vias}, lefs)
        shapes = def_nets.Shapes(vias)
        library = def_nets.Library(lefs, patched.units)
        replaced = {}
        added_lines = 0
        dropped_vias = 0
        trimmed_wires = 0
        for name, kind in kinds.items():
            for layout in (patched, routed):
                if name not in layout.nets:
                    raise def_nets.DefError(f"net {name} is not in {layout.path}")
            _, old_pins, old_wiring, old_options = def_nets.split_statement(patched.text(name))
            _, new_pins, wiring, new_options = def_nets.split_statement(routed.text(name))
            if sorted(old_options) != sorted(new_options):
                raise def_nets.DefError(f"net {name} has other options in {routed.path}: {new_options}")
            if not wiring:
                raise def_nets.DefError(f"net {name} has no wires in {routed.path}")
            if kind == "whole":
                if sorted(old_pins) != sorted(new_pins):
                    raise def_nets.DefError(f"net {name} has other pins in {routed.path}")
                replaced[name] = routed.text(name)
                continue
            if not set(new_pins) <= set(old_pins):
                raise def_nets.DefError(f"net {name} has pins in {routed.path} that it lacks in {patched.path}")
            if not old_wiring:
                raise def_nets.DefError(f"net {name} has no old wires to extend in {patched.path}")
            old_paths = {path_text(line) for line in patched.text(name).splitlines()}
            lines = [line for line in new_wiring(routed.text(name)) if path_text(line) not in old_paths]
            lines, dropped = drop_clashing_vias(library, shapes, name, old_wiring, lines, arguments.cut_spacing)
            dropped_vias += dropped
            lines, trimmed = trim_overlaps(shapes, name, old_wiring, lines)
            trimmed_wires += trimmed
            if not lines:
                raise def_nets.DefError(f"net {name} gained no wires in {routed.path}")
            replaced[name] = extend(patched.text(name), lines)
            added_lines += len(lines)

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
    extended = sum(kind == "extended" for kind in kinds.values())
    print(f"splice: wrote {arguments.out} with {len(replaced) - extended} nets routed whole and {extended} "
          f"extended by {added_lines} paths from {arguments.routed}, {dropped_vias} new vias dropped onto old ones, "
          f"{trimmed_wires} new wires trimmed where they run along old ones")
    return 0


if __name__ == "__main__":
    sys.exit(main())
