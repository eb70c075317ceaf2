import os
import re
import sys

import klayout.db as db

def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
macros = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"]

# The LEF files are named in full, so that vias and cells do not depend on the
# folder that the DEF is read from.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + [
    os.path.join(sram, "lef", name + ".lef") for name in macros]
config.macro_layout_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(sram, "gds", name + ".gds") for name in macros]
config.produce_lef_pins = True
config.produce_pins = True
config.produce_labels = True

layout = db.Layout()
layout.read(def_file, options)

def fail(message):
    print("gds: " + message, file=sys.stderr, flush=True)
    sys.exit(1)


top = layout.top_cells()
if len(top) != 1 or top[0].name != "frer":
    fail("expected the single top cell frer, found %s" % [cell.name for cell in top])

# Every cell needs a layout of its own, but for the SRAMs' empty bit-cell
# frame cells, which their GDS ships that way.
frame = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?$")
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != "frer" and not frame.match(cell.name)]
if empty:
    fail("%d cells without layout, such as %s" % (len(empty), empty[:5]))

layout.write(gds_file)
print("gds: %d cells, top frer, written to %s" % (layout.cells(), gds_file))
