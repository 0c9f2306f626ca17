#==============================================================================
# image.py : picture of the placed lane, cells coloured by group
#==============================================================================

import os
import re

import klayout.db as db
import klayout.lay as lay

kit_lef = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef")
def_file = os.environ["LANE_DEF"]
png_file = os.environ["LANE_PNG"]

#------------------------------------------------------------------------------
# Views
#------------------------------------------------------------------------------

sizes = {}
macro = None
for line in open(kit_lef):
    words = line.split()
    if words[:1] == ["MACRO"]:
        macro = words[1]
    elif words[:1] == ["SIZE"] and macro:
        sizes[macro] = (float(words[1]), float(words[3]))

text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def section(name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
regions = {name: [int(v) for v in box] for name, *box in
           re.findall(r"- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section("REGIONS"))}
blockages = [[int(v) for v in box] for box in
             re.findall(r"RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section("BLOCKAGES"))]
members = {}
for entry in section("GROUPS").split(";"):
    words = entry.split()
    if len(words) > 1 and words[0] == "-":
        group = words[1]
        for word in words[2:]:
            if word == "+":
                break
            members[word] = group
cells = re.findall(r"- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section("COMPONENTS"))
pins = [re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry).groups()
        for entry in section("PINS").split(";")
        if "PLACED" in entry or "FIXED" in entry
        if "USE POWER" not in entry and "USE GROUND" not in entry]

#------------------------------------------------------------------------------
# Layout
#------------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("cfg_lane")
colours = {"u_rep0": 0xd04040, "u_rep1": 0x40a040, "u_rep2": 0x4060d0, "common": 0x909090, "tap": 0xd8d8d8}
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(colours)}
outline = layout.layer(20, 0)
fence = layout.layer(21, 0)
channel = layout.layer(22, 0)
pin = layout.layer(23, 0)

top.shapes(outline).insert(db.Box(*die))
for box in regions.values():
    top.shapes(fence).insert(db.Box(*box))
for box in blockages:
    top.shapes(channel).insert(db.Box(*box))
for name, master, x, y, orient in cells:
    width, height = sizes.get(master, (0.46, 2.72))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    kind = "tap" if "tapvpwrvgnd" in master else members.get(name, "common")
    x, y = int(x), int(y)
    top.shapes(layers[kind]).insert(db.Box(x, y, x + round(width * units), y + round(height * units)))
for x, y in pins:
    x, y = int(x), int(y)
    top.shapes(pin).insert(db.Box(x - 1500, y - 1500, x + 1500, y + 1500))

#------------------------------------------------------------------------------
# Picture
#------------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)


def show(layer, colour, dither, width=1):
    properties = lay.LayerProperties()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


for name, colour in colours.items():
    show(layers[name], colour, 0)
show(channel, 0xe0a000, 2)
show(fence, 0x000000, 1, 2)
show(outline, 0x000000, 1, 2)
show(pin, 0x000000, 0)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1100)
print(f"image: {png_file}, {len(cells)} cells")
