# The kit's density rules on a filled copy of one level's GDS, with the main
# rules (the extra rules are left out, as at a release; make drc-full runs
# them on the unfilled GDS). The copy is made by scripts/fill_gds.sh with the
# kit's own fill script, as a chip fills the block: make fill-gds fill-drc,
# with FILL_LEVEL=final (the base) or the B stepping's last ECO round. Run it
# with --only drc.
# -D stage=eco/roundN (the last ECO round) takes the B stepping's database
# and its filled GDS.
include = "signoff/frer_common.toml"
design = "design.json"

# the density rules run over 800 um windows of a 3 x 2 mm die
patience = 4

[vars]
build = "build/frer"
stage = "final"
# the folder of the filled copies: make fill-gds writes $build/fill, make
# fill-kit (metal fill only) build/fillcheck/kitmetal
fill = "build/frer/fill"

[files]
synth = "$build/synth/frer.v"
def = "$build/$stage/frer.def"
gds = "$fill/$stage/frer.gds"

[decks]
density = true
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
