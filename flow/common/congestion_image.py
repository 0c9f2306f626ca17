#==============================================================================
# congestion_image.py : picture of the gcell values from congestion_image.tcl
#==============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

data_file, png_file = sys.argv[1:3]

#------------------------------------------------------------------------------
# Gcell values
#------------------------------------------------------------------------------

fields = {}
fences = []
gcells = []
for number, line in enumerate(open(data_file), 1):
    key, _, rest = line.rstrip("\n").partition(" ")
    if key == "gcell":
        gcells.append([None if value == "-" else float(value) for value in rest.split()])
    elif key == "fence":
        name, *box = rest.split()
        fences.append((name, [float(value) for value in box]))
    elif key in ("layers", "die", "measure", "title", "origin", "summary"):
        fields[key] = rest
    else:
        sys.exit(f"congestion_image.py: {data_file}:{number}: unknown line '{key}'")

missing = {"die", "measure", "title", "origin", "summary"} - fields.keys()
if missing or not gcells:
    sys.exit(f"congestion_image.py: {data_file} lacks {', '.join(sorted(missing)) or 'gcells'}")
die = [float(value) for value in fields["die"].split()]
column = {"worst": 4, "summed": 5}[fields["measure"]]

#------------------------------------------------------------------------------
# Colour scale
#------------------------------------------------------------------------------

# Ten steps of 10% up to full, one colour for a gcell in which any layer
# is over its capacity, whatever the measure drawn, and one for a gcell
# without a value.
colours = [0x313695, 0x4575b4, 0x74add1, 0xabd9e9, 0xe0f3f8,
           0xffffbf, 0xfee090, 0xfdae61, 0xf46d43, 0xd73027, 0xff00ff, 0xa0a0a0]
names = [f"{10 * index} to {10 * index + 10} %" for index in range(10)] + ["a layer over capacity", "no value"]


def step(gcell):
    if gcell[6] > 0:
        return 10
    if gcell[column] is None:
        return 11
    return min(int(gcell[column] // 10), 9)


#------------------------------------------------------------------------------
# Layout
#------------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
steps = [layout.layer(index + 1, 0) for index in range(len(colours))]
outline = layout.layer(20, 0)
fence = layout.layer(21, 0)
label = layout.layer(22, 0)

for gcell in gcells:
    top.shapes(steps[step(gcell)]).insert(db.DBox(*gcell[:4]))
top.shapes(outline).insert(db.DBox(*die))
for name, box in fences:
    top.shapes(fence).insert(db.DBox(*box))
    name_text = db.DText(name, box[0] + 2.0, box[3] - 2.0)
    name_text.valign = db.VAlign.VAlignTop
    top.shapes(label).insert(name_text)

width = die[2] - die[0]
height = die[3] - die[1]
bar_left = die[2] + 0.05 * width
bar_right = bar_left + 0.04 * width
bar_step = height / len(colours)
for index, layer in enumerate(steps):
    bottom = die[1] + index * bar_step
    top.shapes(layer).insert(db.DBox(bar_left, bottom, bar_right, bottom + bar_step))
    top.shapes(outline).insert(db.DBox(bar_left, bottom, bar_right, bottom + bar_step))
    top.shapes(label).insert(db.DText(names[index], bar_right + 0.01 * width, bottom + 0.4 * bar_step))

notes = [fields["title"], fields["origin"], fields["summary"],
         "usage counts wires and the tracks lost to blockages and layer adjustment, against every track"]
line_gap = 0.035 * height
for index, note in enumerate(notes):
    top.shapes(label).insert(db.DText(note, die[0], die[3] + (len(notes) + 0.2 - index) * line_gap))

#------------------------------------------------------------------------------
# Picture
#------------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)


def show(layer, colour, dither, line_width=1):
    properties = lay.LayerProperties()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)


for layer, colour in zip(steps, colours):
    show(layer, colour, 0)
show(outline, 0x000000, 1, 1)
show(fence, 0x000000, 1, 3)
show(label, 0x000000, 1)
view.max_hier()
view.zoom_box(db.DBox(die[0] - 0.02 * width, die[1] - 0.03 * height, die[2] + 0.25 * width, die[3] + 0.20 * height))
view.save_image(png_file, 1600, 1100)
print(f"congestion_image.py: {png_file}, {len(gcells)} gcells")
