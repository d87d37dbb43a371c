import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

# LEF VIEWS
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x256.lef")]
lefs += [os.path.abspath(name) for name in sys.argv[3:]]
config.lef_files = lefs
config.read_lef_with_def = False

# DRAWING
view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.box()
width = 600
height = int(width * box.height() / box.width())
view.save_image(png_file, width, height)
