# GDS merge of a routed DEF

import os
import re
import sys

import klayout.db as db

kit = os.path.abspath(platform)
lef_dir = os.path.join(kit, "lef")
gds_dir = os.path.join(kit, "gds")
flavors = ("R", "L", "SL")

# Take the layer map and reader options from the kit's technology
# Its LEF list counts from the DEF's folder, so it is replaced here by absolute paths.
technology = db.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor) for flavor in flavors]
    + [os.path.join(lef_dir, name) for name in ("fakeregfile_128x64.lef", "fakeram_256x128.lef")]
)
config.read_lef_with_def = False

# Let every instance take its cell's drawn layout, never its LEF view
config.macro_layout_files = [os.path.join(gds_dir, "asap7sc7p5t_28_%s_220121a.gds" % flavor) for flavor in flavors]
config.macro_resolution_mode = 2

# Read the DEF
print("gds: reading %s" % def_file)
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Check that only the allowed macros are left without a layout
allowed = re.compile(allow_empty)
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
missing = [name for name in empty if not allowed.fullmatch(name)]
for name in empty:
    print("gds: %s has no layout%s" % (name, "" if name in missing else ", as allowed"))
if missing:
    print("gds: %d cells have no layout" % len(missing))
    sys.exit(1)

# Write the merged layout, without header dates, so that a rebuild of one layout gives the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print("gds: wrote %s, top cell %s, %d cells, %d instances" % (gds_file, top.name, layout.cells(), top.child_instances()))
