"""Floorplan picture of a routed DEF: outline, macros, cell density, spare clusters and pins, without wires."""

import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

TILE_UM = 20.0
PIN_UM = 16.0
SPARE_UM = 30.0
SPARE = re.compile(r"^spare_c(\d{2,})_")
LEGEND_STEP_UM = 45.0

# Pin groups by name, with their colors
PIN_GROUPS = [
    ("sample ports", re.compile(r"^smp\d"), 0xE04040),
    ("demodulator ports", re.compile(r"^dmd_"), 0x40C040),
    ("grant ports", re.compile(r"^gnt_"), 0xE0A020),
    ("register port", re.compile(r"^csr_"), 0x40A0E0),
    ("clocks and resets", re.compile(r"_(clk|rst_n)$"), 0x000000),
    ("scan and test", re.compile(r"^(scan_|test_mode)"), 0xC060E0),
]


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def ring(box, width):
    shape = db.DPolygon(box)
    shape.insert_hole(box.enlarged(-width, -width))
    return shape


def main():
    lefs = os.environ["FLOW_LEFS"].split()
    def_path = os.environ["FLOW_DEF"]
    picture = os.environ["FLOW_PICTURE"]
    sizes = read_sizes(lefs)
    text = open(def_path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))
    outline = [(int(x) / unit, int(y) / unit) for x, y in points]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("utr")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(
        ["outline", "cells_low", "cells_mid", "cells_high", "macro", "label", "spares", "legend"]
        + [group[0] for group in PIN_GROUPS], 1)}

    # Draw the outline and the macros
    top.shapes(layers["outline"]).insert(db.DPolygon([db.DPoint(x, y) for x, y in outline]))
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    tiles = collections.Counter()
    clusters = {}
    macros = 0
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
        if master not in sizes:
            print(f"PICTURE: error: no size for {master}")
            sys.exit(1)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / unit, int(y) / unit
        if master.startswith("RM_IHPSG13"):
            top.shapes(layers["macro"]).insert(db.DBox(x0, y0, x0 + width, y0 + height))
            top.shapes(layers["label"]).insert(db.DText(name.replace(".u_macro", ""), x0 + 8, y0 + height / 2))
            macros += 1
        elif SPARE.match(name):
            box = db.DBox(x0, y0, x0 + width, y0 + height)
            number = SPARE.match(name).group(1)
            clusters[number] = clusters[number] + box if number in clusters else box
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            tiles[(int(x0 // TILE_UM), int(y0 // TILE_UM))] += width * height

    # Shade each tile by the share of it that logic cells cover
    for (column, row), area in tiles.items():
        share = area / (TILE_UM * TILE_UM)
        layer = "cells_high" if share > 0.6 else "cells_mid" if share > 0.3 else "cells_low"
        top.shapes(layers[layer]).insert(db.DBox(column * TILE_UM, row * TILE_UM,
                                                 (column + 1) * TILE_UM, (row + 1) * TILE_UM))

    # Outline each spare cluster, enlarged to a marker that shows at picture scale
    for box in clusters.values():
        centre = box.center()
        half_width = max(box.width(), SPARE_UM) / 2
        half_height = max(box.height(), SPARE_UM) / 2
        top.shapes(layers["spares"]).insert(ring(db.DBox(centre.x - half_width, centre.y - half_height,
                                                         centre.x + half_width, centre.y + half_height), 4))

    # Mark each signal pin by its group, enlarged so that it shows
    pins = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    counts = collections.Counter()
    for name, body in re.findall(r"-\s+(\S+)\s+\+\s+NET(.*?);", pins, re.S):
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        if "USE POWER" in body or "USE GROUND" in body or not place:
            continue
        group = next((group for group in PIN_GROUPS if group[1].search(name)), None)
        if group is None:
            print(f"PICTURE: error: pin {name} is in no group")
            sys.exit(1)
        x, y = int(place.group(1)) / unit, int(place.group(2)) / unit
        top.shapes(layers[group[0]]).insert(db.DBox(x - PIN_UM / 2, y - PIN_UM / 2, x + PIN_UM / 2, y + PIN_UM / 2))
        counts[group[0]] += 1

    # Put the legend into the notch at the top left of the die
    entries = [("spares", f"spare clusters ({len(clusters)})"), ("macro", "SRAM macros"),
               ("cells_high", "cells over 60% of a tile"), ("cells_mid", "cells 30 to 60%"),
               ("cells_low", "cells under 30%")] + [(group[0], group[0]) for group in PIN_GROUPS]
    left = min(x for x, _ in outline) + 20
    row = max(y for _, y in outline) - LEGEND_STEP_UM
    for layer, text in entries:
        swatch = db.DBox(left, row, left + 24, row + 24)
        top.shapes(layers[layer]).insert(ring(swatch, 4) if layer == "spares" else swatch)
        label = db.DText(text, left + 36, row + 12)
        label.valign = db.VAlign.VAlignCenter
        top.shapes(layers["legend"]).insert(label)
        row -= LEGEND_STEP_UM

    # Render with one color a layer
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    # Use KLayout's own Sans Serif stroke font (2), since the view draws text only with its
    # built-in fonts and never with the system's. Font 1 is Gothic, and an unknown number
    # falls back to a plain stroke font.
    view.set_config("text-font", "2")
    view.set_config("default-text-size", "30")
    index = view.show_layout(layout, False)
    styles = {"outline": (0xFFFFFF, 0, 3), "cells_low": (0xDDDDDD, 0, 0), "cells_mid": (0xB0B0B0, 0, 0),
              "cells_high": (0x808080, 0, 0), "macro": (0x3050A0, 0, 1), "label": (0xFFFFFF, 0, 1),
              "spares": (0xD00090, 0, 0), "legend": (0x000000, 0, 1)}
    styles.update({group[0]: (group[2], 0, 1) for group in PIN_GROUPS})
    for name, layer in layers.items():
        color, dither, width = styles[name]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = color
        properties.frame_color = 0x000000 if name in ("outline", "macro") else color
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    height = int(os.environ.get("FLOW_PICTURE_HEIGHT", "600"))
    box = top.dbbox()
    view.save_image(picture, int(height * box.width() / box.height()), height)
    print(f"PICTURE: wrote {picture}: {macros} macros, {len(clusters)} spare clusters, " + ", ".join(f"{count} {name}" for name, count in counts.items()))


if __name__ == "__main__":
    main()
