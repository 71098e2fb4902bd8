import os

import pya

# Given by klayout -rd: def_file, png_file, lef_files (separated by spaces)
platform = os.environ["PLATFORM_DIR"]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.dbu = 0.001
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()
view.max_hier_levels = 2

# LAYER STYLES
# Outlines of die, macros and cells, then the grid from M5 up, pins on top.
# The rails are left out, since at this scale they hide everything under them.
styles = {
    (235, 0): ("#404040", 1),
    (31, 0): ("#ff8080", 8),
    (50, 0): ("#40a040", 5),
    (60, 0): ("#d08000", 9),
    (70, 0): ("#8040c0", 5),
    (80, 0): ("#c04040", 9),
    (90, 0): ("#4060c0", 5),
    (40, 251): ("#e00000", 0),
    (50, 251): ("#0000e0", 0),
}
view.clear_layers()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    style = styles.get((info.layer, info.datatype))
    if style is None:
        continue
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.frame_color = int(style[0][1:], 16)
    node.fill_color = int(style[0][1:], 16)
    node.dither_pattern = style[1]
    node.width = 1
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(png_file, 1600, 1600)
