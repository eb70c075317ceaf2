#!/usr/bin/python3
"""The metal fill of a filled GDS, as rectangles for a copy of the database.

usage: fill_rects.py FILLED.gds TOPCELL OUT.txt
Writes one line a fill shape inside the die (the top cell's outline): the LEF
layer name and the corners in database units (the GDS's, 1 nm), for the layers
that the extraction reads (Metal1 to Metal5, TopMetal1, TopMetal2; fill is
datatype 22). Activ and GatPoly fill are left out: the extraction has no
rules for them. Prints the count by layer. Exits 1 if the GDS can't be read, a
fill shape is not a rectangle, or there is no fill at all.
"""
import sys

import klayout.db as db

LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}


def fail(message):
    print("fill_rects: FAIL, " + message)
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: fill_rects.py FILLED.gds TOPCELL OUT.txt")
    path, topcell, out = sys.argv[1:]
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (path, error))
    if abs(layout.dbu - 0.001) > 1e-9:
        fail("the GDS's unit is %g um, not 0.001" % layout.dbu)
    top = layout.cell(topcell)
    if top is None:
        fail("no top cell %s in %s" % (topcell, path))
    die = top.bbox()
    total = 0
    with open(out, "w") as handle:
        for number, name in LAYERS.items():
            index = layout.find_layer(number, 22)
            if index is None:
                print("fill_rects: %-10s no fill" % name)
                continue
            count = 0
            for polygon in db.Region(top.begin_shapes_rec(index)).each():
                if not polygon.is_box():
                    fail("a %s fill shape is not a rectangle: %s" % (name, polygon))
                box = polygon.bbox()
                if not box.inside(die):
                    continue
                handle.write("%s %d %d %d %d\n" % (name, box.left, box.bottom, box.right, box.top))
                count += 1
            print("fill_rects: %-10s %8d shapes" % (name, count))
            total += count
    if total == 0:
        fail("no metal fill inside the die of %s" % path)
    print("fill_rects: %d shapes written to %s" % (total, out))


if __name__ == "__main__":
    main()
