import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, image, *lefs = sys.argv[1:]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"
config.produce_labels = False
config.produce_lef_labels = False

# drawn in this order, the last on top: macros and partitions, cells, pins; the power grid and the wires
# are left out, since at page size they hide the placement
styles = {
    "MACROS": (0xff5060a0, 5, 2),
    "CELLS": (0xff909090, 0, 0),
    "PINS": (0xffe02020, 0, 1),
}

# a pin is drawn as a bar into the die, long enough to show at page size
PIN_BAR_UM = 6.0
PIN_BAR_WIDTH_UM = 0.3

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.clear_layers()
layout = view.cellview(0).layout()

# boxes for the placed instances from the LEF sizes, since the cells are read without their drawing
sizes = {}
for lef in lefs:
    with open(lef) as handle:
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.M | re.S):
            sizes[name] = db.DBox(0, 0, float(width), float(height))
top = layout.top_cell()
cells = layout.layer(db.LayerInfo(240, 0, "CELLS"))
macros = layout.layer(db.LayerInfo(241, 0, "MACROS"))
with open(definition) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S).group(0)
placed = re.finditer(r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components)
for name, x, y, orient in (match.groups() for match in placed):
    if name not in sizes or name.startswith(("TAPCELL", "FILLER")):
        continue
    width, height = sizes[name].width(), sizes[name].height()
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = int(x) / units, int(y) / units
    layer = macros if name.startswith(("fake", "pud_")) else cells
    top.shapes(layer).insert(db.DBox(left, bottom, left + width, bottom + height))

pins = layout.layer(db.LayerInfo(242, 0, "PINS"))
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
die_left, die_bottom, die_right, die_top = (int(value) / units for value in die.groups())
section = re.search(r"^PINS.*?^END PINS", text, re.M | re.S)
entries = re.split(r"^\s*- ", section.group(0), flags=re.M)[1:] if section else []
signal_pins = [entry for entry in entries if "+ SPECIAL" not in entry]
for x, y in (re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry).groups() for entry in signal_pins):
    x, y = int(x) / units, int(y) / units
    half = PIN_BAR_WIDTH_UM / 2
    edges = {"west": x - die_left, "east": die_right - x, "south": y - die_bottom, "north": die_top - y}
    edge = min(edges, key=edges.get)
    if edge == "west":
        bar = db.DBox(die_left, y - half, die_left + PIN_BAR_UM, y + half)
    elif edge == "east":
        bar = db.DBox(die_right - PIN_BAR_UM, y - half, die_right, y + half)
    elif edge == "south":
        bar = db.DBox(x - half, die_bottom, x + half, die_bottom + PIN_BAR_UM)
    else:
        bar = db.DBox(x - half, die_top - PIN_BAR_UM, x + half, die_top)
    top.shapes(pins).insert(bar)

# the die outline, so that the picture shows the block's edge
outline = layout.layer(db.LayerInfo(243, 0, "DIE"))
top.shapes(outline).insert(db.DBox(die_left, die_bottom, die_right, die_top))
styles = {"DIE": (0xff202020, 1, 1), **styles}

indexes = {layout.get_info(index).name: index for index in layout.layer_indexes()}
for name, (color, pattern, width) in styles.items():
    if name not in indexes:
        continue
    info = layout.get_info(indexes[name])
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()
box = layout.top_cell().dbbox()
height = 1200
view.save_image(image, int(height * box.width() / box.height()), height)
