#!/usr/bin/env python3
# Net by net comparison of two DEF layouts

import argparse
import collections
import sys
import time

import def_nets


def first_difference(before, after):
    before = [line for line in before if not line.startswith("#")]
    after = [line for line in after if not line.startswith("#")]
    for number, (old, new) in enumerate(zip(before, after)):
        if old != new:
            return number, old.rstrip(), new.rstrip()
    if len(before) != len(after):
        number = min(len(before), len(after))
        return number, "".join(before[number:number + 1]).rstrip(), "".join(after[number:number + 1]).rstrip()
    return None


def removed_astray(before, lefs, changes, lost_shapes):
    """Count, net by net, the removed shapes that reach no lost pin through other removed shapes."""
    astray = {}
    if not any(lost_shapes.values()):
        return astray
    library = def_nets.Library(lefs, before.units)
    places = def_nets.placements(before)
    for name, removed in lost_shapes.items():
        if not removed:
            continue
        lost = changes[name][1]
        if not lost:
            astray[name] = len(removed)
            continue
        pins = [box for pin in lost for box in def_nets.pin_boxes(library, places, *pin)]
        boxes = [def_nets.shape_boxes(library, shape) for shape in removed]

        # Grow the set of reached shapes from those on or over a lost pin
        reached = set()
        for index, shape_boxes in enumerate(boxes):
            if any(def_nets.touches(box, pin) for _, box in shape_boxes for _, pin in pins):
                reached.add(index)
        grown = True
        while grown:
            grown = False
            for index, shape_boxes in enumerate(boxes):
                if index in reached:
                    continue
                if any(layer == other_layer and def_nets.touches(box, other)
                       for other_index in reached for other_layer, other in boxes[other_index]
                       for layer, box in shape_boxes):
                    reached.add(index)
                    grown = True
        if len(reached) < len(removed):
            astray[name] = len(removed) - len(reached)
    return astray


def main():
    parser = argparse.ArgumentParser(description="Compare the nets of two DEF layouts, wires and pins.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lef", action="append", default=[], help="LEF with via definitions, repeated")
    parser.add_argument("--changed", help="file of the nets that may change; every other net must not")
    parser.add_argument("--allowed", help="layers on which the changed nets may gain or lose shapes")
    parser.add_argument("--fixed-layers", help="layers on which no shape may be added or removed")
    parser.add_argument("--show", type=int, default=20, help="differing nets to list")
    arguments = parser.parse_args()
    start = time.monotonic()

    try:
        print(f"compare: reading {arguments.before} and {arguments.after}", flush=True)
        before = def_nets.Layout(arguments.before)
        after = def_nets.Layout(arguments.after)
        vias, order = def_nets.via_table({**before.vias, **after.vias}, arguments.lef)
        shapes = def_nets.Shapes(vias)
        changes = def_nets.read_changes(arguments.changed) if arguments.changed else None
        changed = set(changes) if changes is not None else None
        allowed = set(arguments.allowed.split(",")) if arguments.allowed else None
        fixed = set(arguments.fixed_layers.split(",")) if arguments.fixed_layers else set()
    except (OSError, def_nets.DefError) as error:
        print(f"compare: FAIL {error}")
        return 1
    failures = []

    # Compare everything outside the nets line by line
    for part, old, new in zip(("ahead of NETS", "after NETS"), before.outside_nets(), after.outside_nets()):
        difference = first_difference(old, new)
        if difference:
            number, old_line, new_line = difference
            print(f"compare: the lines {part} differ from line {number + 1}: '{old_line[:80]}' against '{new_line[:80]}'")
            failures.append(f"lines {part} differ")
        else:
            print(f"compare: {len(old)} lines {part} equal")

    # Compare the nets, parsing only those whose text differs
    names = set(before.nets) | set(after.nets)
    report = []
    layer_changes = collections.defaultdict(lambda: [0, 0])
    lost_shapes = {}
    equal = 0
    rewritten = 0
    try:
        for name in sorted(names):
            old_text = before.text(name) if name in before.nets else f"- {name} ;"
            new_text = after.text(name) if name in after.nets else f"- {name} ;"
            if old_text == new_text:
                equal += 1
                continue
            _, old_pins, old_wiring, old_options = def_nets.split_statement(old_text)
            _, new_pins, new_wiring, new_options = def_nets.split_statement(new_text)
            old_shapes = collections.Counter(shapes.of(name, old_wiring))
            new_shapes = collections.Counter(shapes.of(name, new_wiring))
            what = []
            if name not in before.nets or name not in after.nets:
                what.append("added" if name in after.nets else "removed")
                old_options = new_options = []
            if changes is not None and name in changes:
                lost_shapes[name] = [shape for shape in (old_shapes - new_shapes).elements()]
            if sorted(old_pins) != sorted(new_pins) and "added" not in what and "removed" not in what:
                gained = len(set(new_pins) - set(old_pins))
                lost = len(set(old_pins) - set(new_pins))
                what.append(f"pins +{gained} -{lost}")
            if sorted(old_options) != sorted(new_options):
                what.append("options")
            layers = collections.defaultdict(lambda: [0, 0])
            for column, difference in enumerate((new_shapes - old_shapes, old_shapes - new_shapes)):
                for shape, count in difference.items():
                    for layer in def_nets.shape_layers(shape):
                        layers[layer][column] += count
            for layer, (added, removed) in layers.items():
                layer_changes[layer][0] += added
                layer_changes[layer][1] += removed
            if layers:
                what.append("wires")
            if not what:
                rewritten += 1
                continue
            report.append((name, ", ".join(what), layers))
    except def_nets.DefError as error:
        print(f"compare: FAIL {error}")
        return 1

    # List the differing nets
    print(f"compare: {len(names)} nets, {equal} equal in text, {rewritten} written anew with the same pins "
          f"and wires, {len(report)} differ", flush=True)
    for name, what, layers in report[:arguments.show]:
        detail = " ".join(f"{layer} +{added}/-{removed}" for layer, (added, removed) in
                          sorted(layers.items(), key=lambda item: order.index(item[0]) if item[0] in order else 99))
        print(f"compare:   {name}: {what}{' (' + detail + ')' if detail else ''}")
    if len(report) > arguments.show:
        print(f"compare:   ... and {len(report) - arguments.show} more")

    # Sum the shapes gained and lost on each layer
    print("compare: shapes added and removed by layer (vias count on their cut and both metals)")
    for layer in sorted(layer_changes, key=lambda layer: order.index(layer) if layer in order else 99):
        added, removed = layer_changes[layer]
        print(f"compare:   {layer:<10} +{added:<6} -{removed}")
    if not layer_changes:
        print("compare:   none")

    # Judge the differences
    if changed is not None:
        unknown = sorted(changed - names)
        if unknown:
            failures.append(f"{len(unknown)} listed nets in neither layout ({' '.join(unknown[:5])})")
        held = [name for name, _, _ in report if name not in changed]
        if held:
            failures.append(f"{len(held)} held nets differ ({' '.join(held[:5])})")
        if allowed is not None:
            outside = sorted({layer for name, _, layers in report if name in changed
                              for layer in layers if layer not in allowed})
            if outside:
                failures.append(f"changed nets have shapes added or removed on {', '.join(outside)}")
        try:
            astray = removed_astray(before, arguments.lef, changes, lost_shapes)
        except def_nets.DefError as error:
            print(f"compare: FAIL {error}")
            return 1
        for name, count in astray.items():
            print(f"compare:   {name}: {count} shapes removed away from the pins it lost")
        if astray:
            failures.append(f"{len(astray)} changed nets lose shapes away from their lost pins "
                            f"({' '.join(sorted(astray)[:5])})")
        else:
            print(f"compare: every removed shape of the changed nets lies on a branch to a lost pin")
    touched = sorted(layer for layer in layer_changes if layer in fixed)
    if touched:
        failures.append(f"shapes added or removed on the fixed layers {', '.join(touched)}")

    print(f"compare: {time.monotonic() - start:.1f} s")
    if failures:
        print(f"compare: FAIL {'; '.join(failures)}")
        return 1
    print(f"compare: PASS {len(report)} nets differ"
          + (f", all of them listed as changed" if changed is not None else "")
          + (f", no shape on {', '.join(sorted(fixed, key=lambda layer: order.index(layer) if layer in order else 99))}"
             if fixed else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
