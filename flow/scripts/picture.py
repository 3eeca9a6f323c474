# Layout picture of a DEF, drawn by KLayout with the kit's LEF views
# Usage: picture.py DEF PNG WIDTH HEIGHT [LEF of a hardened block ...]
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
width, height = int(sys.argv[3]), int(sys.argv[4])
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(os.path.join(platform, name) for name in os.listdir(platform)
               if name.startswith("asap7sc7p5t") or name.startswith("fakeregfile"))
lefs += sys.argv[5:]

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, width, height)
