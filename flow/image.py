"""Placed layout picture."""
import glob
import sys

import klayout.db as db
import klayout.lay as lay

platform, def_file, png_file = sys.argv[1:4]
extra_lefs = sys.argv[4:]

# Read the DEF with the kit's and the blocks' LEF
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")) + [f"{platform}/lef/fakeram7_64x256.lef"] + extra_lefs
config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)

# Draw outlines, pins and the upper metals
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = layout.top_cell()
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
box = layout.top_cell().dbbox()
scale = 1000 / max(box.width(), box.height())
width = max(200, int(box.width() * scale))
height = max(200, int(box.height() * scale))
view.save_image(png_file, width, height)
print(f"wrote {png_file}")
