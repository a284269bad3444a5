# Layout picture
import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
layout_file = sys.argv[1]
picture = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 600

# Read a DEF with the kit's LEF views, or a GDS as it is
options = db.LoadLayoutOptions()
if layout_file.endswith(".def"):
    config = options.lefdef_config
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", name) for name in sorted(os.listdir(os.path.join(platform, "lef")))
             if name.endswith(".lef") and "tech" not in name]
    config.lef_files = lefs
    config.read_lef_with_def = False
    options.lefdef_config = config

print(f"layout picture: reading {layout_file}")
view = lay.LayoutView()
view.load_layout(layout_file, options, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")

# Draw the die at its own aspect ratio
cell = view.cellview(0).cell
box = cell.dbbox()
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)
print(f"layout picture: wrote {picture} ({width} x {height})")
