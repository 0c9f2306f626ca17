#==============================================================================
# image.py : picture of the placed top
#==============================================================================
# klayout -zz -r flow/upland_cfg/image.py -rd def_path=DEF -rd lef_paths=LEF,LEF -rd png_path=PNG
# optional: -rd png_width=W -rd png_height=H (default 1600 x 2000)

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_paths.split(",")
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cell outlines, macro bodies, blockages and pins are drawn, wires and the
# power grid are not.
styles = {
    (15, 0): (0x1f3f8f, 0x1f3f8f),
    (12, 3): (0xc8ccd4, 0x808890),
    (16, 0): (0xf0d8a0, 0xd0a040),
    (8, 2): (0xd02020, 0xd02020),
    (10, 2): (0xd02020, 0xd02020),
}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    style = styles.get((node.source_layer, node.source_datatype))
    node.visible = style is not None
    if style:
        node.fill_color, node.frame_color = style
        node.dither_pattern = 1 if node.source_layer == 15 else 0
    layer.next()
view.zoom_fit()
width = int(globals().get("png_width", 1600))
height = int(globals().get("png_height", 2000))
view.save_image(png_path, width, height)
print("image: wrote " + png_path)
