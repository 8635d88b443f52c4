#!/usr/bin/env python3
# =============================================================================
# picture_spares.py
# Layout picture of release 1.4 with its spare islands marked
# =============================================================================

"""Draw the routed layout from its GDS without the wires above M1, with a
box round each spare island and spare port buffer of the spare cell list,
one colour a zone. Runs in a Python that has the klayout module."""

import argparse
import csv
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

ZONE_COLOURS = {"c": 0xff2020, "s": 0xff9900, "g": 0x00c8ff, "w": 0x40ff40, "e": 0x40ff40, "port": 0xff40ff}
MARK_LAYER = (250, 0)
KEPT_LAYERS = {(1, 0), (7, 0), (11, 0)}
MACRO_LAYER = (251, 0)


def islands(path):
    boxes = defaultdict(lambda: [1e9, 1e9, -1e9, -1e9])
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(rows):
        key = row["island"] if row["island"] != "port" else "port:" + row["instance"]
        x, y = float(row["x_um"]), float(row["y_um"])
        box = boxes[key]
        box[0], box[1] = min(box[0], x), min(box[1], y)
        box[2], box[3] = max(box[2], x + 1.35), max(box[3], y + 0.27)
    if not boxes:
        sys.exit("FAIL no spare cell in " + path)
    return boxes


def macros(def_path, lef_paths):
    """Boxes of the macros placed in a DEF, from their LEF sizes, in um."""
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    boxes = []
    units = 1000.0
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = float(words[3])
            if len(words) > 8 and words[0] == "-" and words[2] in sizes and "(" in words:
                at = words.index("(")
                x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
                w, h = sizes[words[2]]
                if words[at + 4] in ("R90", "R270", "MX90", "MY90"):
                    w, h = h, w
                boxes.append((x, y, x + w, y + h))
    if not boxes:
        sys.exit("FAIL no macro found in " + def_path)
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pixel", type=float, default=0.1, help="um a pixel")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    marks = {}
    for key, (x0, y0, x1, y1) in islands(arguments.list).items():
        zone = "port" if key.startswith("port:") else key[0]
        if zone not in marks:
            marks[zone] = layout.layer(MARK_LAYER[0], list(ZONE_COLOURS).index(zone) + 1)
        margin = 0.6
        top.shapes(marks[zone]).insert(db.Box(int((x0 - margin) / dbu), int((y0 - margin) / dbu),
                                              int((x1 + margin) / dbu), int((y1 + margin) / dbu)))

    macro_layer = layout.layer(*MACRO_LAYER)
    for x0, y0, x1, y1 in macros(arguments.def_file, arguments.macro_lef):
        top.shapes(macro_layer).insert(db.Box(int(x0 / dbu), int(y0 / dbu), int(x1 / dbu), int(y1 / dbu)))

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.load_layer_props(arguments.lyp)
    view.add_missing_layers()
    for node in view.each_layer():
        source = (node.source_layer, node.source_datatype)
        if source[0] == MARK_LAYER[0]:
            zone = list(ZONE_COLOURS)[source[1] - 1]
            node.fill_color = ZONE_COLOURS[zone]
            node.frame_color = ZONE_COLOURS[zone]
            node.dither_pattern = 0
            node.width = 2
            node.visible = True
        elif source == MACRO_LAYER:
            node.fill_color = 0x808080
            node.frame_color = 0xc0c0c0
            node.dither_pattern = 0
            node.visible = True
        elif source not in KEPT_LAYERS:
            node.visible = False
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    width = int(box.width() / arguments.pixel)
    height = int(box.height() / arguments.pixel)
    view.save_image(arguments.output, width, height)
    print(f"Spare picture: {len(islands(arguments.list))} boxes, {width} x {height} pixels, {arguments.output}")


if __name__ == "__main__":
    main()
