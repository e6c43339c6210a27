#!/usr/bin/env python3
"""Placement picture by unit."""
import sys

import klayout.db as db
import klayout.lay as lay

cells_table, png, caption = sys.argv[1], sys.argv[2], sys.argv[3]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1200

units = [
    ("u_line_window", 0x4E79A7),
    ("u_demosaic", 0xF28E2B),
    ("u_moire_detector", 0xE15759),
    ("u_color_convert", 0x76B7B2),
    ("u_luma_pyramid", 0x59A14F),
    ("u_channel_delay", 0xEDC948),
    ("u_reconstruction", 0xB07AA1),
    ("u_register_file", 0xFF9DA7),
    ("u_frame_control", 0x9C755F),
    ("top", 0xD4D4D4),
]
neutral = [
    ("clock", 0x6B6B6B, "clock tree and gates"),
    ("tree", 0x8C8C8C, "scan enable and reset buffers"),
    ("none", 0xFFFFFF, "no unit found"),
]
white = 0xFFFFFF

# Read the cell table
die = None
source = ""
rows = []
with open(cells_table) as table:
    for line in table:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "#die":
            die = [float(value) for value in fields[1:5]]
        elif fields[0] == "#source":
            source = fields[1]
        elif fields[0] != "instance":
            rows.append(fields)
if die is None or not rows:
    sys.exit(f"unit_image: no die or no cells in {cells_table}")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layer_of = {}
for index, (name, _) in enumerate(units + [(name, colour) for name, colour, _ in neutral]):
    layer_of[name] = layout.layer(index + 1, 0)
    layer_of["macro_" + name] = layout.layer(index + 1, 1)
text_layer = layout.layer(100, 0)
die_layer = layout.layer(101, 0)


def box(x1, y1, x2, y2):
    return db.DBox(x1, y1, x2, y2)


generator = db.TextGenerator.default_generator()


def label(text, x, y, height):
    region = generator.text(text, layout.dbu, height)
    top.shapes(text_layer).insert(region.moved(db.Point(round(x / layout.dbu), round(y / layout.dbu))))


# Draw the cells, and the SRAMs as outlines with their names
counts = {}
for name, master, kind, unit, ring, x1, y1, x2, y2 in rows:
    x1, y1, x2, y2 = float(x1), float(y1), float(x2), float(y2)
    if kind == "macro":
        ring_region = db.Region(box(x1, y1, x2, y2).to_itype(layout.dbu)) - db.Region(
            box(x1 + 8, y1 + 8, x2 - 8, y2 - 8).to_itype(layout.dbu))
        top.shapes(layer_of["macro_" + unit]).insert(ring_region)
        short = name.split(".")[1].removeprefix("u_")
        label(short, x1 + 25, (y1 + y2) / 2 + 10, 42)
        label(unit.removeprefix("u_"), x1 + 25, (y1 + y2) / 2 - 50, 30)
        continue
    if unit not in layer_of:
        sys.exit(f"unit_image: cell {name} has unknown unit {unit}")
    top.shapes(layer_of[unit]).insert(box(x1, y1, x2, y2))
    counts[unit] = counts.get(unit, 0) + 1
top.shapes(die_layer).insert(db.Region(box(*die).to_itype(layout.dbu)) - db.Region(
    box(die[0] + 3, die[1] + 3, die[2] - 3, die[3] - 3).to_itype(layout.dbu)))

# Put the legend right of the die and the caption below it
legend_x = die[2] + 60
entry = 70
y = die[3] - 40
for name, colour in units:
    top.shapes(layer_of[name]).insert(box(legend_x, y - 36, legend_x + 44, y + 8))
    label(f"{name} ({counts.get(name, 0)})", legend_x + 64, y - 30, 34)
    y -= entry
for name, colour, text in neutral:
    if name not in counts:
        continue
    top.shapes(layer_of[name]).insert(box(legend_x, y - 36, legend_x + 44, y + 8))
    label(f"{text} ({counts.get(name, 0)})", legend_x + 64, y - 30, 34)
    y -= entry
label("SRAM outline in its unit's colour", legend_x, y - 30, 30)
label("taps and fillers not drawn", legend_x, y - 30 - entry, 30)
label(caption, die[0], die[1] - 70, 34)
label(f"from {source}", die[0], die[1] - 120, 30)
extent = box(die[0] - 20, die[1] - 150, legend_x + 900, die[3] + 20)

# Render with each unit's own colour on a dark ground
view = lay.LayoutView()
view.set_config("background-color", "#181818")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def show(layer, colour):
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)


for name, colour in units + [(name, colour) for name, colour, _ in neutral]:
    show(layer_of[name], colour)
    show(layer_of["macro_" + name], colour)
show(die_layer, 0x909090)
show(text_layer, white)
view.max_hier()
height = round(width * extent.height() / extent.width())
view.save_image_with_options(png, width, height, 0, 1, 0, extent, False)
print(f"unit_image: {sum(counts.values())} cells of {len(counts)} groups drawn, {width}x{height} written to {png}")
