# Picture of the routed layout

import os

import klayout.db as db
import klayout.lay as lay

kit = os.path.abspath(platform)
lef_dir = os.path.join(kit, "lef")

# Read the DEF with the cells' LEF views, which show the macros' outlines and pins
technology = db.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor) for flavor in ("R", "L", "SL")]
    + [os.path.join(lef_dir, name) for name in ("fakeregfile_128x64.lef", "fakeram_256x128.lef")]
)
config.read_lef_with_def = False
config.macro_resolution_mode = 1
print("picture: reading %s" % def_file)
layout = db.Layout()
layout.read(def_file, options)

# Show the cell and macro outlines, the top signal layer and the supply straps
# The lower signal layers fill every pixel at this scale and hide the floorplan.
shown = {(235, 0): "#a0a0a0", (70, 0): "#c03030", (80, 0): "#e08020", (90, 0): "#6040c0"}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = layout.top_cell().name
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    key = (info.layer, info.datatype)
    if key not in shown:
        continue
    properties = lay.LayerProperties()
    properties.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
    properties.fill_color = int(shown[key][1:], 16)
    properties.frame_color = int(shown[key][1:], 16)
    properties.dither_pattern = 1 if key == (235, 0) else 5
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

# Write the picture about 800 pixels wide, in the outline's proportion
box = layout.top_cell().dbbox()
width = 800
height = int(round(width * box.height() / box.width()))
view.save_image(png_file, width, height)
print("picture: wrote %s, %d x %d pixels" % (png_file, width, height))
