#!/usr/bin/env python3
# Net by net comparison of two DEF layouts

import argparse
import collections
import sys
import time

import def_nets


def read_names(path):
    with open(path, encoding="utf-8") as stream:
        return {line.strip() for line in stream if line.strip() and not line.startswith("#")}


def first_difference(before, after):
    for number, (old, new) in enumerate(zip(before, after)):
        if old != new:
            return number, old.rstrip(), new.rstrip()
    if len(before) != len(after):
        number = min(len(before), len(after))
        return number, "".join(before[number:number + 1]).rstrip(), "".join(after[number:number + 1]).rstrip()
    return None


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
        changed = read_names(arguments.changed) if arguments.changed else None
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
    equal = 0
    rewritten = 0
    try:
        for name in sorted(names):
            if name not in after.nets or name not in before.nets:
                report.append((name, "removed" if name in before.nets else "added", {}))
                continue
            old_text = before.text(name)
            new_text = after.text(name)
            if old_text == new_text:
                equal += 1
                continue
            _, old_pins, old_wiring, old_options = def_nets.split_statement(old_text)
            _, new_pins, new_wiring, new_options = def_nets.split_statement(new_text)
            old_shapes = collections.Counter(shapes.of(name, old_wiring))
            new_shapes = collections.Counter(shapes.of(name, new_wiring))
            what = []
            if sorted(old_pins) != sorted(new_pins):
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
