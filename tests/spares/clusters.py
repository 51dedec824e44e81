#!/usr/bin/env python3
# Spare clusters among logic, and their outputs open from Metal2 up

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "eco"))
import def_nets  # noqa: E402

import klayout.db as db  # noqa: E402

SPARE = re.compile(r"^spare_c(\d{2,})_(.+)_(\d+)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROW = re.compile(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap)")

# GDS layers of the kit
GDS_LAYERS = {"Metal2": (10, 0), "Metal3": (30, 0)}

# Via1 and a stacked Via2: each pad with the metal spacing round it must be free of other metal
PAD = {"Metal2": (0.10, 0.145), "Metal3": (0.145, 0.10)}
SPACING = 0.21
STEP = 0.05


def say(message):
    print(f"spares: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def read_layout(path):
    """Placed components, row area and the spare outputs that no net holds."""
    try:
        layout = def_nets.Layout(path)
    except def_nets.DefError as error:
        fail(str(error))
    places = def_nets.placements(layout)
    rows = []
    for line in layout.lines[: layout.sections["COMPONENTS"][0]]:
        match = ROW.match(line)
        if match:
            x, y, count, _, step, _ = (int(value) for value in match.groups())
            rows.append((x, y, x + count * step))
    connected = set()
    start, end = layout.sections["NETS"]
    for line in layout.lines[start:end]:
        if "spare_c" in line:
            for instance, pin in CONNECTION.findall(line):
                if instance.startswith("spare_c"):
                    connected.add((instance, pin))
    return layout, places, rows, connected


def read_directions(paths):
    """Direction of every pin of every macro in the LEFs."""
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path, encoding="utf-8", errors="replace") as stream:
            for line in stream:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro is not None and pin is not None:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and words[1] == pin:
                    pin = None
    return directions


def centre(library, place):
    master, x, y, orientation = place
    width, height = library.macros[master][0]
    return x + width / 2, y + height / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--least-cells", type=int, default=1, help="least number of logic cells within the window")
    parser.add_argument("--window", type=float, default=30.0, help="half width of the window round a cluster, um")
    parser.add_argument("--fault", action="store_true",
                        help="move one cluster to the emptiest rows and cover one spare output on Metal2")
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("gds", help="final GDS")
    args = parser.parse_args()
    started = time.time()

    for path in [args.layout, args.gds] + args.lef:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    layout, places, rows, connected = read_layout(args.layout)
    units = layout.units
    library = def_nets.Library(args.lef, units)
    directions = read_directions(args.lef)
    say(f"{args.layout}: {len(places)} components, {len(rows)} rows")

    clusters = {}
    for name in places:
        match = SPARE.match(name)
        if match:
            clusters.setdefault(match.group(1), []).append(name)
    if not clusters:
        fail(f"no spare clusters in {args.layout}")
    spares = {name for members in clusters.values() for name in members}

    # Logic area in bins of 10 um, and the rows' area in the same bins
    bin_size = 10 * units
    logic = {}
    count = {}
    for name, place in places.items():
        master = place[0]
        if name in spares or NOT_LOGIC.match(master) or master not in library.macros:
            continue
        size = library.macros[master][0]
        if size is None or not master.startswith("sg13g2_"):
            continue
        cx, cy = centre(library, place)
        key = (int(cx // bin_size), int(cy // bin_size))
        logic[key] = logic.get(key, 0.0) + float(size[0]) * size[1]
        count[key] = count.get(key, 0) + 1
    row_height = library.macros["sg13g2_inv_1"][0][1]
    room = {}
    for x0, y, x1 in rows:
        by = int((y + row_height / 2) // bin_size)
        for bx in range(int(x0 // bin_size), int(x1 // bin_size) + 1):
            overlap = min(x1, (bx + 1) * bin_size) - max(x0, bx * bin_size)
            if overlap > 0:
                room[(bx, by)] = room.get((bx, by), 0.0) + float(overlap) * row_height

    window = args.window * units

    def density(cx, cy):
        """Share of the rows within the window that logic fills, and the logic cells there."""
        filled = 0.0
        space = 0.0
        cells = 0
        for bx in range(int((cx - window) // bin_size), int((cx + window) // bin_size) + 1):
            for by in range(int((cy - window) // bin_size), int((cy + window) // bin_size) + 1):
                filled += logic.get((bx, by), 0.0)
                space += room.get((bx, by), 0.0)
                cells += count.get((bx, by), 0)
        return (filled / space if space else 0.0), cells

    def cluster_centre(members):
        points = [centre(library, places[name]) for name in members]
        return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)

    gds = db.Layout()
    gds.read(args.gds)
    top = gds.top_cell()
    scale = 1.0 / gds.dbu
    layers = {name: gds.layer(*number) for name, number in GDS_LAYERS.items()}

    # Fault: the first cluster goes to the emptiest rows, and a Metal2 strip covers one output
    if args.fault:
        moved = sorted(clusters)[0]
        x0, y0 = cluster_centre(clusters[moved])
        emptiest = min(((density(x + bin_size / 2, y + row_height / 2)[0], x + bin_size / 2, y + row_height / 2)
                        for x, y, end in rows for x in range(x, end, bin_size)), key=lambda item: item[0])
        dx, dy = emptiest[1] - x0, emptiest[2] - y0
        for name in clusters[moved]:
            master, x, y, orientation = places[name]
            places[name] = (master, int(x + dx), int(y + dy), orientation)
        say(f"fault: cluster c{moved} moved by ({dx / units:.1f}, {dy / units:.1f}) um into rows of density {emptiest[0]:.2f}")

    # Logic round each cluster
    thin = []
    shares = {}
    for number, members in sorted(clusters.items()):
        shares[number] = density(*cluster_centre(members))
        if shares[number][1] < args.least_cells:
            thin.append((number, *shares[number]))
    fewest = min(shares, key=lambda number: shares[number][1])
    sparse = sum(1 for share, _ in shares.values() if share < 0.25)
    say(f"{len(clusters)} clusters, {sparse} of them where logic fills under a quarter of the rows within "
        f"{args.window:.0f} um; fewest logic cells round one {shares[fewest][1]} (c{fewest}), "
        f"at least {args.least_cells} wanted")

    # Open outputs of the spares, each wanting a Via1 and Via2 landing clear of other metal
    outputs = []
    for name in sorted(spares):
        master = places[name][0]
        for pin, direction in directions.get(master, {}).items():
            if direction == "OUTPUT" and (name, pin) not in connected:
                outputs.append((name, pin))
    if args.fault and outputs:
        name, pin = outputs[0]
        boxes = [box for layer, box in def_nets.pin_boxes(library, places, name, pin) if layer == "Metal1"]
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        x1 = max(box[2] for box in boxes)
        y1 = max(box[3] for box in boxes)
        top.shapes(layers["Metal2"]).insert(db.Box(int(x0 / units * scale), int(y0 / units * scale),
                                                   int(x1 / units * scale), int(y1 / units * scale)))
        say(f"fault: Metal2 drawn over {name}/{pin}")

    shut = []
    for name, pin in outputs:
        rects = [box for layer, box in def_nets.pin_boxes(library, places, name, pin) if layer == "Metal1"]
        if not any(landing(top, layers, rect, units, scale) for rect in rects):
            shut.append(f"{name}/{pin}")
    say(f"{len(outputs)} open spare outputs, {len(outputs) - len(shut)} with a Via1 and Via2 landing clear "
        f"on Metal2 and Metal3")

    failed = False
    if thin:
        shown = ", ".join(f"c{number} {cells} cells" for number, _, cells in thin[:10])
        say(f"FAIL {len(thin)} clusters stand with under {args.least_cells} logic cells within "
            f"{args.window:.0f} um: {shown}")
        failed = True
    if shut:
        say(f"FAIL {len(shut)} spare outputs shut in: {', '.join(shut[:10])}")
        failed = True
    if not outputs:
        say("FAIL no open spare outputs found")
        failed = True
    if failed:
        return 1
    say(f"PASS every cluster among logic and every spare output open from Metal2 up ({time.time() - started:.0f} s)")
    return 0


def landing(top, layers, rect, units, scale):
    """A point on a pin rectangle where stacked Via1 and Via2 pads keep their spacing to all metal."""
    x0, y0, x1, y1 = (value / units for value in rect)
    xs = sorted({round((x0 + x1) / 2, 3), round(x0 + 0.1, 3), round(x1 - 0.1, 3)})
    y = y0 + 0.145
    while y <= y1 - 0.145 + 1e-9:
        for x in xs:
            if x < x0 + 0.095 - 1e-9 or x > x1 - 0.095 + 1e-9:
                continue
            if all(clear(top, layers[layer], x, y, half, scale) for layer, half in PAD.items()):
                return True
        y += STEP
    return False


def clear(top, layer, x, y, half, scale):
    margin_x = half[0] + SPACING - 0.001
    margin_y = half[1] + SPACING - 0.001
    box = db.Box(int(round((x - margin_x) * scale)), int(round((y - margin_y) * scale)),
                 int(round((x + margin_x) * scale)), int(round((y + margin_y) * scale)))
    return top.begin_shapes_rec_overlapping(layer, box).at_end()


if __name__ == "__main__":
    sys.exit(main())
