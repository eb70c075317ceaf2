"""A close view of a filled GDS: one metal layer and its filler, in a window.

usage: klayout -zz -r scripts/fill_picture.py -rd gds=FILLED.gds -rd out=OUT.png
           -rd layer=NUMBER -rd box=X1,Y1,X2,Y2 [-rd size=PIXELS]
The layer's own shapes (datatype 0) are drawn in blue and its filler
(datatype 22) in orange, over the window given in um. runs/fill_zoom.png is
made by `make fill-picture`.
"""
import sys

import klayout.db as db
import klayout.lay as lay

for name in ("gds", "out", "layer", "box"):
    if name not in globals():
        sys.exit("fill_picture: FAIL, missing -rd %s=..." % name)
number = int(layer)
x1, y1, x2, y2 = [float(value) for value in box.split(",")]
pixels = int(globals().get("size", "800"))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
shown = 0
for datatype, colour in ((0, 0x3060c0), (22, 0xe08020)):
    props = lay.LayerPropertiesNode()
    props.source = "%d/%d@%d" % (number, datatype, index + 1)
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
    shown += 1
view.zoom_box(db.DBox(x1, y1, x2, y2))
height = int(round(pixels * (y2 - y1) / (x2 - x1)))
view.save_image(out, pixels, height)
print("fill_picture: layer %d and its filler in (%.1f, %.1f) - (%.1f, %.1f) um, written to %s" % (number, x1, y1, x2, y2, out))
