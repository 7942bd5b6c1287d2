#!/usr/bin/env python3
"""Floorplan picture of one level: outline, macros and placed cells coloured by unit."""

import argparse
import collections
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

UNIT_COLOURS = ("#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf",
                "#bcbd22", "#aec7e8", "#ffbb78", "#98df8a", "#ff9896", "#c5b0d5", "#c49c94", "#9edae5")

CLASS_COLOURS = {
    "clock tree": "#555555",
    "antenna diodes": "#b4b4b4",
    "tap, tie and end cells": "#9a9a9a",
    "no unit": "#dcdcdc",
    "spare cells": "#000000",
    "used spare cells": "#ff0000",
}
BANK_FILL = "#f3f3f3"
RAM_FILL = "#dde5ee"
OUTLINE = "#000000"

# KLayout's fixed font 0 draws about 8 by 13 pixels at any zoom.
CHARACTER_PIXELS = 8
LINE_PIXELS = 14

# A net with more pins than this (reset, scan enable, select lines) says
# little about where a cell belongs, so it is not followed.
NEIGHBOUR_NET_PINS = 12


def fail(message):
    sys.exit(f"floorplan_image: {message}")


def plain(name):
    return name.replace("\\", "")


def spare_of(name):
    """Cluster and role of a spare cell, or None."""
    match = re.match(r"spare_c(\d+)_(\w+)$", plain(name))
    return (int(match.group(1)), match.group(2)) if match else None


def unit_of(name):
    first = re.split(r"[./]", plain(name), maxsplit=1)
    if len(first) < 2:
        return None
    return re.sub(r"\[.*$", "", first[0])


def read_boxes(path):
    design = None
    die = None
    nets = {}
    macros = []
    cells = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    if not lines or lines[-1] != "end":
        fail(f"{path}: no end line, so the dump is incomplete")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "design" and len(fields) == 2:
                design = fields[1]
            elif kind == "die" and len(fields) == 5:
                die = tuple(float(value) for value in fields[1:5])
            elif kind == "net" and len(fields) == 5:
                nets[int(fields[1])] = {"type": fields[2], "pins": int(fields[3]), "name": fields[4]}
            elif kind == "macro" and len(fields) == 8:
                macros.append({"name": fields[1], "master": fields[2], "orientation": fields[3],
                               "box": tuple(float(value) for value in fields[4:8])})
            elif kind == "cell" and len(fields) == 9:
                pins = []
                for pin in filter(None, fields[8].split(",")):
                    direction, net = pin.split(":")
                    pins.append((direction, int(net)))
                cells.append({"name": fields[1], "master": fields[2], "type": fields[3],
                              "box": tuple(float(value) for value in fields[4:8]), "pins": pins})
            else:
                raise ValueError(kind)
        except ValueError:
            fail(f"{path}:{number}: cannot parse: {line.strip()[:80]}")
    if design is None or die is None:
        fail(f"{path}: no design or die line")
    if not cells:
        fail(f"{path}: no placed cells")
    for cell in cells:
        for direction, net in cell["pins"]:
            if net not in nets:
                fail(f"{path}: cell {cell['name']} names net {net}, which is not listed")
    return design, die, nets, macros, cells


def is_clock_tree(cell, nets):
    # Buffers, inverters, delay cells and dummy loads of the tree: one input,
    # on a clock net, and nothing but clock nets driven. Clock gates have more
    # inputs and stay with their unit.
    inputs = [net for direction, net in cell["pins"] if direction == "INPUT"]
    outputs = [net for direction, net in cell["pins"] if direction != "INPUT"]
    return (len(inputs) == 1 and nets[inputs[0]]["type"] == "CLOCK"
            and all(nets[net]["type"] == "CLOCK" for net in outputs))


def classify(cells, nets):
    counts = collections.Counter()

    # A spare is used once one of its inputs leaves its own cluster's tie nets.
    tie_nets = collections.defaultdict(set)
    for cell in cells:
        spare = spare_of(cell["name"])
        if spare and spare[1].startswith("tie"):
            tie_nets[spare[0]].update(net for direction, net in cell["pins"] if direction == "OUTPUT")

    for cell in cells:
        cell["unit"] = None
        spare = spare_of(cell["name"])
        if spare:
            used = any(direction == "INPUT" and net not in tie_nets[spare[0]] for direction, net in cell["pins"])
            cell["class"] = "used spare cells" if used else "spare cells"
        elif cell["type"] == "CORE_ANTENNACELL":
            cell["class"] = "antenna diodes"
        elif cell["type"] != "CORE":
            cell["class"] = "tap, tie and end cells"
        elif is_clock_tree(cell, nets):
            cell["class"] = "clock tree"
        else:
            cell["class"] = "unit"
            cell["unit"] = unit_of(cell["name"])
            if cell["unit"]:
                counts["named"] += 1
                continue
            for direction, net in cell["pins"]:
                if direction == "OUTPUT" and unit_of(nets[net]["name"]):
                    cell["unit"] = unit_of(nets[net]["name"])
                    counts["by output net"] += 1
                    break

    # Unnamed cells take the most common unit among their neighbours, one
    # netlist step at a time, so each gets the unit of its nearest named cells.
    members = collections.defaultdict(list)
    for index, cell in enumerate(cells):
        if cell["class"] == "unit":
            for direction, net in cell["pins"]:
                if nets[net]["type"] == "SIGNAL" and nets[net]["pins"] <= NEIGHBOUR_NET_PINS:
                    members[net].append(index)
    open_cells = [index for index, cell in enumerate(cells) if cell["class"] == "unit" and not cell["unit"]]
    steps = 0
    while open_cells:
        found = {}
        for index in open_cells:
            votes = collections.Counter()
            for direction, net in cells[index]["pins"]:
                for neighbour in members.get(net, ()):
                    if cells[neighbour]["unit"]:
                        votes[cells[neighbour]["unit"]] += 1
            if votes:
                found[index] = min(votes, key=lambda unit: (-votes[unit], unit))
        if not found:
            break
        steps += 1
        for index, unit in found.items():
            cells[index]["unit"] = unit
        counts["by neighbours"] += len(found)
        open_cells = [index for index in open_cells if index not in found]
    for index in open_cells:
        cells[index]["class"] = "no unit"
    counts["no unit"] = len(open_cells)
    return counts, steps


def wrap_name(name, characters):
    # Long macro names are broken after a hierarchy separator to fit the box.
    lines = [""]
    for part in re.split(r"(?<=\.)|(?= \()", name):
        if lines[-1] and len(lines[-1] + part) > characters:
            lines.append(part)
        else:
            lines[-1] += part
    return lines


def bar_length(limit):
    return max(step * 10 ** power for step in (1, 2, 5) for power in range(7) if step * 10 ** power <= limit)


def add_png_text(path, texts):
    # The picture names its generator in tEXt chunks placed after the header.
    with open(path, "rb") as picture:
        data = picture.read()
    header_end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    chunks = b""
    for key, value in texts.items():
        body = b"tEXt" + key.encode("latin-1") + b"\0" + value.encode("latin-1")
        chunks += struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
    with open(path, "wb") as picture:
        picture.write(data[:header_end] + chunks + data[header_end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("image")
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    design, die, nets, macros, cells = read_boxes(arguments.boxes)
    counts, steps = classify(cells, nets)

    # Scale in pixels per micron
    die_width = die[2] - die[0]
    margin = 0.02 * die_width
    scale = arguments.width / (die_width + 2 * margin)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(design)
    layers = []

    def layer(fill, hollow=False, frame_width=1):
        index = layout.layer(len(layers) + 1, 0)
        layers.append((index, fill, hollow, frame_width))
        return index

    def add_box(index, box):
        top.shapes(index).insert(db.DBox(*box))

    def add_text(text, x, y, centred):
        label = db.DText(text, db.DTrans(db.DVector(x, y)))
        if centred:
            label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(label)

    bank_layer = layer(BANK_FILL)
    ram_layer = layer(RAM_FILL)
    # The strongest colours go to the largest units.
    sizes = collections.Counter(cell["unit"] for cell in cells if cell["class"] == "unit")
    if len(sizes) > len(UNIT_COLOURS):
        fail(f"{len(sizes)} units, colours for {len(UNIT_COLOURS)}")
    by_size = sorted(sizes, key=lambda unit: (-sizes[unit], unit))
    unit_layers = {unit: layer(colour) for unit, colour in zip(by_size, UNIT_COLOURS)}
    units = sorted(sizes)
    present = [name for name in CLASS_COLOURS if any(cell["class"] == name for cell in cells)]
    class_layers = {name: layer(CLASS_COLOURS[name]) for name in present}
    outline_layer = layer(OUTLINE, hollow=True, frame_width=2)
    # With no frame, KLayout does not mark each text's origin with a dot.
    text_layer = layer(OUTLINE, frame_width=0)

    # Macros, then cells, with the spare cells drawn last so they show
    for macro in macros:
        add_box(ram_layer if macro["master"].startswith("RM_") else bank_layer, macro["box"])
    for cell in cells:
        if cell["class"] == "unit":
            add_box(unit_layers[cell["unit"]], cell["box"])
    # A spare cell is drawn at least 3 pixels wide, and a used one 6, so that they show at this scale.
    for name in present:
        least = {"spare cells": 3, "used spare cells": 6}.get(name, 0) / scale
        for cell in cells:
            if cell["class"] != name:
                continue
            x0, y0, x1, y1 = cell["box"]
            if least:
                x0, x1 = min(x0, (x0 + x1 - least) / 2), max(x1, (x0 + x1 + least) / 2)
                y0, y1 = min(y0, (y0 + y1 - least) / 2), max(y1, (y0 + y1 + least) / 2)
            add_box(class_layers[name], (x0, y0, x1, y1))

    # Outlines and macro names
    add_box(outline_layer, die)
    line = LINE_PIXELS / scale
    for macro in macros:
        add_box(outline_layer, macro["box"])
        x0, y0, x1, y1 = macro["box"]
        characters = int(0.9 * (x1 - x0) * scale / CHARACTER_PIXELS)
        lines = wrap_name(f"{plain(macro['name'])} ({macro['orientation']})", characters)
        for row, text in enumerate(lines):
            add_text(text, (x0 + x1) / 2, (y0 + y1) / 2 + ((len(lines) - 1) / 2 - row) * line, True)

    # Legend below the outline
    entries = [(unit_layers[unit], unit) for unit in units]
    entries += [(class_layers[name], name) for name in present]
    swatch = 0.75 * line
    column_width = (max(len(text) for _, text in entries) * CHARACTER_PIXELS + 30) / scale
    columns = max(1, int(die_width // column_width))
    rows = -(-len(entries) // columns)
    row_pitch = 1.5 * line
    first_row = die[1] - 1.2 * line
    for position, (index, text) in enumerate(entries):
        x = die[0] + (position % columns) * column_width
        y = first_row - (position // columns) * row_pitch
        add_box(index, (x, y - swatch / 2, x + swatch, y + swatch / 2))
        add_text(text, x + swatch + 6 / scale, y, False)

    # Scale bar as the last row
    bar = bar_length(die_width / 5)
    bar_y = first_row - rows * row_pitch
    add_box(text_layer, (die[0], bar_y - 1.5 / scale, die[0] + bar, bar_y + 1.5 / scale))
    add_text(f"{bar} um", die[0] + bar + 6 / scale, bar_y, False)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-color", OUTLINE)
    view.set_config("text-font", "0")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for index, fill, hollow, frame_width in layers:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(fill[1:], 16)
        properties.dither_pattern = 1 if hollow else 0
        properties.width = frame_width
        view.insert_layer(view.end_layers(), properties)

    area = db.DBox(die[0] - margin, bar_y - line, die[2] + margin, die[3] + margin)
    height = round(area.height() * scale)
    view.save_image_with_options(arguments.image, arguments.width, height, 0, 2, 0, area, False)
    add_png_text(arguments.image, {"Title": f"{design} floorplan",
                                   "Software": "generated by release/1.3/scripts/floorplan_image.py (make images)"})

    placed = sum(1 for cell in cells if cell["class"] == "unit")
    print(f"{design}: {len(macros)} macros, {len(cells)} cells, {len(units)} units; "
          f"unit by name {counts['named']}, by output net {counts['by output net']}, "
          f"by neighbours {counts['by neighbours']} in {steps} steps, none {counts['no unit']}; "
          + ", ".join(f"{name} {sum(1 for cell in cells if cell['class'] == name)}" for name in present)
          + f"; unit cells {placed}")


if __name__ == "__main__":
    main()
