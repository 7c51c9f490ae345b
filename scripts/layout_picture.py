# Layout picture from a DEF or GDS
#
# Usage: python scripts/layout_picture.py LAYOUT OUT.png [WIDTH]
# A DEF is read with the ASAP7 platform's LEF files; a GDS is read as it is.
import os
import sys

import klayout.db as db
import klayout.lay as lay

layout_path = sys.argv[1]
image_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 600

# read the layout
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
options = db.LoadLayoutOptions()
if layout_path.endswith(".def"):
    lef_dir = os.path.join(platform, "lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
             if name.startswith("asap7sc7p5t_28_") or name.startswith("fakeram_")
             or name.startswith("fakeregfile_")]
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
print(f"layout_picture: reading {layout_path}")

view = lay.LayoutView()
view.load_layout(layout_path, options, True)
view.max_hier()
view.zoom_fit()

# colour the layers from the platform's layer properties, and show the drawn metal of M2 to M7 only
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
shown = {f"M{level} drawing" for level in range(2, 8)}
for layer in view.each_layer():
    layer.visible = any(layer.name.endswith(name) for name in shown)

# keep the aspect of the die
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width()) if box.width() > 0 else width
view.save_image(image_path, width, height)
print(f"layout_picture: wrote {image_path} ({width} x {height})")
