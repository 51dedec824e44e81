#!/usr/bin/env python3
# Mask comparison of two GDS layouts, layer by layer

import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    print("masks: FAIL the klayout module is missing; run with $PYTHON_EXE")
    sys.exit(1)

KIT_LAYERS = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


def read_layer_names(path):
    """Return the kit's name of each layer and datatype, from its KLayout layer properties."""
    names = {}
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise SystemExit(f"masks: FAIL cannot read the layer names in {path}: {error}")
    for properties in tree.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if not name or not source:
            continue
        numbers = source.split("@")[0].strip()
        if "/" not in numbers:
            continue
        layer, datatype = numbers.split("/", 1)
        if layer.isdigit() and datatype.isdigit():
            names.setdefault((int(layer), int(datatype)), name.strip())
    if not names:
        raise SystemExit(f"masks: FAIL no layer names in {path}")
    return names


def read_layout(path, label):
    start = time.monotonic()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SystemExit(f"masks: FAIL cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"masks: FAIL {path} has {len(tops)} top cells")
    print(f"masks: {label} {path}: top cell {tops[0].name}, {layout.cells()} cells, "
          f"{len(layout.layer_indexes())} layers, {time.monotonic() - start:.1f} s", flush=True)
    return layout


class Differences:
    """Shapes and instances found in one layout only, by cell and layer."""

    def __init__(self, before, after):
        self.before = before
        self.after = after
        self.cell = None
        self.layer = None
        self.shapes = collections.defaultdict(lambda: [0, 0])
        self.instances = collections.defaultdict(lambda: [0, 0])
        self.other = []
        self.layers_below = {}

    def run(self):
        diff = db.LayoutDiff()
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        diff.on_dbu_differs = lambda before, after: self.other.append(f"database units {before} and {after}")
        diff.on_cell_name_differs = lambda before, after: self.other.append(f"cell {before.name} is {after.name}")
        for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
            setattr(diff, f"on_{kind}_in_a_only", self.removed_shape)
            setattr(diff, f"on_{kind}_in_b_only", self.added_shape)
        diff.on_instance_in_a_only = self.removed_instance
        diff.on_instance_in_b_only = self.added_instance

        # Verbose is needed for the events of single shapes; it prints nothing by itself
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
                 | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.NoLayerNames)
        return diff.compare(self.before, self.after, flags)

    def begin_cell(self, before, after):
        self.cell = (before or after).name

    def begin_layer(self, info, before_index, after_index):
        self.layer = (info.layer, info.datatype)

    def removed_shape(self, shape, properties):
        self.shapes[(self.cell, self.layer)][1] += 1

    def added_shape(self, shape, properties):
        self.shapes[(self.cell, self.layer)][0] += 1

    def removed_instance(self, instance, properties):
        child = self.before.cell(instance.cell_index).name
        self.instances[(self.cell, child, "before")][1] += 1

    def added_instance(self, instance, properties):
        child = self.after.cell(instance.cell_index).name
        self.instances[(self.cell, child, "after")][0] += 1

    def layers_of(self, cell_name, side):
        """Layers that a cell's own shapes or those of its children are drawn on."""
        key = (cell_name, side)
        if key not in self.layers_below:
            layout = self.before if side == "before" else self.after
            cell = layout.cell(cell_name)
            layers = set()
            for index in layout.layer_indexes():
                if not layout.begin_shapes(cell.cell_index(), index).at_end():
                    info = layout.get_info(index)
                    layers.add((info.layer, info.datatype))
            self.layers_below[key] = layers
        return self.layers_below[key]


def main():
    parser = argparse.ArgumentParser(description="List the layers on which two GDS layouts differ.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--fixed", default="", help="layers that must not change, by kit name (Metal4, "
                        "Metal4.pin) or number (50/0), comma separated")
    parser.add_argument("--layer-names", help="KLayout layer properties of the kit; the kit's own by default")
    arguments = parser.parse_args()
    start = time.monotonic()

    # Read the kit's layer names and both layouts
    names_path = arguments.layer_names
    if not names_path:
        if not os.environ.get("PDK_ROOT"):
            print("masks: FAIL PDK_ROOT is not set and no --layer-names given")
            return 1
        names_path = os.path.join(os.environ["PDK_ROOT"], KIT_LAYERS)
    names = read_layer_names(names_path)
    print(f"masks: {len(names)} layer names from {names_path}")
    before = read_layout(arguments.before, "before")
    after = read_layout(arguments.after, "after")

    # Resolve the fixed layers to layer and datatype numbers
    fixed = set()
    for word in filter(None, (word.strip() for word in arguments.fixed.split(","))):
        if "/" in word and all(part.isdigit() for part in word.split("/", 1)):
            fixed.add(tuple(int(part) for part in word.split("/", 1)))
            continue
        matches = {number for number, name in names.items() if name == word or name.split(".")[0] == word}
        if not matches:
            print(f"masks: FAIL no kit layer is named {word}")
            return 1
        fixed |= matches

    # Compare cell by cell
    differences = Differences(before, after)
    equal = differences.run()
    print(f"masks: compared in {time.monotonic() - start:.1f} s", flush=True)

    # Sum the changes by layer; a changed instance changes every layer below it
    layers = collections.defaultdict(lambda: {"added": 0, "removed": 0, "cells": set(), "instances": collections.Counter()})
    for (cell, layer), (added, removed) in differences.shapes.items():
        layers[layer]["added"] += added
        layers[layer]["removed"] += removed
        layers[layer]["cells"].add(cell)
    for (cell, child, side), (added, removed) in differences.instances.items():
        for layer in differences.layers_of(child, side):
            layers[layer]["instances"][child] += added + removed
            layers[layer]["cells"].add(cell)

    # List the changed layers
    if layers:
        print(f"masks: {'layer':<8} {'name':<22} {'added':>7} {'removed':>8}  instances changed, cells")
    for layer in sorted(layers):
        entry = layers[layer]
        instances = ", ".join(f"{count} {child}" for child, count in sorted(entry["instances"].items()))
        mark = "  FIXED" if layer in fixed else ""
        print(f"masks: {layer[0]:>3}/{layer[1]:<4} {names.get(layer, '(no kit name)'):<22} {entry['added']:>7} "
              f"{entry['removed']:>8}  {instances or '-'}; in {', '.join(sorted(entry['cells']))}{mark}")
    for line in differences.other:
        print(f"masks: {line}")

    changed_fixed = sorted(layer for layer in layers if layer in fixed)
    if changed_fixed:
        listed = ", ".join(f"{names.get(layer, '?')} {layer[0]}/{layer[1]}" for layer in changed_fixed)
        print(f"masks: FAIL {len(changed_fixed)} fixed layers changed: {listed}")
        return 1
    if differences.other:
        print("masks: FAIL the layouts differ beyond their shapes")
        return 1
    if equal and layers:
        print("masks: FAIL the comparison found changes but called the layouts equal")
        return 1
    summary = f"{len(layers)} layers changed" if layers else "no layer changed"
    kept = f", none of the {len(fixed)} fixed layers" if fixed else ""
    print(f"masks: PASS {summary}{kept}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
