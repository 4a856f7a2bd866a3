# ----------------------------------------------------------------------
# layout_png.py : small layout picture of a placed or routed DEF
# ----------------------------------------------------------------------

import os
import sys

import klayout.db as db
import klayout.lay as lay

lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
def_file = sys.argv[1]
png_file = sys.argv[2]

# Cell outlines only: supply straps and pins would hide the placement.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef_dir, "fakeram_256x64.lef"),
]
config.produce_cell_outlines = True
config.produce_special_routing = False
config.produce_routing = False
config.produce_pins = False
config.produce_obstructions = False
config.produce_blockages = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 460)
