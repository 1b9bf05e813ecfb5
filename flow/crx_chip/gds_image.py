"""Draw the filled chip GDS as a small picture: pads, seal ring, crx_core's
memories and the top metals, with the kit's layer colours."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

gds = os.environ["IMAGE_GDS"]
out = os.environ["IMAGE_FILE"]
width = int(os.environ.get("IMAGE_WIDTH", "600"))
layer_props = os.environ["IMAGE_LYP"]

# shown: Metal1 and Metal4, in which the memories and the pad cells stand
# out, the bond pads' openings and the seal ring; the top metals' grid and
# the fill would cover everything else
shown = {
    (8, 0), (50, 0),                    # Metal1, Metal4
    (9, 0),                             # passivation openings of the bond pads
    (39, 0),                            # seal ring
    (189, 0),                           # cell outlines
}

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_props)
view.max_hier()
layout = view.cellview(0).layout()
top = layout.top_cell()
if top is None:
    sys.exit(f"gds_image: {gds} has no single top cell")

kept = 0
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    source = (node.source_layer, node.source_datatype)
    visible = source in shown
    node.visible = visible
    kept += int(visible)
    iterator.next()
if kept == 0:
    sys.exit("gds_image: none of the drawn layers is in the layer properties")

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
print(f"gds_image: {top.name} {box.width():.0f} x {box.height():.0f} um drawn as {out} ({width} x {height})")
