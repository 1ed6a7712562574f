import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path = sys.argv[1]
png_path = sys.argv[2]
size = int(sys.argv[3]) if len(sys.argv) > 3 else 800

pdk = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/ihp-sg13g2"

# views
lefs = [
    flow + "/lef/sg13g2_tech.lef",
    flow + "/lef/sg13g2_stdcell.lef",
    flow + "/lef/sg13g2_io.lef",
    flow + "/lef/bondpad_70x70.lef",
    pdk + "/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
    pdk + "/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef",
    pdk + "/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef",
]
for lef in lefs:
    if not os.path.isfile(lef):
        sys.exit("layout_picture: missing " + lef)

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.save_image(png_path, size, size)
