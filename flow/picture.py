#!/usr/bin/env python3
import argparse
import re

import klayout.db as db
import klayout.lay as lay

COLOURS = [
    "#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#42d4f4", "#f032e6", "#bfef45",
    "#fabed4", "#469990", "#dcbeff", "#9a6324", "#fffac8", "#800000", "#aaffc3", "#808000",
]
MACRO_COLOUR = "#c8c8c8"
PIN_COLOUR = "#000000"
OTHER_COLOUR = "#9c9c9c"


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


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return found.group(1) if found else ""


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = []
    for statement in section(text, "COMPONENTS").split(";"):
        found = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if found:
            name, master, x, y, orientation = found.groups()
            components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orientation))
    pins = []
    for statement in section(text, "PINS").split(";"):
        if "+ SPECIAL" in statement or "+ USE POWER" in statement or "+ USE GROUND" in statement:
            continue
        layer = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if layer and place:
            x1, y1, x2, y2 = (float(value) / units for value in layer.groups())
            x, y = (float(value) / units for value in place.groups())
            pins.append((x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2)))
    return die, components, pins


def unit_of(name, depth):
    parts = re.sub(r"\[[^\]]*\]", "", name).split(".")
    if len(parts) == 1:
        return None
    return ".".join(parts[:-1][:depth.get(parts[0], 1)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--split", action="append", default=[], help="module whose own units get colours of their own")
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    die, components, pins = read_def(arguments.def_file)
    depth = {name: 2 for name in arguments.split}
    left, bottom, right, top = die
    die_width = right - left

    # UNITS
    # Units by cell area, largest first, each with a colour of its own.
    areas = {}
    for name, master, x, y, orientation in components:
        if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        unit = unit_of(name, depth)
        width, height = sizes[master]
        if height > 10:
            continue
        areas[unit] = areas.get(unit, 0.0) + width * height
    ranked = [unit for unit in sorted(areas, key=areas.get, reverse=True) if unit is not None]
    coloured = ranked[: len(COLOURS)]

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("picture")
    layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(coloured)}
    other_layer = layout.layer(100, 0)
    macro_layer = layout.layer(101, 0)
    pin_layer = layout.layer(102, 0)
    outline_layer = layout.layer(103, 0)
    text_layer = layout.layer(104, 0)

    def box(x1, y1, x2, y2):
        return db.DBox(x1, y1, x2, y2)

    # CELLS AND MACROS
    cell.shapes(outline_layer).insert(box(left, bottom, right, top))
    for name, master, x, y, orientation in components:
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if height > 10:
            cell.shapes(macro_layer).insert(box(x, y, x + width, y + height))
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        layer = layers.get(unit_of(name, depth), other_layer)
        cell.shapes(layer).insert(box(x, y, x + width, y + height))

    # PINS
    # Drawn larger than they are, so that a pin is visible at this scale.
    grow = 2 * die_width / arguments.width
    for x1, y1, x2, y2 in pins:
        cell.shapes(pin_layer).insert(box(x1 - grow, y1 - grow, x2 + grow, y2 + grow))

    # LEGEND
    columns = 4
    step = die_width / columns
    square = die_width / 90
    legend = [(unit, COLOURS[index]) for index, unit in enumerate(coloured)]
    legend += [("other cells", OTHER_COLOUR), ("macros", MACRO_COLOUR)]
    legend_layers = {}
    for index, (label, colour) in enumerate(legend):
        row, column = divmod(index, columns)
        x = left + column * step
        y = bottom - (row + 1) * 3 * square
        legend_layers.setdefault(colour, layout.layer(200 + len(legend_layers), 0))
        cell.shapes(legend_layers[colour]).insert(box(x, y, x + square, y + square))
        cell.shapes(text_layer).insert(db.DText(label, db.DTrans(x + 1.5 * square, y)))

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

    show(outline_layer, "#ffffff", "#000000", solid=False, width=2)
    show(macro_layer, MACRO_COLOUR, "#404040")
    show(other_layer, OTHER_COLOUR, OTHER_COLOUR)
    for unit, layer_index in layers.items():
        show(layer_index, COLOURS[coloured.index(unit)], COLOURS[coloured.index(unit)])
    for colour, layer_index in legend_layers.items():
        show(layer_index, colour, "#404040")
    show(pin_layer, PIN_COLOUR, PIN_COLOUR)
    show(text_layer, "#000000", "#000000")
    view.max_hier()
    view.zoom_fit()
    bounds = cell.dbbox()
    height = int(arguments.width * bounds.height() / bounds.width()) + 20
    view.save_image(arguments.png, arguments.width, height)
    print(f"picture: {len(components)} instances, {len(pins)} pins, {len(coloured)} units in colour")


if __name__ == "__main__":
    main()
