include = "signoff/frer_common.toml"
design = "design.json"

# the flow's build folder; -D build=... times another copy of the flow
[vars]
build = "build/frer"

# the density rules run over 800 um windows of a 3 x 2 mm die
patience = 4

[files]
synth = "$build/synth/frer.v"
def = "$build/final/frer.def"
# the GDS with the block's own metal fill (scripts/metal_fill.py), as delivered
gds = "$build/final/fill/frer.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit's extra DRC rules are left out here, as in a release run above 10,000
# cells; signoff/frer_decks.toml runs them on this level's GDS (make drc-full)
[decks]
extra_rules = false
# the kit's density rules on the delivered, filled GDS
density = true
