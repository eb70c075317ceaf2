#!/bin/bash
# usage: scripts/fill_gds.sh GDS TOPCELL OUT.gds
# A filled copy of a block's GDS, as a chip fills it: the kit's seal ring is
# drawn round the die, 60 um outside it (its opening then clears the die by
# about 24 um, beyond the ring's cut corners), and flattened into the design's
# top cell, and the kit's fill script then fills everything inside the ring
# (Activ and GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2), keeping its own
# distances to the block's shapes. The ring and the fill outside the die are
# then taken out again, so that the copy has the block's own outline; the fill
# inside stays as the script draws it, in fill cells placed in the top cell.
# FILL_SKIP="no_activ ..." passes the script's own switches: make fill-kit
# takes the metal fill alone (no_activ), which is all that the extraction
# reads, and make fill-gds-negative switches every step off.
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 GDS TOPCELL OUT.gds" >&2
    exit 2
fi
gds=$(realpath "$1")
topcell=$2
out=$3
margin=60

fail() {
    echo "fill_gds: FAIL, $*" >&2
    exit 1
}

[ -f "$gds" ] || fail "no GDS $gds"
command -v klayout >/dev/null || fail "klayout not found"
scripts=${PDK_ROOT:?}/ihp-sg13g2/libs.tech/klayout/tech/scripts
for script in sealring.py filler.py; do
    [ -f "$scripts/$script" ] || fail "no $script in $scripts"
done
export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout

mkdir -p "$(dirname "$out")"
out=$(realpath "$out")
work=${out%.gds}.work
rm -rf "$work"
mkdir -p "$work"

# the die, from the block's outline
read -r width height <<<"$(/usr/bin/python3 - "$gds" "$topcell" <<'EOF_PY'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell(sys.argv[2])
if top is None:
    sys.exit("fill_gds: FAIL, no top cell %s" % sys.argv[2])
box = top.dbbox()
if box.left != 0 or box.bottom != 0:
    sys.exit("fill_gds: FAIL, the die does not start at the origin: %s" % box)
print("%.3f %.3f" % (box.width(), box.height()))
EOF_PY
)"
[ -n "${height:-}" ] || fail "could not read the die of $gds"
echo "fill_gds: die $width x $height um, seal ring $margin um outside it"

start=$SECONDS
# The ring's cell lies along x for the height argument and along y for the
# width argument; the next step checks which way round it came out.
klayout -n sg13g2 -zz -r "$scripts/sealring.py" -rd input="$gds" -rd output="$work/sealed.gds" \
    -rd width="$(echo "$height + 2 * $margin" | bc)" -rd height="$(echo "$width + 2 * $margin" | bc)" \
    -rd offset_x=-$margin -rd offset_y=-$margin > "$work/sealring.log" 2>&1 || { tail -20 "$work/sealring.log"; fail "sealring.py"; }

# flatten the ring into the top cell and check that its opening holds the die
/usr/bin/python3 - "$work/sealed.gds" "$work/flat.gds" "$topcell" "$width" "$height" <<'EOF_PY'
import sys
import klayout.db as db

source, target, topcell, width, height = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4]), float(sys.argv[5])
layout = db.Layout()
layout.read(source)
top = layout.cell(topcell)
if top is None:
    sys.exit("fill_gds: FAIL, no top cell %s after the seal ring" % topcell)
rings = [inst for inst in top.each_inst() if inst.cell.name.startswith("sealring")]
if len(rings) != 1:
    sys.exit("fill_gds: FAIL, %d seal ring instances in %s" % (len(rings), topcell))
rings[0].flatten()
layout.cleanup()
seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0)))
seal.merge()
holes = seal.holes()
die = db.DBox(0, 0, width, height).to_itype(layout.dbu)
if holes.count() != 1 or not db.Region(die).inside(holes).count():
    sys.exit("fill_gds: FAIL, the seal ring's opening %s does not hold the die %s (um)" % (
        holes.bbox().to_dtype(layout.dbu), die.to_dtype(layout.dbu)))
print("fill_gds: seal ring opening %s um" % holes.bbox().to_dtype(layout.dbu))
options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(target, options)
EOF_PY

switches=()
for switch in ${FILL_SKIP:-}; do switches+=(-rd "$switch"); done
klayout -n sg13g2 -zz -r "$scripts/filler.py" -rd output_file="$work/filled.gds" "${switches[@]}" "$work/flat.gds" \
    > "$work/filler.log" 2>&1 || { tail -20 "$work/filler.log"; fail "filler.py"; }
[ -s "$work/filled.gds" ] || fail "filler.py wrote no $work/filled.gds"
grep -q "^Start filling\|^Skip" "$work/filler.log" || fail "filler.py printed none of its steps"
grep "^Start filling\|^Skip" "$work/filler.log" | sed 's/^/fill_gds: /'

# the ring's shapes and the fill cells that reach outside the die are taken out
/usr/bin/python3 - "$work/filled.gds" "$out" "$topcell" "$width" "$height" <<'EOF_PY'
import sys
import klayout.db as db

source, target, topcell, width, height = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4]), float(sys.argv[5])
layout = db.Layout()
layout.read(source)
top = layout.cell(topcell)
if top is None:
    sys.exit("fill_gds: FAIL, no top cell %s in the filled GDS" % topcell)
die = db.DBox(0, 0, width, height).to_itype(layout.dbu)
shapes_out = 0
for index in layout.layer_indexes():
    outside = [shape for shape in top.shapes(index).each() if not shape.bbox().inside(die)]
    for shape in outside:
        top.shapes(index).erase(shape)
    shapes_out += len(outside)
# The fill script places its cells in arrays, which may cross the die's edge:
# those are split into single instances first.
for inst in [inst for inst in top.each_inst() if not inst.bbox().inside(die)]:
    if not inst.cell.name.endswith("_FILL_CELL"):
        sys.exit("fill_gds: FAIL, instance %s of cell %s reaches outside the die" % (inst, inst.cell.name))
    if inst.is_regular_array():
        inst.explode()
instances_out = 0
for inst in [inst for inst in top.each_inst() if not inst.bbox().inside(die)]:
    inst.delete()
    instances_out += 1
layout.cleanup()
if top.bbox() != die and not top.bbox().inside(die):
    sys.exit("fill_gds: FAIL, the filled top cell %s reaches outside the die %s" % (top.bbox(), die))
options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(target, options)
print("fill_gds: took out %d ring shapes and %d fill instances outside the die; outline %s um" % (
    shapes_out, instances_out, top.dbbox()))
EOF_PY
[ -s "$out" ] || fail "no $out"

# fill shapes by layer, inside the die
/usr/bin/python3 - "$out" "$topcell" "$width" "$height" <<'EOF_PY'
import sys
import klayout.db as db

path, topcell, width, height = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
layout = db.Layout()
layout.read(path)
top = layout.cell(topcell)
die = db.Region(db.DBox(0, 0, width, height).to_itype(layout.dbu))
die_area = die.area() * layout.dbu ** 2
names = {1: "Activ", 5: "GatPoly", 8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
         126: "TopMetal1", 134: "TopMetal2"}
total = 0
for number, name in names.items():
    index = layout.find_layer(number, 22)
    if index is None:
        print("fill_gds: %-10s no fill" % name)
        continue
    fill = db.Region(top.begin_shapes_rec(index)) & die
    area = fill.area() * layout.dbu ** 2
    total += fill.count()
    print("fill_gds: %-10s %9d shapes in the die, %5.2f%% of it" % (name, fill.count(), 100 * area / die_area))
if total == 0:
    sys.exit("fill_gds: FAIL, no fill in the die")
EOF_PY
echo "fill_gds: $out after $((SECONDS - start)) s"
