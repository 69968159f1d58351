"""Layout picture of a GDS for the run records (make layout-image)."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

gds, out = sys.argv[1], sys.argv[2]
layers = [name.strip() for name in os.environ.get("IMAGE_LAYERS", "M2 M3 M4 M5 M6").split()]
width = int(os.environ.get("IMAGE_WIDTH", "1600"))

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp"))
view.max_hier()

# Keep only the named metals; the boundary and the cells' own layers hide the routing otherwise
shown = 0
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    visible = any(node.name.split()[-2:] == [layer, "drawing"] for layer in layers)
    node.visible = visible
    shown += visible
    iterator.next()
if shown == 0:
    sys.exit(f"none of the layers {layers} is in the layer properties")

box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(out, width, height)
print(f"{out}: {width} x {height} pixels, layers {' '.join(layers)}")
