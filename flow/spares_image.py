#!/usr/bin/env python3
"""Spare groups by kind and clock domain."""
import argparse
import hashlib
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the core, the SRAMs and the spare groups of a DEF, each group "
                                             "framed in the colour of its kind and labelled with its clock domain.")
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("caption")
parser.add_argument("--groups", required=True, help="spare report of the placement stage, with each group's kind and domain")
parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' sizes, repeated")
parser.add_argument("--used", help="spare report of a metal fix, whose used cells are marked")
parser.add_argument("--width", type=int, default=1600)
arguments = parser.parse_args()

# Read the cell sizes
sizes = {}
for path in arguments.lef:
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None

# Read each group's kind and domain
kinds = {}
with open(arguments.groups) as report:
    header = report.readline().rstrip("\n").split("\t")
    if header[:7] != ["instance", "master", "x", "y", "group", "kind", "domain"]:
        raise SystemExit(f"spares_image: {arguments.groups} is not a spare report")
    for line in report:
        fields = line.rstrip("\n").split("\t")
        kinds[fields[4].removeprefix("spare_")] = (fields[5], fields[6])

# Read the cells that a metal fix used, by group and cell name
used = set()
if arguments.used:
    with open(arguments.used) as report:
        if report.readline().rstrip("\n").split("\t")[:2] != ["group", "used"]:
            raise SystemExit(f"spares_image: {arguments.used} is no report of used spares")
        for line in report:
            fields = line.rstrip("\n").split("\t")
            used.update(f"{fields[0]}_{cell}" for cell in fields[1].split(",") if cell)
    if not used:
        raise SystemExit(f"spares_image: {arguments.used} names no used spare")

# Read the outline, the rows and the placed components
with open(arguments.def_file, "rb") as source:
    digest = hashlib.sha256(source.read()).hexdigest()
units = 1000.0
die = None
core = None
components = []
in_components = False
with open(arguments.def_file) as source:
    for line in source:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif line.startswith("ROW "):
            words = line.split()
            if words[2] not in sizes:
                raise SystemExit(f"spares_image: no size for site {words[2]} in the LEF files")
            site = sizes[words[2]]
            x, y = float(words[3]) / units, float(words[4]) / units
            count_x, step_x = int(words[7]), float(words[11]) / units
            box = (x, y, x + count_x * step_x, y + site[1])
            core = box if core is None else (min(core[0], box[0]), min(core[1], box[1]),
                                             max(core[2], box[2]), max(core[3], box[3]))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            found = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             line)
            if found:
                name, master, x, y, orient = found.groups()
                if master not in sizes:
                    raise SystemExit(f"spares_image: no size for {master} in the LEF files")
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = float(x) / units, float(y) / units
                components.append((name, master, (x, y, x + width, y + height)))
if die is None or core is None or not components:
    raise SystemExit(f"spares_image: no outline, rows or placed components in {arguments.def_file}")

# Sort the components into SRAMs, logic and spare groups
macros = []
logic = []
groups = {}
used_boxes = []
for name, master, box in components:
    if name in used:
        used_boxes.append(box)
    if name.startswith("spare_"):
        group = re.match(r"spare_(g\d+)_", name)
        if not group:
            raise SystemExit(f"spares_image: spare {name} names no group")
        groups.setdefault(group.group(1), []).append(box)
    elif master.startswith("sky130_sram_"):
        macros.append((name, box))
    elif not re.search(r"__(fill|decap|tapvpwrvgnd)_", master):
        logic.append(box)
if not groups:
    raise SystemExit(f"spares_image: no spare cells in {arguments.def_file}")
if len(used_boxes) != len(used):
    raise SystemExit(f"spares_image: {len(used)} used spares in the report, {len(used_boxes)} of them in the DEF")
unknown = sorted(set(groups) - set(kinds))
if unknown:
    raise SystemExit(f"spares_image: groups {' '.join(unknown)} are missing from {arguments.groups}")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
logic_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
spare_layer = layout.layer(3, 0)
kind_layers = {"channel": layout.layer(4, 0), "read data": layout.layer(7, 0), "output": layout.layer(8, 0),
               "input": layout.layer(9, 0)}
used_layer = layout.layer(10, 0)
outline_layer = layout.layer(5, 0)
text_layer = layout.layer(6, 0)
generator = db.TextGenerator.default_generator()


def frame(box, thickness):
    outer = db.Region(db.DBox(*box).to_itype(layout.dbu))
    inner = db.Region(db.DBox(box[0] + thickness, box[1] + thickness, box[2] - thickness, box[3] - thickness)
                      .to_itype(layout.dbu))
    return outer - inner


def label(text, x, y, height):
    region = generator.text(text, layout.dbu, height)
    top.shapes(text_layer).insert(region.moved(db.Point(round(x / layout.dbu), round(y / layout.dbu))))


# Draw the logic faintly, the SRAMs with their names, and the outlines
for box in logic:
    top.shapes(logic_layer).insert(db.DBox(*box))
for name, box in macros:
    top.shapes(macro_layer).insert(db.DBox(*box))
    label(name.split(".")[-2].removeprefix("u_"), box[0] + 25, (box[1] + box[3]) / 2 - 15, 40)
top.shapes(outline_layer).insert(frame(die, 2))
top.shapes(outline_layer).insert(frame(core, 2))

# Draw each spare cell, and a frame round each group with its name
margin = 12
label_boxes = []
for group, boxes in sorted(groups.items()):
    for box in boxes:
        top.shapes(spare_layer).insert(db.DBox(*box))
    extent = (min(b[0] for b in boxes) - margin, min(b[1] for b in boxes) - margin,
              max(b[2] for b in boxes) + margin, max(b[3] for b in boxes) + margin)
    kind, domain = kinds[group]
    if kind not in kind_layers:
        raise SystemExit(f"spares_image: group {group} is of unknown kind {kind}")
    top.shapes(kind_layers[kind]).insert(frame(extent, 4))
    # Put a label below its frame where it would run into one already drawn above
    text_box = (extent[0], extent[3] + 6, extent[0] + 13 * len(f"{group} {domain}"), extent[3] + 26)
    if any(text_box[0] < other[2] and other[0] < text_box[2] and text_box[1] < other[3] and other[1] < text_box[3]
           for other in label_boxes):
        text_box = (text_box[0], extent[1] - 26, text_box[2], extent[1] - 6)
    label_boxes.append(text_box)
    label(f"{group} {domain}", text_box[0], text_box[1], 20)

# Ring each used spare, since a cell is a few pixels wide
for box in used_boxes:
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    top.shapes(used_layer).insert(frame((centre_x - 22, centre_y - 22, centre_x + 22, centre_y + 22), 5))

# Put the legend right of the die and the caption below it
legend_x = die[2] + 160
cells = sum(len(boxes) for boxes in groups.values())
def count(kind):
    return sum(1 for group in groups if kinds[group][0] == kind)


entries = [(spare_layer, f"spare cells ({cells})")]
if used_boxes:
    entries.append((used_layer, f"used by the metal fix ({len(used_boxes)})"))
entries += [(layer, f"{kind} groups ({count(kind)})") for kind, layer in kind_layers.items()]
entries += [
    (macro_layer, f"SRAMs ({len(macros)})"),
    (logic_layer, f"other cells ({len(logic)})"),
]
y = die[3] - 40
for layer, text in entries:
    top.shapes(layer).insert(db.DBox(legend_x, y - 36, legend_x + 44, y + 8))
    label(text, legend_x + 64, y - 30, 34)
    y -= 70
label("taps and fillers not drawn", legend_x, y - 30, 30)
label("each group labelled with its clock port", legend_x, y - 80, 30)
label(arguments.caption, die[0], die[1] - 70, 34)
label(f"from {arguments.def_file.split('/')[-1]}, SHA-256 {digest[:16]}", die[0], die[1] - 120, 30)
view_box = db.DBox(die[0] - 20, die[1] - 150, legend_x + 900, die[3] + 20)

# Render on a dark ground
view = lay.LayoutView()
view.set_config("background-color", "#181818")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
colours = [(logic_layer, 0x3C4A5A), (macro_layer, 0x707070), (outline_layer, 0x909090),
           (kind_layers["channel"], 0xFFD23F), (kind_layers["read data"], 0x4CD964), (kind_layers["output"], 0x5AC8FA),
           (kind_layers["input"], 0xFF9500), (spare_layer, 0xFF3B30), (used_layer, 0xFF2DFF), (text_layer, 0xFFFFFF)]
for layer, colour in colours:
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
height = round(arguments.width * view_box.height() / view_box.width())
view.save_image_with_options(arguments.png, arguments.width, height, 0, 1, 0, view_box, False)
print(f"spares_image: {cells} spare cells in {len(groups)} groups, {len(macros)} SRAMs, "
      f"{len(logic)} other cells, {arguments.width}x{height} written to {arguments.png}")
