#!/usr/bin/env python3
import argparse
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Cool to hot, one colour a tenth of the scale
COLOURS = [
    "#313695", "#4575b4", "#74add1", "#abd9e9", "#e0f3f8",
    "#fee090", "#fdae61", "#f46d43", "#d73027", "#a50026",
]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes


def read_blocks(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    blocks = {}
    found = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for statement in found.group(1).split(";") if found else []:
        place = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if place and place.group(2) in sizes:
            name, master, x, y, orientation = place.groups()
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = float(x) / units, float(y) / units
            blocks[name] = (x, y, x + width, y + height)
    return blocks


def read_voltages(path):
    points = []
    with open(path, newline="") as table:
        reader = csv.reader(table)
        header = [name.strip().lower() for name in next(reader)]
        columns = {}
        for key in ("x", "y", "voltage"):
            matches = [index for index, name in enumerate(header) if name.startswith(key)]
            if not matches:
                sys.exit(f"ir_map: no column {key} in {path} (header {header})")
            columns[key] = matches[0]
        for row in reader:
            if not row:
                continue
            try:
                points.append((row[0],) + tuple(float(row[columns[key]]) for key in ("x", "y", "voltage")))
            except (ValueError, IndexError):
                sys.exit(f"ir_map: unreadable line in {path}: {row}")
    if not points:
        sys.exit(f"ir_map: no points in {path}")
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", nargs="+", required=True, help="NET=FILE, one CSV of pin voltages a net")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in volts")
    parser.add_argument("--die", type=float, nargs=4, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--limit", type=float, required=True, help="drop limit in percent, the middle of the scale")
    parser.add_argument("--def", dest="def_path", help="layout whose macros are drawn whole, at their pin's drop")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros to draw whole")
    parser.add_argument("--bin", type=float, default=5.0, help="tile size in um")
    parser.add_argument("--title", default="")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1400)
    arguments = parser.parse_args()

    left, bottom, right, top = arguments.die
    blocks = read_blocks(arguments.def_path, read_lef_sizes(arguments.lef)) if arguments.def_path else {}
    scale = 2 * arguments.limit
    die_width = right - left
    die_height = top - bottom
    gap = die_height * 0.12

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("ir_map")
    colour_layers = [layout.layer(index + 1, 0) for index in range(len(COLOURS))]
    outline_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)

    # DROP PER TILE
    # Each tile shows the worst pin in it, and a macro is filled at the drop
    # of its own pin. VDD drops below the supply and VSS rises above ground,
    # and both are given in percent of the supply. The limit falls between
    # the blue and the yellow half of the scale.
    summary = []
    for panel, entry in enumerate(arguments.voltages):
        net, path = entry.split("=", 1)
        points = read_voltages(path)
        ground = net.upper().startswith(("VSS", "GND"))
        offset_y = -panel * (die_height + gap)
        tiles = {}
        worst = 0.0
        for name, x, y, voltage in points:
            drop = voltage if ground else arguments.supply - voltage
            percent = 100.0 * drop / arguments.supply
            worst = max(worst, percent)
            if name in blocks:
                x1, y1, x2, y2 = blocks[name]
                band = min(len(COLOURS) - 1, max(0, int(percent / scale * len(COLOURS))))
                cell.shapes(colour_layers[band]).insert(db.DBox(x1, y1 + offset_y, x2, y2 + offset_y))
                continue
            key = (int((x - left) // arguments.bin), int((y - bottom) // arguments.bin))
            tiles[key] = max(tiles.get(key, 0.0), percent)
        for (column, row), percent in tiles.items():
            band = min(len(COLOURS) - 1, max(0, int(percent / scale * len(COLOURS))))
            x1 = left + column * arguments.bin
            y1 = bottom + row * arguments.bin + offset_y
            cell.shapes(colour_layers[band]).insert(db.DBox(x1, y1, x1 + arguments.bin, y1 + arguments.bin))
        cell.shapes(outline_layer).insert(db.DBox(left, bottom + offset_y, right, top + offset_y))
        label = f"{net}: worst {worst:.2f}% ({1000 * worst * arguments.supply / 100:.1f} mV), {len(points)} pins"
        cell.shapes(text_layer).insert(db.DText(label, db.DTrans(left, top + offset_y + gap * 0.25)))
        summary.append((net, worst))

    # LEGEND
    lowest = -(len(arguments.voltages) - 1) * (die_height + gap) + bottom
    square = die_width / 60
    step = die_width / len(COLOURS)
    for index in range(len(COLOURS)):
        x = left + index * step
        y = lowest - 3 * square
        cell.shapes(colour_layers[index]).insert(db.DBox(x, y, x + square, y + square))
        low = scale * index / len(COLOURS)
        high = scale * (index + 1) / len(COLOURS)
        text = f"{low:.2f} to {high:.2f}%" if index < len(COLOURS) - 1 else f"{low:.2f}% and over"
        cell.shapes(text_layer).insert(db.DText(text, db.DTrans(x + 1.5 * square, y)))
    if arguments.title:
        cell.shapes(text_layer).insert(db.DText(arguments.title, db.DTrans(left, lowest - 7 * square)))

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()

    def show(layer_index, fill, frame, solid=True, width=1):
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer_index)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = int(fill.lstrip("#"), 16)
        properties.frame_color = int(frame.lstrip("#"), 16)
        properties.dither_pattern = 0 if solid else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    for band, layer_index in enumerate(colour_layers):
        show(layer_index, COLOURS[band], COLOURS[band])
    show(outline_layer, "#ffffff", "#000000", solid=False, width=2)
    show(text_layer, "#000000", "#000000")
    view.max_hier()
    view.zoom_fit()
    bounds = cell.dbbox()
    height = int(arguments.width * bounds.height() / bounds.width()) + 20
    view.save_image(arguments.png, arguments.width, height)
    for net, worst in summary:
        print(f"ir_map: {net} worst drop {worst:.3f}%")


if __name__ == "__main__":
    main()
